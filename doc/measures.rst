Layout measures
===============

A few rules of the plan concern the layout but are not judged by sign-off:
the bridge feedthrough on M5 alone (finding R13 of *Design review*), the
utilization of each level, the width of the top's plain channels and the
split of the IR-drop limit between the levels. We measure the layout rules
with short OpenROAD scripts that read the DEF of a level, and the split from
the two levels' sign-off reports. Each has a make target, and
each must reject a small case of its own under ``tests/cases``
(``make measure-bad-cases``). The targets never start the flow, so a measure
whose DEF or report is missing fails.

Results
-------

The layout figures come from ``make measure`` with the scripts of commit 3f97fc2,
on the DEFs in ``build/`` that were written on 21 December 2026 at the times
given (UTC).

.. list-table::
   :header-rows: 1
   :widths: 18 18 20 16 10 18

   * - measure
     - target
     - rule
     - figure
     - result
     - run
   * - feedthrough nets on M5 alone
     - ``measure-feedthrough``
     - every wire on M5 away from the pins
     - 302 of 1,590 nets
     - fails
     - ``lane_group/final.def`` of 10:29
   * - partition utilization, placement
     - ``measure-utilization-lane_group``
     - none specified, printed only
     - 37.5%
     - printed
     - ``lane_group/3_place.def`` of 10:27
   * - partition utilization, final
     - ``measure-utilization-lane_group``
     - none specified, printed only
     - 40.6%
     - printed
     - ``lane_group/final.def`` of 10:29
   * - top utilization, placement
     - ``measure-utilization-rio_switch``
     - none specified, printed only
     - 11.1%
     - printed
     - ``rio_switch/3_place.def`` of 10:43
   * - top utilization, final
     - ``measure-utilization-rio_switch``
     - none specified, printed only
     - 11.6%
     - printed
     - ``rio_switch/final.def`` of 10:46
   * - top plain channels
     - ``measure-channels``
     - at most 12 um
     - widest 12.000 um
     - passes
     - ``rio_switch/final.def`` of 10:46
   * - IR-drop split
     - ``measure-ir-split``
     - partition and top together at most 3% a rail
     - VDD 1.985%, VSS 2.105%
     - passes
     - sign-off runs of ``lane_group_route_2`` and ``rio_switch_route_2``
       (see below)

On the layouts of ``make signoff`` from commit 80189e7
(``lane_group_route_4`` and ``rio_switch_route_4``) the measures give:

.. list-table::
   :header-rows: 1

   * - measure
     - figure
     - result
   * - feedthrough nets on M5 alone
     - 618 of 2,111 nets
     - fails
   * - partition utilization, placement and final
     - 37.5%, 40.6%
     - printed
   * - top utilization, placement and final
     - 11.0%, 11.6%
     - printed
   * - top plain channels
     - widest 12.000 um
     - passes
   * - IR-drop split
     - no figure, since the top's ``ir`` check is open on its tool row
     - fails

By the figures in the two sign-off reports the rails would add to 2.37%
(0.85% in the partition, 1.52% at the top), and with the top's own check
(0.43% on VSS) to 1.28%, both under 3%. The split script takes no figure
from an open check, so it fails rather than read one.

On the layouts of ``make signoff`` from commit f7a35af
(``lane_group_route_5`` and ``rio_switch_route_10``) the measures give:

.. list-table::
   :header-rows: 1

   * - measure
     - figure
     - result
   * - feedthrough nets on M5 alone
     - 588 of 1,983 nets
     - fails
   * - partition utilization, placement and final
     - 37.5%, 41.2%
     - printed
   * - top utilization, placement and final
     - 11.0%, 12.1%
     - printed
   * - top plain channels
     - widest 12.000 um
     - passes
   * - IR-drop split
     - no figure, since the top's ``ir`` check is open on its tool row
     - fails

By the sign-off reports the rails would add to 2.16% (0.63% in the
partition, 1.53% at the top), and with the top's own check (0.44% on VSS)
to 1.07%.

Feedthrough on M5
-----------------

