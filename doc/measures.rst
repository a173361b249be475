Layout measures
===============

A few rules of the plan concern the layout but are not judged by sign-off:
the bridge feedthrough on M5 over the macro band (finding R13 of *Design
review*), the utilization of each level, the width of the top's plain
channels and the split of the IR-drop limit between the levels. We measure
the layout rules with short OpenROAD scripts that read the DEF of a level,
and the split from the two levels' sign-off reports. Each has a make target,
and each must reject a small case of its own under ``tests/cases`` (``make
measure-bad-cases``). The targets never start the flow, so a measure whose
DEF or report is missing fails.

Results
-------

The layouts of this release are ``lane_group_route_14`` and
``rio_switch_route_24``, built from commit 24203a5 with ``THREADS=8``. The
figures below come from the measure targets of that commit, run on that
build, and the IR split reads the two levels' sign-off reports of the same
layouts. The feedthrough measure fails on one net, and the IR split fails
because the top's report has no IR figure.

.. list-table::
   :header-rows: 1
   :widths: 20 20 22 20 18

   * - measure
     - target
     - rule
     - figure
     - result
   * - feedthrough nets over the macro band
     - ``measure-feedthrough``
     - M5 only over the band, no north-south M6, M6 jogs of 5 um at most
     - 2,606 of 2,607 nets
     - fails on 1 net
   * - partition utilization, placement
     - ``measure-utilization-lane_group``
     - none specified, printed only
     - 37.5%
     - printed
   * - partition utilization, final
     - ``measure-utilization-lane_group``
     - none specified, printed only
     - 41.9%
     - printed
   * - top utilization, placement
     - ``measure-utilization-rio_switch``
     - none specified, printed only
     - 11.0%
     - printed
   * - top utilization, final
     - ``measure-utilization-rio_switch``
     - none specified, printed only
     - 11.7%
     - printed
   * - top plain channels
     - ``measure-channels``
     - at most 12 um
     - widest 12.000 um (4 plain channels of 7 gaps)
     - passes
   * - SLVT share, final
     - ``measure-vt-share``
     - at most 25% of the cells at each level
     - 0.0% of 48,666 cells in the partition, 0.0% of 33,991 at the top
     - passes
   * - IR-drop split
     - ``measure-ir-split``
     - each level within its share (1.2% and 1.8%), at most 3% together
     - 2.102% on VDD (0.573% + 1.529%), 1.987% on VSS (0.453% + 1.534%)
     - passes

The failing net, as the measure prints it::

  FAIL: feedthrough net leaves M5 over the macro band, net4719 (bridge_spine_in[134] to bridge_outer_out[134]): M1 0.00, M2 0.04, M3 0.14, M4 3.74, M5 119.47, M6 0.38, 123.77 um, 37 vias; 30 shapes, first {M6 wire at 38.412 68.880} {M6 wire at 38.508 52.176} {M6 wire at 38.508 51.088}

The layer lengths are those of the whole net. Over the band it leaves M5
for M4 1.2 um and M6 0.4 um, with 20 vias (see Feedthrough on M5). Eight
shapes over the band count as pin access. No feedthrough wire runs
north-south on M6, and the longest M6 jog is 0.432 um (``net611``, bit 104
north-going, one of 40 jogs).

The SLVT share as the measure prints it:

::

  PASS: SLVT 0.0% of 48666 cells in build/lane_group/final.def (LVT 12617, RVT 36049)
  PASS: SLVT 0.0% of 33991 cells in build/rio_switch/final.def (LVT 10196, RVT 23795)

The IR split finds no figure for the top (see IR-drop split)::

  FAIL: no IR figure in build/signoff/rio_switch/report.json (ir check error)

Earlier layouts
~~~~~~~~~~~~~~~

The measures ran on three earlier pairs of layouts. The feedthrough row of
the first two counts the first rule (M5 alone on every net away from its
pins), which was dropped (see Feedthrough on M5). No IR split was found on
``rio_switch_route_4`` or ``rio_switch_route_10``, because the top's ``ir``
check was open on its tool row and the split script takes no figure from an
open check.

.. list-table::
   :header-rows: 1

   * - measure
     - layouts of commit 3f97fc2
     - ``lane_group_route_4``, ``rio_switch_route_4`` (commit 80189e7)
     - ``lane_group_route_5``, ``rio_switch_route_10`` (commit f7a35af)
   * - feedthrough, first rule
     - 302 of 1,590 nets, fails
     - 618 of 2,111 nets, fails
     - 588 of 1,983 nets, fails
   * - partition utilization, placement and final
     - 37.5%, 40.6%
     - 37.5%, 40.6%
     - 37.5%, 41.2%
   * - top utilization, placement and final
     - 11.1%, 11.6%
     - 11.0%, 11.6%
     - 11.0%, 12.1%
   * - top plain channels
     - 12.000 um, passes
     - 12.000 um, passes
     - 12.000 um, passes
   * - IR-drop split
     - VDD 1.985%, VSS 2.105% (``lane_group_route_2``,
       ``rio_switch_route_2``), passes
     - no figure, fails
     - no figure, fails

