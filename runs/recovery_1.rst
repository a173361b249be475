Release 1.1 measured for the area and power recovery
====================================================

Release 1.2 recovers area and power by clock gating and register polarity
(architecture, "Release 1.2: area and power recovery", review findings P1 to
P3). Before changing anything we measured the layouts of release 1.1,
``lane_group_route_14`` and ``rio_switch_route_24``, as rebuilt by the flow
of commit efe1f35. The partition's final DEF has the MD5 sum
``907efc2df342445b4e5ec77dcb0e4a5d`` and the top's
``0367c741d32453cfa2b2497f9f7bed5c``. The records give SHA-256 sums, not
MD5: ``06de0801b06a…`` and ``373a92706725…`` in ``release_1_1``, and both
DEFs match them, as do the netlists (``f374501ec29c…``, ``c9c23c197ffd…``).
The rebuild redid the partition only. The top's files are from the build
before, and its DEF is still release 1.1's.

What was run
------------

- ``make register-groups`` (``scripts/register_groups.py`` and
  ``scripts/pin_slack.tcl``): groups the flops that hold through a
  multiplexer by its enable in each level's synthesized netlist, finds the
  same cells in the routed netlist and times their enable pins on the routed
  database with its extracted SPEF, in ``func`` at SS, with the level's own
  SDC. The top reads the partition's slow view.
- ``make cell-kinds`` (``scripts/cell_kinds.py``): cells of each unit by
  kind in the synthesized netlists.
- Sign-off's power check alone, once at each level, ``signoff run
  signoff/LEVEL.toml --only power -j 4`` with its own ``--out`` folder. The
  top got a build folder whose ``signoff/lane_group`` held the partition's
  report of this run, since the top's ``[[macro]]`` reads
  ``$build/signoff/lane_group/report.json``.
- ``make group-power`` (``scripts/group_power.py``): each level's power by
  unit and by register group, from sign-off's ``power/instances.tsv`` and the
  workload's activity at each pin.

The three targets read the layouts under ``GROUPS_FROM`` and the sign-off
output under ``GROUPS_SIGNOFF`` and write to ``BUILD/groups``, with
``THREADS=4``.

Synthesis names its logic cells after no unit. Flops, clock gates and
macros keep their names, and each logic cell is counted with the unit of the
nearest register or macro that it feeds. A cell that two units reach at the
same depth is counted as shared. A polarity inverter and a hold multiplexer
are counted with their flop. The power tables also give the sum by the first
level of the name, where all unnamed logic falls into one row.

Register groups
---------------

A hold multiplexer is the AND-OR cell at a flop's D with one AND term on the
flop's own output, directly or through its polarity inverter. In 322 flops
of the partition that term is a separate ``NOR2`` or ``AND2`` on the cell's
single-pin term, and we count it as part of the multiplexer.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group``
     - ``rio_switch``
   * - flops
     - 9,485
     - 6,621
   * - flops behind a hold multiplexer
     - 1,478
     - 2,355
   * - their groups (4 bits or more)
     - 319 (157)
     - 117 (90)
   * - groups of 4 bits or more with enable slack of 110 ps or more
     - 126, 999 bits
     - 74, 1,950 bits
   * - clock gates, flops behind them
     - 87, 5,740
     - 6, 672
   * - worst clock gate enable slack
     - +52.0 ps (``u_adapter_0.g_slot[0].g_word[2]``)
     - +109.8 ps (``u_maintenance.g_store_word[4]``)

The tables are ``groups_lane_group.tsv`` and ``groups_rio_switch.tsv`` under
``BUILD/groups``. The plan's "4,353 AO32 hold multiplexers" counts every
AO32 (4,521 in this netlist). Most of them are data selects (SRAM read
halves, adapter word selects), and 1,800 cells, hold terms included, hold
the 1,478 flops. A further 259 flops that
synthesis marks as enabled hold through logic that no single cell isolates
(``OAI22``, ``OA21``, counters), and are not in the tables.

