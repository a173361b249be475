Flat timing
===========

Sign-off times each level alone, and the top sees every ``lane_group``
instance only through the partition's Liberty view. Flat timing closes that
gap. The top's routed netlist is linked with each of ``u_lg0`` to ``u_lg5``
expanded to the partition's routed netlist, so every path that crosses a
partition pin is timed from register to register. The top's SPEF stops at the
partitions' pins, and the partition's SPEF is read once for each instance
under its path (``read_spef -path u_lgN``).

What the check does
-------------------

``scripts/flat_timing.tcl`` runs in the layout tool, one session a mode and
corner, with only that corner's libraries loaded. In each session it:

- links the design from the cells' and SRAMs' Liberty, and fails when a
  cell is in no library or an instance of ``lane_group`` comes without its
  netlist;
- reads the top's SPEF and the partition's SPEF for each instance, and fails
  when a file is missing or can't be read, or when more than 1% of the nets
  have a driver without parasitics;
- reads ``constraints/rio_switch.sdc`` with ``SIGNOFF_MODE`` set to ``func``
  or ``shift``, and propagates the clock. The parasitics are read first, so
  the port budgets count from the mean clock arrival, with wires, at the
  registers of both levels;
- derates the SRAMs by 10% both ways, as the partition's SDC does, because
  they have a typical view only and the top's SDC never saw them;
- reports setup and hold at SS and FF for each path class, with the worst
  slack, its start and end, and the number of endpoints below zero.

The classes overlap, and ``all`` holds every timed path.

.. list-table::
   :header-rows: 1

   * - class
     - paths
   * - ``inside``
     - both ends in one ``u_lgN``
   * - ``partition_to_top``
     - from a cell of any partition to a cell of the top
   * - ``top_to_partition``
     - from a cell of the top to a cell of any partition
   * - ``crossbar``
     - from or to a register of the top's ``u_crossbar`` or of a
       ``g_station`` bus station
   * - ``bridge``
     - from or to a ``u_bridge_north`` or ``u_bridge_south`` register of any
       partition, or through the top's ``bridge_*`` nets
   * - ``ports``
     - from an input port other than ``clk``, or to an output port
   * - ``all``
     - every timed path

Each session prints one ``CLASS`` line a class and ends with ``FLAT PASS`` or
``FLAT FAIL``. It fails on any negative slack, on a class with no path for a
check it makes, on a missing or unread SPEF, on missing parasitics beyond 1%
and on any error, and then exits non-zero.

Running it
----------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make flat-timing``
     - all four sessions, logs in ``build/flat/MODE_CORNER.log`` and the
       table in ``build/flat/summary.txt``, and fails unless all four pass
   * - ``make flat-bad-case``
     - the functional SS session on three bad inputs, each of which must
       fail for its own reason alone
   * - ``make flat-port-skew``
     - the clock skew at the port registers (below) in the same four
       sessions, logs and tables in ``build/flat/port_skew_MODE_CORNER.*``
       and the summary in ``build/flat/port_skew_summary.txt``, and fails
       unless all four pass
   * - ``make flat-port-skew-bad-case``
     - the port skew check on two bad inputs, each of which must fail
   * - ``make flat-budgets``, ``make flat-budgets-bad-case``
     - the partition's port budgets against every pin of every instance in
       the same four sessions (*Port budgets of the lane group*, Checks)
   * - ``FLAT_FROM=FOLDER``
     - times the routed levels of another build folder (default ``build``)

None of these targets builds a level.

Results of release 1.2.3
------------------------

The figures are those of ``make flat-timing`` on ``lane_group_route_37``
for the partition and ``rio_switch_route_36`` for the top, the layouts of
release 1.2.3. Both were built and timed by one
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout of
commit ``a49fe8b``. The inputs were:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 12 digits
   * - ``rio_switch/final.v``
     - ``4c553d710751``
   * - ``lane_group/final.v``
     - ``f365fc993e4c``
   * - ``rio_switch/.../6_final.spef``
     - ``3b9a0d95ffa4``
   * - ``lane_group/.../6_final.spef``
     - ``9b05ddbc3a4f``
   * - ``constraints/rio_switch.sdc``
     - ``d6c79a0c1584``

Of the 391,644 nets, 84 have a driver without parasitics (0.02%). All four
sessions pass, with no failing endpoint in any class.

