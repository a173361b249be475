Cut-through packets between 2x ports run dry
============================================

On release 1.2.2 (commit 8867377) a cut-through packet between two 2x ports,
with both links at the PCS rate, can end on ``lane_tx`` with ``lane_tx_eop``
and ``lane_tx_error`` although its source sent it whole. The egress starts
such a packet with two of its words in hand, which leaves less than a cycle
for the gaps of both links. A later word that waits one cycle more than the
first two empties the port. On the failing input the wait is in write
staging: the packet's word and a word of the group's other port for the same
bank are staged in one cycle, and the other port's word, in the lower slot,
is written first. Release 1.2.1's RTL behaves the same way.

Mend and test
-------------

.. list-table::
   :header-rows: 1

   * - wait of a later word
     - mend (commit a49fe8b)
   * - another port's word for the same ingress bank
     - each bank takes a staged word of the port that the scheduler is
       sending before other ports' words
   * - the ingress bank being read
     - none needed: while the packet is sent the only read is of its own
       word four or more back, and the word is written before the scheduler
       reaches it
   * - another port's read of the same egress bank, for the word's read
     - the port whose started packet is still arriving has its reads granted
       first
   * - another port's read of the same egress bank, for the word's write
     - a 1x or 2x packet that is still arriving starts once its second word
       is in the prefetch, a cycle later than its grant, which covers the
       cycle that the write can wait in 2x (up to three in 1x, where a word
       lasts four columns)

The test is a second part of the ``line_rate`` run (commits 14b1c9f and
9409936), since the bench already has the twelve runs that sign-off allows.
Every group is set to 2x. In each of 60 rounds with new lane phases, port
``4g+1`` of every group sends a cut-through packet of 24 to 69 lane words to
port ``4h`` of the next group, and port ``4g`` sends an 8-byte packet in each
cycle in which that packet completes a word from its third on, aligned so
that each goes to the same bank. ``+part=cut_2x`` runs this part alone.

Before and after
----------------

The core bench of commit 9409936 was built with Verilator on release 1.2.2's
RTL and on that of commit a49fe8b, at ``STAGE_DEPTH`` 4 and 12 (a local copy
of ``lane_group.sv`` with the other default).

::

   release 1.2.2's RTL, STAGE_DEPTH 4 and 12 alike
   line_rate   BENCH FAIL cycle 20663 port 4: cut-through packet 9135 from port 1 (41 words, sent in cycle 20631) ended with lane_tx_error after 17 words
               BENCH FAIL 9 errors in test line_rate     (9 of 360 cut-through packets)

   RTL of a49fe8b, STAGE_DEPTH 4 and 12 alike
   line_rate   8-byte packets in the bank of a word: 3198 sent, 285 not sent for a low lane_rx_ready
               FIGURE line_rate_gbps 98.46
               BENCH PASS
   all twelve runs  BENCH PASS

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+part=cut_2x``, seeds 1 to 6
     - other figures
   * - release 1.2.2
     - 4 to 20 packets ended with ``lane_tx_error`` a seed
     - ``narrow_port_gbps`` 98.83
   * - a49fe8b
     - none
     - ``narrow_port_gbps`` 97.78
   * - a49fe8b's staging change alone
     - none
     -
   * - a49fe8b's egress changes alone
     - none
     -

``line_rate_gbps``, ``lane_group_gbps`` (129.84), ``uniform_random_gbps``
(79.45) and ``short_packet_gbps`` (68.00) are unchanged. The four 1x ports of
the ``mixed`` run lose a cycle a packet at full rate, because each 1x packet
that is still arriving starts a cycle later.

A first attempt let the egress staging queue write ahead of the other ports'
reads while a port's started packet was arriving. The ``reset`` run then
failed the ``underrun_after_complete`` assertion in ``u_lg1``'s port 1: its
reads were held two cycles in a row while it sent a stored packet of short
words, and its prefetch ran dry. The reads of a port that sends short
packets need the bank as much as the arriving packet's writes do, so the
write wait is covered by the later start instead.

What stays weak
---------------

- The bounds on the egress write wait (a cycle in 2x, three in 1x) and the
  claim that the start covers them come from reading the arbitration, not
  from a proof or an assertion. The test exercises 2x only. On release
  1.2.2 the same input on 1x ports lost no packet, and neither change alone
  is needed for this test to pass, so the test does not separate the
  ingress and egress mends.
- About 8% of the aligned 8-byte packets are not sent, because port ``4g``'s
  ready falls while its packets wait for the crossbar behind the long one,
  so words after about the eleventh get no word of the same bank. The count
  is printed and not checked.
- Each round waits for the core to empty, so the transmit port starts idle
  and packets are not back to back. Only ``h = g + 1`` is used.
- About 2.5% of packets failed on release 1.2.2, so a mend that only narrows
  the margin could pass the 60 rounds.
