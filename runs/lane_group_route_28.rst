Gated partition and top with the flow of commit 04c23a2
=======================================================

The gated RTL of both levels with the dont-use list in every stage, no setup
repair at the floorplan (margin -300 ps), the partition's setup ECO after
routing and the router's area pricing of ``tools/eco_settings.tcl`` in both
levels' ECOs; the top on it is ``rio_switch_route_28``. ``THREADS=10``, from
an uncommitted tree that commits 4bb4880 and 04c23a2 hold.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_26``
     - this run
   * - dont-use cells in the final netlist
     - 2,701 (floorplan repair)
     - 0
   * - setup at global route (ps)
     - +0.7
     - +18.9
   * - setup / hold before the ECO (ps)
     - +8.5 / -1.5
     - +22.5 / +1.1
   * - setup / hold after the ECO (ps)
     - +26.2 / +7.0
     - +33.8 / +9.2
   * - final report, setup (ps)
     - +25.7
     - +35.9
   * - sign-off ``slack``, setup / hold (ps)
     - +25.6 / +11.3
     - +34.1 / +10.6
   * - sign-off ``power`` (mW)
     - not run
     - 74.313

The ECO took 48 spare hold buffers out and resized 54 cells, 48 of them to
another threshold voltage, and then stopped on the router's pricing with
16.8% of area for 1% of the period.

The top on this partition ended at +25.1 ps in its final report (global
route +25.3 / +16.6 ps), on a path between two bus stations through the
crossbar's ready, ``g_station[4].u_station_in.out_word[129]`` to
``g_station[5].u_station_in.out_word[120]``. Its ECO also stopped on the
router's pricing, with 530% of the cells' area free.

The partition's power is 1.06 mW under release 1.1's 75.256 mW, so register
gating alone leaves the core near 466 mW, against the target of 448 mW.
