lane_group with every chain entered near its scan input
=======================================================

This build is ``lane_group_route_12`` with the scan reorder that enters each
chain at the leaf part nearest its scan_in buffer. The feedthrough cells
stand over their slots (1,044 moved), every output buffer at its pin (318),
M3 is closed over the band end, and the lane inputs may change 5 ps
earlier in the flow. Both levels were rebuilt with ``THREADS=8``
(``rio_switch_route_23``), and sign-off's routing and timing groups were
run on the partition.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_11`` with ``rio_switch_route_22``
     - ``lane_group_route_13`` with ``rio_switch_route_23``
   * - partition, clock tree stage, setup / hold
     - +0.9 / +10.0 ps
     - +1.2 / +10.1 ps
   * - partition, global route, setup / hold
     - +22.3 / +4.0 ps
     - +23.8 / +11.9 ps
   * - partition, sign-off setup at SS / hold at FF
     - +35.3 / +7.8 ps
     - +32.9 / +9.8 ps
   * - partition, sign-off groups
     - timing passes
     - routing and timing pass but for one item, see below
   * - top, flow's final report, setup / hold
     - +42.5 / +15.7 ps
     - +32.3 / +17.9 ps
   * - flat setup / hold
     - +20.2 / +11.2 ps
     - +32.3 / +11.9 ps
   * - ``make flat-budgets``
     - 10 misses (``lane_tx_error[2]``)
     - passes in all four sessions
   * - ``make measure-feedthrough``
     - 2,614 of 2,619 nets
     - 2,605 of 2,607 nets

Every port budget now holds at every pin of every instance, in both modes
at both corners, and the top keeps one hold buffer in front of a partition
input (``xbar_tx_ready`` of one instance, a spine pin with an early budget
of 0 ps). The partition's worst setup is on a bridge input (+32.9 ps) and
its worst hold on a spine bridge input into a register at the outer edge
(+9.8 ps), both above the release layout's +29.6 and +8.8 ps.

Sign-off's electrical group failed one item::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: lane_tx_ready[2]

The input buffer of ``lane_tx_ready[2]`` was folded into the logic behind it
by the placement stage's repair, which rebuilds cones of logic, and the pin
met an ``OR`` gate from placement on. ``lane_group_route_14`` puts a buffer
back at every such pin before global routing and keeps later repair off the
nets between the ports and their buffers.

Two feedthrough nets fail ``make measure-feedthrough``. Bit 22 south jogs
on M2 and M3 at the band's bottom edge in the route table's strip, and
bit 134 north, the band's last, runs beside the pin edge of the first bank,
where M4 stays open for the bank's pins, and takes 3.8 um of M4 in
33 pieces::

  FAIL: feedthrough net leaves M5 over the macro band, net4719
    (bridge_spine_in[134] to bridge_outer_out[134]): M2 0.11, M3 0.23, M4 3.77, M5 119.28
  FIGURE feedthrough_nets_passing 2605 of 2607