.. list-table:: Worst slack in ps, ``lane_group_route_37`` with ``rio_switch_route_36`` (commit ``a49fe8b``)
   :header-rows: 1

   * - class
     - func SS setup
     - func FF setup
     - func SS hold
     - func FF hold
     - shift SS setup
     - shift FF setup
   * - ``inside``
     - 35.5
     - 318.7
     - 20.9
     - 11.8
     - 4094.3
     - 4377.5
   * - ``partition_to_top``
     - 154.0
     - 497.3
     - 65.0
     - 46.4
     - 4212.9
     - 4556.1
   * - ``top_to_partition``
     - 69.8
     - 481.3
     - 184.2
     - 54.7
     - 4128.7
     - 4540.1
   * - ``crossbar``
     - 40.0
     - 335.1
     - 46.7
     - 15.1
     - 2763.8
     - 2973.9
   * - ``bridge``
     - 30.6
     - 244.5
     - 20.9
     - 12.1
     - 2809.4
     - 3023.3
   * - ``ports``
     - 15.7
     - 225.5
     - 61.7
     - 18.6
     - 2676.2
     - 2921.7
   * - ``all``
     - 15.7
     - 225.5
     - 20.9
     - 11.8
     - 2676.2
     - 2921.7

.. list-table:: Worst functional paths, ``lane_group_route_37`` with ``rio_switch_route_36`` (commit ``a49fe8b``)
   :header-rows: 1
   :widths: 14 10 8 34 34

   * - class
     - check
     - slack (ps)
     - from
     - to
   * - ``inside``
     - SS setup
     - 35.5
     - ``u_lg1/u_adapter_0.lane_words[5]``
     - ``u_lg1/u_adapter_0.g_slot[4].g_word[0].u_gate``, gate enable
   * - ``partition_to_top``
     - SS setup
     - 154.0
     - ``u_lg0/u_scheduler.xbar_tx_data[88]``
     - ``g_station[0].u_station_in.out_word[88]``
   * - ``top_to_partition``
     - SS setup
     - 69.8
     - ``g_station[0].u_station_in.in_ready``
     - ``u_lg0/u_scheduler.in_flight[2]``
   * - ``crossbar``
     - SS setup
     - 40.0
     - ``g_station[2].u_station_in.out_word[143]``
     - ``g_station[1].u_station_in.out_word[97]``
   * - ``bridge``
     - SS setup
     - 30.6
     - ``bridge_serdes_rx[6]``
     - ``u_lg1/u_bridge_south.data_out[6]``
   * - ``ports``
     - SS setup
     - 15.7
     - ``rst_n``
     - ``u_reset_pin.stage[1]``
   * - ``inside``
     - SS hold
     - 20.9
     - ``u_lg1/u_bridge_north.data_out[0]``
     - ``u_lg1/u_adapter_0.g_slot[3].g_word[0].word_stored[24]``, scan input
   * - ``partition_to_top``
     - SS hold
     - 65.0
     - ``u_lg1/u_scheduler.xbar_tx_side[7]``
     - ``g_station[1].u_station_in.skid_word[135]``
   * - ``top_to_partition``
     - SS hold
     - 184.2
     - ``g_station[5].u_station_out.out_word[25]``
     - ``u_lg5/u_egress.rx_data[25]``
   * - ``crossbar``
     - SS hold
     - 46.7
     - ``g_station[0].u_station_in.out_word[143]``
     - ``g_station[0].u_station_in.out_word[64]``, scan input
   * - ``bridge``
     - SS hold
     - 20.9
     - ``u_lg1/u_bridge_north.data_out[0]``
     - ``u_lg1/u_adapter_0.g_slot[3].g_word[0].word_stored[24]``, scan input
   * - ``ports``
     - SS hold
     - 61.7
     - ``u_lg1/u_bridge_north.data_out[135]``
     - ``bridge_serdes_tx[135]``
   * - ``inside``
     - FF setup
     - 318.7
     - ``u_lg2/u_parse.u_table.u_macro/rd_out[2]``
     - ``u_lg2/u_descriptors.entry_drop[9]``
   * - ``partition_to_top``
     - FF setup
     - 497.3
     - ``u_lg5/u_scheduler.xbar_tx_data[33]``
     - ``g_station[5].u_station_in.out_word[33]``
   * - ``top_to_partition``
     - FF setup
     - 481.3
     - ``g_station[0].u_station_in.in_ready``
     - ``u_lg0/u_scheduler.in_flight[2]``
   * - ``crossbar``
     - FF setup
     - 335.1
     - ``g_station[5].u_station_out.skid_word[113]``
     - ``scan_out[7]``
   * - ``bridge``
     - FF setup
     - 244.5
     - ``bridge_serdes_rx[6]``
     - ``u_lg1/u_bridge_south.data_out[6]``
   * - ``ports``
     - FF setup
     - 225.5
     - ``rst_n``
     - ``u_reset_pin.stage[1]``
   * - ``inside``
     - FF hold
     - 11.8
     - ``u_lg0/u_config.cfg_rsp_data[13]``
     - ``u_lg0/u_config.request_dest[3]``, scan input
   * - ``partition_to_top``
     - FF hold
     - 46.4
     - ``u_lg1/u_scheduler.xbar_tx_side[12]``
     - ``g_station[1].u_station_in.skid_word[140]``
   * - ``top_to_partition``
     - FF hold
     - 54.7
     - ``g_config_stage[4].width_copy[1]``
     - ``u_lg4/u_config.width_map[1]``
   * - ``crossbar``
     - FF hold
     - 15.1
     - ``g_config_stage[5].req_dest[2]``
     - ``g_station[5].u_station_out.out_word[94]``, scan input
   * - ``bridge``
     - FF hold
     - 12.1
     - ``u_lg0/u_bridge_north.data_out[0]``
     - ``u_lg0/u_adapter_0.g_slot[3].g_word[0].word_stored[24]``, scan input
   * - ``ports``
     - FF hold
     - 18.6
     - ``g_group_reset[3].u_reset.stage[1]``
     - ``scan_out[0]``

