rio_switch with the port path buffers sized on the routed top
=============================================================

On ``rio_switch_route_17`` the fix of finding R13 in the partition left the
top's sign-off setup at +3.7 ps and the flat setup at +0.6 ps, both on
``lane_tx_ready`` inputs into the partitions. The worst path at the top was::

   0.3300    0.9734 v input external delay
   0.0021    0.9755 v lane_tx_ready[20] (in)
   0.0280    1.0035 v hold11216/Y (BUFx2_ASAP7_75t_R)
   0.0436    1.0472 v input2251/Y (BUFx2_ASAP7_75t_R)
   0.0011    1.0483 v u_lg5/lane_tx_ready[0] (lane_group)
  -0.1450    1.0520   library setup time
             0.0037   slack (MET)

The input buffer is the smallest RVT buffer and drives 5.8 fF of wire and
partition pin. The ECO's last repair had not changed it: on its own
extraction the path was above the repair's margin, and its moves gained
nothing on the six endpoints under it (``RSZ-0062``). Timed alone with the
extracted top, other cells in the buffer's place gave:

.. list-table::
   :header-rows: 1

   * - ``input2251``
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``BUFx2_ASAP7_75t_R``, as routed
     - +2.3
     - +22.8
   * - ``BUFx3_ASAP7_75t_L``
     - +22.2
     - +16.8
   * - ``BUFx4f_ASAP7_75t_L``
     - +24.4
     - +15.9
   * - ``BUFx6f_ASAP7_75t_L``
     - +28.0
     - +14.5

The ECO (``flow/rio_switch/detail_route.tcl``) now ends with a sizing step:
each buffer on a path from or to a core port with less than 40 ps of setup
on the ECO's extraction takes the cell, among eight RVT and LVT buffers,
that leaves the path the most setup while its hold at FF keeps the hold
margin of 15 ps. On the top of ``lane_group_route_6`` it resized 37
buffers, and the changed nets were routed again incrementally.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rio_switch_route_17``
     - ``rio_switch_route_18``
   * - sign-off setup / hold
     - +3.7 / +10.0 ps
     - +20.6 / +10.0 ps
   * - flat timing setup / hold
     - +0.6 / +9.5 ps
     - +17.7 / +9.5 ps
   * - worst flat setup path
     - ``lane_tx_ready[20]`` into ``u_lg5``
     - ``lane_tx_ready[16]`` into ``u_lg4``
   * - flat setup of the bridge hops
     - +18.9 ps
     - +19.0 ps

These figures come from a build of commit 1876471 on the partition of
``lane_group_route_6`` (its ``final.def`` the same as that of ``make
signoff`` of b3f191b), judged by ``signoff run --only slack`` and ``make
flat-timing``. The release run rebuilt it from a clean worktree of the same
commit (below).

Release run
-----------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran from a clean worktree
of commit 1876471 from 04:08 to 05:31. It rebuilt both levels (the top's
``final.def`` has the same SHA-256 sum as the build above, the partition's
that of ``lane_group_route_6``) and judged them at the release bars::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS lane_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  slack        36 of 36 items passed, 404 s
  PASS  ir           2 of 2 items passed, 1025 s
  PASS  mutants      2 of 2 items passed, 1768 s
  PASS  drc          3 of 3 items passed, 2996 s
          note: the deck ran on 432 of the die's 2160 windows; --seed draws others
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS rio_switch: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  make signoff: 2 of 27 steps failed: flat-budgets measure

The record check compared the run's figures with ``runs/signoff.csv`` as
recorded from ``rio_switch_route_17`` and ``lane_group_route_6``; the top's
setup moved by 16.9 ps, within 2% of the period. The two failed steps are
the project's own and stand in ``signoff/pending``: the partition's late
port budgets (``flat-budgets``) and 2 of the 1,960 feedthrough nets
(``measure-feedthrough``). The top's sign-off figures: setup +20.6 ps,
hold +10.0 ps, IR drop 1.533%, power 471.5 mW, 34,807 placed cells.
