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

The routed top of `rio_switch_route_36`, the layout of release 1.2.3, with
the six partitions as blocks (north row mirrored) and the crossbar in bit
columns at the centre of the spine. `doc/images/lane_group.png` shows the
routed partition of `lane_group_route_37`.

## Releases

Release 1.2.3 is commit a49fe8b, tagged `v1.2.3`. It mends one function
fault of release 1.2.2 and lays both levels out anew from a clean checkout.
A cut-through packet between 2x ports at the PCS rate now leaves whole,
because no later word of a cut-through packet waits where its first two
did not (*Switch core plan*, Cut-through). The `line_rate` run's second
part covers it (run record `runs/function_faults_3.rst`). Four 1x ports at
full rate into one group deliver 97.78 Gb/s (98.83 in release 1.2.2),
because a 1x packet that is still arriving starts a cycle later.

The core's size, ports, supply pins and partition outline are unchanged,
but the lane and scan ports stand at other places along their edges than
in release 1.2.2, because the pin placer sets the partition's lane and scan
pins in every build: take them from this release's `rio_switch.lef`
(`doc/integration.rst`).

Both levels were rebuilt and judged by one `make signoff THREADS=8
SIGNOFF_ARGS=--record` from a clean checkout of commit a49fe8b on
2026-12-24, which laid out `lane_group_route_37` and `rio_switch_route_36`
from the committed files and took 100 minutes (run record
`runs/lane_group_route_37.rst`). Both levels gave SIGNOFF PASS, the
partition with 28 checks and the top with 29, and the run ended with `make
signoff: 0 of 30 steps failed`: every project check of that run passed,
flat timing, port budgets, port skew and finding R13's feedthrough check
among them. The floorplan check, which runs in CI and not in `make
signoff`, fails its utilization bound at placement by 0.01 points (listed
under Open).
Both layouts come from the flow alone, with each level's ECO stage after
routing; no ECO script or patch outside the flow exists for them or for
earlier releases.

| figure | release 1.2.2 | release 1.2.3 |
|---|---|---|
| cells at synthesis, partition / top (`synth_cells`) | 41,806 / 22,300 | 42,002 / 21,982 |
| cells over all levels (`all_levels_cells`) | 273,136 | 273,210 |
| partition power on the workload (`power_mw`) | 62.113 mW | 62.255 mW |
| whole core on the workload (top's `power_mw`) | 394.65 mW | 395.62 mW |
| setup / hold, partition (sign-off) | +29.3 / +11.3 ps | +31.9 / +7.7 ps |
| setup / hold, top (sign-off) | +30.4 / +16.1 ps | +22.7 / +14.5 ps |
| setup / hold, flat | +24.7 / +11.7 ps | +15.7 / +11.8 ps |
| mutants caught, partition / top (all modules) | 93.3% / 90% | 93.3% / 90% |
| partition die / top die | 27,662 / 211,585 um2 | 27,662 / 211,585 um2 |

Release 1.2.2 is commit 8867377, tagged `v1.2.2`. It mended two function
faults of release 1.2.1 (run record `runs/function_faults_2.rst`): bursts
of bad packets that overflowed an ingress adapter, and a reset that changed
the width and broke `lane_tx` before it acted. Its layouts
`lane_group_route_36` and `rio_switch_route_35` gave SIGNOFF PASS at both
levels in a `make signoff` that reused stages built from commit 2e45213 (run
record `runs/lane_group_route_36.rst`).

Release 1.2.1 is commit e382f4e, tagged `v1.2.1`. It mended four function
faults of release 1.2 (run record `runs/function_faults_1.rst`): back-to-back
short packets, route-table accesses under lookups, a one-cycle reset that
changes the width, and transmit packing. Its layouts `lane_group_route_35`
and `rio_switch_route_34` gave SIGNOFF PASS in the partition and 28 passing
checks at the top, whose mutant score (83.3%) stood as a listed miss (run
record `runs/lane_group_route_35.rst`).

Release 1.2 is commit a576de5, tagged `v1.2`. It recovered area and power
from release 1.1's function: register groups with enough enable slack load
through clock gates, each SRAM is clocked through its own gate, and every
repair stage runs under the dont-use list. Its release run (run record
`runs/release_1_2.rst`) built `lane_group_route_33` and
`rio_switch_route_31` and gave SIGNOFF PASS at both levels with every
project step passing. Its targets and how they stand today:

| item | release 1.1 | target | release 1.2 | release 1.2.3 |
|---|---|---|---|---|
| cells at synthesis, all levels | 241,800 | at most 225,000 | 232,788, missed | 273,210, missed |
| whole-core power on the workload | 472.4 mW | at most 448 mW | 385.5 mW, met | 395.6 mW, met |
| partition die | 27,662 um2 | smaller, at 53% starting utilization | 27,662 um2, missed | 27,662 um2, missed |
| top die | 211,585 um2 | smaller, channels at most 12 um | 211,585 um2, missed | 211,585 um2, missed |
| setup / hold margin, partition | +39.1 / +8.9 ps | at least +29.6 / +8.8 ps | +26.0 / +10.6 ps, setup missed | +31.9 / +7.7 ps, hold missed by 1.1 ps |
| setup / hold margin, top | +34.7 / +15.6 ps | at least +20.6 / +10.0 ps | +30.9 / +14.4 ps, met | +22.7 / +14.5 ps, met |
| flat setup / hold | +38.3 / +11.0 ps | at least +17.7 / +9.5 ps | +27.4 / +10.8 ps, met | +15.7 / +11.8 ps, setup missed by 2.0 ps |

The misses stand in `signoff/pending` with their figures and what limits
them, and under Status below.

Release 1.1 is commit d16fcb1, tagged `v1.1`. It kept the RTL of release
1.0 and changed constraints and layout only: the partition's port budgets
hold at every pin of every instance. Its release run (run record
`runs/release_1_1.rst`) built `lane_group_route_14` and
`rio_switch_route_24`, gave SIGNOFF PASS at both levels and ended with
`make signoff: 1 of 27 steps failed: measure`, for `measure-feedthrough`
(finding R13).

Release 1.0 is commit 1876471, tagged `v1.0`. Its release run built
`lane_group_route_6` and `rio_switch_route_18`, gave SIGNOFF PASS at both
levels and ended with `make signoff: 2 of 27 steps failed: flat-budgets
measure`. Every earlier release stays buildable from its tag.

## Targets and results

The figures come from the one `make signoff THREADS=8 SIGNOFF_ARGS=--record`
run from a clean checkout of commit a49fe8b, which built the layouts
`lane_group_route_37` and `rio_switch_route_36`, judged them, wrote
`runs/signoff.csv` and ran the project's checks (run record
`runs/lane_group_route_37.rst`).
Setup is at SS (0.63 V, 100 C) and hold at FF, with 30 ps and 10 ps of
uncertainty and 5% derates. Figures that rest on the SRAMs' typical-only
view are estimates.

