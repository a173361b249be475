lane_group, third placement
===========================

The RTL now gates the clocks of the wide egress registers through the clock
gate wrapper. Synthesis gave 45,315 cells, 10,363 of them registers, and
area 15,334 um2 with the macros. The route table still has no register at
its pins, so it stands without a strip of its own. Every floorplan and scan
check passes: 8 chains of 1,291 to 1,296 flops, every flop on a chain, the
bridge bits straight across on M5 between 7.98 and 36.54 um, clear of the
crossbar pins at 58.38 to 118.28 um.

Placement timing at the slow corner, ideal clocks, 1,014 failing endpoints:

::

  worst slack max -113.1
  tns max -33130.4
  u_buffer.bank_at_macro[0]$_DFF_P_ -> u_buffer.read_data[108]$_DFF_P_/D  -113.1

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst (ps)
     - endpoints
   * - ``u_buffer.bank_at_macro``
     - ``u_buffer.read_data``
     - -113
     - 7
   * - ``u_staging.turn``
     - ``u_buffer.pin_data``
     - -105
     - 165
   * - ``u_scheduler.current_index``
     - ``u_staging.slot_data``
     - -104
     - 288
   * - ``u_adapter_2.completed``
     - ``u_buffer.pin_data``
     - -100
     - 29
   * - ``u_staging.turn``
     - ``u_staging.slot_data``
     - -80
     - 227
   * - ``u_egress...arrive_pointer``
     - ``u_egress.xbar_rx_ready``
     - -70
     - 2

The worst path is a select register that steers 512 read-data bits: one
flop drives 27 gates and then a chain of five buffers (400 ps) before the
multiplexer, whose output then runs 17 fF of wire to its register. The next
ones decide the bank and slot of a word in the same cycle that its data is
loaded. These are for the RTL: copies of select registers by bank, and a
register between the decision and the data load. Placement runs no timing
repair, which the flow does after the clock tree.

Run times on 4 threads: synthesis 30 s, floorplan 17 s, placement 45 s.
The equivalence check of this placed netlist is recorded in runs.rst.
