Bus plan
========

Every crossbar bus of ``rio_switch`` is 144 bits wide (128 data and 16
sideband bits) with a valid forward and a ready back. Between two register
stages a bus is wire and repeaters only, apart from the 7:1 select in front
of the crossbar output register. Each partition sends its
bus from its output port register at the spine edge to its input station,
which stands with the crossbar in the 144 bit columns at the centre of the
spine. A word is registered again in the crossbar output register, then in
the output station in front of the destination partition, and last in that
partition's input port register. The maintenance unit is crossbar port 6 and
joins the crossbar without stations, because it stands beside the columns.

The host bridge bus is 136 bits wide in each direction and runs straight
through the middle column. Each direction is registered once in ``u_lg4``
and once in ``u_lg1``. It runs mostly on M5 inside the partitions and on M5,
M7 and M3 across the spine between them.

Register stages
---------------

In the names below ``g`` is a partition (0 to 5) and ``o`` a crossbar output.
Bus ``in<g>`` runs from partition ``u_lg<g>`` to the crossbar and ``out<g>``
from the crossbar to ``u_lg<g>``. Bit ``b`` of crossbar output ``o`` is bit
``144 o + b`` of ``u_crossbar.out_word``.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - bus
     - stages in order
     - where
   * - ``in<g>``
     - output port register ``u_lg<g>/u_scheduler.xbar_tx_*``, input station
       ``g_station[g].u_station_in``, crossbar output register of the
       destination
     - spine edge, spine centre, spine centre
   * - ``out<g>``
     - crossbar output register ``u_crossbar.out_word`` of output ``g``,
       output station ``g_station[g].u_station_out``, input port register
       ``u_lg<g>/u_egress.rx_*``
     - spine centre, in front of ``u_lg<g>``, spine edge
   * - ``in6``
     - ``u_maintenance.out_word``, crossbar output register of the
       destination
     - east of the columns, spine centre
   * - ``out6``
     - crossbar output register of output 6, the unit's packet store and
       header registers
     - spine centre, east of the columns
   * - ``south`` (host to SerDes)
     - launch outside, ``u_lg4/u_bridge_south``, ``u_lg1/u_bridge_north``,
       capture outside
     - north edge, ``u_lg4`` and ``u_lg1`` about 50 um from their spine
       edges, south edge
   * - ``north`` (SerDes to host)
     - launch outside, ``u_lg1/u_bridge_south``, ``u_lg4/u_bridge_north``,
       capture outside
     - the mirror of ``south``

The stations stand where the floorplan puts them. By the mean place of their
registers' output pins in the routed top, every input station and every
crossbar output register is centred on x = 267 um, the middle of the 144 bit
columns. The input stations of the south row lie at y = 176 to 188 um and
those of the north row at 210 to 222 um, with the crossbar output registers
between them at 190 to 207 um. The output stations of the outer partitions
sit at x = 111 um in the west column and 464 to 465 um in the east, and
those of ``u_lg1`` and ``u_lg4`` at x = 277 um, next to the columns. The
maintenance unit's output register lies at x = 384 um. Both bridge
directions cross the spine at x = 205 um, from y = 170.8 to 226.9 um.

Latency
-------

The testbench measures both latencies in its ``latency`` run, one packet at
a time with no contention. Every pair of partitions takes the same 20 cycles
from lane to lane, and the crossbar's share of it is the figure below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - path
     - bench figure
     - measured
     - limit
   * - farthest pair, ``u_lg3`` output port register to ``u_lg2`` input
       port register
     - ``bench_xbar_latency_cycles``
     - 4 cycles
     - 4 cycles
   * - bridge bus, launch to capture, each direction
     - ``bench_bridge_latency_cycles``
     - 3 cycles
     - 4 cycles

Both are bench figures. They come from the bench check of the top's sign-off
in the ``make signoff`` run of commit ``f7a35af``, the run that built the
layouts below, whose ``latency`` run printed ``FIGURE xbar_latency_cycles 4``
and ``FIGURE bridge_latency_cycles 3`` and ended with ``BENCH PASS``. The RTL
is the same at later commits. The latency was simulated on the RTL only, and
no netlist of the whole core was simulated for this plan.

