# rio_switch

`rio_switch` is the port-aggregation core of a 24-lane RapidIO switch for DSP
farms, in ASAP7 at 1.0625 GHz (941.17 ps). Six hardened `lane_group`
partitions (`u_lg0` to `u_lg5`) each take four 25.78 Gbaud PCS lanes as one
4x, two 2x or four 1x ports, pack them into 128-bit words, look up each
packet's route and queue it in four SRAM banks. A 7x7 crossbar of 144 bits
at the top joins the six groups and a maintenance unit, and a 136-bit host
bridge bus crosses the middle column through one register in each partition
it passes. Each partition holds 7 SRAM macros, 42 in all.

![rio_switch, routed](doc/images/rio_switch.png)

The routed top of `rio_switch_route_10`, with the six partitions as blocks (north row mirrored) and
the crossbar in bit columns at the centre of the spine.

## Targets and results

The layouts were built by `make signoff` from commit f7a35af on a clean
worktree: run `lane_group_route_5` for the partition and `rio_switch_route_10`
for the top, both records under `runs/`, with the sign-off figures in
`runs/signoff.csv`. Bench figures come from the sign-off bench runs of the
same commit. Setup is at SS (0.63 V, 100 C) and hold at FF, with 30 ps and
10 ps of uncertainty and 5% derates.

| target | specified | measured | from |
|---|---|---|---|
| clock, `lane_group` | 941.17 ps, both modes, every corner | setup +38.8 ps, hold +4.8 ps | sign-off, `lane_group_route_5` |
| clock, `rio_switch` | 941.17 ps, both modes, every corner | setup +7.7 ps, hold +15.0 ps | sign-off, `rio_switch_route_10` |
| flat timing, both levels | meets the clock | passes in both modes, setup +6.2 ps (a `lane_tx_ready` input into `u_lg2`), hold +10.8 ps | `make flat-timing`, `doc/flat_timing.rst` |
| clock skew at the port registers across the levels | each within 30 ps of the registers it exchanges data with | fails, worst pair -32.2 ps at SS (9 registers over), -36.1 ps at FF (584 registers over) | `make flat-port-skew`, `doc/flat_timing.rst` |
| I/O delay outside the core | 330 ps on lane ports, 470 ps on bridge and reset | in the SDC of both levels, partition budgets in `doc/budgets.rst` | sign-off `sdc`, `constrained` |
| partition outline | near-square, 53% starting utilization | 166.32 um square, 51% at the floorplan, 60.3% by sign-off's count in the final layout | floorplan check, sign-off `size` |
| layers | M1 to M6 in the partition, M1 to M7 at the top | as specified, no router violation | sign-off `routing` at both levels |
| DRC | no class of error beyond a stock block's | no marker beyond a stock block's at either level (the top's deck on 432 of its 2,160 windows, the partition's on 58 of 289 in each of three draws) | sign-off `drc` |
| plain channels between partitions | at most 12 um | 12.000 um | `make measure-channels`, `doc/measures.rst` |
| SLVT share | at most 25% of cells a level | 0% at both levels | `scripts/vt_share` |
| static IR drop | 3% a rail: 2.0% partition, 1.0% top | partition 0.63%; top 0.44% (own check), 1.53% by sign-off, which lumps each partition's current (a tool row in `signoff/pending`) | sign-off, `make rio_switch-ir-partitions` |
| crossbar latency, farthest pair | at most 4 cycles | 4 cycles, `u_lg3` to `u_lg2` | bench `test=latency` |
| bridge bus latency | at most 4 cycles | 3 cycles | bench `test=latency` |
| route decision | registered at the end of the SRAM read cycle | registered, +205.5 ps at SS | bench assertion, `lane_group_route_5` |
| lane group throughput | 98.5 Gb/s a direction (4x) | 129.84 Gb/s, lowest group and direction | bench `test=workload` |
| line rate | everything offered at the PCS rate is delivered | 98.46 Gb/s delivered, nothing lost | bench `test=line_rate` |
| size | about 144,000 cells and 42 macros | 242,010 cells at synthesis over all levels, 42 macros | sign-off `size`, `runs/cell_count.rst` |

