Design review
=============

The plan was reviewed twice by reading it against the requirements, and
every finding came with a concrete failing case. R1 to R13 come from the
first review and S1 to S5 from the second. S6 to S11 are our own findings from
later work, one from the bench's line-rate analysis, four from the layout runs
and one from a test at the ports. P1 to P3 come from the review of release
1.2's area and power recovery. *Switch core plan* and *Switch core interface* carry each fix.
No requirement was eased.

A row is closed when the test or run that covers it exists and passes.
Bench runs are named by their ``test=`` plusarg, and run records by their
run. Every bench run listed in *Switch core plan*, Verification, passes, and
the RTL assertions named below are checked in all of them. Rows that need a
layout result stay open until a run in the run table shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 22 6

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
     - Staging takes two words a cycle and counts as room the slots whose
       words are written in that cycle. Ready counts FIFO words,
       descriptors and the words that the port's adapter will hold after
       the cycle, and the adapters hold what three more cycles of starts
       can complete (*Switch core plan*, Receive ready). The margin is
       taken against the PCS rate of 72.4%.
     - ``workload`` (nothing lost), ``line_rate`` (all offered is
       delivered), ``short_packets`` (with bursts of bad packets at every
       width), ``make adapter-sizes``, adapter slot and admission credit
       assertions
     - closed
   * - R2
     - In 1x or 2x, egress reads hold one bank for several cycles while the
       crossbar writes a word every cycle, and a one-word staging register
       overflows with words already in flight.
     - high
     - Four-word egress staging queue whose write goes first when full,
       adapters that prefetch a word, ready that covers words in flight.
     - ``mixed`` and ``backpressure``, egress ``staging_overflow`` and
       ``prefetch_overflow`` assertions
     - closed
   * - R3
     - The banks store no framing, and one route register is overwritten
       while a long store-and-forward packet waits, so the short packet
       behind it leaves on the wrong route.
     - high
     - Descriptor queues at ingress (32 a group) and egress, ready needs a
       free descriptor.
     - ``corners``: short stored packets behind a blocked long one, to three
       destinations, until ready falls; descriptor overflow assertions
     - closed
   * - R4
     - After reset four 1x ports run in step from address 0 and write the
       same bank every cycle, which fills a 4-deep staging queue.
     - high
     - Word ``n`` of port ``p`` in bank ``(n + p) mod 4``, and staging writes
       every free bank in one cycle and counts the slots written in that
       cycle as room. Ports that drift onto one bank are held back by a 1x
       port's ready, which falls while its adapter will hold two completed
       words after the cycle, and the adapters hold five words or more.
     - ``corners``: four 1x ports started in one cycle into one 4x port;
       ``short_packets``: the same with packets of 2 to 5 lane words and
       every lane valid, 60 rounds, and bursts of bad packets on four 1x
       ports; adapter slot assertion
     - closed
   * - R5
     - A 4x to 4x cut-through packet with independent PCS gaps on both sides
       runs dry, so ``lane_tx_valid`` falls inside the packet.
     - medium
     - Egress starts a cut-through packet once two words or its end are
       buffered, and no later word waits where the first two did not:
       staging gives a bank to the port being sent first, the egress banks
       grant the still-arriving packet's reads first, and a 1x or 2x packet
       that is still arriving starts on its second word in the prefetch.
     - the bench's transmit monitor in every run, ``line_rate`` with both
       links at the PCS rate and its cut-through part between 2x ports with
       another port's word in the bank of each word, ``valid_inside_packet``
       assertion
     - closed
   * - R6
     - A hop-1 maintenance packet after reset carries an invalid route, and
       the unit waits for ever, delivers to port 0 or drops without done, so
       the host's port hangs. The same holds for a missing egress port, a
       hop-0 port-write and an oversized packet.
     - high
     - Route-valid sideband bit, the unit applies the ingress drop rules, and
       done follows every finished packet.
     - ``maintenance``: each drop case followed by an ordinary packet from
       the same port
     - closed
   * - R7
     - The route-table macro has no write mask, so writing one port's byte
       destroys the other three ports' routes.
     - high
     - Route byte writes are read-modify-write in header parse.
     - ``maintenance``: writes to two bytes of one entry, reads and traffic
       on all four ports, then the other two bytes
     - closed
   * - R8
     - A one-cycle reset clears the stations a cycle before the partitions,
       which then send the rest of a packet. A word without a start is left
       in a station and is never granted.
     - high
     - Four reset stages to every flop of both levels.
     - ``reset``: one-cycle reset in mid-packet, then a start in the first
       cycle allowed
     - closed
   * - R9
     - A forward to a port whose ``lane_tx_ready`` stays low never finishes,
       so done never comes and the host cannot even read the port's status.
     - medium
     - The time-to-live drop raises done. A link that is down keeps
       ``lane_tx_ready`` high and discards words.
     - ``maintenance``: forward to a stopped port, then traffic from the
       same ingress port
     - closed
   * - R10
     - With 18 words free, ready still admits a 276-byte start right behind
       a one-word packet, and the second packet's last word has no room. An
       over-length packet overflows unconditionally.
     - medium
     - Each start reserves 18 words, ready needs room for the starts still
       in flight, and an over-length packet is ended, marked bad and
       dropped.
     - ``corners``: a FIFO filled to the edge with back-to-back starts;
       ``errors``: over-length packets, cut-through and stored
     - closed
   * - R11
     - The 11.8 um macro channels would hold the staging queue, pin registers
       and hold buffers of two banks, 65 to 73% of their rows before repair.
     - medium
     - Only pin registers and their hold buffers stay in the channels. The
       staging queue moves to the outer strip.
     - partition placement with the cell density of each channel
     - closed, the three bank channels hold 11 to 12% cell density after
       placement and 17 to 20% in the final layout (``lane_group_route_4``)
   * - R12
     - Four 1x starts in one cycle need four lookups from one SRAM port, and
       the last decision lands three cycles after its read.
     - medium
     - A fixed lookup slot for each port, taken from the first lane word.
     - ``corners``: four 1x starts in one cycle; the descriptor queue's
       assertion that each route result lands at the end of its read cycle;
       placed timing report of the decision path
     - closed, the decision path from the table's read data to
       ``u_descriptors.entry_cut`` meets setup by 64.5 ps at SS in the
       routed partition (``lane_group_route_4``)
   * - R13
     - North-south feedthrough wires on M6 run against the layer and cross
       every supply strap.
     - medium
     - The feedthrough on M5 in a band about 30 um wide, with the M5 straps
       at their pitch. Over the macro band it stays on M5, and M6 carries
       only east-west jogs of at most 5 um. No row is left at the band's
       west end, and M6 there carries only the straps. A crossing net that
       the global route moves off the column of its slot after repair is
       given guides on M5 in that column, and every feedthrough cell stands
       over its slot.
     - ``make measure-feedthrough`` on the routed partition, floorplan
       check of the pin band
     - closed on ``lane_group_route_36``, the partition of release 1.2.2:
       all 2,612 feedthrough nets stay on M5 over the macro band, no net
       runs north-south on M6, and the longest M6 jog is 0.24 um. The row
       closes and opens with the layout, with no change aimed at it: the
       partitions of releases 1.2 and 1.2.2 passed, those of releases 1.0,
       1.1 and 1.2.1 left one or two nets off M5 at the band's edge.
   * - S1
     - A link that stops inside a cut-through packet leaves its crossbar
       output and the source group's crossbar input held for ever.
     - high
     - An open packet with no word for 64 cycles is ended as bad.
     - ``errors``: links stopped inside a cut-through and a stored packet,
       a short stop that is no error, other ports and groups flowing
     - closed
   * - S2
     - A cut-through packet that turns bad after it began to leave has no way
       to be marked, so its egress port sends it as good.
     - high
     - Sideband bit 0 on an end word that is not a start means bad, and the
       egress ends a started packet with ``lane_tx_error``.
     - ``errors``: the stopped packet ends with ``lane_tx_error`` or does
       not appear
     - closed
   * - S3
     - Four 1x ports that see the same free count of a shared descriptor
       queue can all start and claim its last entries.
     - high
     - Descriptors shared out per port (32, 16 or 8 by width), and each
       port's ready taken from its own share.
     - ``corners``: four 1x ports starting together while descriptors run
       out, admission assertions
     - closed
   * - S4
     - The maintenance unit regenerates the CRC of a forwarded packet, so a
       packet corrupted on the link leaves with a valid CRC.
     - high
     - The received CRC is checked first, and a wrong one is dropped,
       counted and answered with done.
     - ``maintenance``: request with a corrupted CRC
     - closed
   * - S5
     - An 8-byte packet lets a 4x adapter complete three words in one cycle
       and brings two starts in one cycle, more than adapters of two words
       and a lookup of one start a cycle can take.
     - high
     - Adapters sized for what three cycles of starts behind a falling
       ready can complete (six words on lanes 0 and 2, five on lanes 1 and
       3), ready that counts the adapter's words after the cycle, a lookup
       queue that takes two starts a cycle, and staging that counts the
       slots written in a cycle as room, so that it takes two words a cycle
       while a word waits for the bank being read.
     - ``corners``: 8-byte packets at every lane offset in 4x and 2x;
       ``workload``: 8-byte packets on every group; ``short_packets``: two
       8-byte packets a cycle on a 4x port and both 2x ports at the PCS
       rate, and bursts of bad packets of one lane word; ``make
       adapter-sizes``; adapter slot and start assertions
     - closed
   * - S6
     - Transmit started every packet on the port's first lane, so the last
       column of each packet went out partly empty. A 4x link at exactly the
       PCS rate then carried about 94.4 Gb/s against the 98.5 Gb/s that a 4x
       receive link delivers, and the egress FIFO fell behind in a sustained
       run.
     - high
     - Transmit packs every waiting packet into the free lanes of a column,
       up to three packets a column in 4x, where port 0 reads two words a
       cycle. A carry register holds the lane words that do not fit.
     - ``line_rate``: every group sends within 1% of what it receives over
       16,000 cycles with both links at the PCS rate, and ready never holds
       a start back; ``packing``: sets of waiting packets at every width
       leave in full columns; ``carry_inside_column`` assertion
     - closed
   * - S7
     - A spine 45 um tall overflowed the horizontal tracks at its centre,
       where the buses of all seven crossbar ports cross. Global routing
       counted 2,194 nets across the centre on M2, M4 and M6 against about
       2,050 usable tracks, and 38,803 tracks of overflow
       (``rio_switch_place_2``).
     - high
     - A spine of 56 um, with the crossbar and station registers in bit
       columns at its centre. Overflow fell to
       879 tracks after placement and to 75 after global route and repair
       (``rio_switch_grt_1``, second run).
     - ``rio_switch_place_2``, ``rio_switch_grt_1``, then a detailed route
       of the top
     - closed, the top routes with no router violation
       (``rio_switch_route_1``)
   * - S8
     - The synthesized partition (32,466 cells and 13,687 um2 with the
       macros, ``lane_group_place_4``) needs far more area than the 21,000
       cells of the estimate, so it cannot reach 53% starting utilization in
       the 148 um outline of the plan. The die grows with it.
     - high
     - Partition outline 166.32 um square for 53% with the scan flops, die
       532.008 x 397.71 um from the outline, the 12 um channels, the 56 um
       spine and the edge strips.
     - ``lane_group_place_4`` (fifth placement, floorplan and scan check
       passes every item), ``rio_switch_grt_1`` placed on that die
     - closed
   * - S9
     - An M5 supply strap of the partition crossed the pin edge of SRAM bank
       1, and its vias to the bank's M4 supply bars stood 37 nm from the
       router's wires into the signal pins, under the 40 nm M4 spacing. The
       top's drc found it in every partition it sampled; the partition's own
       drc sampled 58 of 289 windows and missed it (``rio_switch_route_4``).
     - high
     - Strap offset of 0.12 um, which keeps every strap 60 nm or more from
       each macro's pin edge, and a floorplan rule that no supply via stands
       within 40 nm of a macro's signal pins.
     - floorplan check on the partition and on its bad-case DEF, the top's
       drc on ``rio_switch_route_10``
     - closed
   * - S10
     - The partitions' clocks, aligned with the top's on estimated wires and
       at the slow corner alone, came 8 to 19 ps late on the extracted
       layout, and later still at the fast corner. The port skew across the
       levels failed, and a hold buffer on ``lane_tx_ready`` failed the flat
       timing (``rio_switch_route_4`` to ``route_6``).
     - medium
     - Alignment over both corners, and once more as an ECO on the extracted
       routed top. Every port register is held to the bar that sign-off
       applies within one level (47.1 ps in ``func``) around its partners'
       mean arrival.
     - ``make flat-timing`` and ``make flat-port-skew`` on
       ``rio_switch_route_18`` with ``lane_group_route_6``, the release run
       of commit 1876471
     - closed, the flat timing passes (setup +17.7 ps, hold +9.5 ps) and
       the port skew is within the bar at both corners (*Flat timing*)
   * - S11
     - 8-byte packets at the PCS rate keep a lookup waiting on every slot of
       a group, and route byte reads and writes took only free slots. A
       route entry write got no answer while such a stream lasted, and the
       maintenance unit, which serves one packet at a time, held every
       other port's request and the packets behind it.
     - high
     - A route byte access takes the table ahead of the slot's lookup, so a
       partition answers it a fixed time after the request and the unit's
       wait for a partition is fixed (*Switch core interface*,
       Configuration ports of the partition).
     - ``table_access``: route byte writes and reads into a 4x, a 2x and a
       1x group while their ports receive 8-byte packets at the PCS rate,
       with a register read and a packet of a third group queued behind
       them, each answered no later than on the idle core
     - closed
   * - P1
     - A clock gate moves its group's setup check from the flop's D pin,
       behind a hold multiplexer, to the gate's enable pin, whose clock
       comes about one gate and one buffer level earlier and whose setup is
       longer than a flop's: about 50 to 90 ps of the enable path at SS. On
       a deep enable such as the descriptor queues' ``head_pointer``, the
       worst path of release 1.1, that leaves the path negative.
     - high
     - A group is gated only where its enable kept about 110 ps or more in
       release 1.1 (the gate's cost and release 1.0's margin). The
       ``head_pointer`` registers, the transmit scheduler's pick and the
       counters enabled from ``retire`` keep their hold multiplexers, and
       every gated enable includes the reset term (*Switch core plan*,
       clock gating).
     - ``make gate-enables`` on ``lane_group_route_33`` and
       ``rio_switch_route_31``: setup at SS and hold at FF, functional and
       shift modes, at the enable pin of every gate that release 1.1's
       netlist did not have (87 in the partition, 42 at the top), placed
       and routed
     - closed, no new gate's enable is negative or unconstrained. Routed,
       the worst new gate keeps +145.3 ps of setup in the partition (a
       route byte gate of the descriptor queue) and +112.3 ps at the top
       (the maintenance unit's drop counter), and +79.7 and +83.0 ps of
       hold; placed, +143.9 and +189.8 ps of setup and +52.1 and +55.7 ps
       of hold (run record ``lane_group_route_33``). On release 1.2.1's
       ``lane_group_route_35`` and ``rio_switch_route_33`` every gate's
       enable meets, worst +46.4 ps (partition) and +70.9 ps (top) of setup
       and +51.2 and +17.6 ps of hold
   * - P2
     - The top's IR drop depends on where each partition's supply current
       enters the M7 straps, at the middle of its pins. A new outline moves
       the partition pitch off a multiple of the 5.4 um strap pitch, and the
       pin centres away from their straps: a 162 um outline would add about
       0.3 points to the top's 1.53%.
     - high
     - The outline and channel come from ``make partition-outline``, which
       keeps the pitch within 0.2 um of a multiple of 5.4 um with channels
       of at most 12 um and fails where the floorplan settings differ from
       its result. The M7 grid keeps its place.
     - ``make partition-outline`` on release 1.2's netlist (166.32 um, 12 um
       channels, pitch 178.32 um, +0.12 um from 33 straps); sign-off ``ir``
       at the top on ``rio_switch_route_31`` and ``make measure-ir-split``
     - closed, the outline and pitch are release 1.1's, so every pin
       centre keeps its offset. Sign-off's ``ir`` gives the top 1.24% (share
       1.8%) and the partition 0.65% (share 1.2%)
   * - P3
     - Some port registers already load through clock gates in release 1.1:
       ``xbar_tx_data`` and ``xbar_tx_side`` on ``xbar_tx_ready``, the
       crossbar input register on ``xbar_rx_valid`` and ``lane_tx_data`` on
       ``lane_tx_ready``, about 410 flops a partition. Taking those gates
       out would add about 2,500 cells and load a late port input on up to
       144 selects; adding gates to other port registers would change their
       clock arrival against the top's partners.
     - medium
     - Port registers keep release 1.1's clocking and get no new gate. The
       partition's sign-off times each of those inputs to the gate's
       enable pin against its budget.
     - ``make flat-budgets`` and ``make flat-port-skew`` on
       ``lane_group_route_33`` with ``rio_switch_route_31``; sign-off
       ``slack`` of the partition
     - closed, every budget holds in both modes at both corners (tightest
       11.4 ps, ``u_lg0/xbar_tx_data[119]``, func SS), the worst port
       register pair is 34.3 ps apart at SS and 23.4 ps at FF against a
       bar of 47.1 ps, and the partition's sign-off slack passes at
       +26.0 / +10.6 ps. On release 1.2.1's ``lane_group_route_35`` with
       ``rio_switch_route_34`` every budget holds (tightest 17.3 ps,
       ``u_lg5/cfg_rsp_data[2]`` early at FF), the worst pair is +26.0 ps
       at SS and -30.6 ps at FF, and the partition passes at +18.3 / +8.7 ps

The cell count stays above the estimate. The run record ``cell_count`` has
the figures by unit and the reasons.

Scan chain mapping
------------------

The plan did not say how the partitions' scan chains reach the top's scan
ports. The top has 56 chains on ``scan_in`` and ``scan_out``. Chains 0 to 7
are the top's own, and chains ``8+8g`` to ``15+8g`` are those of ``u_lg<g>``,
wired straight from the top port to the partition port. No chain passes from
one level to the other, so each level is stitched and tested alone.