The crossbar figure is the one the stage count gives. The path of the
farthest pair is ``in3`` followed by ``out2``, with the two long hops
``in3`` 1 and ``out2`` 1 at 223 and 213 um a bit (below). The plan expected
about 200 um for each.

Results
-------

The figures come from ``make bus-plan`` with the scripts of commit
``15899ee`` on the layouts that ``make signoff`` built from commit
``f7a35af``, ``lane_group_route_5`` and ``rio_switch_route_10``, read in place
from that run's build folder. The inputs are listed at the end.

Each bus is taken from register to register. Its wire counts the hops at the
top and the partition's own ends between its port registers and its pins,
which are the transmit hop for ``in<g>``, the receive hop for ``out<g>`` and
the four feedthrough hops, two in each partition, for the bridge. The wire of
a bit is the sum of the hops' mean routed length of a bit, and the wire of
all bits is the routed length of the whole bus. Repeaters are the buffers and
inverters on those hops, the inverters at a register's own output left out.
The slack is the worst of every hop of the bus at the top and of its ready,
flat across both levels in the functional mode. Those paths run through the
partition's ends as well. All figures are in ps and um.

.. table:: Buses

   =========  ====  ==========  =============  =========  ========  ========  =======  =======
   bus        bits  a bit (um)  all bits (um)  repeaters  setup SS  setup FF  hold SS  hold FF
   =========  ====  ==========  =============  =========  ========  ========  =======  =======
   ``in0``    145   273.6       39666.7        491        44.8      444.8     83.2     26.0
   ``out0``   145   208.8       30202.0        890        203.5     549.7     114.2    42.0
   ``in1``    145   107.6       15605.3        204        47.2      448.8     90.9     43.0
   ``out1``   145   92.4        13324.3        719        193.8     522.0     79.2     23.5
   ``in2``    145   212.3       30779.4        425        43.1      452.6     100.8    42.2
   ``out2``   145   252.7       36560.2        1056       177.3     519.2     108.3    37.6
   ``in3``    145   262.0       37985.5        580        41.4      450.8     102.0    37.1
   ``out3``   145   211.8       30638.7        893        136.7     508.7     120.1    44.0
   ``in4``    145   108.2       15690.5        246        57.0      455.8     87.2     38.8
   ``out4``   145   93.7        13516.5        716        125.0     489.0     84.4     31.7
   ``in5``    145   222.3       32227.1        466        50.4      455.6     104.7    34.0
   ``out5``   145   250.3       36213.9        1031       191.5     545.0     104.3    36.9
   ``in6``    145   153.1       22204.0        384        60.6      460.0     108.0    47.9
   ``out6``   144   148.6       21398.7        370        130.4     518.8     85.9     30.4
   ``south``  136   426.8       58047.3        1830       23.1      212.8     99.8     37.4
   ``north``  136   427.1       58080.7        1838       24.9      214.9     100.8    36.4
   =========  ====  ==========  =============  =========  ========  ========  =======  =======

.. table:: Routed length of each bus by layer, all bits (um)

   =========  =====  =====  =====  =====  ====  ====
   bus        M2     M3     M4     M5     M6    M7
   =========  =====  =====  =====  =====  ====  ====
   ``in0``    10443  4881   10887  3743   9425  288
   ``out0``   6550   2576   11195  1791   7878  213
   ``in1``    3338   3655   3610   2800   2057  145
   ``out1``   2333   2743   4514   1913   1640  180
   ``in2``    7157   4165   9178   2406   7660  213
   ``out2``   9970   2864   11037  2291   9988  410
   ``in3``    10530  4516   11765  2503   8297  375
   ``out3``   6431   2613   10588  2241   8314  450
   ``in4``    2642   3957   3828   2572   2563  129
   ``out4``   2265   2632   4240   2123   2009  247
   ``in5``    7177   4144   9648   3810   7188  259
   ``out5``   9796   2598   11797  1949   9807  268
   ``in6``    5906   1719   8052   944    5430  152
   ``out6``   3368   1379   8248   1272   6828  304
   ``south``  914    15527  1330   37028  1382  1867
   ``north``  927    15339  1331   37090  1383  2011
   =========  =====  =====  =====  =====  ====  ====

