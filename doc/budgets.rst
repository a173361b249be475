Port budgets of the lane group
==============================

The lane group is timed alone against port delays that stand for the logic
and wires outside it. Each delay counts from the mean clock arrival at the
partition's registers, so the top's clock tree has to bring every partition's
``clk`` pin to the same mean insertion. The period is 941.17 ps, and setup
uncertainty takes 30 ps of it, which leaves 911 ps for any path from one
register to the next. An input delay of X leaves the partition 911 - X ps
from its pin to the capturing register, and an output delay of X leaves it the
same from the launching register to its pin. The early delay (``-min``) of
an input is the earliest that it may change, counted the same way.

Late budgets
------------

We start from the top's own budgets in its limits file: 330 ps outside on
the PCS lane ports and 470 ps on the bridge ports and ``rst_n``, and 35% of
the 5 ns period in shift mode. A partition pin that meets a core port gets
the top's delay plus the top's share of the path, which is its port buffer
and the wire to the pin. We measured that share at SS on the routed top of
``rio_switch_route_20``, the first top without hold buffers in front of the
partitions, and add 20 ps to it, rounded up to 5 ps. The shares of the
release layouts were larger, because the top's hold buffers stood on the
inputs (run record ``port_budgets_1``). A share is the same in both modes,
so the shift budgets are the top's 1,750 ps plus the same share.

.. list-table::
   :header-rows: 1

   * - ports
     - top's delay (ps)
     - top's share at SS (ps)
     - budget (ps)
   * - ``lane_*`` inputs
     - 330
     - 39.0
     - 390
   * - ``lane_*`` outputs
     - 330
     - 100.4
     - 450
   * - ``bridge_outer_*`` inputs
     - 470
     - 35.3
     - 525
   * - ``bridge_outer_*`` outputs
     - 470
     - 104.0
     - 595
   * - ``scan_*`` inputs
     - 330
     - 167.5
     - 520
   * - ``scan_*`` outputs
     - 330
     - 135.1
     - 490

- **Lane ports** lie on the die edge 4.5 um beyond the partition's outer
  edge. On the outputs the top's port buffer is slowed by the slew that the
  partition's output buffer delivers, which is why the partition keeps its
  output buffers at their pins.
- **Bridge ports at the outer edge** of ``u_lg4`` and ``u_lg1`` face the
  host bridge and the SerDes quad across the die edge. The bridge registers
  stand at the outer edge under their pins, so the outer ports' paths are
  short and the crossing of the partition falls on the spine ports.
- **Bridge ports at the spine edge** join the stage register of ``u_lg4`` to
  that of ``u_lg1`` across the spine, about 70 um including both channels.
  Both partitions are the same design with the same budget X, so the hop gets
  911 - 2 (911 - X) = 2X - 911 ps. We choose X = 500 ps, which leaves each
  partition 411 ps and the hop 89 ps. A 70 um wire on M6 needs about 30 ps.
- **Crossbar ports** run from the partition's output port register to the
  input station at the spine centre, and from the output station in front of
  the partition to its input port register. The inputs take 500 ps. The
  outputs take the measured hop plus 20 ps: 555 ps on ``xbar_tx``, whose
  hop from an outer partition through the station's input select took
  533.5 ps at SS, and 540 ps on ``xbar_rx_ready``, whose hop to the output
  station took 517.5 ps (*Crossbar bus plan*).
- **Configuration ports** come from and go to the top's configuration stage
  in front of the partition, which stands beside its output station and
  registers every ``cfg_`` signal, ``cfg_width_map`` included
  (``cfg_group_id`` is tied). The hop is short and carries no logic. These
  ports take 500 ps.
- **Reset** comes from the top's second reset stage, which is a register. It
  takes 500 ps like the other spine ports.
- **Scan ports** join the chains to the core's scan ports, which stand far
  from most partitions. Each chain enters the partition at the leaf nearest
  its scan input, so that the functional-mode path from the core's scan
  port fits the period.

