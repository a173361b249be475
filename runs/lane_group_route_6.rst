lane_group, bridge feedthrough kept on M5 over the macro band
=============================================================

This run rebuilt the partition from commit 65f50a8 with ``make
lane_group-final THREADS=4`` in a worktree of its own, from the synthesis and
stages of ``lane_group_route_5`` (the partition of ``make signoff`` from
commit f7a35af). Synthesis was run again on the changed SDC and gave the same
netlist. The floorplan, the global route hook and the flow's SDC differ. The
layout was judged by ``make measure-feedthrough`` and by sign-off's timing,
routing and antenna groups.

Cause
-----

Finding R13 asks that the feedthrough stay on M5 over the macro band, leave
it only outside the band, and carry no north-south M6 and no M6 jog over
5 um. On ``lane_group_route_5`` the measure fails::

  FIGURE feedthrough_nets_passing 1108 of 1983 (136 bits each way, 48934.2 um of wire)
  FIGURE feedthrough_off_M5_over_band 873 nets, M2 142.3 um, M3 7091.9 um, M4 543.2 um, M6 1019.4 um, 3187 vias
  FIGURE feedthrough_pin_access_over_band 7129 shapes
  FIGURE feedthrough_M6_longest_jog 20.208 um (bridge_outer_out[96]), 1230 jogs, 52 nets over 5.0 um

The pin band (x 7.98 to 36.54 um) lies over the route table's strip, the
route table and the first bank. Left of the first bank the macro band has
open rows, left of the band and above the route table, and the placer had
put 167 of the 272 bridge registers there (x 4 to 21 um, y 80 to 125 um),
with 813 of the paths' buffers and inverters. The nets left M5 over the
band to reach them, mostly on M3. Over the banks the router changed M5
tracks with M6 jogs, and where those cells stood it ran M6 jogs of up to
20 um.

Once the rows were cut, every feedthrough cell stood outside the band, but
229 of 2,061 nets still failed. The router took M3 and M4 wherever they are
open inside the band (the empty rows, the route table's strip and the first
channel) and jogged on M6 between M5 tracks. Other nets used the same open
layers to detour through the empty rows: in a trial with only the
feedthrough held to M5, a read data net of the first bank ran 80 um out of
its way through them on M6 and M5.

Fix
---

- The floorplan cuts the rows left of the first bank, beside the band and
  above the route table, so that no cell stands there
  (``flow/lane_group/macros.tcl``). A region without members was ignored by
  the placer, and a placement blockage over the rows' tap cells failed the
  placement check.
- The global route hook collects the feedthrough nets and keeps them on M5,
  with a length bound of 200 um that also has the router take them first
  (``flow/lane_group/global_route.tcl``, through ``route_nets_within`` of
  ``tools/net_routing.tcl``). In a trial without the bound 28 nets failed,
  against 4 with it.
- Before global route the hook moves feedthrough repeaters that repair put
  beyond the pin band (60 cells, below the first channel) back over the pin
  slot of their bit.
- Routing obstructions close M6 over the macro band from the core edge to
  the first channel, M2 and M4 over the cut rows, and M4 in the route
  table's strip except its last 0.3 um at the table's pins. The flow's final
  report removes them (``Deleted 6 routing obstructions``) before
  ``final.def`` is written.
- In the flow mode of the SDC the bridge inputs from the outer edge may
  change 15 ps before the mean clock arrival. Without it
  ``bridge_outer_in[0]`` missed hold at FF by 0.8 ps at sign-off: its
  register at the west end of the spine strip is clocked 30 ps after the
  mean, and the flow's mean arrival at global route (193.4 ps at FF) lies
  27 ps after that of the extracted layout (166.2 ps), so repair had seen
  13 ps of hold.

