lane_group with the ECO reading the SDC after extraction, and its top
=====================================================================

``lane_group_route_22`` with the ECO reading the SDC again after each
extraction, and the floor for spare hold buffers back at 10 ps. This is the
partition of the fourth attempt at finding R13 in full: the bridge band
2 um west (``BRIDGE_BAND_LEFT`` 6.0) and the setup ECO after detailed
routing (``flow/lane_group/detail_route.tcl``). Built with ``THREADS=8`` from
the flow of commit 1c23d64, with the top on it (``rio_switch_route_25``,
whose own flow did not change). Sign-off's ``slack`` and ``corners`` groups
were run on both levels, and ``make flat-timing``, ``flat-budgets``,
``flat-port-skew`` and ``measure``.

::

  Before the ECO:
  worst slack max 7.3
  worst slack min 5.1
  Spare hold buffers removed: 20
  Spare hold buffers removed: 4
  Spare hold buffers removed: 4
  [INFO RSZ-0051] Resized 27 instances: 6 up, 0 up match, 0 down, 21 VT
  [INFO RSZ-0032] Inserted 3 hold buffers.
  After the ECO:
  worst slack max 35.1
  worst slack min 5.1

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_14`` with ``rio_switch_route_24`` (release 1.1)
     - ``lane_group_route_23`` with ``rio_switch_route_25``
   * - ``make measure-feedthrough``
     - 2,606 of 2,607 nets
     - 2,493 of 2,493 nets, none off M5 over the band
   * - partition, sign-off setup at SS / hold at FF
     - +39.1 / +8.9 ps
     - +35.3 / +9.2 ps
   * - top, flow's final report, setup / hold
     - +32.1 / +16.3 ps
     - +40.0 / +17.5 ps
   * - top, sign-off setup at SS / hold at FF
     - +34.7 / +15.6 ps
     - +33.5 / +16.6 ps
   * - flat setup / hold
     - +38.3 / +11.0 ps
     - +35.2 / +10.2 ps
   * - port skew across the levels, worst pair
     - +24.9 ps SS, +21.3 ps FF
     - +24.0 ps SS, +31.3 ps FF (bar 47.1 ps)
   * - ``make flat-budgets``
     - passes in all four sessions, tightest 28.7 ps
     - fails at func SS: one miss of 24.9 ps
   * - partition cells at the end, utilization
     - 7,604.9 um2, 41.9%
     - 7,550.4 um2, 41.6%

::

  FIGURE feedthrough_nets_passing 2493 of 2493 (136 bits each way, 49011.0 um of wire)
  FIGURE feedthrough_off_M5_over_band 0 nets, none
  MISS u_lg2 xbar_rx output func slow late | required time 346.3 ps from the mean,
    budget 371.2 ps, short by 24.9 ps at xbar_rx_ready, boundary wire 2.6 ps
  func slow: FLAT BUDGETS FAIL
  func fast: FLAT BUDGETS PASS
  shift slow: FLAT BUDGETS PASS
  shift fast: FLAT BUDGETS PASS

Finding R13 closes in this partition, and its margins stay above release
1.0's (+29.6 / +8.8 ps). The top, placed and routed again on the new
partition's views, lays out the ready path of ``u_lg2``'s crossbar receiver
longer than in release 1.1: ``xbar_rx_ready`` fans out through three BUFx5
in series, each driving 46 or 47 loads, to the 145 enables of
``g_station[2].u_station_out``, and three hold buffers stand before the
register that the trace ends on (``make port-trace
TRACE_PINS=u_lg2/xbar_rx_ready``)::

     5    6.2   40.4   51.9  785.9 v u_lg2/output1043/Y (BUFx2_ASAP7_75t_R)
    23   16.2   71.3   64.6  896.6 ^ _27523_/Y (OR2x4_ASAP7_75t_R)
    46   30.0  100.1   90.5  988.0 ^ rebuffer7563/Y (BUFx5_ASAP7_75t_R)
    47   29.7  100.1   97.6 1089.9 ^ rebuffer7562/Y (BUFx5_ASAP7_75t_R)
    46   29.5   99.2   97.5 1192.1 ^ rebuffer7564/Y (BUFx5_ASAP7_75t_R)
     1    0.7   11.2   28.5 1364.8 v hold12460/Y (BUFx2_ASAP7_75t_R)
                              98.2   slack (MET)

The top meets its own timing on that path by 98.2 ps, since the
partition's view gives the ready output its real delay, but the budget
that the partition is built against leaves the top 24.9 ps less than it
takes. The top's repair does not see the budget, and its ECO sizes only the
paths between core ports and partition pins.

Release 1.1 therefore keeps the layouts of ``lane_group_route_14`` and
``rio_switch_route_24``, and this attempt is not in it. Commit 1c23d64 holds
its flow; the commit after it (21c5cd0) takes the flow back to release 1.1's. To take
it up again: give the top's ECO the partition outputs under budgets (size
the fanout of ``xbar_rx_ready`` against the budget, not the view), then
build the top again and run ``make flat-budgets``.
