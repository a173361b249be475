lane_group with the bridge band 1 um west, stopped
==================================================

Run beside ``lane_group_route_15`` with ``BRIDGE_BAND_LEFT`` at 7.0 um
(slots from 7.02 to 35.58 um), to see whether a smaller move serves. Built
with ``THREADS=7`` from an uncommitted tree: commit 06cc485 with that one
setting.

Global route gave +2.7 ps of setup and +7.2 ps of hold in the flow's
report. Detailed routing had not converged after 15 minutes (the whole
partition with 6.0 um routed in under one): 1,435 violations were left at
its seventh iteration::

  [INFO DRT-9983] At work: pass 172 of this start (iteration 7), 1435 violations before it (wall 900.05 s, cpu 1237.69 s, peak 1448 MB).

The run was stopped there, and nothing of it was measured. Why the band at
7.0 um routes so much harder was not looked into.
