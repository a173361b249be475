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
and once in ``u_lg1``, in registers that stand at the partition's outer edge
under their pins. It runs mostly on M5 inside the partitions and on M5, M7
and M3 across the spine between them.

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
     - north edge, ``u_lg4`` and ``u_lg1`` within about 6 um of their outer
       edges, south edge
   * - ``north`` (SerDes to host)
     - launch outside, ``u_lg1/u_bridge_south``, ``u_lg4/u_bridge_north``,
       capture outside
     - the mirror of ``south``

The stations stand where the floorplan puts them. By the mean place of their
registers' output pins in the routed top of release 1.1
(``rio_switch_route_24`` with ``lane_group_route_14``), every input station
and every crossbar output register lies at x = 265 to 267 um, in the middle
of the 144 bit columns. The input stations of the south row lie at y = 176 to
188 um and those of the north row at 210 to 222 um, with the crossbar output
registers between them at 190 to 207 um. The output stations of the outer
partitions sit at x = 111 um in the west column and 464 to 465 um in the
east, and those of ``u_lg1`` and ``u_lg4`` at x = 275 to 276 um, next to the
columns. The maintenance unit's output register lies at x = 382 um. Both
bridge directions cross the spine at x = 205 um, from y = 170.8 to
226.9 um. In the partition the bridge registers' output pins lie 3.2 um
(``u_bridge_south``) and 6.3 um (``u_bridge_north``) from the outer edge on
average. These places were not measured on the layouts of release 1.2.3.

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
     - ``xbar_latency_cycles``
     - 4 cycles
     - 4 cycles
   * - bridge bus, launch to capture, each direction
     - ``bridge_latency_cycles``
     - 3 cycles
     - 4 cycles

Both are bench figures. They come from the ``latency`` run of the bench
check in the partition's sign-off on ``lane_group_route_37`` (commit
``a49fe8b``), whose log gives ``FIGURE xbar_latency_cycles 4`` and
``FIGURE bridge_latency_cycles 3``, as the release run of commit
``1876471`` did. The gate-level runs of the same sign-off, with the
partition's routed netlist in all six places of the RTL top, give the same
two figures. No netlist of the whole core was simulated for this plan.

The crossbar figure is the one the stage count gives. The path of the
farthest pair is ``in3`` followed by ``out2``, with the two long hops
``in3`` 1 and ``out2`` 1 at 218 and 213 um a bit on the layouts of release
1.2.3 (below). The plan expected about 200 um for each.

Results of release 1.2.3
------------------------

``make bus-plan`` on ``lane_group_route_37`` with ``rio_switch_route_36``,
the layouts of release 1.2.3, gives the figures below, measured as
described under *Results* for release 1.1. Both layouts were built and
judged by one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of commit ``a49fe8b``. The stations and the stages are those of
the table above, and the bus stations' skid and output words load through
clock gates. The netlists, SPEFs and SDC are those of *Flat timing*, and the
routed DEFs are ``rio_switch/final.def`` (SHA-256 ``51a5e37cd48a``) and
``lane_group/final.def`` (``a30fe53eaf8c``).

