rio_switch, M7 straps every 5.4 um
==================================

This run routed the top again on 8 threads, from commit ac90529, with the M7
straps of each net at half the pitch of ``rio_switch_route_1`` and on the
same partition (``lane_group_route_2``). Everything else is unchanged.

Cause
-----

The top's share of the IR limit is 1.0%. Sign-off's IR check read 2.6% on
the first top, but it draws each partition's current at the middle of the
partition's M6 pins (``rio_switch_route_1``). With the current spread along
the pins, ``make rio_switch-ir-partitions`` still read 1.01% on VSS at the
pins of ``u_lg1``, because M7 has 0.401 ohm a square and each strap served
10.8 um of partition. Halving the pitch halves that.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rio_switch_route_1``
     - ``rio_switch_route_2``
   * - M7 pitch of each net
     - 10.8 um
     - 5.4 um
   * - WNS / hold, clock tree
     - +35.1 / +15.0 ps
     - +26.8 / +15.0 ps
   * - WNS / hold, global route
     - +14.8 / +17.1 ps
     - +20.3 / +13.8 ps
   * - overflow after repair
     - 51 tracks
     - 47 tracks
   * - router violations
     - 0
     - 0
   * - cells without taps and fillers
     - 34,619
     - 33,794
   * - wire, vias
     - 632,417 um, 442,952
     - 635,632 um, 451,092
   * - own IR check at the partitions' pins, VDD / VSS
     - 0.55% / 1.01%
     - 0.21% / 0.43%
   * - sign-off IR check, VDD / VSS
     - 2.58% / 2.63%
     - 1.51% / 1.52%
   * - sign-off setup / hold
     - +41.5 / +0.2 ps
     - +42.9 / +13.2 ps
   * - flat timing setup / hold
     - +32.1 / +5.0 ps
     - +32.1 / +12.2 ps

The denser straps cost nothing that global route shows: the overflow and the
slack stayed where they were.

Sign-off
--------

The checks were judged in split runs (``signoff run --only``), each with an
output folder of its own. 24 checks passed. Three failed:

- ``ir``: 1.51% on VDD and 1.52% on VSS against 1.0%, since the command
  draws each partition's current at the middle of its pins (a ``tool:`` row
  in ``signoff/pending``; the project's own check reads 0.21% and 0.43%).
- ``placement``, item ``legal``: the command's legality check stops with a
  vector range error on the rows that leave gaps under the partitions (a
  ``tool:`` row; ``make rio_switch-placement-check`` passes).
- ``levels``: it read the partition's report from a run that had failed.
  The configuration now names the report that ``make signoff`` writes.

``drc`` and ``mutants`` were not judged in the split runs on this layout.
The top's mutants pass in CI on the placed netlist's RTL.
