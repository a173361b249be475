Four function faults of release 1.2
===================================

Four faults of release 1.2 (commit a576de5) show at the ports on input that
the interface allows. Each has a run of its own in the testbench, or a part
of the reset run, which fails on release 1.2's RTL and passes on the mended
RTL. The commit messages give each fault's input, cause and mend in full.

.. list-table::
   :header-rows: 1

   * - fault
     - mend (commits)
     - run
   * - back-to-back short packets overflow an ingress adapter while
       ``lane_rx_ready`` is high
     - staging counts the slots written in the cycle as room, and a 1x
       port's ready also falls while its adapter holds two completed words
       (59ca475, b707b55)
     - ``short_packets``
   * - route-table accesses starve under lookups, and the maintenance unit
       waits behind them
     - a route byte access takes the table ahead of the slot's lookup, so
       the partition answers 5 cycles after a read and 6 after a write
       (02aee7e)
     - ``table_access``
   * - a one-cycle reset that changes the width leaves the ingress credit of
       the old width
     - the top captures ``lane_mode`` at every edge that samples ``rst_n``
       low, so every copy of the map holds the new width one edge before the
       units reset (27a85fd)
     - ``reset`` (one-cycle first reset, one-cycle width changes)
   * - transmit packing leaves lanes free, or a column empty, while a packet
       waits
     - a packet starts once its first word is stored and its second is
       granted, port 0 reads two words a cycle in 4x, and up to three packets
       share a 4x column (b40d66a, 4004786, d291bfa)
     - ``packing``

Before and after
----------------

We ran the sign-off command's ``design`` and ``bench`` checks (Verilator, the
twelve runs of ``designs/rio_switch.json``) with the testbench of commit
a734a70 on two copies of the RTL: release 1.2's ``rtl/`` (tag ``v1.2``) and
that of a734a70.

::

   release 1.2's RTL
   run test=short_packets: [941000] %Error: ingress_adapter.sv:262: Assertion failed in switch_tb.dut.u_lg0.u_adapter_0
   run test=table_access:  BENCH FAIL cycle 2976 round 0: route entry write from port 4 not through within 1000 cycles,
                           while 8-byte packets kept group 0's lookups busy
   run test=reset:         [25000] %Error: ingress_admission.sv:187: Assertion failed in switch_tb.dut.u_lg1.u_admission.g_check[0]
   run test=packing:       BENCH FAIL cycle 1305 port 20: 2 columns with free lanes before the last of 3 waiting packets
                           (1x after 9 and 5 lane words)
   the other eight runs:   BENCH PASS

   RTL of a734a70
   PASS  bench        15 of 15 items passed
   figures: bench_uniform_random_gbps=79.45 bench_short_packet_gbps=68 bench_line_rate_gbps=98.46
            bench_narrow_port_gbps=98.8 bench_xbar_latency_cycles=4 bench_bridge_latency_cycles=3

The twelve runs take 21.5 s of simulation together. Under uniform random
destinations the core now carries 79.45 Gb/s (73.55 in release 1.2) and four
1x ports into one group 98.8 Gb/s (96.74), because transmit packing no longer
leaves lanes free. The other figures are unchanged.

Each mend was also run at ``STAGE_DEPTH`` 8 and 12, on local copies of the RTL
with the default changed: every run passed. The staging mend passed 144 more
stress runs at each depth (every width as source and target, packets of 2,
2 to 5 and 3 to 9 lane words, lanes full or at the PCS rate, transmit full,
at the PCS rate or random), and the packing mend 80 seeds of its run and a
heavier local variant. Those local benches are not in the tree.

What stays weak
---------------

- The 1x input of ``short_packets`` fails on release 1.2 only at some skews
  of the four ports' FIFOs, so the run repeats it in 60 rounds. That no
  adapter overflows at a depth of 4 for any legal input rests on these runs,
  not on a proof.
- The narrowing half of the width fault does not show at the ports: ready
  falls on descriptors before word credit at every width, so only the
  assertion catches it. Widening from 1x to 2x holds back starts within the
  run's bound and is not caught at the ports either; widening to 4x is.
- The packing run stores each set whole before ready rises. A store and
  forward follower may still miss the column after a double pop while more
  words of the packet behind it arrive (its completion flag is not known
  for one cycle then), and a staging write that takes a bank can delay a
  read and leave a lane free. Neither is covered by a run.
- A bad packet can be dropped at the head of its queue before its lookup
  has run, and the late lookup then lands on a freed descriptor. This was
  found by reading ``header_parse.sv`` and was not traced. A table access
  can widen that window by one slot.
