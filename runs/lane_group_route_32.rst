Egress framing fields as packed vectors
=======================================

The first form of the fix for sign-off's ``rtl`` check
(``lane_group_route_30``): the four framing-field arrays of the egress
descriptors declared as packed vectors (``logic [ENTRIES-1:0][1:0]
entry_last`` and so on), each entry still written on its own gated clock.
Sign-off's reading of the RTL then has no memory left, and the mutant check
on it gave 90% (27 of 30, one proved equivalent) with release 1.1's three
survivors. Built with ``THREADS=8`` from an uncommitted tree.

Synthesis gave the same 35,093 cells and area as ``lane_group_route_30``,
but the packed names (``entry_last[7]`` for entry 3, bit 1) differ, and the
partition was laid out anew: setup at global route +11.0 ps (+20.8 ps in
``lane_group_route_30``), +6.8 ps before the ECO after routing, +24.5 ps
after it, and +21.23 ps in the flow's final report, on outer bridge inputs
(``bridge_outer_in[33]`` to ``u_bridge_south.data_out[33]``) behind six
hold buffers. The top was not built and sign-off did not run.

A third form was tried on ``lane_group_route_30``'s layout without a new
build: the arrays kept as they were, with the ``mem2reg`` attribute on each.
Synthesis gave a netlist byte for byte equal to that layout's, but sign-off's
``rtl`` check, whose reading flattens the design before it maps memories,
still found the four memories and ended in ERROR (``signoff run --only
rtl``), so that form was dropped.

The form of ``lane_group_route_33`` was kept instead: registers of each
entry's generate block, as the project's other gated word stores are
written (``g_slot[s].g_word[w].word_stored``), with the pool's arrays as
wires.
