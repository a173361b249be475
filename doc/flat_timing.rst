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

None of these targets builds a level. The four sessions of ``make
flat-timing`` took 43 seconds on the layouts below.

Results
-------

We ran the check with the scripts of commit ``15899ee`` on the layouts that
``make signoff`` built from commit ``f7a35af``, ``lane_group_route_5`` for the
partition and ``rio_switch_route_10`` for the top, read in place from that
run's build folder. The inputs were:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 12 digits
   * - ``rio_switch/final.v``
     - ``00dad8c339be``
   * - ``lane_group/final.v``
     - ``dfcf89a6f9d0``
   * - ``rio_switch/.../6_final.spef``
     - ``e239c4bf82c5``
   * - ``lane_group/.../6_final.spef``
     - ``505f573545e9``
   * - ``constraints/rio_switch.sdc``
     - ``d6c79a0c1584``

Of the 332,661 nets, 95 have a driver without parasitics (0.03%). All four
sessions pass, with no failing endpoint in any class.

.. list-table:: Worst slack in ps
   :header-rows: 1

   * - class
     - func SS setup
     - func FF setup
     - func SS hold
     - func FF hold
     - shift SS setup
     - shift FF setup
   * - ``inside``
     - 24.8
     - 389.8
     - 37.0
     - 10.8
     - 4083.6
     - 4448.7
   * - ``partition_to_top``
     - 114.0
     - 461.6
     - 87.2
     - 48.3
     - 4172.9
     - 4520.4
   * - ``top_to_partition``
     - 65.6
     - 491.2
     - 179.7
     - 45.3
     - 4124.5
     - 4550.1
   * - ``crossbar``
     - 38.4
     - 344.6
     - 48.8
     - 16.2
     - 2760.6
     - 2983.5
   * - ``bridge``
     - 23.1
     - 212.8
     - 49.9
     - 15.3
     - 2801.9
     - 2991.7
   * - ``ports``
     - 6.2
     - 212.8
     - 55.2
     - 28.7
     - 2645.1
     - 2906.4
   * - ``all``
     - 6.2
     - 212.8
     - 37.0
     - 10.8
     - 2645.1
     - 2906.4

Hold in the shift mode equals hold in the functional mode in every class at
both corners, because the functional and the scan input of every flop are
checked in both, and the port budgets have a 0 ps minimum in both. The
tightest functional paths are these:

.. list-table::
   :header-rows: 1

   * - class
     - check
     - slack (ps)
     - from
     - to
   * - ``ports``
     - SS setup
     - 6.2
     - ``lane_tx_ready[8]``
     - ``u_lg2/u_egress.u_descriptors.head_length[18]``
   * - ``bridge``
     - SS setup
     - 23.1
     - ``bridge_host_rx[107]``
     - ``u_lg4/u_bridge_south.data_out[107]``
   * - ``inside``
     - SS setup
     - 24.8
     - ``u_lg1/u_adapter_0.lane_words[3]``
     - ``u_lg1/u_adapter_0.slot_meta[19]``
   * - ``crossbar``
     - SS setup
     - 38.4
     - ``g_station[4].u_station_in.out_word[139]``
     - ``g_station[4].u_station_in.out_word[58]``
   * - ``bridge``, ``ports``
     - FF setup
     - 212.8
     - ``u_lg1/u_bridge_north.data_out[129]``
     - ``bridge_serdes_tx[129]``
   * - ``inside``
     - SS hold
     - 37.0
     - ``u_lg0/u_descriptors.head_pointer[13]``
     - ``u_lg0/u_descriptors.allocate_pointer[16]``, scan input
   * - ``inside``
     - FF hold
     - 10.8
     - ``u_lg0/u_egress.u_buffer.pin_addr[1][5]``
     - address pin of ``u_lg0/u_egress.u_buffer.u_bank_odd.u_macro``
   * - ``bridge``
     - FF hold
     - 15.3
     - ``u_lg0/u_bridge_south.data_out[20]``
     - ``u_lg0/u_bridge_south.data_out[16]``, scan input
   * - ``crossbar``
     - FF hold
     - 16.2
     - ``u_crossbar.out_word[247]``
     - ``u_crossbar.out_word[248]``, scan input

Setup at FF is 189.7 ps or more above setup at SS in every class, so SS
decides setup. The tightest FF hold ends at an SRAM pin, and the tightest FF
setup of ``inside`` (389.8 ps) starts at an SRAM read port. Both rest on the
SRAMs' typical view with its 10% derate and are estimates. The
``lane_tx_ready`` path of 6.2 ps is described with these layouts below.

