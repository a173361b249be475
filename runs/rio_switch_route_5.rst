rio_switch, partition clocks aligned (route_5 to route_9)
=========================================================

Five builds of the top on the partition of ``lane_group_route_5``, each with
``make rio_switch-final`` in a worktree of its own (THREADS 8 for route_5,
6 for the others), followed by ``make flat-port-skew`` and ``make
flat-timing``. They differ only in how the partitions' clocks are aligned
with the top's (``flow/scripts/block_clocks.tcl``). None of them was signed
off; the layout of the last commit is judged in the record of the
``make signoff`` run.

Why
---

On ``rio_switch_route_4`` every partition was later than the top's
registers, by 14 to 28 ps at global route, and none early, so the alignment,
which could only add delay buffers, added none. The port skew across the
levels reached -33.8 ps, and the top put a hold buffer on the
``lane_tx_ready`` inputs into ``u_lg1`` and ``u_lg4``, which cost the flat
timing 6.6 ps.

Builds
------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - alignment
     - port skew, worst pair SS / FF (ps)
     - flat timing
   * - ``rio_switch_route_5``
     - a00730c
     - a late partition's clk pin moves up the tree; slow corner, late
       arrival of the pin against the registers' midway mean
     - -35.6 / +40.0
     - passes, setup +18.8 ps, hold +10.8 ps
   * - ``rio_switch_route_6``
     - 7353056
     - the gap averaged over both corners, midway arrivals, the drivers of
       partition pins sized
     - -42.7 / +45.7
     - not kept
   * - ``rio_switch_route_7``
     - bf7923e
     - as route_6, and again as an ECO on the routed top with extracted
       parasitics
     - +42.6 / +34.8
     - not kept
   * - ``rio_switch_route_8``
     - 0e1b899
     - delay buffers from a quarter step early, undone where no gain
     - +32.8 / +35.1
     - passes
   * - ``rio_switch_route_9``
     - 9ff3ea9
     - drivers sized for the worst corner, RVT buffers among the choices
     - -32.7 / -36.2
     - passes, setup +6.3 ps, hold +10.8 ps

Findings
--------

- Route_5 removed the hold buffer on ``lane_tx_ready`` and the flat timing
  passed, but the port skew grew: the new partition's tree (insertion
  320.4 ps at SS and 200.6 ps at FF, ``lane_group_route_5``) scales less
  between the corners than the top's registers (616 and 369 ps, 1.60 against
  1.67 times), so partitions aligned at SS came about 16 ps late at FF. The
  alignment also compared the clk pin's late arrival with the registers'
  midway mean, 16 ps apart at SS.
- Route_6 measured both corners, but the partitions came out 8 to 19 ps late
  on the routed top where the alignment had left them within 2 ps. Read on
  the same top, global routes with the platform's wire values gave the
  top's mean arrival at SS as 671 ps and ``u_lg0``'s clk pin as 349 ps; the
  extraction gave 616 and 310 ps. The top's registers sit behind longer
  wires, so the estimate delays them more.
- Route_7 therefore aligns once more on the extracted routed top, as an ECO
  at the end of the routing stage (``flow/rio_switch/detail_route.tcl``):
  each change is an incremental global route, a legalization, an
  incremental detailed route (2 s, no violation) and a new extraction (3 s).
  It left five partitions within 3 ps, but ``u_lg4`` 9.9 ps early, just
  short of the half step at which a buffer was added, and its crossbar
  registers then failed.
- Route_8 lowered that threshold, with an undo, and left all six within
  -0.3 to +4.6 ps on average over the corners (about -7 ps at SS, +11 ps at
  FF).
- Route_9 sized the drivers for the worst corner and offered RVT buffers,
  whose delay grows more from FF to SS (BUFx4f: 2.03 against 1.86 times).
  The sizes came out LVT again, one buffer being too little of a partition's
  path to change its scaling, and ``u_lg1`` and ``u_lg4`` stayed 7 ps late,
  under the half step at which a pin moves up the tree. The last commit
  lowers that threshold too.

What limits the port skew
-------------------------

The check holds each port register within 30 ps of the mean of the
registers it exchanges data with. On route_9 the partitions' port registers
spread over about 31 ps at SS and the top's station registers over about
33 ps, and the two trees scale differently between the corners. Shifting a
partition's whole clock moves the worst pair at one corner at the cost of
the other: from the tables of route_7, the shift that would keep ``u_lg1``
within the bar at both corners is a window 0.2 ps wide, and none exists for
``u_lg4``. Meeting the bar needs tighter trees at the port registers of
both levels, or trees that scale alike, not a better alignment. A trial with
RVT buffers throughout the partition's tree gave it a ratio of 1.79, past
the top's 1.67, and was dropped.
