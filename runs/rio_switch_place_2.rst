rio_switch, spine height and crossbar columns
=============================================

The first placement overflowed the global router across the centre of the
spine. Spreading the centre region to 30% density only took the overflow from
60,324 to 40,696 tracks. We then tried two changes, each alone and together:
the crossbar and its input stations fixed in one column for each bus bit
(``doc/floorplan_top.rst``), and a spine of 56 um instead of 45.

A count of the globally routed nets that cross the spine showed the cause. With the
columns and a 45 um spine, 2,194 nets crossed the centre on M2, M4 and M6,
where the router has about 2,050 tracks after its 25% reserve:

::

  x (um)   M2   M4   M6   total
  220     545  533  432   1510
  281     823  784  587   2194
  340     699  708  488   1895

The columns change where the wires go but not how many must pass the centre.
The spine's height sets the number of tracks.

.. list-table::
   :header-rows: 1

   * - spine (um)
     - centre
     - overflow (tracks)
     - die above capacity
     - WNS (ps)
     - TNS (ns)
     - buffers from repair
   * - 45
     - one region
     - 40,696
     - 3.0%
     - not timed
     - not timed
     - 4,372
   * - 45
     - columns
     - 38,803
     - 2.1%
     - -344.7
     - -40.4
     - 1,839
   * - 56
     - one region
     - 737
     - 0.0%
     - -586.6
     - -263.0
     - 2,730
   * - 56
     - columns
     - 879
     - 0.0%
     - -161.8
     - -6.0
     - 719

The 45 um run with one region used the partition's second placement, the
other three its third. That run's database was overwritten before it was
timed.

The taller spine removes the overflow with either centre. The columns hardly
change the overflow but take the TNS from -263 to -6 ns: in one region the
placer clusters the crossbar by input, and the maintenance unit's bus and the
allocators' selects then run across the whole cluster (864 endpoints at
-191 ps from ``u_maintenance.out_word``). We keep the columns and a 56 um
spine, which adds 11 um to the die height (562.8 x 418.2 um).

The top's RTL changed after these runs (22,762 cells, 6,134 registers), and
the kept settings were run again on it. Congestion and timing of that
placement, slow corner, ideal clocks, as the flow's own check reads them from
the database:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2             1342380        288877           21.52%             2 /  0 / 259
  M4             1197239        350146           29.25%             2 /  0 / 876
  M6              829930        261313           31.49%             1 /  0 / 203
  Total          9733832       1196420           12.29%             5 /  1 / 1341

  cut at x = 187.1 um:  M2  365  M3  139  M4  393  M5    4  M6  287  M7    5  total 1193
  cut at x = 281.4 um:  M2  791  M3  351  M4  880  M5  125  M6  592  M7   17  total 2756
  cut at x = 375.7 um:  M2  535  M3  127  M4  563  M5   27  M6  413  M7    0  total 1665

  worst slack max -232.3
  tns max -8616.9
  worst slack min 37.0

The cuts at 187.1 and 375.7 um lie between partition columns, the one at
281.4 um on the die's centre line. On M4 and M6 the west cut carries 680 nets,
close to the plan's 750, and the east cut 976, because it passes through the
maintenance region. The centre line carries 2,263 nets on the horizontal
layers, against about 2,500 usable tracks. The counts on M3, M5 and M7 are
wide vertical routes that reach across the line. 0.1% of the die is above the
router's capacity, at the north edge of the columns.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst (ps)
     - endpoints
   * - ``scan_in``, ``scan_out``
     - ``u_lg2``, ``u_lg5``
     - -232
     - 29
   * - ``u_maintenance.substitute_hop``
     - ``u_maintenance.crc``
     - -77
     - 7
   * - ``lane_tx_ready``
     - every partition
     - -76
     - 24
   * - ``u_maintenance.g_store_word.value``
     - ``u_maintenance.in_ready``, ``drop``, ``state``
     - -75
     - 5
   * - ``u_lg3/cfg_rsp_valid``
     - ``u_maintenance.read_value``
     - -74
     - 9
   * - ``u_maintenance.out_word``
     - ``u_crossbar.out_word``, input stations
     - -30
     - 72

- The scan ports sit on the west edge, 500 um from the east partitions, and
  are timed at the functional period. In functional operation ``scan_en`` is
  low and these paths carry nothing, but the partition's views are written
  with ``scan_en`` free.
- The maintenance unit's own paths (hop count into the CRC, the stored packet
  into its control) are the next. On the earlier RTL the CRC check from
  ``crc_index`` to ``drop`` ran through 21 gates, seven of them XOR, and
  missed by 146 ps.
- ``lane_tx_ready`` has 330 ps outside the top and again 330 ps outside the
  partition, so the top's port buffer and wire (31 ps) are counted nowhere.
  The partition's own path from that pin also takes 631 ps of the 581 ps that
  its budget leaves, before any repair inside the partition.
- ``cfg_rsp_valid`` of ``u_lg3`` crosses from the north-west partition to the
  maintenance unit east of the columns, about 300 um.

The placement is legal and the flow's checks pass but one: the top's SDC
derates the SRAM cells, which the top does not contain, so that constraint
matches nothing. Hold at the fast corner with the fast view, ideal clocks, is
+13.1 ps. The partition views rest on the partition's placement without a
clock tree, so every figure here is an estimate. Nothing was routed in
detail, and the IR drop was not analysed. An equivalence check of the placed
top against its RTL, with the partitions as boxes, ended without an answer
after its search (no relation found between some registers); it is not part
of the flow's checks yet.