The enable pins of ``u_descriptors.head_pointer`` have +112.2 to +127.3 ps.
Its worst path (+38.3 ps at ``head_pointer[17]``) enters its multiplexer at
the data pin, with the incremented pointer, not at the enable. The
timing session gives +28.2 ps as the partition's worst slack
(``u_bridge_south.data_out[79]``, a port path under the SDC's budgets)
against sign-off's +39.1 ps, and +39.8 ps at the top against +34.7 ps.
Register-to-register paths agree with flat timing, for example
``head_pointer[17]`` at +38.3 ps.

Synthesis built the enable of each bus station's 144-bit
``u_station_in.out_word`` six times, once for each 24-bit slice, so the
table lists six groups for one RTL enable. Their slices range from +44.8 to
+190.1 ps, and every station has a slice under 110 ps.

Cells by kind
-------------

Synthesized netlists (cells include macros):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - polarity inverters
     - hold multiplexers
     - clock gates
     - other logic
   * - ``u_egress``
     - 14,073
     - 3,519
     - 1,226
     - 516
     - 23
     - 8,787
   * - ``u_staging``
     - 5,460
     - 1,082
     - 684
     - 130
     - 6
     - 3,558
   * - ``u_descriptors``
     - 3,654
     - 801
     - 543
     - 904
     - 0
     - 1,406
   * - ``u_buffer``
     - 2,871
     - 714
     - 713
     - 0
     - 0
     - 1,440
   * - ``u_adapter_0`` to ``_3``
     - 2,554, 645, 1,204, 643
     - 554, 421, 421, 421
     - 34, 25, 28, 30
     - 11, 17, 6, 24
     - 16, 12, 12, 12
     - 1,939, 170, 737, 156
   * - ``u_scheduler``
     - 2,387
     - 849
     - 248
     - 45
     - 6
     - 1,239
   * - ``u_admission``
     - 1,022
     - 227
     - 181
     - 0
     - 0
     - 614
   * - ``u_config``
     - 607
     - 142
     - 105
     - 76
     - 0
     - 284
   * - ``u_parse``
     - 449
     - 49
     - 14
     - 71
     - 0
     - 314
   * - ``u_bridge_north``, ``u_bridge_south``
     - 272 each
     - 136 each
     - 136 each
     - 0
     - 0
     - 0
   * - other (reset stages, ports, shared)
     - 279
     - 13
     - 14
     - 0
     - 0
     - 252
   * - ``lane_group``
     - 36,392
     - 9,485
     - 4,117
     - 1,800
     - 87
     - 20,896
   * - ``g_station[0]`` to ``[5]``
     - 1,808 to 1,953
     - 582 each
     - 430 to 444
     - 291 to 300
     - 0
     - 491 to 641
   * - ``u_crossbar``
     - 7,494
     - 1,399
     - 441
     - 227
     - 0
     - 5,427
   * - ``u_maintenance``
     - 4,054
     - 1,386
     - 441
     - 376
     - 6
     - 1,845
   * - ``rio_switch`` alone
     - 23,496
     - 6,621
     - 3,862
     - 2,379
     - 6
     - 10,622

The partition's 7 macros are in ``u_buffer`` (4), ``u_egress`` (2) and
``u_parse`` (1). The groups that each unit's hold multiplexers and clock
gates serve, with width and enable, are in ``kind_groups_LEVEL.tsv``.

Power
-----

Sign-off's power check on the workload (``test=workload``, 10,800 ns,
``func``, TT), both runs of this record:

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - ``lane_group`` (``u_lg5``)
     - ``rio_switch`` alone
   * - ``power_mw``
     - 75.256
     - 20.821
   * - ``internal_power_mw``
     - 30.062
     - 12.219
   * - ``switching_power_mw``
     - 6.270
     - 8.583
   * - ``leakage_power_mw``
     - 0.924
     - 0.018
   * - ``clock_power_mw``
     - 3.690
     - 3.832
   * - ``sequential_power_mw``
     - 7.338
     - 9.825
   * - ``combinational_power_mw``
     - 4.983
     - 7.163
   * - ``macro_power_mw``
     - 59.246
     - 0.0

The top's check did not take the partition's report. Its note reads
``the power of lane_group is only what Liberty and power.macro_mw state``,
and the partition view holds no power, so the top's 20.821 mW is its own
logic. The partition's report of a ``--only power`` run says PARTIAL, and we
take it that only a passing whole run is read. Six copies at 75.256 mW and
the top's 20.821 mW give 472.36 mW, which is release 1.1's recorded figure.

