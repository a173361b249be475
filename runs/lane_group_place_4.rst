lane_group, fourth and fifth placements
=======================================

The RTL went through a pass for size and timing: the write-staging queue at
its lowest accepted depth of 4, adapters sized for the lanes each one serves,
clock gates on the wide word stores in place of hold multiplexers, one-hot
bank selects decoded a cycle ahead, and an egress ready computed from
registers. Synthesis went from 45,315 to 32,466 cells (8,976 registers) and
from 15,334 to 13,687 um2 with the macros.

The fourth run kept the 176.58 um outline of the larger netlist and placed at
49% utilization with a WNS of -30.2 ps. The fifth run shrank the outline to
166.32 um, which brings the floorplan back to 51% (the 53% target, less the
scan flops that are swapped in after the floorplan). Its WNS fell to -81.7 ps:

::

  u_staging.turn[1] -> ... 17 levels, an 18-load buffer tree ... -> u_staging.g_slot[2].stored_row[7]/D
  961.6 ps arrival, 911.2 ps required at the flop less its setup       -81.7 ps

The smaller core made the intake path of the staging queue longer in wire,
and the queue was deciding the turn, the slot, the row and the bank in one
cycle. We split it into a pick cycle into an intake register and a slot cycle
from registers (one more cycle of ingress latency, 10 in all). The second
failing path, from the bank pin registers to the macro's data pins (-14.8
ps), is a hold check at the fast corner and is left to hold repair after the
clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - cells
     - floorplan utilization
     - WNS (ps)
     - TNS (ns)
   * - lane_group_place_3
     - 176.58
     - 45,315
     - 43%
     - -113.1
     - -33.1
   * - lane_group_place_4
     - 176.58
     - 32,466
     - 45%
     - -30.2
     - -0.64
   * - lane_group_place_5
     - 166.32
     - 32,466
     - 51%
     - -81.7
     - -2.17

The floorplan and scan check passed every item on the fifth placement: 8
chains of 1,122 flops, every one of the 8,976 flops on a chain, banks in
facing pairs across 10 and 14 um channels, the bridge feedthrough straight
across on M5, no SLVT cell. Equivalence was not run on these two placements.
