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
in the release run of commit ``1876471``, the run that built
``lane_group_route_6`` and ``rio_switch_route_18``, whose report gives
``bench_xbar_latency_cycles`` 4 and ``bench_bridge_latency_cycles`` 3. The latency was simulated on the RTL only, and
no netlist of the whole core was simulated for this plan.

The crossbar figure is the one the stage count gives. The path of the
farthest pair is ``in3`` followed by ``out2``, with the two long hops
``in3`` 1 and ``out2`` 1 at 223 and 217 um a bit (below). The plan expected
about 200 um for each.

Results
-------

The figures come from ``make bus-plan`` on the build of the release run,
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean tree of
commit ``1876471``, with the scripts of that commit, on
``lane_group_route_6`` and ``rio_switch_route_18``. The inputs are listed at
the end.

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

.. list-table:: Stations of each bus
   :header-rows: 1
   :widths: 15 85

   * - bus
     - register stages in order
   * - ``in<g>``
     - ``u_lg<g>/u_scheduler``, ``g_station[g].u_station_in``, ``u_crossbar``
   * - ``out<g>``
     - ``u_crossbar``, ``g_station[g].u_station_out``, ``u_lg<g>/u_egress``
   * - ``in6``
     - ``u_maintenance``, ``u_crossbar``
   * - ``out6``
     - ``u_crossbar``, ``u_maintenance``
   * - ``south``
     - ``bridge_host_rx``, ``u_lg4/u_bridge_south``,
       ``u_lg1/u_bridge_north``, ``bridge_serdes_tx``
   * - ``north``
     - ``bridge_serdes_rx``, ``u_lg1/u_bridge_south``,
       ``u_lg4/u_bridge_north``, ``bridge_host_tx``

.. table:: Buses, ``lane_group_route_6`` with ``rio_switch_route_18`` (release run, commit ``1876471``)

   =========  ====  ==========  =============  =========  ========  ========  =======  =======
   bus        bits  a bit (um)  all bits (um)  repeaters  setup SS  setup FF  hold SS  hold FF
   =========  ====  ==========  =============  =========  ========  ========  =======  =======
   ``in0``    145   273.9       39721.8        601        53.8      470.5     116.2    44.4
   ``out0``   145   202.8       29343.5        868        189.6     552.2     104.8    42.2
   ``in1``    145   108.3       15709.4        312        26.4      461.4     113.2    46.2
   ``out1``   145   93.6        13502.5        691        206.2     545.3     90.6     36.8
   ``in2``    145   215.5       31251.5        565        40.6      461.5     108.4    41.7
   ``out2``   145   254.5       36837.5        1020       247.8     543.6     127.4    54.8
   ``in3``    145   265.0       38432.1        709        49.2      466.1     120.6    42.0
   ``out3``   145   215.0       31113.2        891        210.1     559.8     105.1    40.3
   ``in4``    145   110.2       15972.1        332        37.4      462.3     113.3    43.2
   ``out4``   145   92.5        13342.8        677        241.8     572.9     89.2     33.8
   ``in5``    145   223.9       32472.1        608        59.5      465.5     128.3    47.7
   ``out5``   145   253.3       36654.4        1022       202.8     535.0     127.7    53.7
   ``in6``    145   146.4       21222.5        405        68.3      464.3     127.8    62.0
   ``out6``   144   148.2       21336.8        296        169.3     521.8     86.0     33.9
   ``south``  136   409.2       55654.6        1567       20.1      213.9     58.5     12.7
   ``north``  136   409.3       55666.8        1566       19.0      213.5     58.3     12.7
   =========  ====  ==========  =============  =========  ========  ========  =======  =======

.. table:: Routed length of each bus by layer, all bits (um), ``lane_group_route_6`` with ``rio_switch_route_18`` (release run, commit ``1876471``)

   =========  =====  ====  =====  =====  =====  ====
   bus        M2     M3    M4     M5     M6     M7
   =========  =====  ====  =====  =====  =====  ====
   ``in0``    10124  5051  10936  3938   9424   248
   ``out0``   7739   2488  10636  1652   6513   316
   ``in1``    2856   4167  3743   2775   2047   121
   ``out1``   1934   2699  4422   2131   2045   271
   ``in2``    7137   4481  9054   2599   7722   259
   ``out2``   8551   2637  11619  2336   11227  466
   ``in3``    9331   4920  11540  2520   9614   507
   ``out3``   7062   2596  11450  2331   7378   296
   ``in4``    2577   4337  3653   2629   2620   154
   ``out4``   2501   2659  4540   2127   1330   185
   ``in5``    8392   4221  9586   4047   6006   220
   ``out5``   9259   2666  12420  1813   10230  268
   ``in6``    4755   1489  6630   1103   6975   271
   ``out6``   3636   1150  8688   1348   6182   333
   ``south``  403    1687  765    50230  25     2545
   ``north``  406    1520  765    50073  29     2875
   =========  =====  ====  =====  =====  =====  ====

