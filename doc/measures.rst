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

The layouts handed over are those of the release run, ``make signoff
THREADS=8 SIGNOFF_ARGS=--release`` from a clean tree of commit 1876471
(``lane_group_route_6`` and ``rio_switch_route_18``), where both levels pass
sign-off. That run includes ``make measure`` with the scripts of the same
commit, and the figures below are from its log. The run lists ``measure``
among its two failed steps, because the feedthrough measure fails on two
nets.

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
     - 1,958 of 1,960 nets
     - fails on 2 nets
   * - partition utilization, placement
     - ``measure-utilization-lane_group``
     - none specified, printed only
     - 37.6%
     - printed
   * - partition utilization, final
     - ``measure-utilization-lane_group``
     - none specified, printed only
     - 41.1%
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
     - 0.0% of 46,940 cells in the partition, 0.0% of 34,807 at the top
     - passes
   * - IR-drop split
     - ``measure-ir-split``
     - each level within its share (1.2% and 1.8%), at most 3% together
     - VDD 2.205%, VSS 2.209%
     - passes

The two failing nets, as the run prints them::

  FAIL: feedthrough net leaves M5 over the macro band, bridge_outer_out[22] (bridge_spine_in[22] to bridge_outer_out[22]): M1 0.00, M2 0.16, M3 5.76, M4 0.64, M5 123.41, 129.97 um, 50 vias; 82 shapes, first {M2 wire at 12.897 74.871} {M2 wire at 12.825 78.111} {M3 wire at 12.825 41.040}
  FAIL: feedthrough net leaves M5 over the macro band, net189 (bridge_outer_in[99] to bridge_spine_out[99]): M1 0.00, M2 9.79, M3 0.23, M4 11.21, M5 93.26, 114.50 um, 45 vias; 41 shapes, first {M4 patch at 38.709 50.844} {M3 patch at 38.709 50.844} {M4 patch at 38.673 50.748}

The layer lengths are those of the whole net. Over the band the two nets
leave M5 for M2 0.2 um, M3 5.8 um and M4 1.5 um, with 60 vias. Both cross
where the router has other layers at hand inside the band (see Feedthrough
on M5). No pin access counts over the band, no feedthrough wire runs
north-south on M6, and the longest M6 jog is 0.192 um
(``bridge_spine_out[106]``, one of 14 jogs).

The SLVT share as the run prints it:

::

  PASS: SLVT 0.0% of 46940 cells in build/lane_group/final.def (LVT 4877, RVT 42063)
  PASS: SLVT 0.0% of 34807 cells in build/rio_switch/final.def (LVT 6223, RVT 28584)

The IR split reads the two sign-off reports of the run:

.. list-table::
   :header-rows: 1

   * - rail
     - ``lane_group`` (share 1.2%)
     - ``rio_switch`` (share 1.8%)
     - sum (limit 3%)
     - result
   * - VDD
     - 0.677%
     - 1.528%
     - 2.205%
     - passes
   * - VSS
     - 0.676%
     - 1.533%
     - 2.209%
     - passes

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
  0.5 um, count as pin access. That figure is printed as well, and it is 0
  once no feedthrough cell stands in the band.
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
     - ``lane_group_route_6``
   * - nets passing
     - 1,108 of 1,983
     - 1,958 of 1,960
   * - nets off M5 over the band
     - 873
     - 2
   * - wire off M5 over the band
     - M2 142 um, M3 7,092 um, M4 543 um, M6 1,019 um
     - M2 0.2 um, M3 5.8 um, M4 1.5 um
   * - vias over the band, away from pins
     - 3,187
     - 60
   * - pin access over the band (shapes)
     - 7,129
     - 0
   * - north-south M6
     - none
     - none
   * - longest M6 jog, jogs over 5 um
     - 20.2 um, on 52 nets
     - 0.19 um, none

Both columns are ``make measure-feedthrough`` with the script of commit
e80f5bd. ``lane_group_route_5`` is the partition of ``make signoff`` from
commit f7a35af, ``lane_group_route_6`` the rebuild of commit 65f50a8
(*lane_group_route_6* in the run records). ``make signoff`` from commit
b3f191b and the release run of commit 1876471 built ``lane_group_route_6``
again and give the same figures.

On ``lane_group_route_5`` the placer had put 167 of the 272 bridge
registers, with their input, output and hold buffers, into the open rows at
the west end of the macro band, left of the first bank and above the route
table (x 4 to 21 um, y 80 to 125 um). The nets left M5 there to reach them,
on M3 and M4, and jogged between M5 tracks on M6 over the banks. The fix is
in *lane_group_route_6*.

The two nets that still fail on ``lane_group_route_6`` cross where the
router has other layers at hand inside the band:

- ``bridge_outer_out[22]`` drops to M3 for 5.6 um at x 12.8 um, with 38
  vias, in the 0.3 um of the route table's strip where M4 stays open for
  the table's pins.
- ``net189`` (bit 99, south-going) runs from x 29 um across the outer strip
  into the first channel (x 38.7 um), climbs there with 1.2 um of short M4
  jogs and 22 vias, and comes back on M2 above the band. Both of its cells
  stand within 2 um of its pin slot.

Both come from the global route after repair, which reroutes the changed
nets around those already in place. Where M5 runs short, beside a strap or
over the route table's pins, it moved feedthrough nets a few columns off
their slots. Bit 99 south lost its column beside the strap at x 28.2 um to a
scan net that repair had buffered across the band, and was sent through the
channel. Bit 23 north was given the column of bit 22 north over the table's
pins, with jogs on M2 and M4 inside the band, and bit 22 north then dropped
to M3 there in detailed routing. A tighter length bound on each net (its own
span plus 4 um) left the layout unchanged, and routing the level again from
the start after repair cleared bit 22 but not bit 99. A hook after global
route now gives every crossing net whose guides leave the columns of its
pins and slot, or take another layer than M5 over the band, guides on M5 in
the column of its slot (21 nets on a rebuild of the partition). All 1,960
nets then pass, with bit 22 north at 129.7 um (129.4 um on M5, 8 vias) and
bit 99 south at 93.4 um (92.6 um on M5, 9 vias).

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

The table gives the figures of the release run of commit 1876471
(``lane_group_route_6`` and ``rio_switch_route_18``).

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
     - 6,828.2
     - 44,995
     - 26,948.5
     - 8,778.0
     - 37.6%
   * - ``lane_group``
     - final
     - 7,475.5
     - 51,258
     - 26,948.5
     - 8,778.0
     - 41.1%
   * - ``rio_switch``
     - placement
     - 5,034.3
     - 36,322
     - 211,584.9
     - 165,974.1
     - 11.0%
   * - ``rio_switch``
     - final
     - 5,324.5
     - 37,758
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
``rio_switch_route_18`` (release run of commit 1876471):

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
     - 3,723
     - spine
   * - ``u_lg1`` and ``u_lg4``
     - 56.000
     - 17,312
     - spine
   * - ``u_lg2`` and ``u_lg5``
     - 56.000
     - 8,844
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

On ``lane_group_route_6`` and ``rio_switch_route_18`` (release run of
commit 1876471) the measure prints:

::

  PASS: rail VDD drops 2.205% in all (lane_group 0.677%, rio_switch 1.528%), limit 3.0%
  PASS: rail VSS drops 2.209% in all (lane_group 0.676%, rio_switch 1.533%), limit 3.0%

Each level is within its own share on both rails. The top's own check gives
0.207% on VDD and 0.438% on VSS on the same top. The runs below are older
and were judged against the earlier split.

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
