lane_group, second placement
============================

The equivalence check of the placed netlist against the RTL reported a
difference at almost every point (11,765), starting with plain registers of
the bridge stage:

::

  diagnosis: points that differ, with registers paired by name or behaviour (11765)
  Verdict: NOT-EQUIVALENT (exit 1)

The RTL of the egress side had changed between synthesis and the check,
which read the sources again. Synthesis now works on a copy of the sources
in its own build folder, and the check reads that copy, so both always see
the same RTL.

The route table has no register at its pins. Its address comes from logic
in the header parse. The exclusive region of its strip therefore held no
cell, and the placer dropped it and put 282 other cells there. A hard
blockage in its place stopped detailed placement, because the taps that
were placed later lie under it. The strip is now left out when the route
table has no pin registers, and the table's pins face the open column at the
band's end.

Placement timing at the slow corner, ideal clocks:

::

  worst slack max -142.8
  tns max -9684.7

The worst paths all end at the pin registers of the ingress banks: from the
transmit scheduler (-143 ps), the write-staging queue (-141 ps) and the
ingress adapters (-139 ps). They decide which word goes to which bank in the
same cycle and then cross from the strips into the channels.