The worst flat setup is +15.7 ps at SS, on a port path (classes ``ports``
and ``all``) from ``rst_n`` to the top's first reset stage
``u_reset_pin.stage[1]``, and the next endpoint, a bridge input, has
+30.6 ps. The path crosses no partition pin. The top puts its input buffer
and six hold buffers on it. The input delay of 470 ps counts from a late
clock arrival of 643.1 ps, and the capturing flop's early clock arrives at
532.9 ps::

   643.12  643.12   clock network delay (propagated)
   470.00 1113.12 v input external delay
    13.32 1126.44 v rst_n (in)
    36.14 1162.58 v hold12373/Y (BUFx2_ASAP7_75t_R)
   ...
    29.85 1410.15 v hold15125/Y (BUFx2_ASAP7_75t_R)
          1410.19   data arrival time
   532.91 1474.08   clock network delay (propagated)
   -30.00 1444.08   clock uncertainty
   -18.24 1425.84   library setup time
            15.65   slack (MET)

The top's own sign-off times the same path at +22.7 ps. The tightest setup
inside a partition is +35.5 ps, from ``u_lg1/u_adapter_0.lane_words[5]`` to
the enable of a clock gate in the same adapter, and the tightest on the
crossbar is +40.0 ps, from ``g_station[2].u_station_in.out_word[143]`` to
``g_station[1].u_station_in.out_word[97]``. The worst flat hold is
+11.8 ps at FF, from ``u_lg0/u_config.cfg_rsp_data[13]`` to the scan input
of ``u_lg0/u_config.request_dest[3]`` (classes ``inside`` and ``all``). The
setup misses the flat target of at least +17.7 ps by 2.0 ps, and the hold
meets the target of at least +9.5 ps. The check itself fails only on
negative slack, so it passes. The ``inside`` FF setup path starts at an SRAM
read port, so it rests on the SRAMs' typical view and is an estimate.

``make flat-budgets`` passes on the same layouts (*Port budgets of the
lane group*), and their port skew is at the end of *Clock skew at the port
registers* below.

The rest of this section gives release 1.1's figures.

Results of release 1.1
----------------------

The figures are those of ``make flat-timing`` on ``lane_group_route_14``
for the partition and ``rio_switch_route_24`` for the top, the layouts that
commit ``24203a5`` built with ``THREADS=8``, timed with the scripts of that
commit. A later release run will reproduce them. The inputs were:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 12 digits
   * - ``rio_switch/final.v``
     - ``c9c23c197ffd``
   * - ``lane_group/final.v``
     - ``f374501ec29c``
   * - ``rio_switch/.../6_final.spef``
     - ``a5978794786b``
   * - ``lane_group/.../6_final.spef``
     - ``fd2b94178a49``
   * - ``constraints/rio_switch.sdc``
     - ``d6c79a0c1584``

Of the 340,448 nets, 127 have a driver without parasitics (0.04%). All four
sessions pass, with no failing endpoint in any class.