Partition alone
---------------

On the first layouts (commit ``3df38b2``, partition SPEF ``314456ad2e16``)
we also timed the partition alone in the layout tool, with
``constraints/lane_group.sdc`` and the same SPEF. The setup path of
``inside`` reads 32.05 ps there as well, and the SS hold path of ``inside``
(``u_egress.u_staging.g_entry[0].data[127]`` to the scan input of
``g_entry[3].data[124]``) reads 33.43 ps alone and 33.4 ps flat. The top's
clock tree thus costs the partition's own paths nothing, since the launch and
capture clocks of such a path part only inside the partition. Sign-off's
timing of the same partition layout, on its own extraction, reads 40.8 ps on
that setup path and 35.3 ps on that hold path, so a gap between these figures
and sign-off's comes from the parasitics and not from the flat context.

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
     - setup fails in ``inside`` (-36.4 ps, 588 endpoints), ``crossbar``,
       ``bridge``, ``ports`` and ``all`` (-54.9 ps, 1417 endpoints)
   * - ``flat_one_net_partition``
     - ``tests/cases/flat_one_net_partition.spef`` as the partition's SPEF,
       one net only
     - parasitics missing on 85.56% of the nets
   * - ``flat_cut_partition``
     - ``tests/cases/flat_cut_partition.spef`` as the partition's SPEF, cut
       off after its header
     - SPEF not read for ``u_lg0``

The figures are those of ``make flat-bad-case`` on the layouts of the
results above.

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
skew than a hop within one level. The check first used a
bar of 30 ps in both modes, which is tighter than either level is signed off
to, and the results below up to *Layouts with the partition clocks aligned
on the routed top* were judged against it.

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

We ran the check of commit ``a2f1090`` on ``rio_switch_route_2`` with
``lane_group_route_2``, rebuilt from the committed flow. The netlists and
SPEF files hash to the values given above for this top and its partition
(top ``dacd25073626`` and ``46230d3d3b62``, partition ``eb55b08e4f84`` and
``314456ad2e16``). All four sessions pass. The shift sessions give the same
arrivals and pairs as the functional ones, because the modes share the clock
tree.

.. list-table:: Clock arrival at the port registers in ps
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
     - 524.5
     - 509.3
     - 531.5
     - 317.7
     - 310.2
     - 322.9
   * - ``u_lg0``
     - 359
     - 528.3
     - 514.3
     - 533.6
     - 314.2
     - 309.9
     - 326.9
   * - ``u_lg1``
     - 631
     - 530.2
     - 517.5
     - 537.1
     - 318.3
     - 313.4
     - 330.5
   * - ``u_lg2``
     - 359
     - 533.9
     - 519.9
     - 539.2
     - 319.0
     - 314.7
     - 331.7
   * - ``u_lg3``
     - 359
     - 528.4
     - 514.4
     - 533.7
     - 314.3
     - 310.0
     - 327.0
   * - ``u_lg4``
     - 631
     - 530.8
     - 518.0
     - 537.7
     - 318.8
     - 313.9
     - 331.0
   * - ``u_lg5``
     - 359
     - 534.0
     - 520.0
     - 539.2
     - 319.1
     - 314.7
     - 331.8
   * - all
     - 5650
     - 527.5
     - 509.3
     - 539.2
     - 317.6
     - 309.9
     - 331.8

At SS the partitions' port registers are clocked 4 to 10 ps later than the
top's on average, the east column (``u_lg2``, ``u_lg5``) latest. All port
registers lie within -18.2 and +11.7 ps of their common mean at SS, and
within -7.8 and +14.2 ps at FF.

.. list-table:: Worst pair of each corner
   :header-rows: 1

   * - corner
     - launch
     - capture
     - launch (ps)
     - capture (ps)
     - skew (ps)
   * - SS
     - ``g_station[5].u_station_out.out_word[93]``
     - ``u_lg5/u_egress.rx_data[93]``
     - 511.4
     - 538.8
     - +27.3
   * - FF
     - ``g_config_stage[5].width_copy[11]``
     - ``u_lg5/u_egress.wide1``
     - 312.4
     - 331.8
     - +19.4

