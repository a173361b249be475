lane_group, LVT clock tree and global route
===========================================

This run took the partition through global route with the two changes that
``lane_group_cts_1`` asked for: an LVT tree with a 50 ps slew aim, and a
hold margin of 8 ps. The RTL and the placement are the same as in that
run.

::

  Clock net "clk" has 9294 sinks.  Created 491 clock buffers.
  Path depth 8 - 12
  Latency 285.6 - 307.3 ps, skew 21.7 ps, largest slew at a register 52.1 ps

  Found 2140 endpoints with hold violations.
  Inserted 5858 hold buffers.

The insertion fell by 96 ps and the hold buffers by 2,400. Chains that end at
a scan input fell from 2,709 to 1,094. The 653 chains in front of the SRAM
write data inverters hardly changed, because the SRAM's own 55 ps hold time
sets them. The slew at the registers is 52 ps at the slow corner, which
stays under the 60 ps that sign-off allows at the typical corner.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - hold buffers
     - cells
     - area (um2)
   * - ``lane_group_cts_1``
     - clock tree
     - +0.6
     - 0
     - +12.9
     - 8,449
     - 46,002
     - 15,939
   * - this run
     - clock tree
     - +4.9
     - 0
     - +8.0
     - 5,972
     - 43,466
     - 15,744
   * - this run
     - global route
     - +14.9
     - 0
     - +8.1
     - 7,092
     - 44,673
     - 15,847

Areas include the 8,778 um2 of macros. The core is at 59% after global
route, against 52% at the floorplan and 57% after placement.

Global route with the flow's 25% reserve on every layer left 45 tracks of
overflow on 44 gcell edges, and 27 after repair, all with free tracks left.
Vertical layers carry the most (M3 31%, M5 32%, M4 28%, M2 14%, M6 23%). The
tightest spot is at (48, 43) um, where the lower edge of the macro band meets
the channel of the first bank pair, at 105% of what detailed routing can
fill, and 0.3% of the die is above 100%. That does not justify a change of
layer settings, so the flow's reserve stays.

After global route the worst setup ends are descriptor queue entries and the
egress adapter's fetch pointer, at +15 ps. The worst hold ends are scan
inputs of the crossbar and bridge output registers, at +8 ps. The mean
clock arrival at the registers is 292.8 ps at the slow corner and 178.8 ps
at the fast one. The partition's timing views were written from the clock
tree database (282.8 ps and 173.2 ps of mean insertion in the views).

Run times on 4 threads: placement 1 min 20 s, clock tree and repair 44 s,
global route and repair 26 s.

Nothing was routed in detail. The port budgets of this run are the ones in
``doc/budgets.rst``, with 370 ps outside on the lane ports.