Early budgets
-------------

A pin that meets a spine register gets 0 ps: the register's clock-to-output
and the hop leave every such input at least 35 ps of hold at FF. A pin that
meets a core port changes at the top's minimum input delay, 0 ps from the
top's mean, plus the top's port buffer. At the top the partition's input
hold arc then asks for more than the partition's own timing gives
(``port_budgets_1``):

- The partition's ``clk`` pin arrives up to 24.4 ps later on the late edge
  than on the early one at FF. A hold check at the top takes the late edge
  there, and a launch from an input delay shares no clock path with it, so
  nothing of it comes back as reconvergence credit.
- The partitions' registers sit up to 5.2 ps after the top's by their early
  mean at FF, and each level's reference register lies a few ps off its own
  mean, up to 7.1 ps between the two.
- The top repairs hold to 15 ps. The partition repaired hold to 8 ps when
  these budgets were derived and repairs to 10 ps now, which only adds to
  what the top finds.

The partition's own timing counts a ``BUFx2_ASAP7_75t_R`` driving cell of
about 9 ps into every input, and the top's port buffer stands in its place.
On a lane or scan input the port buffer takes about 12 ps at FF, so the
partition must leave 24.4 + 5.2 + 7.1 + 15 - 8 + 9 - 12 = 40.7 ps more than
its own check asks, and those inputs take -45 ps. On a bridge input the
port buffer drives the long net to the bridge registers and takes about
25 ps, which leaves 27.7 ps, and those inputs take -30 ps. The partition's
repair then puts the hold delay inside, where the port paths have time
left, and the top's port path carries its port buffer and wire alone. The
top's own minimum input delay stays at 0 ps. The top's ECO removes any hold
buffer that its earlier repair left on these paths and that the path does
not need for its 15 ps (``flow/rio_switch/detail_route.tcl``).

Outputs keep an early budget of 0 ps. Every output path of the top has at
least 24 ps of hold beyond it.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - mode
     - late in / out (ps)
     - inside in / out (ps)
     - early in (ps)
     - far end
   * - ``lane_*``
     - outer
     - func
     - 390 / 450
     - 521 / 461
     - -45
     - PCS, through the die edge
   * - ``bridge_outer_*``
     - outer
     - func
     - 525 / 595
     - 386 / 316
     - -30
     - host bridge or SerDes quad
   * - ``bridge_spine_*``
     - spine
     - func
     - 500 / 500
     - 411 / 411
     - 0
     - bridge register of the facing partition
   * - ``xbar_rx_*``
     - spine
     - func
     - 500 / 540
     - 411 / 371
     - 0
     - output station
   * - ``xbar_tx_*``
     - spine
     - func
     - 500 / 555
     - 411 / 356
     - 0
     - input station
   * - ``cfg_*``, ``rst_n``
     - spine
     - func
     - 500 / 500
     - 411 / 411
     - 0
     - configuration stage, top reset register
   * - ``scan_*``
     - spine
     - func
     - 520 / 490
     - 391 / 421
     - -45
     - core scan ports
   * - ``lane_*``
     - outer
     - shift
     - 1810 / 1870
     - 3160 / 3100
     - -45
     - as in func
   * - ``bridge_outer_*``
     - outer
     - shift
     - 1805 / 1875
     - 3165 / 3095
     - -30
     - as in func
   * - ``scan_*``
     - spine
     - shift
     - 1940 / 1905
     - 3030 / 3065
     - -45
     - as in func
   * - all others
     - spine
     - shift
     - 1750 / 1750
     - 3220 / 3220
     - 0
     - 35% of 5 ns

