Integration notes
=================

The switch core ``rio_switch`` is delivered as a hard macro for the chip, with
its six ``lane_group`` partitions already placed inside it. It has one clock,
one synchronous reset and the ports listed in *Switch core interface*. The
chip sees only the top level, a block of 532.008 x 397.71 um that routes on
M1 to M7 and has its supply pins on M7. The partition views are handed over
as well, because the top's timing and layout were built from them and a
flat check needs them.

Hand-off views
--------------

``make handoff`` builds both levels to GDS and writes the views for chip
integration under ``build/handoff/``, one folder a level. Like the flow's
stages, every view is written again only when the content of its inputs has
changed. ``build/handoff/MANIFEST`` is written last and gives the SHA-256 sum
of every file. In the table, ``LEVEL`` stands for ``lane_group`` or
``rio_switch``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``final.gds``
     - the routed layout. The top's contains the partitions, and the kit's
       SRAMs stay empty boxes in both
   * - ``final.v``
     - the routed netlist, with the scan chains stitched
   * - ``6_final.spef``
     - the parasitics of the level's own nets
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's constraints, with the mode set in the first line
   * - ``LEVEL.lef``
     - the abstract, with pins, obstructions and supply pins
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views in functional mode at SS, TT and FF
   * - ``feedthrough_pins.csv`` (partition only)
     - the feedthrough pin map: each bridge bit with its port, edge, layer
       and x, from the abstract

We hand over one SPEF a level and not one a corner. The flow extracts a
single process corner from the kit's one set of extraction rules, so the
slow, typical and fast analyses all read the same parasitics. The top's SPEF
stops at the partitions' pins, and a flat analysis reads the partition's
SPEF once for each of ``u_lg0`` to ``u_lg5``.

Each Liberty view is written from the level's final database in a session
that has only its own corner loaded. With several corners loaded the fast
view takes the slow clock-to-output and hides hold faults at the level
above. The views are written from the level's SDC without its
``set_driving_cell`` lines, because the input driver would otherwise be
counted into every arc. They hold ``scan_en`` at 0 and have no scan arcs.
The top's views read the partition's view of the same corner, so they rest
on the partition's views and not on its netlist.

The SDCs source the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``,
from which the port budgets count. A reader without that file must supply
the procedure.

A view that is missing, empty, cut short or named for another level stops
``make handoff``. ``make handoff-bad-case`` shows that check rejecting a
partition view that ends inside its cell (``tests/cases/handoff_cut_view.lib``).
Sign-off does not compare a Liberty view with its layout, so the views are
checked for completeness only. Both SDCs of the partition were read back onto
its routed database and gave the clocks of the two modes (941.17 ps and 5 ns).

Every figure that rests on the SRAM macros is an estimate, because the PDK
gives a typical view only and timing derates it by 10%.

Partition abstract
------------------

One abstract serves all six partitions, each 166.32 um square. The south row (``u_lg0`` to
``u_lg2``) is placed R0 and the north row (``u_lg3`` to ``u_lg5``) MX, so
each partition's spine edge faces the spine. MX keeps every pin's x
coordinate, so a bus that leaves one row at a given x meets the other row at
the same x.

The feedthrough pin map lists each bit of ``bridge_outer_in``,
``bridge_outer_out``, ``bridge_spine_in`` and ``bridge_spine_out`` with its
edge, layer (M5) and x coordinate. Bit ``i`` of ``bridge_outer_in`` and of
``bridge_spine_out`` share one x, as do bit ``i`` of ``bridge_spine_in`` and
of ``bridge_outer_out``, so the bus runs straight through each partition.
The hop across the spine between ``u_lg4`` and ``u_lg1`` joins two spine
edges whose bands lie at the same x.

Bridge feedthrough
------------------

Only the middle column carries the host bridge bus. ``bridge_host_rx`` enters
``u_lg4`` at the north edge, crosses the spine to ``u_lg1`` and leaves as
``bridge_serdes_tx`` at the south edge, and ``bridge_serdes_rx`` takes the
mirror path to ``bridge_host_tx``. At the core's ports an output follows its
input by two cycles, one register in ``u_lg4`` and one in ``u_lg1``. With the
chip's launch and capture flops that makes three cycles from launch to
capture in each direction.

The four partitions outside the middle column have their bridge inputs tied
to 0 inside the top and their bridge outputs left open, so their feedthrough
registers hold 0. The chip needs no tie-off of its own. The bridge stages have
no reset and keep passing words while the core is in reset.

Scan chains
-----------

The core has 56 scan chains, stitched by location in each level. No chain
crosses from one level to another.

.. list-table::
   :header-rows: 1

   * - chains
     - owner
   * - 0 to 7
     - ``rio_switch`` (its own flops)
   * - ``8+8g`` to ``15+8g``
     - ``u_lg<g>``, wired from the top ports to the partition's
       ``scan_in[7:0]`` and ``scan_out[7:0]``

``scan_en`` must be 0 in functional mode and 1 during shift, which runs at
200 MHz. The clock gates are forced open while ``scan_en`` is high.

Reset and width capture
-----------------------

``rst_n`` is synchronous and active low. It passes four register stages to
every flop of both levels, so a low ``rst_n`` sampled at edge ``t`` resets the
whole core at edge ``t+4``. A pulse of one cycle is enough. After reset the
route tables are cleared in 256 cycles, and ``lane_rx_ready`` rises on every
port once that is done. The chip must not assume that any port takes a packet
earlier.

The group widths on ``lane_mode`` are sampled while the top's first reset
stage is low, one cycle behind ``rst_n``, and the last value is held until
the next reset. Inside the core the widths reach each partition through a
register stage in front of it, and they settle before any unit leaves reset.
``lane_mode`` must be steady from the edge where ``rst_n`` is first sampled
low until four cycles after it is sampled high. A width change needs a reset
of the core.

Latency
-------

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - ``lane_rx`` start word to ``lane_tx_sop`` between two 4x ports,
       cut-through, no contention
     - 20
   * - ``bridge_host_rx`` to ``bridge_serdes_tx``, and ``bridge_serdes_rx`` to
       ``bridge_host_tx``
     - 2

The crossbar takes 4 of the 20 cycles for every pair of groups, so the
latency does not depend on where the two ports lie. A packet to a wider
egress port, and every maintenance packet, leaves the ingress partition only
once its last word is stored.

Clocking
--------

``clk`` enters on the west edge near the spine. The core's own tree runs along
the spine to every partition and is balanced against the insertion delay of
the partition views, so the chip drives one clock pin and needs no balancing
inside the core. The insertion delay of ``clk`` at the core's registers is
given in the core's Liberty views.

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - input and output delay outside the core
   * - ``func``
     - 941.17 ps
     - 470 ps on ``bridge_`` ports and ``rst_n``, 330 ps on all others
   * - ``shift``
     - 5 ns
     - 35% of the period (1.75 ns) on every port, with ``scan_en`` = 1

Setup is checked at SS (0.63 V, 100 C) with 30 ps of uncertainty and hold at
SS and FF with 10 ps, with a 5% OCV derate.

Power
-----

The core's supplies are fed from the chip's M8 straps, which must cross the
core's M7 straps at a pitch of 20 um or less and connect to them at every
crossing. The core's IR analysis models this feed as sources at those
crossings. A coarser chip grid invalidates that analysis.

The static IR drop limit of 3% for each rail is shared out between the levels,
because their drops add. The partition has 2.0%, since it carries the SRAM
current through M1 to M6 past macros that block the lower layers, and the top
has 1.0%, from the M8 crossings to the partitions' M6 supply pins. The drop in
the chip's own grid above M7 is not part of these figures.
