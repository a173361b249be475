Layouts of release 1.2.1
========================

Both levels laid out anew from the RTL that mends the four function faults
of release 1.2 (run record ``function_faults_1``), with release 1.2's flow
and ``THREADS=8``. The partition ``lane_group_route_35`` and the first top on
it, ``rio_switch_route_33``, come from commit 0975a99; the top
``rio_switch_route_34`` adds the port register step to the top's ECO after
routing (commit 5f696e2), which reruns only the routing stage. Before them,
``lane_group_route_34`` and ``rio_switch_route_32`` were laid out from
commit b411397, which had three of the four mends (all but staging), to see
early whether the new logic meets the clock.

Partition
---------

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_33`` (release 1.2)
     - ``lane_group_route_34`` (three mends)
     - ``lane_group_route_35``
   * - cells at synthesis (flow / sign-off's ``synth_cells``)
     - 35,093 / 35,086
     - 37,532 / not measured
     - 37,468 / 37,461
   * - setup at global route, flow (ps)
     - +9.5
     - +20.9
     - +6.2
   * - setup / hold after the ECO after routing, flow (ps)
     - +33.7 / +5.9
     - +35.3 / +8.9
     - +18.0 / +6.3
   * - sign-off ``slack``, setup / hold (ps)
     - +26.0 / +10.6
     - +34.6 / +11.0
     - +18.3 / +8.7
   * - sign-off ``power`` (mW)
     - 60.783
     - not measured
     - 61.086
   * - ``make measure-feedthrough``
     - 2,444 of 2,444 nets
     - not measured
     - 2,475 of 2,476 nets

``lane_group_route_35`` gave SIGNOFF PASS (28 checks, ``record`` not
applicable in the recording run; final DEF SHA-256 ``24864b10a273…``). Its
function checks were run again after the packing run's second part was added
to the testbench (commit b9754a0): lock, design, bench, coverage,
mutants and gatesim pass, mutants 90% (27 of 30) with the same survivors.
The worst setup path is again a scan input through hold buffers,
``scan_in[1]`` through ``rebuffer5681`` and five hold buffers to the scan
input of ``u_reset_pin.stage[1]``, +18.3 ps at SS. The hold buffers were put
in at global route, and the ECO's removal of spare hold buffers left them, as
on release 1.2's partition. Hold is worst at +8.7 ps at FF, between the
bridge registers.

``make measure-feedthrough`` fails on one net: ``bridge_outer_in[24]`` to
``bridge_spine_out[24]`` climbs from M3 to M5 at the macro band's south edge,
and its M4 patch reaches 12 nm into the band (review finding R13, open
again). ``make gate-enables`` on the routed levels, with
``lane_group_route_34``'s and ``rio_switch_route_32``'s synthesized netlists
as the reference (the same 174 and 48 gates): every enable meets, worst
+46.4 ps of setup at SS (``u_egress.u_adapter1.g_carry.u_carry_gate``) and
+51.2 ps of hold at FF in the partition.

Top
---

``rio_switch_route_33`` failed sign-off's ``clocks`` check on one port
register::

   fail port_skew/func/SS/clk: 0.053541 ns (at most 0.047059),
        u_maintenance.cfg_req_port[10]$_DFF_P_/CLK at 0.6764, mean 0.6229; 1 of 29 port registers over

That register heads scan chain 7 (its scan input comes from ``scan_in[7]``)
and loads through the maintenance unit's request clock gate, whose branch is
deeper than the port registers' mean. The top's ECO now moves a port
register that comes more than 30 ps after the mean up the tree, one level a
round. On ``rio_switch_route_34`` it moved two registers::

   port register u_maintenance.cfg_req_port[10]$_DFF_P_: +59.2 ps to +36.1 ps from the mean
   port register u_maintenance.g_store_word[1].value[49]$_DFF_P_: +48.4 ps to +9.5 ps from the mean
   port register u_maintenance.cfg_req_port[10]$_DFF_P_: +36.1 ps to +14.7 ps from the mean

The same run of ``rio_switch_route_33`` failed ``mutants`` at 83.3% (25 of
30, bar 85%). Five survivors lie in instances that no packing set reached
(``u_lg0``'s port 3 adapter, ``u_lg4``'s and ``u_lg5``'s egress), and the
packing run now also packs into group 0 in 1x, group 4 in 2x and group 5 in
4x.

Sign-off of ``rio_switch_route_34`` with ``--record`` (final DEF SHA-256
``83a849364a3d…``)::

   PASS  clocks       10 of 10 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   figures: synth_cells=22110 power_mw=388.34 setup_slack_ns=0.013008 hold_slack_ns=0.016974
   SIGNOFF FAIL rio_switch (not signed off): 28 passed; failed: mutants

The top's mutant score stands in ``signoff/pending`` as
``rio_switch:mutants:all``, under which the verdict is SIGNOFF OPEN; that
verdict was not seen in a run, since the row was written after it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rio_switch_route_31`` (release 1.2)
     - ``rio_switch_route_34``
   * - setup at global route, flow (ps)
     - not recorded here
     - +11.9
   * - sign-off ``slack``, setup / hold (ps)
     - +30.9 / +14.4
     - +13.0 / +17.0
   * - whole-core power on the workload (mW)
     - 385.46
     - 388.34
   * - IR drop, VDD / VSS, top alone (sign-off ``ir``)
     - 1.235% / 1.239%
     - 1.241% / 1.245%
   * - flat timing, setup / hold (ps)
     - +27.4 / +10.8
     - +7.6 / +9.1

Project checks
--------------

``make signoff-checks THREADS=4`` on ``lane_group_route_35`` with
``rio_switch_route_34`` ran 26 steps, and only ``measure`` failed: its
``measure-feedthrough`` (one net, above) and its IR split, which needs the
top's sign-off report and was run again once that report existed::

   all  func  slow   setup   7.6 ps  hold 28.8 ps     (flat timing)
   all  func  fast   setup 235.8 ps  hold  9.1 ps
   PORT SKEW PASS    (worst pair +26.0 ps at SS, -30.6 ps at FF; bar 47.1 ps)
   FLAT BUDGETS PASS (func and shift, SS and FF; tightest 17.3 ps, u_lg5/cfg_rsp_data[2] early at FF)
   FIGURE feedthrough_nets_passing 2475 of 2476
   PASS: rail VDD drops 2.086% in all (lane_group 0.845%, rio_switch 1.241%), limit 3.0%
   PASS: rail VSS drops 2.047% in all (lane_group 0.801%, rio_switch 1.245%), limit 3.0%

CI on the same commit also found that ``make partition-outline`` derives a
168.48 um outline from the new netlist at 53% starting utilization, above
the die limit of 27,700 um2; the layouts keep 166.32 um (53.5%), and the
step stands in ``signoff/pending`` as a listed miss. The release bars
(``--release``) were not run on these layouts: each level was signed off by
a whole run with ``--record`` instead, and no clean-checkout rebuild was made.
