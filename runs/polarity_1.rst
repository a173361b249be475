Register polarity in the partition
==================================

The kit's flops have only an inverted output, and synthesis keeps each
register's polarity so that the equivalence and RTL checks can pair it with
the source. Release 1.1's partition carries 6,740 inverters at synthesis,
most of them restoring a flop's polarity. This run tried the recovery of
*Switch core plan*, "Release 1.2: area and power recovery": store a register
inverted where that removes an inverter, with its name kept, while every
check still proves the netlist. It ran on release 1.1's RTL (commit
efe1f35), in a build folder of its own.

Setting
-------

Dropping the same-polarity rule alone gave a netlist identical to release
1.1's, since the register policy that pairs registers by name also holds
their polarity. Only the free register policy lets a register store its
complement. Under it every register keeps its name, but 66 bits that it
would join or drop (reset pipe stages, copies of the bank select, staged
indexes, two carry flags) had to be kept by name. The settings stand in the
tools notes; the flow's synthesis script was not changed.

.. list-table::
   :header-rows: 1

   * - synthesis of the partition
     - cells
     - inverters
     - AO32
     - area with macros (um2)
   * - release 1.1's settings
     - 36,392
     - 6,740
     - 4,527
     - 14,257.4
   * - free policy, polarity kept
     - 36,564
     - 7,395
     - 4,426
     - 14,226.5
   * - free policy, polarity free
     - 35,098
     - 5,562
     - 4,373
     - 14,161.1

1,730 registers stored their complement, which took out 1,178 inverters,
1,294 cells and 96.3 um2 (1.7% of the logic area). All 9,485 registers kept
their names, and the scan swap, which maps D, CLK and QN to the same pins of
the scan flop, swapped every one.

Checks
------

- The project's equivalence proof of the placed netlist passed (``make
  lane_group-equiv``, with registers not paired one to one).
- Sign-off's ``equiv`` passed: it compares the layout with the synthesized
  netlist, which holds the same inverted registers.
- Sign-off's ``rtl`` failed. It pairs each register of the netlist with the
  RTL's by name and compares next states::

    FAIL  rtl          3 of 6 items passed, 257 s
            fail outputs: 288 of 583 outputs differ from the RTL: cfg_rsp_valid, lane_rx_ready[0], ...
            fail registers: 7734 of 9366 registers' next states differ from the RTL: u_adapter_0.g_slot[0].g_word[0].word_stored[0], ...
            fail macros: 870 of 877 macro inputs differ from the RTL: u_parse.u_table.u_macro/addr_in[0], ...

  1,706 of the 1,730 inverted registers are among the failing points, and
  the rest of the failing points read inverted registers. The control
  netlist, with polarity kept under the same policy, passed the same check
  (``PASS rtl 6 of 6 items passed``).

Both checks ran on the clock tree stage's DEF, because the inverted netlist
did not route: global routing stopped with congestion over the bridge band
(GRT-0116, 170 congested M5 edges near x = 9 um, y = 41 um), where release
1.1's netlist routes at the same stage.

Result
------

Sign-off's ``rtl`` check cannot pair an inverted register, so polarity stays
as it was and synthesis keeps the same-polarity rule. The inverters stay in
both levels. The top was not tried. Had the check passed, the area saved
(96.3 um2) would not have moved the partition outline either, which needs
the netlist 240 um2 under the gated one (*Switch core plan*, outline).