With only the rows cut, 1,832 of 2,061 nets passed. The other steps took
the count to 1,958 of 1,960.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_5``
     - ``lane_group_route_6``
   * - feedthrough nets passing
     - 1,108 of 1,983
     - 1,958 of 1,960
   * - wire off M5 over the band
     - 8.8 mm on 873 nets, 3,187 vias
     - 7.5 um on 2 nets, 60 vias
   * - longest M6 jog
     - 20.2 um (52 nets over 5 um)
     - 0.19 um
   * - clock tree stage, setup / hold
     - +19.2 / +8.1 ps
     - +2.0 / +8.5 ps
   * - global route, setup / hold
     - +21.0 / +11.0 ps
     - +16.1 / +11.2 ps
   * - overflow at global route
     - 111 tracks
     - 165 tracks
   * - flow's final report, setup
     - +24.8 ps
     - +26.0 ps
   * - sign-off setup, func SS / TT / FF
     - +38.8 / +159.9 / +217.1 ps
     - +29.6 / +146.8 / +205.9 ps
   * - sign-off hold, func SS / TT / FF
     - +26.0 / +13.6 / +4.8 ps
     - +34.6 / +20.9 / +8.8 ps
   * - router violations
     - 0
     - 0
   * - wire length
     - 478,674 um
     - 493,114 um
   * - clock latency, skew, port skew (sign-off)
     - 331.9, 46.7, 28.1 ps
     - 300.3, 30.8, 15.5 ps
   * - clock slew at TT (sign-off)
     - 37.8 ps
     - 46.2 ps
   * - clock buffers, hold buffers
     - 993, 5,070
     - 888, 4,891

Sign-off ran in three parts on this layout, each with its own ``--out``::

  signoff run signoff/lane_group.toml --only timing -D build=build -j 4 --out build/so_timing
  PASS  slack        36 of 36 items passed, 252 s
  PASS  clocks       10 of 10 items passed, 748 s
  figures: period_ns=0.94117 setup_slack_ns=0.02959 hold_slack_ns=0.008751 timed_endpoints=41036 exceptions=2 excepted_endpoints=0
  signoff run signoff/lane_group.toml --only routing,antenna -D build=build -j 4 --out build/so_routing
  N/A   antenna      the kit has no antenna rules
  PASS  routing      6 of 6 items passed, 146 s
  make lane_group-early
  PASS  placement    2 of 2 items passed, 7 s

The timing group's other items (parasitics, electrical, corners,
exceptions, constrained, sdc) pass as well, and so does the floorplan and
scan check (``make lane_group-check``). The worst setup path is now from
``cfg_group_id[1]`` to ``u_egress.cut_group[0]``::

  0.5000    0.8238 ^ input external delay
            1.2154 ^ u_egress.cut_group[0]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_R)
                                        0.0296   slack (MET)

The rebuilt tree clocks these registers 50 ps before the mean arrival
(0.2742 against 0.3238 ns at SS), and the path carries two hold buffers
(60 ps). On ``lane_group_route_5`` the worst path into these registers had
46.1 ps (from ``cfg_width_map[2]``). The worst hold path at FF now ends at
an input of bank 3 (+8.8 ps), and the bridge inputs have at least 8.9 ps.

The two nets that fail the measure are ``bridge_outer_out[22]``, which drops
to M3 for 5.6 um in the 0.3 um of the route table's strip left open for its
pins, and ``net189`` (bit 99, south-going), which the router takes from
x 29 um into the first channel and up it with 1.2 um of M4 jogs. Both of its
cells stand within 2 um of its pin slot. Finding R13 stays open on them.

Not checked
-----------

- Sign-off's other groups (placement, equivalence, LVS, DRC, IR drop,
  power, mutants, bench) did not run on this layout.
- The partition's timing views and abstract were not made again, and the
  top was not rebuilt on this partition. Flat timing, port skew and the bus
  plan still rest on ``lane_group_route_5``.
- The setup slack lost on the ``cfg_`` paths was not recovered.

Whole sign-off
--------------

The same layout (``final.def`` with the same SHA-256 sum), rebuilt from commit b3f191b by ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` on a clean worktree, gave SIGNOFF PASS
with 28 checks passed (frozen, antenna, rebuilt, levels, faults and record
not applicable). The whole run of the partition took 938 seconds on 8 jobs::

  PASS  slack        36 of 36 items passed, 180 s
  PASS  drc          3 of 3 items passed, 848 s
          note: the deck ran on 58 of the die's 289 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 938 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS lane_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_5``
     - ``lane_group_route_6``
   * - setup at SS / hold at FF
     - +38.8 / +4.8 ps
     - +29.6 / +8.8 ps
   * - IR drop (share 1.2%)
     - 0.63%
     - 0.677%
   * - power
     - 75.1 mW
     - 75.2 mW
   * - placed cells
     - 46,838
     - 46,940
   * - die area (goal at most 27,700 um2)
     - 27,662 um2
     - 27,662 um2
