lane_group with the scan inputs' flow margin and the feedthrough guides
======================================================================

``lane_group_route_10`` left two faults: sign-off hold at ``scan_in[1]``
(-2.6 ps) and the lane outputs of one bit whose output buffer stood far from
its pin. This build lets the scan inputs change 15 ps earlier in the flow,
as the bridge inputs do, gives the lane outputs 500 ps, and repairs the
partition's hold to 10 ps (was 8 ps) because the worst flat hold had been
8.1 ps. It also carries the second attempt at finding R13, the slot-column
guides (``flow/lane_group/global_route_guides.tcl``), which re-guided 35
feedthrough nets here. Both levels were rebuilt with ``THREADS=8``
(``rio_switch_route_22``), and sign-off's timing group was run on the
partition.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_10`` with ``rio_switch_route_21``
     - ``lane_group_route_11`` with ``rio_switch_route_22``
   * - partition, global route, setup / hold
     - +33.0 / +9.0 ps
     - +22.3 / +4.0 ps
   * - partition, detailed routing
     - about 1 minute
     - 17 minutes, from 3,848 violations (2,694 shorts on M5 over the
       bridge band) to none
   * - partition, sign-off setup at SS / hold at FF
     - +38.7 / -2.6 ps
     - +35.3 / +7.8 ps (``lane_rx_data[127]`` at its -45 ps budget)
   * - partition, worst hold of a path that starts inside
     - not read
     - +9.9 ps (an SRAM data pin, estimate)
   * - top, flow's final report, setup / hold
     - +44.3 / +17.2 ps
     - +42.5 / +15.7 ps
   * - flat setup / hold
     - +36.2 / +8.1 ps
     - +20.2 / +11.2 ps
   * - ``make flat-budgets``
     - 8 misses (``lane_tx_sop[2]``)
     - 10 misses: ``lane_tx_error[2]`` of five instances, up to 25.2 ps
   * - ``make measure-feedthrough``
     - not run
     - 2,614 of 2,619 nets

Sign-off passed every timing item of the partition. Its hold is +7.8 ps on
a lane input measured against the new early budget of -45 ps; against the
old budget of 0 ps the same path has 52.8 ps. The flow had repaired it to
10 ps, so sign-off reads these inputs 2.2 ps under the flow.

The lane outputs missed again, at another bit: the output buffer of
``lane_tx_error[2]`` stood inside the core, and the check counts its 107 ps
of wire to the pin on the top's side. Raising the budget only moved the
miss, since the wire lands on whichever output the placer leaves far from
its pin.

Five feedthrough nets fail, all north-going bits whose register now stands
at the outer edge away from its slot. The net enters the band beside its
column and jogs on M2 to M4 at the band's bottom edge, or (``net225``,
bit 4) runs 84.1 um on M3 in the band end keep-out, where M3 was left open::

  FAIL: feedthrough net leaves M5 over the macro band, net225
    (bridge_spine_in[4] to bridge_outer_out[4]): M2 0.47, M3 84.12, M4 0.02, M5 3.50
  FIGURE feedthrough_nets_passing 2614 of 2619

The slot-column guides had passed all 1,960 nets on the release layout,
where every crossing net ended at its pin, and the net count is higher here
because the hold buffers of the bridge inputs now stand in the chains. The
shorts of the detailed router were on the same M5 tracks over the bridge
band; a build without the guides hook, stopped before the end, had the
same shorts, so they are not the guides' doing.

The next build (``lane_group_route_12``) moves every feedthrough cell over
its slot, moves each output buffer to its pin, closes M3 over the band end,
and lets the lane inputs change 5 ps earlier in the flow.
