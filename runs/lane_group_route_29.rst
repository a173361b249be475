SRAM clock gating, partition trial
==================================

Register gating alone leaves the partition near 74 mW on the workload
(``lane_group_route_28``), and the core near 466 mW against the target of
448 mW. The seven SRAMs' Liberty power, about 21 mW a partition, is mostly
the macro clock pin's internal power, drawn on every cycle although a bank is
enabled only on some. A macro does nothing on an edge where its enable is
low, so a clock gate opened by that enable leaves the function as it is.
Commit 7c16433 clocks each macro through the RTL's clock gate, opened by the
macro's enable, and commit 8a14d6c keeps the gate in front of the macro in
the clock tree step: the gate's clock pin, not the macro's, leaves the net
before the tree and joins the nearest ungated leaf after it, the gate is
sized to ``ICGx8DC_ASAP7_75t_L`` for the clock slew at the macro pin, and it
stands in its macro's channel region.

This trial ran on commit 403f331's RTL with release 1.1's flow (the
floorplan repair without the dont-use list, no ECO), ``THREADS=4``. The
comparison is the same flow without SRAM gating, ``lane_group_route_25``.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``lane_group_route_25``
     - this run
   * - power_mw
     - 73.630
     - 60.864
   * - internal_power_mw
     - 28.834
     - 16.077
   * - macro_power_mw
     - 59.238
     - 46.270
   * - clock_power_mw
     - 3.178
     - 3.258
   * - setup, worst (func SS, ps)
     - +26.8, ``bridge_outer_in[53]``
     - +16.6, ``bridge_outer_in[65]``
   * - hold, worst (FF, ps)
     - +11.2
     - +9.3, ``u_buffer.pin_data[251]`` into bank 1
   * - clock slew at TT (ps, bar 60)
     - 44.3
     - 38.3

Sign-off's ``slack``, ``clocks``, ``electrical`` and ``power`` checks passed
in both. The macro figure holds the 38 mW that the limits assume for the
seven SRAMs, which gating leaves as it is; their Liberty part falls from 21.2
to 8.3 mW. An ingress bank falls from 3.02 to 0.98 mW, an egress bank from
3.08 to 1.80 mW and the route table from 2.99 to 0.76 mW. The seven gates
take 0.05 mW.

The banks' enables are flops (``pin_enable`` of the ingress and egress
buffers). The route table's is logic (clearing, lookup take, access read or
write), and its gate's enable had the least slack of the seven, +108 ps at
SS; the banks' had +441 to +523 ps. Setup into the macros kept +55.9 ps and
out of them +78.2 ps. The route table's gate had landed 43.8 um from its pin,
above the cut rows, until it joined its macro's channel region.

Costs: hold buffers rose from 5,807 to 6,867, 156 of them on macro pins
against 128, since a macro's clock now comes one gate later. Detailed routing
took 29 minutes, with M5 shorts among four bridge feedthrough nets over bank
0, against one to two minutes before; it ended with no violation. The worst
setup path in both runs is a bridge input, not an SRAM path.

Not run on this trial: equivalence and the RTL check, gate-level simulation,
routing, DRC, LVS, IR and the top. The flow of commit 04c23a2 takes this
gating on from ``lane_group_route_30``.
