lane_group with early budgets on the inputs from core ports
==========================================================

The trace of the release layouts (``port_budgets_1``) found the top's side
of the lane and bridge inputs made up of hold buffers that the partition's
input hold arcs ask for at the top. This build is the second attempt at port
budgets that hold at every pin (the first is ``lane_group_route_7``). It
changes the partition's SDC only:

- every ``lane_*``, ``bridge_outer_*`` and ``scan_*`` input may change
  45 ps before the mean (``-min -45``, and -60 ps on the bridge inputs in
  the flow, as before 15 ps under the sign-off figure);
- late budgets from the top's port buffer and wire with about 20 ps to
  spare: 410 and 480 ps on ``lane_*``, 570 and 595 ps on ``bridge_outer_*``,
  610 and 540 ps on ``scan_*``, 545 ps on the ``xbar_tx`` outputs, and in
  shift mode the same top shares over 1,750 ps.

The partition was rebuilt from synthesis and the top on it with the flow of
commit 5cb2af3 (``rio_switch_route_19``), both with ``THREADS=8``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_6`` with ``rio_switch_route_18``
     - ``lane_group_route_8`` with ``rio_switch_route_19``
   * - partition, clock tree stage, setup / hold
     - +2.0 / +8.5 ps
     - +0.2 / +5.4 ps
   * - partition, global route, setup / hold
     - +16.1 / +11.2 ps
     - +8.9 / -23.9 ps
   * - partition, flow's final report, setup / hold
     - +26.0 ps / met
     - -0.8 / -39.2 ps, both on ``bridge_outer_in`` paths
   * - top's hold buffers in front of partition inputs
     - 448 on 409 pins
     - 7 on 7 pins (5 bridge, 2 scan)
   * - flat setup / hold
     - +17.7 / +9.5 ps
     - +14.4 / +10.0 ps
   * - ``make flat-budgets``
     - 24 misses at func SS, 16 at FF, 28 in each shift session
     - 2 misses in each SS session, ``bridge_outer_in`` of ``u_lg1`` and
       ``u_lg4`` by up to 35.4 ps

Every other group now holds its late and early budget in every session: the
lane inputs take 370.0 ps against 410 ps at SS, the lane outputs leave
454.2 ps against 431.2 ps, and ``u_lg3``'s crossbar outputs keep 31.6 ps.
The top's hold buffers in front of the partitions fell from 448 to 7, and
its clock tree stage inserted 75 hold buffers in all, against 131.

The bridge inputs fail at both levels. In the partition the path from
``bridge_outer_in`` to the bridge register in the spine strip must be slower
than 100 ps at FF for hold and cross the partition within the 341 ps left at
SS. The hold buffers that repair used take about three times as long at SS
as at FF, so the global route repair stopped::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 1180 hold buffers.
  [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

The flow's final report then gave::

  Startpoint: bridge_outer_in[116] (input port clocked by clk)
  Endpoint: u_bridge_south.data_out[116]$_DFF_P_
                                  -39.23   slack (VIOLATED)

At the top the remaining bridge hold buffers kept ``bridge_outer_in[113]``
of ``u_lg4`` at 605.4 ps against 570 ps. Inside the partition the worst
path that meets is from ``u_config.group_mode[1]`` to the route table's
address, at +14.4 ps in the flow's report (+26.0 ps was the release
layout's worst of all paths there), and it carries two hold buffers for the
table's address pins.

Sign-off was not run on this build, so its figures are the flow's and the
flat sessions'. The next attempt (``lane_group_route_9``) differs in kind:
it places the bridge registers at their pins.
