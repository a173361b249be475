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

The stations stand where the floorplan puts them. Each input station fills
rows of the 144 columns (x = 165 to 367 um), those of the south row at
y = 176 to 187 um and those of the north row at 210 to 222 um, with the
crossbar output registers between them. The output stations of the
outer partitions sit at the mean x of their partition's ``xbar_rx`` pins
(111.2 um in the west column and 464 um in the east), and those of
``u_lg1`` and ``u_lg4`` at x = 276 to 279 um, next to the columns. The
maintenance unit's output register lies at x = 382 um.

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

Both figures come from the bench check of the sign-off command
(``signoff run signoff/rio_switch.toml --only bench``) on a clean export of
commit ``1bf3c74``, from which the layouts below were built. Its 12 items
passed, and the ``latency`` run printed ``FIGURE xbar_latency_cycles 4`` and
``FIGURE bridge_latency_cycles 3``, south-going and north-going 3 cycles
each. The RTL and the testbench are the same at ``3df38b2``. The latency was
simulated on the RTL only. No netlist of the whole core was simulated for
this plan.

The crossbar figure is the one the stage count gives. The path of the
farthest pair is ``in3`` followed by ``out2``, two hops on each bus, with
the two long hops ``in3`` 1 and ``out2`` 1 at 221 and 215 um a bit (below).
The plan expected about 200 um for each.

Results
-------

The table gives each bus as routed at the top level. The wire of a bit is
the sum over the bus's hops of the mean routed length of a bit. The
longest bit is the longest single hop of any bit. Layers are shares of the
routed length of the bus in percent. Repeaters are the buffers and inverters
on the hops, the ready and the inverters at a register's own output
excluded. The slack is the worst of every hop of the bus and of its ready,
flat across both levels, with setup at SS and hold at FF in the functional
mode.

.. list-table:: Buses at the top level
   :header-rows: 1
   :widths: 10 12 12 32 10 12 12

   * - bus
     - wire of a bit, mean (um)
     - longest bit (um)
     - layers (% of length)
     - repeaters
     - setup, SS (ps)
     - hold, FF (ps)
   * - ``in0``
     - 252.6
     - 334.3
     - M2 31, M4 29, M6 22, M3 11, M5 8
     - 340
     - 32.4
     - 43.8
   * - ``in1``
     - 90.8
     - 141.6
     - M4 29, M3 22, M2 19, M5 16, M6 14
     - 55
     - 49.3
     - 41.8
   * - ``in2``
     - 195.3
     - 285.0
     - M4 31, M6 28, M2 23, M3 12, M5 6
     - 276
     - 49.3
     - 43.9
   * - ``in3``
     - 243.4
     - 331.6
     - M4 34, M6 26, M2 25, M3 10, M5 5, M7 1
     - 429
     - 50.5
     - 45.9
   * - ``in4``
     - 91.4
     - 150.9
     - M4 26, M6 23, M3 22, M2 15, M5 14, M7 2
     - 90
     - 61.4
     - 45.1
   * - ``in5``
     - 206.0
     - 290.4
     - M4 31, M2 25, M6 22, M3 11, M5 10, M7 1
     - 307
     - 50.0
     - 49.9
   * - ``in6``
     - 154.9
     - 379.5
     - M6 33, M4 32, M2 22, M3 7, M5 5, M7 1
     - 421
     - 70.9
     - 66.2
   * - ``out0``
     - 191.5
     - 319.6
     - M4 47, M2 21, M6 20, M3 7, M5 5
     - 284
     - 220.1
     - 26.2
   * - ``out1``
     - 83.0
     - 185.5
     - M4 38, M3 17, M2 16, M5 16, M6 13, M7 2
     - 85
     - 275.6
     - 19.3
   * - ``out2``
     - 242.3
     - 386.8
     - M4 33, M6 31, M2 24, M3 6, M5 5, M7 1
     - 445
     - 170.0
     - 44.9
   * - ``out3``
     - 198.4
     - 320.8
     - M4 41, M2 24, M6 20, M3 7, M5 6, M7 1
     - 284
     - 186.3
     - 27.9
   * - ``out4``
     - 81.0
     - 110.5
     - M4 40, M2 19, M3 16, M5 15, M6 9, M7 1
     - 78
     - 204.1
     - 36.6
   * - ``out5``
     - 237.2
     - 373.1
     - M4 34, M6 29, M2 27, M3 6, M5 4
     - 405
     - 200.7
     - 46.7
   * - ``out6``
     - 148.1
     - 309.2
     - M4 39, M6 31, M2 17, M5 6, M3 6, M7 2
     - 325
     - 139.3
     - 28.1
   * - ``south``
     - 65.7
     - 58.1
     - M5 47, M3 26, M7 26
     - 408
     - 50.4
     - 13.5
   * - ``north``
     - 65.7
     - 57.3
     - M5 56, M3 22, M7 20
     - 414
     - 54.4
     - 13.5

