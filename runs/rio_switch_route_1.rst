rio_switch, routed to GDS on the routed partition
=================================================

This run took the top from synthesis to GDS on 8 threads, from commit
1bf3c74, on the views of ``lane_group_route_2``.

Column registers at detailed placement
--------------------------------------

The first attempt stopped in detailed placement:

::

  g_station\[1\].u_station_in.out_word\[130\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R) overlaps g_station\[1\].u_station_in.out_word\[129\]$_DFFE_PP_ (SDFHx2_ASAP7_75t_L)
  [ERROR DPL-0033] detailed placement checks failed during check placement.

The crossbar's bit columns place each station and crossbar output register
at a fixed x with the status FIRM, one SDFHx1 width apart where a register
ahead of it was pushed aside. Repair then sized one of them up to SDFHx2,
which is one site wider, and the legalizer may not move a firm cell. The
column registers are now released to PLACED before detailed placement
(``flow/rio_switch/detail_place.tcl``), so that legalization moves such a
register by a site or two. The columns still decide global placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow (tracks)
     - router violations
   * - clock tree
     - +35.1
     - 0
     - +15.0
     -
     -
   * - global route
     - +14.8
     - 0
     - +17.1
     - 51
     -
   * - routed, extracted
     - +32.4
     - 0
     -
     -
     - 0
   * - sign-off
     - +41.5
     - 0
     - +0.2
     -
     - 0

The final top has 34,619 cells without taps and fillers (6 of them the
partitions), 632,417 um of wire and 442,952 vias. Flat timing of both levels
together (``doc/flat_timing.rst``) meets setup by 32.1 ps and hold by
5.0 ps.

Sign-off
--------

We ran ``signoff run signoff/rio_switch.toml -j 4`` with every check but
drc and mutants (``build/so/top_b2``). It was stopped after 35 minutes, once
the IR check had failed, since the next layout changes the grid. The checks
that had finished:

::

  PASS  equiv        6 of 6 items passed, 223 s
  PASS  slack        36 of 36 items passed, 739 s
  PASS  lvs          7 of 7 items passed, 1136 s
  PASS  routing      6 of 6 items passed, 1413 s
  PASS  gatesim      18 of 18 items passed, 1620 s
  FAIL  ir           0 of 2 items passed, 2060 s
          fail drop/VDD: 2.5794 % (at most 1), 18.1 mV at u_lg2 (444.36, 87.512)
          fail drop/VSS: 2.6284 % (at most 1), 18.4 mV at u_lg1 (266.04, 87.128)

The worst setup slack is +41.5 ps at SS and the worst hold slack +0.2 ps at
FF, from ``lane_mode[0]`` to ``u_width_capture.width_map[0]``. Flat timing of
both routed levels gives 5.0 ps on that path (``doc/flat_timing.rst``). The
placement check stopped with a vector range error on the top's rows, which
leave gaps in y under the partitions (``signoff/pending``).

IR drop at the top
------------------

The check draws each partition's current at the middle of its M6 supply
pins. The M6-M7 via currents over ``u_lg2`` show it (VSS, summed by strap):

::

  x (um)   423.9   434.7   445.5   456.3   467.1
  mA        3.73   18.81   67.90   11.24    2.50

Of the partition's 106 mA, 68 mA enter the one M7 strap nearest its centre
(x = 444.36 um), where the cells of the partition in fact draw their current
over the whole outline. ``scripts/top_ir_partitions.py`` spreads each
partition's current along its M6 pins and solves the M6 pins, the M6-M7 vias
and the M7 straps from the chip's feed points. On this layout it reads 0.55%
on VDD and 1.01% on VSS at the pins of ``u_lg1``, just over the top's share
of 1.0%, so the next layout halves the M7 pitch.