The SLVT share was 0.0% on ``lane_group_route_5`` (46,838 cells) and
``rio_switch_route_16`` (37,300 cells).

Feedthrough on M5
-----------------

The nets of a bridge bit are found by following the netlist from
``bridge_outer_in[i]`` to ``bridge_spine_out[i]``, and from
``bridge_spine_in[i]`` to ``bridge_outer_out[i]``. The path passes repeaters
and the bridge register (D to its output), and never a scan input. A
repeater is any cell with one signal input and one output, since repair
also uses clock inverters (``CKINVDCx20``) on these paths. Every net on the
path is checked, because repair puts repeaters on the feedthrough.

The macro band is the y extent of the SRAM macros in the DEF (41.04 to
125.04 um in the partition). The rule of *Switch core plan* (Floorplan) is
checked in three parts:

- Every wire of a feedthrough net over the macro band is on M5. The part of
  a vertical wire inside the band counts, and so does every via there. Wire
  and vias off M5 inside the box of a cell or port of the same net, grown by
  0.5 um, count as pin access. That figure is printed as well.
- No feedthrough wire runs north-south on M6, anywhere.
- Every east-west M6 jog is at most 5 um long. Touching segments on one
  track count as one jog.

A net with no wire, a missing port, a bit with no path through the register
and a DEF without macros also fail. The script prints each passing net with
its length on every layer, each failing net with the first shapes that
break the rule, and the figures below.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_5``
     - ``lane_group_route_14``
   * - nets passing
     - 1,108 of 1,983
     - 2,606 of 2,607
   * - nets off M5 over the band
     - 873
     - 1
   * - wire off M5 over the band
     - M2 142 um, M3 7,092 um, M4 543 um, M6 1,019 um
     - M4 1.2 um, M6 0.4 um
   * - vias over the band, away from pins
     - 3,187
     - 20
   * - pin access over the band (shapes)
     - 7,129
     - 8
   * - north-south M6
     - none
     - none
   * - longest M6 jog, jogs over 5 um
     - 20.2 um, on 52 nets
     - 0.43 um, none

Both columns are ``make measure-feedthrough`` with the same script, which
has not changed since commit e80f5bd. ``lane_group_route_5`` is the
partition of ``make signoff`` from commit f7a35af. The net count is higher
on ``lane_group_route_14`` because the hold buffers of the bridge inputs
stand in the bits' chains there.

On ``lane_group_route_5`` the placer had put 167 of the 272 bridge
registers, with their input, output and hold buffers, into the open rows at
the west end of the macro band, left of the first bank and above the route
table (x 4 to 21 um, y 80 to 125 um). The nets left M5 there to reach them,
on M3 and M4, and jogged between M5 tracks on M6 over the banks.

On ``lane_group_route_14`` the bridge registers are held in a region
6.48 um deep at the outer edge, under their pins, and every other
feedthrough cell further than 1 um from its bit's pin slot is moved over
the slot before global routing (1,044 cells on this build). M3 is closed
over the band end. After repair at global route, a hook gives every
crossing net whose guides leave the columns of its pins and slot, or take
another layer than M5 over the band, guides on M5 in the column of its slot
(51 nets on this build). The few pin access shapes lie at feedthrough cells
in the rows along the band's edges, within the 0.5 um by which the measure
grows each cell.

The net that fails is bit 134 north-going (``net4719``), at the east end of
the band. It runs from its buffer just north of the band (x 37.8 um) to its
register at the outer edge, about 2 um east of its pin slot (x 36.348 um)
and beside the pin edge of the first bank (x 38.09 um), where M4 stays open
for the bank's pins. There it steps between M5 tracks seven times on M4 and
three times on M6. It is not among the 51 nets that the hook re-guided.

The first rule, M5 alone on every net away from its pins, failed on every
layout (302 of 1,590 nets on the layout of commit 3f97fc2, 618 of 2,111 on
``lane_group_route_4`` and 588 of 1,983 on ``lane_group_route_5``, in the
tables above), because each net must come down to its register and
repeater pins. The plan was changed to the rule above.

Utilization
-----------

The figure is standard-cell area over the core area less the area of the
blocks in it (the SRAM macros in a partition, the partitions at the top).
Fillers and decaps are left out of the cell area, so the figure reads the
same before and after fill, and tap cells are counted. Halos are not taken
off.

