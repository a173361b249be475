lane_group with the bridge registers at their pins
==================================================

On ``lane_group_route_8`` the bridge inputs could not meet both their hold
budget and their setup budget: the path from ``bridge_outer_in`` to the
bridge register in the spine strip crosses the whole partition, and the hold
delay that the early budget asks for takes three times as long at SS. This
build is the third attempt at port budgets that hold at every pin, and it
differs in kind. The 272 bridge registers (``u_bridge_south`` and
``u_bridge_north``) are held in an inclusive region 6.48 um deep at the
outer edge, under the 40 um of the bridge pins
(``flow/lane_group/macros.tcl``, ``BRIDGE_REGISTER_DEPTH``). The outer
ports' paths become short, and the crossing falls on the spine ports,
whose budgets had 156 ps and more to spare.

The top's ECO gained two steps (``flow/rio_switch/detail_route.tcl``): hold
buffers on the inputs from core ports go whatever the path's setup, as long
as the path keeps 15 ps of hold at FF, and the buffers between the core's
ports and those partition pins take the faster of ``BUFx4f`` and
``BUFx6f`` (LVT) where the hold margin allows. Both levels were rebuilt with
``THREADS=8`` (``rio_switch_route_20``) with the budgets of
``lane_group_route_8``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_8`` with ``rio_switch_route_19``
     - ``lane_group_route_9`` with ``rio_switch_route_20``
   * - partition, clock tree stage, setup / hold
     - +0.2 / +5.4 ps
     - -6.5 / +1.8 ps
   * - partition, global route, setup / hold
     - +8.9 / -23.9 ps
     - +7.4 / -20.6 ps
   * - partition, flow's final report, setup / hold
     - -0.8 / -39.2 ps
     - +11.7 / -23.3 ps, both on ``bridge_outer_in`` paths
   * - top, flow's final report, setup / hold
     - +65.2 / +15.1 ps
     - +26.2 / +14.1 ps
   * - top's hold buffers in front of partition inputs
     - 7
     - none
   * - top's ECO
     - 14 hold buffers removed, 37 buffers sized
     - 38 hold buffers removed, 5,502 buffers sized
   * - flat setup / hold
     - +14.4 / +10.0 ps
     - +15.3 / +11.1 ps
   * - ``make flat-budgets``
     - 2 misses in each SS session (``bridge_outer_in``)
     - 1 miss at func SS: ``xbar_rx_ready`` of ``u_lg1``, 17.5 ps

The bridge inputs now hold their late budget with 64.7 ps to spare: the
top's side of them is its port buffer alone, 35.3 ps at SS. The outer
bridge outputs keep 21.1 ps. The one miss is a spine pin that held on
``rio_switch_route_19`` with 18.8 ps: the top's path from ``xbar_rx_ready``
to the output station took 517.5 ps at SS on this top.

Inside the partition the bridge input paths still fall short of hold in the
flow's report, by less. The bridge registers at the outer edge are clocked
22 ps after the reference register at FF, so the path must take 101 ps at
FF in the flow, where the bridge inputs may change 60 ps early::

  -60.00   82.60 v input external delay
   2.82   85.42 v bridge_outer_in[24] (in)
   ...    six BUFx2 hold buffers of 9.6 to 13.8 ps
  160.03   data arrival time
  164.75 ^ u_bridge_south.data_out[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   8.62  183.36   library hold time
                  -23.33   slack (VIOLATED)

The top's port buffer on a bridge input drives the partition's net to the
bridge registers and takes about 25 ps at FF, twice a lane port buffer's
12 ps. The early budget of the bridge inputs therefore needs 13 ps less
than the lane inputs' (*Port budgets of the lane group*), and the next build
(``lane_group_route_10``) takes -30 ps there, with every late budget set
again from this top's measured port paths.

Sign-off was not run on this build.
