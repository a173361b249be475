Gated partition with a setup ECO after routing
==============================================

``lane_group_route_25``'s partition ended at -1.9 ps on a bridge output.
This run adds the setup ECO at the end of detailed routing that the fourth
R13 attempt had written (``flow/lane_group/detail_route.tcl``, commit
1c23d64), with the bridge band left at 8 um and the router's default area
pricing. Same RTL, ``THREADS=6``, from an uncommitted tree.

::

  Before the ECO:
  worst slack max 8.5
  worst slack min -1.5
  Spare hold buffers removed: 10
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-9933] Room was not short (8630 um^2 free, 116.2 % of the cells): further steps gained less than they cost
  After the ECO:
  worst slack max 26.2
  worst slack min 7.0

Sign-off's ``slack`` check passed, with setup at +25.6 ps and hold at
+11.3 ps. The worst path is still the bridge output of ``data_out[122]``
(+25.65 ps in the final report): the ECO may not size the scan flop, which is
on the dont-use list, nor add a buffer, and its inverter is an INVx3 already.
The repair stopped on the router's own pricing of area against slack, with
more than the cells' area still free, which ``tools/eco_settings.tcl`` raises
from ``lane_group_route_28`` on.

The floorplan's repair still ran without the dont-use list here, as in
``lane_group_route_25``, so this layout also holds cells of the list.
