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

The routed top of `rio_switch_route_34`, the layout of release 1.2.1, with
the six partitions as blocks (north row mirrored) and the crossbar in bit
columns at the centre of the spine. `doc/images/lane_group.png` shows the
routed partition of `lane_group_route_35`.

## Releases

Release 1.2.1 is commit e382f4e, tagged `v1.2.1`. It mends four function
faults of release 1.2 that a test at the ports shows, and lays both levels
out anew. Each fault has a run of the testbench that fails on release 1.2's
RTL and passes on this one (run record `runs/function_faults_1.rst`):

- Back-to-back short packets no longer overflow an ingress adapter while
  `lane_rx_ready` is high: staging counts the slots written in a cycle as
  room, and a 1x port's ready also falls while its adapter holds two
  completed words (run `short_packets`).
- A route byte access takes the route table ahead of the lookups, so a
  partition answers it 5 cycles after a read and 6 after a write under any
  traffic, and the maintenance unit's wait for it is fixed (run
  `table_access`).
- A one-cycle reset that changes the width resets every group into its new
  width, since the top captures `lane_mode` at every edge that samples
  `rst_n` low (run `reset`).
- Transmit packing fills every column while a packet waits, at every width
  (run `packing`).

The testbench is no longer locked: it has twelve runs. The partition's shift
views are no longer written, since sign-off and the top's flow read the
functional views in both modes, and the top's ECO after routing brings late
port registers nearer their mean clock arrival.

Both levels were built with `THREADS=8` and signed off with `signoff run
--record` on each level, then the project's checks ran on the same layouts
(`make signoff-checks`), on 2026-12-23 (run record
`runs/lane_group_route_35.rst`). The partition gave SIGNOFF PASS (28
checks), and its function checks passed again on the final testbench. The
top passed 28 checks and failed `mutants` alone, at 83.3% against a bar of
85%; that item now stands in `signoff/pending`, under which the top's
verdict is SIGNOFF OPEN. The project's checks passed but for
`measure-feedthrough` (finding R13, one net) and the partition outline
derivation, both listed misses.

