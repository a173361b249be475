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

Release 1.2
-----------

Synthesis of release 1.2's RTL (commit 6bd7e2b, the RTL of the layouts
``lane_group_route_33`` and ``rio_switch_route_31``) with the flow's
settings, counted by ``make cell-kinds`` against its count of release 1.1's
netlists in the run record ``recovery_1`` (cells include macros):

.. list-table::
   :header-rows: 1

   * - level
     - release
     - cells
     - flops
     - polarity inverters
     - hold multiplexers
     - clock gates
     - other logic
   * - ``lane_group``
     - 1.1
     - 36,392
     - 9,485
     - 4,117
     - 1,800
     - 87
     - 20,896
   * - ``lane_group``
     - 1.2
     - 35,093
     - 9,485
     - 3,519
     - 1,004
     - 174
     - 20,904
   * - ``rio_switch`` alone
     - 1.1
     - 23,496
     - 6,621
     - 3,862
     - 2,379
     - 6
     - 10,622
   * - ``rio_switch`` alone
     - 1.2
     - 22,278
     - 6,621
     - 4,116
     - 1,635
     - 48
     - 9,852

Sign-off's ``synth_cells`` leaves the macros and the partition blocks out
(35,086 a partition, 22,272 at the top), and over all levels release 1.2
has 6 x 35,086 + 22,272 = 232,788 cells at synthesis by that count,
against 241,800 in release 1.1's release run; the target of
release 1.2 was at most 225,000, and it is missed (``signoff/pending``,
``target-cells``). The partition's 174 clock gates include the seven SRAM
gates of commit 7c16433. The counts of release 1.1 here are those of the
measure run (36,392 and 23,496 cells), a few cells off its release run.
The top's synthesis times its paths against the partition's timing view,
so its count moves with the partition's layout: on the view of
``lane_group_route_30`` it gave 22,552 cells.

What stays: every register keeps its polarity, since sign-off's RTL check
pairs registers by name and refuses a register that stores its complement
(run record ``polarity_1``); the hold multiplexers that remain serve
groups under 4 bits, enables that kept less than 110 ps in release 1.1,
the deep enables that finding P1 keeps off gates
(``head_pointer``, the scheduler's pick, the counters on ``retire``) and
the top's output allocators, whose gating raised the top from 21,996 to
23,038 cells at synthesis and was taken out again.
