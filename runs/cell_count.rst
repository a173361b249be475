Cell count at synthesis
=======================

Synthesis of the RTL at commit 8e7b635, with the flow's settings (slow
corner, LVT and RVT, registers kept by name), gave these counts. The top is
counted with the six partitions as blocks.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - estimate
     - ceiling in the limits
   * - ``lane_group``
     - 36,465
     - 9,485
     - 21,000
     - 42,000
   * - ``rio_switch`` alone
     - 23,292
     - 6,621
     - 18,000
     - 36,000
   * - all levels (six partitions and the top)
     - 242,082
     - 63,531
     - 144,000
     -

The release run of release 1.1 (commit d16fcb1, run record
``release_1_1``), with the RTL unchanged and the constraints of that
release, gave 36,385 cells and 9,485 registers in the partition and 23,490
cells and 6,621 registers at the top alone, 241,800 cells over all levels
(sign-off's ``synth_cells``). The breakdown below is from the synthesis at
8e7b635.

``STAGE_DEPTH`` is 4. The first synthesis of the partition, with the depth at
8 and before any of the size and timing work, gave 45,315 cells and 10,363
registers. Setting the depth to 4, the lowest that the plan accepts, is the
setting nearest to the 21,000-cell estimate. The bench passes at 4, with the
staging queue full at its peak and no overflow. The partition remains 74%
above the estimate, and the whole core 68% above it.

The reasons are in the storage, not in logic added to reach a size:

- A partition holds 9,485 registers. The library's flops have only an
  inverted output, and synthesis keeps each register's polarity so that the
  equivalence and RTL checks can pair it with the source, so most registers
  come with an inverter (6,756 inverters in the partition).
- Registers that load on an enable need a hold multiplexer (4,353 AO32 cells),
  except where a group of at least 16 bits shares an enable and loads through
  a clock gate (86 clock gates).
- The 128-bit word stores are the largest groups: adapter slots (4, 3, 3 and 3
  words), the staging queue (4 words), the egress prefetch pool (12 words),
  the transmit carry, the output queue of the scheduler (4 entries) and the
  bank pin and read registers.
- At the top the twelve bus stations hold two entries of 145 bits each, about
  3,500 registers.

The estimate of 21,000 cells is what the plan gives for about 2,900 um2 of
logic. The partition's cells take 5,480 um2 at synthesis (14,260 um2 with the
7 macros), which sets its outline at 166.32 um for 53% utilization instead of
the 148 um of the plan.
