rio_switch on the partition with its feedthrough on M5, judged in full
=======================================================================

This run is the top of ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from
a clean worktree of commit b3f191b, on the partition of
``lane_group_route_6``. Against ``rio_switch_route_16`` it has that
partition in place of ``lane_group_route_5``; the floorplan with rows at
every height and the ECO with its last repair and spare hold buffers are
the same (``rio_switch_route_11``). The whole ``make signoff`` took 80
minutes, from 02:27 to 03:47, and failed 2 of its 26 steps, both on rows of
``signoff/pending``: ``flat-budgets`` and ``measure`` (the feedthrough of
the partition).

Sign-off
--------

::

  PASS  placement    4 of 4 items passed, 41 s
  PASS  slack        36 of 36 items passed, 202 s
  PASS  ir           2 of 2 items passed, 966 s
          note: static, with ideal supplies: VDD at the 1978 points of power.sources; VSS at the 1880 points of power.sources
  PASS  mutants      2 of 2 items passed, 1760 s
  PASS  drc          3 of 3 items passed, 3097 s
          note: the deck ran on 432 of the die's 2160 windows; --seed draws others
  SIGNOFF PASS rio_switch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The placement check passes on the rows of ``rio_switch_route_11``, and the
IR drop of 1.53% on both rails is within the top's share of 1.8%, so no row
of ``signoff/pending`` is left at the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rio_switch_route_10``
     - ``rio_switch_route_16``
     - ``rio_switch_route_17``
   * - partition
     - ``lane_group_route_5``
     - ``lane_group_route_5``
     - ``lane_group_route_6``
   * - sign-off setup / hold
     - +7.7 / +15.0 ps
     - +8.7 / +16.8 ps
     - +3.7 / +10.0 ps
   * - flat timing setup / hold
     - +6.2 / +10.8 ps
     - +9.9 / +10.8 ps
     - +0.6 / +9.5 ps
   * - port skew across the levels, worst pair SS / FF
     - -32.2 / -36.1 ps
     - +35.5 / +34.2 ps
     - -17.6 / -15.6 ps
   * - IR drop, VDD / VSS
     - 1.53% / 1.53% (limit 1.0% then)
     - not run
     - 1.528% / 1.533% (limit 1.8%)
   * - overflow at global route
     - 57 tracks
     - 64 tracks
     - 69 tracks
   * - placed cells, power
     - 37,148, 471.9 mW
     - not run
     - 34,807, 471.5 mW

The worst setup at the top and in the flat timing is a ``lane_tx_ready``
input again, now into ``u_lg5`` (``lane_tx_ready[20]`` to
``u_egress.u_descriptors.next_valid[0]``). At the top its path is the
reference register's arrival, the input delay of 330 ps, one hold buffer
(28 ps) and the input buffer (44 ps at 5.8 fF) against the partition's setup
arc of -145 ps. The partition of ``lane_group_route_6`` has a clock tree of
its own, rebuilt with the rows that the feedthrough fix cut, and its setup
arcs on the lane inputs are tighter than those of ``lane_group_route_5``, so
the fix of R13 cost the flat timing 9.3 ps and the top 5.0 ps of setup
against ``rio_switch_route_16``. Every margin stays positive. The ECO's
last repair found six endpoints under its margin of 25 ps on its own
extraction and could not improve them (``RSZ-0062``), and no hold buffer on
those paths could go without taking their hold under 15 ps.

The port skew across the levels is the lowest so far: the alignment left
every partition within 6 ps of the top's mean at both corners.

Not run in this ``make signoff``: the partitions' clock insertion
(``make insertion-delay``) and the SLVT share of the final layouts
(``measure-vt-share``), which joined ``make signoff`` with commit 6b5bbd2.