The bench also prints the three throughput limits of the plan: 73.55 Gb/s
under uniform random destinations, 96.74 Gb/s from four 1x ports into one
group, and 68 Gb/s with 8-byte packets. They are figures, not targets.

## Status

The design is not signed off. The partition `lane_group` is signed off: the
whole sign-off run on `lane_group_route_5` gives SIGNOFF PASS with 27 checks
passed. The top `rio_switch` gives SIGNOFF OPEN on
`rio_switch_route_10`: 27 checks pass, and `placement` and `ir` are open on
their `tool:` rows, with nothing else failing. That run read the layouts of
the `make signoff` below with the testbench and pending list of commit
cc220ac. `make signoff` ran end to
end from a clean worktree of commit f7a35af and reported 4 of its 24 steps
failed: the top's sign-off (on the stale `drc` row), the port skew across the
levels and its late-partition bad case, and the layout measures
(feedthrough and IR split). Every other step passed, the flat timing among
them.

Closed:

- RTL of both levels at full size, the testbench with its packet-level
  reference model (nine runs, BENCH PASS in Verilator and in four states),
  mutants above their bars at both levels, line and branch coverage 99.2%
  and 97.9% in the partition and 99.4% and 98.1% at the top.
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
  the review table (`doc/design_review.rst`), the port budgets, the bus plan
  (`doc/bus_plan.rst`) and the integration notes.
- Both levels synthesized, placed, with clock trees, routed with no router
  violation and merged to GDS; hand-off views by `make handoff`.
- Scan: 8 chains in each partition and 8 at the top, stitched again by clock
  leaf after the tree, shifted through every chain at 200 MHz
  (`make lane_group-scan rio_switch-scan`, `doc/scan.rst`).
- Reset in four states: the top's bench, and the partition alone on its RTL
  and its synthesized netlist, now with one configuration access of each
  kind after reset (run record `lane_group_four_state_1`).
- The top's DRC at the pins of SRAM bank 1: an M5 strap of the partition
  crossed the bank's pin edge. The straps now keep 60 nm or more from every
  macro's pin edge, and the floorplan check holds every supply via 40 nm
  from the macros' signal pins (run record `lane_group_route_5`).
- Flat timing meets the clock in both modes at SS and FF.
- The partitions' clocks are aligned with the top's over both corners, last
  as an ECO at the end of the top's routing stage on the extracted routed
  database (`flow/rio_switch/detail_route.tcl`).
- CI runs in about 14 minutes (821 s on a fresh clone of f7a35af, 848 s on
  d8e2ba1).

Open:

- Clock skew at the port registers across the levels: -32.2 ps at SS and
  -36.1 ps at FF against 30 ps, 584 registers over the bar at FF. The
  partition's tree scales less from FF to SS than the top's (1.60 against
  1.67 times), and each level's port registers spread over about 31 ps, so
  no shift of a partition's clock meets the bar at both corners
  (`doc/flat_timing.rst`, run record `rio_switch_route_5`). The check's
  late-partition bad case fails with it, since the baseline is not clean.
- Top IR drop (`rio_switch:ir`): the sign-off command draws each
  partition's current at the middle of its M6 supply pins and reads 1.53%
  on both rails against the top's 1.0%. This is a fault of the command,
  listed as a `tool:` row and seen again with signoff 1.6d. The project's
  own check, which spreads the current along the pins
  (`make rio_switch-ir-partitions`), stands in and reads 0.21% (VDD) and
  0.44% (VSS). With the partition's 0.63% the two levels add to 1.07% of
  the 3% a rail, but `make measure-ir-split` fails, since it reads the top's
  figure only from a passed `ir` check.
- Top placement legality (`rio_switch:placement:legal`): the command's check
  stops with a vector range error on the top, whose rows leave gaps in y
  under the partitions. A `tool:` row, seen again with signoff 1.6d;
  `make rio_switch-placement-check` stands in and passes on 161,822
  instances.
- Finding R13 of the review: the bridge feedthrough does not stay on M5
  alone. Only 588 of its 1,983 nets do, the rest use M3 and M4 near the
  bridge registers and jog onto M6 (`make measure-feedthrough` fails).
