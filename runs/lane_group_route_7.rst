lane_group with port budgets set from the top's side
====================================================

``make flat-budgets`` holds each partition pin of the routed top to the
partition's port budgets. On ``lane_group_route_5`` with
``rio_switch_route_10`` the late budgets of the lane, outer bridge, scan and
outer ``xbar_tx`` pins do not hold: the top takes 507.5 ps on a lane input
at SS, where the partition's SDC allows 370 ps, and 685.0 ps on an outer
bridge input against 470 ps. The top's side of these paths is its port
buffer and the hold buffers that the partition's input hold arcs ask for,
not the 40 ps that the budget derivation allowed.

This build tried budgets set from those figures with about 20 ps to spare:
inputs and outputs of 530 and 450 ps on ``lane_*``, 700 and 590 ps on
``bridge_outer_*``, 550 ps on ``xbar_tx_*`` outputs and 620 and 540 ps on
``scan_*`` in ``func``, and 1950 to 2040 ps on the same groups in
``shift``. The partition was rebuilt from synthesis with ``THREADS=8``
on the flow of commit e24c64b.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_5``
     - ``lane_group_route_7``
   * - setup / hold at global route
     - +19.2 / +8.1 ps
     - -26.8 / -4.1 ps
   * - sign-off setup / hold
     - +38.8 / +4.8 ps
     - -23.8 / -6.6 ps

::

  fail setup/func/SS: -0.023759 ns (at least 0), bridge_outer_in[134] to u_bridge_south.data_out[134]$_DFF_P_/D; 26 of 19927 endpoints miss, by 0.1311 ns in all
  fail hold/func/FF: -0.006619 ns (at least 0), bridge_outer_in[25] to u_bridge_south.data_out[25]$_DFF_P_/D; 18 of 19927 endpoints miss, by 0.04502 ns in all

The flat slack of these paths is what the two sides share: +6.2 ps on
``lane_tx_ready`` and +23.1 ps on the bridge, so a budget that holds on
both sides leaves each only a few picoseconds, which the next rebuild of
either level can take. The budgets stay as derived, and the misses stand in
``signoff/pending`` under ``flat-budgets``. Flat timing decides, and passes.
Only ``--only slack`` of sign-off was run on this build.
