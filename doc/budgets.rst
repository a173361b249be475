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
keeps to its side of each budget is shown only across both levels, by flat
timing (*Flat timing*) and by ``make flat-budgets``, which holds every pin of
every instance to the budget of its group.

``scripts/flat_budgets.tcl`` links and reads both levels as the flat
timing does, one session a mode and corner. It takes the budgets, the period
and the uncertainties from ``constraints/lane_group.sdc`` itself, which it runs
with recording stand-ins for the SDC commands, so that the check can't drift
from what sign-off times. In each session:

- The mean clock arrival of each instance is taken over its registers, the
  SRAMs left out, once early and once late. The partition's SDC counts every
  delay from the register that ``at_mean_arrival`` finds nearest that mean,
  and the timer takes that register's late arrival for a launch and its early
  arrival for a capture. The check counts the same way.
- An input's latest arrival, less the late mean, must not exceed its late
  budget, and its earliest arrival, less the early mean, must not fall below
  its early budget (0 ps).
- An output's setup required time, less the early mean, must leave the
  partition at least the period less 30 ps and the late budget (411.2 ps for
  500 ps). Its hold required time, less the late mean, must not exceed 10 ps
  less the early budget.
- Each check is taken at the end of the pin's net that is worse for it: the
  late checks at the partition's own input or output buffer, the early checks
  at the top's cell. The wire across the boundary thus never helps a budget.
  The table gives the delay of that wire at the worst pin of each late check.
- Pins that the top ties to a constant (the bridge pins of the four outer
  instances, ``cfg_group_id`` and, by case analysis, ``scan_en``), inputs
  that nothing inside reads (six ``xbar_rx_side`` bits) and outputs that the
  top leaves open are counted apart. Any other pin without a time fails the
  session, and so do the missing inputs, unread SPEF files and missing
  parasitics that fail the flat timing.

Each session prints one ``BUDGET`` line for every instance, group and
direction, a ``MISS`` line for every check that falls short, and
``FLAT BUDGETS PASS`` or ``FLAT BUDGETS FAIL``. Its table goes to
``build/flat/budgets_MODE_CORNER.txt``, and ``make flat-budgets`` writes the
worst pin of each group over the six instances, the misses and the verdicts to
``build/flat/budgets_summary.txt``. The four sessions took 40 seconds.

Results
~~~~~~~

We ran the check with the scripts of commit ``15899ee`` on the layouts that
``make signoff`` built from commit ``f7a35af``, ``lane_group_route_5`` and
``rio_switch_route_10``, with the netlists and SPEF files of *Flat timing*
and ``constraints/lane_group.sdc`` at ``8b54c8ba63fd``. Every group meets its
early budget in every session. Several late budgets do not hold, so the check
fails. The figures are the worst of the six instances, in ps from the mean.

.. list-table:: Inputs, latest and earliest arrival
   :header-rows: 1

   * - pins
     - mode
     - late budget
     - latest, SS
     - latest, FF
     - earliest, SS
     - earliest, FF
     - late budget holds
   * - ``lane_*``
     - func
     - 370
     - 507.5
     - 412.0
     - 20.1
     - 7.6
     - no
   * - ``bridge_outer_in``
     - func
     - 470
     - 685.0
     - 572.7
     - 59.5
     - 26.5
     - no
   * - ``bridge_spine_in``
     - func
     - 500
     - 407.9
     - 190.3
     - 145.4
     - 74.3
     - yes
   * - ``xbar_tx_ready``
     - func
     - 500
     - 441.8
     - 218.1
     - 247.1
     - 100.6
     - yes
   * - ``xbar_rx_*``
     - func
     - 500
     - 251.1
     - 99.2
     - 100.0
     - 33.5
     - yes
   * - ``cfg_*``
     - func
     - 500
     - 382.0
     - 155.8
     - 106.1
     - 33.1
     - yes
   * - ``rst_n``
     - func
     - 500
     - 216.4
     - 81.1
     - 102.0
     - 31.6
     - yes
   * - ``scan_in``
     - func
     - 500
     - 594.1
     - 473.2
     - 26.4
     - 10.5
     - no, at SS
   * - ``lane_*``
     - shift
     - 1750
     - 1927.5
     - 1832.0
     - 20.1
     - 7.6
     - no
   * - ``bridge_outer_in``
     - shift
     - 1750
     - 1965.0
     - 1852.7
     - 59.5
     - 26.5
     - no
   * - ``scan_in``
     - shift
     - 1750
     - 2014.1
     - 1893.2
     - 26.4
     - 10.5
     - no
   * - other inputs
     - shift
     - 1750
     - 441.8 or less
     - 218.1 or less
     - as in func
     - as in func
     - yes

