Integration notes
=================

The switch core ``rio_switch`` goes into the chip as one hard macro of
532.008 x 397.71 um. It routes on M1 to M7, blocks M1 to M7 over its whole
area, and has its supply pins on M7. It has one clock, one synchronous reset
and the ports of *Switch core interface*. Inside it six instances of the
hardened partition ``lane_group`` are placed in two rows across a horizontal
spine. We hand over the views of both levels, because the top was built from
the partition's views and a flat analysis needs the partition's netlist and
parasitics.

Release 1.2.3
-------------

Release 1.2.3 changes what lies inside both levels. The core's size
(532.008 x 397.71 um), its ports and the edge and layer of each, its supply
pins, the partitions' places and the partition's outline (166.32 um square)
are those of release 1.1. A lane port stands on the die edge in front of
its partition's lane pin, and the port of a partition's scan chain on the
die edge nearest to its scan pin. The pin placer sets those partition pins
again in every build (*Partition pins*), so the places of these ports along
their edges must be taken from this release's ``rio_switch.lef``.

The layouts are ``lane_group_route_37`` and ``rio_switch_route_36``, both
built from a clean checkout of commit a49fe8b and judged by one
``make signoff THREADS=8 SIGNOFF_ARGS=--record``, which ran sign-off on each
level and then the project's own checks. The figures below come from that
run.

- **Clock gates.** Register groups of four bits or more whose enables had
  the time for it load through the RTL's clock gate wrapper (the kit's
  integrated clock gate, test enable on ``scan_en``) in place of their
  hold multiplexers. The dont-use check counts 210 gates of the wrapper in
  the partition and 48 at the top. In shift mode every gate is open, and
  ``make lane_group-scan`` and ``make rio_switch-scan`` pass.
- **Gate enables.** ``make gate-enables GATES_STAGE=6_final``, run on the
  same build after the sign-off run with release 1.2.2's synthesized
  netlists as the references, times every gate's enable on the routed
  layouts, the top with the partition's functional view of each corner in
  both modes. No gate is new. The partition's worst is +35.5 ps of setup at
  SS (``u_adapter_0.g_slot[4].g_word[0].u_gate``) and +48.4 ps of hold at
  FF (``u_egress.u_rx_gate``). The top's worst setup is +47.9 ps and its
  worst hold +63.5 ps, both at ``u_width_capture.u_capture_gate``, whose
  enable comes from ``rst_n`` at the pin.
- **SRAM clocks.** Each of the seven SRAMs of a partition is clocked through
  a clock gate opened by the macro's own enable. The macro does nothing on
  an edge where its enable is low, so its function is unchanged. Its clock
  pin sees the gate's output, which the partition's clock tree sizes for
  the clock slew at the pin.
- **Cells.** No cell of the flow's dont-use list stands in either final
  netlist, other than the scan flops of the scan swap and the clock gates
  of the wrapper (``make lane_group-dont-use``, ``rio_switch-dont-use``).
  Release 1.1's top held 115 HB delay cells, and the top of release 1.2.3
  holds none.
- **Clock.** ``make insertion-delay`` on the layouts of release 1.2.3: at
  SS the top's registers have a mean arrival of 598.2 ps and each
  partition's 596.1 to 604.9 ps over its 10,716 flops, its ``clk`` pin 318.0
  to 322.4 ps and its mean 278.1 to 282.5 ps behind the pin. At FF the top's
  mean is 358.2 ps and the partitions' 366.4 to 370.9 ps, with the pin at
  192.8 to 197.6 ps. The partitions' registers thus come 2.1 ps before to
  6.7 ps after the top's mean at SS and 8.2 to 12.7 ps after it at FF. The
  tables below are release 1.1's.
- **Sign-off.** The partition passes sign-off on ``lane_group_route_37``
  with +31.9 ps of setup and +7.7 ps of hold, 42,002 cells at synthesis.
  The setup meets the partition's target of at least +29.6 ps, and the hold
  misses its target of at least +8.8 ps. The top on ``rio_switch_route_36``
  passes every sign-off check, ``mutants`` at 90% against 85%, with
  +22.7 ps of setup and +14.5 ps of hold, which meet its targets of at
  least +20.6 and +10.0 ps. Flat timing passes with +15.7 ps of setup and
  +11.8 ps of hold. The setup misses the flat target of at least +17.7 ps,
  and the hold meets the flat target of at least +9.5 ps (*Flat timing*).
