First gated partition and top
=============================

The first layouts of release 1.2's clock gating: the partition of commit
403f331 (the descriptor queue's route bytes, lookup pointers and result
entry, the egress descriptors' framing fields, the staging pointers, the
route table's merged entry and clear address, the table request and the
scheduler's read pointers behind gates) with release 1.1's flow, and on it
the top of commits be66e76 and be9c459 (bus station skid entries, crossbar
output words, maintenance unit and width capture behind gates) as
``rio_switch_route_27``. ``THREADS=8``, from an uncommitted tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``lane_group_route_14``, ``rio_switch_route_24``)
     - this run
   * - partition cells at synthesis
     - 36,385
     - 35,279
   * - partition area at synthesis with the macros (um2)
     - 14,257.4
     - 14,148.8
   * - partition setup, global route (ps)
     - +22.8
     - +0.7
   * - partition setup, final report (ps)
     - +35.3
     - -1.9
   * - top cells at synthesis
     - 23,490
     - 22,036
   * - top setup, global route / final report (ps)
     - +28.9 / +32.1
     - +20.9 / +16.3

The partition's worst path in the final report is a bridge output, from
``u_bridge_south.data_out[123]`` to ``bridge_spine_out[123]``: the scan flop's
QN drives 8.5 fF at 114 ps of slew to an inverter far from it. Its worst
register-to-register path kept +24.0 ps. At global route the worst path was
``u_staging.g_pick[0].stored_data[86]``, a group gated in release 1.1 whose
capture clock came 28 ps early. No new gate's enable was on a failing path:
``make gate-enables`` on this layout gave +55.1 ps of setup at the worst new
gate (``u_descriptors.g_route[17]``, routed, func SS) and +70.9 ps of hold.

The top's worst path was ``bridge_host_rx[130]`` into ``u_lg4``.

What was wrong
--------------

The floorplan stage's setup repair ran without the dont-use list and put
4,647 cells of the list (INVxp33 and the like) into the placed netlist. 2,701
of them reached the final netlist. The check of ``make lane_group-dont-use``
came later (commit 54c0437) and fails this layout, so its figures serve only
as a comparison. Sign-off was not run on it.
