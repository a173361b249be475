Switch core plan
================

The switch core ``rio_switch`` is the port-aggregation stage of a 24-lane
RapidIO switch for DSP farms, built in ASAP7 for one clock of 1.0625 GHz
(941.17 ps). Its 24 PCS lanes form six lane groups. Each group is a hardened
partition ``lane_group`` (instances ``u_lg0`` to ``u_lg5``) that packs its
lanes into 128-bit words, looks up each packet's route, queues the packet in
SRAM and sends it over a 144-bit crossbar bus. The top level holds the 7x7
crossbar, the bus stations in front of it, the maintenance unit and the
through-path of the host bridge bus.

Ports, packet and header formats, the sideband bits, the route byte and the
maintenance registers are specified in *Switch core interface*, which the RTL
and the testbench both follow, and are not repeated here.

Names
-----

The names below are used by the locked sign-off limits and must not change.

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level (module and sign-off name)
     - ``rio_switch``
   * - partition (module and sign-off name)
     - ``lane_group``, instances ``u_lg0`` to ``u_lg5``
   * - clock and reset at both levels
     - ``clk``, ``rst_n`` (synchronous, active low)
   * - modes
     - ``func`` (941.17 ps), ``shift`` (5 ns, ``scan_en`` = 1)
   * - top port prefixes
     - ``lane_``, ``bridge_``, ``scan_``
   * - partition port prefixes
     - ``lane_``, ``bridge_outer_``, ``bridge_spine_``, ``xbar_tx_``,
       ``xbar_rx_``, ``cfg_``, ``scan_``
   * - SRAM macros and wrappers
     - ``fakeram_256x128`` in ``sram_256x128``, ``fakeram7_256x32`` in
       ``sram_256x32``

The reset is synchronous because no scan flop of the ASAP7 library has an
asynchronous reset.

Lane group
----------

A lane group runs four PCS lanes as one 4x port, two 2x ports or four 1x
ports, as its width code says. The ingress path takes lane words to the
crossbar, the egress path takes crossbar words back to the lanes, and the two
share only the configuration port.

Ingress
~~~~~~~

The units below are listed in the order a packet passes them.

- **Ingress adapters**, one for each lane. The adapter of a port's first lane
  packs the port's lane words into 128-bit words and opens a new word at each
  start of packet. A start that ends an open packet also closes that
  packet's word, empty or not, and a packet of one lane word fills a word of
  its own, so a start can complete two words at once. A 4x port can then
  complete four words in one cycle and a 2x port three, while staging takes
  two. Staging takes them from the adapters in turn, a word from each of two
  adapters while two hold words. The adapters of lanes 0 and 2, which lead
  the 4x and 2x ports, hold six words and those of lanes 1 and 3 five (see
  Receive ready). The adapter also applies the early-end rules of *Switch
  core interface*, section Receive.
- **Header parse** with the route table (one ``sram_256x32``). A packet's
  first lane word gives the destination ID, which addresses the table (entry
  layout in *Switch core interface*, section Routing). Starts wait in a
  lookup queue that takes two starts a cycle, because one 4x cycle can hold
  two. Each port has its own lookup slot (every cycle in 4x, one
  cycle in two in 2x, one in four in 1x), so four 1x ports that start
  together never compete for the macro and the packing of the first word
  hides the wait. In the read cycle the entry is decoded, the egress port's
  width is checked against the ingress port's, and the route and the
  cut-through decision are registered at the end of that cycle. Maintenance
  packets (ftype 8) are sent to crossbar port 6 with the table's route and
  its validity.
- **Write-staging queue** and **ingress banks** (four ``sram_256x128``). Each
  port owns a circular FIFO striped across the banks, with word ``n`` of
  port ``p`` in bank ``(n + p) mod 4``, so ports that start together meet
  different banks. A crossbar read wins its bank. A write that meets a read
  waits in the staging queue, which writes every free bank in the same cycle.
  Each bank takes a staged word of the port that the scheduler is sending
  before the words of other ports (see Cut-through).
  The intake counts as room every empty slot and the slot of the first
  staged word of each bank other than the one being read, since that word is
  written in the same cycle. A word that waits for the read's bank therefore
  holds only its own slot.
  The queue depth ``STAGE_DEPTH`` is 4. The specification accepts 4 to 12,
  and 4 is the depth nearest the cell estimate. The intake takes two cycles.
  Up to two adapter words are picked into an intake register in the first,
  and their slots, rows and banks are assigned from registers in the second.
  The read side sees a word only once it is in its bank.
- **Descriptor queues**. The banks hold exactly 128 data bits, so each
  packet's framing and route are kept in a descriptor: port, first and last
  address, lane-word count of the last word, route, cut-through flag and bad
  flag. A group has 32 descriptors, shared out per port as the FIFO words
  are.
- **Transmit scheduler**. It picks round-robin a port whose head packet is
  eligible (a cut-through packet with its first word stored, or a complete
  packet) and sends that whole packet on ``xbar_tx``, one word a cycle,
  before it picks again. The bank output is registered once and then drives
  the output port register, so ``xbar_tx_*`` come straight from flops.
  Behind the read register a four-word output queue takes the words that
  the port register could not. Every issued word holds a credit until it
  leaves, so the queue never fills and ``xbar_tx_ready`` reaches no queue
  enable. A
  port that has sent a maintenance packet sends nothing more until the
  maintenance unit signals done for it.