.. table:: Repeater cells of each bus

   =========  =====  =====  =====  ============  =========
   bus        BUFx2  BUFx3  BUFx4  BUFx5 to x16  inverters
   =========  =====  =====  =====  ============  =========
   ``in0``    281    111    50     48            1
   ``out0``   486    75     278    47            4
   ``in1``    158    22     6      7             11
   ``out1``   427    26     266    0             0
   ``in2``    252    50     52     64            7
   ``out2``   595    62     312    86            1
   ``in3``    329    129    61     58            3
   ``out3``   499    49     292    52            1
   ``in4``    184    24     13     12            13
   ``out4``   420    25     271    0             0
   ``in5``    305    38     37     71            15
   ``out5``   566    63     321    80            1
   ``in6``    180    107    38     46            13
   ``out6``   169    41     74     67            19
   ``south``  991    194    571    22            52
   ``north``  989    197    581    19            52
   =========  =====  =====  =====  ============  =========

Every bus meets setup and hold at both corners. The tightest setup of the
crossbar buses, 41.4 ps on ``in3``, is not a data path (see Tightest paths).
The bridge's tightest paths are those at its input ports, which carry the
470 ps budget outside the core and the top's hold buffers behind them.

The outer partitions pay for their distance. Their long hop is 169 to
223 um a bit on average, with 1.9 to 3.1 repeaters a bit, where that of
``u_lg1`` and ``u_lg4`` is 56 to 63 um with 0.2 to 0.7. The spine's
horizontal layers M2, M4 and M6 carry 74 to 87% of the outer buses' wire.
Most of the bridge's wire lies on M5 and M3 inside the partitions, and the
spine hop between them runs on M5, M7 and M3. The buffers of ``out<g>`` are
mostly those of the partition's receive hop, its input buffers and hold
repair, 611 for the bus's 139 read bits.

The cells are the kit's ``BUFx*`` and ``INVx*`` buffers and inverters, in
both RVT and LVT. ``build/bus/summary.txt`` lists them by name for every bus.

Hops
~~~~

A hop runs from the output pins of one stage to the next stage. Hop 1 of
``in<g>`` runs from the partition's pins to the input station, and hop 2
from the input station to the crossbar's 7:1 selects in the bit columns.
Hop 1 of ``out<g>`` runs from the crossbar output register to the output
station, and hop 2 from the station to the partition's pins. The bridge has
three hops at the top: from the input port to the first partition, across
the spine, and from the second partition to the output port.

The ready of each station hop runs from a register to a register as well.
The input station's ``in_ready`` flop drives the partition's
``xbar_tx_ready`` pin and the station's own load enables, and the
partition's ``xbar_rx_ready`` flop drives the output station's control and
its six slice enables. Its length is that of the whole tree up to the first
logic cells, so it includes those enables. For ``out2``, ``out4`` and
``out5`` the first logic cell stands at the partition's pin, and the tree is
short.