The outer partitions pay for their distance. Their long hop is 167 to
221 um a bit on average, with 1.8 to 3.1 repeaters a bit, where that of
``u_lg1`` and ``u_lg4`` is 53 to 63 um with 0.3 to 0.6. The spine's
horizontal layers M2, M4 and M6 carry about 80 to 90% of the outer buses'
wire.

Every bus meets setup and hold. The tightest setup of the crossbar, 32.4 ps,
is not a data path (see Tightest paths). The bridge's tightest paths are
those at its ports, which carry the 470 ps budget outside the core. For the
bridge the table counts the top's wire only, and the partitions add most of
it (see Bridge through the partitions).

Hops
~~~~

A hop runs from the output pins of one stage to the next stage. Hop 1 of
``in<g>`` runs from the partition's pins to the input station, and hop 2
from the input station to the crossbar's 7:1 selects in the bit columns.
Hop 1 of ``out<g>`` runs from the crossbar output register to the output
station, and hop 2 from the station to the partition's pins. The bridge has
three hops at the top: from the input port to the first partition, across
the spine, and from the second partition to the output port.

.. list-table:: Hops at the top level
   :header-rows: 1
   :widths: 8 6 10 10 30 8 8 10 10

   * - bus
     - hop
     - mean (um)
     - longest (um)
     - layers (% of length)
     - buffers
     - inverters
     - setup, SS (ps)
     - hold, FF (ps)
   * - ``in0``
     - 1
     - 217.8
     - 334.3
     - M2 34, M4 32, M6 25, M3 5, M5 3
     - 326
     - 0
     - 98.2
     - 106.3
   * - ``in0``
     - 2
     - 34.7
     - 92.9
     - M3 46, M5 37, M2 8, M4 6, M7 2
     - 11
     - 3
     - 32.4
     - 43.8
   * - ``in1``
     - 1
     - 62.7
     - 141.6
     - M4 38, M2 23, M6 20, M5 11, M3 7
     - 45
     - 0
     - 356.9
     - 41.8
   * - ``in1``
     - 2
     - 28.1
     - 90.0
     - M3 55, M5 26, M2 9, M4 7, M7 2, M6 1
     - 7
     - 3
     - 49.3
     - 46.7
   * - ``in2``
     - 1
     - 173.8
     - 285.0
     - M4 34, M6 31, M2 24, M5 6, M3 4
     - 256
     - 13
     - 177.2
     - 60.9
   * - ``in2``
     - 2
     - 21.5
     - 93.2
     - M3 73, M2 12, M4 7, M5 6, M6 1
     - 6
     - 1
     - 49.3
     - 43.9
   * - ``in3``
     - 1
     - 220.6
     - 331.6
     - M4 37, M6 28, M2 25, M5 4, M3 4, M7 1
     - 419
     - 0
     - 147.3
     - 74.1
   * - ``in3``
     - 2
     - 22.8
     - 205.0
     - M3 67, M2 16, M5 7, M4 7, M6 2
     - 6
     - 4
     - 50.5
     - 45.9
   * - ``in4``
     - 1
     - 63.3
     - 150.9
     - M4 33, M6 32, M2 17, M5 10, M3 6, M7 1
     - 77
     - 0
     - 392.5
     - 47.0
   * - ``in4``
     - 2
     - 28.1
     - 116.6
     - M3 58, M5 21, M2 9, M4 8, M7 3, M6 1
     - 8
     - 5
     - 61.4
     - 45.1
   * - ``in5``
     - 1
     - 172.9
     - 290.4
     - M4 36, M2 28, M6 26, M3 6, M5 4
     - 245
     - 14
     - 132.2
     - 59.5
   * - ``in5``
     - 2
     - 33.1
     - 101.1
     - M3 41, M5 40, M2 8, M4 5, M7 4, M6 2
     - 25
     - 23
     - 50.0
     - 49.9
   * - ``in6``
     - 1
     - 154.9
     - 379.5
     - M6 33, M4 32, M2 22, M3 7, M5 5, M7 1
     - 409
     - 12
     - 70.9
     - 66.2
   * - ``out0``
     - 1
     - 167.2
     - 319.6
     - M4 50, M6 22, M2 21, M3 4, M5 2
     - 282
     - 2
     - 290.8
     - 26.2
   * - ``out0``
     - 2
     - 24.3
     - 72.4
     - M5 29, M3 28, M4 22, M2 17, M6 2, M7 2
     - 0
     - 0
     - 472.5
     - 62.4
   * - ``out1``
     - 1
     - 59.5
     - 185.5
     - M4 41, M2 16, M5 15, M6 13, M3 13, M7 2
     - 85
     - 0
     - 466.1
     - 19.3
   * - ``out1``
     - 2
     - 23.5
     - 68.7
     - M4 29, M3 26, M5 18, M2 14, M6 11, M7 2
     - 0
     - 0
     - 463.5
     - 67.6
   * - ``out2``
     - 1
     - 215.2
     - 386.8
     - M6 34, M4 34, M2 25, M3 3, M5 3, M7 1
     - 442
     - 1
     - 207.0
     - 44.9
   * - ``out2``
     - 2
     - 27.2
     - 114.9
     - M5 26, M3 26, M4 24, M2 18, M7 3, M6 3
     - 1
     - 1
     - 425.0
     - 52.0
   * - ``out3``
     - 1
     - 171.6
     - 320.8
     - M4 44, M2 24, M6 23, M3 4, M5 3
     - 281
     - 3
     - 286.3
     - 27.9
   * - ``out3``
     - 2
     - 26.8
     - 74.0
     - M5 28, M3 24, M4 20, M2 18, M7 6, M6 3
     - 0
     - 0
     - 482.7
     - 62.5
   * - ``out4``
     - 1
     - 53.0
     - 110.5
     - M4 45, M2 19, M3 14, M5 13, M6 8, M7 1
     - 78
     - 0
     - 509.7
     - 36.6
   * - ``out4``
     - 2
     - 28.0
     - 74.2
     - M4 29, M3 22, M2 19, M5 19, M6 10, M7 2
     - 0
     - 0
     - 461.5
     - 60.1
   * - ``out5``
     - 1
     - 212.9
     - 373.1
     - M4 35, M6 32, M2 28, M3 3, M5 2
     - 403
     - 2
     - 200.7
     - 46.7
   * - ``out5``
     - 2
     - 24.4
     - 66.9
     - M5 27, M3 25, M4 24, M2 18, M6 3, M7 2
     - 0
     - 0
     - 493.7
     - 54.5
   * - ``out6``
     - 1
     - 148.1
     - 309.2
     - M4 39, M6 31, M2 17, M5 6, M3 6, M7 2
     - 313
     - 12
     - 139.3
     - 28.1
   * - ``south``
     - 1
     - 4.7
     - 5.9
     - M3 60, M5 34, M2 3, M4 3
     - 151
     - 0
     - 83.2
     - 13.5
   * - ``south``
     - 2
     - 56.3
     - 58.1
     - M5 48, M7 30, M3 22
     - 121
     - 0
     - 347.4
     - 101.4
   * - ``south``
     - 3
     - 4.7
     - 5.7
     - M5 53, M3 40, M4 3, M2 2
     - 136
     - 0
     - 50.4
     - 74.7
   * - ``north``
     - 1
     - 4.7
     - 5.3
     - M3 61, M5 32, M2 3, M4 3
     - 157
     - 0
     - 83.8
     - 13.5
   * - ``north``
     - 2
     - 56.3
     - 57.3
     - M5 58, M7 24, M3 18
     - 121
     - 0
     - 345.0
     - 97.7
   * - ``north``
     - 3
     - 4.7
     - 5.1
     - M5 56, M3 38, M4 3, M2 2
     - 136
     - 0
     - 54.4
     - 77.3