Egress
~~~~~~

- **Input port register**. ``xbar_rx`` words are captured at the spine edge.
  ``xbar_rx_ready`` comes from a register and falls early enough to leave
  room for every word that the output station may still send.
- **Egress staging and banks** (two ``sram_256x128``, even and odd words).
  Words enter per-port egress FIFOs through a write-staging queue of four
  words. An adapter read wins a bank unless the queue is full, in which case
  its write goes first. Among the reads of a bank, that of the port whose
  started packet is still arriving goes first and the others take turns.
  Egress descriptors keep each packet's framing.
- **Egress adapters**, one for each port. They unpack words to the port's
  width from prefetch slots (six for port 0 and four for port 1 outside 1x,
  three for each port in 1x), so a read delayed by a staged write never
  shows at the lanes. A packet that cut through at ingress starts on
  ``lane_tx`` once two of its words, or its end, are buffered. This covers
  the independent gaps of the ingress and egress PCS lanes, so
  ``lane_tx_valid`` never falls inside a packet. Any other packet starts once
  complete.
- **Transmit packing**. A packet starts on the port's first lane, or on the
  lane just after the previous packet's last lane word in the same column.
  A waiting packet is packed into the free lanes as soon as its first word
  is in the prefetch and its second word has been read from the bank, or in
  1x and 2x is in the prefetch too while the packet is still arriving. In
  4x a column can end the head packet, hold a whole short packet and start
  the one after it, so it can take three words. Port 0 therefore reads
  both banks in one cycle in 4x, its six slots keep its even and its odd
  words apart, and a packet's first word may also be taken as it returns
  from the bank. A carry register holds the lane words of a word that did
  not fit the column. In 1x and 2x a packet whose end is in the banks also
  starts when its first word is stored and its second word has been read,
  which keeps a port busy behind a last word of one lane word. Without
  packing, the last column of every packet leaves partly empty and a 4x
  link at the PCS rate falls behind its receive link (finding S6 of *Design
  review*).

Cut-through
~~~~~~~~~~~

A packet cuts through when its egress port is no wider than its ingress port.
The egress port then drains no faster than the ingress port fills, so once the
egress adapter has two words in hand it never runs dry, as long as no later
word of the packet takes longer from ``lane_rx`` to the prefetch than the
second one did. Between 2x ports at the PCS rate the two words leave less
than a cycle for the gaps of both links, so a later word must not wait where
the first two did not:

- In the write-staging queue, a bank takes a staged word of the port that
  the scheduler is sending before the words of other ports. The only read
  that can take the bank of such a word is of the same packet, four words
  or more back, so the word is still in its bank before the scheduler
  reaches it. A bank still writes one staged word a cycle, so the number of
  staged words, the intake's room and the adapter sizes of Receive ready do
  not depend on which word it takes.
- The packet holds its group's crossbar output and the crossbar input of
  its egress group until its end. While it arrives, the egress ready asks
  the other ports of the group for only two words of room, which they can
  only gain.
- At the egress banks, the reads of the port whose started packet is still
  arriving go before other ports' reads. Its writes can still wait behind
  another port's read of the same bank, a cycle in 2x and up to three in
  1x, where a word lasts four columns. A 1x or 2x packet that is still
  arriving therefore starts once its second word is in the prefetch, not
  when that word is granted, which moves the start out by a cycle.

Such a packet may leave on the crossbar once its first word is stored. Every
other packet, and every maintenance packet, leaves once its last word is
stored. The decision must be registered at the end of the route table's read
cycle, because a later decision would delay every cut-through packet.

Bridge stage and configuration port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge stage is one 136-bit register in each direction
(``bridge_outer_in`` to ``bridge_spine_out`` and ``bridge_spine_in`` to
``bridge_outer_out``). It has no reset, so the bridge bus works whatever the
switch core's reset does.

The configuration port serves the maintenance unit. It reads and writes route
bytes and reads and clears the per-port drop counters. A route byte write is a
read-modify-write of the whole entry, because the macro has no write mask and
one entry holds the bytes of all four ports. The read and the write each take
the table ahead of the slot's lookup, which moves to its port's next slot.
Short packets can keep a lookup waiting on every slot, so an access does not
wait for a free one, and the partition answers it a fixed time after the
request whatever its traffic (*Switch core interface*, section Configuration
ports of the partition). The maintenance unit has one access open at a
time, and each costs the lookups one slot for a read and two for a write,
which the lookup queue absorbs.

Receive ready
~~~~~~~~~~~~~

``lane_rx_ready`` grants starts, not words, so the PCS never has to stop
inside a packet. Each start reserves 18 words of its port's FIFO and one
descriptor, in which its route lookup also waits, and the unused part is
released at the end of the packet. A port's ready is high only while its
free words and free descriptors cover every start that can still arrive
before a low ready reaches the PCS. Ready is decided on the starts in the
input register, registered, and answered by the PCS a cycle later, so three
cycles of starts are covered. That is three starts (54 words and three
descriptors) in 1x, and six (108 words and six descriptors) in 2x and 4x,
where one cycle can hold two.