Each port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 8 fF, as at
the top. The same figures stand as ``[[timing.port]]`` entries in
``signoff/lane_group.toml``, where sign-off holds the SDC to them. In the
flow the bridge and scan inputs may change 15 ps earlier still and the lane
inputs 5 ps, because the flow repairs hold against its own estimate of the
clock, which lies 27 to 52 ps later at global route than on the extracted
layout, and long input nets lose hold between global route and extraction.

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
  its early budget (0, -30 or -45 ps).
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

The figures are those of ``make flat-budgets`` on ``lane_group_route_35``
with ``rio_switch_route_34``, the layouts of release 1.2.1 (commit 5f696e2,
run by ``make signoff-checks THREADS=4``), with the netlists and SPEF files
of *Flat timing* and the budgets above. Each row gives the worst pin of the
group over the six instances, in ps from the mean. Measured is the latest or earliest arrival
for an input, and the setup or hold required time for an output. Every
budget holds, in both modes at both corners, and each of the four sessions
ends in ``FLAT BUDGETS PASS``.

.. table:: Port budgets in func, ``lane_group_route_35`` with ``rio_switch_route_34`` (commit ``5f696e2``)

   ================  ======  =====  =======  =======  =========  =======  =========
   group             dir     check  allowed  SS meas  SS margin  FF meas  FF margin
   ================  ======  =====  =======  =======  =========  =======  =========
   ``lane``          input   late     390.0    370.4       19.6    351.7       38.3
   ``lane``          input   early    -45.0     13.5       58.5      4.9       49.9
   ``lane``          output  late     461.2    537.1       76.0    555.3       94.1
   ``lane``          output  early     10.0    -36.8       46.8    -13.5       23.5
   ``xbar_tx``       input   late     500.0    398.9      101.1    197.9      302.1
   ``xbar_tx``       input   early      0.0    201.2      201.2     91.7       91.7
   ``xbar_tx``       output  late     356.2    377.2       21.0    599.0      242.9
   ``xbar_tx``       output  early     10.0    -26.5       36.5    -27.9       37.9
   ``xbar_rx``       input   late     500.0    246.5      253.5     98.4      401.6
   ``xbar_rx``       input   early      0.0    101.3      101.3     40.1       40.1
   ``xbar_rx``       output  late     371.2    389.5       18.4    639.7      268.5
   ``xbar_rx``       output  early     10.0    -80.3       90.3    -43.0       53.0
   ``cfg``           input   late     500.0    344.0      156.0    153.3      346.7
   ``cfg``           input   early      0.0    111.9      111.9     43.6       43.6
   ``cfg``           output  late     411.2    691.2      280.1    808.7      397.6
   ``cfg``           output  early     10.0    -21.9       31.9     -7.3       17.3
   ``rst_n``         input   late     500.0    215.2      284.8     91.0      409.0
   ``rst_n``         input   early      0.0    113.6      113.6     43.7       43.7
   ``scan``          input   late     520.0    468.3       51.7    408.2      111.8
   ``scan``          input   early    -45.0     21.4       66.4      7.3       52.3
   ``scan``          output  late     421.2    506.3       85.2    522.9      101.7
   ``scan``          output  early     10.0    -46.5       56.5    -26.1       36.1
   ``bridge_outer``  input   late     525.0    497.2       27.8    485.3       39.7
   ``bridge_outer``  input   early    -30.0     14.6       44.6      9.7       39.7
   ``bridge_outer``  output  late     316.2    429.3      113.1    444.8      128.7
   ``bridge_outer``  output  early     10.0    -42.6       52.6    -26.1       36.1
   ``bridge_spine``  input   late     500.0    417.3       82.7    215.5      284.5
   ``bridge_spine``  input   early      0.0    194.6      194.6    108.0      108.0
   ``bridge_spine``  output  late     411.2    589.3      178.1    761.3      350.1
   ``bridge_spine``  output  early     10.0   -123.3      133.3    -68.4       78.4
   ================  ======  =====  =======  =======  =========  =======  =========

