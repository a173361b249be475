rio_switch, clock tree against the partition views and global route
====================================================================

The top was taken through the clock tree and global route twice, each time
on views of the partition's clock tree database. The first run used the
partition of ``lane_group_cts_1`` (RVT tree, 381 ps of mean insertion) and
the tree builder's own balancing. The second used the partition of
``lane_group_grt_1`` (LVT tree, 283 ps) and added the alignment of each
partition's clock to the top's registers.

Partition clocks
----------------

The builder balances the top's registers against the latest register of
each partition, as the view's clock tree paths give it (348 to 454 ps at the
slow corner in the first view). In the first run that put the top's
registers at a mean of 748 ps, while the partitions' registers stood at
about 640 ps (pin at 255 ps, then 381 ps inside). Every path from a
partition into the top then met hold 110 ps short, and every path from the
top into a partition lost as much setup:

::

  Found 2116 endpoints with hold violations.
  Inserted 4632 hold buffers.          (clock tree)
  Inserted 9521 hold buffers.          (global route)

The second run reads the partition's mean insertion from its view run and,
once the tree is built, adds buffers on a partition's clk pin until the
partition's mean is within half a buffer of the top's. With the LVT trees of
both levels the builder came close on its own:

::

  u_lg0: 0 clock delay buffers, mean arrival -4.7 ps from the top's
  u_lg1: 1 clock delay buffers, mean arrival 7.3 ps from the top's
  u_lg4: 1 clock delay buffers, mean arrival 1.7 ps from the top's
  u_lg5: 0 clock delay buffers, mean arrival -8.7 ps from the top's

Congestion
----------

With the flow's 25% reserve on every layer, the first run's global route
left 1,182 tracks of overflow on 1,069 gcell edges, all on the horizontal
layers (M4 780, M2 234, M6 163) and at the crossbar columns in the middle of
the spine. M3, M5 and M7 were at 12%, 8% and 2% of their tracks. For the
second run M4 and M6 keep 15% in reserve, M2 keeps 25% for pin access:

::

  Layer   Resource   Demand   Usage (%)   Total Congestion
  M2       1261269   263149     20.86%         13
  M4       1266257   358595     28.32%         65
  M6        890879   277502     31.15%          4
  Total    9252725  1192382     12.89%         82
  Tightest area (285.0, 171.0) (287.3, 173.3) um: 109% of what detailed
  routing can fill; 0.2% of the die is above 100%.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow (tracks)
     - hold buffers
     - cells
   * - first
     - clock tree
     - -186.8
     - -6.46
     - +15.0
     - 
     - 5,175
     - 38,615
   * - first
     - global route
     - -135.1
     - -6.50
     - +4.5
     - 1,265
     - 14,696
     - not counted
   * - second
     - clock tree
     - -125.4
     - -2.15
     - +14.8
     - 
     - 959
     - 34,211
   * - second
     - global route
     - -75.1
     - -2.96
     - +15.1
     - 75
     - 9,298
     - 48,094

Cell counts leave out the partitions. The core is at 81% with the
partitions counted as placed area.

Worst paths
-----------

After the second global route, 33 ends miss setup, none hold:

- Scan ports, ``scan_in`` into the partitions and ``scan_out`` from them
  (-75 ps). All scan ports stand on the west edge, up to 500 um from the east
  partitions, and the functional mode gives them the 330 ps of every port.
  The functional view still has the setup arcs of the first scan flop behind
  each ``scan_in``, because the view does not carry the flop's condition on
  ``SE``. The cure is in the floorplan: the ports of each partition's chains
  on the die edge nearest to it.
- ``cfg_width_map`` into ``u_lg0`` and ``u_lg3`` (-54 ps), from the width
  capture register beside the crossbar to the west partitions.
- ``u_maintenance.in_ready`` from the input stations' ``out_valid`` (-59 ps
  after the clock tree), which is for the maintenance unit's RTL.

The hold buffers at global route grew from 959 to 9,298 in the second run,
with chains ending at input station and crossbar registers (``D``, the
``AO32`` selects) and at scan inputs. The partition clocks stayed aligned at
the fast corner (375.7 ps mean at the top), so the cause is not yet known.
It is the first thing to look at before detailed routing.

Run times on 4 threads: synthesis to placement about 2 min, clock tree
37 s, global route and repair 47 s. Both runs took the RTL of one snapshot
of the working tree, and every figure rests on the partition's views from
its clock tree stage, so they are estimates.
