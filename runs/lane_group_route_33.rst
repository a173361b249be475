Release 1.2's partition and top
===============================

The layouts of release 1.2: the partition of commit 6bd7e2b, whose egress
descriptors keep their framing fields in registers of each entry, and on it
the top ``rio_switch_route_31``, whose ECO holds the partition's output
budgets (commit c0ca4cf). ``THREADS=8``. The release run of release 1.2
built both again from a clean checkout (run record ``release_1_2``).

Partition
---------

Synthesis gave the same 35,093 cells and 14,175.8 um2 with the macros as
``lane_group_route_30``; only the names of the 288 framing-field registers
differ (``g_entry[e].done_q`` and so on), and the partition was laid out
anew from them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_30``
     - this run
   * - setup at global route, flow (ps)
     - +20.8
     - +9.5
   * - setup / hold before and after the ECO after routing, flow (ps)
     - +31.1 / +4.6 to +34.9 / +4.6
     - +25.0 / +6.7 to +33.7 / +5.9
   * - sign-off ``slack``, setup / hold (ps)
     - +36.1 / +11.6
     - +26.0 / +10.6
   * - sign-off ``power`` (mW)
     - 61.165
     - 60.783
   * - sign-off ``rtl``
     - ERROR (four memories with 32 write clocks)
     - PASS, 6 of 6 items
   * - sign-off ``mutants``, all / control
     - 86.7% / 100%
     - 90% / 100%
   * - ``make measure-feedthrough``
     - 2,619 of 2,621 nets
     - 2,444 of 2,444 nets

Sign-off gave SIGNOFF PASS (28 checks passed, ``record`` not applicable in
the recording run). Its worst setup path is a scan input in the functional
mode, ``scan_in[5]`` through ``rebuffer5241``, the scan input buffer and
five hold buffers to ``u_egress.rx_data[121]/SI``, +26.0 ps at SS; the same
path keeps 45.2 ps of hold at FF. The hold buffers were in the netlist at
global route, and the ECO's removal of spare hold buffers after routing
took 16 out elsewhere but not these; why was not traced. The next paths are
``scan_in[0]`` into ``u_config.drop_count[4]/SI`` (+28.6 ps) and
``lane_tx_ready[3]`` into ``u_egress.u_adapter3.pending[1]`` (+29.8 ps).
Hold is worst at +10.6 ps at FF, from ``u_config.cfg_rsp_data[12]`` to the
scan input of ``u_config.request_dest[6]``. IR drop 0.65% (share 1.2%).

``make lane_group-dont-use`` passed (174 clock gates of the wrapper, 9,485
scan flops). ``make gate-enables`` on this layout with release 1.1's
synthesized netlist as the reference: 87 new gates and 87 kept, no enable
negative or unconstrained; routed, the worst new gate keeps +145.3 ps of
setup (``u_descriptors.g_route[15]``) and +79.7 ps of hold
(``u_descriptors.u_result_gate``), placed +143.9 and +52.1 ps.

Top
---

The top of commit c0ca4cf's flow on this partition: 22,278 cells at
synthesis (22,272 by sign-off's count, which leaves the six partition
blocks out), 876 partition output pins held to their budgets in the ECO,
+27.4 ps in the flow's final report. Sign-off on it, the checks that give
the recorded figures (``signoff run --only bench,size,placement,grid,
routing,slack,exceptions,constrained,power,ir,levels,goals,macros
--record``, after the partition's whole run had passed): all 13 passed,
setup +30.9 ps, hold +14.4 ps, power on the workload 385.459 mW for the
whole core (364.697 mW in the six partitions, 20.762 mW in the top's own
logic), IR drop 1.24% (share 1.8%). A whole run of the top, started before
the partition's typical Liberty view existed, ended its ``macros`` check in
ERROR for the missing view and was stopped during ``drc``; ``macros``
passed once the view was built. The whole run is the release run's.

``make flat-budgets`` passed in both modes at both corners (tightest
11.4 ps, ``u_lg0/xbar_tx_data[119]``, func SS), ``make flat-timing``
passed (setup +27.4 ps on the crossbar, hold +10.8 ps inside a partition),
``make flat-port-skew`` passed (worst pair +34.3 ps at SS, +23.4 ps at
FF), and ``make gate-enables`` found 42 new gates and 6 kept, none
negative or unconstrained: routed, the worst new gate keeps +112.3 ps of
setup (``u_maintenance.u_registers.u_drop_gate``) and +83.0 ps of hold
(``u_maintenance.u_lane_gate``), placed +189.8 and +55.7 ps.