.. table:: Repeater cells of each bus, ``lane_group_route_6`` with ``rio_switch_route_18`` (release run, commit ``1876471``)

   =========  =====  =====  ==========  =============  ========  ============  ====
   bus        BUFx2  BUFx3  BUFx4, x4f  BUFx5 to x16f  HB1, HB2  INVx1 to x11  all
   =========  =====  =====  ==========  =============  ========  ============  ====
   ``in0``    339    64     88          105            0         5             601
   ``out0``   411    85     350         20             0         2             868
   ``in1``    238    13     50          8              0         3             312
   ``out1``   351    21     319         0              0         0             691
   ``in2``    354    47     88          75             0         1             565
   ``out2``   489    25     383         122            0         1             1020
   ``in3``    402    115    101         83             2         6             709
   ``out3``   430    67     343         44             0         7             891
   ``in4``    246    10     52          18             1         5             332
   ``out4``   334    24     319         0              0         0             677
   ``in5``    395    31     78          79             0         25            608
   ``out5``   518    34     377         89             0         4             1022
   ``in6``    226    64     37          69             0         9             405
   ``out6``   131    38     31          73             12        11            296
   ``south``  812    189    387         16             87        76            1567
   ``north``  813    189    389         14             85        76            1566
   =========  =====  =====  ==========  =============  ========  ============  ====

Every bus meets setup and hold at both corners. The tightest setup of the
crossbar buses, 26.4 ps on ``in1``, is not a data path (see Tightest paths).
The bridge's tightest paths are those at its input ports, which carry the
470 ps budget outside the core and the top's hold buffers behind them.

The outer partitions pay for their distance. Their long hop is 166 to
223 um a bit on average, with 1.8 to 2.9 repeaters a bit, where that of
``u_lg1`` and ``u_lg4`` is 57 to 61 um with 0.2 to 0.6. The spine's
horizontal layers M2, M4 and M6 carry 74 to 87% of the outer buses' wire.
90% of the bridge's wire lies on M5, most of it on the partitions' M5 band,
and the spine hop between the partitions runs on M5 and M7. The buffers of
``out<g>`` are mostly those of the partition's receive hop, its input
buffers and hold repair, 599 for the bus's 139 read bits.

The cells are the kit's ``BUFx*``, ``HB1xp67``, ``HB2xp67`` and ``INVx*``
buffers and inverters, in both RVT and LVT. ``build/bus/summary.txt`` lists them by name for every bus.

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