.. table:: Port budgets in shift, ``lane_group_route_35`` with ``rio_switch_route_34`` (commit ``5f696e2``)

   ================  ======  =====  =======  =======  =========  =======  =========
   group             dir     check  allowed  SS meas  SS margin  FF meas  FF margin
   ================  ======  =====  =======  =======  =========  =======  =========
   ``lane``          input   late    1810.0   1790.4       19.6   1771.7       38.3
   ``lane``          input   early    -45.0     13.5       58.5      4.9       49.9
   ``lane``          output  late    3100.0   3176.0       76.0   3194.1       94.1
   ``lane``          output  early     10.0    -36.8       46.8    -13.5       23.5
   ``xbar_tx``       input   late    1750.0    398.9     1351.1    197.9     1552.1
   ``xbar_tx``       input   early      0.0    201.2      201.2     91.7       91.7
   ``xbar_tx``       output  late    3220.0   4436.0     1216.0   4657.9     1437.9
   ``xbar_tx``       output  early     10.0    -26.5       36.5    -27.9       37.9
   ``xbar_rx``       input   late    1750.0    246.5     1503.5     98.4     1651.6
   ``xbar_rx``       input   early      0.0    101.3      101.3     40.1       40.1
   ``xbar_rx``       output  late    3220.0   4448.4     1228.4   4698.5     1478.5
   ``xbar_rx``       output  early     10.0    -80.3       90.3    -43.0       53.0
   ``cfg``           input   late    1750.0    344.0     1406.0    153.3     1596.7
   ``cfg``           input   early      0.0    111.9      111.9     43.6       43.6
   ``cfg``           output  late    3220.0   4750.1     1530.1   4867.6     1647.6
   ``cfg``           output  early     10.0    -21.9       31.9     -7.3       17.3
   ``rst_n``         input   late    1750.0    215.2     1534.8     91.0     1659.0
   ``rst_n``         input   early      0.0    113.6      113.6     43.7       43.7
   ``scan``          input   late    1940.0   1888.3       51.7   1828.2      111.8
   ``scan``          input   early    -45.0     21.4       66.4      7.3       52.3
   ``scan``          output  late    3065.0   3145.2       80.2   3161.7       96.7
   ``scan``          output  early     10.0    -46.5       56.5    -26.1       36.1
   ``bridge_outer``  input   late    1805.0   1777.2       27.8   1765.3       39.7
   ``bridge_outer``  input   early    -30.0     14.6       44.6      9.7       39.7
   ``bridge_outer``  output  late    3095.0   3208.1      113.1   3223.7      128.7
   ``bridge_outer``  output  early     10.0    -42.6       52.6    -26.1       36.1
   ``bridge_spine``  input   late    1750.0    417.3     1332.7    215.5     1534.5
   ``bridge_spine``  input   early      0.0    194.6      194.6    108.0      108.0
   ``bridge_spine``  output  late    3220.0   4648.1     1428.1   4820.1     1600.1
   ``bridge_spine``  output  early     10.0   -123.3      133.3    -68.4       78.4
   ================  ======  =====  =======  =======  =========  =======  =========

The tightest late budgets are the ``xbar_rx_ready`` outputs (18.4 ps to
spare at SS, ``u_lg4/xbar_rx_ready``), the lane inputs (19.6 ps,
``u_lg3/lane_rx_sop[0]``), the ``xbar_tx`` outputs (21.0 ps,
``u_lg5/xbar_tx_data[30]``) and the outer bridge inputs (27.8 ps,
``u_lg1/bridge_outer_in[56]``). The early budgets keep 39.7 ps or more on
every input (``u_lg4/bridge_outer_in[1]`` at FF), and the early checks of the outputs 17.3 ps or more
(``u_lg5/cfg_rsp_data[2]`` at FF). On release 1.1's layouts
(``lane_group_route_14`` with ``rio_switch_route_24``) the tightest were the
``xbar_rx_ready`` outputs (28.7 ps), the outer bridge inputs (30.0 ps) and
the lane inputs (32.3 ps).

