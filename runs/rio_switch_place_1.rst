rio_switch, first placement
===========================

The top was synthesized with ``lane_group`` as a hardened block, read through
its timing view: 22,688 cells, 6,102 of them registers. The partition views
came from the partition's second placement. The die, from the partition's
176.58 um outline, came to 562.8 x 407.2 um with a 44 um spine. The crossbar,
its input stations and the output stations of the middle column were held in
one region at the centre of the spine, at 50% density.

Four attempts failed before this run completed, each for a reason that the
scripts now handle:

- Views written from the partition's floorplan alone put the whole fan-out of
  ``scan_en`` on its pin, so synthesis timed a path of 241 ns into the
  partitions. The views now come from the placed partition (``scan_en`` pin
  load 16.6 fF).
- M5 and M7 straps both run north to south and never cross, so the grid left
  the cell rails unconnected. M6 straps now join them.
- Placement blockages over the channels lay on the rows' taps, and detailed
  placement refused them. The rows now stop short of the channels.
- With only the named registers in the regions, the placer kept the logic
  between them out of the regions. Several hundred gates stayed over the
  partitions after global placement, and repair sized the wires from there.
  A region now also holds the logic that loads its registers. Global
  placement now stops at 5% overflow, and the cells are legalized before
  repair, so repair sees the wires they will have.

The table compares the last failed attempt, which already had the lower
overflow and the early legalization, with this run.

.. list-table::
   :header-rows: 1

   * - figure
     - registers only in regions
     - registers and their logic
   * - long wires found by repair
     - 17,282
     - 444
   * - buffers inserted by repair
     - 22,586
     - 2,451
   * - WNS (ps)
     - not timed
     - -556.7
   * - TNS (ns)
     - not timed
     - -22.5

Placement timing at the slow corner, ideal clocks, estimated wires:

::

  worst slack max -556.7
  tns max -22499.0
  u_lg4/scan_in[2] (lane_group)         800.9 1357.6 -556.7 (VIOLATED)
  scan_out[29] (output)                 581.2 1053.2 -472.0 (VIOLATED)
  u_lg2/cfg_width_map[9] (lane_group)   555.7  915.6 -359.9 (VIOLATED)

The worst paths ran from the west edge's scan ports to the farthest
partitions, from the single width register to the partitions at both ends of
the spine, and from each partition's output port register to its input
station at the centre, about 200 um away (-186 ps).

The global route of this placement overflowed by 60,324 tracks, all on the
horizontal layers, over the whole centre region and the maintenance region.
Run ``rio_switch_place_2`` follows that up. The cell area of this run was not
kept, and hold was not measured.
