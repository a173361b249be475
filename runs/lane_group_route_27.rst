Gated partition with the dont-use list in every stage
=====================================================

The first build with the dont-use list set in every stage session (commit
2104302) and the partition's setup ECO, on the gated RTL. ``THREADS=8``.

The floorplan stage's setup repair now kept to the list, and it had work to
do for the first time: on wire-load models, before any cell is placed, 14
endpoints were 27 ps short, and the repair resized 3,852 cells, 3,421 of them
from RVT to LVT::

  [INFO RSZ-0094] Found 14 endpoints with setup violations.
  [INFO RSZ-0051] Resized 3852 instances: 431 up, 0 up match, 0 down, 3421 VT

Release 1.1's netlist had given that repair nothing to do. The placed
netlist came out with 5,452 INVx1 cells (3,086 in ``lane_group_route_26``)
and no cell of the dont-use list. Setup at global route was +14.4 ps, and
one global route pass ended with an overflow of 19.

Detailed routing did not converge: after 13 minutes it still had 824
violations at its sixth iteration, against one to two minutes for the whole
stage before. The violations lay at x = 20 to 40 um and y = 40 to 140 um,
over the bridge band where it crosses the macro band. The run was stopped
there, with no routed layout.

The next run gives the floorplan's repair a margin of -300 ps, so that it
leaves timing to placement and the repairs after it, as in release 1.1.