The partition meets these budgets in its own sign-off, and flat timing
passes (*Flat timing*).

Release 1.2
~~~~~~~~~~~

The clock gates of release 1.2 change the partition's netlist and layout,
so the budgets were derived again on its first gated layouts, from the same
measures as before: the top's port buffer and wire for the pins that meet
core ports, and the measured hop plus 20 ps for the crossbar outputs.

- The pins that meet core ports came out within their budgets, and those
  budgets stay.
- The crossbar output hops came out longer, and the re-derived output
  budgets were 580 ps. With them the partition leaves its output paths
  25 to 40 ps less, and its detailed route did not converge: about 2,000
  shorts, falling only to 1,270 after the router's iterations, on M5 over
  the bridge band between x = 20 and 40 um and y = 40 and 140 um. Both
  builds were stopped (run record ``lane_group_route_31``).
- The budgets therefore stay at 555 ps on ``xbar_tx`` and 540 ps on
  ``xbar_rx_ready``, and the top keeps to them instead. On the first
  gated top (``rio_switch_route_29``) the top's repair, which sees a
  partition output at the arrival of the present layout and not at its
  budget, had left the hop from ``u_lg4/xbar_rx_ready``, three repeaters
  in series on a net of about 140 loads, 15.7 ps short, and
  ``u_lg5/xbar_tx_data[7]`` 3.7 ps short. The partition's timing view now
  writes its mean early clock insertion, and before the last repair of the
  top's ECO every crossbar output pin whose arrival lies ahead of its
  budget gets a maximum delay that leaves the hop behind it only what the
  budget gives the top (``flow/rio_switch/detail_route.tcl``, commit
  c0ca4cf, 876 pins). On ``lane_group_route_30`` with
  ``rio_switch_route_30`` the check then passed, tightest 20.7 ps, and on
  the layouts of release 1.2.1 above it passes with 18.4 ps on
  ``xbar_rx_ready`` and 21.0 ps on ``xbar_tx``.

Attempts
~~~~~~~~

On the release layouts of commit 1876471 the late budgets of the lane, outer
bridge, scan and outer ``xbar_tx`` pins did not hold, by up to 152.1 ps on a
bridge input. The trace of those layouts (run record ``port_budgets_1``)
found the top's hold buffers in front of 409 of the 1,184 partition inputs
fed from core ports, asked for by the partition's input hold arcs at the
top. These attempts followed:

- Budgets set from the measured top side, with the hold buffers in it
  (``lane_group_route_7``): the partition missed sign-off setup by 23.8 ps
  on the bridge inputs.
- Early budgets on the inputs from core ports, and late budgets from the
  top's port buffer and wire (``lane_group_route_8``): the top's hold
  buffers fell from 448 to 7, but the bridge inputs, which crossed the
  partition to registers at its spine edge, could not meet their hold and
  setup budgets together.
- The bridge registers at the outer edge under their pins
  (``lane_group_route_9``), with the bridge's early budget from its own
  port buffer (``lane_group_route_10``), and the build faults that followed
  mended (``lane_group_route_11`` to ``lane_group_route_14``): every budget
  holds.

Bad input
~~~~~~~~~

``make flat-budgets-bad-case`` runs the functional SS session with
``tests/cases/flat_budgets_tight_xbar_rx.sdc`` read after the partition's SDC.
It cuts the functional input budget of the ``xbar_rx`` pins to 150 ps, and
the check must then miss the ``xbar_rx`` inputs of all six instances. On
``lane_group_route_35`` with ``rio_switch_route_34`` (commit 5f696e2) it
does, by 28.7 ps (``u_lg0``) to 96.5 ps (``u_lg4``), and the session
fails.

Not checked
~~~~~~~~~~~

- The typical corner, and crosstalk, as in the flat timing.