.. table:: Hops at the top level

   ===============  =====  ====  =========  ============  =======  =========  ========  ========  =======  =======
   bus              hop    bits  mean (um)  longest (um)  buffers  inverters  setup SS  setup FF  hold SS  hold FF
   ===============  =====  ====  =========  ============  =======  =========  ========  ========  =======  =======
   ``in0``          1      145   220.2      339.2         322      1          114.0     461.6     192.1    106.5
   ``in0``          2      145   35.5       351.0         23       0          44.8      444.8     83.2     26.0
   ``in0``          ready  1     696.2      696.2         13       1          100.6     491.2     406.6    193.8
   ``out0``         1      145   168.9      326.6         275      4          260.5     549.7     114.2    42.0
   ``out0``         2      145   27.5       76.8          0        0          425.3     689.0     180.0    56.8
   ``out0``         ready  1     401.2      401.2         6        2          203.5     552.1     221.7    104.7
   ``in1``          1      145   61.8       154.4         32       0          336.6     593.1     90.9     50.7
   ``in1``          2      145   27.9       112.4         16       11         47.2      448.8     119.4    43.0
   ``in1``          ready  1     493.1      493.1         11       1          219.0     592.3     324.4    120.6
   ``out1``         1      145   56.4       123.3         108      0          466.1     696.5     79.2     23.5
   ``out1``         2      145   23.7       69.1          0        0          394.1     679.1     196.8    62.1
   ``out1``         ready  1     395.0      395.0         5        3          193.8     522.0     193.5    93.2
   ``in2``          1      145   173.5      283.7         266      5          171.2     529.1     122.0    67.9
   ``in2``          2      145   20.9       88.8          7        2          43.1      452.6     100.8    42.2
   ``in2``          ready  1     658.6      658.6         13       8          104.1     519.6     400.1    169.8
   ``out2``         1      145   213.2      329.1         444      1          177.3     519.2     108.3    37.6
   ``out2``         2      145   27.1       63.2          0        0          448.1     703.0     179.7    57.3
   ``out2``         ready  1     28.1       28.1          0        1          256.7     570.9     164.8    85.0
   ``in3``          1      145   223.1      333.8         426      0          117.5     496.8     201.9    109.5
   ``in3``          2      145   21.0       132.2         6        3          41.4      450.8     102.0    37.1
   ``in3``          ready  1     876.4      876.4         16       3          171.6     523.3     376.2    181.6
   ``out3``         1      145   169.7      304.4         281      1          265.6     584.0     120.1    44.0
   ``out3``         2      145   29.8       72.9          0        0          439.8     696.6     181.7    61.2
   ``out3``         ready  1     411.0      411.0         7        3          136.7     508.7     178.8    81.4
   ``in4``          1      145   62.6       159.0         47       0          390.7     632.3     87.2     48.3
   ``in4``          2      145   27.7       95.6          41       13         57.0      455.8     110.0    38.8
   ``in4``          ready  1     553.9      553.9         13       2          65.6      506.3     420.6    171.6
   ``out4``         1      145   55.6       111.7         105      0          449.9     685.4     84.4     31.7
   ``out4``         2      145   25.8       75.1          0        0          392.8     681.0     194.6    63.4
   ``out4``         ready  1     38.0       38.0          0        1          125.0     489.0     164.1    86.4
   ``in5``          1      145   171.5      300.3         271      2          133.0     488.6     114.5    63.8
   ``in5``          2      145   32.8       98.1          35       13         50.4      455.6     104.7    34.0
   ``in5``          ready  1     572.9      572.9         12       5          119.6     508.4     386.7    174.1
   ``out5``         1      145   212.3      372.3         418      0          191.5     559.3     104.3    36.9
   ``out5``         2      145   25.5       87.9          1        1          432.1     700.0     180.5    56.2
   ``out5``         ready  1     31.7       31.7          0        1          216.0     545.0     163.9    83.1
   ``in6``          1      145   153.1      273.5         371      13         60.6      460.0     108.0    47.9
   ``out6``         1      144   148.6      312.4         351      19         130.4     518.8     85.9     30.4
   ``south``        1      136   5.9        9.2           422      0          23.1      234.2     99.8     37.4
   ``south``        2      136   56.3       57.6          105      0          290.1     613.4     262.4    105.6
   ``south``        3      136   4.8        5.4           136      0          40.8      212.8     147.6    68.6
   ``north``        1      136   6.1        9.5           430      0          24.9      234.5     100.8    36.4
   ``north``        2      136   56.3       58.3          105      0          284.3     608.3     278.4    115.4
   ``north``        3      136   4.8        5.5           136      0          43.6      214.9     144.4    66.2
   ===============  =====  ====  =========  ============  =======  =========  ========  ========  =======  =======