- **Bridge feedthrough.** The feedthrough measure on ``lane_group_route_37``
  passes all 2,466 of its nets. No net leaves M5 over the macro band
  (y = 41.04 to 125.04 um), none runs north and south on M6, and the longest
  M6 jog is 0.288 um.
- **Hand-off.** ``make handoff`` wrote ``MANIFEST`` with 23 files, and the
  fast SPEF of each level has the same SHA-256 sum as the flow's own
  ``6_final.spef``. The slow and typical SPEFs were not compared again.
- **Power and IR.** See *Supply*. The split of the IR limit between the
  levels (``make measure-ir-split``) passes, 1.863% on VDD and 1.864% on VSS
  in all against 3%.

The sections below describe release 1.1's layouts where they name a run,
and what they describe holds for release 1.2.3 unless this section says
otherwise.

Hand-off views
--------------

``make handoff`` builds both levels to GDS from a clean checkout and writes
their views under ``build/handoff/lane_group/`` and
``build/handoff/rio_switch/``. None of them is committed. Like the flow's
stages, a view is written again only when the content of its inputs changes.
``build/handoff/MANIFEST`` is written last with the SHA-256 sum of every
file. ``LEVEL`` is ``lane_group`` or ``rio_switch``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - built by
   * - ``final.gds``
     - the routed layout, the top's with the partitions merged in, the SRAMs
       as the kit's empty boxes
     - ``make LEVEL-final``
   * - ``final.v``
     - the routed netlist with the scan chains stitched
     - ``make LEVEL-final``
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the parasitics of the level's own nets, one extraction a corner
     - ``make LEVEL-spef`` (``scripts/extract_corner.tcl``)
   * - ``LEVEL.lef``
     - the abstract: pins, supply pins, obstructions
     - ``make lane_group-views``, ``make rio_switch-views``
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views in functional mode at SS, TT and FF
     - ``make lane_group-views``, ``make rio_switch-views``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's SDC, with its mode set in the first line
     - ``make handoff``
   * - ``lane_group/feedthrough_pins.csv``
     - the feedthrough pin map (see Bridge feedthrough)
     - ``make handoff`` (``scripts/feedthrough_map.py``)

Each Liberty view is written from the level's final database in a session
that reads only its own corner's libraries, from the level's SDC without its
``set_driving_cell`` lines. With several corners loaded the fast view would
take the slow clock-to-output, and the driving cell would be counted into
every arc. The views hold ``scan_en`` at 0 and have no scan arcs. The top's
views read the partition's view of the same corner.

Each SPEF is likewise extracted in a session of its own corner. The three
SPEFs of a level carry the same parasitics, because the PDK gives one set of
extraction rules with a single process model, so wire R and C do not change
with the corner. This was compared on release 1.1's layouts,
``lane_group_route_14`` and ``rio_switch_route_24``, built from commit
24203a5 with ``THREADS=8`` and built again, to the same final DEFs, by the
release run of commit d16fcb1 (run record ``release_1_1``). ``make
handoff`` in that run wrote
``MANIFEST`` with 23 files, and the fast SPEF of each level has the same
SHA-256 sum as the flow's own ``6_final.spef``. On that run's views,
``scripts/spef_corners.py`` compared the slow and typical SPEFs with the
fast one: they list the same nets, 50,270 in the partition and 37,655 at
the top, with the same total capacitance on every net. On 29 (slow) and 24
(typical) of the partition's nets and 4 of the top's, the extractor divided
a wire at other points in one corner's session than in another's, which
changed the network's nodes and the net's summed resistance by at most
0.0004%. The top's SPEF stops at the partitions' pins, and a flat analysis
reads the partition's SPEF once for each of ``u_lg0`` to ``u_lg5``.

The SDCs source the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``,
from which the port delays count. A reader without it must supply that
procedure.