The nets of a bridge bit are found by following the netlist from
``bridge_outer_in[i]`` to ``bridge_spine_out[i]``, and from
``bridge_spine_in[i]`` to ``bridge_outer_out[i]``. The path passes buffers,
inverters and the bridge register (D to its output), and never a scan input.
Every net on the path is checked, because repair puts repeaters on the
feedthrough. The script prints each net's length on every layer and its via
count.

A net passes when all of its wire is on M5. Wire, patches and vias on any
other layer are allowed only as pin access, which means inside the box of a
cell or port of the same net grown by 0.5 um. That margin holds the via
stack down to an M1 pin and the short jogs beside it. A net with no wire, a
missing port or a bit with no path through the register also fails.

On the routed partition the measure fails:

.. code-block:: text

   wire off M5 away from pins: M2 291.9 um on 410 nets, M3 13077.9 um on 1171 nets,
     M4 953.0 um on 727 nets, M6 1277.0 um on 437 nets
   FIGURE feedthrough_nets_on_M5 302 of 1590 (136 bits each way, 48332.1 um of wire)

- The 272 paths hold 1,590 nets, so repair put about four repeaters on each
  path.
- 437 nets carry M6 wire away from their pins, 1,277 um in all and about
  3 um a net, mostly jogs between M5 tracks. This is the hazard of R13,
  because M6 carries the supply straps.
- Most of the off-M5 wire is on M3, the other vertical layer, over the
  whole height of the partition, and 69% of it lies at x = 8 to 20 um. The
  bridge band spans x = 7.98 to 36.54 um, but macros block M1 to M4 over
  only part of it. The route table covers x = 13.0 to 21.4 um from
  y = 41 to 83 um, and the first bank starts at x = 21.4 um. In the outer
  and spine strips, and beside and above the route table, the router is
  free to take M3.
- With a margin of 2 um in place of 0.5 um, 599 nets pass and the M6 and M3
  figures hardly change, so the verdict does not rest on the margin.
- A second rebuild of both levels in ``build/b2`` (written 10:46 UTC) gives
  the same picture, with 272 of 1,590 nets on M5 alone and 466 nets on M6.
  Its top also has channels of 12.000 um, and its utilization figures differ
  from those below by less than 0.2 points.

Utilization
-----------

The figure is standard-cell area over the core area less the area of the
blocks in it (the SRAM macros in a partition, the partitions at the top).
Fillers and decaps are left out of the cell area, so the figure reads the
same before and after fill, and tap cells are counted. Halos are not taken
off.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - cells (um2)
     - core (um2)
     - blocks (um2)
     - utilization
   * - ``lane_group``
     - placement
     - 6,820.3
     - 26,948.5
     - 8,778.0
     - 37.5%
   * - ``lane_group``
     - final
     - 7,373.6
     - 26,948.5
     - 8,778.0
     - 40.6%
   * - ``rio_switch``
     - placement
     - 5,054.8
     - 211,584.9
     - 165,974.1
     - 11.1%
   * - ``rio_switch``
     - final
     - 5,296.1
     - 211,584.9
     - 165,974.1
     - 11.6%

At the top the free area also counts the channels and the halos beside the
partitions, which hold no rows, so the figure stays low. The final partition
figure agrees with the flow's own report of 16,152 um2
of cells and macros. The specification names only the partition's starting
utilization of 53%, which counts the macros and which the floorplan check
holds at placement. No bar applies to this figure, so the targets print it
and judge nothing. ``make measure-utilization UTILIZATION_MAX=0.7`` would
fail any level over 70%.

Top channels
------------

Two partitions are neighbours when they overlap along one axis and no third
partition stands between them along the other. The gap between them is a
plain channel when it holds no logic cell (taps and fillers do not count).
Every plain channel must be at most 12 um wide. The spine holds the crossbar
and stations, so it is listed but not held to that width. The measure also
fails when it does not find six placed partitions or any plain channel.

``measure-channels`` reads ``build/rio_switch/final.def`` where it exists,
else ``3_place.def``. On the top's placement and on its final layout every
channel between the partitions of a row is 12.000 um wide and plain, and the
spine gaps of 56 um hold logic. The counts below are of the final layout:

