lane_group with its port buffers kept, release 1.1 layout
========================================================

``lane_group_route_13`` met every port budget but failed sign-off's port
buffer check on ``lane_tx_ready[2]``. Before global routing, a port that
meets anything but one buffer now gets a buffer at its pin again, and
repair leaves the nets between the ports and their buffers as they are
(``flow/lane_group/global_route.tcl``). Placement and the clock tree are
those of ``lane_group_route_13``, since nothing before global routing
changed. The buffer went back on ``lane_tx_ready[1]`` to ``[3]`` and
``scan_out[1]``. Both levels were rebuilt from commit 24203a5 with
``THREADS=8`` (``rio_switch_route_24``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_6`` with ``rio_switch_route_18`` (release 1.0)
     - ``lane_group_route_14`` with ``rio_switch_route_24``
   * - partition, sign-off setup at SS / hold at FF
     - +29.6 / +8.8 ps
     - +39.1 / +8.9 ps
   * - top, flow's final report, setup / hold
     - +20.6 / +10.0 ps (sign-off)
     - +32.1 / +16.3 ps
   * - flat setup / hold
     - +17.7 / +9.5 ps
     - +38.3 / +11.0 ps
   * - ``make flat-budgets``
     - 24 misses at func SS, 16 at FF, 28 in each shift session
     - passes in all four sessions, tightest 28.7 ps
   * - top's hold buffers in front of partition inputs
     - 448
     - 1 (a spine pin)
   * - ``make measure-feedthrough``
     - 1,958 of 1,960 nets
     - 2,606 of 2,607 nets
   * - partition detailed routing
     - 0 violations
     - 0 violations

The partition's worst setup is a bridge input into its register at the
outer edge and its worst hold an SRAM data pin (an estimate)::

  Startpoint: bridge_outer_in[79] (input port clocked by clk)
  Endpoint: u_bridge_south.data_out[79]$_DFF_P_
                                        0.0391   slack (MET)
  Startpoint: u_buffer.pin_data[203]$_DFF_P_
  Endpoint: u_buffer.g_bank[1].u_bank.u_macro
                                        0.0089   slack (MET)

The one feedthrough net that fails is bit 134 north, the band's last slot.
It runs beside the first bank's pin edge, where M4 stays open for the
bank's pins, and takes 3.7 um of M4 and 0.4 um of M6 there::

  FAIL: feedthrough net leaves M5 over the macro band, net4719
    (bridge_spine_in[134] to bridge_outer_out[134]): M2 0.04, M3 0.14, M4 3.74, M5 119.47, M6 0.38
  FIGURE feedthrough_nets_passing 2606 of 2607

Moving the bridge band so that its last slot clears the bank's pin edge
would change every pin of the band, and the partition and the top would be
placed again. That was not tried in this release.