.. table:: Hops at the top level, ``lane_group_route_6`` with ``rio_switch_route_18`` (release run, commit ``1876471``)

   =========  =====  ====  =========  ============  =======  =========  ================  ========  ========  =======  =======
   bus        hop    bits  mean (um)  longest (um)  buffers  inverters  output inverters  setup SS  setup FF  hold SS  hold FF
   =========  =====  ====  =========  ============  =======  =========  ================  ========  ========  =======  =======
   ``in0``    1      145   218.9      337.6         311      4          0                 128.6     506.5     207.7    90.4
   ``in0``    2      145   34.3       119.2         6        1          144               53.8      470.5     116.2    44.4
   ``in0``    ready  1     615.0      615.0         13       9          1                 181.6     505.9     347.3    185.0
   ``out0``   1      145   166.5      318.5         266      1          2                 308.4     605.6     104.8    42.2
   ``out0``   2      145   24.9       74.5          1        1          144               413.6     667.3     177.7    71.0
   ``out0``   ready  1     420.0      420.0         5        2          0                 189.6     552.2     154.1    56.8
   ``in1``    1      145   59.9       149.3         25       0          0                 320.9     626.3     125.7    47.7
   ``in1``    2      145   27.6       98.1          5        3          142               26.4      461.4     113.2    46.2
   ``in1``    ready  1     598.5      598.5         11       1          1                 285.8     603.7     263.8    117.1
   ``out1``   1      145   58.7       129.4         92       0          4                 491.9     711.4     90.6     36.8
   ``out1``   2      145   23.6       69.0          0        0          145               414.0     676.3     179.3    63.7
   ``out1``   ready  1     397.8      397.8         6        2          0                 206.2     545.3     161.4    74.8
   ``in2``    1      145   173.7      291.4         280      0          0                 152.6     512.9     154.3    60.4
   ``in2``    2      145   21.0       88.7          5        1          144               40.6      461.5     108.4    41.7
   ``in2``    ready  1     681.0      681.0         13       2          1                 192.5     547.9     335.0    150.7
   ``out2``   1      145   216.9      397.8         420      1          5                 247.8     543.6     127.4    54.8
   ``out2``   2      145   26.2       59.5          0        0          145               465.0     690.7     161.5    64.2
   ``out2``   ready  1     27.8       27.8          0        1          0                 252.9     576.3     173.4    70.6
   ``in3``    1      145   222.6      339.5         415      0          0                 80.2      498.1     166.1    61.9
   ``in3``    2      145   21.7       111.2         9        6          142               49.2      466.1     120.6    42.0
   ``in3``    ready  1     718.8      718.8         15       2          1                 118.2     519.5     387.6    181.1
   ``out3``   1      145   174.6      323.5         285      7          0                 299.5     602.6     105.1    40.3
   ``out3``   2      145   29.1       75.3          0        0          145               396.6     653.2     163.0    68.5
   ``out3``   ready  1     430.4      430.4         8        2          0                 210.1     559.8     180.1    66.9
   ``in4``    1      145   60.9       148.0         37       0          0                 369.3     642.9     121.6    45.7
   ``in4``    2      145   28.5       158.2         11       5          142               37.4      462.3     113.3    43.2
   ``in4``    ready  1     587.1      587.1         11       2          1                 291.8     606.1     265.8    115.5
   ``out4``   1      145   56.8       115.8         78       0          3                 511.0     713.4     89.2     33.8
   ``out4``   2      145   24.3       102.8         0        0          145               377.4     665.2     179.7    66.0
   ``out4``   ready  1     12.5       12.5          0        1          0                 241.8     572.9     165.7    72.7
   ``in5``    1      145   169.9      288.7         274      0          0                 153.4     513.9     137.9    51.9
   ``in5``    2      145   33.2       141.6         30       25         120               59.5      465.5     128.3    47.7
   ``in5``    ready  1     666.2      666.2         12       1          1                 214.2     540.4     326.8    158.7
   ``out5``   1      145   216.4      397.7         419      4          1                 202.8     535.0     127.7    53.7
   ``out5``   2      145   25.5       82.5          0        0          145               425.9     681.3     163.3    64.9
   ``out5``   ready  1     26.0       26.0          0        1          0                 228.6     538.3     160.4    64.7
   ``in6``    1      145   146.4      278.7         396      9          4                 68.3      464.3     127.8    62.0
   ``out6``   1      144   148.2      305.4         285      11         130               169.3     521.8     86.0     33.9
   ``south``  1      136   4.8        5.7           226      0          0                 20.1      240.9     58.5     12.7
   ``south``  2      136   56.3       57.7          61       0          0                 357.4     643.4     244.3    106.2
   ``south``  3      136   4.7        5.8           136      0          0                 23.8      213.9     152.6    65.6
   ``north``  1      136   4.8        5.8           225      0          0                 19.0      241.4     58.3     12.7
   ``north``  2      136   56.4       57.7          61       0          0                 352.3     642.1     243.4    106.1
   ``north``  3      136   4.7        5.7           136      0          0                 35.1      213.5     164.2    65.7
   =========  =====  ====  =========  ============  =======  =========  ================  ========  ========  =======  =======

The kit's scan flops have an inverted output only, and an inverter on a
register's own output net restores the polarity. Such inverters are counted
apart and not as repeaters (column output inverters): 120 to 145 on hop 2
of every station bus and 130 on ``out6``. ``out6`` has 144 bits, because synthesis removed
``u_crossbar.out_word[993]``, the detour flag of output 6, which the
maintenance unit never reads.

Bridge through the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most of the bridge's wire lies inside ``u_lg4`` and ``u_lg1``, on the M5
band that the partition's floorplan keeps for it. One partition layout
serves every instance, so its figures hold for both. Each cycle of a
direction spans the wire below, with hop 2 of the top in the middle.

.. list-table:: Bridge wire of a bit, south direction, ``lane_group_route_6`` with ``rio_switch_route_18`` (release run, commit ``1876471``)
   :header-rows: 1
   :widths: 34 22 22 22

   * - cycle
     - inside the partitions (um)
     - at the top (um)
     - in all (um)
   * - launch to the first partition's register
     - 143.1
     - 4.8
     - 147.9
   * - first partition's register to the second's
     - 28.1 + 25.4
     - 56.3
     - 109.8
   * - second partition's register to capture
     - 146.8
     - 4.7
     - 151.5