The SRAMs take 59.25 mW in each partition: 38 mW from ``macro_mw`` and
21.25 mW from their Liberty. That is 355.5 mW in all, not the 228 mW of the
plan, so the logic takes 116.9 mW (16.01 mW a partition, 20.82 at the top)
rather than 244.

By unit (mW, with logic counted as above; the partition's units include
their SRAMs, and the clock tree is a row of its own):

.. list-table::
   :header-rows: 1

   * - ``lane_group`` unit
     - mW
     - ``rio_switch`` unit
     - mW
   * - ``u_buffer``
     - 14.300
     - ``u_lg0`` to ``u_lg5``
     - 75.256 each, by the partition's run
   * - ``u_egress``
     - 10.524
     - clock tree
     - 3.830
   * - clock tree
     - 3.636
     - ``u_crossbar``
     - 3.158
   * - ``u_parse``
     - 3.063
     - ``g_station[0]`` to ``[5]``
     - 1.282 to 1.878, 9.913 in all
   * - ``u_staging``
     - 1.209
     - ports (top cells feeding partition pins)
     - 2.339
   * - ``u_descriptors``
     - 1.120
     - ``u_maintenance``
     - 0.970
   * - ``u_scheduler``
     - 0.783
     - ``g_config_stage[0]`` to ``[5]``
     - 0.408
   * - ``u_admission``
     - 0.719
     - rest
     - 0.203
   * - ``u_adapter_0`` to ``_3``
     - 1.023
     -
     -
   * - bridges, config, resets, ports, shared
     - 0.879
     -
     -
   * - total
     - 37.256 + 38.0 assumed = 75.256
     - total
     - 20.821

By kind, in the routed netlists: the partition's 9,485 flops take 7.338 mW,
its 3,455 polarity inverters 0.393 mW, its 1,801 hold multiplexer cells
0.009 mW and its 87 clock gates 0.053 mW. At the top the figures are 9.825,
0.312 (3,523 inverters), 0.305 (2,379 cells) and 0.002 mW. Flops that hold
cost about 1.26 uW each for their clock alone, and the multiplexers that
hold them barely switch.

Ranking
-------

For each group, gating saves its multiplexers less one clock gate, and the
power of its multiplexers plus its flops' internal power in the cycles in
which the hold term is true (its share from the workload's activity at the
select pins), less a clock gate's mean power (0.61 uW in the partition).
Clock tree buffers that would stop as well are not counted. Removing
polarity saves each inverter and its power. ``power_groups_LEVEL.tsv``
holds every group's figures.

Classes of the groups of 4 bits or more:

