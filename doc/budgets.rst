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
``build/flat/budgets_summary.txt``.

Results
~~~~~~~

The figures are those of ``make flat-budgets`` on the build of the release
run, ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean tree of
commit ``1876471``, on ``lane_group_route_6`` with ``rio_switch_route_18``,
with the netlists and SPEF files of *Flat timing* and
``constraints/lane_group.sdc`` at ``a523375c5944``. Each row gives the worst
pin of the group over the six instances, in ps from the mean. Measured is
the latest or earliest arrival for an input, and the setup or hold required
time for an output. The margin is negative where the budget does not hold.

.. table:: Port budgets in func, ``lane_group_route_6`` with ``rio_switch_route_18`` (release run, commit ``1876471``)

   ================  ======  =====  =======  =======  =========  =======  =========
   group             dir     check  allowed  SS meas  SS margin  FF meas  FF margin
   ================  ======  =====  =======  =======  =========  =======  =========
   ``lane``          input   late   370.0    495.6    -125.6     407.7    -37.7
   ``lane``          input   early  0.0      18.8     18.8       9.7      9.7
   ``lane``          output  late   541.2    449.9    -91.2      489.6    -51.5
   ``lane``          output  early  10.0     -46.6    56.6       -20.0    30.0
   ``bridge_outer``  input   late   470.0    622.1    -152.1     540.7    -70.7
   ``bridge_outer``  input   early  0.0      27.0     27.0       10.7     10.7
   ``bridge_outer``  output  late   441.2    338.4    -102.7     353.0    -88.2
   ``bridge_outer``  output  early  10.0     -67.4    77.4       -25.4    35.4
   ``bridge_spine``  input   late   500.0    344.0    156.0      158.6    341.4
   ``bridge_spine``  input   early  0.0      149.3    149.3      69.8     69.8
   ``bridge_spine``  output  late   411.2    653.5    242.3      790.1    379.0
   ``bridge_spine``  output  early  10.0     -155.2   165.2      -66.7    76.7
   ``xbar_tx``       input   late   500.0    412.0    88.0       200.2    299.8
   ``xbar_tx``       input   early  0.0      186.0    186.0      83.1     83.1
   ``xbar_tx``       output  late   411.2    383.9    -27.2      629.1    217.9
   ``xbar_tx``       output  early  10.0     -26.1    36.1       -18.2    28.2
   ``xbar_rx``       input   late   500.0    269.3    230.7      113.6    386.4
   ``xbar_rx``       input   early  0.0      100.7    100.7      42.4     42.4
   ``xbar_rx``       output  late   411.2    478.1    66.9       676.4    265.2
   ``xbar_rx``       output  early  10.0     -58.8    68.8       -23.3    33.3
   ``cfg``           input   late   500.0    361.0    139.0      167.2    332.8
   ``cfg``           input   early  0.0      102.4    102.4      41.1     41.1
   ``cfg``           output  late   411.2    744.6    333.4      825.4    414.2
   ``cfg``           output  early  10.0     -8.4     18.4       -3.5     13.5
   ``rst_n``         input   late   500.0    146.4    353.6      61.9     438.1
   ``rst_n``         input   early  0.0      88.0     88.0       38.3     38.3
   ``scan``          input   late   500.0    591.1    -91.1      457.5    42.5
   ``scan``          input   early  0.0      44.0     44.0       17.8     17.8
   ``scan``          output  late   411.2    390.1    -21.0      438.6    27.4
   ``scan``          output  early  10.0     -86.1    96.1       -38.3    48.3
   ================  ======  =====  =======  =======  =========  =======  =========

.. table:: Port budgets in shift, ``lane_group_route_6`` with ``rio_switch_route_18`` (release run, commit ``1876471``)

   ================  ======  =====  =======  =======  =========  =======  =========
   group             dir     check  allowed  SS meas  SS margin  FF meas  FF margin
   ================  ======  =====  =======  =======  =========  =======  =========
   ``lane``          input   late   1750.0   1915.6   -165.6     1827.7   -77.7
   ``lane``          input   early  0.0      18.8     18.8       9.7      9.7
   ``lane``          output  late   3220.0   3088.8   -131.2     3128.5   -91.5
   ``lane``          output  early  10.0     -46.6    56.6       -20.0    30.0
   ``bridge_outer``  input   late   1750.0   1902.1   -152.1     1820.7   -70.7
   ``bridge_outer``  input   early  0.0      27.0     27.0       10.7     10.7
   ``bridge_outer``  output  late   3220.0   3117.3   -102.7     3131.8   -88.2
   ``bridge_outer``  output  early  10.0     -67.4    77.4       -25.4    35.4
   ``bridge_spine``  input   late   1750.0   344.0    1406.0     158.6    1591.4
   ``bridge_spine``  input   early  0.0      149.3    149.3      69.8     69.8
   ``bridge_spine``  output  late   3220.0   4712.3   1492.3     4849.0   1629.0
   ``bridge_spine``  output  early  10.0     -155.2   165.2      -66.7    76.7
   ``xbar_tx``       input   late   1750.0   412.0    1338.0     200.2    1549.8
   ``xbar_tx``       input   early  0.0      186.0    186.0      83.1     83.1
   ``xbar_tx``       output  late   3220.0   4442.8   1222.8     4687.9   1467.9
   ``xbar_tx``       output  early  10.0     -26.1    36.1       -18.2    28.2
   ``xbar_rx``       input   late   1750.0   269.3    1480.7     113.6    1636.4
   ``xbar_rx``       input   early  0.0      100.7    100.7      42.4     42.4
   ``xbar_rx``       output  late   3220.0   4536.9   1316.9     4735.2   1515.2
   ``xbar_rx``       output  early  10.0     -58.8    68.8       -23.3    33.3
   ``cfg``           input   late   1750.0   361.0    1389.0     167.2    1582.8
   ``cfg``           input   early  0.0      102.4    102.4      41.1     41.1
   ``cfg``           output  late   3220.0   4803.4   1583.4     4884.2   1664.2
   ``cfg``           output  early  10.0     -8.4     18.4       -3.5     13.5
   ``rst_n``         input   late   1750.0   146.4    1603.6     61.9     1688.1
   ``rst_n``         input   early  0.0      88.0     88.0       38.3     38.3
   ``scan``          input   late   1750.0   2011.1   -261.1     1877.5   -127.5
   ``scan``          input   early  0.0      44.0     44.0       17.8     17.8
   ``scan``          output  late   3220.0   3029.0   -191.0     3077.4   -142.6
   ``scan``          output  early  10.0     -86.1    96.1       -38.3    48.3
   ================  ======  =====  =======  =======  =========  =======  =========

