lane_group, first placement
===========================

The first synthesis of the lane group's RTL gave 47,712 cells, 9,723 of them
registers, and 6,730 um2 of cells beside 8,600 um2 of macros. The plan had
21,000 cells and about 2,900 um2 of logic. Most of the difference is in
registers with an enable: each takes a flop, an AO32 that holds its value
and an inverter at its output (8,559 AO32 and 8,357 inverters). The egress
side alone holds 3,134 registers.

At 53% utilization, with 9,723 scan flops, the core is 174.42 um square
(die 176.58 um) instead of about 148 um. The macro band (149 um with 12 um
channels) no longer spans the core, so it was centred and the rest of its
width left open to logic.

Placement timing at the slow corner, ideal clocks:

::

  worst slack max -173.7
  tns max -152162.5
  u_buffer.pin_data[476]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  854.4 1028.0 -173.7 (VIOLATED)

Of 6,737 failing endpoints, 5,161 were scan enable pins, timed from
``scan_en`` at the functional period with a 500 ps input delay into a tree of
9,723 loads. That requirement does not exist: ``scan_en`` changes only
between shift and capture. The flow's SDC now leaves its setup untimed (its
hold stays timed), and sign-off's modes hold it by case analysis as before.

The check of the floorplan first counted the whole column left of the route
table as its channel. It now takes the route table's strip alone.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - failing endpoints
     - 6,737
     - 506
   * - of them scan enable
     - 5,161
     - 0
   * - WNS (ps)
     - -173.7
     - -142.8
   * - TNS (ns)
     - -152.2
     - -9.7

Run 2 also had newer RTL (10,369 registers), so the figures are not a clean
comparison of the exception alone.
