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

The routed top of `rio_switch_route_24`, with the six partitions as blocks
(north row mirrored) and the crossbar in bit columns at the centre of the
spine.

## Releases

Release 1.1 is the commit tagged `v1.1`. It keeps the RTL of release 1.0
and changes constraints and layout only. The partition's port budgets now
hold at every pin of every instance (`make flat-budgets` passes in both
modes at both corners), because the partition repairs the hold of its
inputs from core ports inside against new early budgets, its bridge
registers stand at the outer edge under their pins, and the late budgets
are derived from the top's measured port paths (`doc/budgets.rst`). The
top keeps no hold buffer in front of a partition input fed from a core
port (448 in release 1.0). Finding R13 is closer but still open: 2,606 of
the 2,607 feedthrough nets stay on M5 over the macro band, after four
attempts (see Status). `make signoff THREADS=8 SIGNOFF_ARGS=--release` from
a clean checkout of the release commit is the release run.

Release 1.1 is commit d16fcb1, tagged `v1.1`. Its release run (2026-12-22,
19:16 to 20:29 UTC, run record `runs/release_1_1.rst`) built
`lane_group_route_14` and `rio_switch_route_24` again to the same final DEFs,
gave SIGNOFF PASS at both levels (29 and 30 checks) with the figures of
`runs/signoff.csv`, passed `flat-budgets`, and ended with `make signoff: 1 of
27 steps failed: measure`, for `measure-feedthrough` (finding R13).

Release 1.0 is commit 1876471, tagged `v1.0`, and stays buildable. Its
release run built `lane_group_route_6` and `rio_switch_route_18`, gave SIGNOFF
PASS at both levels (29 and 30 checks) and ended with `make signoff: 2 of 27
steps failed: flat-budgets measure`.

## Targets and results

The figures come from the layouts `lane_group_route_14` and
`rio_switch_route_24`, built with `THREADS=8` from commit 24203a5, whose
flow the release commit d16fcb1 keeps (records under `runs/`).
`runs/signoff.csv` holds the sign-off figures recorded on them (`signoff run
--record`). The release run of d16fcb1 built the same layouts again from a
clean checkout and gave the same figures in every row below
(`runs/release_1_1.rst`). Setup is at
SS (0.63 V, 100 C) and hold at FF, with 30 ps and 10 ps of uncertainty and
5% derates. Figures that rest on the SRAMs' typical-only view are
estimates.

| target | specified | measured | from |
|---|---|---|---|
| clock, `lane_group` | 941.17 ps, both modes, every corner | setup +39.1 ps, hold +8.9 ps | sign-off, SIGNOFF PASS |
| clock, `rio_switch` | 941.17 ps, both modes, every corner | setup +34.7 ps, hold +15.6 ps | sign-off |
| flat timing, both levels | meets the clock in both modes at SS and FF | passes; setup +38.3 ps (inside a partition, `u_descriptors.head_pointer`), hold +11.0 ps (an SRAM pin, estimate) | `make flat-timing`, `doc/flat_timing.rst` |
| clock skew at the port registers across the levels | within sign-off's bar (47.1 ps in func, 250 ps in shift) of the registers each exchanges data with | passes; worst pair +24.9 ps at SS, +21.3 ps at FF | `make flat-port-skew` |
| I/O delay outside the core | 330 ps on lane ports, 470 ps on bridge and reset | in the SDC of both levels | sign-off `sdc`, `constrained` |
| partition port budgets | derived, `doc/budgets.rst` | every late and early budget holds at every pin, in both modes at SS and FF; tightest 28.7 ps (`xbar_rx_ready` outputs) | `make flat-budgets` |
| partition outline | near-square, 53% starting utilization; at most 27,700 um2 | 166.32 um square, 27,662 um2; 41.9% of the core in cells at the end | sign-off `placement`, `goals`, `make measure-utilization` |
| top die | at most 212,000 um2 | 532.008 x 397.71 um, 211,585 um2 | sign-off `goals` |
| layers | M1 to M6 in the partition, M1 to M7 at the top | as specified, no router violation | sign-off `routing` |
| DRC, LVS | no class of error beyond a stock block's | no marker beyond a stock block's, LVS clean, at both levels (the top's deck on 432 of its 2,160 windows, the partition's on 58 of 289) | sign-off `drc`, `lvs` |
| plain channels between partitions | at most 12 um | 12.000 um | `make measure-channels` |
| SLVT share | at most 25% of cells a level | 0.0% at both levels | `make measure-vt-share` |
| static IR drop | 3% a rail: 1.2% partition, 1.8% top | partition 0.573% / 0.453%, top 1.529% / 1.534% (VDD / VSS), 2.10% and 1.99% in all | sign-off `ir`, `make measure-ir-split` |
| crossbar latency, farthest pair | at most 4 cycles | 4 cycles, `u_lg3` to `u_lg2` | bench `test=latency` |
| bridge bus latency | at most 4 cycles | 3 cycles | bench `test=latency` |
| route decision | registered at the end of the SRAM read cycle | registered | bench assertion |
| lane group throughput | 98.5 Gb/s a direction (4x) | 129.84 Gb/s, lowest group and direction | bench `test=workload` |
| line rate | everything offered at the PCS rate is delivered | 98.46 Gb/s delivered, nothing lost | bench `test=line_rate` |
| feedthrough layers (review finding R13) | M5 over the macro band, no north-south M6, M6 jogs of 5 um at most | 2,606 of 2,607 nets | `make measure-feedthrough` |
| size | about 144,000 cells and 42 macros | 241,800 cells at synthesis over all levels, 42 macros | sign-off `size`, `runs/cell_count.rst` |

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
  GDS. Both are signed off on `lane_group_route_14` and
  `rio_switch_route_24`: SIGNOFF PASS with 29 checks in the partition and 30
  at the top, in the release run of commit d16fcb1.
