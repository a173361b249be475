lane_group with a setup margin of 30 ps in repair, failed
=========================================================

``lane_group_route_15`` with ``SETUP_SLACK_MARGIN`` at 30 ps instead of 0,
so that repair before routing leaves the margin that sign-off lost on the
route table's address path. Built with ``THREADS=7`` from an uncommitted tree (commit 06cc485 with the
band at 6.0 um and that margin).

Global route gave +32.0 ps of setup and +2.3 ps of hold in the flow's
report (the hold repair, which keeps the setup margin, left less hold).
Detailed routing took 16 minutes and did not close::

  [WARNING DRT-9910] 44 violations are left after 6 rounds; this layout does not close.
  [ERROR RCX-0577] 12 faults of the layout; no parasitics are kept.

The final report stopped on the faults, so no GDS and no sign-off came of
it. The margin was dropped from the repair before routing, and the next
runs give it to the routed layout by an ECO instead
(``flow/lane_group/detail_route.tcl``).