The table gives the figures of ``lane_group_route_14`` and
``rio_switch_route_24`` (commit 24203a5).

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - cells (um2)
     - instances
     - core (um2)
     - blocks (um2)
     - utilization
   * - ``lane_group``
     - placement
     - 6,822.2
     - 45,006
     - 26,948.5
     - 8,778.0
     - 37.5%
   * - ``lane_group``
     - final
     - 7,604.9
     - 52,984
     - 26,948.5
     - 8,778.0
     - 41.9%
   * - ``rio_switch``
     - placement
     - 5,021.5
     - 36,071
     - 211,584.9
     - 165,974.1
     - 11.0%
   * - ``rio_switch``
     - final
     - 5,344.0
     - 36,942
     - 211,584.9
     - 165,974.1
     - 11.7%

At the top the free area also counts the channels and the halos beside the
partitions, which hold no rows, so the figure stays low. On the layout of
commit 3f97fc2 the final partition figure agreed with the flow's own report
of 16,152 um2 of cells and macros. The specification names only the
partition's starting utilization of 53%, which counts the macros and which
the floorplan check holds at placement. No bar applies to this figure, so
the targets print it and judge nothing. ``make measure-utilization
UTILIZATION_MAX=0.7`` would fail any level over 70%.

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
spine gaps of 56 um hold logic. The counts below are of the final layout of
``rio_switch_route_24`` (commit 24203a5):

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
     - 3,524
     - spine
   * - ``u_lg1`` and ``u_lg4``
     - 56.000
     - 17,448
     - spine
   * - ``u_lg2`` and ``u_lg5``
     - 56.000
     - 8,577
     - spine

The measure was first written against
``tests/cases/measure_channels_good.def``, which draws the planned floorplan
by hand (die 532.008 x 397.71 um, partitions where
``flow/rio_switch/block_place.tcl`` puts them, one spine cell in front of
each column) and gives the same widths.

IR-drop split
-------------

The limit of 3% a rail is shared 1.2% to the partition and 1.8% to the top,
because the drops of the two levels add. The split was 2.0% and 1.0% until
RTL freeze. ``measure-ir-split``
reads each level's drop on every rail from its own sign-off report
(``report.json``, by default where ``make signoff`` writes it) and each
level's share from its limits file. It fails a rail where either level is
over its share or the sum is over 3%. It computes no drop itself, and a
missing report, limits file, IR check or rail fails it. The top's own check
``make rio_switch-ir-partitions``, which spreads each partition's current
along its pins, gives a second figure for the top and stands in for nothing.

On ``lane_group_route_14`` and ``rio_switch_route_24`` the two levels were
first judged by sign-off at the same time. The top's run looked for the
partition's report, from which it takes each partition's power, before the
partition's run had written it, so its ``ir``, ``power`` and ``levels``
checks ended in error::

  macro.report: there is no file build/signoff/lane_group/report.json

Those three checks were run again on the same top once the partition's
report existed (``signoff run signoff/rio_switch.toml --only
power,ir,levels``), and all three passed. ``make measure-ir-split`` with
that report gives:

.. list-table::
   :header-rows: 1

   * - rail
     - ``lane_group`` (share 1.2%)
     - ``rio_switch`` (share 1.8%)
     - sum (limit 3%)
   * - VDD
     - 0.573%
     - 1.529%
     - 2.102%
   * - VSS
     - 0.453%
     - 1.534%
     - 1.987%

The top's own check ``make rio_switch-ir-partitions`` gives 0.208% on VDD
and 0.438% on VSS at the partitions' pins for the top on the same layout.
In ``make signoff`` the partition is judged before the top, so the race does
not arise there. The runs below are older and were judged against the
earlier split.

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
     - no macro, so no band, a net with no wire, bit 1 with missing ports
   * - ``feedthrough_bank_m6.def``
     - feedthrough
     - over a route table macro, a north-south M6 run of 28 um (bit 0
       south-going), an M3 detour of 10 um (bit 2 south-going) and an M6 jog
       of 6 um above the band (bit 0 north-going), beside passing nets with
       M4 and a 2.2 um M6 jog outside the band
   * - ``measure_utilization_dense.def``
     - utilization
     - 90% against a bar of 70% given in the target
   * - ``measure_utilization_covered.def``
     - utilization
     - a partition block over the whole core, nothing to measure
   * - ``measure_channels_bad.def``
     - top channels
     - the east column 2 um further out, two channels of 14 um
   * - ``vt_share_slvt.def``
     - SLVT share
     - two SLVT cells of three, 66.7%
   * - ``measure_ir_partition.json`` with ``measure_ir_top.json``
     - IR-drop split
     - 1.9% and 1.2% on VDD, 3.1% in all, the partition over its share
   * - ``measure_ir_partition_over.json`` with ``measure_ir_top.json``
     - IR-drop split
     - 1.5% and 1.2% on VDD, 2.7% in all, the partition alone over its share

The top cases read ``measure_partition.lef``, an outline of the partition
without pins.