The kit's scan flops have an inverted output only, and an inverter on a
register's own output net restores the polarity. Such inverters are counted
apart and not as repeaters: 122 to 145 on hop 2 of every station bus, 127 on
``out6``, and 2 to 5 on hop 1 of ``out<g>`` and on ``in6``. ``out6`` has
144 bits, because synthesis removed ``u_crossbar.out_word[993]``, the detour
flag of output 6, which the maintenance unit never reads.

Ready
~~~~~

The ready of each station hop runs from a register to a register as well.
The input station's ``in_ready`` flop drives the partition's
``xbar_tx_ready`` pin and the station's own load enables, and the
partition's ``xbar_rx_ready`` flop drives the output station's control and
its six slice enables. The length is that of the whole tree up to the first
logic cells, so it includes those enables. For ``out2``, ``out4`` and
``out5`` the first logic cell stands at the partition's pin, and the tree is
short.

.. list-table:: Ready at the top level
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - bus
     - tree length (um)
     - repeaters
     - setup, SS (ps)
     - hold, FF (ps)
   * - ``in0``
     - 652
     - 14
     - 129.1
     - 203.1
   * - ``in1``
     - 596
     - 15
     - 196.2
     - 155.2
   * - ``in2``
     - 857
     - 47
     - 180.5
     - 173.6
   * - ``in3``
     - 677
     - 19
     - 135.9
     - 201.8
   * - ``in4``
     - 663
     - 15
     - 296.8
     - 118.4
   * - ``in5``
     - 834
     - 45
     - 167.7
     - 166.7
   * - ``out0``
     - 397
     - 7
     - 220.1
     - 94.6
   * - ``out1``
     - 387
     - 8
     - 275.6
     - 95.0
   * - ``out2``
     - 31
     - 1
     - 170.0
     - 94.8
   * - ``out3``
     - 407
     - 10
     - 186.3
     - 98.9
   * - ``out4``
     - 9
     - 1
     - 204.1
     - 69.0
   * - ``out5``
     - 20
     - 1
     - 315.4
     - 86.8

