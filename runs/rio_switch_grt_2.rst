rio_switch, scan ports by partition and partition clocks on global routes
=========================================================================

This run took up the three open points of ``rio_switch_grt_1``: the scan
ports of the far partitions, the jump of hold buffers at global route, and
the size of the level. It ran twice to global route, first on the views of
the partition's routed database before the egress rework
(``lane_group_route_1``, first run), then on those of its third run. Both
used the RTL of the top with the registered width-map copies in front of
each partition.

Hold buffers at global route
----------------------------

We timed the clock tree database of ``rio_switch_grt_1`` twice in one
session, on the placement estimate that the clock tree stage uses and on a
fresh global route, before any repair:

::

                         placement   global route
  hold WNS (fast)        +13.9 ps    -25.8 ps
  hold TNS (fast)            0       -4,281 ps
  ends under 15 ps           9       1,346
  mean arrival, fast     347.8 ps    381.8 ps
  mean arrival, slow     549.0 ps    590.8 ps
  u_lg0/clk, fast        147.1 ps    138.5 ps

The top's registers are balanced against the partitions' internal tree, so
they hang 14 buffer levels deep behind hops of 100 to 200 um. On their global
routes these hops came out slower than estimated (one hop went from 36 to
67 ps), and the top's registers moved 34 ps later at the fast corner and
42 ps at the slow one. The partitions' clk pins hang four levels below the
root and hardly moved. Every path out of a partition into the input
stations and the configuration stages then missed hold by up to 26 ps,
and the repair to the 15 ps margin took 8,339 buffers.

The global route hook now routes once, aligns each partition's mean clock
arrival with the top's again at the slow corner (``align_block_clocks``, the
same procedure as after the tree), and only then hands over to the flow's
route and repair. The clock delay buffers are added with incremental global
routes between rounds.

Scan ports and chains
---------------------

Each partition's ``scan_in`` and ``scan_out`` ports now stand on the die edge
nearest to the partition pin that they serve, 5 to 171 um away, and only the
top's own chains stay in the group on the west edge. The pins are placed
after the grid is built, so that ports on the north and south edges keep
clear of the M5 straps there. The top's chains are stitched again after the
tree, leaf by leaf (see ``lane_group_route_1``), and came out with 174 links
between leaves.

Crosstalk buffers
-----------------

In the first run global route repair inserted 5,051 buffers on 4,850 nets
into and over the partitions against crosstalk, which no limit of ours asks
for, and the level ended at 38,311 cells against a ceiling of 36,000.
That repair is switched off for the top's global route by a setting of the
layout tool's own (``tools/``). The second run inserted 40 buffers there.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - hold buffers
     - overflow (tracks)
     - cells
   * - ``rio_switch_grt_1``, second
     - global route
     - -75.1
     - -2.96
     - +15.1
     - 9,298
     - 75
     - 48,094
   * - first
     - clock tree
     - +22.8
     - 0
     - +15.2
     - 76
     -
     - 32,782
   * - first
     - global route
     - +12.2
     - 0
     - +15.6
     - 936
     - 22
     - 38,311
   * - second
     - clock tree
     - +14.6
     - 0
     - +15.3
     - 97
     -
     - 32,881
   * - second
     - global route
     - +15.3
     - 0
     - +16.8
     - 1,648
     - 32
     - 34,477

Cells leave out the partitions and taps. Overflow is counted after repair
against the router's reserve, and every overflowing gcell edge still had
free tracks. The worst setup ends after the second global route are the
``lane_tx_ready`` inputs of the partitions and the bridge outputs, at +19 to
+23 ps. None of the 33 ends of ``rio_switch_grt_1`` (scan ports, width map,
``u_maintenance.in_ready``) misses any more.

Two earlier starts stopped in the floorplan and are not counted: the pin
script read a via box as a wire, and it took ``scan_en`` for a partition's
scan port. Both were mended. Run times on 4 threads:
placement 45 s, clock tree 37 s, global route and repair 37 s. Figures rest
on the partition's timing views, so they are estimates.