Each capture register of these pairs has only the one partner, so its offset
equals the pair's skew. The worst pair at SS leaves 2.7 ps to the bar. Its
station register is clocked 13 ps before the top's mean and its receive
register 5 ps after the mean of ``u_lg5``. The timer's setup and hold
reports of the pair agree. In the setup report the launch clock arrives at
548.19 ps (late) and the capture clock at 1439.66 ps, one period plus
498.49 ps (early)::

     3.58  548.19 ^ g_station[5].u_station_out.out_word[93]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     1.32 1439.66 ^ u_lg5/u_egress.rx_data[93]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

In the hold report the launch clock arrives at 474.64 ps (early) and the
capture clock at 579.02 ps (late)::

   474.64  474.64   clock network delay (propagated)
   579.02  579.02   clock network delay (propagated)

Midway, these give the 511.4 and 538.8 ps of the table.

Bad inputs of the port skew check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - input
     - what the check reports
   * - ``port_skew_late_partition``
     - ``tests/cases/port_skew_late_partition.sdc``, read after the top's
       SDC, which gives the top's wire into the clock pin of ``u_lg2`` 65 ps
       in place of its extracted 5.3 ps
     - the mean of ``u_lg2`` moves from 533.9 to 594.1 ps at SS, and all 359
       port registers of ``u_lg2`` and the 492 top registers facing it are
       over the bar, worst +84.7 ps at ``u_lg2/u_egress.rx_data[31]``. The
       case passes only when every register over the bar is one of
       ``u_lg2`` or a top register that faces ``u_lg2`` alone, and the worst
       pair has a register in ``u_lg2``
   * - ``port_skew_missing_spef``
     - a top SPEF that does not exist
     - missing input ``TOP_SPEF``

Each session took about 13 seconds. The check that fails when no port
register is found has no case of its own. The check was not run at the
typical corner, and the clock gates on partition pins were not held to the
bar.

Not run
-------

- The typical corner, which the targets do not time.
- Slew, capacitance and fanout, which sign-off checks at each level.
- Crosstalk. The SPEF's coupling capacitances are taken as grounded.
- Sign-off of the top on these layouts.

Layouts after the sideband fix
------------------------------

Both levels were rebuilt by ``make signoff`` from commit ``80189e7``
(``lane_group_route_4`` and ``rio_switch_route_4``), after the transmit
scheduler's sideband reset and the new choice of leaf for the SRAM clocks.
The top's netlist hashes to ``153f876acc01`` and its SPEF to
``70b36e1f324e``, the partition's netlist to ``9516699f832e`` and its SPEF to
``6c0e8196927e``. The flat timing fails in the functional mode at SS, and
the port skew fails in every session.

.. list-table:: Flat timing, ps
   :header-rows: 1

   * - class
     - func SS setup
     - func SS hold
     - func FF hold
   * - inside
     - 22.3
     - 38.2
     - 10.2
   * - partition_to_top
     - 88.9
     - 104.4
     - 45.1
   * - top_to_partition
     - 81.0
     - 170.0
     - 57.8
   * - crossbar
     - 28.8
     - 43.6
     - 16.0
   * - bridge
     - 4.4
     - 58.3
     - 19.1
   * - ports
     - -6.6 (4 endpoints)
     - 75.3
     - 27.2

The four failing endpoints are registers of the egress descriptors in
``u_lg1`` and ``u_lg4`` behind ``lane_tx_ready``. The worst path enters at
``lane_tx_ready[19]`` at the top's mean arrival (608.9 ps) plus the 330 ps
outside, and passes the top's input buffer and a hold buffer of the top
(83 ps together) before it reaches ``u_lg4``. Its capture register is clocked
at 530.6 ps, 78 ps before the top's mean::

  330.00  938.91 v input external delay
   39.70  980.54 v input2249/Y (BUFx4_ASAP7_75t_R)
   43.26 1023.80 v hold13562/Y (BUFx4_ASAP7_75t_R)
   35.80 1059.60 v u_lg4/input509/Y (BUFx6f_ASAP7_75t_R)
  ...
         1422.42   data arrival time
  530.58 1471.75   clock network delay (propagated)
           -6.63   slack (VIOLATED)

The top's sign-off passes this path on the partition's timing view. The
view's setup arc at ``lane_tx_ready`` counts from the partition's mean
arrival, and the flat timing shows the actual register, which the
partition's tree clocks early. We have not fixed it. A fix either budgets
the top's buffers on the lane inputs into the partition's input delay, or
drops the hold buffer that the top put on an input with a 0 ps minimum.

Port skew on the same layouts (ps, SS):