.. table:: Buses, ``lane_group_route_37`` with ``rio_switch_route_36`` (commit ``a49fe8b``)

   =========  ====  ==========  =============  =========  ========  ========  =======  =======
   bus        bits  a bit (um)  all bits (um)  repeaters  setup SS  setup FF  hold SS  hold FF
   =========  ====  ==========  =============  =========  ========  ========  =======  =======
   ``in0``    145   263.0       38128.0        564        40.8      442.8     76.4     40.5
   ``out0``   145   200.6       29003.2        1218       223.2     571.2     103.4    33.5
   ``in1``    145   101.4       14706.0        229        53.2      440.6     65.0     46.2
   ``out1``   145   92.3        13300.4        920        175.0     525.7     93.2     27.0
   ``in2``    145   206.9       29994.7        420        40.0      439.0     89.6     46.6
   ``out2``   145   252.3       36503.0        1346       178.4     538.1     113.8    49.3
   ``in3``    145   251.6       36476.5        494        41.1      445.6     93.1     47.2
   ``out3``   145   207.1       29947.9        1251       202.2     552.5     98.5     29.2
   ``in4``    145   103.2       14971.1        244        46.0      455.0     66.4     46.0
   ``out4``   145   93.0        13410.2        895        197.2     530.9     81.9     29.0
   ``in5``    145   226.3       32814.4        563        51.0      457.5     80.3     45.2
   ``out5``   145   248.6       35973.2        1306       153.4     535.0     105.4    51.2
   ``in6``    145   154.7       22429.5        429        41.4      449.3     115.8    45.7
   ``out6``   144   148.3       21360.2        437        130.1     512.9     123.6    40.1
   ``south``  136   425.4       57860.8        2085       30.7      244.9     61.7     30.5
   ``north``  136   425.5       57870.5        2080       30.6      244.5     62.0     39.3
   =========  ====  ==========  =============  =========  ========  ========  =======  =======

Every bus meets setup and hold at both corners. The tightest crossbar bus
is ``in2`` at +40.0 ps at SS, followed by ``in0`` (+40.8 ps) and ``in3``
(+41.1 ps), each on hop 2 from its input station into the crossbar, and
``in6`` (+41.4 ps) on its one hop from the maintenance unit. The worst path
of ``in2`` runs from ``g_station[2].u_station_in.out_word[143]`` to
``g_station[1].u_station_in.out_word[97]``, so it passes the crossbar's
allocation and ready to the load of another input station and is not a
data path into a crossbar output register. It is the *Flat timing*
crossbar class's worst path. Of the long hops, ``out5`` 1 is the tightest
at +153.4 ps and ``in0`` 1 the next at +154.0 ps, and ``out2`` 1 keeps
+193.1 ps. The bridge's tightest setup is +30.6 ps on ``north`` 1, from
``bridge_serdes_rx[6]`` into ``u_lg1/u_bridge_south.data_out[6]``, the flat
bridge class's worst path. Every hop's hold keeps 27.0 ps or more at FF,
the least on ``out1`` 1 from ``u_crossbar.out_word[273]`` to
``g_station[1].u_station_out.out_word[129]``. The tables after this one
are release 1.1's.

Results of release 1.1
----------------------

The figures come from ``make bus-plan`` on ``lane_group_route_14`` with
``rio_switch_route_24``, the layouts that commit ``24203a5`` built with
``THREADS=8``, measured with the scripts of that commit. A later release
run will reproduce them. The inputs are listed at the end.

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

.. table:: Buses, ``lane_group_route_14`` with ``rio_switch_route_24`` (commit ``24203a5``)

   =========  ====  ==========  =============  =========  ========  ========  =======  =======
   bus        bits  a bit (um)  all bits (um)  repeaters  setup SS  setup FF  hold SS  hold FF
   =========  ====  ==========  =============  =========  ========  ========  =======  =======
   ``in0``    145   256.5       37191.9        650        71.6      457.3     98.3     40.9
   ``out0``   145   212.2       30704.5        834        179.0     537.2     117.1    41.4
   ``in1``    145   107.7       15621.0        428        57.4      463.5     103.5    46.2
   ``out1``   145   95.4        13766.3        637        176.3     515.8     86.0     35.0
   ``in2``    145   227.0       32910.7        632        68.3      457.1     93.5     42.2
   ``out2``   145   265.5       38430.8        923        146.0     494.4     137.4    52.5
   ``in3``    145   249.8       36221.2        679        60.7      467.6     99.5     45.7
   ``out3``   145   214.4       31022.8        868        194.2     568.5     116.0    37.1
   ``in4``    145   108.1       15674.8        429        62.9      452.7     86.9     40.7
   ``out4``   145   91.9        13261.9        645        164.0     529.9     90.0     34.2
   ``in5``    145   241.0       34941.1        764        44.8      462.0     119.5    44.4
   ``out5``   145   270.2       39126.1        907        169.8     534.0     133.8    49.5
   ``in6``    145   151.6       21988.1        293        59.1      458.4     144.1    63.9
   ``out6``   144   159.1       22914.0        406        109.8     521.6     96.3     43.2
   ``south``  136   429.1       58356.1        2201       40.5      249.1     82.0     29.6
   ``north``  136   429.1       58357.7        2201       41.0      249.0     89.3     29.4
   =========  ====  ==========  =============  =========  ========  ========  =======  =======

