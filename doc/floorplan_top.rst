Top floorplan
=============

The top level ``rio_switch`` places its six lane groups as hardened blocks in
two rows of three, with a horizontal spine between the rows. The south row
holds ``u_lg0``, ``u_lg1`` and ``u_lg2`` from west to east, upright (R0). The
north row holds ``u_lg3``, ``u_lg4`` and ``u_lg5``, mirrored about x (MX), so
that every partition's spine edge faces the spine. All of the top's own logic
stands in the spine and in the two strips along the north and south die edges.

The floorplan is built by the hooks in ``flow/rio_switch``. Every size below
follows from the partition's outline and a few settings in
``flow/rio_switch/config.mk``, so the die follows the partition when its
outline changes.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - setting
   * - partition
     - 166.32 x 166.32
     - the partition's own floorplan
   * - channel between partitions of a row
     - 12
     - ``TOP_CHANNEL``
   * - spine
     - 56
     - ``TOP_SPINE``
   * - strip at each die edge
     - 4.5
     - ``TOP_EDGE``
   * - die
     - 532.008 x 397.71
     - 3 x 166.32 + 2 x 12 + 2 x 4.5 wide, 2 x 166.32 + 56 + 2 x 4.5 tall

The width is rounded up to whole sites (0.054 um) and the height to whole
rows (0.27 um). The core is the whole die. Placing a partition snaps it to the
routing tracks by up to 0.04 um, so a channel can differ from 12 um by that
much.

The partition's outline comes from its synthesized netlist at 53% starting
utilization. The estimate before synthesis, 148 um for the partition and
45 um for the spine, gave a die of about 476 x 350 um. Both sizes grew
(findings S7 and S8 of *Design review*).

Channels and edge strips
------------------------

The channels between partitions carry no logic and no signal. Rows stop
6.48 um from a partition's side, more than half a channel, so the channels
hold no rows. The placement checker indexes rows by height and stops on a
layout whose rows leave gaps in y, so ``flow/rio_switch/edge_rows.tcl`` keeps
a row segment at every height that has no row, in each strip between a die
edge and an outer column: 55 sites from 10 sites inside the die edge to 1 um
short of the partition on the west, 54 on the east. Both strips lie under
hard placement blockages over the partitions' height, so no cell stands
there. The segments keep clear of the die edge because rails that reach it
become supply pins there and took the west edge's room for the partitions'
scan ports. We keep the channels
at the specification's ceiling of 12 um while the partition outline may still change.
Narrowing them to 2 um would take 20 um off the die width and shorten the
longest crossbar hop by about 10 um.

The strips along the north and south edges hold the port buffers of the lane
and bridge ports, between each pin and the partition pin behind it. At 4.5 um
they have 14 rows after the rows' 0.54 um halo at the partitions, which leaves
room for one buffer per port (at most 564 on the outer edge of ``u_lg1`` or
``u_lg4``) with taps.

Spine height
------------

The spine carries the crossbar's buses along x on the horizontal layers M2, M4
and M6. These give 25.9, 20.8 and 15.6 tracks per um of spine height, 62.3 in
all, of which the global router counts 75% (46.7 tracks per um).

At the centre of the spine the buses of all seven crossbar ports cross: each
partition's bus to the crossbar, each crossbar output to its output station,
and the maintenance unit's two buses. With the crossbar in bit columns (see
below) a placement with a 45 um spine had 2,194 nets crossing the centre on
these layers, against about 2,050 usable tracks, and 2.1% of the die above the
router's capacity. The local wiring of the crossbar's cells comes on top of
that. A spine of 56 um gives about 2,600 usable tracks. Run
``rio_switch_place_2`` has the figures of both heights, and the global route
of ``rio_switch_grt_1`` left 75 tracks of overflow at the columns.

The M6 supply straps in the spine take about 4% of its M6 tracks.

Crossbar columns
----------------

The crossbar and its six input stations stand in 144 columns, one for each bit
of the 144-bit bus, in front of the middle column of partitions. Bit ``b`` of
every input station's output and skid registers and of every crossbar output
register is fixed in column ``b``. Each bus then fans out to the columns once,
and the 7:1 select of a bit stays inside its column.

- Column pitch: 26 sites (1.404 um), 4% over the width of a scan flop
  (``SDFHx1``, 1.35 um). The 144 columns span 202 um, centred on the die.
- Column order from west to east: data bits 0 to 63, sideband bits 128 to 143,
  data bits 64 to 127. The sideband bits feed the allocators, which the placer
  puts at the middle.
