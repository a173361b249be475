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

The routed top of `rio_switch_route_31`, the layout of release 1.2, with
the six partitions as blocks (north row mirrored) and the crossbar in bit
columns at the centre of the spine. `doc/images/lane_group.png` shows the
routed partition of `lane_group_route_33`.

## Releases

Release 1.2 is the commit tagged `v1.2`, a576de5. It recovers area and
power from the same function, the same testbench and the same limits:

- Register groups of four bits or more that load on a shared enable with
  110 ps or more of setup slack in release 1.1 load through the RTL's clock
  gate wrapper in place of their hold multiplexers: 87 new gates in the
  partition and 42 at the top, each enable with its reset term; deep
  enables and the partition's port registers keep release 1.1's clocking
  (review findings P1 and P3, `doc/design_review.rst`).
- Each SRAM is clocked through a gate opened by its own enable.
- Storing registers inverted was tried (run record `polarity_1`) and is not
  in the release: sign-off's `rtl` check refuses a register that stores its
  complement.
- The partition outline was derived again from the new netlist at 53%
  starting utilization (`make partition-outline`): the area still gives
  166.32 um and 12 um channels, so neither die shrinks (finding P2).
- Every repair, resize and ECO stage of both levels runs under the flow's
  dont-use list, and `make lane_group-dont-use` and `rio_switch-dont-use`
  fail on any barred cell in a final netlist; release 1.1's top held 115 HB
  delay cells, release 1.2's none.
- The top's ECO holds each partition output hop to the partition's output
  budget, so `make flat-budgets` passes on the gated layouts.
- Finding R13 is closed: every feedthrough net of the new partition stays on
  M5 over the macro band.

Its release run, `make signoff THREADS=8 SIGNOFF_ARGS=--release` from a clean
checkout of a576de5 (2026-12-23, 05:19 to 07:52 UTC, run record
`runs/release_1_2.rst`), built `lane_group_route_33` and
`rio_switch_route_31` again to the same final DEFs, gave SIGNOFF PASS at
both levels (29 and 30 checks at the release bars) with the figures of
`runs/signoff.csv`, and ended with `make signoff: 0 of 30 steps failed`.