Bridge through the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most of the bridge's wire lies inside ``u_lg4`` and ``u_lg1``, on the M5
band that the partition's floorplan keeps for it. One partition layout
serves every instance, so its figures hold for both. Each cycle of a
direction then spans the wire below, with hop 2 of the top in the middle.

.. list-table:: Bridge wire of a bit, each direction
   :header-rows: 1
   :widths: 34 22 22 22

   * - cycle
     - inside the partitions (um)
     - at the top (um)
     - in all (um)
   * - launch to the first partition's register
     - 123.8
     - 4.7
     - 128.5
   * - first partition's register to the second's
     - 55.0 + 49.6
     - 56.3
     - 160.9
   * - second partition's register to capture
     - 126.7
     - 4.7
     - 131.4

The south direction enters ``u_lg4`` at ``bridge_outer_in`` and leaves
``u_lg1`` at ``bridge_outer_out``. The north direction enters ``u_lg1`` and
leaves ``u_lg4`` through the same partition hops, so its lengths are the
same.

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
     - layers (% of length)
     - buffers
     - inverters
   * - output port register ``u_scheduler.xbar_tx_*`` to the pins
     - 19.1
     - 127.4
     - M3 43, M5 26, M2 14, M4 13, M6 4
     - 225
     - 1
   * - ``xbar_rx`` pins to the input port register ``u_egress.rx_*``
     - 10.6
     - 55.4
     - M3 43, M4 19, M2 18, M5 18, M6 2
     - 461
     - 0
   * - ``bridge_outer_in`` to ``u_bridge_south``
     - 123.8
     - 172.0
     - M5 71, M3 21, M6 4, M4 3
     - 110
     - 96
   * - ``u_bridge_south`` to ``bridge_spine_out``
     - 55.0
     - 111.2
     - M5 66, M3 28, M2 2, M4 2
     - 136
     - 0
   * - ``bridge_spine_in`` to ``u_bridge_north``
     - 49.6
     - 79.0
     - M5 75, M3 21, M4 1, M2 1
     - 296
     - 0
   * - ``u_bridge_north`` to ``bridge_outer_out``
     - 126.7
     - 175.1
     - M5 67, M3 27, M6 3, M4 2, M2 1
     - 136
     - 0

