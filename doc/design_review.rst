Design review
=============

The plan was reviewed twice by reading it against the requirements. Every
finding below came with a concrete failing case, and *Switch core plan* and
*Switch core interface* now carry each fix. No requirement was eased.
Findings R1 to R13 come from the first review, S1 to S5 from the second.

A row stays open until the test or run that covers it exists and passes.
Bench runs are named by their plusargs. Assertions named in a row sit in the
RTL and fire in every bench run.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 20 5

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Every packet opens a new word, so 276-byte packets need 18 words in
       17.25 cycles and short ones up to 1.6 words a cycle. With lanes valid
       every cycle the staging queue overflows after about 11 packets.
     - high
     - Staging takes two words a cycle, ready counts staging and
       descriptors, and the margin is taken against the PCS rate of 72.4%.
     - ``test=workload`` loses nothing, ``test=line_rate`` delivers all
       offered, staging overflow assertion
     - open
   * - R2
     - In 1x or 2x, egress reads hold one bank for several cycles while the
       crossbar writes a word every cycle, and a one-word staging register
       overflows with words already in flight.
     - high
     - Four-word egress staging queue whose write goes first when full,
       adapters that prefetch a word, ready that covers words in flight.
     - ``test=mixed_width`` with back-to-back packets to several egress
       ports of one group, egress staging overflow assertion
     - open
   * - R3
     - The banks store no framing, and one route register is overwritten
       while a long store-and-forward packet waits, so the short packet
       behind it leaves on the wrong route.
     - high
     - Descriptor queues at ingress (32 a group) and egress, ready needs a
       free descriptor.
     - ``test=mixed_width``: short store-and-forward packets behind a long
       one to several destinations until descriptors run out
     - open
   * - R4
     - After reset four 1x ports run in step from address 0 and write the
       same bank every cycle, which fills a 4-deep staging queue.
     - high
     - Word ``n`` of port ``p`` in bank ``(n + p) mod 4``, and staging writes
       every free bank in one cycle.
     - ``test=mixed_width``: four 1x ports started together into one 4x
       egress, staging overflow assertion
     - open
   * - R5
     - A 4x to 4x cut-through packet with independent PCS gaps on both sides
       runs dry, so ``lane_tx_valid`` falls inside the packet.
     - medium
     - Egress starts a cut-through packet once two words or its end are
       buffered.
     - bench check on every run that valid never falls inside a packet,
       RTL assertion
     - open
   * - R6
     - A hop-1 maintenance packet after reset carries an invalid route, and
       the unit waits for ever, delivers to port 0 or drops without done, so
       the host's port hangs. The same holds for a missing egress port, a
       hop-0 port-write and an oversized packet.
     - high
     - Route-valid sideband bit, the unit applies the ingress drop rules, and
       done follows every finished packet.
     - ``test=maintenance``: each drop case followed by an ordinary packet
       from the same port
     - open
   * - R7
     - The route-table macro has no write mask, so writing one port's byte
       destroys the other three ports' routes.
     - high
     - Route byte writes are read-modify-write in header parse.
     - ``test=maintenance``: two writes to different bytes of one entry,
       then reads and traffic on all four ports
     - open
   * - R8
     - A one-cycle reset clears the stations a cycle before the partitions,
       which then send the rest of a packet. A word without a start is left
       in a station and is never granted.
     - high
     - Four reset stages to every flop of both levels.
     - ``test=reset``: one-cycle reset in mid-packet, then a start in the
       first cycle allowed
     - open
   * - R9
     - A forward to a port whose ``lane_tx_ready`` stays low never finishes,
       so done never comes and the host cannot even read the port's status.
     - medium
     - The time-to-live drop raises done. A link that is down keeps
       ``lane_tx_ready`` high and discards words.
     - ``test=maintenance``: forward to a stopped port, then traffic from the
       same ingress port
     - open
   * - R10
     - With 18 words free, ready still admits a 276-byte start right behind
       a one-word packet, and the second packet's last word has no room. An
       over-length packet overflows unconditionally.
     - medium
     - Each start reserves 18 words, ready needs room for the starts still
       in flight, and an over-length packet is ended, marked bad and
       dropped.
     - ``test=errors``: FIFO filled to the edge with back-to-back starts, an
       over-length packet
     - open
   * - R11
     - The 11.8 um macro channels would hold the staging queue, pin registers
       and hold buffers of two banks, 65 to 73% of their rows before repair.
     - medium
     - Only pin registers and their hold buffers stay in the channels. The
       staging queue moves to the outer strip.
     - partition placement run: cell density in each channel
     - open
   * - R12
     - Four 1x starts in one cycle need four lookups from one SRAM port, and
       the last decision lands three cycles after its read.
     - medium
     - A fixed lookup slot for each port, taken from the first lane word.
     - ``test=mixed_width``: four 1x starts together, RTL assertion that
       each decision is registered at the end of its read cycle, placed
       timing of that path
     - open
   * - R13
     - North-south feedthrough wires on M6 run against the layer and cross
       every supply strap.
     - medium
     - The whole feedthrough on M5 in a band about 30 um wide, with the M5
       straps at their pitch.
     - routed partition with the feedthrough nets on M5 alone, floorplan
       check of the pin band
     - open
   * - S1
     - A link that stops inside a cut-through packet leaves its crossbar
       output and the source group's crossbar input held for ever.
     - high
     - An open packet with no word for 64 cycles is ended as bad (contract,
       section Receive).
     - ``test=errors``: link stopped inside a cut-through packet, other
       ports and groups keep flowing
     - open
   * - S2
     - A cut-through packet that turns bad after it began to leave has no way
       to be marked, so its egress port sends it as good.
     - high
     - Sideband bit 0 on an end word that is not a start means bad, and the
       egress ends a started packet with ``lane_tx_error``.
     - ``test=errors``: the stopped packet ends with ``lane_tx_error`` or
       does not appear
     - open
   * - S3
     - Four 1x ports that see the same free count of a shared descriptor
       queue can all start and claim its last entries.
     - high
     - Descriptors shared out per port (32, 16 or 8 by width), and each
       port's ready taken from its own share.
     - ``test=mixed_width``: four 1x ports starting together with
       descriptors nearly exhausted
     - open
   * - S4
     - The maintenance unit regenerates the CRC of a forwarded packet, so a
       packet corrupted on the link leaves with a valid CRC.
     - high
     - The received CRC is checked first, and a wrong one is dropped,
       counted and answered with done.
     - ``test=maintenance``: request with a corrupted CRC
     - open
   * - S5
     - An 8-byte packet lets a 4x adapter complete three words in one cycle
       and brings two starts in one cycle, more than adapters of two words
       and a lookup of one start a cycle can take.
     - high
     - Adapters sized for three completions, a lookup queue that takes two
       starts a cycle, and both counted in the ready margin.
     - ``test=errors``: 8-byte packets at every lane offset in 4x and 2x,
       staging and descriptor overflow assertions
     - open

Scan chain mapping
------------------

The plan did not say how the partitions' scan chains reach the top's scan
ports. The top now has 56 chains on ``scan_in`` and ``scan_out``. Chains 0 to
7 are the top's own, and chains ``8+8g`` to ``15+8g`` are those of
``u_lg<g>``, wired straight from the top port to the partition port. No
chain passes from one level to the other, so each level is stitched and
tested alone.