The kit's scan flops have an inverted output only, and an inverter on a
register's own output net restores the polarity. Such inverters are counted
apart and not as repeaters: 132 to 145 on hop 2 of every station bus and 119
on ``out6``. ``out6`` has 144 bits, because synthesis removed
``u_crossbar.out_word[993]``, the detour flag of output 6, which the
maintenance unit never reads.

Bridge through the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most of the bridge's wire lies inside ``u_lg4`` and ``u_lg1``, on the M5
band that the partition's floorplan keeps for it. One partition layout
serves every instance, so its figures hold for both. Each cycle of a
direction spans the wire below, with hop 2 of the top in the middle.

.. list-table:: Bridge wire of a bit, south direction
   :header-rows: 1
   :widths: 34 22 22 22

   * - cycle
     - inside the partitions (um)
     - at the top (um)
     - in all (um)
   * - launch to the first partition's register
     - 124.8
     - 5.9
     - 130.7
   * - first partition's register to the second's
     - 55.2 + 50.0
     - 56.3
     - 161.5
   * - second partition's register to capture
     - 129.8
     - 4.8
     - 134.6

The south direction enters ``u_lg4`` at ``bridge_outer_in`` and leaves
``u_lg1`` at ``bridge_outer_out``. The north direction enters ``u_lg1`` and
leaves ``u_lg4`` through the same partition hops, and its top hops are 6.1,
56.3 and 4.8 um.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

The partition's own ends of the buses are measured the same way in its
routed layout.

.. list-table:: Hops inside ``lane_group``
   :header-rows: 1
   :widths: 34 11 11 24 10 10

   * - hop
     - mean (um)
     - longest (um)
     - layers, all bits (um)
     - buffers
     - inverters
   * - output port register ``u_scheduler.xbar_tx_*`` to the pins
     - 17.9
     - 61.6
     - M2 452, M3 929, M4 364, M5 805, M6 42
     - 145
     - 0
   * - ``xbar_rx`` pins to the input port register ``u_egress.rx_*``
     - 12.4
     - 48.5
     - M2 370, M3 737, M4 287, M5 328
     - 611
     - 0
   * - ``bridge_outer_in`` to ``u_bridge_south``
     - 124.8
     - 174.2
     - M2 169, M3 4592, M4 563, M5 10961, M6 688
     - 242
     - 52
   * - ``u_bridge_south`` to ``bridge_spine_out``
     - 55.2
     - 108.4
     - M2 173, M3 2640, M4 151, M5 4499, M6 49
     - 136
     - 0
   * - ``bridge_spine_in`` to ``u_bridge_north``
     - 50.0
     - 82.2
     - M2 247, M3 1937, M4 132, M5 4430, M6 52
     - 601
     - 0
   * - ``u_bridge_north`` to ``bridge_outer_out``
     - 129.8
     - 224.2
     - M2 180, M3 4312, M4 394, M5 12193, M6 573
     - 136
     - 0

Six sideband inputs (``xbar_rx_side[1]`` to ``[3]`` and ``[9]`` to ``[11]``)
are read by nothing inside the partition and have no wire there, so the
``xbar_rx`` row counts 139 bits.

Tightest paths
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 35 35

   * - hop
     - check
     - slack (ps)
     - from
     - to
   * - ``south`` 1
     - SS setup
     - 23.1
     - ``bridge_host_rx[107]``
     - ``u_lg4/u_bridge_south.data_out[107]``
   * - ``in3`` 2
     - SS setup
     - 41.4
     - ``g_station[3].u_station_in.out_word[139]``
     - ``g_station[4].u_station_in.out_word[58]``
   * - ``in0`` 1
     - SS setup
     - 114.0
     - ``u_lg0/u_scheduler.xbar_tx_data[125]``
     - ``g_station[0].u_station_in.out_word[125]``
   * - ``south`` 3
     - SS setup
     - 40.8
     - ``u_lg1/u_bridge_north.data_out[123]``
     - ``bridge_serdes_tx[123]``
   * - ``out1`` 1
     - FF hold
     - 23.5
     - ``u_crossbar.out_word[166]``
     - ``g_station[1].u_station_out.skid_word[22]``
   * - ``in0`` 2
     - FF hold
     - 26.0
     - ``g_station[0].u_station_in.out_word[57]``
     - ``u_crossbar.out_word[921]``

