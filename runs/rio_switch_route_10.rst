rio_switch on partition clocks aligned after routing, judged in full
===================================================================

This run is the top of ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from
a clean worktree of commit f7a35af, on the partition of
``lane_group_route_5``. Against ``rio_switch_route_4`` it has the partition
with its supply straps clear of the SRAM pin edges, and the partitions'
clocks aligned over both corners at the tree, at global route and as an ECO
on the extracted routed top (``rio_switch_route_5`` to ``route_9`` give the
steps).

Alignment on the routed top
---------------------------

The ECO at the end of the routing stage took 1 minute 49 seconds, with 45
extractions. The figures are the mean arrival of each partition's registers
less the top's, averaged over SS and FF::

  u_lg0: raised 1 levels, 0 clock delay buffers added, mean arrival +0.1 ps from the top's (was +15.7; slow -7.6, fast +7.9)
  u_lg1: raised 0 levels, 0 clock delay buffers added, mean arrival +7.4 ps from the top's (was +9.7; slow -0.2, fast +15.1)
  u_lg2: raised 1 levels, 0 clock delay buffers added, mean arrival +2.4 ps from the top's (was +17.0; slow -6.4, fast +11.2)
  u_lg3: raised 1 levels, 0 clock delay buffers added, mean arrival +0.0 ps from the top's (was +16.6; slow -7.7, fast +7.8)
  u_lg4: raised 1 levels, 1 clock delay buffers added, mean arrival +5.9 ps from the top's (was +9.2; slow -1.9, fast +13.6)
  u_lg5: raised 1 levels, 0 clock delay buffers added, mean arrival +2.6 ps from the top's (was +17.0; slow -6.2, fast +11.4)

Moving ``u_lg1`` up the tree was tried and undone, since it left the
partition no nearer.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rio_switch_route_4``
     - ``rio_switch_route_10``
   * - overflow at global route
     - 78 tracks
     - 57 tracks
   * - router violations
     - 0
     - 0
   * - WNS, flow's final report at SS
     - +7.7 ps
     - +5.7 ps
   * - sign-off setup / hold
     - +5.6 / +15.0 ps
     - +7.7 / +15.0 ps
   * - flat timing setup / hold
     - -6.6 / +10.2 ps
     - +6.2 / +10.8 ps
   * - port skew across the levels, worst pair SS / FF
     - -33.8 / +32.3 ps
     - -32.2 / -36.1 ps
   * - sign-off IR drop, VDD / VSS (tool rows)
     - 1.51% / 1.52%
     - 1.53% / 1.53%
   * - own IR check at the partition pins, VDD / VSS
     - 0.21% / 0.43%
     - 0.21% / 0.44%

The worst setup path of the top's sign-off and of the flat timing is the
same: ``lane_tx_ready[8]`` into ``u_lg2``'s egress descriptors.

Sign-off
--------

The whole run under ``make signoff`` took 1 hour 31 minutes, 5,438 s of
them in ``drc``::

  OPEN  placement    3 of 4 items passed, 41 s
  PASS  slack        36 of 36 items passed, 501 s
  OPEN  ir           0 of 2 items passed, 1704 s
          fail drop/VDD: 1.5263 % (at most 1), 10.7 mV at u_lg2 (444.36, 87.512)
          fail drop/VSS: 1.5316 % (at most 1), 10.7 mV at u_lg0 (87.72, 87.128)
  PASS  mutants      2 of 2 items passed, 3290 s
  FAIL  drc          3 of 4 items passed, 5438 s
          fail pending/rule/M4.S.2: nothing fails under the pending row rio_switch:drc:rule/M4.S.2: remove the row
          note: the deck ran on 432 of the die's 2160 windows; --seed draws others
  SIGNOFF FAIL rio_switch (not signed off): 26 passed; failed: drc; open: placement, ir

The deck found no M4.S.2 marker, nor any other beyond a stock block's. The
check failed only on the pending row of the old markers, which commit
cc220ac removes. A second whole run on the same layouts, from a worktree of
cc220ac with its testbench (``signoff run signoff/rio_switch.toml -j 8
--record``, 47 minutes), gives::

  PASS  bench        12 of 12 items passed, 322 s
  PASS  gatesim      18 of 18 items passed, 483 s
  OPEN  ir           0 of 2 items passed, 844 s
  PASS  clocks       10 of 10 items passed, 1120 s
  PASS  mutants      2 of 2 items passed, 1677 s
  PASS  drc          3 of 3 items passed, 2652 s
  SIGNOFF OPEN rio_switch (not signed off): 27 passed; open: placement, ir

Its figures stand in ``runs/signoff.csv``. The two open checks stand on
their ``tool:`` rows. The top's own IR check reads 0.21% on VDD and 0.44%
on VSS at the partitions' pins, and its own placement check passes on
161,822 instances. The mutant check keeps the top's four survivors (0, 17,
19 and 102), which *Switch core plan*, Surviving mutants, explains.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells, utilization by sign-off's count
     - 37,148, 81.1%
   * - power
     - 471.9 mW
   * - clock slew at TT, port skew within the level
     - 38.2 ps, 26.4 ps
   * - cells at synthesis over all levels
     - 242,010

Not checked
-----------

- The deck's other 1,728 windows of the top.
- The port skew across the levels passes neither corner (*Flat timing*).