Ready also falls while the port's adapter will still hold three completed
words after the cycle in 4x and 2x, or two in 1x, counting the words that
staging takes and the adapter completes in that cycle. The starts of three
more cycles reach the adapter after that, and the adapter must hold what they
complete. ``scripts/adapter_sizes.py`` (``make adapter-sizes``) searches every
lane pattern that *Switch core interface* allows for the most words an
adapter then holds, the open word included. It takes staging's drain as two
words a cycle for a 4x port, one a cycle for each busy 2x port and one every
other cycle for each busy 1x port:

.. list-table:: Ingress adapter sizes
   :header-rows: 1

   * - width
     - ready falls at
     - most words held
     - adapter size
   * - 4x
     - 3 words
     - 5
     - 6 (lane 0)
   * - 2x
     - 3 words
     - 6
     - 6 (lanes 0 and 2)
   * - 1x
     - 2 words
     - 4
     - 5 (lanes 1 and 3), 6 (lanes 0 and 2)

A lower limit in 2x would drop ready at the end of every packet whose last
two words complete in one cycle. Bank conflicts that stop the intake are
outside the search. In 4x and 2x no two staged words of one port share a
bank, so the intake never stops, but four 1x ports can meet the bank being
read for several cycles. There the short_packets run and the adapter's slot
assertion stand in for a bound.

.. list-table:: Port shares of a lane group
   :header-rows: 1

   * - width
     - ports
     - ingress FIFO
     - egress FIFO
     - descriptors
   * - 4x
     - 1
     - 1024 words
     - 512 words
     - 32
   * - 2x
     - 2
     - 512 words
     - 256 words
     - 16
   * - 1x
     - 4
     - 256 words
     - 128 words
     - 8

The ingress FIFOs share the four banks of 256 words (1024 words a group), the
egress FIFOs the two egress banks (512 words), and the descriptors the 32 of
the group. The 18 words are the largest packet: 276 bytes are 69 lane words,
and at four lane words to a word that is 17.25, rounded up to 18.

Top level
---------

- **Reset distribution and width capture**. ``rst_n`` passes two register
  stages at the top before it reaches the partitions, which add two more. The
  top's own flops get four stages as well. ``lane_mode`` is sampled at every
  edge that samples ``rst_n`` low and held until the next reset, and the
  maintenance unit reads this copy. Each partition receives it as
  ``cfg_width_map`` from its own configuration stage, in the cycle in which
  its own ``rst_n`` falls. The partition's configuration port registers the
  map at the next edge (header parse reads this copy), and the group's mode
  and the egress path's width decode are registered from it at the edge
  before the units' reset acts. Every transmit port therefore keeps the
  rules of its old width up to that edge, and the reset values that follow
  the width, such as the ingress word credit, are those of the new widths
  after a reset of one cycle as after a longer one.
- **Input stations**, one for each partition, at the spine centre beside the
  crossbar. A station is a skid-buffer register slice with valid, ready and a
  two-entry buffer, and its ready to the upstream side comes from a register,
  in the manner of the register slices in the Verilog AXI Components Readme
  (section axi_register module).
- **Crossbar** with seven inputs (six partitions and the maintenance unit) and
  seven outputs, 128 data and 16 sideband bits (sideband layout in *Switch
  core interface*, section Crossbar ports of the partition). Each output has
  a round-robin allocator that grants an input whose head word is a start
  for that output, and holds the grant until the word carrying end of packet
  has passed. A new
  grant and the 7:1 select act in the same cycle, and a held grant comes from
  a register. The select is replicated so that no net fans out to all 144
  bits. The output register loads only when its output station can take the
  word.
- **Output stations**, one in front of each partition, of the same slice as
  the input stations.
- **Configuration stages** (``g_config_stage``), one register on every
  ``cfg_`` signal of each partition and a registered copy of the width map,
  placed in front of the partition beside its output station. The
  maintenance unit registers its own end, so every long ``cfg_`` hop runs
  from register to register. A request, answer or done takes one cycle more
  in each direction, which the unit's handshake waits for.
- **Maintenance unit** on crossbar port 6. It stores one whole maintenance
  packet, checks its CRC first and then serves, forwards or drops it as
  *Switch core interface* (section Maintenance unit) specifies. A forwarded
  packet gets its hop count decremented and a new CRC-16. The CRC is
  linear, so the share of each lane word is computed from a zero state and
  registered a cycle ahead, and only the 16-bit state goes round the loop.
  Route-table and
  drop-counter registers are reached over the partitions' ``cfg_`` ports.
  Whatever the outcome, the unit signals done to the packet's ingress port.
  That port sends nothing more until then, so a detour through the unit never
  reorders a port's packets. The unit's wait for a partition has a fixed
  length, because the partition serves a route byte access ahead of its
  lookups: the answer arrives 9 cycles after the unit sends a route byte
  read, 10 after a write and 6 after a drop-counter request. The
  time-to-live drop ends every wait, so the unit never holds a port for
  ever.

Latency
-------

Every crossbar pair takes the same four cycles from the source partition's
output port register to the destination partition's input port register,
without contention. The farthest pair is ``u_lg3`` (north-west) to ``u_lg2``
(south-east).

.. list-table:: Crossbar path
   :header-rows: 1

   * - cycle
     - register
     - place
   * - 0
     - output port register
     - source partition, spine edge
   * - 1
     - input station
     - spine centre
   * - 2
     - crossbar output register (allocation and select in this cycle)
     - spine centre
   * - 3
     - output station
     - spine, in front of the destination partition
   * - 4
     - input port register
     - destination partition, spine edge

