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

The routed top of `rio_switch_route_18`, with the six partitions as blocks
(north row mirrored) and the crossbar in bit columns at the centre of the
spine.

## Release 1.0

Release 1.0 is commit 1876471, tagged `v1.0`. `make signoff THREADS=8
SIGNOFF_ARGS=--release` ran once from a clean worktree of that commit and
built the layouts `lane_group_route_6` and `rio_switch_route_18`.
The run took 83 minutes (04:08 to 05:31 UTC on 22 December 2026). Both
levels gave SIGNOFF PASS at the release bars, with every figure within 2%
of `runs/signoff.csv` (`lane_group`: 29 checks passed; `rio_switch`: 30).
Every figure in this README was compared with that run. The make run ended
with `make signoff: 2 of 27 steps failed: flat-budgets measure`; both are
the project's own checks and stand in `signoff/pending`.

Both levels are signed off: SIGNOFF PASS, with no pending row of the
sign-off command. The design is not closed in every own check: the two
failed steps are finding R13 of the review on 2 of 1,960 feedthrough nets
and the partition's port budgets, which flat timing overrides (see Status).

## Targets and results

The figures come from the release run of commit 1876471 (runs
`lane_group_route_6` and `rio_switch_route_18`, records under `runs/`).
`runs/signoff.csv` holds the sign-off figures recorded by the run of commit
b3f191b, which the release run matched within 2%. Setup is at SS (0.63 V, 100 C) and
hold at FF, with 30 ps and 10 ps of uncertainty and 5% derates. Figures that
rest on the SRAMs' typical-only view are estimates.

| target | specified | measured | from |
|---|---|---|---|
| clock, `lane_group` | 941.17 ps, both modes, every corner | setup +29.6 ps, hold +8.8 ps | sign-off, SIGNOFF PASS |
| clock, `rio_switch` | 941.17 ps, both modes, every corner | setup +20.6 ps, hold +10.0 ps | sign-off, SIGNOFF PASS |
| flat timing, both levels | meets the clock in both modes at SS and FF | passes; setup +17.7 ps (`lane_tx_ready[16]` into `u_lg4`), hold +9.5 ps | `make flat-timing`, `doc/flat_timing.rst` |
| clock skew at the port registers across the levels | within sign-off's bar (47.1 ps in func, 250 ps in shift) of the registers each exchanges data with | passes; worst pair -17.6 ps at SS, -15.6 ps at FF | `make flat-port-skew` |
| I/O delay outside the core | 330 ps on lane ports, 470 ps on bridge and reset | in the SDC of both levels | sign-off `sdc`, `constrained` |
| partition port budgets | derived, `doc/budgets.rst` | every early budget holds; late budgets of lane, outer bridge, scan and outer `xbar_tx` pins do not (lane input 495.6 ps against 370 ps at SS) | `make flat-budgets` |
| partition outline | near-square, 53% starting utilization; at most 27,700 um2 | 166.32 um square, 27,662 um2; 60.3% by sign-off's count at the end | sign-off `placement`, `goals` |
| top die | at most 212,000 um2 | 532.008 x 397.71 um, 211,585 um2 | sign-off `goals` |
| layers | M1 to M6 in the partition, M1 to M7 at the top | as specified, no router violation | sign-off `routing` |
| DRC, LVS | no class of error beyond a stock block's | no marker beyond a stock block's, LVS clean, at both levels (the top's deck on 432 of its 2,160 windows, the partition's on 58 of 289) | sign-off `drc`, `lvs` |
| plain channels between partitions | at most 12 um | 12.000 um | `make measure-channels` |
| SLVT share | at most 25% of cells a level | 0.0% at both levels | `make measure-vt-share` |
| static IR drop | 3% a rail: 1.2% partition, 1.8% top | partition 0.677% / 0.676%, top 1.528% / 1.533% (VDD / VSS), 2.21% in all | sign-off `ir`, `make measure-ir-split` |
| crossbar latency, farthest pair | at most 4 cycles | 4 cycles, `u_lg3` to `u_lg2` | bench `test=latency` |
| bridge bus latency | at most 4 cycles | 3 cycles | bench `test=latency` |
| route decision | registered at the end of the SRAM read cycle | registered | bench assertion |
| lane group throughput | 98.5 Gb/s a direction (4x) | 129.84 Gb/s, lowest group and direction | bench `test=workload` |
| line rate | everything offered at the PCS rate is delivered | 98.46 Gb/s delivered, nothing lost | bench `test=line_rate` |
| feedthrough layers (review finding R13) | M5 over the macro band, no north-south M6, M6 jogs of 5 um at most | 1,958 of 1,960 nets | `make measure-feedthrough` |
| size | about 144,000 cells and 42 macros | 242,429 cells at synthesis over all levels, 42 macros | sign-off `size`, `runs/cell_count.rst` |

