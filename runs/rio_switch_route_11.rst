rio_switch with rows at every height, and the ECO's last repair
=================================================================

These six builds of the top ran from commit 06e599c onwards on the partition
of ``lane_group_route_5``, each to GDS with ``THREADS=8``, and were judged by
sign-off checks run alone (``signoff run --only``, each on its own output
folder) and by the flat timing. Each build differs from the one before in
one step of the floorplan or of the ECO at the end of the routing stage.

Rows without gaps
-----------------

On every earlier top, sign-off's placement check stopped with a vector range
error, since the partitions leave no row at their heights and the checker
indexes rows by height. ``rio_switch_route_11`` keeps a row segment at every
such height in the strips west and east of the outer columns, under hard
placement blockages (``flow/rio_switch/edge_rows.tcl``). The first try began
the segments at the die edge. Their rails then became supply pins on the west
edge, and the pin step stopped::

  [ERROR FLW-0904] No free place on the west edge near 170.813 um

The segments now start 10 sites inside the die edge. The placement check
passed on the placed top and on every routed one::

  PASS  placement    4 of 4 items passed, 8 s

No cell stands in the strips under the blockages. The row of
``signoff/pending`` that held this check as a fault of the command was
removed, and ``make rio_switch-placement-check`` stays as a flow check.

Setup at the port paths
-----------------------

The new rows moved the placement a little, and sign-off's setup failed::

  fail setup/func/SS: -0.002485 ns (at least 0), bridge_serdes_rx[119] to u_lg1/bridge_outer_in[119]; 11 of 15766 endpoints miss, by 0.01363 ns in all

The path is the input buffer and three hold buffers between the port and the
partition pin. Timed with the fast views and the extracted top, the same
path keeps 59.4 ps of hold at FF, so the hold buffers that repair put there
before the partitions' clocks were aligned are no longer needed. The ECO at
the end of the routing stage (``flow/rio_switch/detail_route.tcl``) gained
three steps, one build each:

.. list-table::
   :header-rows: 1

   * - run
     - ECO after the clock alignment
     - flow, setup / hold (ps)
     - sign-off, setup / hold (ps)
   * - ``rio_switch_route_11``
     - none
     - -6.5 / +15.3 at global route
     - -2.5 / +14.9
   * - ``rio_switch_route_12``
     - setup repair to 10 ps, hold repair to 15 ps
     - +9.0 / +17.4
     - -2.2 / +16.8
   * - ``rio_switch_route_13``
     - hold buffers removed where 20 ps of hold stays (4), then the repair
     - +10.0 / +17.4
     - -1.2 / +16.8
   * - ``rio_switch_route_14``
     - the same with a setup margin of 25 ps (67 removed)
     - +14.8 / +17.4
     - +3.3 / +16.8
   * - ``rio_switch_route_15``
     - removal again after the repair (7 more)
     - +14.8 / +17.4
     - +3.3 / +16.8
   * - ``rio_switch_route_16``
     - removal where the hold margin of 15 ps stays (69 and 2)
     - +20.4 / +17.2
     - +8.7 / +16.8

Sign-off reads the worst setup about 11 ps under the flow's own extraction on
these paths, so the setup margin of the ECO is 25 ps. On
``rio_switch_route_14`` the worst path was ``lane_tx_ready[19]`` into
``u_lg4`` through one hold buffer (40 ps at SS), which the ECO's own timing
kept because it left less than 20 ps of hold. With the floor at the hold
margin itself it went, and sign-off's hold did not move.

Results of ``rio_switch_route_16``
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rio_switch_route_10``
     - ``rio_switch_route_16``
   * - sign-off placement
     - stops (tool row)
     - 4 of 4 items
   * - sign-off setup / hold
     - +7.7 / +15.0 ps
     - +8.7 / +16.8 ps
   * - flat timing setup / hold
     - +6.2 / +10.8 ps
     - +9.9 / +10.8 ps
   * - port skew across the levels, worst pair SS / FF
     - -32.2 / -36.1 ps
     - +35.5 / +34.2 ps, bar 47.1 ps
   * - sign-off grid, macros
     - pass
     - 7 of 7, 7 of 7 items

The worst flat setup is now a ``lane_tx_ready`` input again (``ports``,
+9.9 ps), the bridge hops give +15.8 ps. The port skew passes against
sign-off's bar in every session, with the worst pairs at the crossbar
(``u_lg4/u_egress.xbar_rx_ready`` to ``g_station[4].u_station_out``) at SS
and at the configuration stage of ``u_lg5`` at FF.

The partition's port budgets still do not hold on these layouts (``make
flat-budgets``). The top takes 523.1 ps against 370 ps on a lane input at
SS, and 690.8 ps against 470 ps on a bridge input, mostly in the hold buffers
in front of the partition pins. ``lane_group_route_7`` gives the attempt to
set the budgets from these figures.

Not checked on these builds: drc, lvs, ir and the whole sign-off run, which
``make signoff`` runs on the top of the final partition.
