Release run of release 1.2
==========================

What was run
------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean checkout of
commit a576de5 (the commit tagged ``v1.2``), with ``build/`` linked to an
empty folder, on a machine with 15 cores. It started at 05:19:22 UTC on
2026-12-23 and ended at 07:52:27 UTC (153 minutes), with exit status 0.
CI ran on a fresh clone of the same commit with an empty HOME during the
run's first 21 minutes (22 of 22 steps passed), and the top's ``drc`` shared
the machine with its ``mutants`` check, which made that sign-off slower than
release 1.1's.

The run built both levels from the RTL and the committed flow, signed both
off at the release bars, and ran the project's own steps: scan shift, the
four-state reset runs, flat timing, port skew, port budgets, the bus plan,
the top's IR at the partitions' pins, hand-off, the clock insertion, the
layout measures and the dont-use checks, each with its bad case.

Layouts
-------

The run rebuilt ``lane_group_route_33`` and ``rio_switch_route_31``
exactly: the final DEFs have the SHA-256 sums ``64e21572ca17…`` (partition)
and ``9c38a915b012…`` (top), the same as those layouts'.

Sign-off
--------

::

   SIGNOFF PASS lane_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rio_switch: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both passed every check at the release bars, ``record`` among them, so each
recorded figure of ``runs/signoff.csv`` holds within its bound. Among them:

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group``
     - ``rio_switch``
   * - setup slack, func SS
     - +26.0 ps
     - +30.9 ps
   * - hold slack, func FF
     - +10.6 ps
     - +14.4 ps
   * - IR drop, worse rail
     - 0.65%
     - 1.24%
   * - power on the workload
     - 60.78 mW
     - 385.46 mW (whole core)
   * - cells at synthesis (``synth_cells``)
     - 35,086
     - 22,272
   * - mutants killed (control logic)
     - 90% (100%)
     - 86.7% (95%)

Project steps
-------------

::

   SCAN PASS                                  (partition and top)
   all  func  slow   setup  27.4 ps  hold 34.1 ps     (flat timing)
   all  func  fast   setup 242.9 ps  hold 10.8 ps
   PORT SKEW PASS                             (worst pair +34.3 ps at SS, +23.4 ps at FF; bar 47.1 ps)
   FLAT BUDGETS PASS                          (func and shift, SS and FF)
   FIGURE feedthrough_nets_passing 2444 of 2444 (136 bits each way, 48874.0 um of wire)
   PASS: rail VDD drops 1.885% in all (lane_group 0.650%, rio_switch 1.235%), limit 3.0%
   PASS: rail VSS drops 1.791% in all (lane_group 0.552%, rio_switch 1.239%), limit 3.0%
   PASS: no cell of the dont-use list in build/lane_group/final.v (47243 instances, 9485 scan flops of the scan swap, 174 clock gates of the wrapper)
   PASS: no cell of the dont-use list in build/rio_switch/final.v (34288 instances, 6621 scan flops of the scan swap, 48 clock gates of the wrapper)
   make signoff: 0 of 30 steps failed

Outcome
-------

Release 1.2 is commit a576de5, tagged ``v1.2``. Both levels give SIGNOFF
PASS at the release bars in its release run, and every project step passes,
``measure-feedthrough`` (finding R13) among them. The targets of release 1.2
that stay missed (cells at synthesis, partition and top die, partition setup
margin) are listed in ``signoff/pending`` and the README with their figures.
The ``TOP IR FAIL`` and ``FAIL`` lines in the log are those of the bad cases,
which must fail.