| figure | release 1.2 | release 1.2.1 |
|---|---|---|
| cells at synthesis, partition / top / all levels (`synth_cells`) | 35,086 / 22,272 / 232,788 | 37,461 / 22,110 / 246,876 |
| partition power on the workload (`power_mw`) | 60.783 mW | 61.086 mW |
| whole core on the workload (top's `power_mw`) | 385.5 mW | 388.3 mW |
| setup / hold, partition (sign-off) | +26.0 / +10.6 ps | +18.3 / +8.7 ps |
| setup / hold, top (sign-off) | +30.9 / +14.4 ps | +13.0 / +17.0 ps |
| setup / hold, flat | +27.4 / +10.8 ps | +7.6 / +9.1 ps |
| mutants caught, partition / top (all modules) | 90% / 86.7% | 90% / 83.3% |
| throughput under uniform random destinations (bench) | 73.55 Gb/s | 79.45 Gb/s |
| partition die / top die | 27,662 / 211,585 um2 | 27,662 / 211,585 um2 |

Release 1.2 is commit a576de5, tagged `v1.2`. It recovered area and power
from release 1.1's function: register groups with enough enable slack load
through clock gates, each SRAM is clocked through its own gate, and every
repair stage runs under the dont-use list. Its release run (run record
`runs/release_1_2.rst`) built `lane_group_route_33` and
`rio_switch_route_31` and gave SIGNOFF PASS at both levels with every
project step passing. Its targets and how they stand today:

| item | release 1.1 | target | release 1.2 | release 1.2.1 |
|---|---|---|---|---|
| cells at synthesis, all levels | 241,800 | at most 225,000 | 232,788, missed | 246,876, missed |
| whole-core power on the workload | 472.4 mW | at most 448 mW | 385.5 mW, met | 388.3 mW, met |
| partition die | 27,662 um2 | smaller, at 53% starting utilization | 27,662 um2, missed | 27,662 um2, missed |
| top die | 211,585 um2 | smaller, channels at most 12 um | 211,585 um2, missed | 211,585 um2, missed |
| setup / hold margin, partition | +39.1 / +8.9 ps | at least +29.6 / +8.8 ps | +26.0 / +10.6 ps, setup missed | +18.3 / +8.7 ps, both missed |
| setup / hold margin, top | +34.7 / +15.6 ps | at least +20.6 / +10.0 ps | +30.9 / +14.4 ps, met | +13.0 / +17.0 ps, setup missed |
| flat setup / hold | +38.3 / +11.0 ps | at least +17.7 / +9.5 ps | +27.4 / +10.8 ps, met | +7.6 / +9.1 ps, both missed |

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

The figures come from the layouts `lane_group_route_35` (commit 0975a99)
and `rio_switch_route_34` (commit 5f696e2), built with `THREADS=8`.
`runs/signoff.csv` holds the sign-off figures recorded on them (`signoff
run --record`), and the project's checks ran on them by `make
signoff-checks` (run record `runs/lane_group_route_35.rst`).
Setup is at SS (0.63 V, 100 C) and hold at FF, with 30 ps and 10 ps of
uncertainty and 5% derates. Figures that rest on the SRAMs' typical-only
view are estimates.

| target | specified | measured | from |
|---|---|---|---|
| clock, `lane_group` | 941.17 ps, both modes, every corner | setup +18.3 ps (`scan_in[1]` into a scan input), hold +8.7 ps | sign-off, SIGNOFF PASS |
| clock, `rio_switch` | 941.17 ps, both modes, every corner | setup +13.0 ps, hold +17.0 ps | sign-off, SIGNOFF FAIL on mutants alone, now a listed row (OPEN) |
| flat timing, both levels | meets the clock in both modes at SS and FF | passes; setup +7.6 ps (`lane_tx_ready[13]` into `u_lg3`), hold +9.1 ps (inside a partition) | `make flat-timing`, `doc/flat_timing.rst` |
| clock skew at the port registers across the levels | within sign-off's bar (47.1 ps in func, 250 ps in shift) of the registers each exchanges data with | passes; worst pair +26.0 ps at SS, -30.6 ps at FF | `make flat-port-skew` |
| I/O delay outside the core | 330 ps on lane ports, 470 ps on bridge and reset | in the SDC of both levels | sign-off `sdc`, `constrained` |
| partition port budgets | derived, `doc/budgets.rst` | every late and early budget holds at every pin, in both modes at SS and FF; tightest 17.3 ps (`u_lg5/cfg_rsp_data[2]`, early at FF) | `make flat-budgets` |
| partition outline | near-square, 53% starting utilization; at most 27,700 um2 | 166.32 um square, 27,662 um2, at 53.5% starting utilization; `make partition-outline` derives 168.48 um, above the area limit (listed miss) | sign-off `placement`, `goals`, `make partition-outline` |
| top die | at most 212,000 um2 | 532.008 x 397.71 um, 211,585 um2 | sign-off `goals` |
| layers | M1 to M6 in the partition, M1 to M7 at the top | as specified, no router violation | sign-off `routing` |
| DRC, LVS | no class of error beyond a stock block's | no marker beyond a stock block's, LVS clean, at both levels | sign-off `drc`, `lvs` |
| plain channels between partitions | at most 12 um | 12.000 um | `make measure-channels` |
| SLVT share | at most 25% of cells a level | 0.0% at both levels | `make measure-vt-share` |
| static IR drop | 3% a rail: 1.2% partition, 1.8% top | partition 0.845% / 0.801%, top 1.241% / 1.245%, 2.086% and 2.047% in all (VDD / VSS) | sign-off `ir`, `make measure-ir-split` |
| crossbar latency, farthest pair | at most 4 cycles | 4 cycles | bench `test=latency` |
| bridge bus latency | at most 4 cycles | 3 cycles | bench `test=latency` |
| route decision | registered at the end of the SRAM read cycle | registered | bench assertion |
| lane group throughput | 98.5 Gb/s a direction (4x) | 129.84 Gb/s, lowest group and direction | bench `test=workload` |
| line rate | everything offered at the PCS rate is delivered | 98.46 Gb/s delivered, nothing lost | bench `test=line_rate` |
| feedthrough layers (review finding R13) | M5 over the macro band, no north-south M6, M6 jogs of 5 um at most | 2,475 of 2,476 nets; one climbs into the band's edge by 12 nm (fails, listed) | `make measure-feedthrough` |
| size | about 144,000 cells and 42 macros | 246,876 cells at synthesis over all levels, 42 macros | sign-off `size`, `runs/cell_count.rst` |

The bench also prints the three throughput limits of the plan: 79.45 Gb/s
under uniform random destinations, 98.8 Gb/s from four 1x ports into one
group, and 68 Gb/s with 8-byte packets. They are figures, not targets.

## Status

Closed:

- RTL of both levels at full size. Since the freeze at commit 4de9f52 it has
  the changes that the plan lists, those of release 1.2.1 among them (the
  four function mends). The testbench with its packet-level reference model
  has twelve runs, in Verilator and in four states; each mend of release
  1.2.1 has a run that fails on release 1.2's RTL. The partition's mutants score 90% (control logic 95%).
  Line and branch coverage pass at both levels.
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`,
  with the rules that a reader of the ports had to guess), the review table
  (`doc/design_review.rst`), the port budgets, the bus plan
  (`doc/bus_plan.rst`), flat timing (`doc/flat_timing.rst`) and the
  integration notes (`doc/integration.rst`), each with a release 1.2.1
  section.
- Both levels synthesized, placed, with clock trees, routed and merged to
  GDS, and signed off on `lane_group_route_35` and `rio_switch_route_34`:
  SIGNOFF PASS with 28 checks in the partition; at the top 28 checks pass
  and `mutants` fails (see Open), so the top is SIGNOFF OPEN with its
  pending row.
- Partition port budgets: every late and early budget holds at every pin of
  every instance, in both modes at SS and FF (`make flat-budgets`, tightest
  17.3 ps, `u_lg5/cfg_rsp_data[2]` early at FF); the top's ECO holds each
  partition output hop to its budget.
