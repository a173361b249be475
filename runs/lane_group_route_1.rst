lane_group, scan chains by clock leaf, detailed route and GDS
============================================================

This run took the partition from synthesis to its GDS and through sign-off.
It ran four times: on the RTL before the egress rework (first), on the RTL
that packs the next packet into a column's free lanes (second), with the
macros back to back (third, the first full sign-off), and with stronger
leaf buffers for the SRAM clocks (fourth). The top reads the views of the
fourth.

Scan chains after the tree
--------------------------

The chains were stitched by location before the tree, so neighbours on a
chain often sat on different leaves, and in ``lane_group_grt_1`` 1,384 scan
inputs stood behind 1,708 hold buffers. The chains are now stitched again
once the tree is built (``flow/scripts/scan_reorder.tcl``). Each chain takes
whole leaves from a column of the core and visits them from the latest mean
clock arrival to the earliest, and each leaf in nearest-neighbour order. A
link between two leaves then launches on the later clock, and a link inside a
leaf shares its clock.

::

  scan reorder: 9485 flops on 393 leaves, 8 chains of up to 1186
  scan reorder: 392 links between leaves, 6 idle buffers removed

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers, clock tree
     - hold buffers, global route
     - scan inputs behind hold buffers
     - their buffers
   * - ``lane_group_grt_1``
     - 5,972
     - 1,120
     - 1,384
     - 1,708
   * - first
     - 4,787
     - 1,155
     - 130
     - 167
   * - fourth
     - 3,395
     - 1,021
     - 154
     - 187

The first flop of a chain now sits on a late leaf, so the path from
``scan_in`` to it needs a hold buffer or two, eight paths in all.

Macros back to back
-------------------

The second run routed with six violations left, all metal spacing between
the obstructions of macros that stand back to back:

::

  Violations left: 3 Metal Spacing on M4, 1 Metal Spacing on M1, 1 Metal Spacing on M2, 1 Metal Spacing on M3.
  srcs: inst:u_buffer.g_bank\[0\].u_bank.u_macro inst:u_parse.u_table.u_macro
  bbox = (21.3740, 41.0400) - (21.3840, 83.0400) on Layer M1

Each macro was snapped to the 0.054 um site grid, and the macro widths (16.72
and 8.36 um) are not whole sites, so the backs stood 10 and 20 nm apart. The
macros that stand back to back now abut exactly, and the third run routed
with no violation.

SRAM clock leaves
-----------------

The third run's sign-off failed clock slew at the typical corner:

::

  fail slew/func/TT: 83.292 ps (at most 60), u_buffer.pin_data[358]$_DFF_P_/CLK; 155 of 9485 pins over

The SRAM clock pins are hung on the nearest register's leaf after the tree
is built. Each pin loads its leaf with 25 fF, about as much as 20 register
clock pins, and one leaf took two banks. The 155 pins were the registers on
those six leaves. The leaves that take a macro now get the tree's largest
buffer (``BUFx16f``), and only leaves driven by a buffer of the tree are
taken, never the output of a clock gate.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow (tracks)
     - router violations
     - cells
   * - first
     - global route
     - +10.5
     - 0
     - +11.6
     - 63
     -
     - 43,712
   * - first
     - routed, extracted
     - +21.9
     - 0
     -
     -
     - 0
     -
   * - third
     - global route
     - +17.7
     - 0
     - +9.1
     - 75
     -
     - 46,222
   * - third
     - sign-off
     - +44.6
     - 0
     - +2.6
     -
     - 0
     - 46,222
   * - fourth
     - clock tree
     - +11.9
     - 0
     - +7.6
     -
     -
     - 44,779
   * - fourth
     - global route
     - +19.8
     - 0
     - +12.4
     - 84
     -
     - 45,923
   * - fourth
     - routed, extracted
     - +31.1
     - 0
     -
     -
     - 0
     -

Cells leave out taps and fillers. The routed rows are the flow's own final
report on the extracted layout, the sign-off row is sign-off's worst slack
over both modes and all corners. Every overflowing gcell edge at global
route still had free tracks, most at the lower edge of the macro band (109%
of what detailed routing fills at (41, 43) um), and the router cleared them
all. The fourth run has 465,908 um of wire and 536,331 vias, and the core
is at 60%.

Sign-off
--------

SIGNOFF_RESULTS

Run times of the fourth run on 4 threads: synthesis about 1 min, placement
1 min 20 s, clock tree 1 min 37 s, global route 1 min 4 s, detailed route
19 s, fillers, final report and GDS 35 s. The full sign-off of the third run
took 56 min with ``-j 4``.
