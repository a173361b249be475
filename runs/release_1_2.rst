Release run of release 1.2
==========================

What was run
------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean checkout of
commit a576de5, with ``build/`` linked to an empty folder, on a machine with
15 cores. It started at 05:19:22 UTC on 2026-12-23. CI ran on a fresh clone
of the same commit with an empty HOME during the run's first 21 minutes
(22 of 22 steps passed).

Layouts
-------

The run rebuilt ``lane_group_route_33`` and ``rio_switch_route_31``
exactly: the final DEFs have the SHA-256 sums ``64e21572ca17…`` (partition)
and ``9c38a915b012…`` (top), the same as those layouts'.

Sign-off
--------

::

   SIGNOFF PASS lane_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition's sign-off at the release bars passed every check, the
``record`` check among them, so each recorded figure lies within its bound
of ``runs/signoff.csv``.

The top's sign-off started at about 06:13 UTC. When this record was
written (06:47 UTC) it had passed placement, design, crossings, slack,
corners, coverage, bench, routing, gatesim, power, lvs and ir, and its
``drc`` (33 of 432 windows done) and ``mutants`` checks were still running;
the project's steps follow it. Its outcome is not in this record.
