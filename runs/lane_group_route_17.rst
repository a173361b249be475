lane_group with the bridge band 1.5 um west
===========================================

Run with ``BRIDGE_BAND_LEFT`` at 6.5 um (slots from 6.49 to 35.48 um) in
place of ``lane_group_route_16``, to see whether a band nearer its old
place also keeps every feedthrough net on M5. Built with ``THREADS=7`` from an uncommitted tree (commit 06cc485 with that
one setting);
sign-off was not run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_15`` (6.0 um)
     - ``lane_group_route_17`` (6.5 um)
   * - ``make measure-feedthrough``
     - 2,501 of 2,501 nets
     - 2,552 of 2,552 nets
   * - global route, setup / hold
     - +3.4 / +10.1 ps
     - +4.4 / +10.0 ps
   * - flow's final report, setup / hold
     - +14.2 / +6.5 ps
     - +10.7 / +1.1 ps

Both bands keep every feedthrough net on M5. The 6.0 um band keeps the
wider clearance from the bank's pin edge and the better slack in the flow,
and the next runs keep it.