The tightest setup of the crossbar starts at a sideband bit of input
station 3 (bit 139, part of the destination port), which the head decode and
the allocator of an output turn into the select and into the ready of input
station 4. That ready steers the load of station 4's output register, and
the path crosses no long wire. The crossbar class of *Flat timing* reports
38.4 ps on the same kind of path from station 4 into its own load, which the
bus report leaves out as a loop of the source stage. Of the long hops into an input station, ``in0`` 1 is the tightest
at 114.0 ps. At FF the tightest setup is 212.8 ps (``south`` 3), and the
tightest hold at SS is 79.2 ps (``out1`` 1).

How the figures are made
------------------------

``scripts/bus_report.tcl`` runs in passes, which ``make bus-plan`` calls in
order:

- Geometry, once for each level, in OpenROAD on the routed DEF. Each bit of
  a hop is followed from the net on its source pin (a register's output, a
  partition pin or a port) through buffers and inverters to every other
  cell, pin or port. The routed length of every net on the way is summed by
  layer from the DEF's wires, and every repeater is counted by its cell. A
  branch that ends only at scan inputs or at ``scan_out`` is left out,
  because the last register of a chain drives ``scan_out`` through buffers
  to the west edge. Where the next stage is a pin or port, bit ``i`` must
  reach bit ``i`` of it, and a bit that does not fails the pass.
- Timing, once at SS and once at FF, in the layout tool. Both levels are
  linked from their routed netlists and read with their SPEFs, the
  partition's under each instance, as in *Flat timing*. At each corner the
  worst setup and the worst hold path through the first net of every bit of
  a hop are taken, leaving out the source stage's own loops (the hold mux of
  an enabled register, its own handshake) and the scan paths.
- Table, which writes one row a hop and one a bus, each bus's length by
  layer and its repeater cells by size.

A missing DEF, netlist, SPEF or register, a bit that reaches nothing, a hop
without a timed path at either corner, or parasitics missing on more than
1% of the nets stop the target with an error. The target never builds a
level.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - target
     - what it does
   * - ``make bus-plan``
     - all passes, logs and tables in ``build/bus/``, the summary with the
       inputs' SHA-256 in ``build/bus/summary.txt``
   * - ``BUS_FROM=FOLDER``
     - measures the routed levels of another build folder (default
       ``build``)

The whole target took about 30 seconds.

Inputs
------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 12 digits
   * - ``rio_switch/final.def``
     - ``ce2a86765787``
   * - ``lane_group/final.def``
     - ``97cb6cbf98ee``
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

These are the netlists, SPEFs and SDC of *Flat timing*, and its bridge class
agrees with the figures here (23.1 ps setup at SS, 212.8 ps at FF). No bus
path starts or ends
at an SRAM, so no figure here rests on the SRAMs' typical view.

Not measured
------------

- The shift mode and the typical corner.
- Crosstalk. The SPEF's coupling capacitances are taken as grounded.
- Slew, capacitance and fanout on the bus nets, which sign-off checks at each
  level.
- The select logic of the crossbar and the wires behind it to the crossbar
  output register, which lie inside the bit columns. Hop 2 of ``in<g>`` ends
  at the selects.
- The wire of a bus register's own net to the scan input of the next flop
  in its chain, which cannot be told apart from the bus wire on the same
  net and is counted in it.
- The crossbar's ready to the input stations, which is combinational inside
  the crossbar. Its paths show in hop 2 of ``in<g>``.
- The configuration stages (``g_config_stage``) and their ``cfg_`` hops,
  which carry no bus.
- Latency in a netlist simulation. The bench figures come from the RTL.