.. list-table:: Outputs, setup and hold required time
   :header-rows: 1

   * - pins
     - mode
     - setup required, at least
     - setup, SS
     - setup, FF
     - hold, SS
     - hold, FF
     - late budget holds
   * - ``lane_*``
     - func
     - 541.2
     - 476.6
     - 508.8
     - -59.0
     - -26.7
     - no
   * - ``bridge_outer_out``
     - func
     - 441.2
     - 343.1
     - 357.3
     - -53.8
     - -23.7
     - no
   * - ``bridge_spine_out``
     - func
     - 411.2
     - 598.2
     - 753.5
     - -187.4
     - -77.0
     - yes
   * - ``xbar_tx_*``
     - func
     - 411.2
     - 381.5
     - 603.1
     - -22.0
     - -25.2
     - no, at SS
   * - ``xbar_rx_ready``
     - func
     - 411.2
     - 440.6
     - 643.7
     - -60.4
     - -41.6
     - yes
   * - ``cfg_*``
     - func
     - 411.2
     - 757.7
     - 818.4
     - -18.8
     - -24.2
     - yes
   * - ``scan_out``
     - func
     - 411.2
     - 388.2
     - 427.8
     - -91.1
     - -37.1
     - no, at SS
   * - ``lane_*``
     - shift
     - 3220
     - 3115.4
     - 3147.7
     - -59.0
     - -26.7
     - no
   * - ``bridge_outer_out``
     - shift
     - 3220
     - 3121.9
     - 3136.1
     - -53.8
     - -23.7
     - no
   * - ``scan_out``
     - shift
     - 3220
     - 3027.0
     - 3066.7
     - -91.1
     - -37.1
     - no
   * - other outputs
     - shift
     - 3220
     - 4440.3 or more
     - 4661.9 or more
     - as in func
     - as in func
     - yes

Every hold required time is below the 10 ps that the early budget allows.
The misses, each as the most that any instance falls short in ps:

.. list-table:: Misses
   :header-rows: 1

   * - pins
     - instances
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - ``lane_*`` inputs
     - all six
     - 137.5
     - 42.0
     - 177.5
     - 82.0
   * - ``lane_*`` outputs
     - all six
     - 64.6
     - 32.3
     - 104.6
     - 72.3
   * - ``bridge_outer_in``
     - ``u_lg1``, ``u_lg4``
     - 215.0
     - 102.7
     - 215.0
     - 102.7
   * - ``bridge_outer_out``
     - ``u_lg1``, ``u_lg4``
     - 98.1
     - 83.9
     - 98.1
     - 83.9
   * - ``xbar_tx_*`` outputs
     - ``u_lg0``, ``u_lg3``, ``u_lg5``
     - 29.7
     -
     -
     -
   * - ``scan_in``
     - all but ``u_lg4`` in func, all six in shift
     - 94.1
     -
     - 264.1
     - 143.2
   * - ``scan_out``
     - ``u_lg0``, ``u_lg3`` in func, all six in shift
     - 23.0
     -
     - 193.0
     - 153.3

The flat timing of the same layouts passes in both modes, because the
partition's side of each of these paths is faster than its budget assumed.
The misses are of the budgets and not of timing, but they mean that the
partition's own sign-off does not cover these paths, and that a partition
built again could use time that the top has already taken. They have three
causes.

- The top's port cells. On the lane, bridge and scan ports the top puts an
  input or output buffer at its own port and, because the minimum input delay
  at its ports is 0 ps, hold buffers on the inputs. ``lane_rx_eop[2]`` into
  ``u_lg0`` passes the input buffer and three hold buffers, about 170 ps
  from the port to the partition where the derivation above allows 40 ps. On
  ``bridge_serdes_rx[57]`` into ``u_lg1`` three hold buffers, the input
  buffer and the wire to the partition's own buffer take 215 ps, where the
  budget leaves the top nothing beyond the 470 ps outside the core. The
  output buffers of ``lane_rx_ready[3]`` and ``bridge_serdes_tx[91]`` take
  127 and 114 ps with the wire in front of them. The shift budgets of these
  ports equal the top's own, so any cell of the top misses them.
- The long crossbar hops. The hop from ``u_lg0``, ``u_lg3`` or ``u_lg5`` to
  its input station takes up to 530 ps at SS, the station's input select
  included, against the 500 ps of the budget. ``xbar_tx_data[112]`` of
  ``u_lg0`` crosses 3 repeaters and two AO32 cells of the station.
- The scan chains at the top. In functional mode the top's scan ports carry
  330 ps, and ``scan_in[13]`` reaches ``u_lg0`` through three buffers of the
  top, 264 ps with the wire to the partition's buffer, against the 170 ps
  that the partition's 500 ps leaves.

We have not changed the budgets. A fix either raises the lane, bridge and
scan budgets by what the top's port cells take and checks the partition again,
or keeps the top's hold buffers off its input ports.

Bad input
~~~~~~~~~

``make flat-budgets-bad-case`` runs the functional SS session with
``tests/cases/flat_budgets_tight_xbar_rx.sdc`` read after the partition's SDC.
It cuts the functional budget of the ``xbar_rx`` pins to 150 ps, and the
check must then miss the ``xbar_rx`` inputs of all six instances. It does, by
39.7 ps (``u_lg2``) to 101.1 ps (``u_lg1``), and the session fails.

Not checked
~~~~~~~~~~~

- The typical corner, and crosstalk, as in the flat timing.
