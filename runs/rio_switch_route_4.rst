rio_switch on the fourth partition, judged in full
==================================================

This run is the top of the same ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` as ``lane_group_route_4``, from a clean worktree of
commit 80189e7. The top's flow and settings are those of
``rio_switch_route_2``. Only the partition under it changed, with the
sideband reset and the new leaf choice for the SRAM clocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rio_switch_route_2``
     - ``rio_switch_route_4``
   * - WNS / hold, clock tree
     - +26.8 / +15.0 ps
     - +0.8 / +15.0 ps
   * - WNS / hold, global route
     - +20.3 / +13.8 ps
     - -9.7 / +15.6 ps
   * - overflow after repair
     - 47 tracks
     - 78 tracks
   * - router violations
     - 0
     - 0
   * - WNS, flow's final report at SS
     - not kept
     - +7.7 ps
   * - sign-off setup / hold
     - +42.9 / +13.2 ps
     - +5.6 / +15.0 ps
   * - cells without taps and fillers
     - 33,794
     - 35,537
   * - flat timing setup / hold
     - +32.1 / +12.2 ps
     - -6.6 / +10.2 ps
   * - port skew across the levels, worst pair
     - +27.3 ps
     - -33.8 ps

At global route the worst endpoints were the ``lane_tx_ready`` pins of the
partitions, and they stay the tightest paths of the flat timing
(*Flat timing*, section on the layouts after the sideband fix).

Sign-off
--------

The whole run took 2 hours, 7,216 s of them in ``drc``:

::

  OPEN  placement    3 of 4 items passed, 56 s
  PASS  slack        36 of 36 items passed, 556 s
  PASS  clocks       10 of 10 items passed, 1824 s
  OPEN  ir           0 of 2 items passed, 2237 s
          fail drop/VDD: 1.5119 % (at most 1), 10.6 mV at u_lg2 (444.36, 87.512)
          fail drop/VSS: 1.5171 % (at most 1), 10.6 mV at u_lg0 (87.72, 87.128)
  PASS  gatesim      18 of 18 items passed, 2249 s
  PASS  mutants      2 of 2 items passed, 4434 s
  FAIL  drc          3 of 4 items passed, 7216 s
          fail rule/M4.S.2: 30 of 'Min. horizontal spacing between M4 : 40nm' at (54.70, 284.11) in rio_switch, (54.73, 284.11) in rio_switch, (54.70, 286.42) in rio_switch and 27 more; stock blocks have none
          note: the deck ran on 432 of the die's 2160 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF FAIL rio_switch (not signed off): 26 passed; failed: drc; open: placement, ir

The two open checks stand on their ``tool:`` rows, which we tried again with
sign-off 1.6d and which fail as before. The top's own IR check reads 0.21%
on VDD and 0.43% on VSS at the partitions' pins, and its own placement check
passes on 159,372 instances.

DRC at the pin edge of bank 1
-----------------------------

The 38 markers in the windows' reports (sign-off counts 30 violations) lie
at the same place in four instances (``u_lg0``, ``u_lg2``, ``u_lg3``,
``u_lg4``) once taken back to the partition's own frame: x 50.14 to
50.17 um, y 104.4 to 113.7 um, every 2.3 um in y. Bank 1
(``u_buffer.g_bank[1]``, orientation N) has its left edge, where its pins
are, at x 50.11 um. The markers are therefore M4 wiring at the pins of that
SRAM, inside the partition. The partition's own sign-off passes ``drc``
because its deck sampled 58 of its 289 windows and none of them held this
spot. The spacing error is in ``lane_group_route_4`` itself and open. It has
a row in ``signoff/pending`` with these figures. We have not yet looked at
the wires of those pins in the layout, nor run the partition's deck with
another draw of windows.

Not checked
-----------

- The deck's other 1,728 windows of the top.
- The wiring at bank 1's pins, which we have not yet opened in the layout.
