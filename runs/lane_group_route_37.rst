Layouts of release 1.2.3
========================

Both levels laid out anew from the RTL that mends the cut-through fault of
release 1.2.2 (run record ``function_faults_3``), with release 1.2.2's flow.
One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout
of commit a49fe8b (a fresh clone with an empty ``build``) synthesized,
placed, routed and merged both levels, wrote the partition's views, judged
each level and ran the project's checks. It produced the partition
``lane_group_route_37`` and the top ``rio_switch_route_36`` and ended after
100 minutes with::

   make signoff: 0 of 30 steps failed

Partition
---------

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_36`` (release 1.2.2)
     - ``lane_group_route_37``
   * - cells at synthesis (flow / sign-off's ``synth_cells``)
     - 41,813 / 41,806
     - 42,009 / 42,002
   * - setup / hold at global route, flow (ps)
     - +21.6 / +10.8
     - -7.8 / +7.2
   * - setup / hold after the ECO after routing, flow (ps)
     - +34.8 / +5.4
     - +33.2 / +6.0
   * - sign-off ``slack``, setup / hold (ps)
     - +29.3 / +11.3
     - +31.9 / +7.7
   * - sign-off ``power`` (mW)
     - 62.113
     - 62.255
   * - cell area (sign-off, um2)
     - 8,624.0
     - 8,683.4
   * - IR drop, VDD / VSS (sign-off ``ir``)
     - 0.784% / 0.746%
     - 0.598% / 0.594%
   * - mutants, all / control
     - 93.3% / 95%
     - 93.3% / 95%

``lane_group_route_37`` gave SIGNOFF PASS (28 checks; final DEF SHA-256
``a30fe53eaf8c…``)::

   PASS  slack        36 of 36 items passed, 258 s
   PASS  drc          3 of 3 items passed, 1312 s
   PASS  mutants      2 of 2 items passed, 1460 s
   figures: ... synth_cells=42002 ... power_mw=62.255 ... setup_slack_ns=0.031875 hold_slack_ns=0.007724
   SIGNOFF PASS lane_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is again a scan input, ``scan_in[5]`` into the scan
input of ``u_egress.rx_data[50]``, +31.9 ps at SS, which meets release
1.2's target of +29.6 ps. Hold is worst at +7.7 ps at FF, from
``u_descriptors.lookup_pointer[20]`` into the scan input of
``u_parse.merged_entry[22]``, and misses the target of +8.8 ps. Global
route was 7.8 ps short of setup, and detailed routing and the ECO stage
closed it, as in earlier partitions. The mutant survivors are those of
release 1.2.2 (24, 28 and control 107, numbered anew).

Top
---

``rio_switch_route_36`` (final DEF SHA-256 ``51a5e37cd48a…``)::

   PASS  slack        36 of 36 items passed, 475 s
   PASS  clocks       10 of 10 items passed, 1775 s
   PASS  mutants      2 of 2 items passed, 2572 s
   PASS  drc          3 of 3 items passed, 3586 s
   figures: ... synth_cells=21982 ... power_mw=395.62 ... setup_slack_ns=0.022723 hold_slack_ns=0.014474
   SIGNOFF PASS rio_switch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Mutants score 90% (27 of 30; survivors 1, 15 and 19) and control logic 80%.
The worst setup path runs from ``rst_n`` into the top's reset stage
``u_reset_pin.stage[1]``, +22.7 ps at SS; hold is +14.5 ps at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rio_switch_route_35`` (release 1.2.2)
     - ``rio_switch_route_36``
   * - setup / hold at global route, flow (ps)
     - +23.9 / +15.4
     - -0.6 / +15.3
   * - setup / hold after the ECO after routing, flow (ps)
     - +26.3 / +16.5
     - +40.1 / +14.8
   * - sign-off ``slack``, setup / hold (ps)
     - +30.4 / +16.1
     - +22.7 / +14.5
   * - whole-core power on the workload (mW)
     - 394.65
     - 395.62
   * - IR drop, VDD / VSS, top alone (sign-off ``ir``)
     - 1.262% / 1.267%
     - 1.265% / 1.270%

Project checks
--------------

The project's checks ran in the same ``make signoff``::

   CLASS all func slow | setup 15.7 ps, 0 failing, rst_n -> u_reset_pin.stage[1]$_DFF_P_/D
   CLASS all func fast | hold 11.8 ps, 0 failing, u_lg0/u_config.cfg_rsp_data[13]$_DFFE_PP_/QN -> u_lg0/u_config.request_dest[3]$_DFF_P_/SI
   WORST PAIR func slow | crossbar | ... u_lg5/u_scheduler.xbar_tx_side[0] -> g_station[5].u_station_in.out_word[128] | skew -32.0 ps
   WORST PAIR func fast | crossbar | ... u_lg4/u_scheduler.xbar_tx_side[0] -> g_station[4].u_station_in.out_word[128] | skew -25.6 ps
   FLAT BUDGETS PASS (tightest 5.6 ps, u_lg4/bridge_outer_in[43] late at SS)
   FIGURE feedthrough_nets_passing 2466 of 2466 (136 bits each way, 48856.1 um of wire)
   FIGURE utilization_lane_group_final 0.4848
   PASS: rail VDD drops 1.863% in all (lane_group 0.598%, rio_switch 1.265%), limit 3.0%
   PASS: rail VSS drops 1.864% in all (lane_group 0.594%, rio_switch 1.270%), limit 3.0%

Flat setup, +15.7 ps on the same reset path as the top's own worst, misses
release 1.2's target of +17.7 ps; flat hold meets +9.5 ps. Every
feedthrough net stays on M5 over the macro band, so finding R13 stays
closed. ``make partition-outline`` is not a sign-off step: it derives a
172.80 um outline from the netlist, above the die limit, and stays a listed
miss.

After the run, ``make gate-enables GATES_STAGE=6_final`` was run from the
main checkout on this build (``GATES_FROM``), with release 1.2.2's
synthesized netlists as the references. No gate is new. The partition's 210
gates keep +35.5 ps of setup at SS
(``u_adapter_0.g_slot[4].g_word[0].u_gate``) and +48.4 ps of hold at FF
(``u_egress.u_rx_gate``); the top's 48 keep +47.9 ps and +63.5 ps, both at
``u_width_capture.u_capture_gate``.

Not run: the release bars (``--release``), and CI on a fresh clone before
landing.