The specification allows four cycles, so no stage can be added. The two long
hops (cycle 0 to 1 and cycle 2 to 3, about 200 um each for the farthest pair)
carry no logic, only repeaters.

The bridge bus takes three cycles from launch to capture in each direction.
Going south, a word is launched outside the core, registered in ``u_lg4`` and
in ``u_lg1`` and captured outside. The north direction is the mirror. The
specification allows four cycles, and we keep the spare cycle for a spine
station in case flat timing needs one.

The partitions add their own latency at both ends. For a cut-through
packet of a 4x port with a valid route and no contention it is as follows:

.. list-table:: Partition latency
   :header-rows: 1

   * - path
     - from
     - to
     - cycles
   * - ingress
     - start word at ``lane_rx``
     - start word at ``xbar_tx``
     - 10
   * - egress
     - start word in the input port register, second word one cycle behind
     - ``lane_tx_sop``
     - 6
   * - lane to lane
     - start word at ``lane_rx``
     - ``lane_tx_sop`` of the other 4x port
     - 20

The ingress latency includes the two-cycle intake of the staging queue. The
latency run (``test=latency``) sends one packet at a time between every pair
of groups, checks that every pair takes the same 20 cycles, and subtracts
the ingress and egress latencies from the farthest pair's figure. It prints
``FIGURE xbar_latency_cycles`` and ``FIGURE bridge_latency_cycles``.

Throughput
----------

A lane group moves one 128-bit word a cycle in each direction, which is
128 bits x 1.0625 GHz = 136 Gb/s. A 4x port carries
4 x 25.78125 Gbaud x 64/67 = 98.5 Gb/s, so the group has a speedup of 1.38.
Each lane delivers 24.63 Gb/s of the 34 Gb/s that a 32-bit word every cycle
would carry, so a lane word is valid in 72.4% of cycles.

That margin covers two losses:

- Bank conflicts cost at most one intake cycle in eight at a staging depth
  of 4, leaving 119 Gb/s, because a word that waits for the bank being read
  holds only its own slot. Four 1x ports that meet one bank for several
  cycles are held back by ready (see Receive ready).
- Every packet starts a new word, so a packet of ``L`` lane words fills
  ``ceil(L/4)`` words. Over the workload's lengths (16 to 276 bytes, equally
  likely) a 4x port at the PCS rate needs 0.75 words a cycle, or 0.86 with
  the conflict cycles.

Three limits follow from the structure, because FIFOs are per ingress port,
allocation is held for a whole packet, and a port has one route lookup a slot.
Ready holds the PCS back in each case and nothing is lost. The bench measures
each one and prints the figure named below. None of them is a target of the
specification.

.. list-table:: Throughput limits
   :header-rows: 1

   * - limit
     - rule
     - bench figure
   * - head-of-line blocking
     - Under uniform random destinations a port's head packet can wait for a
       busy crossbar output while packets behind it, for idle outputs, wait
       too. The delivered rate then falls below the offered rate, and only
       the speedup recovers part of it.
     - ``FIGURE uniform_random_gbps``
   * - narrow cut-through packets
     - A cut-through packet from a 1x or 2x port leaves at its ingress rate
       (a word every 5.5 or 2.8 cycles at the PCS rate) and holds its crossbar
       output for its whole length. The source group's crossbar input is held
       as well, because the scheduler finishes a packet before it picks again.
     - ``FIGURE narrow_port_gbps``
   * - shortest packets
     - A port completes at most one route lookup a slot. At the PCS rate a
       port receives 2.9 lane words in one slot period at every width, so
       8-byte packets (2 lane words) reach at most 69% of the line rate.
       A group receiving only 20-byte packets (5 lane words in two words)
       needs 1.16 words a cycle and reaches at most 86%. Every other length
       from 12 bytes up needs less than one word a cycle.
     - ``FIGURE short_packet_gbps``

The sustained workload (``test=workload``) runs every group in 4x with
packets of 16 to 276 bytes and destinations that form a permutation of the
groups, changed every few packets. It drives every lane as fast as ready
allows and prints ``FIGURE lane_group_gbps``, the lowest delivered rate over
groups and directions, against the 98.5 Gb/s target. The line-rate run
(``test=line_rate``) offers every 4x port exactly the PCS rate and takes
words on transmit at the PCS rate as well. Over 16,000 cycles each group
must send within 1% of what it receives, and ready must never hold a start
back. It prints ``FIGURE line_rate_gbps``.

Reset
-----

``rst_n`` passes four register stages to every flop of both levels. A low
``rst_n`` sampled at edge ``t`` resets the whole core at edge ``t+4``, so a
reset of one cycle is enough and no station is left holding part of a
packet. The core has one clock domain and one reset. A reset does the
following:

- every packet in the core is discarded, and a packet that was leaving on
  ``lane_tx`` ends without its end of packet;
- ``lane_tx_valid`` and ``lane_rx_ready`` are low while reset is asserted;
- ``lane_mode`` is sampled, and the last value sampled holds until the next
  reset, so a width change needs a reset of the core;
- drop counters and maintenance registers return to their reset values;
- after reset the header parse writes every route-table entry invalid
  (256 cycles), and only then does ``lane_rx_ready`` rise.

