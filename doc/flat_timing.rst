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

Results
-------

The figures are those of the release run, ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` from a clean tree of commit ``1876471``, with the
scripts of that commit. It built ``lane_group_route_6`` for the partition
(the same ``final.def`` as in the run of commit ``b3f191b``) and
``rio_switch_route_18`` for the top, and both levels gave ``SIGNOFF PASS``
(29 checks on the partition, 30 on the top). The inputs were:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 12 digits
   * - ``rio_switch/final.v``
     - ``e45828a2160a``
   * - ``lane_group/final.v``
     - ``8cf1a9d12dbb``
   * - ``rio_switch/.../6_final.spef``
     - ``0a11192c02f3``
   * - ``lane_group/.../6_final.spef``
     - ``f100d8416c96``
   * - ``constraints/rio_switch.sdc``
     - ``d6c79a0c1584``

Of the 330,934 nets, 93 have a driver without parasitics (0.03%). All four
sessions pass, with no failing endpoint in any class.

.. list-table:: Worst slack in ps, ``lane_group_route_6`` with ``rio_switch_route_18`` (release run, commit ``1876471``)
   :header-rows: 1

   * - class
     - func SS setup
     - func FF setup
     - func SS hold
     - func FF hold
     - shift SS setup
     - shift FF setup
   * - ``inside``
     - 26.0
     - 304.4
     - 34.8
     - 9.5
     - 4084.8
     - 4363.3
   * - ``partition_to_top``
     - 80.2
     - 498.1
     - 99.4
     - 44.7
     - 4139.0
     - 4556.9
   * - ``top_to_partition``
     - 118.2
     - 505.9
     - 156.7
     - 55.3
     - 4177.1
     - 4564.7
   * - ``crossbar``
     - 26.4
     - 327.6
     - 47.5
     - 17.1
     - 2764.8
     - 2966.5
   * - ``bridge``
     - 19.0
     - 213.5
     - 57.3
     - 12.7
     - 2797.8
     - 2992.3
   * - ``ports``
     - 17.7
     - 213.5
     - 37.2
     - 12.7
     - 2656.6
     - 2912.8
   * - ``all``
     - 17.7
     - 213.5
     - 34.8
     - 9.5
     - 2656.6
     - 2912.8

Hold in the shift mode equals hold in the functional mode in every class at
both corners, because the functional and the scan input of every flop are
checked in both, and the port budgets have a 0 ps minimum in both. The worst
functional path of each class, as the session logs name it (flop pins and
the ``$_DFF*`` suffixes left out):

.. list-table:: Worst functional paths, ``lane_group_route_6`` with ``rio_switch_route_18`` (release run, commit ``1876471``)
   :header-rows: 1
   :widths: 14 10 8 34 34

   * - class
     - check
     - slack (ps)
     - from
     - to
   * - ``inside``
     - SS setup
     - 26.0
     - ``u_lg2/u_egress.u_descriptors.head_length[13]``
     - ``u_lg2/u_egress.lane_tx_valid[2]``
   * - ``inside``
     - FF setup
     - 304.4
     - ``u_lg2/u_parse.u_table.u_macro/rd_out[10]``
     - ``u_lg2/u_descriptors.entry_drop[31]``
   * - ``inside``
     - SS hold
     - 34.8
     - ``u_lg0/u_staging.turn_mask[0]``
     - ``u_lg0/u_staging.turn_mask[2]``, scan input
   * - ``inside``
     - FF hold
     - 9.5
     - ``u_lg0/u_buffer.pin_data[475]``
     - ``u_lg0/u_buffer.g_bank[3].u_bank.u_macro/wd_in[91]``
   * - ``partition_to_top``
     - SS setup
     - 80.2
     - ``u_lg3/u_scheduler.xbar_tx_data[106]``
     - ``g_station[3].u_station_in.out_word[106]``
   * - ``partition_to_top``
     - FF setup
     - 498.1
     - ``u_lg3/u_scheduler.xbar_tx_data[121]``
     - ``g_station[3].u_station_in.out_word[121]``
   * - ``partition_to_top``
     - SS and FF hold
     - 99.4, 44.7
     - ``u_lg0/u_config.cfg_rsp_data[5]``
     - ``g_config_stage[0].rsp_data[5]``
   * - ``top_to_partition``
     - SS setup
     - 118.2
     - ``g_station[3].u_station_in.in_ready``
     - ``u_lg3/u_scheduler.in_flight[3]``
   * - ``top_to_partition``
     - FF setup
     - 505.9
     - ``g_station[0].u_station_in.in_ready``
     - ``u_lg0/u_scheduler.in_flight[3]``
   * - ``top_to_partition``
     - SS and FF hold
     - 156.7, 55.3
     - ``g_group_reset[0].u_reset.stage[1]``
     - ``u_lg0/u_reset_pin.stage[1]``
   * - ``crossbar``
     - SS setup
     - 26.4
     - ``g_station[1].u_station_in.out_word[139]``
     - ``u_crossbar.out_word[680]``
   * - ``crossbar``
     - FF setup
     - 327.6
     - ``u_crossbar.out_word[569]``
     - ``scan_out[3]``
   * - ``crossbar``
     - SS hold
     - 47.5
     - ``g_station[0].u_station_in.out_word[129]``
     - ``g_station[1].u_station_out.skid_word[32]``, scan input
   * - ``crossbar``
     - FF hold
     - 17.1
     - ``u_width_capture.width_map[5]``
     - ``g_station[0].u_station_out.out_word[52]``, scan input
   * - ``bridge``
     - SS setup
     - 19.0
     - ``bridge_serdes_rx[16]``
     - ``u_lg1/u_bridge_south.data_out[16]``
   * - ``bridge``, ``ports``
     - FF setup
     - 213.5
     - ``u_lg4/u_bridge_north.data_out[76]``
     - ``bridge_host_tx[76]``
   * - ``bridge``
     - SS hold
     - 57.3
     - ``u_lg0/u_bridge_south.data_out[131]``
     - ``u_lg0/u_bridge_north.data_out[131]``, scan input
   * - ``bridge``, ``ports``
     - FF hold
     - 12.7
     - ``bridge_serdes_rx[91]``
     - ``u_lg1/u_bridge_south.data_out[91]``
   * - ``ports``
     - SS setup
     - 17.7
     - ``lane_tx_ready[16]``
     - ``u_lg4/u_egress.u_descriptors.next_valid[0]``
   * - ``ports``
     - SS hold
     - 37.2
     - ``lane_tx_ready[12]``
     - ``u_lg3/u_egress.u_adapter0.started``

``all`` takes the worst of these. The shift sessions report the same paths
with three exceptions: the ``inside`` setup path at SS is the same path in
``u_lg5``, the ``crossbar`` setup path at SS runs from
``g_station[4].u_station_in.out_word[103]`` to ``scan_out[4]``, and the
``ports`` setup path at FF runs from ``lane_tx_ready[4]`` to
``u_lg1/u_egress.u_descriptors.g_port[0].after_pointer[0]``.

Setup at FF is at least 189 ps above setup at SS in every class, so SS
decides setup. The tightest FF hold of ``inside`` ends at an SRAM write
data pin, and its tightest FF setup starts at an SRAM read port. Both rest
on the SRAMs' typical view with its 10% derate and are estimates.

The worst flat setup is +17.7 ps at SS, on ``lane_tx_ready[16]`` into
``u_lg4`` (class ``ports``). On ``rio_switch_route_17`` (the run of commit
``b3f191b``, before the top's ECO sized the buffers on port paths) the worst
flat setup was +0.6 ps on ``lane_tx_ready[20]`` into ``u_lg5``. On this path
the top's hold buffer and input buffer are now a ``BUFx4`` and a
``BUFx6f``. The path
enters at the top's mean clock arrival (641.8 ps) plus the 330 ps outside
the core, passes the two buffers (65 ps together), and is captured by a
register that the partition's tree clocks at 553.5 ps, 88 ps before that
reference::

   330.00  971.84 v input external delay
    40.85 1015.54 v hold11218/Y (BUFx4_ASAP7_75t_R)
    24.32 1039.86 v input2246/Y (BUFx6f_ASAP7_75t_L)
    ...
          1429.63   data arrival time
   553.48 1494.65   clock network delay (propagated)
            17.75   slack (MET)

The same register of ``u_lg1`` follows at +17.8 ps. The partition's port
budget of these inputs still does not hold on these layouts (*Port budgets
of the lane group*), which is the same shortfall seen from the partition's
side.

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
     - setup fails in ``inside`` (-35.2 ps, 2280 endpoints), ``crossbar``
       (-34.8 ps, 11), ``bridge`` (-42.2 ps, 172), ``ports`` and ``all``
       (-43.4 ps, 521 and 2766 endpoints)
   * - ``flat_one_net_partition``
     - ``tests/cases/flat_one_net_partition.spef`` as the partition's SPEF,
       one net only
     - parasitics missing on 86.19% of the nets
   * - ``flat_cut_partition``
     - ``tests/cases/flat_cut_partition.spef`` as the partition's SPEF, cut
       off after its header
     - SPEF not read for ``u_lg0``

The figures are those of ``make flat-bad-case`` in the release run of
commit ``1876471`` (``lane_group_route_6`` with ``rio_switch_route_18``).
Each case was rejected for its own reason.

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
     - ``u_config``, the width and cut-through registers of ``u_egress``
     - ``g_config_stage[N]``
     - 17, 63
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
the trace ends 14 times at a clock gate enable (the gates of the receive
path, of the transmit port and of the lanes) and 10 times at a cell behind
``cfg_width_map`` whose output is held constant because ``cfg_group_id`` is
tied.

Results
~~~~~~~

The figures are those of ``make flat-port-skew`` on the build of the
release run (commit ``1876471``), on ``lane_group_route_6`` with
``rio_switch_route_18`` and the inputs of *Results* above. They equal those
of ``rio_switch_route_17`` (commit ``b3f191b``) in every figure. All four
sessions pass. The shift sessions give the same arrivals and pairs as the
functional ones, because the modes share the clock tree.

.. list-table:: Clock arrival at the port registers in ps, ``lane_group_route_6`` with ``rio_switch_route_18`` (release run, commit ``1876471``)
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
     - 597.6
     - 580.3
     - 609.0
     - 358.2
     - 349.8
     - 367.0
   * - ``u_lg0``
     - 359
     - 599.9
     - 597.8
     - 602.8
     - 355.9
     - 351.0
     - 365.2
   * - ``u_lg1``
     - 631
     - 599.1
     - 596.0
     - 607.7
     - 363.7
     - 355.4
     - 374.2
   * - ``u_lg2``
     - 359
     - 595.2
     - 593.0
     - 598.0
     - 358.7
     - 353.8
     - 368.1
   * - ``u_lg3``
     - 359
     - 603.0
     - 600.9
     - 605.9
     - 356.6
     - 351.8
     - 366.0
   * - ``u_lg4``
     - 631
     - 599.0
     - 595.9
     - 607.6
     - 363.6
     - 355.3
     - 374.1
   * - ``u_lg5``
     - 359
     - 595.0
     - 592.9
     - 597.9
     - 358.5
     - 353.6
     - 367.8
   * - all
     - 5650
     - 598.1
     - 580.3
     - 609.0
     - 359.2
     - 349.8
     - 374.2

At SS every partition's mean lies within 5.4 ps of the top's. All port
registers lie within -17.8 and +10.9 ps of their common mean at SS, and
within -9.5 and +14.9 ps at FF.

.. list-table:: Worst pair of each corner against the sign-off bar, ``lane_group_route_6`` with ``rio_switch_route_18`` (release run, commit ``1876471``)
   :header-rows: 1

   * - corner
     - launch
     - capture
     - launch (ps)
     - capture (ps)
     - skew (ps)
     - bar, func and shift (ps)
   * - SS
     - ``u_lg2/u_config.cfg_rsp_data[12]``
     - ``g_config_stage[2].rsp_data[12]``
     - 597.9
     - 580.3
     - -17.6
     - 47.1, 250
   * - FF
     - ``u_lg2/u_config.cfg_rsp_data[12]``
     - ``g_config_stage[2].rsp_data[12]``
     - 368.0
     - 352.4
     - -15.6
     - 47.1, 250

The worst pair is the same at both corners and in both modes. Its capture
register has the one partner only, so its offset equals the pair's skew. It
leaves 29.5 ps to the functional bar at SS, and no register is over the bar
in any session.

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
     - the mean of ``u_lg2`` moves from 595.2 to 659.9 ps at SS, and all 359
       port registers of ``u_lg2`` and the 492 top registers facing it are
       over the bar, worst pair -82.4 ps from
       ``u_lg2/u_config.cfg_rsp_data[12]`` to
       ``g_config_stage[2].rsp_data[12]``. The case passes only when every
       register over the bar is one of ``u_lg2`` or a top register that
       faces ``u_lg2`` alone, and the worst pair has a register in ``u_lg2``
   * - ``port_skew_missing_spef``
     - a top SPEF that does not exist
     - missing input ``TOP_SPEF``

Both cases were rejected on the build of the release run, the first
as ``u_lg2`` off its partners and nothing else. The check that fails when no
port register is found has no case of its own. The check was not run at the
typical corner, and the clock gates on partition pins were not held to the
bar.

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

The ``lane_tx_ready`` inputs have been the tightest flat paths since
``rio_switch_route_4``, where they failed by 6.6 ps because the top put its
input buffer and a hold buffer in front of a capture register that the
partition's tree clocks early. Smaller hold buffers on the top of commit
``f7a35af`` gave +6.2 ps, and the hold-buffer removal of the top's ECO gave
+9.9 ps on ``rio_switch_route_16``. On ``lane_group_route_6`` with
``rio_switch_route_17`` it was down to +0.6 ps. The top of commit
``1876471`` (``rio_switch_route_18``) sizes the buffers on paths from or to
the core's ports for setup within a hold limit at FF, and brings the worst
of these inputs to +17.7 ps, as given above.

Not run
-------

- The typical corner, which the targets do not time.
- Slew, capacitance and fanout, which sign-off checks at each level.
- Crosstalk. The SPEF's coupling capacitances are taken as grounded.