.. table:: Routed length of each bus by layer, all bits (um), ``lane_group_route_14`` with ``rio_switch_route_24`` (commit ``24203a5``)

   =========  =====  ====  =====  =====  =====  ====
   bus        M2     M3    M4     M5     M6     M7
   =========  =====  ====  =====  =====  =====  ====
   ``in0``    10092  5526  10353  2940   8077   205
   ``out0``   5732   2849  12146  1798   7939   240
   ``in1``    2622   4369  4021   2265   2247   98
   ``out1``   1717   2991  5616   1875   1476   91
   ``in2``    5081   4372  10654  2350   10091  364
   ``out2``   6668   3010  11284  2887   13977  605
   ``in3``    5711   4593  11850  2499   11246  323
   ``out3``   4974   2903  11052  2355   9262   477
   ``in4``    2115   4441  4047   2196   2812   64
   ``out4``   1953   2626  4982   1981   1649   71
   ``in5``    7324   4868  10096  3707   8451   496
   ``out5``   5512   2733  11709  2750   14516  1906
   ``in6``    4372   2196  9208   1255   4758   200
   ``out6``   4577   1732  8389   1856   5991   369
   ``south``  814    2213  1463   51890  28     1949
   ``north``  807    2310  1471   51513  25     2233
   =========  =====  ====  =====  =====  =====  ====

.. table:: Repeater cells of each bus, ``lane_group_route_14`` with ``rio_switch_route_24`` (commit ``24203a5``)

   =========  =====  =====  ==========  =============  ========  ============  ====
   bus        BUFx2  BUFx3  BUFx4, x4f  BUFx5 to x16f  HB1       INVx1 to x4   all
   =========  =====  =====  ==========  =============  ========  ============  ====
   ``in0``    333    194    98          20             0         5             650
   ``out0``   541    157    135         0              0         1             834
   ``in1``    314    15     87          1              1         10            428
   ``out1``   502    11     123         0              0         1             637
   ``in2``    354    158    111         7              0         2             632
   ``out2``   611    64     203         44             0         1             923
   ``in3``    379    160    117         18             0         5             679
   ``out3``   589    144    128         2              0         5             868
   ``in4``    303    28     92          0              0         6             429
   ``out4``   499    15     125         0              1         5             645
   ``in5``    491    88     105         19             0         61            764
   ``out5``   568    87     194         57             0         1             907
   ``in6``    96     149    24          14             0         10            293
   ``out6``   179    143    41          8              0         35            406
   ``south``  1507   109    188         294            0         103           2201
   ``north``  1510   108    188         292            0         103           2201
   =========  =====  =====  ==========  =============  ========  ============  ====

Every bus meets setup and hold at both corners. The tightest setup of the
crossbar buses, 44.8 ps on ``in5``, is not a data path (see Tightest paths).
The bridge's tightest paths are those at its input ports, which carry the
470 ps budget outside the core, the top's port buffer and the hold buffers
that the partition puts between its pin and the bridge register.

The outer partitions pay for their distance. Their long hop is 173 to
235 um a bit on average, with 1.6 to 2.6 repeaters a bit, where that of
``u_lg1`` and ``u_lg4`` is 55 to 63 um with 0.2 to 0.6. The spine's
horizontal layers M2, M4 and M6 carry 74 to 84% of the outer buses' wire.
89% of the bridge's wire lies on M5, most of it on the partitions' M5 band,
and the spine hop between the partitions runs on M5, M7 and M3. The buffers
of ``out<g>`` are mostly those of the partition's receive hop, its input
buffers and hold repair, 543 for the bus's 139 read bits. Of the bridge's
repeaters, 1,194 stand on the partition's hop from ``bridge_outer_in`` to
its register, the input buffers and the hold buffers behind them.