- Rows from south to north: the skid and output registers of input stations 0,
  1 and 2, the crossbar output registers of ports 0, 1, 2, 6, 3, 4 and 5, then
  the output and skid registers of input stations 3, 4 and 5. The 19 register
  rows are spread evenly over the spine's rows.
- A register whose column position meets a tap moves east to the next free
  site.

The output stations and configuration stages of ``u_lg1`` and ``u_lg4`` are
left to the placer, which puts them between the columns and those
partitions' pins.

Regions
-------

The maintenance unit and the output stations and configuration stages of
the outer partitions are held in placement regions. A region contains its registers, found by their RTL
instance names, and the logic that loads them, found by tracing back from the
registers' inputs to the next register, block or port. The placer keeps every
other cell out of a region, so a register's logic must be in the region with
it. The crossbar's logic is traced first and kept out of every region.

.. list-table::
   :header-rows: 1

   * - region
     - registers
     - place
   * - ``maintenance``
     - ``u_maintenance``
     - beside the columns, on the side away from the bridge band of the
       middle column (east, since the band lies at the west side of the
       partition)
   * - ``station_out<g>``
     - ``g_station[g].u_station_out`` and ``g_config_stage[g]``, g = 0, 2, 3,
       5
     - centred on the mean x of ``u_lg<g>``'s ``xbar_rx`` pins, in the half of
       the spine next to ``u_lg<g>``

A region's width is its cells' area over 30% of its height
(``TOP_REGION_DENSITY``). At 50% the regions of the first placement were the
most congested part of the die.

Pins
----

A port wired to a partition pin on that partition's outer edge is placed on
the die edge straight beyond that pin, on the same vertical layer. Every other
port goes to the west edge on M4, four tracks apart, centred on the spine.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
   * - ``lane_*`` of ``u_lg0`` to ``u_lg2``
     - south, beyond each partition's lane pins
   * - ``lane_*`` of ``u_lg3`` to ``u_lg5``
     - north, beyond each partition's lane pins
   * - ``bridge_host_rx``, ``bridge_host_tx``
     - north, beyond ``u_lg4``'s bridge band
   * - ``bridge_serdes_rx``, ``bridge_serdes_tx``
     - south, beyond ``u_lg1``'s bridge band
   * - ``clk``, ``rst_n``, ``lane_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west, from south to north ``scan_out``, ``rst_n``, ``clk``, ``scan_en``,
       ``lane_mode``, ``scan_in``, with ``clk`` on the spine's centre line

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - where
   * - M1, M2
     - 0.018
     - 0.54 (rails)
     - every row
   * - M5
     - 0.12
     - 2.16
     - spine and edge strips
   * - M6
     - 0.288
     - 17.28
     - spine and edge strips
   * - M7
     - 0.544
     - 5.4
     - whole die, over the partitions too

The M6 straps only join the vertical M5 and M7 straps, and their pitch is four
times the partition's to leave M6 to the buses. The M7 straps are the top's
supply pins. The partitions bring their
supply as M6 straps, which the top's M7 straps cross and join by vias. Every
via array through V6 has a cut pitch of 78 nm, because the stock arrays space
their cuts 34 nm apart where the rules want 45.

The chip feeds the core from M8 straps at a 20 um pitch for each net, those of
VSS half a pitch from those of VDD. Sign-off takes the crossings of these M8
straps with the top's M7 straps of the same net as the power sources:
``scripts/top_power_sources.py`` reads them from the top's DEF and writes the
``[power]`` table in ``signoff/rio_switch_power.toml`` (VDD at y = 10 + 20k
um, VSS at y = 20k um, about 1,900 points a net).

The M7 pitch follows from the partitions' current. Each partition draws about
106 mA (74.4 mW at 0.7 V in its sign-off run), and the top's share of the IR
limit was 1.0% when the pitch was chosen (it is 1.8% since RTL freeze). With the current spread along the partitions' M6 pins
(``make rio_switch-ir-partitions``), straps every 10.8 um gave 1.01% on VSS
at the pins of ``u_lg1``, because M7 has 0.401 ohm a square. Straps every
5.4 um give 0.43% on VSS and 0.21% on VDD (``rio_switch_route_2``).

Partition views
---------------

The top reads ``lane_group`` as an abstract (``write_abstract_lef
-bloat_occupied_layers``, which blocks M1 to M6 over the whole partition) and
one Liberty view for each corner and mode (``write_timing_model``), written by
``flow/rio_switch/partition_views.tcl`` from the partition's final database
and its extracted parasitics, each in a session of its own. The functional views are written
with ``scan_en`` held at 0. The views are written
from the partition's SDC without its ``set_driving_cell`` lines, which would
add the input driver into every arc.