.. list-table:: Worst slack in ps, ``lane_group_route_14`` with ``rio_switch_route_24`` (commit ``24203a5``)
   :header-rows: 1

   * - class
     - func SS setup
     - func FF setup
     - func SS hold
     - func FF hold
     - shift SS setup
     - shift FF setup
   * - ``inside``
     - 38.3
     - 305.9
     - 35.8
     - 11.0
     - 4097.1
     - 4364.7
   * - ``partition_to_top``
     - 161.6
     - 498.9
     - 86.9
     - 40.7
     - 4220.4
     - 4557.7
   * - ``top_to_partition``
     - 109.7
     - 501.2
     - 140.8
     - 51.2
     - 4168.5
     - 4560.0
   * - ``crossbar``
     - 44.8
     - 332.2
     - 46.9
     - 17.7
     - 2762.3
     - 2971.0
   * - ``bridge``
     - 40.5
     - 249.0
     - 37.3
     - 12.4
     - 2819.3
     - 3027.8
   * - ``ports``
     - 40.5
     - 247.0
     - 54.8
     - 29.4
     - 2684.2
     - 2921.1
   * - ``all``
     - 38.3
     - 247.0
     - 35.8
     - 11.0
     - 2684.2
     - 2921.1

Hold in the shift mode equals hold in the functional mode in every class at
both corners, because the functional and the scan input of every flop are
checked in both, and the port budgets have a 0 ps minimum in both. The worst
functional path of each class, as the session logs name it (flop pins and
the ``$_DFF*`` suffixes left out):

.. list-table:: Worst functional paths, ``lane_group_route_14`` with ``rio_switch_route_24`` (commit ``24203a5``)
   :header-rows: 1
   :widths: 14 10 8 34 34

   * - class
     - check
     - slack (ps)
     - from
     - to
   * - ``inside``
     - SS setup
     - 38.3
     - ``u_lg0/u_descriptors.head_pointer[2]``
     - ``u_lg0/u_descriptors.head_pointer[17]``
   * - ``inside``
     - FF setup
     - 305.9
     - ``u_lg1/u_parse.u_table.u_macro/rd_out[27]``
     - ``u_lg1/u_descriptors.entry_drop[28]``
   * - ``inside``
     - SS hold
     - 35.8
     - ``u_lg0/u_descriptors.allocate_pointer[0]``
     - ``u_lg0/u_descriptors.allocate_pointer[17]``, scan input
   * - ``inside``
     - FF hold
     - 11.0
     - ``u_lg0/u_buffer.pin_data[203]``
     - ``u_lg0/u_buffer.g_bank[1].u_bank.u_macro/wd_in[75]``
   * - ``partition_to_top``
     - SS and FF setup
     - 161.6, 498.9
     - ``u_lg0/u_scheduler.xbar_tx_data[114]``
     - ``g_station[0].u_station_in.out_word[114]``
   * - ``partition_to_top``
     - SS hold
     - 86.9
     - ``u_lg4/u_scheduler.xbar_tx_side[2]``
     - ``g_station[4].u_station_in.out_word[130]``
   * - ``partition_to_top``
     - FF hold
     - 40.7
     - ``u_lg4/u_scheduler.xbar_tx_data[47]``
     - ``g_station[4].u_station_in.out_word[47]``
   * - ``top_to_partition``
     - SS and FF setup
     - 109.7, 501.2
     - ``g_station[2].u_station_in.in_ready``
     - ``u_lg2/u_scheduler.in_flight[3]``
   * - ``top_to_partition``
     - SS and FF hold
     - 140.8, 51.2
     - ``g_config_stage[5].width_copy[10]``
     - ``u_lg5/u_egress.cut_group[5]``
   * - ``crossbar``
     - SS setup
     - 44.8
     - ``g_station[5].u_station_in.out_valid``
     - ``g_station[3].u_station_in.out_word[12]``
   * - ``crossbar``
     - FF setup
     - 332.2
     - ``g_station[2].u_station_out.out_word[137]``
     - ``scan_out[7]``
   * - ``crossbar``
     - SS and FF hold
     - 46.9, 17.7
     - ``g_station[4].u_station_out.in_ready``
     - ``g_station[4].u_station_in.skid_word[67]``, scan input
   * - ``bridge``, ``ports``
     - SS setup
     - 40.5
     - ``bridge_host_rx[10]``
     - ``u_lg4/u_bridge_south.data_out[10]``
   * - ``bridge``
     - FF setup
     - 249.0
     - ``bridge_serdes_rx[64]``
     - ``u_lg1/u_bridge_south.data_out[64]``
   * - ``bridge``
     - SS hold
     - 37.3
     - ``u_lg0/u_bridge_north.data_out[45]``
     - ``u_lg0/u_bridge_north.data_out[49]``, scan input
   * - ``bridge``
     - FF hold
     - 12.4
     - ``u_lg2/u_bridge_north.data_out[45]``
     - ``u_lg2/u_bridge_north.data_out[49]``, scan input
   * - ``ports``
     - FF setup
     - 247.0
     - ``rst_n``
     - ``u_reset_pin.stage[1]``
   * - ``ports``
     - SS hold
     - 54.8
     - ``scan_in[2]``
     - ``g_station[4].u_station_out.out_word[2]``, scan input
   * - ``ports``
     - FF hold
     - 29.4
     - ``u_lg4/u_bridge_north.data_out[71]``
     - ``bridge_host_tx[71]``