The cells are the kit's ``BUFx*``, ``HB1xp67`` and ``INVx*`` buffers and
inverters, in both RVT and LVT. ``build/bus/summary.txt`` lists them by name
for every bus.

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

.. table:: Hops at the top level, ``lane_group_route_14`` with ``rio_switch_route_24`` (commit ``24203a5``)

   =========  =====  ====  =========  ============  =======  =========  ================  ========  ========  =======  =======
   bus        hop    bits  mean (um)  longest (um)  buffers  inverters  output inverters  setup SS  setup FF  hold SS  hold FF
   =========  =====  ====  =========  ============  =======  =========  ================  ========  ========  =======  =======
   ``in0``    1      145   202.3      317.3         254      0          0                 161.6     498.9     143.2    72.8
   ``in0``    2      145   36.4       105.6         15       5          140               71.6      457.3     98.3     40.9
   ``in0``    ready  1     653.2      653.2         12       1          1                 153.3     506.6     361.3    173.1
   ``out0``   1      145   173.5      324.7         290      1          4                 263.4     581.0     117.1    41.4
   ``out0``   2      145   28.7       84.8          0        0          145               460.6     693.5     158.1    59.9
   ``out0``   ready  1     405.0      405.0         7        2          0                 179.0     537.2     141.7    62.0
   ``in1``    1      145   61.5       150.2         30       0          0                 313.7     612.8     107.2    50.2
   ``in1``    2      145   28.4       96.6          12       10         135               57.4      463.5     103.5    46.2
   ``in1``    ready  1     525.4      525.4         12       1          1                 260.7     589.6     278.4    118.6
   ``out1``   1      145   55.4       132.2         92       0          4                 448.7     682.0     86.0     35.0
   ``out1``   2      145   30.0       69.3          1        1          144               399.3     674.1     155.3    54.8
   ``out1``   ready  1     465.5      465.5         8        3          0                 176.3     515.8     149.1    68.0
   ``in2``    1      145   187.6      307.8         248      0          0                 185.3     545.1     162.5    75.6
   ``in2``    2      145   21.5       76.4          6        2          130               68.3      457.1     93.5     42.2
   ``in2``    ready  1     555.7      555.7         11       1          1                 109.7     501.2     401.0    179.8
   ``out2``   1      145   226.4      410.9         377      0          7                 146.0     494.4     144.2    58.7
   ``out2``   2      145   29.1       99.7          2        1          144               453.1     698.1     147.0    52.5
   ``out2``   ready  1     30.0       30.0          0        1          0                 259.9     560.6     137.4    69.0
   ``in3``    1      145   208.4      327.3         282      0          0                 184.2     515.7     149.3    69.9
   ``in3``    2      145   23.5       199.9         16       5          140               60.7      467.6     99.5     45.7
   ``in3``    ready  1     789.8      789.8         13       1          1                 155.3     518.5     370.2    169.3
   ``out3``   1      145   176.1      319.5         316      3          4                 194.2     568.5     116.0    37.1
   ``out3``   2      145   28.2       92.2          4        2          143               469.8     697.9     148.9    56.8
   ``out3``   ready  1     458.7      458.7         6        2          0                 250.0     570.8     131.8    59.0
   ``in4``    1      145   62.6       134.6         34       0          0                 365.7     630.9     86.9     40.7
   ``in4``    2      145   27.7       108.5         13       6          139               62.9      452.7     110.7    46.5
   ``in4``    ready  1     499.7      499.7         12       1          1                 255.7     589.2     300.5    122.5
   ``out4``   1      145   55.3       130.9         92       0          5                 472.1     684.9     90.0     34.2
   ``out4``   2      145   26.6       77.2          5        5          140               437.4     693.4     154.4    53.5
   ``out4``   ready  1     8.3        8.3           0        1          0                 164.0     529.9     106.2    52.5
   ``in5``    1      145   189.0      316.3         227      0          0                 167.7     510.3     154.4    75.0
   ``in5``    2      145   34.1       122.2         100      61         84                44.8      462.0     119.5    44.4
   ``in5``    ready  1     570.8      570.8         11       1          1                 202.5     530.1     332.5    159.1
   ``out5``   1      145   234.9      383.8         362      0          5                 202.8     534.0     138.4    49.5
   ``out5``   2      145   25.3       63.0          1        1          144               450.1     695.5     151.2    53.5
   ``out5``   ready  1     24.3       24.3          0        1          0                 169.8     536.0     133.8    63.4
   ``in6``    1      145   151.6      298.7         283      10         4                 59.1      458.4     144.1    63.9
   ``out6``   1      144   159.1      294.2         371      35         106               109.8     521.6     96.3     43.2
   ``south``  1      136   4.9        5.6           136      0          0                 40.5      249.1     129.9    46.4
   ``south``  2      136   56.3       58.8          135      0          0                 246.8     571.7     309.4    156.5
   ``south``  3      136   4.9        5.5           136      0          0                 168.7     288.0     82.0     29.6
   ``north``  1      136   4.9        5.6           136      0          0                 41.0      249.0     130.3    46.5
   ``north``  2      136   56.3       58.1          135      0          0                 244.6     571.5     309.7    156.9
   ``north``  3      136   4.9        5.6           136      0          0                 176.3     288.1     89.3     29.4
   =========  =====  ====  =========  ============  =======  =========  ================  ========  ========  =======  =======

