lane_group, supply straps clear of the SRAM pin edges
=====================================================

This run rebuilt the partition from commit 8af5d24 with ``make
lane_group-final lane_group-views lane_group-check THREADS=8`` in a worktree
of its own, reusing the synthesis of ``lane_group_route_4``, whose inputs had
not changed. It differs from ``lane_group_route_4`` in one setting: the M5
supply straps start at an offset of 0.12 um, not 0.3 um.

Cause
-----

The top's ``drc`` on ``rio_switch_route_4`` found 30 markers of M4.S.2 at
the pin edge of bank 1 (``u_buffer.g_bank[1]``, orientation N, left edge at
x 50.112 um) in every partition instance that its deck sampled. In the
partition's GDS of ``lane_group_route_4`` the spot holds three shapes::

  M5 strap (VDD)                x 50.112 to 50.232, the whole height
  VIA45 with its M4 enclosure   x 50.173 to 50.219, y 109.044 to 109.068
  M4 wire into wd_in[100]       x 47.373 to 50.136, y 109.056 to 109.080

The strap crossed the bank's pin edge, and pdngen dropped a via from it to
the bank's M4 supply bar, which starts 48 nm inside the edge. The SRAM's
signal pins are M4 stubs from x 0 to 0.024 um of the macro, so the router's
wire into ``wd_in[100]`` ends at 50.136 um, 37 nm from the via's enclosure:
under the 40 nm of M4.S.2. The SRAM itself is a black box in the GDS, so
only these two shapes meet. The other five macros had no strap within
0.3 um of their pin edges at the old offset.

With straps at core x + 0.12 + 5.4 k (VDD) and 0.192 um further (VSS), every
strap keeps 60 nm or more from each of the seven pin edges. The floorplan
check gained the rule that no supply via stands within 40 nm of the band of
a macro's signal pins. On the placed DEF of ``lane_group_route_4`` it fails
with 124 of 44,264 vias, all at bank 1; on this run it passes with 0 of
44,155. The bad-case DEF of ``make check-floorplan-case`` holds one such via
and must fail the rule.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_4``
     - ``lane_group_route_5``
   * - clock tree buffers, depth
     - 544, 6 to 8 levels
     - 993, 8 to 10 levels
   * - insertion delay, mean of the registers, SS / FF
     - 248.9 / 155.6 ps
     - 320.4 / 200.6 ps
   * - worst slack, flow's final report
     - +6.3 ps
     - +24.8 ps
   * - sign-off setup / hold
     - +17.2 / +9.8 ps
     - +38.8 / +4.8 ps
   * - power
     - 74.4 mW
     - 75.1 mW

The tree builder took a different tree on a placement that moved only
slightly: almost twice the buffers and 70 ps more insertion delay at SS,
with less skew at the tree stage (15.7 ps against 27.2). We did not find
which input decided it. A trial with ``-sink_clustering_size 32
-sink_clustering_max_diameter 40`` gave 853 buffers and 350 to 371 ps, no
better, and was dropped. A trial with RVT clock buffers gave 340.5 ps at SS
and 190.4 ps at FF (a ratio of 1.79 against 1.60, the top's being 1.67),
which turns the corner mismatch with the top around rather than removing
it, and was dropped too (*rio_switch_route_5* to *route_9*).

Sign-off
--------

``signoff run signoff/lane_group.toml -j 4`` on this layout, without
``--record``::

  PASS  placement    4 of 4 items passed, 45 s
  PASS  lvs          7 of 7 items passed, 215 s
  PASS  equiv        6 of 6 items passed, 366 s
  PASS  slack        36 of 36 items passed, 919 s
  PASS  routing      6 of 6 items passed, 1020 s
  PASS  clocks       10 of 10 items passed, 1627 s
  PASS  ir           2 of 2 items passed, 1944 s
  PASS  drc          3 of 3 items passed, 2169 s
  PASS  mutants      2 of 2 items passed, 2332 s
  FAIL  record       20 of 22 items passed, 0 s
          fail setup_slack_ns: 0.038754, recorded as 0.017161 (within 0.0188)
          fail wire_length_um: 4.7867e+05, recorded as 4.6446e+05 (within 9.29e+03)
  SIGNOFF FAIL lane_group (not signed off): 27 passed; failed: record

Every check of the layout passes. ``record`` compares the figures with the
last recorded run (``lane_group_route_4``), and fails because setup slack
and wire length moved by more than it allows; the recorded run of the same
layout under ``make signoff`` is the one that counts. Two more draws of the
deck's windows (``--only drc --seed 2`` and ``--seed 3``, 58 windows each)
pass as well.

Under make signoff
------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean worktree of
commit f7a35af rebuilt this layout (its DEF hashes the same, 97cb6cbf98ee)
and signed it off::

  PASS  slack        36 of 36 items passed, 728 s
  PASS  ir           2 of 2 items passed, 1215 s
  PASS  clocks       10 of 10 items passed, 1293 s
  PASS  drc          3 of 3 items passed, 1539 s
  PASS  mutants      2 of 2 items passed, 1669 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lane_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup / hold, worst mode and corner
     - +38.8 ps (func SS) / +4.8 ps (func FF)
   * - clock slew at TT, port skew within the level
     - 37.8 ps, 28.1 ps
   * - IR drop
     - 0.63%
   * - power
     - 75.1 mW
   * - placed cells, utilization by sign-off's count
     - 46,838, 60.3%
   * - overflow at global route
     - 111 tracks
   * - route decision path (finding R12), SS
     - +205.5 ps (``scripts/path_report.tcl``)

Hold at FF fell from +9.8 ps to +4.8 ps with the deeper tree. The mutant
check leaves the same four survivors as on the earlier layouts.

Not checked
-----------

- The deck's windows that no draw took: 3 draws of 58 windows each ran,
  out of 289.
