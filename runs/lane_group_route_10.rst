lane_group with port budgets from the measured top side
=======================================================

On ``lane_group_route_9`` the bridge registers at the outer edge left every
outer bridge budget with room at the top, but the partition's bridge inputs
still missed hold in the flow by 23.3 ps. The top's port buffer on a bridge
input drives the long net to the bridge registers and takes about 25 ps at
FF, against the 12 ps of a lane port buffer, so this build gives the bridge
inputs an early budget of -30 ps in place of -45 ps (*Port budgets of the
lane group*). Every late budget was set again from the top's port paths on
``rio_switch_route_20``, with 20 ps to spare: ``lane_*`` 390 and 450 ps,
``bridge_outer_*`` 525 and 595 ps, ``scan_*`` 520 and 490 ps, ``xbar_rx``
outputs 540 ps and ``xbar_tx`` outputs 555 ps, and in shift mode the same
top shares over 1,750 ps. Both levels were rebuilt with ``THREADS=8``
(``rio_switch_route_21``), and sign-off's timing group was run on the
partition (``signoff run signoff/lane_group.toml --only timing``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_9`` with ``rio_switch_route_20``
     - ``lane_group_route_10`` with ``rio_switch_route_21``
   * - partition, clock tree stage, setup / hold
     - -6.5 / +1.8 ps
     - +8.2 / +8.0 ps
   * - partition, global route, setup / hold
     - +7.4 / -20.6 ps
     - +33.0 / +9.0 ps
   * - partition, flow's final report, setup / hold
     - +11.7 / -23.3 ps
     - +45.1 / -13.8 ps (``scan_in[1]``)
   * - partition, sign-off setup at SS / hold at FF
     - not run
     - +38.7 / -2.6 ps (``scan_in[1]``, func and shift)
   * - top, flow's final report, setup / hold
     - +26.2 / +14.1 ps
     - +44.3 / +17.2 ps
   * - flat setup / hold
     - +15.3 / +11.1 ps
     - +36.2 / +8.1 ps
   * - ``make flat-budgets``
     - 1 miss (``xbar_rx_ready``)
     - 8 misses: ``lane_tx_sop[2]`` of the south row, up to 30.7 ps

With the bridge window open, the partition's setup rose to +38.7 ps in
sign-off (release: +29.6 ps), and the worst flat setup to +36.2 ps
(release: +17.7 ps), on a bridge input into ``u_lg4``. The worst flat hold,
+8.1 ps, is on an SRAM data pin inside ``u_lg0`` and an estimate; the
release layouts had +9.5 ps on a pin of the same kind.

Two things fail:

- Hold at ``scan_in[1]`` into the chain's first register. It had +9.0 ps
  at global route and lost 22.8 ps to extraction on its 14.6 fF of wire::

    -45.00  106.18 v input external delay
            184.61   data arrival time
            198.43   data required time
            -13.82   slack (VIOLATED)

- The lane outputs ``lane_tx_sop[2]`` of ``u_lg0`` to ``u_lg2``, whose
  output buffer in this build stands far from the pin: 88.1 ps of the
  top's side is the partition's own wire, which the check counts on the
  top's side.

The next build (``lane_group_route_11``) lets the scan inputs change 15 ps
earlier in the flow, as the bridge inputs do, takes 500 ps on the lane
outputs, and repairs the partition's hold to 10 ps.