.. list-table::
   :header-rows: 1

   * - level
     - mean
     - min
     - max
   * - top
     - 555.5
     - 538.8
     - 566.4
   * - ``u_lg0``, ``u_lg3``
     - 562.1, 561.7
     - 556.4, 556.1
     - 578.9, 578.5
   * - ``u_lg1``, ``u_lg4``
     - 576.0, 576.1
     - 569.4, 569.5
     - 591.9, 591.9
   * - ``u_lg2``, ``u_lg5``
     - 558.9, 559.0
     - 553.3, 553.4
     - 575.8, 575.8

The worst pair launches at ``u_lg4/u_scheduler.xbar_tx_data[0]`` (572.5 ps)
and captures at ``g_station[4].u_station_in.skid_word[0]`` (538.8 ps), a skew
of -33.8 ps against the 30 ps bar, and 71 registers are over it at SS. At FF
the worst is +32.3 ps, from ``g_config_stage[1].width_copy[7]`` to
``u_lg1/u_egress.cut_group[3]``. The partitions of the middle column
(``u_lg1``, ``u_lg4``), which also hold the bridge's spine registers, are
clocked about 15 ps later than the others, and we have not traced why. On
``rio_switch_route_2`` the worst pair was +27.3 ps. This is open.

Layouts with the partition clocks aligned on the routed top
-----------------------------------------------------------

Both levels were rebuilt by ``make signoff`` from commit ``f7a35af``
(``lane_group_route_5`` and ``rio_switch_route_10``): the partition with its
supply straps clear of the SRAM pin edges, the top with the partitions'
clocks aligned over both corners and once more on the extracted routed top
(*Switch core plan*, Clock, scan and power). The top's netlist hashes to
``00dad8c339be`` and its SPEF to ``e239c4bf82c5``, the partition's netlist
to ``dfcf89a6f9d0`` and its SPEF to ``505f573545e9``. The flat timing passes
in both modes at both corners, with the figures of Results above.

The tightest path is still a ``lane_tx_ready`` input, now into ``u_lg2``. It
passes the top's input buffer and a smaller hold buffer (53 ps together),
and its capture register is clocked 99 ps before the reference register of
the input delay.

The port skew still fails, by less at SS and by more registers at FF:

.. list-table:: Port skew, ps
   :header-rows: 1

   * - corner
     - worst pair
     - registers over 30 ps
   * - SS
     - -32.2, ``u_lg1/u_scheduler.xbar_tx_data[2]`` to
       ``g_station[1].u_station_in.skid_word[2]``
     - 9
   * - FF
     - -36.1, ``u_lg1/u_scheduler.xbar_tx_data[1]`` to
       ``g_station[1].u_station_in.skid_word[1]``
     - 584

The partitions' port registers come 2 to 9 ps after the top's at SS and 16
to 25 ps after them at FF. Two things keep the bar out of reach of the
alignment:

- The partition's tree (insertion 320.4 ps at SS, 200.6 ps at FF) grows by
  1.60 times from FF to SS, the top's registers by 1.67 times, so a shift
  that centres a partition at one corner leaves it 16 ps off at the other.
- The port registers of each level spread over about 31 ps on their own,
  so a centred partition still has pairs near the bar.

A closure needs trees that scale alike at both levels and hold the port
registers tighter, or port registers of the partition clocked from a leaf
group of their own. The run records ``rio_switch_route_5`` and
``lane_group_route_5`` give the trials.

The same layouts judged against the bar of sign-off's rule (47.1 ps in
``func``, 250 ps in ``shift``) pass at both corners in both modes. The worst
pairs are those above, and no register is over the bar:

.. list-table:: Port skew against the sign-off bar, ps
   :header-rows: 1

   * - corner
     - worst pair
     - worst register's offset from its partners
     - bar
   * - SS
     - -32.2, ``u_lg1/u_scheduler.xbar_tx_data[2]`` to
       ``g_station[1].u_station_in.skid_word[2]``
     - -32.2, ``g_station[1].u_station_in.skid_word[2]``
     - 47.1
   * - FF
     - -36.1, ``u_lg1/u_scheduler.xbar_tx_data[1]`` to
       ``g_station[1].u_station_in.skid_word[1]``
     - -36.1, ``g_station[1].u_station_in.skid_word[1]``
     - 47.1

On the same layouts the late-partition case fails as it must. All 359 port
registers of ``u_lg2`` and the 492 top registers facing it are over the bar,
the worst pair is -89.5 ps (``u_lg2/u_scheduler.xbar_tx_data[2]`` to
``g_station[2].u_station_in.skid_word[2]``), and no register of another
partition, nor a top register that faces only other partitions, fails.
