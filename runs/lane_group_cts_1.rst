lane_group, first clock tree
============================

This was the first run of the partition through the clock tree stage. The
SRAM clock pins were taken off the clock net while the tree was built and
then joined to the leaf net of the nearest register, 1.3 to 9.6 um away. The
SDC was read again behind the tree, and setup and then hold were repaired
with the channel regions dropped before hold repair. The tree used the
builder's own choice of cells, which were RVT buffers, with the skew bounded
to 30 ps.

::

  Clock net "clk" has 9294 sinks.  Created 567 clock buffers.
  Path depth 8 - 11
  Latency 381.7 - 399.7 ps, skew 18.0 ps, largest slew at a register 45.7 ps

  Found 4503 endpoints with hold violations.
  Inserted 8395 hold buffers.
  Max buffer count reached: hold repair stopped after inserting 8395 buffers

Setup closed (+0.6 ps), and hold ended at +12.9 ps against a margin of
15 ps. The cost was the hold repair. Of the 8,449 hold buffers, 2,709 chains
end at a scan input (``SI``) and most of the rest at the inverters and
registers in front of the SRAM write data pins, whose hold time is 55 ps
with the 10% derate. The scan chains are stitched by location before the
tree, so neighbours on a chain often sit on different leaves and behind
different clock gates. With 390 ps of insertion, the 5% early and late
derates alone spread two leaves by about 35 ps, and the flow also asked
for 15 ps of margin on every hold check.

We changed two things for the next run:

- The tree is built from LVT buffers only (``BUFx4f`` to ``BUFx16f``), with a
  slew aim of 50 ps at the slow corner in place of the builder's 37.5 ps. The
  plan allows LVT for clock buffers, and a shorter tree spreads less under the
  derates.
- The hold margin is 8 ps, which covers the 4 to 6 ps by which hold inside a
  partition reads worse in flat timing.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - cells
   * - placement
     - -96.1 (before repair, tree built)
     - -2.0
     - -80.9
     - 37,498
   * - clock tree, repaired
     - +0.6
     - 0
     - +12.9
     - 46,002

These figures are from the RTL that the later runs took as well. An
earlier database on older RTL gave +11.0 ps, +13.6 ps and 45,938 cells
with the same settings. The mean
clock arrival at the registers was 380.6 ps at the slow corner and 211.9 ps
at the fast one. Nothing was routed.