No port accepts a packet while the logic behind it is in reset or clearing
its table. The bridge stage has no reset and passes words through a reset
unchanged.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - size (um)
     - a partition
     - in all
   * - route table
     - ``fakeram7_256x32``
     - 8.36 x 42
     - 1
     - 6
   * - ingress banks
     - ``fakeram_256x128``
     - 16.72 x 84
     - 4
     - 24
   * - egress banks
     - ``fakeram_256x128``
     - 16.72 x 84
     - 2
     - 12

All signal pins are on the macro's left edge on M4, and M1 to M4 are blocked
over it. The PDK gives one typical view of each macro (218 ps clock to output,
50 ps setup and hold). Timing derates it by 10%, and power takes 6 mW for each
256x128 and 2 mW for each 256x32 macro. Every figure that rests on these
views, from the route-table budget to IR drop, is an estimate.

Floorplan
---------

Partition
~~~~~~~~~

The partition is drawn in its own coordinates with the spine edge at the top
and the outer edge at the bottom. Its outline is 166.32 um square, with a
core of 164.16 um, for 53% starting utilization of the synthesized netlist:

- macros: 6 x 16.72 x 84 + 8.36 x 42 = 8,780 um2;
- cells and macros of the synthesized netlist: 13,687 um2 (run
  ``lane_group_place_4``);
- 13,687 / (164.16 x 164.16) = 51% at the floorplan, and 53% once the
  scan flops are swapped in.

The estimate before synthesis was about 148 um, from 21,000 cells and about
2,900 um2 of logic. The netlist is larger (see Cells below), so the outline
and the die grew (finding S8 of *Design review*).

- The seven macros stand in one band across the middle, 84 um tall. The
  banks form three pairs that face each other across a shared channel, so
  that each bank's pin registers sit at its pins. The route table stands at
  the end of the band nearest the header parse. With channels of 12 um the
  band is about 149 um wide. It is centred in the core, and the rest at
  both ends is open to logic.
- The channels hold only the banks' pin registers and their hold buffers,
  because the macros need 50 ps of hold at every corner. The outer strip
  holds the ingress and egress adapters, the header parse and the
  write-staging queue. The spine strip holds the transmit scheduler, the
  descriptor queues, the egress write side and the configuration port.
- The bridge feedthrough runs straight across on M5, the only vertical layer
  open over the macros. M6 is horizontal and carries the supply pins. The
  feedthrough pins lie in a band about 30 um wide at the same x on both
  edges, away from the centre of the spine edge where the crossbar pins sit.
  Each edge has 272 feedthrough pins, which take 26 um at every second M5
  track (96 nm). The M5 straps keep their pitch through the band, so every
  macro still gets its straps. The feedthrough registers sit in the spine
  strip.
- Over the macro band the feedthrough stays on M5. It leaves M5 only
  outside the band, to reach its registers and repeaters, and M6 carries no
  north-south run of it, only east-west jogs of at most 5 um. The pin band
  lies over the route table's strip, the route table and the first bank, so
  the open rows at the west end of the macro band (left of the band, and
  above the route table) are cut away and hold no cell. Over that end, up to
  the first channel, M6 carries only the supply straps.
- No M5 strap crosses a macro's pin edge. Where one did (bank 1, at the
  first strap offset of 0.3 um), its vias to the SRAM's M4 supply bars stood
  37 nm from the router's wires into the pins, under the 40 nm M4 spacing.
  At an offset of 0.12 um every strap keeps 60 nm or more from each pin
  edge, and the floorplan check holds every supply via 40 nm from the
  macros' signal pins.
- Lane and ``bridge_outer_`` pins are on the outer edge. ``xbar_``,
  ``bridge_spine_``, ``cfg_``, ``clk``, ``rst_n`` and ``scan_`` pins are on
  the spine edge. Routing uses M1 to M6, with the supply pins on M6.

Top
~~~

The partitions stand in two rows of three across a horizontal spine. The
south row (``u_lg0``, ``u_lg1``, ``u_lg2``, west to east) is placed R0 and
the north row (``u_lg3``, ``u_lg4``, ``u_lg5``) MX, so every spine edge faces
the spine. Plain channels between partitions are at most 12 um.

- The spine is 56 um tall. The crossbar and the input stations stand at its
  centre in one column for each bus bit, an output station and a
  configuration stage stand in front of each partition, and the maintenance
  unit stands beside the crossbar. A 45 um spine overflowed the horizontal
  tracks at the centre, where 2,194 nets crossed against about 2,050 usable
  tracks (run ``rio_switch_place_2``, finding S7 of *Design review*).
- About 750 bus wires cross each cut between columns: the 584 crossbar wires
  of the two outer partitions (146 in each direction), about 110 ``cfg_``
  wires, and scan and reset. They run on M4 and M6. The spine's 56 um holds
  about 1,160 M4 tracks and 870 M6 tracks. Run ``rio_switch_place_2``
  counted 680 nets on these layers at the west cut.
- Lane ports lie on the die edge beyond each partition. ``bridge_host_rx``
  and ``bridge_host_tx`` lie on the north edge above ``u_lg4``, and
  ``bridge_serdes_rx`` and ``bridge_serdes_tx`` on the south edge below
  ``u_lg1``, in line with the feedthrough band.
- Every partition carries the feedthrough. The four outside the middle column
  have their bridge inputs tied to 0 and their bridge outputs left open.
- Routing uses M1 to M7, with M7 straps over the partitions.