``all`` takes the worst of these. Its SS setup path is the ``inside`` path
in ``u_lg1``, at the same slack. The shift sessions report the same paths
with these exceptions: the ``inside`` setup paths are the same paths in
``u_lg3`` at SS and ``u_lg0`` at FF, the ``crossbar`` setup path at SS is
the one given above for FF, and the ``ports`` and ``all`` setup paths start
at ``lane_tx_ready[8]`` into
``u_lg2/u_egress.u_adapter0.entry_after_index[0]`` at SS and at
``lane_tx_ready[18]`` into ``u_lg4/u_egress.u_adapter1.entry_after_index[0]``
at FF. In shift every input carries 1,750 ps outside the core, so the
bridge and reset inputs no longer carry 140 ps more than the lane inputs,
as they do in ``func``.

Setup at FF is at least 206 ps above setup at SS in every class, so SS
decides setup. The tightest FF hold of ``inside`` ends at an SRAM write
data pin, and its tightest FF setup starts at an SRAM read port. Both rest
on the SRAMs' typical view with its 10% derate and are estimates.

The worst flat setup is +38.3 ps at SS, inside the partition (class
``inside``). It runs through 20 cells of the descriptor queue's logic from
``u_descriptors.head_pointer[2]`` to ``head_pointer[17]``, and the session
lists the same path at 38.29 ps in five instances. The launch clock
arrives at 612.5 ps (late) and the capture clock at 528.5 ps (early), and
reconvergence pessimism gives 59.5 ps of the difference back::

   612.50  612.50   clock network delay (propagated)
   130.32  742.82 v u_lg1/u_descriptors.head_pointer[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   ...
    28.42 1432.00 ^ u_lg1/remap7651/Y (AO22x1_ASAP7_75t_L)
          1432.05   data arrival time
   528.50 1469.67   clock network delay (propagated)
    59.45 1499.13   clock reconvergence pessimism
   -28.78 1470.35   library setup time
            38.29   slack (MET)

The tightest path across a partition pin is +40.5 ps, from
``bridge_host_rx[10]`` into ``u_lg4/u_bridge_south.data_out[10]`` (classes
``bridge`` and ``ports``). That register now stands at the outer edge under
its pin. The path carries the 470 ps outside the core, the top's port
buffer, and the partition's input buffer and the hold buffers that the
partition's early budget asks for (*Bus plan*).

On the release layouts (``lane_group_route_6`` with
``rio_switch_route_18``, commit ``1876471``) the worst flat setup was
+17.7 ps on ``lane_tx_ready[16]`` into ``u_lg4``. There the top had put a
hold buffer and its input buffer in front of a register that the
partition's tree clocks early. With the early budgets on the inputs from
core ports, the partition repairs that hold inside. In the shift sessions,
where these inputs are the worst port paths, the top's side of
``lane_tx_ready[8]`` and ``[18]`` is its input buffer alone (``BUFx6f``),
followed by the partition's own buffers. The sessions print no functional
slack of the ``lane_tx_ready`` inputs, so on these layouts it is known only
to be at least the 40.5 ps of the ``ports`` class.

``make flat-budgets`` passes in all four sessions on these layouts, with no
miss, so the partition's port budgets hold at every pin of every instance
(*Port budgets of the lane group*).

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - case
     - input
     - what the check reports
   * - ``flat_period_cut``
     - ``tests/cases/flat_period_cut.sdc``, the top's SDC with the
       functional period cut to 880 ps
     - setup fails in ``inside`` (-25.7 ps, 2,652 endpoints), ``crossbar``
       (-21.2 ps, 286), ``bridge`` (-30.6 ps, 272), ``ports`` (-45.5 ps,
       419) and ``all`` (-45.5 ps, 3,319 endpoints)
   * - ``flat_one_net_partition``
     - ``tests/cases/flat_one_net_partition.spef`` as the partition's SPEF,
       one net only
     - parasitics missing on 87.79% of the nets
   * - ``flat_cut_partition``
     - ``tests/cases/flat_cut_partition.spef`` as the partition's SPEF, cut
       off after its header
     - SPEF not read for ``u_lg0``

The figures are those of ``make flat-bad-case`` on ``lane_group_route_37``
with ``rio_switch_route_36`` (commit ``a49fe8b``), in the same
``make signoff`` run. Each case was rejected for its own reason.

Clock skew at the port registers
--------------------------------

Every port budget counts from the mean clock arrival at the registers of its
own level (Port budgets of the lane group). Sign-off holds the registers on
port paths of each level within a bar of that level's mean arrival, at every
corner. On this kit the bar is the larger of 5% of the period and 30 ps
(the sign-off command's help, section *timing*, clocks), which is 47.1 ps in
``func`` and 250 ps in ``shift``. Sign-off never compares the two levels.
When the top's tree brings a partition's clock pin in early or late, every
hop between that partition and the top gains or loses the difference, and
neither level's sign-off sees it.

We therefore hold every port register to the same bar around the mean clock
arrival of the registers across the boundary that it exchanges data with, at
SS and at FF. A hop across the boundary then loses no more of its budget to
skew than a hop within one level.

``scripts/port_skew.tcl`` links the design, reads the parasitics and the SDC
as the flat timing does, from the same inputs. In each session it:

- traces every pin of every ``lane_group`` instance except ``clk`` back to
  the registers that launch onto it and forward to the registers that
  capture from it;
- keeps every pair whose two registers lie on different levels (a partition
  instance or the top), and counts a pair that crosses two partition pins,
  as on the bridge spine hop, once;
- takes the clock arrival of the rising edge at each register's clock pin,
  propagated with the extracted parasitics, midway between early and late as
  the port budgets take it;
- gives the skew of each pair (capture arrival less launch arrival), the
  offset of each register from the mean arrival of its partners, the mean of
  each level's port registers and the spread of all port registers about
  their mean, and writes one row a register to
  ``build/flat/port_skew_MODE_CORNER.txt``.

A session reads the period of ``clk`` in its mode and fails on any offset
over the bar, on an instance without crossbar pairs in both directions, when no bridge spine pair or no pair at all is
found, and on the missing inputs, unread SPEF and missing parasitics that
fail the flat timing. Each register over the bar is counted by its own level
and the levels that it faces (``OUTSIDE top facing u_lg2``). A session
prints its worst pair and its worst register and ends with ``PORT SKEW PASS``
or ``PORT SKEW FAIL``.

The trace finds these interfaces. The maintenance unit has no register on a
partition pin, because the configuration stages stand between it and the
partitions.

.. list-table::
   :header-rows: 1

   * - interface
     - partition registers
     - registers across the boundary
     - pairs a partition, out and in
   * - ``xbar_*``
     - ``u_scheduler`` (transmit), ``u_egress`` (receive)
     - ``g_station[N].u_station_in``, ``g_station[N].u_station_out``
     - 438, 151
   * - ``cfg_*``
     - ``u_config``, its width map among them
     - ``g_config_stage[N]``
     - 17, 36
   * - ``rst_n``
     - ``u_reset_pin``
     - ``g_group_reset[N].u_reset``
     - 0, 1
   * - ``bridge_spine_*``
     - ``u_bridge_south`` and ``u_bridge_north`` of ``u_lg1`` and ``u_lg4``
     - the same registers of the facing partition
     - 136, 136
   * - ``lane_*``, ``bridge_outer_*``, ``scan_*``
     - none, these pins run to the core's ports
     -
     - 0, 0

Capturing pins that are not on a register are left out. In each partition
the trace ends 15 times at a clock gate enable (among them the gates of the
receive path, of the transmit port and of the lanes) and twice at a full
adder (``FAx1``). These counts are those that the timing run's log gives by cell
type on ``lane_group_route_37``, and the two full adder pins were not traced
further.

Results
~~~~~~~

The figures are those of ``make flat-port-skew`` on ``lane_group_route_14``
with ``rio_switch_route_24`` (commit ``24203a5``) and the inputs of
*Results* above. All four sessions pass. The shift sessions give the same
arrivals and pairs as the functional ones, because the modes share the
clock tree.

.. list-table:: Clock arrival at the port registers in ps, ``lane_group_route_14`` with ``rio_switch_route_24`` (commit ``24203a5``)
   :header-rows: 1

   * - level
     - registers
     - SS mean
     - SS min
     - SS max
     - FF mean
     - FF min
     - FF max
   * - top
     - 2952
     - 570.6
     - 555.4
     - 583.3
     - 337.0
     - 331.3
     - 345.7
   * - ``u_lg0``
     - 359
     - 564.8
     - 558.2
     - 573.2
     - 339.9
     - 334.9
     - 353.4
   * - ``u_lg1``
     - 631
     - 570.0
     - 560.7
     - 576.9
     - 346.1
     - 334.3
     - 357.8
   * - ``u_lg2``
     - 359
     - 563.4
     - 556.9
     - 572.0
     - 342.2
     - 337.1
     - 355.7
   * - ``u_lg3``
     - 359
     - 564.7
     - 558.1
     - 573.0
     - 339.8
     - 334.7
     - 353.2
   * - ``u_lg4``
     - 631
     - 570.0
     - 560.7
     - 576.9
     - 346.0
     - 334.2
     - 357.7
   * - ``u_lg5``
     - 359
     - 563.5
     - 556.9
     - 572.1
     - 342.3
     - 337.2
     - 355.8
   * - all
     - 5650
     - 568.8
     - 555.4
     - 583.3
     - 340.0
     - 331.3
     - 357.8

At SS every partition's mean lies within 7.2 ps of the top's, and at FF
every partition's mean lies 2.8 to 9.1 ps after it. All port registers lie
within -13.4 and +14.5 ps of their common mean at SS, and within -8.8 and
+17.7 ps at FF.

.. list-table:: Worst pair of each corner against the sign-off bar, ``lane_group_route_14`` with ``rio_switch_route_24`` (commit ``24203a5``)
   :header-rows: 1

   * - corner
     - launch
     - capture
     - launch (ps)
     - capture (ps)
     - skew (ps)
     - bar, func and shift (ps)
   * - SS
     - ``u_lg5/u_scheduler.xbar_tx_side[2]``
     - ``g_station[5].u_station_in.skid_word[130]``
     - 557.2
     - 582.2
     - +24.9
     - 47.1, 250
   * - FF
     - ``g_config_stage[2].width_copy[5]``
     - ``u_lg2/u_egress.wide2``
     - 334.4
     - 355.7
     - +21.3
     - 47.1, 250

Each corner gives the same worst pair in both modes. At SS it is a crossbar
pair, and its capture register has the one partner only, so its offset
equals the pair's skew and leaves 22.2 ps to the functional bar. At FF it
is a configuration pair, and the worst register is its capture register,
+21.1 ps from its two partners. No register is over the bar in any
session. On the release layouts the worst pair was -17.6 ps at SS, from
``u_lg2/u_config.cfg_rsp_data[12]`` to ``g_config_stage[2].rsp_data[12]``.

Release 1.2.3
~~~~~~~~~~~~~

On the layouts of release 1.2.3 (``lane_group_route_37`` with
``rio_switch_route_36``, commit ``a49fe8b``) ``make flat-port-skew``
passes in all four sessions, and the shift sessions again give the same
arrivals and pairs as the functional ones.

.. list-table:: Mean clock arrival at the port registers in ps, ``lane_group_route_37`` with ``rio_switch_route_36`` (commit ``a49fe8b``)
   :header-rows: 1

   * - level
     - registers
     - SS mean
     - FF mean
   * - top
     - 2952
     - 593.8
     - 357.1
   * - ``u_lg0``, ``u_lg3``
     - 350
     - 599.6, 599.6
     - 370.4, 370.3
   * - ``u_lg1``, ``u_lg4``
     - 622
     - 594.1, 594.6
     - 372.7, 373.1
   * - ``u_lg2``, ``u_lg5``
     - 350
     - 605.6, 605.7
     - 372.3, 372.4
   * - all
     - 5596
     - 596.1
     - 364.2

At SS every partition's mean lies 0.3 to 11.9 ps after the top's, and at FF
13.2 to 16.0 ps after it. The port registers lie within -24.5 and +21.0 ps
of their common mean at SS, and within -16.6 and +14.8 ps at FF.

.. list-table:: Worst pair of each corner against the sign-off bar, ``lane_group_route_37`` with ``rio_switch_route_36`` (commit ``a49fe8b``)
   :header-rows: 1

   * - corner
     - launch
     - capture
     - launch (ps)
     - capture (ps)
     - skew (ps)
     - bar, func and shift (ps)
   * - SS
     - ``u_lg5/u_scheduler.xbar_tx_side[0]``
     - ``g_station[5].u_station_in.out_word[128]``
     - 617.1
     - 585.2
     - -32.0
     - 47.1, 250
   * - FF
     - ``u_lg4/u_scheduler.xbar_tx_side[0]``
     - ``g_station[4].u_station_in.out_word[128]``
     - 379.0
     - 353.4
     - -25.6
     - 47.1, 250

Both worst pairs are crossbar pairs, from the transmit port register of a
partition to its input station. At each corner the worst register is the
capture register of the worst pair, whose one partner puts it at -32.0 ps
at SS, 15.1 ps inside the functional bar, and at -25.6 ps at FF. No register
is over the bar in any session. The partition's port registers keep release
1.1's clocking (finding P3), and the bus stations' skid and output words at
the top load through clock gates (commit ``be66e76``).

Bad inputs of the port skew check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - input
     - what the check reports
   * - ``port_skew_late_partition``
     - ``tests/cases/port_skew_late_partition.sdc``, read after the top's
       SDC, which sets the top's wire into the clock pin of ``u_lg2`` to
       65 ps
     - the mean of the port registers of ``u_lg2`` moves from 605.6 to
       667.8 ps at SS, and all 350 of its port registers and 492 top
       registers facing it are over the bar, worst pair -92.1 ps from
       ``u_lg2/u_scheduler.xbar_tx_data[0]`` to
       ``g_station[2].u_station_in.out_word[0]``.
       The case passes only when every register over the bar is one of
       ``u_lg2`` or a top register that faces ``u_lg2`` alone, and the worst
       pair has a register in ``u_lg2``
   * - ``port_skew_missing_spef``
     - a top SPEF that does not exist
     - missing input ``TOP_SPEF``

Both cases were rejected by ``make flat-port-skew-bad-case`` on
``lane_group_route_37`` with ``rio_switch_route_36`` (commit ``a49fe8b``),
the first as ``u_lg2`` off its partners and nothing else. The check that
fails when no port register is found has no case of its own. The check was
not run at the typical corner, and the clock gates on partition pins were
not held to the bar.

How the rule and the alignment came about
-----------------------------------------

The check first held the port registers to 30 ps in both modes, tighter
than either level is signed off to. On ``rio_switch_route_4`` with
``lane_group_route_4`` (commit ``80189e7``) the middle column's partitions
were clocked about 15 ps later than the others, and the worst pair reached
-33.8 ps at SS. The top of commit ``f7a35af`` (``rio_switch_route_10``)
aligned the partitions' clocks over both corners and once more on the
extracted routed top (*Switch core plan*, Clock, scan and power), which
brought the worst pairs to -32.2 ps at SS and -36.1 ps at FF. The 30 ps bar
stayed out of reach for two reasons. The partition's tree grew by 1.60 times
from FF to SS and the top's by 1.67 times, so a partition centred at one
corner was 16 ps off at the other, and the port registers of each level
spread over about 31 ps on their own. The check therefore takes sign-off's
own bar (47.1 ps in ``func``, 250 ps in ``shift``), against which those
layouts already passed. The trials are in the run records
``rio_switch_route_5`` and ``lane_group_route_5``.

The ``lane_tx_ready`` inputs were the tightest flat paths from
``rio_switch_route_4`` to the release layouts. On ``rio_switch_route_4`` they failed by 6.6 ps because the top put its
input buffer and a hold buffer in front of a capture register that the
partition's tree clocks early. Smaller hold buffers on the top of commit
``f7a35af`` gave +6.2 ps, and the hold-buffer removal of the top's ECO gave
+9.9 ps on ``rio_switch_route_16``. On ``lane_group_route_6`` with
``rio_switch_route_17`` it was down to +0.6 ps. The top of commit
``1876471`` (``rio_switch_route_18``) sizes the buffers on paths from or to
the core's ports for setup within a hold limit at FF, and brought the worst
of these inputs to +17.7 ps. Under the early budgets on its inputs from
core ports, the partition now repairs their hold inside, and on
``lane_group_route_14`` with ``rio_switch_route_24`` they are no longer the
tightest (*Results*).

Not run
-------

- The typical corner, which the targets do not time.
- Slew, capacitance and fanout, which sign-off checks at each level.
- Crosstalk. The SPEF's coupling capacitances are taken as grounded.
