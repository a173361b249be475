Gated partition with SRAM gates, and the tops on it
===================================================

The partition of commit 9766197: the register gating of 403f331, the SRAM
clock gates of 7c16433 and 8a14d6c, the dont-use list in every stage, no
setup repair at the floorplan and the setup ECO after routing with the
router's area pricing (04c23a2, 4bb4880). ``THREADS=10``; a rebuild with
``THREADS=8`` from commit c0ca4cf gave the same final DEF (SHA-256
``2a7dfbf4613e…``). Two tops were built on it: ``rio_switch_route_29``
(commit 9766197) and ``rio_switch_route_30`` (commit c0ca4cf, the top's ECO
holding the partition's output budgets).

Partition
---------

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_group_route_28`` (no SRAM gates)
     - this run
   * - cells at synthesis
     - 35,279
     - 35,093
   * - area at synthesis with the macros (um2)
     - 14,148.8
     - 14,175.8
   * - sign-off ``slack``, setup / hold (ps)
     - +34.1 / +10.6
     - +36.1 / +11.6
   * - sign-off ``power`` (mW)
     - 74.313
     - 61.165

``make lane_group-dont-use`` passed (174 clock gates of the wrapper, 9,485
scan flops) and ``make lane_group-equiv`` passed. ``make
measure-feedthrough`` on this layout: 2,619 of 2,621 nets pass; bit 18
takes 0.19 um of M3 and 1.08 um of M2 at the band's south edge, and bit
114 takes 6.88 um of M4 near x = 40 um.

Sign-off's ``rtl`` check ended in ERROR on this partition, in a sign-off
run on the build of commit c0ca4cf that was stopped after it::

   ERROR rtl          0 of 1 items passed, 196 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

The egress descriptors' framing fields, written per entry on 32 gated
clocks since commit 403f331, read as four memories with 32 write clocks,
which the check's memory mapping leaves whole, as the check's own read
script shows when run again (``Not mapping memory
\u_egress.u_descriptors.entry_length ... (write clock 1 is incompatible with
other clocks)``). The same memories kept the mutant check's proof from
replacing equivalent mutants (86.7% in the draw of that RTL). So this
partition cannot be signed off, and commit 6bd7e2b moves the fields into
registers of each entry (``lane_group_route_33``). Before that, a form of
the fields as packed vectors was built once (``lane_group_route_32``).

Tops
----

- ``rio_switch_route_29``: sign-off setup +34.1 ps, hold +15.2 ps, and
  ``make flat-budgets`` failed in func at SS: ``u_lg4/xbar_rx_ready`` 15.7
  ps and ``u_lg5/xbar_tx_data[7]`` 3.7 ps short of their late budgets. The
  hop behind ``xbar_rx_ready`` ran through three repeaters in series on a
  net of about 140 loads. The top's repair sees a partition output at the
  arrival of the present layout, earlier than its budget.
- Budgets derived again from these hops came to 580 ps and stopped the
  partition's detailed route (``lane_group_route_31``).
- ``rio_switch_route_30``: the top's ECO holds each crossbar output hop to
  its budget (876 pins given a maximum delay before the last repair). The
  flow's final report gave +26.5 ps, ``make flat-budgets`` passed in both
  modes at both corners (tightest 20.7 ps, ``u_lg5/xbar_tx_data[7]``),
  ``make flat-timing`` passed (setup +26.5 ps on the crossbar, hold +11.8
  ps), ``make flat-port-skew`` passed (worst pair 25.8 ps at SS), and
  ``make rio_switch-dont-use`` passed (48 gates, 6,621 scan flops).