A view that is missing, empty, cut short or named for another level stops
``make handoff`` and removes its level's folder. ``make handoff-bad-case``
shows the check rejecting a Liberty view that ends inside its cell and a SPEF
that ends inside its nets (``tests/cases/handoff_cut_view.*``). The views are
checked for completeness only, since sign-off does not compare a Liberty view
with its layout. Every figure that rests on the SRAMs is an estimate, because
the PDK gives them a typical view only, which timing derates by 10%.

Placement
---------

One abstract serves all six partitions, each 166.32 um square. The spine
edge is at the top of the partition's own coordinates. The south row is
placed R0 and the north row MX (``FS`` in DEF), so every spine edge faces the
spine. MX keeps each pin's x, so a bus that leaves one row at some x meets
the other row at the same x.

.. list-table::
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
     - bridge bus
   * - ``u_lg0``, ``u_lg1``, ``u_lg2``
     - (4.56, 4.535), (182.88, 4.535), (361.2, 4.535)
     - R0
     - ``u_lg1`` only
   * - ``u_lg3``, ``u_lg4``, ``u_lg5``
     - (4.56, 226.855), (182.88, 226.855), (361.2, 226.855)
     - MX
     - ``u_lg4`` only

The channels between columns are 12 um wide, the spine 56 um tall, and the
strips at the die edges 4.5 um. *Top floorplan* derives these.

Partition pins
--------------

Every signal pin of the partition is a 24 x 84 nm shape on M5 at one of its
two horizontal edges. The outer edge faces the die edge, the spine edge the
spine. The floorplan script places the bridge pins and ``clk`` and keeps the
crossbar pins around the middle of the spine edge. The pin placer puts the
lane, ``cfg_``, ``rst_n`` and scan pins anywhere on their edges outside the
bridge band, so their places change from one build to the next. The x
ranges below are in the partition's own coordinates, from the abstract of
``lane_group_route_37``.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge
     - x (um)
   * - ``lane_rx_*``
     - 144
     - outer
     - 6.924 to 160.812
   * - ``lane_tx_*``
     - 148
     - outer
     - 42.156 to 113.772
   * - ``bridge_outer_in``, ``bridge_outer_out``
     - 272
     - outer
     - 7.980 to 36.540
   * - ``bridge_spine_in``, ``bridge_spine_out``
     - 272
     - spine
     - 7.980 to 36.540
   * - ``xbar_tx_*``, ``xbar_rx_*``
     - 292
     - spine
     - 53.196 to 113.100
   * - ``cfg_*``
     - 56
     - spine
     - 2.316 to 52.044
   * - ``clk``
     - 1
     - spine
     - 83.148
   * - ``rst_n``
     - 1
     - spine
     - 38.604
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     - spine
     - 4.140, 0.780 to 1.068 (bits 7 to 4) and 165.228 to 165.516 (bits 3
       to 0), 158.988 to 161.196
   * - ``VDD``, ``VSS``
     - 31 straps each
     - across, on M6
     - 1.08 to 165.24

Bridge feedthrough
------------------

Only the middle column carries the host bridge bus. ``bridge_host_rx``
enters ``u_lg4`` at the north die edge, crosses the spine to ``u_lg1`` and
leaves as ``bridge_serdes_tx`` at the south edge, and ``bridge_serdes_rx``
takes the mirror path to ``bridge_host_tx``. Each partition holds one
register a bit in each direction (``u_bridge_south`` from
``bridge_outer_in`` to ``bridge_spine_out``, ``u_bridge_north`` from
``bridge_spine_in`` to ``bridge_outer_out``), without reset, so the bus works
whatever the core's reset does. An output follows its input by two cycles at
the core's ports, three from the chip's launch flop to its capture flop.

The figures below are read from the map of ``lane_group_route_14`` (commit
24203a5). Every one of the 544 pins is on M5, in one
band from x = 7.980 to 36.540 um on both edges. Bit ``i`` of
``bridge_outer_in`` and of ``bridge_spine_out`` share one x, and so do bit
``i`` of ``bridge_spine_in`` and of ``bridge_outer_out``. The pins of one
direction are 0.192 um apart, in six groups separated by gaps of 0.672 and
0.72 um for the partition's M5 supply straps. The ``spine_to_outer`` pins of
a bit stand 0.096 um east of its ``outer_to_spine`` pins, except on bits 20,
71 and 122, where a strap gap falls between the two and the step is 0.624
um. In the top the band of the middle column lies at x = 190.860 to 219.420
um, where the top's bridge ports stand.

