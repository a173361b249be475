Port budgets of the lane group
==============================

The lane group is timed alone against port delays that stand for the logic
and wires outside it. Each delay counts from the mean clock arrival at the
partition's registers, so the top's clock tree has to bring every partition's
``clk`` pin to the same mean insertion. The period is 941.17 ps, and setup
uncertainty takes 30 ps of it, which leaves 911 ps for any path from one
register to the next. An input delay of X leaves the partition 911 - X ps
from its pin to the capturing register, and an output delay of X leaves it the
same from the launching register to its pin.

Every ``-min`` delay is 0 ps. A port then looks as if its far register sat at
the pin with no wire, which is the worst case for hold at the partition's own
port registers.

Derivation
----------

We start from the top's budgets in its limits file: 330 ps outside on the PCS
lane ports, and 470 ps on the bridge ports and ``rst_n``.

- **Lane ports** lie on the die edge straight beyond the partition's outer
  edge, about 5 um from the partition pin. Between the two the top has its
  own port buffer and that wire, which took 31 ps at the slow corner in the
  top's placement. The partition therefore takes the top's 330 ps plus 40 ps,
  which leaves it 541 ps inside.
- **Bridge ports at the outer edge** of ``u_lg4`` and ``u_lg1`` face the host
  bridge and the SerDes quad across the die edge. They take the top's 470 ps
  outside, which leaves 441 ps inside. That is enough to cross the partition
  on M5 to the bridge register in the spine strip.
- **Bridge ports at the spine edge** join the stage register of ``u_lg4`` to
  that of ``u_lg1`` across the spine, about 70 um including both channels.
  Both partitions are the same design with the same budget X, so the hop gets
  911 - 2 (911 - X) = 2X - 911 ps. We choose X = 500 ps, which leaves each
  partition 411 ps and the hop 89 ps. A 70 um wire on M6 needs about 30 ps.
- **Crossbar ports** run from the partition's output port register to the
  input station at the spine centre, and from the output station in front of
  the partition to its input port register. The longer of the two hops is
  about 200 um, about 100 ps of repeated wire at the slow corner. We give
  these ports the same 500 ps outside, so that the hop keeps 500 ps less the
  station's setup, and the partition keeps 411 ps for a register and a port
  buffer.
- **Configuration ports** come from and go to the top's configuration stage
  in front of the partition, which stands beside its output station and
  registers every ``cfg_`` signal, ``cfg_width_map`` included
  (``cfg_group_id`` is tied). The hop is short and carries no logic. These
  ports take 500 ps.
- **Reset** comes from the top's second reset stage, which is a register. It
  takes 500 ps like the other spine ports.
- **Scan ports** join the chains of the top and the partitions. In
  functional mode they take 500 ps. In shift mode every port takes 35% of the
  5 ns period, as at the top.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - mode
     - outside (ps)
     - inside (ps)
     - far end
   * - ``lane_*``
     - outer
     - func
     - 370
     - 541
     - PCS, through the die edge
   * - ``bridge_outer_*``
     - outer
     - func
     - 470
     - 441
     - host bridge or SerDes quad
   * - ``bridge_spine_*``
     - spine
     - func
     - 500
     - 411
     - bridge register of the facing partition
   * - ``xbar_*``
     - spine
     - func
     - 500
     - 411
     - input or output station
   * - ``cfg_*``
     - spine
     - func
     - 500
     - 411
     - configuration stage in front of the partition
   * - ``rst_n``
     - spine
     - func
     - 500
     - 411
     - top reset register
   * - ``scan_*``
     - spine
     - func
     - 500
     - 411
     - scan chains of the top
   * - all but ``clk``
     - both
     - shift
     - 1750
     - 3220
     - 35% of 5 ns

Each port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 8 fF, as at
the top. The same figures stand as ``[[timing.port]]`` entries in
``signoff/lane_group.toml``, where sign-off holds the SDC to them.

Checks
------

Sign-off times the partition alone against these budgets. Whether the top
meets its side of each budget is shown only by flat timing across both
levels, which also covers the spine hops that the budgets assume.