- Surviving mutants: the tests of commits f46eaef and d7e9a30 catch two of
  the eight survivors (a 2x port's over-length packets, and the data of a
  configuration write answer in the partition's reset bench, which sign-off
  does not run). We found no observable behaviour for the other six; the
  plan lists each with its reason (*Switch core plan*, Surviving mutants).
- Partition hold at FF is +4.8 ps, down from +9.8 ps with the deeper clock
  tree that the new straps brought, and the flat hold inside a partition
  +10.8 ps.
- Size: 242,010 cells at synthesis against the estimate of about 144,000,
  for the reasons in `runs/cell_count.rst`, with `STAGE_DEPTH` at 4, the
  lowest that the plan accepts.

Each open item that is a check has a row in `signoff/pending`. The RTL is
frozen at the RTL of commit 4de9f52, with one change since, which the plan
lists with its reason. An RTL change now needs a reason from a report, a
review or a failing test. The testbench changed after the layouts of
f7a35af (commits f46eaef and d7e9a30). With them, the CI run of commit
d8e2ba1 (848 s) passes bench and coverage at both levels and catches 27 of
30 mutants at each level, 20 of 20 in the partition's control logic and 19
of 20 in the top's.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the sign-off command's lock, design, bench, mutant and coverage checks
at both levels, the partition's flow through placement with its flow checks, the
floorplan and scan check with its bad case, the equivalence proof of the
placed netlist, the reset runs in four states of both levels and of the
synthesized partition, the scan shift of the placed partition, the project's
own checks on their bad cases, and the early sign-off of both levels. The function checks of the two levels run beside the other steps, 4 threads each, and the whole run takes about 14 minutes.

| target | what it does |
|---|---|
| `make lane_group-final`, `make rio_switch-final` | a level to GDS; the top builds the partition and its views first |
| `make LEVEL-STAGE` | one stage: synth, floorplan, place, cts, grt, route, final |
| `make LEVEL-check`, `LEVEL-gate`, `LEVEL-equiv` | floorplan and scan check, flow checks, equivalence |
| `make LEVEL-scan`, `scan-bad-case` | scan shift simulation and its broken-chain cases |
| `make sim-four-state`, `lane_group-four-state-netlist`, `four-state-bad-case` | reset runs in four states of both levels and of the synthesized partition, and the bad cases of the partition's reset testbench |
| `make flat-timing`, `flat-port-skew`, `bus-plan`, `measure` | flat timing, port skew across the levels, bus report, layout measures |
| `make rio_switch-ir-partitions`, `rio_switch-placement-check` | the top's own IR and placement checks that stand in for sign-off's |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and the feedthrough pin map of both levels |
| `make signoff` | rebuilds every level to GDS, runs the sign-off command on each level and the project's own checks |

A stage is redone only when the content of its inputs changes. Every tool run
is pinned to `THREADS` threads (4 by default). `build/` may be a link to a
folder outside the checkout.

The project needs the machine's `signoff` command, which is its sign-off (only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, OpenROAD, Verilator and Python 3 with NumPy. The synthesis,
layout, simulation and equivalence tools that the flow runs, their versions
and the step each one runs are listed in `tools/README.rst`.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | specification: units, pipelines, floorplan, clocking, sizes and margins |
| `doc/interface.rst` | ports of both levels, packet and sideband formats, maintenance registers |
| `doc/design_review.rst` | review findings, their fixes and the tests or runs that cover them |
| `doc/budgets.rst` | partition port budgets derived from the top's |
| `doc/floorplan_top.rst` | the top's die, spine, channels and grid |
| `doc/bus_plan.rst` | each crossbar bus and bridge direction: stations, layers, repeaters, length, slack |
| `doc/flat_timing.rst` | flat timing of both levels by path class |
| `doc/integration.rst` | notes for chip integration and the hand-off views |
| `doc/scan.rst`, `doc/measures.rst` | the project's own scan and layout checks |
| `runs/runs.rst` | the table of runs, with a record of each run that decided something |