Every early budget holds in every session, and the early figures of the
shift mode equal those of the functional mode. These late budgets hold at
both corners in both modes: ``bridge_spine``, ``xbar_rx``, ``cfg``,
``rst_n`` and the ``xbar_tx_ready`` input. These do not, so every session
fails (24 misses at func SS, 16 at func FF, 28 in each shift session):

.. list-table:: Late misses, most that any instance falls short in ps, ``lane_group_route_6`` with ``rio_switch_route_18`` (release run, commit ``1876471``)
   :header-rows: 1

   * - pins
     - instances
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - ``lane_*`` inputs
     - all six
     - 125.6
     - 37.7
     - 165.6
     - 77.7
   * - ``lane_*`` outputs
     - all six
     - 91.2
     - 51.5
     - 131.2
     - 91.5
   * - ``bridge_outer_in``
     - ``u_lg1``, ``u_lg4``
     - 152.1
     - 70.7
     - 152.1
     - 70.7
   * - ``bridge_outer_out``
     - ``u_lg1``, ``u_lg4``
     - 102.7
     - 88.2
     - 102.7
     - 88.2
   * - ``xbar_tx_*`` outputs
     - ``u_lg3`` in func SS
     - 27.2
     -
     -
     -
   * - ``scan_in``
     - all but ``u_lg4`` in func SS, all six in shift
     - 91.1
     -
     - 261.1
     - 127.5
   * - ``scan_out``
     - ``u_lg0``, ``u_lg3`` in func SS, all six in shift
     - 21.0
     -
     - 191.0
     - 142.6

The worst pins are ``lane_rx_sop[0]`` of ``u_lg5`` (SS) and ``u_lg3`` (FF),
``lane_tx_error[3]``, ``bridge_outer_in[69]`` of ``u_lg1``,
``bridge_outer_out[116]`` and ``[106]``, ``xbar_tx_data[106]`` of ``u_lg3``
and ``scan_in[1]`` and ``scan_out[5]`` of ``u_lg3``.

The flat timing of the same layouts passes in both modes, because the
partition's side of each of these paths is faster than its budget assumed.
The misses are of the budgets and not of timing, but they mean that the
partition's own sign-off does not cover these paths, and that a partition
built again could use time that the top has already taken. The worst flat
setup, +17.7 ps on ``lane_tx_ready[16]`` into ``u_lg4``, shows how little is
left. The causes were traced on the layouts of commit ``f7a35af``
(``lane_group_route_5`` with ``rio_switch_route_10``) and not again on these:

- The top's port cells. On the lane, bridge and scan ports the top puts an
  input or output buffer at its own port and, because the minimum input
  delay at its ports is 0 ps, hold buffers on the inputs. These took up to
  215 ps on a bridge input, where the derivation above leaves the top 40 ps
  on a lane port and nothing on a bridge port. The shift budgets of these
  ports equal the top's own, so any cell of the top misses them.
- The long crossbar hops. The hop from an outer partition to its input
  station, the station's input select included, can take more than the
  500 ps of the budget at SS. On these layouts only ``u_lg3`` misses.
- The scan chains at the top. In functional mode the top's scan ports carry
  330 ps, and the top's buffers on the chain take more than the 170 ps that
  the partition's 500 ps leaves.

The budgets stay as derived, and the misses stay listed under
``flat-budgets`` in ``signoff/pending``. We tried budgets re-derived from the
measured top side with about 20 ps to spare (run record
``lane_group_route_7``). The partition then ended at -23.8 ps setup and
-6.6 ps hold in sign-off timing, so that attempt was dropped. Flat timing decides
whether the paths meet timing, and it passes.

Bad input
~~~~~~~~~

``make flat-budgets-bad-case`` runs the functional SS session with
``tests/cases/flat_budgets_tight_xbar_rx.sdc`` read after the partition's SDC.
It cuts the functional budget of the ``xbar_rx`` pins to 150 ps, and the
check must then miss the ``xbar_rx`` inputs of all six instances. In the
release run of commit ``1876471`` (``lane_group_route_6`` with
``rio_switch_route_18``) it does, by 39.6 ps (``u_lg2``) to 119.3 ps
(``u_lg4``), and the session fails.

Not checked
~~~~~~~~~~~

- The typical corner, and crosstalk, as in the flat timing.