- Partition port budgets: every late and early budget holds at every pin of
  every instance, in both modes at SS and FF (`make flat-budgets`). The
  partition repairs the hold of its inputs from core ports inside, against
  early budgets of -45 ps (lane, scan) and -30 ps (bridge), and the top's
  ECO keeps its port paths to port buffer and wire. Three attempts led
  there (`doc/budgets.rst`, run records `port_budgets_1` and
  `lane_group_route_7` to `lane_group_route_14`).
- Margins against release 1.0: partition setup +29.6 to +39.1 ps and hold
  +8.8 to +8.9 ps, top setup +20.6 to +34.7 ps and hold +10.0 to +15.6 ps,
  flat setup +17.7 to +38.3 ps and hold +9.5 to +11.0 ps.
- Hand-off views of both levels by `make handoff`: GDS, LEF, Liberty and
  SPEF for each corner, netlist, SDC for each mode and the feedthrough pin
  map.
- Scan: 8 chains in each partition and 8 at the top, shifted through every
  chain at 200 MHz (`doc/scan.rst`). Reset in four states at both levels.
- Clock skew at the port registers across the levels, against the bar that
  sign-off holds each level to (review row S10).
- The IR split, utilization, channels and SLVT share measures.
- CI runs in about 14 minutes on a clean checkout (18 of 18 steps, on a
  fresh clone of commit d16fcb1 and again of c6ad741, with an empty HOME).

Open:

- Review finding R13, after four attempts: 1 of the 2,607 feedthrough nets
  leaves M5 over the macro band. Bit 134 north, the band's last slot, runs
  beside the first bank's pin edge, where M4 stays open for the bank's
  pins, and takes 3.7 um of M4 and 0.4 um of M6 (`make
  measure-feedthrough`, run records `lane_group_route_11` to
  `lane_group_route_14`). The fourth attempt, after release 1.1's run,
  moved the band 2 um west and gave the routed partition a setup ECO
  (commit 1c23d64, run records `lane_group_route_15` to
  `lane_group_route_24`): every feedthrough net passes (2,493 of 2,493) at
  +35.3 / +9.2 ps in the partition, but the top rebuilt on it misses the
  `xbar_rx_ready` budget of `u_lg2` by 24.9 ps at func SS, because the
  top's repair does not see the budget of a partition output; a budget
  re-derived from that hop moved the partition, whose ECO then reached only
  +5.8 ps (`lane_group_route_24`). Commit 21c5cd0 takes that flow out
  again, so main builds release 1.1's layouts (checked: the same final DEFs
  as `lane_group_route_14` and `rio_switch_route_24`).
- The top's ECO after detailed routing (`flow/rio_switch/detail_route.tcl`)
  runs without the flow's dont-use list, which the routing stage does not
  set: its repair left 115 HB1xp67 and HB2xp67 delay cells in the top of
  release 1.1, cells that the list bars in every other stage. Sign-off
  passes with them; the partition of release 1.1 has none. Found while
  writing the partition's ECO of the fourth R13 attempt, and not changed,
  since it changes the released top.
- Surviving mutants: six of the partition's and top's survivors have no
  observable behaviour that we found (*Switch core plan*, Surviving
  mutants). Among them are the two configuration-write mutants (partition
  26, top 19): the changed bit of a write's answer reaches no port of the
  top in any cycle, and the bench may not look inside the design, so no run
  of the switch bench can catch them. The partition's reset bench does.
- Size: 241,800 cells at synthesis against the estimate of about 144,000,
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