The die is 532.008 x 397.71 um. Across, three partitions, two channels and
two edge strips of 4.5 um take 3 x 166.32 + 2 x 12 + 2 x 4.5 = 531.96 um,
rounded up to whole sites. Up, two partitions, the spine and the two strips
take 2 x 166.32 + 56 + 2 x 4.5 = 397.64 um, rounded up to whole rows. The
estimate before synthesis was about 476 x 350 um, from 148 um partitions and
a 45 um spine. *Top floorplan* gives the details.

Clock, scan and power
---------------------

- The top's clock tree runs from ``clk`` on the west edge along the spine and
  reaches each partition's ``clk`` pin at the centre of its spine edge. It is
  balanced against the insertion delay that each partition's timing view
  gives. Each partition's mean clock arrival, its clk pin's arrival plus the
  insertion delay that its view run writes for each corner, is then aligned
  with the mean arrival at the top's registers, averaged over the slow and
  the fast corner: after the tree and after global routing on estimated
  wires, and last as an ECO on the routed top with extracted parasitics,
  since the estimates put the top's registers 55 ps later at the slow corner
  than the extraction does. The alignment moves a late partition's pin up
  the tree, adds delay buffers to an early one, and sizes a buffer that
  drives partition pins alone, RVT ones included.
- Clock gates are the PDK's ICG cells behind the ``clock_gate`` wrapper, with
  the test enable tied to ``scan_en``. From release 1.2, a register group of
  four bits or more that loads on a shared enable loads through a gate in
  place of its hold multiplexers, where the enable had 110 ps or more of
  setup slack in release 1.1: a gate's clock pin arrives about one gate and
  one buffer level ahead of its flops, which costs the enable 50 to 90 ps at
  SS. A gated enable includes the reset term where the group has a reset.
  Deep enables (the descriptor queues' ``head_pointer``, the transmit
  scheduler's pick, the counters enabled from ``retire``) and port registers
  keep their clocking.
- Each SRAM is clocked through a gate opened by its own enable, since a
  macro does nothing on an edge where its enable is low and its clock pin
  draws most of its Liberty power. The gate hangs on the register tree, not
  on a tree of its own, and stands beside the macro's clock pin.
- Scan flops replace every flop after the floorplan. Chains are stitched by
  location in each level, eight in each partition and eight at the top, 56 in
  all. ``scan_en`` gets its own buffer tree. Shift runs at 200 MHz in mode
  ``shift``.
- Static IR drop is limited to 3% for each rail and shared 1.2% to the
  partition and 1.8% to the top, because the drops of the two levels add.
  The first split gave the partition 2.0% and the top 1.0%. The first full
  pass measured 0.63% in the partition and 1.53% at the top by sign-off,
  whose top check draws each partition's current at the middle of its M6
  supply pins, so the split was set again from those figures at RTL freeze,
  with the same sum. The top's feed is modelled as points on its M7 straps
  where the chip's M8 straps cross them, at a 20 um pitch.
- At most 25% of the cells at each level are SLVT. Flops and clock buffers
  are RVT or LVT.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - derivation
     - result
   * - top lane input
     - 941 ps - 330 ps outside - 30 ps setup uncertainty
     - 581 ps inside
   * - top bridge input and ``rst_n``
     - 941 ps - 470 ps outside - 30 ps setup uncertainty
     - 441 ps inside
   * - route-table read cycle
     - 941 ps - 30 ps uncertainty - 240 ps SRAM clock to output (218 ps plus
       10%)
     - about 670 ps for decode, width check and decision, less the capturing
       flop's setup (estimate)
   * - cells (estimate)
     - 6 x 21,000 for the partitions + 18,000 at the top
     - 144,000

The 5% OCV derate applies inside these budgets. The partition's port budgets
follow from the top's budgets and the station plan, and are derived in
*Port budgets of the lane group*.

Cells
-----

The design has about 42,000 cells a partition and 22,000 at the top, about
274,000 in all, against the estimate of 144,000. The run record
``cell_count`` gives the figures by unit. The main reasons are these:

- A partition holds about 9,300 flops. Every flop of the library has an
  inverted output only, so a register costs a flop and an inverter.
- Word-wide stores sit in the ingress adapters (24 words a partition), the
  staging queue, the egress prefetch, the transmit carry and the output
  queue.
- The top has 12 bus stations, each with two entries of 145 bits.

The staging depth is already at the lowest accepted value. The planned
cells in the sign-off limits are twice the estimates (42,000 a partition and
36,000 at the top), because synthesis settings alone move the count by
half, and the ``size`` check allows 1.5 times that (63,000 and 54,000). On
release 1.2.3 the partition has 42,002 cells at synthesis and the top 21,982.

Verification
------------

The testbench checks the core against a packet-level reference model written
from *Switch core interface*. It has twelve runs, chosen by ``test=``:
workload, line_rate, latency, mixed, maintenance, reset, backpressure,
errors, corners, table_access, packing and short_packets. Every run prints
its figures as ``FIGURE`` lines, named in the sections above. The findings of
the design review and the runs that cover them are listed in *Design review*.

The line_rate run first sends traffic from every 4x port at the PCS rate on
both links and checks that all of it is delivered. Its second part sets
every group to 2x and, in 60 rounds of new lane phases, sends a cut-through
packet of 24 to 69 lane words from port ``4g+1`` of each group to port ``4h``
of the next one, both links at the PCS rate. Port ``4g`` sends an 8-byte
packet in each cycle in which that packet completes a word from its third
on, after enough 8-byte packets to bring its FIFO word count one ahead of
port ``4g+1``'s modulo 4, so each of its words goes to the bank of the
packet's word. Every packet must leave whole, with no ``lane_tx_error``.

The packing run holds a transmit port's ready low while a set of packets
from a port of the same width waits whole in its egress FIFO, then raises
it, and every column after the first one must be full up to the column where
the set's last packet starts. The short_packets run sends the shortest
packets at the highest start rate of each width, in 60 rounds: two 8-byte
packets a cycle on a 4x port, both ports of a 2x group at the PCS rate with
new lane phases each round, and four 1x ports with packets of 2 to 5 lane
words started together into one 4x port. Every packet must arrive whole and
in order. The run then sends bursts of bad packets at eight lane phases each,
with a good packet behind every burst: single lane words on both ports of the
2x group at the PCS rate, alone and mixed with packets of 2 to 6 lane words
that the next start may end, packets of 4 lane words each ended by a single
lane word on the 4x port (two starts a column, with full lanes and at the PCS
rate), and both kinds on the four 1x ports. Each port's drop counter must
equal the number of bad packets sent to it. The table_access run writes and
reads route bytes of a 4x, a 2x and a 1x group while their ports receive
8-byte packets at the PCS rate. Each access, and a register read and a packet
queued behind them, must be through no later than on the idle core.

The partition has a reset testbench of its own, which runs in four states
from unknown registers with every input idle and known. It is run after an
8-cycle reset in 4x and after a one-cycle reset in 1x and 2x, on the RTL and
on the synthesized netlist. Every control output, the whole crossbar
sideband among them, must be 0 or 1 from the cycle in which the reset acts,
two cycles after the partition samples ``rst_n`` low. The data outputs count
only while their valid is high, and the bridge outputs must be known from
the first cycle. Three more runs change ``cfg_width_map`` as ``rst_n`` falls
while every transmit port sends, and check each lane word and column
against the old width up to the reset and quiet lanes from it. Once the route table is cleared, the bench makes one
configuration access of each kind (a route byte written and read back, a
cleared byte read, a drop counter read and cleared) and compares each
answer in all 16 bits. The top's bench cannot see the data of a write
answer, which must be 0.

The reset run of the core bench resets the core five times in mid-traffic
while it changes ``lane_mode``, with resets of one and three cycles and
every change between widths, and its transmit monitor holds each port to
the rules of its old width up to the edge where the reset acts.

Surviving mutants
~~~~~~~~~~~~~~~~~

The sign-off command's mutant draw on release 1.2.3's RTL (commit a49fe8b)
leaves two survivors in the partition's draw over all modules, which scores
93.3% (28 of 30, one other proved equivalent) with control logic at 95% (one
survivor of 20). The top's draw leaves three, so it scores 90% (27 of 30, one
other proved equivalent), with control logic at 80% (16 of 20, bar 70%). The
draw counts each mutant in one instance of its unit.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - fault
     - caught by
   * - partition, 28; top, 19
     - a route-byte write is answered with bit 5 (bit 4) set
       (``config_port.sv``, ``cfg_rsp_data``)
     - the partition reset bench, which compares every configuration answer
       in all 16 bits. No port of the top shows it (see below), so sign-off,
       which runs only the top's bench, counts both as survivors.
   * - partition, 24
     - the reset of an egress adapter's pointers and room flags lost
     - none: the reset run resets the core while every ring is empty, and a
       ring that starts from any pair of equal pointers works the same
   * - partition, 107 (control)
     - the done flag that a head takes from the entry behind it inverted
       (``egress_descriptors.sv``, ``later_done``)
     - not traced
   * - top, 1
     - a bit of the lane position behind the egress adapter's
       ``follow_lane`` stuck at 0 (``egress_adapter.sv``)
     - none found: it changes lane 0 only when the next packet's first lane
       word would follow a last head word whose lanes all left earlier, and
       by reading the adapter never forms that column at any width; a probe
       on every group's port 0 adapter saw the state in none of the twelve
       runs. The proof did not decide it.
   * - top, 15
     - every ingress bank enabled in every cycle
     - none: it changes power and the read data of cycles in which nothing
       is read
   * - top, 97, 102, 104, 109 (control)
     - the granted-second-word start of a 2x adapter for a packet whose end
       is in the banks, a staging query hit, a descriptor's valid flag after
       reset and a follower's completion
     - not traced

