Two function faults of release 1.2.1
====================================

Two faults of release 1.2.1 (commit e382f4e) show at the ports on input that
the interface allows. Each has a part of an existing run of the testbench
that fails on release 1.2.1's RTL and passes on the mended RTL, since the
bench already has the twelve runs that sign-off allows. The commit messages
give each fault's input, cause and mend in full.

.. list-table::
   :header-rows: 1

   * - fault
     - mend (commits)
     - test (commits)
   * - bursts of bad packets overflow the ingress adapters while
       ``lane_rx_ready`` is high, in 4x, 2x and 1x
     - ready also falls while the port's adapter will hold three words after
       the cycle (two in 1x), the adapters hold six words (lanes 0 and 2)
       and five (lanes 1 and 3), and staging takes its second word from the
       next adapter with one (3472731); the open word's slot is a register
       (2e45213); ``make adapter-sizes`` (410c6d2)
     - ``short_packets``, parts ``bursts_2x``, ``bursts_4x`` and
       ``bursts_1x`` (6b85048)
   * - a reset that changes the width breaks ``lane_tx`` in the cycles
       before it acts
     - the egress path decodes the partition's registered copy of the map,
       so its decode changes at the edge before the reset acts (e4a07e9)
     - ``reset``, five resets in mid-traffic that change the width; the
       partition's reset bench, runs ``width4x_1x``, ``width1x_2x`` and
       ``width2x_4x`` (e218cf5, 45d2575)

Before and after
----------------

We built the core bench of commit b398fa9 with Verilator twice: on release
1.2.1's ``rtl/`` (tag ``v1.2.1``) and on that of b398fa9. Each burst part
can be run alone with ``+part=``.

::

   release 1.2.1's RTL
   short_packets +part=bursts_2x  [929000] %Error: ingress_adapter.sv:262: Assertion failed in switch_tb.dut.u_lg2.u_adapter_2
   short_packets +part=bursts_4x  [930000] %Error: ingress_adapter.sv:262: Assertion failed in switch_tb.dut.u_lg0.u_adapter_0
   short_packets +part=bursts_1x  [2819000] %Error: ingress_adapter.sv:262: Assertion failed in switch_tb.dut.u_lg4.u_adapter_2
   short_packets                  [13997000] %Error: ingress_adapter.sv:262: Assertion failed in switch_tb.dut.u_lg2.u_adapter_2
   reset                          BENCH FAIL cycle 28143 port 4: column inside a packet ends at lane 1
                                  BENCH FAIL cycle 28996 port 5: word on lane 0 outside a packet

   RTL of b398fa9
   all twelve runs                BENCH PASS (34 s of simulation together)

With the assertion made non-fatal, the 4x bursts on release 1.2.1 deliver
bad packets as good ones joined to the next packet and lose good packets,
and the port stops answering its drop counter reads. The partition's reset
bench fails its three width runs on release 1.2.1's RTL in the cycle before
the reset acts (cycles 47, 173 and 78), and passes them on the mended RTL
and on its synthesized netlist.

The twelve runs also pass at ``STAGE_DEPTH`` 8 and 12, on local copies of
the RTL with the default changed, and ``short_packets`` passed with 24
seeds at each of the depths 4, 8 and 12. Five more seeds of workload,
line_rate, mixed, corners, errors, backpressure, reset and packing passed
at depth 4. Those local runs are not in the tree.

The bench's figures on the mended RTL are those of release 1.2.1 but for
four 1x ports into one group, 98.83 Gb/s against 98.80. The ``reset`` run
now takes 33,916 cycles (27,624 before its new resets) and
``short_packets`` 20,382 (14,856 before the bursts).

Adapter sizes
-------------

``make adapter-sizes`` searches every lane pattern that the receive rules
allow, with ready falling at the limits above and three more cycles of
starts reaching the adapter, for the most words an adapter holds:

::

   width  ready falls at  drain  most words  adapter
   4x                  3  2      5                 6
   2x                  3  1      6                 6
   1x                  2  10     4                 5

The drain column gives staging's words a cycle for the port, repeated. The
limit of three in 2x was chosen because a limit of two let the last two
words of a good packet, which complete in one cycle, drop ready, and the
reset run then saw ready fall behind one packet. Taking two words from one
adapter every few cycles, as staging did before, would need seven words in
2x (``make adapter-sizes-bad-case``). The partition synthesizes to 41,813
cells against 37,468 in release 1.2.1, under the 42,000 of its limits.

A trial layout of commit 3472731, before the slot register, ran 23.6 ps
short at global route on the path from ``u_adapter_3.head`` into the gate of
slot 0, through the modulo of a ring of five (``lane_group_grt_2``, 42,264
cells with adapters of seven and five words); it was stopped in detailed
routing. With the slot register and adapters of six and five words,
``lane_group_route_36`` gave +21.6 ps at global route.

What stays weak
---------------

- The size search leaves out bank conflicts that stop staging's intake. In
  4x and 2x no two staged words of one port share a bank, so the intake
  never stops there, but four 1x ports can meet the bank being read for
  several cycles, and there the runs and the slot assertion stand in for a
  bound.
- The maintenance unit reads the width map from the edge that samples
  ``rst_n`` low and the header parse from two edges later. Neither can
  reach ``lane_tx`` before the reset acts, by reading; no run aims at it.
- The bench draws several fields of a packet as arguments of one call, so
  two simulators can give different header words for the same seed.
- The burst parts read every drop counter through port 0, so a port that
  stops answering also fails the reads of the parts after it.
- The older parts of the bench take the PCS rate as 0.724 lane words a
  cycle, the burst parts as 0.7244.