| figure | release 1.1 | release 1.2 |
|---|---|---|
| cells at synthesis, partition / top / all levels (sign-off's `synth_cells`) | 36,385 / 23,490 / 241,800 | 35,086 / 22,272 / 232,788 |
| clock gates, partition / top | 87 / 6 | 174 / 48 |
| partition power on the workload (`power_mw`) | 75.256 mW | 60.783 mW |
| of it: internal / switching / leakage | 30.062 / 6.270 / 0.924 mW | 15.930 / 5.931 / 0.922 mW |
| of it: clock / sequential / combinational / macros | 3.690 / 7.338 / 4.983 / 59.246 mW | 3.043 / 6.430 / 5.032 / 46.278 mW |
| top alone on the workload (`power_mw` without its partitions) | 20.821 mW | 20.762 mW |
| whole core on the workload (top's `power_mw`) | 472.4 mW | 385.5 mW |
| partition die / top die | 27,662 / 211,585 um2 | 27,662 / 211,585 um2 |
| setup / hold, partition (sign-off) | +39.1 / +8.9 ps | +26.0 / +10.6 ps |
| setup / hold, top (sign-off) | +34.7 / +15.6 ps | +30.9 / +14.4 ps |
| setup / hold, flat | +38.3 / +11.0 ps | +27.4 / +10.8 ps |

The macro figure holds the 38 mW that the limits assume for the seven SRAMs
besides their Liberty power. Release 1.1's power by group comes from run
record `recovery_1` (the same checks on release 1.1's layouts).

Targets of release 1.2:

| item | release 1.1 | target | release 1.2 | |
|---|---|---|---|---|
| cells at synthesis, all levels | 241,800 | at most 225,000 | 232,788 | missed |
| whole-core power on the workload | 472.4 mW | at most 448 mW | 385.5 mW | met |
| partition die | 27,662 um2 | smaller, at 53% starting utilization | 27,662 um2 | missed |
| top die | 211,585 um2 | smaller, channels at most 12 um | 211,585 um2 | missed |
| setup / hold margin, partition | +39.1 / +8.9 ps | at least +29.6 / +8.8 ps | +26.0 / +10.6 ps | setup missed |
| setup / hold margin, top | +34.7 / +15.6 ps | at least +20.6 / +10.0 ps | +30.9 / +14.4 ps | met |
| flat setup / hold | +38.3 / +11.0 ps | at least +17.7 / +9.5 ps | +27.4 / +10.8 ps | met |

The misses stand in `signoff/pending` with their figures and what limits
them, and under Status below.

Release 1.1 is commit d16fcb1, tagged `v1.1`. It kept the RTL of release
1.0 and changed constraints and layout only: the partition's port budgets
hold at every pin of every instance. Its release run (2026-12-22, run record
`runs/release_1_1.rst`) built `lane_group_route_14` and
`rio_switch_route_24`, gave SIGNOFF PASS at both levels (29 and 30 checks)
and ended with `make signoff: 1 of 27 steps failed: measure`, for
`measure-feedthrough` (finding R13).

Release 1.0 is commit 1876471, tagged `v1.0`. Its release run built
`lane_group_route_6` and `rio_switch_route_18`, gave SIGNOFF PASS at both
levels (29 and 30 checks) and ended with `make signoff: 2 of 27 steps
failed: flat-budgets measure`. Both earlier releases stay buildable from
their tags.

## Targets and results

The figures come from the layouts `lane_group_route_33` and
`rio_switch_route_31`, built with `THREADS=8` from commit 6bd7e2b's RTL and
flow, which the release commit a576de5 keeps; the release run of a576de5
built the same layouts again (run record `runs/release_1_2.rst`).
`runs/signoff.csv` holds the sign-off figures recorded on them (`signoff
run --record`); the project's checks were run on them by hand with the
committed targets (run record `lane_group_route_33`).
Setup is at SS (0.63 V, 100 C) and hold at FF, with 30 ps and 10 ps of
uncertainty and 5% derates. Figures that rest on the SRAMs' typical-only
view are estimates.

| target | specified | measured | from |
|---|---|---|---|
| clock, `lane_group` | 941.17 ps, both modes, every corner | setup +26.0 ps (`scan_in[5]` into a scan input), hold +10.6 ps | sign-off, SIGNOFF PASS |
| clock, `rio_switch` | 941.17 ps, both modes, every corner | setup +30.9 ps, hold +14.4 ps | sign-off, SIGNOFF PASS |
| flat timing, both levels | meets the clock in both modes at SS and FF | passes; setup +27.4 ps (crossbar, between two bus stations), hold +10.8 ps (inside a partition) | `make flat-timing`, `doc/flat_timing.rst` |
| clock skew at the port registers across the levels | within sign-off's bar (47.1 ps in func, 250 ps in shift) of the registers each exchanges data with | passes; worst pair +34.3 ps at SS, +23.4 ps at FF | `make flat-port-skew` |
| I/O delay outside the core | 330 ps on lane ports, 470 ps on bridge and reset | in the SDC of both levels | sign-off `sdc`, `constrained` |
| partition port budgets | derived, `doc/budgets.rst` | every late and early budget holds at every pin, in both modes at SS and FF; tightest 11.4 ps (`xbar_tx_data` outputs) | `make flat-budgets` |
| partition outline | near-square, 53% starting utilization; at most 27,700 um2 | 166.32 um square, 27,662 um2, derived from the netlist | sign-off `placement`, `goals`, `make partition-outline` |
| top die | at most 212,000 um2 | 532.008 x 397.71 um, 211,585 um2 | sign-off `goals` |
| layers | M1 to M6 in the partition, M1 to M7 at the top | as specified, no router violation | sign-off `routing` |
| DRC, LVS | no class of error beyond a stock block's | no marker beyond a stock block's, LVS clean, at both levels | sign-off `drc`, `lvs` |
| plain channels between partitions | at most 12 um | 12.000 um | `make measure-channels` |
| SLVT share | at most 25% of cells a level | 0.0% at both levels | `make measure-vt-share` |
| static IR drop | 3% a rail: 1.2% partition, 1.8% top | partition 0.650% / 0.552%, top 1.235% / 1.239% (VDD / VSS), 1.885% and 1.791% in all | sign-off `ir`, `make measure-ir-split` |
| crossbar latency, farthest pair | at most 4 cycles | 4 cycles | bench `test=latency` |
| bridge bus latency | at most 4 cycles | 3 cycles | bench `test=latency` |
| route decision | registered at the end of the SRAM read cycle | registered | bench assertion |
| lane group throughput | 98.5 Gb/s a direction (4x) | 129.84 Gb/s, lowest group and direction | bench `test=workload` |
| line rate | everything offered at the PCS rate is delivered | 98.46 Gb/s delivered, nothing lost | bench `test=line_rate` |
| feedthrough layers (review finding R13) | M5 over the macro band, no north-south M6, M6 jogs of 5 um at most | all 2,444 nets | `make measure-feedthrough` |
| size | about 144,000 cells and 42 macros | 232,788 cells at synthesis over all levels, 42 macros | sign-off `size`, `runs/cell_count.rst` |

The bench also prints the three throughput limits of the plan: 73.55 Gb/s
under uniform random destinations, 96.74 Gb/s from four 1x ports into one
group, and 68 Gb/s with 8-byte packets. They are figures, not targets.

## Status

Closed:

- RTL of both levels at full size. Since the freeze at commit 4de9f52 it has
  the changes that the plan lists, those of release 1.2 among them (clock
  gating, SRAM gates, and the egress descriptors' framing fields as
  registers of each entry, which sign-off's `rtl` check needs). The
  testbench with its packet-level reference model (nine runs, in Verilator
  and in four states) is locked for release 1.2. Mutants are above their
  bars at both levels: 90% in the partition (control logic 100%), 86.7% at
  the top (control logic 95%). Line and branch coverage 99.2% and 97.9% in
  the partition, 99.4% and 98.1% at the top.
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
  the review table (`doc/design_review.rst`, with findings P1 to P3 of
  release 1.2), the port budgets, the bus plan (`doc/bus_plan.rst`), flat
  timing (`doc/flat_timing.rst`) and the integration notes
  (`doc/integration.rst`), each with a release 1.2 section.
- Both levels synthesized, placed, with clock trees, routed and merged to
  GDS, and signed off on `lane_group_route_33` and `rio_switch_route_31`:
  SIGNOFF PASS with 29 checks in the partition and 30 at the top, at the
  release bars, in the release run of a576de5.
- Partition port budgets: every late and early budget holds at every pin of
  every instance, in both modes at SS and FF (`make flat-budgets`); the
  top's ECO holds each partition output hop to its budget.
- Finding R13: every feedthrough net of `lane_group_route_33` stays on M5
  over the macro band (`make measure-feedthrough`).
- The dont-use list in every stage of both levels, with a check of each
  final netlist and its bad case.
- Every new clock gate's enable timed placed and routed (`make
  gate-enables`): the worst keeps +145.3 ps of setup in the partition and
  +112.3 ps at the top, and +79.7 and +83.0 ps of hold.
- Hand-off views of both levels by `make handoff`: GDS, LEF, Liberty and
  SPEF for each corner, netlist, SDC for each mode and the feedthrough pin
  map.
- Scan: 8 chains in each partition and 8 at the top, shifted through every
  chain at 200 MHz (`doc/scan.rst`). Reset in four states at both levels
  (but see the weakness under Open).
- Clock skew at the port registers across the levels (review row S10).
- The IR split, utilization, channels and SLVT share measures.
- CI: 22 of 22 steps pass on a fresh clone of commit a576de5 with an empty
  HOME, in 21 minutes, run beside the release run (`.ci/run`, `make ci`).

Open:

- Cells at synthesis: 232,788 over all levels against release 1.2's
  target of at most 225,000 and the estimate of about 144,000. Gating took
  1,299 cells from each partition and 1,218 from the top; gating the top's
  output allocators raised its count and was taken out; storing registers
  inverted would save about 7,760 more and sign-off's `rtl` check refuses
  it (`runs/cell_count.rst`, `runs/polarity_1.rst`).
- Partition and top die: unchanged. At 53% starting utilization the gated
  netlist still needs the 166.32 um outline; a step down to 164.16 um needs
  13,909 um2 of synthesized area with the macros, and the netlist has
  14,175.8 um2.
- Partition setup margin: +26.0 ps against release 1.2's target of +29.6
  ps. The worst path is a scan input (`scan_in[5]` to
  `u_egress.rx_data[121]`, func SS) behind five hold buffers, which keeps
  45.2 ps of hold at FF at sign-off. The layout of the same netlist under
  the earlier register names reached +36.1 ps (`lane_group_route_30`), but
  sign-off's `rtl` check could not read that RTL; no attempt aimed at this
  path was made.
- Mutants at the top: 86.7% (26 of 30, bar 85%) against 90% in release
  1.1. Survivor 0 (`egress_descriptors.sv:178`, bit 2 of the length that a
  head takes when the entry after it leaves with it) is new with the draw of
  release 1.2's RTL, and why no output shows it was not traced; survivors
  1, 15, 19 and 104 are of the kinds that release 1.1 left (*Switch core
  plan*, Surviving mutants). The testbench is locked for this release.
- A weakness of the project's four-state reset check, found by reasoning:
  in the partition's one-cycle reset runs the simulator reports 66 failures
  of the RTL's concurrent assertions at one clock edge (6,123 ps), where
  the registers still hold unknowns, and the check reads only the last line
  of each log (`BENCH PASS`), not the simulator's messages or exit status.
  Release 1.1 shows the same. Not changed in this release.
- Size: the design stands above the brief's estimate of about 144,000 cells,
  for the reasons in `runs/cell_count.rst`, with `STAGE_DEPTH` at 4, the
  lowest that the plan accepts.

Each open item that is a check or a target has a row in `signoff/pending`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the sign-off command's lock, design, bench, mutant and coverage checks
at both levels, the partition's flow through placement with its flow checks, the
floorplan and scan check with its bad case, the equivalence proof of the
placed netlist, the reset runs in four states of both levels and of the
synthesized partition, the scan shift of the placed partition, the project's
own checks on their bad cases, and the early sign-off of both levels. The function checks of the two levels run beside the other steps, 4 threads each, and the whole run of 22 steps took 21 minutes on a fresh clone of commit a576de5, beside the release run (release 1.1's 18 steps took 13.5 minutes on an idle machine).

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
| `make signoff` | rebuilds every level to GDS, runs the sign-off command on each level (`SIGNOFF_ARGS=--release` for the release bars) and the project's own checks |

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