The kit's scan flops have an inverted output only, and an inverter on a
register's own output net restores the polarity. Such inverters are counted
apart and not as repeaters (column output inverters): 84 to 145 on hop 2
of every station bus and 106 on ``out6``. ``out6`` has 144 bits, because
synthesis removed ``u_crossbar.out_word[993]``, the detour flag of output 6,
which the maintenance unit never reads.

Bridge through the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most of the bridge's wire lies inside ``u_lg4`` and ``u_lg1``, on the M5
band that the partition's floorplan keeps for it. One partition layout
serves every instance, so its figures hold for both. Each cycle of a
direction spans the wire below, with hop 2 of the top in the middle.

.. list-table:: Bridge wire of a bit, south direction, ``lane_group_route_14`` with ``rio_switch_route_24`` (commit ``24203a5``)
   :header-rows: 1
   :widths: 34 22 22 22

   * - cycle
     - inside the partitions (um)
     - at the top (um)
     - in all (um)
   * - launch to the first partition's register
     - 21.6
     - 4.9
     - 26.5
   * - first partition's register to the second's
     - 165.9 + 161.8
     - 56.3
     - 384.0
   * - second partition's register to capture
     - 13.6
     - 4.9
     - 18.6

The south direction enters ``u_lg4`` at ``bridge_outer_in`` and leaves
``u_lg1`` at ``bridge_outer_out``. The north direction enters ``u_lg1`` and
leaves ``u_lg4`` through the same partition hops, and its top hops are 4.9,
56.3 and 4.9 um.

Because the bridge registers stand at the outer edge under their pins, both
crossings of the M5 band fall into the middle cycle, between the spine ports
of the two partitions. That cycle carries 384.0 um a bit and still keeps
244.6 ps of setup at SS (``north`` 2). The cycles at the core's ports are
short but carry the 470 ps outside the core. The input side also carries the
hold buffers of the partition's outer bridge inputs and has the bridge's
tightest setup, and the output side has its tightest hold.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

The partition's own ends of the buses are measured the same way in its
routed layout.