The packing run's fixed sets into group 0's 1x port 3 and group 4's 2x port
1 (a one-lane-word packet behind a longer one, and two packets that leave
the egress descriptors together) catch the earlier survivors in
``later_length`` and ``prefetched``.

The maintenance unit keeps a partition's answer only in ``read_value``.
A write's response packet carries 64 zero bits in its place, because
``access_write`` is set from the decode of that packet through its build
cycle. Every later build reloads ``read_value`` in the cycle that enters
it, from the local register or from the answer to its own request, and only
one request is outstanding at a time. No other output of the unit reads the
answer, and ``cfg_rsp_valid`` does not change, so neither timing nor data
at any port of the top differ. The bench may not reach inside ``dut``, so
no run of it can catch these two. On release 1.2's RTL we simulated all
nine runs of its testbench with bit 4 and with bit 5 set in every
partition's write answer. The outputs of the top matched the unchanged
design's in every cycle, over 312 write answers. The partition reset bench fails in all three of its runs
on either bit (``cfg_rsp_data 0020 for the route byte write`` with bit 5). Both
mutants' own runs from the sign-off command's mutant check also end in
BENCH PASS. This rests on that reading of the RTL and on those runs, not on
a formal proof.

RTL freeze
----------

The RTL was frozen as it stood at commit ``4de9f52``. Both levels have been
routed and signed off or judged in full on it, and flat timing meets the
clock in both modes. From here on an
RTL change needs a reason from a report, a review or a failing test, and its
commit names that reason.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``e92d7d3``
     - The transmit scheduler's sideband register has a reset, a clock gate
       of its own that also opens in reset, and is cleared in a cycle
       without a word.
     - The partition's four-state reset test found ``xbar_tx_side[11:7]``
       unknown until the first packet (run record
       ``lane_group_four_state_1``).
   * - ``be66e76``, ``403f331``, ``be9c459``
     - Register groups of four bits or more whose enables had 110 ps or
       more of setup slack load through clock gates in place of hold
       multiplexers: the top's bus station skid entries, crossbar output
       words, maintenance registers and width capture, and in the partition
       the descriptor route bytes and pointers, the egress descriptors'
       framing fields, the staging pointers, the route table's merged entry
       and clear address, the table request and the read pointers.
     - Release 1.2's area and power recovery (run record ``recovery_1``):
       the top falls from 23,490 to 21,996 cells at synthesis and the
       partition from 36,385 to 35,279.
   * - ``7c16433``
     - Each SRAM wrapper clocks its macro through a clock gate opened by the
       macro's enable.
     - Release 1.2's power target: the partition's workload power falls by
       12.8 mW (run record ``lane_group_route_29``).
   * - ``6bd7e2b``
     - The egress descriptors' framing fields are registers of each entry's
       generate block (``g_entry[e].done_q``, ``bad_q``, ``last_q``,
       ``length_q``), and the pool's arrays are wires driven from them.
     - Sign-off's ``rtl`` check could not read the gated RTL of ``403f331``:
       each array, written on 32 gated clocks, reads as one memory with 32
       write clocks, which its memory mapping leaves whole (``write clock 1
       is incompatible with other clocks``), and the check ended in ERROR on
       ``lane_group_route_30``. The same memory kept the mutant check's
       proof from replacing equivalent mutants. The function and the cell
       count (35,093) are unchanged.
   * - ``02aee7e``
     - A route byte read or write takes the route table ahead of the lookup
       of its slot, and the table's address multiplexer selects on
       registered state alone.
     - Finding S11 of *Design review*: under 8-byte packets at the PCS rate
       a route entry write was not answered while the packets lasted. The
       partition's synthesis gives 35,477 cells.
   * - ``27a85fd``
     - ``lane_mode`` is captured at every edge that samples ``rst_n`` low,
       an edge earlier than before, and the checks that compare state
       against a width decode also sample ``rst_n``.
     - A one-cycle reset that changed the width left the ingress word credit
       of the old width, so a widened port held back starts early (the
       ``reset`` run, with a one-cycle first reset and one-cycle width
       changes).
   * - ``d291bfa``
     - Transmit packing as described under Egress: outside 4x a packet also
       starts once its first word is stored and its second word read, and
       in 4x port 0 reads both egress banks in one cycle and packs up to
       three packets into a column.
     - Finding S6 of *Design review*: lanes of a 4x column, or a whole 1x
       column, were left empty while a packet waited (the ``packing`` run).
   * - ``b707b55``
     - The staging intake counts the slots written in the same cycle as
       room, and a 1x port's ready also falls while its adapter holds two
       completed words.
     - Findings R1, R4 and S5 of *Design review*: back-to-back short packets
       filled an ingress adapter's slots while ready was high (the
       ``short_packets`` run).
   * - ``3472731``, ``2e45213``
     - Ready also falls while the port's adapter will hold three words after
       the cycle (two in 1x), the adapters hold six and five words, staging
       takes its second word from the next adapter with one, and the open
       word's slot is a register.
     - Findings R1, R4 and S5 of *Design review*: bursts of bad packets
       overflowed the ingress adapters while ready was high, at every width
       (the ``short_packets`` run's bursts).
   * - ``e4a07e9``
     - The egress path decodes the partition's registered copy of the width
       map, and its checks against the width also sample ``rst_n``.
     - A reset that changed the width broke ``lane_tx`` in the cycle before
       the reset acted (the ``reset`` run's width changes in mid-traffic).
   * - ``a49fe8b``
     - Write staging gives a bank to the staged word of the port being sent
       before other ports' words, the egress banks grant the read of the
       port whose started packet is still arriving first, and a 1x or 2x
       packet that is still arriving starts once its second word is in the
       prefetch.
     - Finding R5 of *Design review*: a cut-through packet between 2x ports
       at the PCS rate ended with ``lane_tx_error`` when a later word waited
       a cycle behind another port's word of the same bank (the
       ``line_rate`` run's cut-through part).

After the change of ``e92d7d3`` both levels were rebuilt and judged in full
(``lane_group_route_4``, SIGNOFF PASS, and ``rio_switch_route_4``, which
fails ``drc``). Flat timing on those layouts misses by 6.6 ps in the
functional mode, as *Flat timing* records.
