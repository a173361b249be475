Runs
====

Setup is at the slow corner (SS, 0.63 V, 100 C) and hold at the fast one.
Placement runs have ideal clocks and wires estimated from placement, and
their hold is given only for completeness. Clock tree runs have the clock
propagated on wires estimated from placement, global route runs on the
global routes. Areas are cell area without taps and fillers,
and the core area, in um2.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
   * - `lane_group_place_1 <lane_group_place_1.rst>`_
     - placement
     - -173.7
     - -152.2
     - 17.6
     - not routed
     - not routed
     - 8,101 + 8,778 macros in 30,422
   * - `lane_group_place_2 <lane_group_place_2.rst>`_
     - placement
     - -142.8
     - -9.7
     - 17.6
     - not routed
     - not routed
     - 8,507 + 8,778 macros in 30,422
   * - `lane_group_place_3 <lane_group_place_3.rst>`_
     - placement
     - -113.1
     - -33.1
     - 17.8
     - not routed
     - not routed
     - 8,099 + 8,778 macros in 30,422
   * - `lane_group_place_4 <lane_group_place_4.rst>`_
     - placement
     - -30.2
     - -0.64
     - not measured
     - not routed
     - not routed
     - 6,200 + 8,778 macros in 30,780
   * - `lane_group_place_5 <lane_group_place_4.rst>`_
     - placement
     - -81.7
     - -2.17
     - not measured
     - not routed
     - not routed
     - 6,189 + 8,778 macros in 26,949
   * - `lane_group_cts_1 <lane_group_cts_1.rst>`_
     - clock tree
     - +0.6
     - 0
     - +12.9
     - not routed
     - not routed
     - 7,161 + 8,778 macros in 26,949
   * - `lane_group_grt_1 <lane_group_grt_1.rst>`_
     - global route
     - +14.9
     - 0
     - +8.1
     - 27 tracks
     - not routed
     - 7,069 + 8,778 macros in 26,949
   * - `rio_switch_grt_1 <rio_switch_grt_1.rst>`_, first
     - global route
     - -135.1
     - -6.50
     - +4.5
     - 1,265 tracks
     - not routed
     - 172,766 with partitions
   * - `rio_switch_grt_1 <rio_switch_grt_1.rst>`_, second
     - global route
     - -75.1
     - -2.96
     - +15.1
     - 75 tracks
     - not routed
     - 172,189 with partitions

   * - `lane_group_route_1 <lane_group_route_1.rst>`_, fourth
     - detailed route, GDS
     - +31.1
     - 0
     - +12.4
     - 84 tracks
     - 0
     - 45,923 cells
   * - `rio_switch_grt_2 <rio_switch_grt_2.rst>`_, second
     - global route
     - +15.3
     - 0
     - +16.8
     - 32 tracks
     - not routed
     - 34,477 cells
   * - `lane_group_route_2 <lane_group_route_2.rst>`_
     - sign-off
     - +40.8
     - 0
     - +7.8
     - 123 tracks
     - 0
     - 7,218 in 26,949
   * - `rio_switch_route_1 <rio_switch_route_1.rst>`_
     - sign-off, stopped at IR
     - +41.5
     - 0
     - +0.2
     - 51 tracks
     - 0
     - 34,619 cells

   * - `rio_switch_route_2 <rio_switch_route_2.rst>`_
     - sign-off
     - +42.9
     - 0
     - +13.2
     - 47 tracks
     - 0
     - 33,794 cells
   * - `lane_group_route_3 <lane_group_route_3.rst>`_
     - sign-off, failed clock slew
     - +17.0
     - 0
     - +7.6
     - 90 tracks
     - 0
     - 45,990 cells
   * - `lane_group_route_4 <lane_group_route_4.rst>`_
     - sign-off, SIGNOFF PASS
     - +17.2
     - 0
     - +9.8
     - 81 tracks
     - 0
     - 45,730 cells
   * - `rio_switch_route_4 <rio_switch_route_4.rst>`_
     - sign-off, failed drc
     - +5.6
     - 0
     - +15.0
     - 78 tracks
     - 0
     - 35,537 cells
   * - `lane_group_route_5 <lane_group_route_5.rst>`_
     - sign-off, SIGNOFF PASS
     - +38.8
     - 0
     - +4.8
     - 111 tracks
     - 0
     - 46,838 cells
   * - `rio_switch_route_5 <rio_switch_route_5.rst>`_ to route_9
     - routed, not signed off
     - +15.7 to +5.7
     - 0
     - not kept
     - not kept
     - 0
     - not kept
   * - `rio_switch_route_10 <rio_switch_route_10.rst>`_
     - sign-off, SIGNOFF OPEN on tool rows
     - +7.7
     - 0
     - +15.0
     - 57 tracks
     - 0
     - 37,148 cells
   * - `lane_group_route_6 <lane_group_route_6.rst>`_
     - sign-off, SIGNOFF PASS (28 checks)
     - +29.6
     - 0
     - +8.8
     - 165 tracks
     - 0
     - 46,940 cells, 7,350 um2 in 26,949
   * - `lane_group_route_7 <lane_group_route_7.rst>`_
     - sign-off timing only, budgets set from the top's side, dropped
     - -23.8
     - -0.131
     - -6.6
     - not measured
     - not measured
     - not measured
   * - `lane_group_route_8 <lane_group_route_8.rst>`_
     - routed, flow report; early budgets, bridge inputs fail
     - -0.8
     - not measured
     - -39.2
     - not measured
     - 0
     - not measured
   * - `lane_group_route_9 <lane_group_route_9.rst>`_
     - routed, flow report; bridge registers at their pins
     - +11.7
     - 0
     - -23.3
     - not measured
     - 0
     - not measured
   * - `lane_group_route_10 <lane_group_route_10.rst>`_
     - sign-off timing only; bridge early budget -30 ps
     - +38.7
     - 0
     - -2.6
     - not measured
     - 0
     - not measured
   * - `lane_group_route_11 <lane_group_route_11.rst>`_
     - sign-off timing only; scan flow margin, feedthrough guides
     - +35.3
     - 0
     - +7.8
     - not measured
     - 0
     - not measured
   * - `lane_group_route_12 <lane_group_route_12.rst>`_
     - global route, stopped; cells over their slots
     - -29.2
     - not measured
     - +7.5
     - not measured
     - not routed
     - not measured
   * - `lane_group_route_13 <lane_group_route_13.rst>`_
     - sign-off routing and timing; chains enter near scan_in
     - +32.9
     - 0
     - +9.8
     - not measured
     - 0
     - not measured
   * - `lane_group_route_14 <lane_group_route_14.rst>`_
     - sign-off, SIGNOFF PASS (28 checks), release 1.1 layout
     - +39.1
     - 0
     - +8.9
     - not measured
     - 0
     - 7,479 um2 of cells in 26,949
   * - `lane_group_route_15 <lane_group_route_15.rst>`_
     - sign-off timing; bridge band at 6 um, R13 passes
     - +13.4
     - 0
     - +9.3
     - not measured
     - 0
     - not measured
   * - `lane_group_route_16 <lane_group_route_16.rst>`_
     - stopped in detailed routing; band at 7 um
     - not measured
     - not measured
     - not measured
     - not measured
     - 1,435 at the stop
     - not measured
   * - `lane_group_route_17 <lane_group_route_17.rst>`_
     - routed, flow report; band at 6.5 um, R13 passes
     - +10.7
     - 0
     - +1.1
     - not measured
     - 0
     - not measured
   * - `lane_group_route_18 <lane_group_route_18.rst>`_
     - failed in detailed routing; setup margin 30 ps in repair
     - not measured
     - not measured
     - not measured
     - not measured
     - 44
     - not measured
   * - `lane_group_route_19 <lane_group_route_19.rst>`_
     - sign-off timing; setup ECO, HB cells
     - +16.2
     - 0
     - +9.3
     - not measured
     - 0
     - not measured
   * - `lane_group_route_20 <lane_group_route_20.rst>`_
     - sign-off timing; setup ECO under dont-use
     - +20.3
     - 0
     - +9.4
     - not measured
     - 0
     - not measured
   * - `lane_group_route_21 <lane_group_route_21.rst>`_
     - sign-off timing; spare hold buffers out
     - +20.6
     - 0
     - +9.3
     - not measured
     - 0
     - not measured
   * - `lane_group_route_22 <lane_group_route_22.rst>`_
     - sign-off timing; floor 4 ps
     - +24.8
     - 0
     - +9.7
     - not measured
     - 0
     - not measured
   * - `lane_group_route_23 <lane_group_route_23.rst>`_
     - sign-off timing; fourth R13 attempt, not released
     - +35.3
     - 0
     - +9.2
     - not measured
     - 0
     - not measured
   * - `lane_group_route_24 <lane_group_route_24.rst>`_
     - routed, flow's ECO report; ready budget at 585 ps, dropped
     - +5.8
     - 0
     - +10.1
     - not measured
     - 0
     - not measured
   * - `rio_switch_route_11 <rio_switch_route_11.rst>`_
     - GDS, sign-off placement and timing only, rows at every height
     - -2.5
     - -0.014
     - +14.9
     - not measured
     - 0
     - not measured
   * - rio_switch_route_12 to route_15 (`record <rio_switch_route_11.rst>`_)
     - GDS, sign-off timing only, steps of the ECO
     - -2.2 to +3.3
     - -0.010 to 0
     - +16.8
     - not measured
     - 0
     - not measured
   * - `rio_switch_route_16 <rio_switch_route_11.rst>`_
     - GDS, sign-off placement, timing, grid and macros only
     - +8.7
     - 0
     - +16.8
     - 64 tracks
     - 0
     - not measured
   * - `rio_switch_route_17 <rio_switch_route_17.rst>`_
     - sign-off, SIGNOFF PASS (29 checks)
     - +3.7
     - 0
     - +10.0
     - 69 tracks
     - 0
     - 34,807 cells, 5,237 um2 in 211,585
   * - `rio_switch_route_18 <rio_switch_route_18.rst>`_
     - sign-off at the release bars, SIGNOFF PASS (30 checks)
     - +20.6
     - 0
     - +10.0
     - 69 tracks
     - 0
     - 34,807 cells, 5,238 um2 in 211,585
   * - rio_switch_route_19, in `lane_group_route_8 <lane_group_route_8.rst>`_
     - routed, flow report
     - +65.2
     - 0
     - +15.1
     - not measured
     - 0
     - not measured
   * - rio_switch_route_20, in `lane_group_route_9 <lane_group_route_9.rst>`_
     - routed, flow report; ECO clears budget paths
     - +26.2
     - 0
     - +14.1
     - not measured
     - 0
     - not measured
   * - rio_switch_route_21, in `lane_group_route_10 <lane_group_route_10.rst>`_
     - routed, flow report
     - +44.3
     - 0
     - +17.2
     - not measured
     - 0
     - not measured
   * - rio_switch_route_22, in `lane_group_route_11 <lane_group_route_11.rst>`_
     - routed, flow report
     - +42.5
     - 0
     - +15.7
     - not measured
     - 0
     - not measured
   * - rio_switch_route_23, in `lane_group_route_13 <lane_group_route_13.rst>`_
     - routed, flow report
     - +32.3
     - 0
     - +17.9
     - not measured
     - 0
     - not measured
   * - rio_switch_route_24, in `lane_group_route_14 <lane_group_route_14.rst>`_
     - sign-off, every check passed (power, IR and levels run again), release 1.1 layout
     - +34.7
     - 0
     - +15.6
     - not measured
     - 0
     - 5,258 um2 of cells in 211,585
   * - rio_switch_route_25, in `lane_group_route_23 <lane_group_route_23.rst>`_
     - sign-off timing; on lane_group_route_23, one port budget missed
     - +33.5
     - 0
     - +16.6
     - not measured
     - 0
     - not measured
   * - `lane_group_route_25 <lane_group_route_25.rst>`_
     - routed, flow report; first gated partition, release 1.1's flow
     - -1.9
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - `lane_group_route_26 <lane_group_route_26.rst>`_
     - sign-off timing; setup ECO after routing added
     - +25.6
     - 0
     - +11.3
     - not measured
     - 0
     - not measured
   * - `lane_group_route_27 <lane_group_route_27.rst>`_
     - detailed route stopped, not converging; floorplan repair under the dont-use list
     - +14.4 (global route)
     - not measured
     - not measured
     - 19 in one pass
     - 824 at the sixth iteration
     - not measured
   * - `lane_group_route_28 <lane_group_route_28.rst>`_
     - sign-off timing and power (74.313 mW); flow of commit 04c23a2
     - +34.1
     - 0
     - +10.6
     - not measured
     - 0
     - not measured
   * - `lane_group_route_29 <lane_group_route_29.rst>`_
     - sign-off timing and power (60.864 mW); SRAM clock gating trial
     - +16.6
     - 0
     - +9.3
     - not measured
     - 0
     - not measured
   * - `lane_group_route_30 <lane_group_route_30.rst>`_
     - sign-off timing and power (61.165 mW); rtl check ERROR, not released
     - +36.1
     - 0
     - +11.6
     - not measured
     - 0
     - 35,093 cells at synthesis
   * - `lane_group_route_31 <lane_group_route_31.rst>`_
     - detailed route stopped, not converging; output budgets at 580 ps
     - not measured
     - not measured
     - not measured
     - not measured
     - about 1,270 shorts
     - not measured
   * - `lane_group_route_32 <lane_group_route_32.rst>`_
     - routed, flow report; framing fields as packed vectors
     - +21.2
     - 0
     - not measured
     - not measured
     - 0
     - 35,093 cells at synthesis
   * - `lane_group_route_33 <lane_group_route_33.rst>`_
     - sign-off, SIGNOFF PASS (28 checks); release 1.2 layout
     - +26.0
     - 0
     - +10.6
     - not measured
     - 0
     - 35,093 cells at synthesis, 7,375 um2 in 26,949
   * - `lane_group_route_34 <lane_group_route_35.rst>`_
     - sign-off timing; three of release 1.2.1's four mends
     - +34.6
     - 0
     - +11.0
     - not measured
     - 0
     - 37,532 cells at synthesis (flow's count)
   * - `lane_group_route_35 <lane_group_route_35.rst>`_
     - sign-off, SIGNOFF PASS (28 checks); release 1.2.1 layout
     - +18.3
     - 0
     - +8.7
     - not measured
     - 0
     - 37,461 cells at synthesis
   * - lane_group_grt_2, in `function_faults_2 <function_faults_2.rst>`_
     - global route; trial of commit 3472731, stopped in detailed routing
     - -23.6
     - -0.077
     - +8.0
     - not measured
     - not routed
     - 42,264 cells at synthesis (flow's count, adapters of seven and five words)
   * - `lane_group_route_36 <lane_group_route_36.rst>`_
     - sign-off, SIGNOFF PASS (28 checks); release 1.2.2 layout
     - +29.3
     - 0
     - +11.3
     - not measured
     - 0
     - 41,806 cells at synthesis
   * - `lane_group_route_37 <lane_group_route_37.rst>`_
     - clean-checkout build and sign-off, SIGNOFF PASS (28 checks); release 1.2.3 layout
     - +31.9
     - 0
     - +7.7
     - not measured
     - 0
     - 42,002 cells at synthesis
   * - `rio_switch_route_26 <rio_switch_route_26.rst>`_
     - sign-off timing; dont-use list in the top's ECO, on release 1.1's partition
     - +38.3
     - 0
     - +15.6
     - not measured
     - 0
     - not measured
   * - rio_switch_route_27, in `lane_group_route_25 <lane_group_route_25.rst>`_
     - routed, flow report; first gated top
     - +16.3
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - rio_switch_route_28, in `lane_group_route_28 <lane_group_route_28.rst>`_
     - routed, flow report
     - +25.1
     - 0
     - +16.6 (global route)
     - not measured
     - 0
     - not measured
   * - rio_switch_route_29, in `lane_group_route_30 <lane_group_route_30.rst>`_
     - sign-off timing; two port budgets missed (flat-budgets)
     - +34.1
     - 0
     - +15.2
     - not measured
     - 0
     - not measured
   * - rio_switch_route_30, in `lane_group_route_30 <lane_group_route_30.rst>`_
     - routed, flow report; the ECO holds the output budgets, flat-budgets passes
     - +26.5
     - 0
     - not measured
     - not measured
     - 0
     - not measured
   * - rio_switch_route_31, in `lane_group_route_33 <lane_group_route_33.rst>`_
     - sign-off checks of the record (timing, power, IR, layout figures); release 1.2 layout, whole run in the release run
     - +30.9
     - 0
     - +14.4
     - not measured
     - 0
     - 5,115 um2 of cells in 211,585
   * - rio_switch_route_32, in `lane_group_route_35 <lane_group_route_35.rst>`_
     - sign-off timing; on lane_group_route_34
     - +36.1
     - 0
     - +14.7
     - not measured
     - 0
     - not measured
   * - rio_switch_route_33, in `lane_group_route_35 <lane_group_route_35.rst>`_
     - whole sign-off; clocks (one port register 53.5 ps late) and mutants fail
     - not recorded
     - 0
     - not recorded
     - not measured
     - 0
     - not measured
   * - rio_switch_route_34, in `lane_group_route_35 <lane_group_route_35.rst>`_
     - whole sign-off, 28 checks pass, mutants fail (listed); release 1.2.1 layout
     - +13.0
     - 0
     - +17.0
     - not measured
     - 0
     - 5,375.6 um2 of cells in 211,585
   * - rio_switch_route_35, in `lane_group_route_36 <lane_group_route_36.rst>`_
     - whole sign-off, SIGNOFF PASS (29 checks); release 1.2.2 layout
     - +30.4
     - 0
     - +16.1
     - not measured
     - 0
     - 5,482 um2 of cells in 211,585
   * - rio_switch_route_36, in `lane_group_route_37 <lane_group_route_37.rst>`_
     - clean-checkout build and sign-off, SIGNOFF PASS (29 checks); release 1.2.3 layout
     - +22.7
     - 0
     - +14.5
     - not measured
     - 0
     - 5,400 um2 of cells in 211,585
   * - `polarity_1 <polarity_1.rst>`_
     - synthesis, clock tree and sign-off's equiv and rtl checks only; register polarity, refused by rtl
     - not measured
     - not measured
     - not measured
     - GRT-0116 congestion, not routed
     - not routed
     - 35,098 cells at synthesis (release 1.1's RTL)
   * - `recovery_1 <recovery_1.rst>`_
     - measure only, on lane_group_route_14 and rio_switch_route_24: register
       groups, cells by kind, power by unit and group (power check alone)
     - +28.2 and +39.8 (func SS, own timing session)
     - not measured
     - not measured
     - not measured
     - not measured
     - as lane_group_route_14 and rio_switch_route_24

The last rows give the slack of the flow's final report on the extracted
layout, or of sign-off where it ran, and the hold slack at global route
where sign-off did not run. Overflow is at global route.

Checks on the third placement:

- The floorplan and scan check passes every item.
- The early sign-off run on its DEF gives PARTIAL with lock, placement (taps),
  exceptions, constrained and sdc all passed, in both modes and at both
  corners. An earlier run had failed sdc because the SRAMs' early check derate
  of 0.90 eased their hold times. It is 1.10 now.
- The equivalence check of the placed netlist against the RTL had not
  finished after 7 minutes of its 30-minute budget when this table was
  written. Runs 1 and 2 have no valid equivalence result (run 2 compared
  against RTL that had changed after synthesis).

The trace of the release layouts' port paths, which found the top's hold
buffers in front of the partition inputs, is in
`port_budgets_1 <port_budgets_1.rst>`_.

The release run of release 1.1, which built ``lane_group_route_14`` and
``rio_switch_route_24`` again from a clean checkout of commit d16fcb1 and
signed both off, is in `release_1_1 <release_1_1.rst>`_.

The release run of release 1.2, which built ``lane_group_route_33`` and
``rio_switch_route_31`` again from a clean checkout of commit a576de5 and
signed both off at the release bars, is in `release_1_2 <release_1_2.rst>`_.

The four function faults of release 1.2 and the runs that show each one
before and after its mend are in `function_faults_1 <function_faults_1.rst>`_.
The two function faults of release 1.2.1 are in `function_faults_2
<function_faults_2.rst>`_, and the cut-through fault of release 1.2.2 in
`function_faults_3 <function_faults_3.rst>`_.

Simulation runs that decided something have records of their own:
`lane_group_four_state_1 <lane_group_four_state_1.rst>`_ gives the
partition's reset in four states on its RTL and its synthesized netlist.