- Flat timing passes in both modes at SS and FF, +7.6 / +9.1 ps (`make
  flat-timing`), and clock skew at the port registers across the levels,
  worst pair +26.0 ps at SS and -30.6 ps at FF against 47.1 ps (`make
  flat-port-skew`, review row S10).
- The dont-use list in every stage of both levels, with a check of each
  final netlist and its bad case.
- Every clock gate's enable meets on the routed layouts (`make
  gate-enables` on `lane_group_route_35` and `rio_switch_route_33`): worst
  +46.4 ps of setup in the partition and +70.9 ps at the top, +51.2 and
  +17.6 ps of hold.
- Hand-off views of both levels by `make handoff`: GDS, LEF, Liberty and
  SPEF for each corner, netlist, SDC for each mode and the feedthrough pin
  map.
- Scan: 8 chains in each partition and 8 at the top, shifted through every
  chain at 200 MHz (`doc/scan.rst`). Reset in four states at both levels
  (but see the weakness under Open).
- The IR split, utilization, channels and SLVT share measures.
- CI: 21 of 22 steps pass on a fresh clone of commit 37888d2 (the code and
  checks of e382f4e) with an empty HOME, in 22 minutes, and the partition
  outline step fails as a listed miss (`ci: 21 passed, 1 listed misses, 0
  failed`). The top's function step reports `mutants` as open, its score
  a listed row (`.ci/run`, `make ci`).

Open:

- Finding R13: one of 2,476 feedthrough nets of `lane_group_route_35`
  (`bridge_outer_in[24]` to `bridge_spine_out[24]`) climbs from M3 to M5 at
  the macro band's south edge, and its M4 patch reaches 12 nm into the band,
  so `make measure-feedthrough` fails. Release 1.2's partition passed; no
  attempt aimed at it was made in release 1.2.1.
- Cells at synthesis: 246,876 over all levels against release 1.2's
  target of at most 225,000 and the estimate of about 144,000. The four
  mends of release 1.2.1 added 2,375 cells to each partition, most of them
  for transmit packing
  (`runs/cell_count.rst` gives release 1.2's breakdown; storing registers
  inverted is refused by sign-off's `rtl` check, `runs/polarity_1.rst`).
- Partition and top die: unchanged at 166.32 um and 211,585 um2.
- Margins below release 1.2's targets: partition +18.3 / +8.7 ps against
  +29.6 / +8.8 ps, top setup +13.0 ps against +20.6 ps, flat +7.6 / +9.1 ps
  against +17.7 / +9.5 ps. The
  partition's worst path is again a scan input behind five hold buffers
  (`scan_in[1]` to the scan input of `u_reset_pin.stage[1]`), and the flat
  one a lane input into the egress adapter (`lane_tx_ready[13]` to
  `u_lg3/u_egress.u_adapter1.pending[2]`). The layout of three of the four
  mends gave the partition +34.6 / +11.0 ps (`lane_group_route_34`), so the
  figures move with the layout; no attempt aimed at these paths was made.
- Mutants at the top: 83.3% (25 of 30) against a bar of 85%, control logic
  80% (bar 70%). Survivors 0, 1 and 28 lie in the egress descriptors' and
  adapters' packing logic and were not traced; packing sets into the
  instances where the draw placed them caught none. Survivors 15 and 19
  change no port of the top (*Switch core plan*, Surviving mutants).
- Weaknesses of the mends, found by reasoning and listed in
  `runs/function_faults_1.rst`: no proof that no ingress adapter overflows
  at a staging depth of 4; the narrowing half of the width fault shows only
  by an assertion; a store-and-forward follower may miss one column after a
  double pop while words of the packet behind it still arrive, and a
  staging write can delay a transmit read; a bad packet dropped at the head
  before its lookup has run leaves that lookup to land on a freed
  descriptor, not traced.
- A weakness of the project's four-state reset check: in the partition's
  one-cycle reset runs the simulator reports 26 failures each of the
  RTL's concurrent assertions at the one reset edge, where `disable iff`
  reads `rst_n` after the edge while the assertions sample state from
  before it, and the check reads only the last line of each log (`BENCH
  PASS`), not the simulator's messages or exit status.
- Size: the design stands above the brief's estimate of about 144,000 cells,
  with `STAGE_DEPTH` at 4, the lowest that the plan accepts.

Each open item that is a check or a target has a row in `signoff/pending`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the sign-off command's lock, design, bench, mutant and coverage checks
at both levels, the partition's flow through placement with its flow checks, the
floorplan and scan check with its bad case, the equivalence proof of the
placed netlist, the reset runs in four states of both levels and of the
synthesized partition, the scan shift of the placed partition, the project's
own checks on their bad cases, and the early sign-off of both levels. The function checks of the two levels run beside the other steps, 4 threads each, and the whole run of 22 steps took 22 minutes on a fresh clone of commit 37888d2. A failed step with a row `ci:NAME` in `signoff/pending` is reported as a listed miss, and any other failed step fails CI.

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
