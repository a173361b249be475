Release run of release 1.1
==========================

What was run
------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean checkout of
commit d16fcb1 (the commit tagged ``v1.1``), with ``build/`` linked to an
empty folder, on a machine with 15 cores. It started at 19:16:09 UTC on
2026-12-22 and ended at 20:29:31 UTC (73 minutes), with exit status 2 for
the one failing step named below. An earlier start of the same command on
2026-12-21 ended when its machine was shut down during the partition's
sign-off, and gave no result.

The run built both levels from the RTL and the committed flow, signed both
off, and ran the project's own steps: scan shift, flat timing, port skew,
port budgets, the bus plan, the top's IR at the partitions' pins, hand-off
and the layout measures, each with its bad case.

Layouts
-------

The run rebuilt the layouts of ``lane_group_route_14`` and
``rio_switch_route_24`` exactly: the final DEFs have the SHA-256 sums
``06de0801b06a…`` (partition) and ``373a92706725…`` (top), the same as
those layouts'. The netlists are ``f374501ec29c…`` (partition) and
``c9c23c197ffd…`` (top), as in ``doc/bus_plan.rst``.

Sign-off
--------

::

   SIGNOFF PASS lane_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rio_switch: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each figure of both reports equals the one in ``runs/signoff.csv`` (recorded
on the same layouts), except for rounding in the CSV. Among them:

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group``
     - ``rio_switch``
   * - setup slack, func SS
     - +39.1 ps
     - +34.7 ps
   * - hold slack, func FF
     - +8.9 ps
     - +15.6 ps
   * - IR drop
     - 0.573%
     - 1.534%
   * - power
     - 75.26 mW
     - 472.36 mW
   * - cells at synthesis
     - 36,385
     - 23,490
   * - mutants killed (control logic)
     - 90% (100%)
     - 90% (95%)
   * - DRC violations
     - 0
     - 0

In this run the top's power, IR and level checks read the partition's
report of the same run, since ``make signoff`` signs the partition off
first; no check was run again.

Project steps
-------------

::

   SCAN PASS                                  (partition, 8 chains; top, 16 chains)
   all  func  slow   setup  38.3 ps  hold 35.8 ps     (flat timing)
   all  func  fast   setup 247.0 ps  hold 11.0 ps
   WORST PAIR func slow | crossbar | ... | skew +24.9 ps   (port skew, bar 47.1 ps)
   WORST PAIR func fast | configuration | ... | skew +21.3 ps
   func slow: FLAT BUDGETS PASS
   func fast: FLAT BUDGETS PASS
   shift slow: FLAT BUDGETS PASS
   shift fast: FLAT BUDGETS PASS
   TOP IR PASS                                (VDD 0.208%, VSS 0.438% at the partitions' pins)
   FIGURE feedthrough_nets_passing 2606 of 2607 (136 bits each way, 49350.2 um of wire)
   FAIL: feedthrough net leaves M5 over the macro band, net4719 (bridge_spine_in[134]
     to bridge_outer_out[134]): ... M4 3.74, M5 119.47, M6 0.38, 123.77 um, 37 vias
   PASS: rail VDD drops 2.102% in all (lane_group 0.573%, rio_switch 1.529%), limit 3.0%
   PASS: rail VSS drops 1.987% in all (lane_group 0.453%, rio_switch 1.534%), limit 3.0%
   make signoff: 1 of 27 steps failed: measure

The tightest port budget in ``make flat-budgets`` is 28.7 ps late
(``xbar_rx_ready`` outputs) and 24.3 ps early (``cfg`` outputs), as in
``doc/budgets.rst``. ``make handoff`` wrote a ``MANIFEST`` of 23 files; the
fast SPEF of each level has the sum of the flow's own ``6_final.spef``.

The one failing step is ``measure``, for ``measure-feedthrough`` (finding
R13, open after three attempts, listed in ``signoff/pending``). Every other
measure in that step passed: utilization, channels, SLVT share and the IR
split.

Hand-off SPEFs by corner
------------------------

The slow and typical SPEFs of this run were compared with the fast one by
``scripts/spef_corners.py build/handoff/LEVEL/LEVEL_fast.spef
build/handoff/LEVEL/LEVEL_CORNER.spef``, a report without a verdict, run by
hand after the release run: each lists the same nets as the
fast one (50,270 in the partition, 37,655 at the top) with the same total
capacitance on every net. 29 and 24 of the partition's nets and 4 of the
top's differ in their sections, where the extractor divided a wire at other
points; the summed resistance of a net changed by at most 0.0004%. On a
copy of the partition's fast SPEF cut inside its nets the script stops with
status 1 (``ends inside net``).

Outcome
-------

Release 1.1 is commit d16fcb1. Both levels give SIGNOFF PASS in its release
run, ``flat-budgets`` passes, and ``measure-feedthrough`` stands as a listed
miss after three attempts.
