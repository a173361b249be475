Top with the dont-use list in its ECO, on release 1.1's partition
=================================================================

Release 1.1's top ECO after detailed routing ran without the flow's dont-use
list and left 115 HB1xp67 and HB2xp67 delay cells in the top. This run built
the top with the dont-use list set in every stage session that adds or
resizes cells (commits 2104302 and 6c848a8), on release 1.1's partition
(``lane_group_route_14``) and release 1.1's top RTL, ``THREADS=8``.

Result
------

- No cell of the dont-use list in the top's final netlist, and no HB cell.
- Sign-off timing of the top: setup +38.3 ps, hold +15.6 ps (release 1.1's
  ``rio_switch_route_24``: +34.7 / +15.6 ps).

It showed that the list costs the top nothing, so the gated tops that
follow (``rio_switch_route_27`` onwards) all run with it. The dont-use check
of both levels' final netlists (``make lane_group-dont-use``,
``rio_switch-dont-use``) and its bad case came with it.
