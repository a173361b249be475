lane_group with the bridge band 2 um west
=========================================

The fourth attempt at finding R13. On ``lane_group_route_14`` the one
feedthrough net that left M5 over the macro band was bit 134 north: its
repeater at the band's north end (``rebuffer4719``, a BUFx10 at x 37.8 um)
had been legalized 2.1 um east of its slot, up to the first bank's pin edge
at x 38.094 um, and the net stepped between M5 tracks there on M4, where
the bank's pin nets run. The band's slots ran from x 7.98 to 36.54 um.

Here ``BRIDGE_BAND_LEFT`` is 6.0 um instead of 8.0, so that the slots run
from 6.01 to 35.00 um and the last repeaters stand about 3 um west of the
bank's pin edge. Nothing else changed. Built with ``THREADS=8`` from the
working tree of commit 06cc485 with that change; only sign-off's ``slack``
and ``corners`` groups were run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_14``
     - ``lane_group_route_15``
   * - ``make measure-feedthrough``
     - 2,606 of 2,607 nets
     - 2,501 of 2,501 nets, none off M5 over the band
   * - flow's final report, setup / hold
     - +22.8 / +11.8 ps
     - +14.2 / +6.5 ps
   * - sign-off setup at SS / hold at FF
     - +39.1 / +8.9 ps
     - +13.4 / +9.3 ps
   * - detailed routing
     - 0 violations
     - 0 violations

::

  FIGURE feedthrough_nets_passing 2501 of 2501 (136 bits each way, 49011.9 um of wire)
  FIGURE feedthrough_off_M5_over_band 0 nets, none
  FIGURE feedthrough_M6_longest_jog 0.384 um (_00041_), 33 jogs, 0 nets over 5.0 um
  measure_feedthrough: every feedthrough net stays on M5 over the macro band, with M6 jogs only

The feedthrough passes, but the setup margin fell to +13.4 ps, below the
+29.6 ps of release 1.0, on the route table's address path. The path is
built as on ``lane_group_route_14``, with its logic above the macro band
and a 57 um wire down to the table's pin, and its cells stand within 4 um
of where they stood; repair left smaller cells on it (an OA331x1 and an
INVx1 where there were an OA331x2 and an INVx2), and two hold buffers are
on it::

  Startpoint: u_parse.slot[0]$_DFF_P_
  Endpoint: u_parse.u_table.u_macro
     5    4.9418    0.0675    0.0601    0.6074 ^ _38253_/Y (OA331x1_ASAP7_75t_L)
     1   12.2875    0.0775    0.0403    1.0718 v _38481_/Y (OA331x2_ASAP7_75t_L)
     1    5.6383    0.0866    0.0789    1.1507 ^ _38482_/Y (INVx1_ASAP7_75t_L)
                                        0.0134   slack (MET)

Repair before routing works to no setup margin, so the margin at sign-off
is what the layout leaves on its worst path. The next runs keep this band
and look for the margin (``lane_group_route_18`` to ``lane_group_route_23``).