.. list-table::
   :header-rows: 1

   * - partitions
     - gap (um)
     - logic cells in the gap
     - kind
   * - ``u_lg0`` and ``u_lg1``, ``u_lg1`` and ``u_lg2``
     - 12.000
     - 0
     - plain channel
   * - ``u_lg3`` and ``u_lg4``, ``u_lg4`` and ``u_lg5``
     - 12.000
     - 0
     - plain channel
   * - ``u_lg0`` and ``u_lg3``
     - 56.000
     - 3,533
     - spine
   * - ``u_lg1`` and ``u_lg4``
     - 56.000
     - 17,712
     - spine
   * - ``u_lg2`` and ``u_lg5``
     - 56.000
     - 8,749
     - spine

The measure was first written against ``tests/cases/measure_channels_good.def``,
which draws the planned floorplan by hand (die 532.008 x 397.71 um,
partitions where ``flow/rio_switch/block_place.tcl`` puts them, one spine
cell in front of each column) and gives the same widths.

IR-drop split
-------------

The limit of 3% a rail is shared 1.2% to the partition and 1.8% to the top,
because the drops of the two levels add. The split was 2.0% and 1.0% until
RTL freeze, and the runs below were judged against it. ``measure-ir-split``
reads each level's drop on every rail from its own sign-off report
(``report.json``, by default where ``make signoff`` writes it) and each
level's share from its limits file. It fails a rail where either level is
over its share or the sum is over 3%. It computes no drop itself, and a
missing report, limits file, IR check or rail fails it. The top's own check
``make rio_switch-ir-partitions``, which spreads each partition's current
along its pins, gives a second figure for the top and stands in for nothing.

The levels rebuilt in ``build/b2`` were judged by sign-off on 21 December
2026. The partition's run had written its report. The top's run had printed
its IR result but had not finished, so its report did not exist yet and the
sum below was read by hand from the two runs.

.. list-table::
   :header-rows: 1

   * - rail
     - ``lane_group`` (share 2.0% then)
     - ``rio_switch`` (share 1.0% then)
     - sum (limit 3%)
   * - VDD
     - 0.473%
     - 2.579%
     - 3.052%
   * - VSS
     - 0.588%
     - 2.628%
     - 3.216%

On the first top (``rio_switch_route_1``) both rails are over the limit. The
top alone is over its share, with its
worst points at the partitions (``u_lg2`` on VDD, ``u_lg1`` on VSS). The
top's drop is found with its feed at the 1,016 VDD and 949 VSS points of
``power.sources``, and the partition's over its 31 M6 pin shapes a net.

On the second top (``rio_switch_route_2``, M7 straps every 5.4 um) the
measure reads both sign-off reports itself:

::

  PASS: rail VDD drops 1.985% in all (lane_group 0.473%, rio_switch 1.513%), limit 3.0%
  PASS: rail VSS drops 2.105% in all (lane_group 0.588%, rio_switch 1.518%), limit 3.0%

The sum passes, but the top alone is over its share of 1.0% by sign-off's
figure. Sign-off draws each partition's current at the middle of its M6
pins, which the top's own check ``make rio_switch-ir-partitions`` does not:
spread along the pins, the top's part is 0.21% on VDD and 0.43% on VSS,
and the sums are 0.68% and 1.02%.

Bad cases
---------

.. list-table::
   :header-rows: 1

   * - case
     - measure
     - expected failure
   * - ``feedthrough_bad.def``
     - feedthrough
     - an M6 jog between two M5 tracks, a net with no wire, bit 1 with
       missing ports
   * - ``measure_utilization_dense.def``
     - utilization
     - 90% against a bar of 70% given in the target
   * - ``measure_utilization_covered.def``
     - utilization
     - a partition block over the whole core, nothing to measure
   * - ``measure_channels_bad.def``
     - top channels
     - the east column 2 um further out, two channels of 14 um
   * - ``measure_ir_partition.json`` with ``measure_ir_top.json``
     - IR-drop split
     - 1.9% and 1.2% on VDD, 3.1% in all, the partition over its share
   * - ``measure_ir_partition_over.json`` with ``measure_ir_top.json``
     - IR-drop split
     - 1.5% and 1.2% on VDD, 2.7% in all, the partition alone over its share

The top cases read ``measure_partition.lef``, an outline of the partition
without pins.
