lane_group, reset in four states on its own
===========================================

We ran the partition's reset testbench (``make lane_group-four-state`` and
``make lane_group-four-state-netlist``) on the frozen RTL and on its
synthesized netlist of 36,458 cells and 7 macros, made from the same
checkout. Every register starts unknown, and every input is known from the
start with the lanes idle, both ready inputs high and ``scan_en`` low.
``rst_n`` is low from cycle 5, and the partition's two reset stages make it
act at cycle 7. Each run then goes on idle for 600 cycles.

Which outputs are checked
-------------------------

Control outputs must be 0 or 1 in every cycle from cycle 7. The bridge
outputs must be known from cycle 1, because their registers have no reset
and their inputs are known from the start. Data buses count only while
their valid is high.

.. list-table::
   :header-rows: 1

   * - kind
     - outputs
   * - control
     - ``lane_rx_ready``, ``lane_tx_valid``, ``lane_tx_sop``,
       ``lane_tx_eop``, ``lane_tx_error``, ``xbar_tx_valid``, every field of
       ``xbar_tx_side``, ``xbar_rx_ready``, ``cfg_rsp_valid``
   * - data, with their valid
     - ``lane_tx_data`` (each lane's ``lane_tx_valid``), ``xbar_tx_data``
       (``xbar_tx_valid``), ``cfg_rsp_data`` (``cfg_rsp_valid``)
   * - bridge, from cycle 1
     - ``bridge_outer_out``, ``bridge_spine_out``
   * - not checked
     - ``scan_out``, which carries the last flop of each chain and means
       nothing with ``scan_en`` low

The testbench also fails a valid output that rises in the idle core, and a
``lane_rx_ready`` that rises before the route table is cleared or has not
risen on every lane 64 cycles after that.

Result
------

Every run fails on the crossbar sideband and on nothing else:

::

  cycle 7: xbar_tx_side[15] start unknown (x)
  ERROR xbar_tx_side[11:9] destination port unknown in 601 cycles, first cycle 7, last cycle 607
  ERROR xbar_tx_side[8:7] egress port unknown in 601 cycles, first cycle 7, last cycle 607
  rst_n low in cycles 5 to 5, reset acted at cycle 7, checked to cycle 607
  lane_rx_ready high on every lane from cycle 264, 257 cycles after the last reset cycle
  BENCH FAIL 8 errors

.. list-table::
   :header-rows: 1

   * - output
     - RTL, unknown in cycles
     - netlist, unknown in cycles
   * - ``xbar_tx_side[11:9]`` destination port, ``[8:7]`` egress port
     - 7 to the end of the run
     - 7 to the end of the run
   * - ``xbar_tx_side[15:12]``, ``[3:0]``
     - 7 to 10
     - 7 to 10
   * - ``xbar_tx_side[6:4]`` source port
     - known
     - 7
   * - every other control output
     - known
     - known

The three runs (8-cycle reset in 4x, one-cycle reset in 1x and in 2x) give
the same cycles. ``lane_rx_ready`` rises 257 cycles after the last reset
cycle in each of them, on the RTL and on the netlist.

Cause
-----

The sideband travels beside the bank read through three stage registers,
the output queue and the output port register of the transmit scheduler,
and none of them has a reset. The port register loads whenever it is free,
valid or not, so the reset values of the scheduler reach the port four
cycles after the reset has acted (cycle 11). The destination fields are
taken from the route of the packet being sent, which is loaded only when a
packet is picked, so they stay unknown until the first packet leaves. On the
netlist the source port, which comes from ``cfg_group_id``, stays unknown
one cycle longer. The port register chooses between the output queue and
the last stage register by the queue count, which is unknown until the
reset acts. The netlist's multiplexer then passes an unknown, where the
RTL's if statement takes the stage register.

The interface moves a word only where valid and ready are both high, so no
word with an unknown field is ever taken. The top's reset run in four states
passes, so in the RTL no unknown from the sideband reaches a control output
of the top. The top's netlist has not been run in four states.

Fix
---

The output port register of the transmit scheduler now keeps the sideband
apart from the data (commit ``e92d7d3``, the first RTL change after the
freeze). The 16 sideband flops have a reset and a clock gate of their own,
whose enable is the port register's load or the reset, since the load is
unknown before the first reset. In a load without a word they are cleared.
``xbar_tx_ready`` still reaches only clock-gate enables.

.. list-table::
   :header-rows: 1

   * - run
     - before (commit ``0e6dc39``)
     - after (commit ``e92d7d3``)
   * - RTL, three reset runs
     - BENCH FAIL, 8 errors each
     - BENCH PASS
   * - synthesized netlist, three reset runs
     - BENCH FAIL
     - BENCH PASS
   * - top's reset run in four states
     - BENCH PASS
     - BENCH PASS
   * - benches of both levels (sign-off ``bench``) and coverage
     - pass
     - pass, the same figures

Bad cases
---------

``make four-state-bad-case`` runs two cases from ``tests/cases``, and both
fail with the expected output named:

::

  ERROR lane_rx_ready unknown in 608 cycles, first cycle 7, last cycle 614
  tests/cases/four_state_skip_reset.txt: rejected, lane_rx_ready named
  ERROR xbar_rx_ready unknown in 598 cycles, first cycle 17, last cycle 614
  tests/cases/four_state_unknown_input.txt: rejected, xbar_rx_ready named

On the netlist the same unknown ``xbar_rx_valid`` also makes ``lane_tx_valid``
and its framing unknown from cycle 21, and an unknown ``cfg_req_valid`` makes
``cfg_rsp_valid`` unknown from cycle 19. The RTL shows neither, because its
if statements take the else branch on an unknown condition.

Not checked
-----------

- The placed and routed netlists, and any start other than all unknown.
- Inputs other than idle, and the partition under traffic.