The bench also prints the three throughput limits of the plan: 73.55 Gb/s
under uniform random destinations, 96.74 Gb/s from four 1x ports into one
group, and 68 Gb/s with 8-byte packets. They are figures, not targets.

## Status

Closed:

- RTL of both levels at full size, frozen since commit 4de9f52 with one
  change that the plan lists; the testbench with its packet-level reference
  model (nine runs, in Verilator and in four states); mutants above their
  bars at both levels (90% at each, control logic 100% in the partition and
  95% at the top); line and branch coverage 99.2% and 97.9% in the
  partition, 99.4% and 98.1% at the top.
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
  the review table (`doc/design_review.rst`), the port budgets, the bus plan
  (`doc/bus_plan.rst`), flat timing (`doc/flat_timing.rst`) and the
  integration notes (`doc/integration.rst`).
- Both levels synthesized, placed, with clock trees, routed and merged to
  GDS, and signed off by the sign-off command with nothing pending. The
  top's placement check, which stopped on rows with gaps in y, passes since
  the strips beside the outer columns keep a row segment at every height
  under a hard placement blockage (`rio_switch_route_11`). The top's IR drop
  passes against its share of 1.8%.
- Hand-off views of both levels by `make handoff`: GDS, LEF, Liberty and
  SPEF for each corner, netlist, SDC for each mode and the feedthrough pin
  map.
- Scan: 8 chains in each partition and 8 at the top, shifted through every
  chain at 200 MHz (`doc/scan.rst`). Reset in four states at both levels.
- Clock skew at the port registers across the levels, against the bar that
  sign-off holds each level to (review row S10).
- The IR split, utilization, channels and SLVT share measures.
- CI runs in about 15 minutes on a clean checkout (18 of 18 steps, 828 s for the longest, on a fresh clone of commit 05a75f2).

Open:

- Review finding R13: 2 of the 1,960 feedthrough nets leave M5 over the
  macro band. `bridge_outer_out[22]` takes 5.6 um of M3 in the strip left
  open for the route table's pins, and bit 99 of `bridge_outer_in` detours
  through the first channel with 1.2 um of M4 (`make measure-feedthrough`,
  run record `lane_group_route_6`).
- Partition port budgets: the top takes more than the late budgets of the
  lane, outer bridge, scan and outer `xbar_tx` pins, mostly in the hold
  buffers in front of the partition pins. Budgets set from the measured top
  side with 20 ps to spare left the partition at -23.8 ps setup
  (`lane_group_route_7`), so they stay as derived and flat timing decides
  (`make flat-budgets`, `doc/budgets.rst`).
- Margins against the layouts of commit f7a35af: setup rose at the top
  (+7.7 to +20.6 ps) and flat (+6.2 to +17.7 ps), and the partition's hold
  rose (+4.8 to +8.8 ps). Hold fell at the top (+15.0 to +10.0 ps) and flat
  (+10.8 to +9.5 ps, on an SRAM pin inside a partition, an estimate), and the
  partition's setup fell (+38.8 to +29.6 ps), all with the partition's clock
  tree that the fix of R13 rebuilt (run records `lane_group_route_6`,
  `rio_switch_route_17`, `rio_switch_route_18`).
- Surviving mutants: six of the partition's and top's survivors have no
  observable behaviour that we found (*Switch core plan*, Surviving
  mutants). Sign-off runs only the top's bench, so the two configuration
  write mutants that the partition's reset bench catches count as survivors.
- Size: 242,429 cells at synthesis against the estimate of about 144,000,
  for the reasons in `runs/cell_count.rst`, with `STAGE_DEPTH` at 4, the
  lowest that the plan accepts.

Each open item that is a check has a row in `signoff/pending`, under the
name of the project's own check.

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
| `make flat-timing`, `flat-port-skew`, `flat-budgets`, `bus-plan`, `measure` | flat timing, port skew across the levels, port budgets at the partition pins, bus report, layout measures |
| `make insertion-delay` | each partition's clock insertion at SS and FF on the routed levels |
| `make rio_switch-ir-partitions`, `rio_switch-placement-check` | the top's own IR check with each partition's current spread along its pins, and its placement check, both kept beside sign-off's as second figures |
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
