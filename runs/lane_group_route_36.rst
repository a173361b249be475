Layouts of release 1.2.2
========================

Both levels laid out anew from the RTL that mends the two function faults
of release 1.2.1 (run record ``function_faults_2``), with release 1.2.1's
flow and ``THREADS=8``. The partition ``lane_group_route_36`` and the top
``rio_switch_route_35`` come from commit 2e45213; later commits change
tests and documents only. One ``make signoff SIGNOFF_FRESH=0
SIGNOFF_ARGS=--record`` at commit 8867377 judged both levels on them and
ran the project's checks, reusing the built stages.

Two earlier runs of the same command on the same layouts were stopped. The
first, at commit b398fa9, gave SIGNOFF PASS in the partition and left the
top's mutant score at 83.3%; the packing run's fixed sets followed. The
second, at commit 48e4ec6, gave SIGNOFF PASS in the partition again, and
the top's ``mutants`` failed only because its pending row stood under a
passing score (``nothing fails under the pending row
rio_switch:mutants:all: remove the row``). The row was removed.

Partition
---------

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_35`` (release 1.2.1)
     - ``lane_group_route_36``
   * - cells at synthesis (flow / sign-off's ``synth_cells``)
     - 37,468 / 37,461
     - 41,813 / 41,806
   * - setup / hold at global route, flow (ps)
     - +6.2 / not recorded
     - +21.6 / +10.8
   * - setup / hold after the ECO after routing, flow (ps)
     - +18.0 / +6.3
     - +34.8 / +5.4
   * - sign-off ``slack``, setup / hold (ps)
     - +18.3 / +8.7
     - +29.3 / +11.3
   * - sign-off ``power`` (mW)
     - 61.086
     - 62.113
   * - cell area (sign-off, um2)
     - 7,724.8
     - 8,624.0
   * - mutants, all / control
     - 90% / 95%
     - 93.3% / 95%

``lane_group_route_36`` gave SIGNOFF PASS (28 checks; final DEF SHA-256
``4ce399c54218…``)::

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=41806 power_mw=62.113 setup_slack_ns=0.029274 hold_slack_ns=0.011309
   SIGNOFF PASS lane_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is again a scan input behind hold buffers,
``scan_in[0]`` through four hold buffers into the scan input of
``u_descriptors.entry_words[114]``, +29.3 ps at SS. Hold is worst at
+11.3 ps at FF, between two staging slots. The netlist stands 194 cells
under the partition's ceiling of 42,000.

Top
---

The top's ECO after routing moved one port register up the clock tree::

   port register u_maintenance.g_store_word[0].value[20]$_DFF_P_: +37.0 ps to -2.3 ps from the mean

``rio_switch_route_35`` (final DEF SHA-256 ``7cad4eb4c105…``)::

   PASS  clocks       10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=22300 power_mw=394.65 setup_slack_ns=0.03037 hold_slack_ns=0.016111
   SIGNOFF PASS rio_switch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Mutants score 90% (27 of 30; survivors 1, 15 and 19) and control logic 80%.
The worst setup path runs from ``bridge_serdes_rx[134]`` into ``u_lg1``,
+30.4 ps at SS; hold is +16.1 ps at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rio_switch_route_34`` (release 1.2.1)
     - ``rio_switch_route_35``
   * - setup / hold at global route, flow (ps)
     - +11.9 / not recorded
     - +23.9 / +15.4
   * - setup / hold after the ECO after routing, flow (ps)
     - not recorded
     - +26.3 / +16.5
   * - sign-off ``slack``, setup / hold (ps)
     - +13.0 / +17.0
     - +30.4 / +16.1
   * - whole-core power on the workload (mW)
     - 388.34
     - 394.65
   * - IR drop, VDD / VSS, top alone (sign-off ``ir``)
     - 1.241% / 1.245%
     - 1.262% / 1.267%

Project checks
--------------

The project's checks ran in the same ``make signoff``, which ended with
``make signoff: 0 of 30 steps failed`` (87 minutes with both sign-off
runs)::

   CLASS all func slow | setup 24.7 ps, bridge_serdes_rx[134] -> u_lg1/u_bridge_south.data_out[134]
   CLASS all func fast | hold 11.7 ps, u_lg2/u_bridge_north.data_out[71] -> u_lg2/u_bridge_north.data_out[72]/SI
   WORST PAIR func slow | crossbar | u_lg5/u_scheduler.xbar_tx_data[75] -> g_station[5].u_station_in.skid_word[75] | skew +21.9 ps
   WORST PAIR func fast | crossbar | u_lg2/u_scheduler.xbar_tx_data[29] -> g_station[2].u_station_in.skid_word[29] | skew -18.7 ps
   FLAT BUDGETS PASS (tightest 16.4 ps, u_lg1/cfg_rsp_data[13] early at FF)
   FIGURE feedthrough_nets_passing 2612 of 2612 (136 bits each way, 49111.2 um of wire)
   FIGURE utilization_lane_group_final 0.4815
   PASS: rail VDD drops 2.046% in all (lane_group 0.784%, rio_switch 1.262%), limit 3.0%
   PASS: rail VSS drops 2.012% in all (lane_group 0.746%, rio_switch 1.267%), limit 3.0%

Every feedthrough net stays on M5 over the macro band again, so finding R13
is closed on this layout. Flat timing meets release 1.2's targets
(+17.7 / +9.5 ps). ``make partition-outline`` is not a sign-off step: it
derives a 172.80 um outline from the netlist, above the die limit, and
stays a listed miss. The release bars (``--release``) were not run and no
clean-checkout rebuild was made.