The south direction enters ``u_lg4`` at ``bridge_outer_in`` and leaves
``u_lg1`` at ``bridge_outer_out``. The north direction enters ``u_lg1`` and
leaves ``u_lg4`` through the same partition hops, and its top hops are 4.8,
56.4 and 4.7 um.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

The partition's own ends of the buses are measured the same way in its
routed layout.

.. list-table:: Hops inside ``lane_group``, ``lane_group_route_6`` (release run, commit ``1876471``)
   :header-rows: 1
   :widths: 30 10 10 26 8 8 8

   * - hop
     - mean (um)
     - longest (um)
     - layers, all bits (um)
     - buffers
     - inverters
     - output inverters
   * - output port register ``u_scheduler.xbar_tx_*`` to the pins
     - 20.8
     - 57.8
     - M2 360, M3 1197, M4 400, M5 1001, M6 58
     - 279
     - 0
     - 145
   * - ``xbar_rx`` pins to the input port register ``u_egress.rx_*``
     - 11.4
     - 33.9
     - M2 354, M3 741, M4 182, M5 305
     - 599
     - 0
     - 0
   * - ``bridge_outer_in`` to ``u_bridge_south``
     - 143.1
     - 192.1
     - M2 71, M3 25, M4 188, M5 19175, M6 0
     - 218
     - 76
     - 0
   * - ``u_bridge_south`` to ``bridge_spine_out``
     - 28.1
     - 135.9
     - M2 58, M3 33, M4 165, M5 3558, M6 1
     - 136
     - 0
     - 136
   * - ``bridge_spine_in`` to ``u_bridge_north``
     - 25.4
     - 42.5
     - M2 161, M3 29, M4 145, M5 3126, M6 1
     - 578
     - 0
     - 0
   * - ``u_bridge_north`` to ``bridge_outer_out``
     - 146.8
     - 169.9
     - M2 58, M3 39, M4 206, M5 19663, M6 0
     - 136
     - 0
     - 136

Six sideband inputs (``xbar_rx_side[1]`` to ``[3]`` and ``[9]`` to ``[11]``)
are read by nothing inside the partition and have no wire there, so the
``xbar_rx`` row counts 139 bits.

Tightest paths
~~~~~~~~~~~~~~

.. list-table:: Tightest hops, ``lane_group_route_6`` with ``rio_switch_route_18`` (release run, commit ``1876471``)
   :header-rows: 1
   :widths: 10 10 10 35 35

   * - hop
     - check
     - slack (ps)
     - from
     - to
   * - ``north`` 1
     - SS setup
     - 19.0
     - ``bridge_serdes_rx[16]``
     - ``u_lg1/u_bridge_south.data_out[16]``
   * - ``south`` 1
     - SS setup
     - 20.1
     - ``bridge_host_rx[3]``
     - ``u_lg4/u_bridge_south.data_out[3]``
   * - ``south`` 3
     - SS setup
     - 23.8
     - ``u_lg1/u_bridge_north.data_out[76]``
     - ``bridge_serdes_tx[76]``
   * - ``in1`` 2
     - SS setup
     - 26.4
     - ``g_station[1].u_station_in.out_word[139]``
     - ``u_crossbar.out_word[680]``
   * - ``in3`` 1
     - SS setup
     - 80.2
     - ``u_lg3/u_scheduler.xbar_tx_data[106]``
     - ``g_station[3].u_station_in.out_word[106]``
   * - ``south`` 1, ``north`` 1
     - FF hold
     - 12.7
     - ``bridge_host_rx[91]``, ``bridge_serdes_rx[91]``
     - ``u_lg4/u_bridge_south.data_out[91]``,
       ``u_lg1/u_bridge_south.data_out[91]``
   * - ``out4`` 1
     - FF hold
     - 33.8
     - ``u_crossbar.out_word[708]``
     - ``g_station[4].u_station_out.skid_word[132]``

The tightest setup of the crossbar starts at a sideband bit of input
station 1 (bit 139, part of the destination port), which the head decode and
the allocator of an output turn into the select of a crossbar output
register. The path crosses no long wire, and the *Flat timing* crossbar
class reports the same path. Of the long hops into an input station,
``in3`` 1 is the tightest at 80.2 ps. At FF the tightest setup is 213.5 ps
(``north`` 3), and the tightest hold at SS is 58.3 ps (``north`` 1).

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

Inputs
------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 12 digits
   * - ``rio_switch/final.def``
     - ``fe1170c88969``
   * - ``lane_group/final.def``
     - ``9fdf69c2ed26``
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

These are the netlists, SPEFs and SDC of *Flat timing*, and its bridge class
agrees with the figures here (19.0 ps setup at SS, 213.5 ps at FF). No bus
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