Every input pin has its input buffer, and hold repair added 321 buffers
behind the ``xbar_rx`` pins and 160 behind ``bridge_spine_in``. Six sideband
inputs (``xbar_rx_side[1]`` to ``[3]`` and ``[9]`` to ``[11]``) are read by
nothing inside the partition and have no wire there, so the ``xbar_rx`` row
counts 139 bits.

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
   * - ``in0`` 2
     - SS setup
     - 32.4
     - ``g_station[0].u_station_in.out_word[139]``
     - ``g_station[1].u_station_in.out_word[89]``
   * - ``in0`` 1
     - SS setup
     - 98.2
     - ``u_lg0/u_scheduler.xbar_tx_data[111]``
     - ``g_station[0].u_station_in.out_word[111]``
   * - ``south`` 3
     - SS setup
     - 50.4
     - ``u_lg1/u_bridge_north.data_out[126]``
     - ``bridge_serdes_tx[126]``
   * - ``south`` 1, ``north`` 1
     - FF hold
     - 13.5
     - ``bridge_host_rx[47]``, ``bridge_serdes_rx[47]``
     - ``u_lg4/u_bridge_south.data_out[47]``,
       ``u_lg1/u_bridge_south.data_out[47]``
   * - ``out1`` 1
     - FF hold
     - 19.3
     - ``u_crossbar.out_word[276]``
     - ``g_station[1].u_station_out.skid_word[132]``

The tightest setup of the crossbar starts at a sideband bit of input
station 0 (bit 139, part of the destination port), which the head decode
and the allocator of an output turn into the select and into the ready of
input station 1. That ready steers the load of station 1's output register.
It is the path that the crossbar class of *Flat timing* reports, and it
crosses no long wire. The maintenance unit's bus reaches 70.9 ps on the same
kind of path, from its detour flag (bit 129) to the ready of input station 2.
Of the long hops into an input station, ``in0`` 1 is the tightest at
98.2 ps. The tightest hold is at the bridge's input ports, whose minimum
budget is 0 ps.

How the figures are made
------------------------

``scripts/bus_report.tcl`` runs in passes, which ``make bus-plan`` calls in
order:

- Geometry, once for each level, in OpenROAD on the routed DEF. Each bit of
  a hop is followed from the net on its source pin (a register's output, a
  partition pin or a port) through buffers and inverters to every other
  cell, pin or port. The routed length of every net on the way is summed by
  layer from the DEF's wires. A branch that ends only at scan inputs or at
  ``scan_out`` is left out, because the last register of a chain drives
  ``scan_out`` through buffers to the west edge. Where the next stage is a
  pin or port, bit ``i`` must reach bit ``i`` of it, and a bit that does not
  fails the pass.