| target | specified | measured | from |
|---|---|---|---|
| clock, `lane_group` | 941.17 ps, both modes, every corner | setup +31.9 ps (`scan_in[5]` into a scan input), hold +7.7 ps (a scan input at FF) | sign-off, SIGNOFF PASS |
| clock, `rio_switch` | 941.17 ps, both modes, every corner | setup +22.7 ps (`rst_n` into `u_reset_pin.stage[1]`), hold +14.5 ps | sign-off, SIGNOFF PASS |
| flat timing, both levels | meets the clock in both modes at SS and FF | passes; setup +15.7 ps (`rst_n` into `u_reset_pin.stage[1]`), hold +11.8 ps (a scan input in `u_lg0`) | `make flat-timing`, `doc/flat_timing.rst` |
| clock skew at the port registers across the levels | within sign-off's bar (47.1 ps in func, 250 ps in shift) of the registers each exchanges data with | passes; worst pair -32.0 ps at SS, -25.6 ps at FF | `make flat-port-skew` |
| I/O delay outside the core | 330 ps on lane ports, 470 ps on bridge and reset | in the SDC of both levels | sign-off `sdc`, `constrained` |
| partition port budgets | derived, `doc/budgets.rst` | every late and early budget holds at every pin, in both modes at SS and FF; tightest 5.6 ps (`u_lg4/bridge_outer_in[43]`, late at SS) | `make flat-budgets` |
| partition outline | near-square, 53% starting utilization; at most 27,700 um2 | 166.32 um square, 27,662 um2, at 56.3% starting utilization; `make partition-outline` derives 172.80 um, above the area limit (listed miss) | sign-off `placement`, `goals`, `make partition-outline` |
| top die | at most 212,000 um2 | 532.008 x 397.71 um, 211,585 um2 | sign-off `goals` |
| layers | M1 to M6 in the partition, M1 to M7 at the top | as specified, no router violation | sign-off `routing` |
| DRC, LVS | no class of error beyond a stock block's | no marker beyond a stock block's, LVS clean, at both levels | sign-off `drc`, `lvs` |
| plain channels between partitions | at most 12 um | 12.000 um | `make measure-channels` |
| SLVT share | at most 25% of cells a level | 0.0% at both levels | `make measure-vt-share` |
| static IR drop | 3% a rail: 1.2% partition, 1.8% top | partition 0.598% / 0.594%, top 1.265% / 1.270%, 1.863% and 1.864% in all (VDD / VSS) | sign-off `ir`, `make measure-ir-split` |
| crossbar latency, farthest pair | at most 4 cycles | 4 cycles | bench `test=latency` |
| bridge bus latency | at most 4 cycles | 3 cycles | bench `test=latency` |
| route decision | registered at the end of the SRAM read cycle | registered | bench assertion |
| lane group throughput | 98.5 Gb/s a direction (4x) | 129.84 Gb/s, lowest group and direction | bench `test=workload` |
| line rate | everything offered at the PCS rate is delivered | 98.46 Gb/s delivered, nothing lost; cut-through packets between 2x ports beside words of the same bank arrive whole | bench `test=line_rate` |
| feedthrough layers (review finding R13) | M5 over the macro band, no north-south M6, M6 jogs of 5 um at most | 2,466 of 2,466 nets, longest M6 jog 0.29 um | `make measure-feedthrough` |
| size | about 144,000 cells and 42 macros | 273,210 cells over all levels (sign-off's `all_levels_cells`), 42 macros | sign-off `size`, `runs/cell_count.rst` |

The bench also prints the three throughput limits of the plan: 79.45 Gb/s
under uniform random destinations, 97.78 Gb/s from four 1x ports into one
group, and 68 Gb/s with 8-byte packets. They are figures, not targets.

## Status

Closed:

- RTL of both levels at full size. Since the freeze at commit 4de9f52 it has
  the changes that the plan lists, those of release 1.2.3 among them (the
  cut-through mend). The testbench with its packet-level reference model
  has twelve runs, in Verilator and in four states; each mend of releases
  1.2.1 to 1.2.3 has a run that fails on the RTL before it. Mutants score
  93.3% in the partition and 90% at the top (control logic 95% and 80%).
  Line and branch coverage pass at both levels.
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
  the review table (`doc/design_review.rst`), the port budgets, the bus plan
  (`doc/bus_plan.rst`), flat timing (`doc/flat_timing.rst`) and the
  integration notes (`doc/integration.rst`), the last three with the
  figures of `lane_group_route_37` and `rio_switch_route_36`.
- Both levels synthesized, placed, with clock trees, routed and merged to
  GDS, and signed off on `lane_group_route_37` and `rio_switch_route_36` by
  one `make signoff` from a clean checkout of commit a49fe8b: SIGNOFF PASS
  at both levels (28 checks in the partition, 29 at the top).
- The project's checks, all passing in the same run: flat timing in both
  modes at SS and FF, +15.7 / +11.8 ps (`make flat-timing`); clock skew at
  the port registers across the levels, worst pair -32.0 ps at SS and
  -25.6 ps at FF against 47.1 ps (`make flat-port-skew`); every partition
  port budget at every pin of every instance, tightest 5.6 ps
  (`u_lg4/bridge_outer_in[43]`, late at SS, `make flat-budgets`); the IR
  split, 1.863% and 1.864%; every feedthrough net on M5 over the macro band,
  2,466 of 2,466 (finding R13); scan shift, four-state reset, hand-off,
  channels, utilization, SLVT share and dont-use, each with its bad case.
- The dont-use list in every stage of both levels, with a check of each
  final netlist and its bad case.
- Hand-off views of both levels by `make handoff`: GDS, LEF, Liberty and
  SPEF for each corner, netlist, SDC for each mode and the feedthrough pin
  map.
- Scan: 8 chains in each partition and 8 at the top, shifted through every
  chain at 200 MHz (`doc/scan.rst`). Reset in four states at both levels
  (but see the weakness under Open).
- Ingress adapter sizes against the words that can arrive behind a falling
  ready (`make adapter-sizes`, with its bad case).

Open:

- Cells: 273,210 over all levels (sign-off's `all_levels_cells`) against
  release 1.2's target of at most 225,000 and the estimate of about
  144,000. The mends since release 1.2 added about 6,700 cells to each
  partition, 4,345 of them for the larger ingress adapters of release 1.2.2.
  The `size` check allows 63,000 a partition and 54,000 at the top
  (`runs/cell_count.rst` gives release 1.2's breakdown).
- Partition outline: `make partition-outline` derives 172.80 um at 53%
  starting utilization from the netlist, above the die limit of 27,700 um2,
  so the CI step fails as a listed miss; the layouts keep 166.32 um at 56.3%.
  Partition and top die are unchanged at 27,662 and 211,585 um2.
- The floorplan check (`make lane_group-check`, a CI step) fails its rule of
  50% to 62% of the core at placement: 62.01% on release 1.2.3's placed
  partition, 3.2 um2 of cells over the bound, against 61.97% on release
  1.2.2. Its other items pass, and the CI step is a listed miss.
- Partition hold +7.7 ps against release 1.2's target of +8.8 ps, on a scan
  input at FF, and flat setup +15.7 ps against +17.7 ps, on the reset pin's
  path into the top's reset stage. Both moved with the new layout, which
  made no change aimed at them; the partition's setup now meets its target.
- Mutants that survive: in the partition the route-byte write answer (which
  the partition reset bench catches), the lost reset of an egress adapter's
  ring and one control mutant; at the top the same write answer, an ingress
  bank enable (power only) and `follow_lane` in the 4x egress adapter, which
  no column that the adapter forms reaches by reading and by probe
  (*Switch core plan*, Surviving mutants).
- Weaknesses found by reasoning and listed in the run records: the bounds
  on the egress write wait that the later 1x and 2x start covers (a cycle in
  2x, three in 1x) come from reading the arbitration, and the cut-through
  test covers 2x only and passes with either half of the mend alone
  (`runs/function_faults_3.rst`); the adapter size search leaves out bank
  conflicts that stop staging's intake, which four 1x ports can meet for
  several cycles, so no proof bounds the 1x adapters there
  (`runs/function_faults_2.rst`); the narrowing half of the width fault of
  release 1.2 shows only by an assertion; a store-and-forward follower may
  miss one column after a double pop; a bad packet dropped at the head
  before its lookup has run leaves that lookup to land on a freed
  descriptor, not traced (`runs/function_faults_1.rst`).
- A weakness of the project's four-state reset check: in the partition's
  one-cycle reset runs the simulator reports 30 failures each of the
  RTL's concurrent assertions at the one reset edge, where `disable iff`
  reads `rst_n` after the edge while the assertions sample state from
  before it, and the check reads only the last line of each log (`BENCH
  PASS`), not the simulator's messages or exit status.
- Not run on release 1.2.3: the release bars (`--release`) and CI on a
  fresh clone before landing.

Each open item that is a check or a target has a row in `signoff/pending`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the sign-off command's lock, design, bench, mutant and coverage checks
at both levels, the partition's flow through placement with its flow checks, the
floorplan and scan check with its bad case, the equivalence proof of the
placed netlist, the reset runs in four states of both levels and of the
synthesized partition, the scan shift of the placed partition, the project's
own checks on their bad cases, and the early sign-off of both levels. The function checks of the two levels run beside the other steps, 4 threads each, and the whole run of 24 steps took 23 minutes on a fresh clone of commit 631a427 with an empty `HOME`, which ended with `ci: 22 passed, 1 listed misses, 1 failed`; the failed step, the floorplan check, has had its pending row since. A failed step with a row `ci:NAME` in `signoff/pending` is reported as a listed miss, and any other failed step fails CI.

| target | what it does |
|---|---|
| `make lane_group-final`, `make rio_switch-final` | a level to GDS; the top builds the partition and its views first |
| `make LEVEL-STAGE` | one stage: synth, floorplan, place, cts, grt, route, final |
| `make LEVEL-check`, `LEVEL-gate`, `LEVEL-equiv` | floorplan and scan check, flow checks, equivalence |
| `make LEVEL-scan`, `scan-bad-case` | scan shift simulation and its broken-chain cases |
| `make sim-four-state`, `lane_group-four-state-netlist`, `four-state-bad-case` | reset runs in four states of both levels and of the synthesized partition, and the bad cases of the partition's reset testbench |
| `make flat-timing`, `flat-port-skew`, `flat-budgets`, `bus-plan`, `measure` | flat timing, port skew across the levels, port budgets at the partition pins, bus report, layout measures |
| `make insertion-delay` | each partition's clock insertion at SS and FF on the routed levels |
| `make rio_switch-ir-partitions`, `rio_switch-placement-check` | the top's own IR check with each partition's current spread along its pins, and its placement check, both kept beside sign-off's as second figures |
| `make partition-outline`, `LEVEL-dont-use`, `gate-enables` | the partition outline derived from the netlist, the dont-use check of a final netlist, the enable timing of every clock gate (with `GATES_REFERENCE_LEVEL` naming the netlist whose gates count as kept) |
| `make register-groups`, `cell-kinds`, `group-power` | the register groups by enable with their slack, cells by kind, sign-off's power by unit and register group |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode and the feedthrough pin map of both levels |
| `make signoff` | rebuilds every level to GDS, runs the sign-off command on each level (`SIGNOFF_ARGS=--release` for the release bars) and the project's own checks; `SIGNOFF_FRESH=0` keeps the stages already built |
| `make signoff-checks` | the project's own checks alone, on levels already built and signed off |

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
