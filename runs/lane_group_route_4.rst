lane_group, SRAM clocks on the nearest leaf buffer, signed off
=============================================================

This run rebuilt both levels with ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` from a clean worktree of commit 80189e7. It differs
from ``lane_group_route_3`` only in how the clock tree stage picks the leaf
for each SRAM clock pin: the leaf whose buffer stands nearest to the pin,
not the leaf of the nearest register.

Leaf choice
-----------

::

  u_buffer.g_bank\[0\].u_bank.u_macro clk joins clknet_leaf_34_clk, 10.5 um away
  u_buffer.g_bank\[1\].u_bank.u_macro clk joins clknet_leaf_46_clk, 2.3 um away
  u_buffer.g_bank\[2\].u_bank.u_macro clk joins clknet_leaf_127_clk, 2.0 um away
  u_buffer.g_bank\[3\].u_bank.u_macro clk joins clknet_leaf_143_clk, 3.4 um away
  u_egress.u_buffer.u_bank_even.u_macro clk joins clknet_leaf_155_clk, 3.5 um away
  u_egress.u_buffer.u_bank_odd.u_macro clk joins clknet_leaf_157_clk, 5.1 um away
  u_parse.u_table.u_macro clk joins clknet_leaf_105_clk, 8.0 um away

The distances are now from the leaf's buffer. The worst clock slew at the
typical corner fell from 70.7 ps to 39.5 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow (tracks)
     - router violations
   * - clock tree
     - +3.1
     - 0
     - +8.1
     -
     -
   * - global route
     - +10.9
     - 0
     - +12.9
     - 81
     -
   * - routed, extracted
     - +6.3
     - 0
     -
     -
     - 0
   * - sign-off
     - +17.2
     - 0
     - +9.8
     -
     - 0

The routed row is the flow's final report at the slow corner, and the
sign-off row is sign-off's worst slack over both modes and all corners. The
layout has 45,730 cells without taps and fillers, 464,462 um of wire and
534,359 vias.

Sign-off
--------

The whole run (``build/signoff/lane_group``, 39 minutes) gave SIGNOFF PASS:

::

  PASS  slack        36 of 36 items passed, 567 s
  PASS  clocks       10 of 10 items passed, 1387 s
  PASS  ir           2 of 2 items passed, 1831 s
  PASS  gatesim      18 of 18 items passed, 2015 s
  PASS  drc          3 of 3 items passed, 2166 s
  PASS  mutants      2 of 2 items passed, 2323 s
  SIGNOFF PASS lane_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_2``
     - ``lane_group_route_4``
   * - setup slack, hold slack
     - +40.8 ps, +7.8 ps
     - +17.2 ps, +9.8 ps
   * - clock skew, port skew, clock slew at TT
     - 35.4 ps, 17.3 ps, within 60 ps
     - 35.9 ps, 17.9 ps, 39.5 ps
   * - static IR drop (limit 2.0%)
     - 0.59%
     - 0.85%
   * - power, workload run
     - 74.4 mW
     - 74.4 mW
   * - line and branch coverage
     - 99.2%, 97.9%
     - 99.2%, 97.9%
   * - mutants, all and control logic
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - cells at synthesis, placed
     - 36,458, 45,647
     - 36,427, 45,730

Setup slack is 23.6 ps lower than on ``lane_group_route_2``. The two worst
paths start at the input port ``cfg_width_map[0]``, under its port budget,
and end at ``u_egress.cut_group[5]`` and ``[4]`` (+17.2 and +19.1 ps). The
worst path between registers has +34.2 ps, inside the ingress adapter of
port 0. The drc check ran
the deck on 58 of the die's 289 windows, as it does for a block of this
size. The four surviving mutants are those of the earlier runs.

Macro channels and the route decision
-------------------------------------

Cell density in the channels between facing banks
(``scripts/channel_density.py``, finding R11):

::

  channel                                       width um  area um2  cells  density
  placed
  u_buffer.g_bank[0].u_bank | g_bank[1].u_bank     12.02    1009.5    607    11.5%
  u_buffer.g_bank[2].u_bank | g_bank[3].u_bank     12.03    1010.4    602    11.4%
  u_egress.u_buffer.u_bank_even | u_bank_odd       12.03    1010.4    554    11.2%
  final
  u_buffer.g_bank[0].u_bank | g_bank[1].u_bank     12.02    1009.5   1551    19.6%
  u_buffer.g_bank[2].u_bank | g_bank[3].u_bank     12.03    1010.4   1442    18.5%
  u_egress.u_buffer.u_bank_even | u_bank_odd       12.03    1010.4   1239    17.1%

The route decision path (finding R12) from the route table's read data to
``u_descriptors.entry_cut[25]`` meets setup by 64.5 ps at SS on the
extracted layout (``scripts/path_report.tcl``), against 58.6 ps on
``lane_group_route_2``.
