lane_group, crossbar sideband with a reset
==========================================

This run rebuilt both levels with ``make signoff`` on 8 threads, from commit
338c78c, the first with an RTL change after the freeze: the transmit
scheduler's sideband register has a reset (run record
``lane_group_four_state_1``). Flow and constraints were those of
``lane_group_route_2``.

Clock slew at one SRAM's leaf
-----------------------------

The partition's whole sign-off run failed one check:

::

  FAIL  clocks       8 of 10 items passed, 2095 s
          fail slew/func/TT: 70.721 ps (at most 60), u_buffer.pin_data[489]$_DFF_P_/CLK; 5 of 9485 pins over
  SIGNOFF FAIL lane_group (not signed off): 26 passed; failed: clocks

The clock tree stage hangs each SRAM clock pin on the leaf of the register
nearest to it. For bank 3 that was ``pin_data[489]``, 4.6 um from the pin,
but its leaf ``clknet_leaf_137_clk`` served the egress descriptors, and its
buffer stood at (121.0, 136.6), about 35 um from the bank's pin and its four
pin registers. The leaf had 44 registers and the macro on 38 um by 110 um,
and the registers at its far end saw 70.7 ps at the typical corner. The
previous layout had placed the same leaves differently and passed.

The SRAM clock now joins the leaf whose buffer stands nearest to its pin
(commit 80189e7). Bank 3 then joins
a leaf 3.4 um away, and every macro one within 10.5 um
(``lane_group_route_4``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_2``
     - ``lane_group_route_3``
   * - sign-off setup / hold
     - +40.8 / +7.8 ps
     - +17.0 / +7.6 ps
   * - clock slew at TT, worst pin
     - within 60 ps
     - 70.7 ps
   * - placed cells
     - 45,647
     - 45,990
   * - IR drop
     - 0.59%
     - 0.85%
   * - mutants, all and control logic
     - 90% and 95%
     - 90% and 95%

The top was built on this partition too. At global route it had +0.8 ps of
setup and +15.4 ps of hold. Its sign-off run was stopped once the partition
had failed, with 23 checks passed and two open on their ``tool:`` rows
(``placement``, item ``legal``, and ``ir`` at 1.51% and 1.52%). ``drc``,
``mutants``, ``levels`` and ``goals`` were not reached. The two tool rows
were tried again with sign-off 1.6d and still stand.
