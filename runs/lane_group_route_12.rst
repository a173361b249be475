lane_group with feedthrough cells over their slots, stopped at global route
==========================================================================

This build took the changes that ``lane_group_route_11`` called for: every
feedthrough cell further than 1 um from its bit's pin slot is moved over it
before global routing (1,098 cells), every output port's buffer outside the
bridge band is moved to its pin (318 buffers), M3 is closed over the band
end, the lane inputs may change 5 ps earlier in the flow, and the lane
outputs take 450 ps. It was stopped during detailed routing, because the
global route stage already failed setup on a scan path that no budget can
serve:

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_11``
     - ``lane_group_route_12``
   * - clock tree stage, setup / hold
     - +0.9 / +10.0 ps
     - +6.9 / +10.1 ps
   * - global route, setup / hold
     - +22.3 / +4.0 ps
     - -29.2 / +7.5 ps

::

  Startpoint: scan_in[0] (input port clocked by clk)
  Endpoint: u_adapter_3.g_slot[0].g_word[2].word_stored[9]$_DFF_P_
    520.0  860.0 ^ input external delay
     63.0  971.7 ^ rebuffer5245/Y (INVx2_ASAP7_75t_L)
     89.4 1061.1 ^ rebuffer9194/Y (BUFx2_ASAP7_75t_L)
    121.3 1182.4 ^ rebuffer14850/Y (BUFx2_ASAP7_75t_R)
                  -29.2   slack (VIOLATED)

Every other endpoint had 11.7 ps or more. The scan reorder after the clock
tree starts each chain at the leaf with the latest clock arrival, and here
that leaf stood about 150 um from ``scan_in[0]``. The top's side of a scan
input took 167.5 ps at SS on ``rio_switch_route_20``, where the budget
allows 190 ps, so the whole path from the core's scan port would still miss
by about 7 ps, and no split of the budget serves it. On the earlier builds
the first leaf happened to stand near the pin.

``flow/scripts/scan_reorder.tcl`` now enters each chain at the part of a
leaf nearest its scan_in buffer, which the first stitch left near the pin,
and visits the other parts by decreasing clock arrival as before. That
costs at most one link a chain that launches on an earlier clock than it
captures. The top uses the same script, so both levels are built again in
``lane_group_route_13``.

Sign-off, the top and the flat sessions were not run on this build.