- Timing, once at SS and once at FF, in the layout tool. Both levels are
  linked from their routed netlists and read with their SPEFs, the
  partition's under each instance, as in *Flat timing*. The worst path
  through the first net of every bit of a hop is taken, leaving out the
  source stage's own loops (the hold mux of an enabled register, its own
  handshake) and the scan paths.
- Table, which writes one row a hop and one a bus.

A missing DEF, netlist, SPEF or register, a bit that reaches nothing, a hop
without a timed path, or parasitics missing on more than 1% of the nets stop
the target with an error. The target never builds a level.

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

The whole target took about 70 seconds.

Second top
----------

The top was routed again with M7 straps every 5.4 um
(``rio_switch_route_2``, commit ``ac90529``) on the same partition. The same
report on that layout (``make bus-plan BUS_FROM=build/b2``, top DEF
``bb627a8441d7``) finds every hop met: the tightest crossbar setup is
49.3 ps (``in5`` hop 2, into the maintenance unit's output register), the
tightest bridge setup 57.8 ps (``north`` hop 3) and the tightest hold
16.3 ps at the bridge's input ports (``north`` hop 1). The lengths, layers
and repeaters below are those of the first top.

Fourth layouts
--------------

On the layouts of ``make signoff`` from commit ``80189e7``
(``lane_group_route_4``, ``rio_switch_route_4``) every hop is still met.
The tightest crossbar setup is 28.8 ps (``in4`` hop 2, into the crossbar's
select logic), the tightest hold 32.6 ps (``out4`` hop 1). The bridge's
output hops are nearly used up: 4.4 ps of setup on ``north`` hop 3 and
4.6 ps on ``south`` hop 3, from the last bridge register of ``u_lg4`` and
``u_lg1`` to the top's ``bridge_host_tx`` and ``bridge_serdes_tx`` ports.
These agree with the bridge class of the flat timing on the same layouts.

Layouts with the partition clocks aligned after routing
-------------------------------------------------------

On the layouts of ``make signoff`` from commit ``f7a35af``
(``lane_group_route_5``, ``rio_switch_route_10``) every hop is met. The
tightest setup is now at the bridge's input ports, 23.1 ps on ``south``
hop 1 and 24.9 ps on ``north`` hop 1. The bridge's output hops, which had
4.4 and 4.6 ps on the fourth layouts, have 40.8 ps or more, since the
partitions' clocks no longer come late. The tightest crossbar setup is
41.4 ps (``in3`` hop 2) and the tightest hold 23.5 ps (``out1`` hop 1). The
figures come from ``make bus-plan`` in that run (``build/bus/summary.txt``),
on the netlists and SPEFs of *Flat timing*, section on the same layouts.

Inputs
------

The figures come from ``make bus-plan BUS_FROM=build/b2`` with the script of
commit ``47ca565``, on the routed levels in ``build/b2``, which were built
from commit ``3df38b2`` with the top placement change of ``1bf3c74``.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 12 digits
   * - ``rio_switch/final.def``
     - ``6688d7794734``
   * - ``lane_group/final.def``
     - ``2ba64536ca2c``
   * - ``rio_switch/final.v``
     - ``838eafdc4c17``
   * - ``lane_group/final.v``
     - ``eb55b08e4f84``
   * - ``rio_switch/.../6_final.spef``
     - ``de1038e83497``
   * - ``lane_group/.../6_final.spef``
     - ``314456ad2e16``
   * - ``constraints/rio_switch.sdc``
     - ``d6c79a0c1584``

These are the netlists, SPEFs and SDC of *Flat timing*, and its slack by
class agrees with the figures here (32.4 ps crossbar setup, 50.4 ps bridge
setup, 13.5 ps bridge hold). No bus path starts or ends at an SRAM, so no
figure here rests on the SRAMs' typical view.

Not measured
------------

- The shift mode, hold at SS and the typical corner.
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
- Sign-off of the top on these layouts.