.. list-table:: Hops inside ``lane_group``, ``lane_group_route_14`` (commit ``24203a5``)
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
     - 17.8
     - 130.8
     - M2 501, M3 1304, M4 249, M5 525, M6 7
     - 376
     - 0
     - 145
   * - ``xbar_rx`` pins to the input port register ``u_egress.rx_*``
     - 10.0
     - 40.7
     - M2 299, M3 659, M4 234, M5 176, M6 21
     - 543
     - 0
     - 0
   * - ``bridge_outer_in`` to ``u_bridge_south``
     - 21.6
     - 34.3
     - M2 501, M3 257, M4 635, M5 1541, M6 2
     - 1194
     - 0
     - 0
   * - ``u_bridge_south`` to ``bridge_spine_out``
     - 165.9
     - 170.8
     - M2 62, M3 120, M4 259, M5 22117, M6 1
     - 139
     - 3
     - 133
   * - ``bridge_spine_in`` to ``u_bridge_north``
     - 161.8
     - 166.8
     - M2 65, M3 82, M4 182, M5 21670, M6 1
     - 222
     - 100
     - 0
   * - ``u_bridge_north`` to ``bridge_outer_out``
     - 13.6
     - 54.1
     - M2 121, M3 176, M4 271, M5 1285, M6 2
     - 136
     - 0
     - 136

Six sideband inputs (``xbar_rx_side[1]`` to ``[3]`` and ``[9]`` to ``[11]``)
are read by nothing inside the partition and have no wire there, so the
``xbar_rx`` row counts 139 bits.

Tightest paths
~~~~~~~~~~~~~~

.. list-table:: Tightest hops, ``lane_group_route_14`` with ``rio_switch_route_24`` (commit ``24203a5``)
   :header-rows: 1
   :widths: 10 10 10 35 35

   * - hop
     - check
     - slack (ps)
     - from
     - to
   * - ``south`` 1
     - SS setup
     - 40.5
     - ``bridge_host_rx[10]``
     - ``u_lg4/u_bridge_south.data_out[10]``
   * - ``north`` 1
     - SS setup
     - 41.0
     - ``bridge_serdes_rx[10]``
     - ``u_lg1/u_bridge_south.data_out[10]``
   * - ``in5`` 2
     - SS setup
     - 44.8
     - ``g_station[5].u_station_in.out_valid``
     - ``g_station[3].u_station_in.out_word[12]``
   * - ``out2`` 1
     - SS setup
     - 146.0
     - ``u_crossbar.out_word[294]``
     - ``g_station[2].u_station_out.out_word[6]``
   * - ``in0`` 1
     - SS setup
     - 161.6
     - ``u_lg0/u_scheduler.xbar_tx_data[114]``
     - ``g_station[0].u_station_in.out_word[114]``
   * - ``north`` 3, ``south`` 3
     - FF hold
     - 29.4, 29.6
     - ``u_lg4/u_bridge_north.data_out[71]``,
       ``u_lg1/u_bridge_north.data_out[71]``
     - ``bridge_host_tx[71]``, ``bridge_serdes_tx[71]``
   * - ``out4`` 1
     - FF hold
     - 34.2
     - ``u_crossbar.out_word[712]``
     - ``g_station[4].u_station_out.skid_word[136]``

The tightest setup of the crossbar runs from the valid of input station 5
through the allocator of an output and the crossbar's ready to the output
register of input station 3. The path crosses no long wire, and
the *Flat timing* crossbar class reports the same path. Of the long hops,
``out2`` 1 is the tightest at 146.0 ps, and of those into an input station
``in0`` 1 at 161.6 ps. At FF the tightest setup is 249.0 ps (``north`` 1),
and the tightest hold at SS is 82.0 ps (``south`` 3).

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
     - ``373a92706725``
   * - ``lane_group/final.def``
     - ``06de0801b06a``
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

These are the netlists, SPEFs and SDC of *Flat timing*, and its bridge class
agrees with the figures here (40.5 ps setup at SS, 249.0 ps at FF). No bus
path starts or ends at an SRAM, so no figure here rests on the SRAMs'
typical view.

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