``feedthrough_pins.csv`` gives the 272 pairs. ``scripts/feedthrough_map.py``
reads them from the partition's routed layout (``final.def`` of its final
database), holds every pin to the abstract, and follows each bit through its
buffers to its one register. It fails, and writes no map, when a pin is
missing, off its edge or elsewhere than in the abstract, when the two pins of
a bit are not at one x, or when they do not meet at one register. Its first
line names the script and the layout and abstract it read, with their
SHA-256 sums. A row is one bit of one direction, in the partition's own
coordinates (pin centres, the register's placement origin):

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``direction``
     - ``outer_to_spine`` or ``spine_to_outer``
   * - ``bit``
     - 0 to 135
   * - ``in_pin``, ``in_layer``, ``in_x_um``, ``in_y_um``
     - the pin where the bit enters
   * - ``out_pin``, ``out_layer``, ``out_x_um``, ``out_y_um``
     - the pin where it leaves
   * - ``register``, ``register_x_um``, ``register_y_um``
     - the bit's register
   * - ``cells_in``, ``cells_out``
     - buffers and inverters between the pins and the register

From the map of ``lane_group_route_14`` (commit 24203a5)::

  outer_to_spine,0,bridge_outer_in[0],M5,7.980,0.042,bridge_spine_out[0],M5,7.980,166.278,u_bridge_south.data_out[0]$_DFF_P_,7.992,4.590,7,2
  outer_to_spine,135,bridge_outer_in[135],M5,36.444,0.042,bridge_spine_out[135],M5,36.444,166.278,u_bridge_south.data_out[135]$_DFF_P_,35.154,2.970,7,2
  spine_to_outer,0,bridge_spine_in[0],M5,8.076,166.278,bridge_outer_out[0],M5,8.076,0.042,u_bridge_north.data_out[0]$_DFF_P_,8.262,5.130,2,2
  spine_to_outer,135,bridge_spine_in[135],M5,36.540,166.278,bridge_outer_out[135],M5,36.540,0.042,u_bridge_north.data_out[135]$_DFF_P_,35.154,6.750,2,2

In this layout all 272 bridge registers stand in a region 6.48 um deep at
the outer edge, under their pins, between y = 1.08 and 7.29 um and
x = 7.992 and 35.154 um. The macro band lies at y = 41.04 to 125.04 um, so
the long run of every bit is on the spine side of its register. Between the
incoming pin and the register an ``outer_to_spine`` bit has seven or nine
cells (the input buffer and the hold buffers that the bridge inputs' early
budget asks for) and a ``spine_to_outer`` bit two or three. Between the
register and the outgoing pin an ``outer_to_spine`` bit has two or three
cells and a ``spine_to_outer`` bit two.

``make feedthrough-map-bad-case`` runs the script on three small layouts in
``tests/cases/`` (a bit whose spine pin stands 0.192 um off, a layout pin
that the abstract places elsewhere, two bits whose outputs come from each
other's register) and passes only when each is refused for its own reason.

The four partitions outside the middle column are tied off inside the top.
The RTL (``rtl/rio_switch.sv``) ties their ``bridge_outer_in`` and
``bridge_spine_in`` to 0 and leaves ``bridge_outer_out`` and
``bridge_spine_out`` open. In the routed netlist of ``rio_switch_route_24``
(commit 24203a5) each of those 1,088 inputs has a
``TIELOx1`` cell of its own, and the 1,088 outputs connect to nothing. Their
bridge registers then hold 0. The chip needs no tie-off of its own and must
not reach these pins.

Supply
------

Each partition brings VDD and VSS as 31 horizontal M6 straps a net, 0.288 um
wide and 5.4 um apart, across its whole width, with VSS 0.384 um below each
VDD strap. The top has vertical M7 straps, 0.544 um wide, every 5.4 um for
each net (VDD at x = 5.4k um, VSS at 2.7 + 5.4k um, and one more VDD strap
at x = 1.104 um and VSS strap at x = 528.144 um by the die edges). They run
over the partitions and drop vias onto their M6 straps at every crossing.
These M7 straps are the core's supply pins in ``rio_switch.lef``.

We assumed that the chip feeds the core from horizontal M8 straps 20 um apart
for each net, VDD at y = 10 + 20k um and VSS at y = 20k um, with a via at
every crossing with an M7 strap of the same net. The top's IR analysis takes
exactly these crossings as its sources (``signoff/rio_switch_power.toml``,
written by ``make rio_switch-power`` with ``scripts/top_power_sources.py``).
These are 1,978 points for VDD and 1,880 for VSS. The final layout of
``rio_switch_route_24`` has 100 M7 strap shapes for each net, and its
abstract ``rio_switch.lef`` gives each supply those 100 M7 shapes as pins. The static IR limit of 3% a rail is shared 1.2% to the
partition and 1.8% to the top, because the drops of the levels add. The drop
in the chip's grid above M7 is not part of either share.

The sign-off report of ``lane_group_route_14`` gives the partition's static
drops, with ideal supplies at its own pins. Power is at TT on the workload
test. The SRAMs have a typical view only, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - level (run)
     - power (mW)
     - VDD drop
     - VSS drop
     - share
   * - ``lane_group`` (``lane_group_route_14``)
     - 75.3
     - 0.573%
     - 0.453%
     - 1.2%
   * - ``rio_switch`` (``rio_switch_route_24``)
     - 472.4
     - 1.529%
     - 1.534%
     - 1.8%

In release 1.2.3, sign-off on ``lane_group_route_37`` gives the partition
62.255 mW and static drops of 0.59771% on VDD and 0.59429% on VSS. The
whole core gives 395.6 mW, and the top alone drops 1.265% on VDD and
1.270% on VSS on ``rio_switch_route_36``. The outline, the pitch and the M7
grid are release 1.1's, so each partition's pin centre keeps its offset
from the straps (review finding P2).

On ``lane_group_route_37`` the partition's worst point is at
``rebuffer6336`` (x 48.249 um, y 125.55 um) on VDD and at
``u_egress.g_lane[3].u_gate.u_icg`` (x 159.462 um, y 59.4 um) on VSS. On
``rio_switch_route_36``, ``make rio_switch-ir-partitions``, which spreads
each partition's current along its pins where sign-off draws it at their
middle, gives 0.172% on VDD and 0.363% on VSS for the top.

Clock
-----

``clk`` enters on M4 at the west die edge, at y = 198.876 um on the spine's
centre line. The top's tree runs along the spine and reaches each
partition's ``clk`` pin at the middle of its spine edge (x = 87.708, 266.028
and 444.348 um in the die). The tree was built and then aligned on the
extracted routed top so that each partition's registers meet the top's own
at their mean arrival over SS and FF. The chip drives one clock pin and needs
no balancing of its own inside the core. The SDC puts a ``BUFx2_ASAP7_75t_R``
behind every input, ``clk`` among them, and the delays below include it.

The insertion delays below are those of ``make insertion-delay`` on
``lane_group_route_14`` and ``rio_switch_route_24``, with the scripts of
commit 24203a5. Each corner is one flat session of both levels with their
extracted parasitics, functional mode and the clock propagated. In it 127
drivers of the 340,448 nets have no parasitics (0.04%). An arrival is taken
midway between early and late, as the port budgets take it. The partition's
clock is taken at the input of its root clock buffer, next to its pin, and
the mean is over its 9,485 flops (the SRAM clock pins are left out).

.. list-table::
   :header-rows: 1

   * - registers
     - SS: ``clk`` to pin (ps)
     - SS: pin to mean (ps)
     - SS: mean (ps)
     - FF: ``clk`` to pin (ps)
     - FF: pin to mean (ps)
     - FF: mean (ps)
   * - top, 6,621 flops
     -
     -
     - 572.6
     -
     -
     - 339.0
   * - ``u_lg0``
     - 312.0
     - 256.8
     - 568.8
     - 193.9
     - 152.9
     - 346.7
   * - ``u_lg1``
     - 318.0
     - 253.4
     - 571.4
     - 195.0
     - 151.2
     - 346.2
   * - ``u_lg2``
     - 315.3
     - 252.3
     - 567.6
     - 198.1
     - 150.9
     - 349.0
   * - ``u_lg3``
     - 311.9
     - 256.8
     - 568.7
     - 193.8
     - 152.8
     - 346.6
   * - ``u_lg4``
     - 317.8
     - 253.5
     - 571.4
     - 194.8
     - 151.3
     - 346.1
   * - ``u_lg5``
     - 315.4
     - 252.3
     - 567.7
     - 198.2
     - 150.9
     - 349.1

The partitions' registers come 1.2 to 5.0 ps before the top's mean at SS and
7.1 to 10.1 ps after it at FF. The midway arrivals of each partition's
registers lie within 33.2 to 33.5 ps of each other at SS and 25.4 to 25.5 ps
at FF, and the top's within 60.5 ps at SS and 38.7 ps at FF. The partition's
own view session, with an ideal edge at its pin, gives 252.6 ps at SS, 188.9
ps at TT and 153.4 ps at FF from the pin to the mean. That is 0.3 ps more to
4.2 ps less at SS than in the core, where the pin gets the top's clock edge,
and 0.5 to 2.5 ps more at FF. The top's Liberty views, written without the
driving cell, give a clock tree path of 618.8, 463.8 and 383.4 ps at SS, TT
and FF (``max_clock_tree_path`` at the smallest input slew).

Each arrival is taken late and early, with the 5% derates on cells and wires
and with each view's slews. The difference, late less early, is the spread,
and ``make insertion-delay`` prints it at each partition's ``clk`` pin
(``pin_spread``) and averaged over each level's registers (``spread_ps``).
The spread of the partition's own tree, from its pin to its registers, is
the difference of the two:

.. list-table::
   :header-rows: 1

   * - part of the tree
     - SS: insertion (ps)
     - SS: spread (ps)
     - FF: insertion (ps)
     - FF: spread (ps)
   * - top's ``clk`` to its own registers
     - 572.6
     - 80.2
     - 339.0
     - 45.0
   * - top's ``clk`` to a partition's ``clk`` pin
     - 311.9 to 318.0
     - 43.2 to 44.0
     - 193.8 to 198.2
     - 25.5 to 26.5
   * - partition's ``clk`` pin to its registers
     - 252.3 to 256.8
     - 39.2 to 39.7
     - 150.9 to 152.9
     - 22.0 to 22.2
   * - top's ``clk`` to a partition's registers
     - 567.6 to 571.4
     - 82.6 to 83.2
     - 346.1 to 349.1
     - 47.5 to 48.5
   * - trunk to ``clkbuf_6_0_0_clk``, shared by ``u_lg3/xbar_tx_data[106]``
       and its input station (spread returned as reconvergence credit)
     - 170.0
     - 23.9
     - 105.1
     - 14.1

Only the unshared part of the tree costs a path its spread. A path between a
top register and a partition register loses about half of each end's spread
less the trunk's credit, which for ``u_lg3`` comes to 40.1 + 41.6 - 23.9 =
57.8 ps at SS and 22.5 + 24.1 - 14.1 = 32.5 ps at FF, and the traced path
from ``u_lg3/u_scheduler.xbar_tx_data[106]`` to its input station loses
56.6 ps and 31.2 ps. A port path gets no credit, because the timer shares no
clock path between an input delay and its capture, so
``u_lg5/lane_tx_ready[0]`` shows 0.0 ps of reconvergence pessimism at both
corners although its delay counts from a register inside ``u_lg4`` at SS and
``u_lg0`` at FF. The traces are ``make port-trace`` with
``TRACE_PINS="u_lg3/xbar_tx_data[106] u_lg5/lane_tx_ready[0]"``, run once
at each corner.

On the earlier layouts (``lane_group_route_5`` and ``rio_switch_route_10``,
``make signoff`` of commit f7a35af) the partitions had come within 3.9 ps of
the top's mean of 617.8 ps at SS and had been 11.1 to 17.3 ps late at FF.

Scan chains
-----------

The core has 56 chains, stitched by location within each level, and no chain
crosses from one level to another. Shift runs at 200 MHz with ``scan_en``
high. Every flop is an SDFH scan flop with only a QN output, so the data
inverts at each flop. The clock gates are forced open while ``scan_en`` is
high. *Scan shift check* gives the check and its results.

.. list-table::
   :header-rows: 1

   * - chains (``scan_in``, ``scan_out`` bits)
     - owner
     - flops
   * - 0 to 7
     - the top's own flops
     - 7 chains of 828 and one of 825
   * - ``8+8g`` to ``15+8g``
     - ``u_lg<g>``, wired to its ``scan_in[7:0]`` and ``scan_out[7:0]``
     - 7 chains of 1,340 and one of 1,336

The lengths are those of ``lane_group_route_37`` and
``rio_switch_route_36``, as ``make lane_group-scan`` and
``make rio_switch-scan`` report them in the ``make signoff`` run of
release 1.2.3, where every chain passes a shift of 2,744 bits.

Reset and width capture
-----------------------

``rst_n`` is synchronous and active low. It passes four register stages to
every flop of both levels, so a low ``rst_n`` sampled at edge ``t`` resets
the whole core at edge ``t+4``, and a pulse of one cycle is enough. After
reset the route tables are cleared in 256 cycles, and then ``lane_rx_ready``
rises on every port. No port takes a packet earlier.

``lane_mode`` is sampled during reset and held until the next one. It must be
steady from the edge where ``rst_n`` is first sampled low until four cycles
after it is sampled high. A width change needs a reset of the core, and a
pulse of one cycle resets every group into its new width.

The top samples ``lane_mode`` at every edge that samples ``rst_n`` low, and
each partition gets the map on ``cfg_width_map`` in the same cycle as its own
``rst_n`` falls. The partition registers the map at the edge where it
samples ``rst_n`` low, and at the next edge, the one before its units reset,
decodes it into the group's mode and the egress path's width decode. A
partition therefore needs the map from the edge where it samples ``rst_n``
low, and its ports keep the rules of their old widths up to the edge where
the reset acts.

Port budgets and latency
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - input and output delay outside the core
   * - ``func``
     - 941.17 ps
     - 470 ps on ``bridge_`` ports and ``rst_n``, 330 ps on all others
   * - ``shift``
     - 5 ns
     - 1.75 ns on every port, with ``scan_en`` = 1

Delays count from the mean clock arrival at the core's registers. Setup is
checked at SS (0.63 V, 100 C) with 30 ps of uncertainty and hold at SS and FF
with 10 ps, with a 5% derate on cells and wires. The partition's own port
budgets follow from these and from the station plan, and are derived in
*Port budgets of the lane group* (``doc/budgets.rst``).

A packet between two 4x ports takes 20 cycles from its start word on
``lane_rx`` to ``lane_tx_sop`` when it cuts through without contention, 4 of
them in the crossbar for every pair of groups. A packet to a wider egress
port, and every maintenance packet, leaves its partition only once its last
word is stored.

What the integrator must not change
-----------------------------------

- The partitions' places and orientations inside the core. One abstract
  serves all six, and any other place or orientation breaks the bridge band,
  the spine hops and the clock alignment.
- Anything inside the core below M8. The abstract blocks M1 to M7 over the
  whole core, and the chip's wires and fill stay above it.
- The M8 feed. The straps of each net must stand at most 20 um apart, at the
  offsets above, with a via at every M7 crossing. Another grid needs the
  top's IR analysis run again.
- The clock entry. ``clk`` must be driven at least as strongly as by a
  ``BUFx2``, and the core's tree must not be rebuilt or buffered again,
  since it aligns the partitions with the top.
- ``scan_en`` at 0 in functional operation. The functional views and the
  ``func`` SDC hold it there.
- The bridge hookup. Only the middle column's bridge ports exist at the
  core's boundary, and the tie-offs of the other partitions are part of the
  core.

Not checked
-----------

The Liberty views were not compared with their layouts, and no corner gets
wire RC of its own, because the PDK has none. The chip's M8 grid is an
assumption of the top's IR analysis and was not drawn. The insertion delays
rest on the SRAMs' typical view and are estimates. The hand-off views
are checked for completeness only. The slow and
typical SPEFs were last compared with the fast ones on ``lane_group_route_5``
and ``rio_switch_route_10``.