.. list-table::
   :header-rows: 1

   * - class
     - ``lane_group`` groups, bits
     - gating saves (uW, cells)
     - ``rio_switch`` groups, bits
     - gating saves (uW, cells)
   * - to gate (110 ps or more, not deep, not a port)
     - 117, 933
     - 1,043, 985
     - 51, 1,440
     - 776, 1,403
   * - kept: enable under 110 ps
     - 22, 168
     - 191, 231
     - 39, 871
     - 275, 840
   * - kept: deep enable (``head_pointer``, the scheduler's pick, counters from ``retire``)
     - 20, 113
     - 116, 90
     - 0
     - 0
   * - kept: port register
     - 5, 30
     - 19, 28
     - 4, 7
     - 0, 3

The deep enables kept are ``u_descriptors.head_pointer`` (4 groups,
+112.2 to +127.3 ps), the scheduler's ``current_*`` registers that load on
the pick (+86.3 to +112.9 ps) and the egress adapters' ``word_number``,
``frame_pointer``, ``offset``, ``carry_*`` and ``aborting`` (+55.0 to
+127.4 ps). Every group under 110 ps is kept, in the partition mostly
descriptor entries (+76.3 to +108.8 ps), ``u_config.drop_count`` (+79.0 to
+87.8 ps) and egress ``fetch_pointer`` and ``head_*``, at the top every
station's ``u_station_in.out_word`` and ``u_maintenance.out_word``. The
port registers keep release 1.1's clocking: ``u_config.cfg_rsp_data``
(+124.6 ps) and the ``lane_tx`` flags on multiplexers, and the four gated
ones: ``xbar_tx_data`` (+142.9 ps at the gate's enable) and ``xbar_tx_side``
(+141.2 ps) on ``xbar_tx_ready``, the ``xbar_rx`` input register (138
flops, +122.9 ps) on ``xbar_rx_valid``, and ``lane_tx_data`` on
``lane_tx_ready`` (+134.1, +73.3, +78.1 and +66.5 ps for lanes 0 to 3).

Groups to gate, by unit (each partition):

.. list-table::
   :header-rows: 1

   * - unit
     - groups
     - bits
     - saves (uW)
     - cells saved
     - largest groups
   * - ``u_descriptors``
     - 58
     - 423
     - 479
     - 489
     - ``entry_route`` (8 bits an entry), ``entry_words`` with ``entry_count``
   * - ``u_egress``
     - 38
     - 309
     - 339
     - 271
     - egress descriptor entries (7 to 9 bits each)
   * - ``u_staging``
     - 7
     - 84
     - 89
     - 90
     - ``pointer`` with ``pointer_after`` (16 to 20 bits)
   * - ``u_parse``
     - 2
     - 38
     - 47
     - 68
     - ``merged_entry`` (32 bits, 41 uW)
   * - ``u_scheduler``, ``u_config``, adapters
     - 12
     - 79
     - 89
     - 67
     - ``read_pointer``, ``drop_count[49-62]``

At the top: ``u_maintenance`` 23 groups (375 uW, 311 cells, the largest
``component_tag``, ``read_value`` and the ``cfg_req_*`` request registers),
the six stations' ``u_station_in.skid_word`` (144 bits each, 296 uW and 857
cells together, held only in about 10% of cycles) and ``u_crossbar`` 15
groups (92 uW, 178 cells, ``priority_mask`` and ``locked_copy``).

Over the whole core, gating every group of the first class saves about
7.0 mW (6 x 1.04 + 0.78) and 7,313 cells. Polarity on every register would
save at most 28,564 inverters at synthesis (6 x 4,117 + 3,862) and 2.67 mW
(6 x 0.393 + 0.312 in the routed layouts). The release's targets need
16,800 fewer cells and 24.4 mW less. The cells can come from polarity. The
power cannot come from these two measures on this workload: together they
reach about 9.7 mW, which leaves the core at about 463 mW.

Order of work
-------------

- Gate the partition's descriptor entries first, in ``u_descriptors`` and
  ``u_egress``, which are mostly its descriptor entries (about 0.82 mW and
  760 cells a partition, 4.9 mW and 4,560 cells over six), then ``u_staging``'s pointers and
  ``u_parse.merged_entry``. Each is a small RTL change behind the existing
  wrapper, and every partition gain counts six times.
- Then the top's ``u_maintenance`` registers and the stations'
  ``skid_word``.
- Then polarity at both levels, which carries the cell target and about a
  quarter of the power. It stands or falls with the equivalence checks
  pairing inverted registers.
- The power target needs a source beyond these two, which the plan must
  name.

What failed or went unchecked
-----------------------------

- The top's power check did not read the partition's ``--only power``
  report, so the core's 472.36 mW is our sum, not sign-off's.
- The savings are estimates from release 1.1's activity. New gates, their
  tree and their enable cost (about 50 to 90 ps at SS by the plan) were
  neither built nor timed. Hold at FF and the ``shift`` mode were not timed
  at the enable pins.
- Flops that hold through merged logic (259 in the partition) and groups
  under 4 bits are not ranked. Logic is given to units by the nearest
  register, so unit figures of shared logic are approximate.
- The scripts stop on a bad input: without the SRAM Liberty
  ``register_groups.py`` stops with ``FAIL cell fakeram_256x128 is in no
  Liberty file``, ``pin_slack.tcl`` on the partition with the top's SPEF
  stops with ``FAIL parasitics missing on 49656 loaded drivers``, and a
  slack file without one of the pins stops the table with ``FAIL no slack
  for pin``.
