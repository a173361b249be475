Switch core interface
=====================

The switch core ``rio_switch`` connects 24 PCS lanes in six lane groups, the
host bridge bus and one clock. Each lane group is a hardened partition
``lane_group`` (instances ``u_lg0`` to ``u_lg5``). This page gives what is seen
at the ports of both levels and at the registers of the maintenance unit. The
testbench and the reference model are written from it.

All ports are synchronous to the rising edge of ``clk``. Buses are packed
vectors, lane ``l`` of a per-lane bus at bits ``[W*l+W-1:W*l]``. Lane ``4g+k``
is lane ``k`` of group ``g``.

Top level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - the only clock, 941.17 ps
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low (see Reset)
   * - ``lane_rx_data``
     - in
     - 768
     - receive word of each lane, 32 bits a lane
   * - ``lane_rx_valid``, ``lane_rx_sop``, ``lane_rx_eop``
     - in
     - 24 each
     - the lane carries a word, its first word of a packet, its last word
   * - ``lane_rx_ready``
     - out
     - 24
     - the port of this lane may start packets (see Receive)
   * - ``lane_tx_data``
     - out
     - 768
     - transmit word of each lane
   * - ``lane_tx_valid``, ``lane_tx_sop``, ``lane_tx_eop``
     - out
     - 24 each
     - as on receive
   * - ``lane_tx_error``
     - out
     - 24
     - with ``lane_tx_eop``: the packet was cut short and must be discarded
   * - ``lane_tx_ready``
     - in
     - 24
     - the PCS takes the word on this lane
   * - ``lane_mode``
     - in
     - 12
     - width of group ``g`` at ``[2g+1:2g]``: 0 is 4x, 1 is 2x, 2 is 1x, 3 is read as 1x
   * - ``bridge_host_rx``
     - in
     - 136
     - host bridge towards the SerDes quad
   * - ``bridge_serdes_tx``
     - out
     - 136
     - ``bridge_host_rx`` two cycles later
   * - ``bridge_serdes_rx``
     - in
     - 136
     - SerDes quad towards the host bridge
   * - ``bridge_host_tx``
     - out
     - 136
     - ``bridge_serdes_rx`` two cycles later
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 56 each
     - chains 0 to 7 of the top, chains ``8+8g`` to ``15+8g`` of ``u_lg<g>``

Lane groups and ports
---------------------

A group's width is taken from ``lane_mode`` during reset (see Reset) and gives
its ports:

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - lanes of port ``p``
     - ingress FIFO a port
     - egress FIFO a port
     - descriptors a port
   * - 4x
     - 1
     - 0 to 3
     - 1024 words
     - 512 words
     - 32
   * - 2x
     - 2
     - ``2p``, ``2p+1``
     - 512 words
     - 256 words
     - 16
   * - 1x
     - 4
     - ``p``
     - 256 words
     - 128 words
     - 8

The port's width is its number of lanes. Port ``p`` of group ``g`` has the
switch port number ``4g+p``. A word is 128 bits and holds four lane words,
the first lane word of the packet in bits ``[127:96]``. Every packet starts a
new word.

Packets
-------

A packet is 2 to 69 lane words (8 to 276 bytes). Its first lane word is the
header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[31:26]``
     - link bits (ackID and one reserved bit), taken as 0 by the CRC
   * - ``[25:24]``
     - reserved
   * - ``[23:22]``
     - priority
   * - ``[21:20]``
     - transport type, 0 for 8-bit device IDs
   * - ``[19:16]``
     - ftype, 8 for a maintenance packet
   * - ``[15:8]``
     - destination ID
   * - ``[7:0]``
     - source ID

The low half of the last lane word holds the CRC-16 of the packet: the
polynomial x^16 + x^12 + x^5 + 1, initial value 0xFFFF, bits taken most
significant first, over every byte before it with the link bits as 0.
The switch forwards packets other than maintenance packets unchanged and does
not check their CRC.

Receive
-------

A port takes its words in each cycle from its valid lanes in lane order, lowest
first. A lane that is not valid carries nothing. Start and end of packet are
flags of a lane word, so in 2x and 4x a packet can start and end on any lane,
and one cycle can hold the end of one packet and the start of the next, or a
whole short packet. In 4x, one cycle can hold at most two starts.

``lane_rx_ready`` has the same value on all lanes of a port. It grants starts,
not words: the PCS may present a word with ``lane_rx_sop`` in cycle ``t`` only
if the port's ready was high in cycle ``t-1``, and every packet once started is
taken to its end whatever ready does. While ready is high the port has room for
every packet that can start before a low ready reaches the PCS.

A packet is ended early, marked bad and dropped (counted in the port's drop
counter) when:

- it passes 69 lane words (276 bytes); the words after the 69th are discarded
  up to the next start;
- a start arrives before its end; the new start begins a new packet;
- it has a single lane word;
- no word arrives for 64 cycles while it is open (a link that stops inside a
  packet); later words are discarded up to the next start.

A dropped packet is counted once, however many drop rules it meets (a bad
packet whose route is also invalid, for example). The count is in the drop
counter 8 cycles after its cause at ``lane_rx`` (the last lane word, the
start or 70th lane word that ends the packet, or the 64th cycle without a
word) when the group has no other packet to send, and later otherwise. A read
of the counter in between may or may not include it.

A bad packet that has not yet left on the crossbar is dropped whole. A
cut-through packet that has already begun to leave is ended on the crossbar
with the bad flag, and its egress port discards it if nothing of it has been
sent. Otherwise the port sends the lane words taken, and one lane word of no
meaning after them when their number is a multiple of four, and marks the
last lane word sent with ``lane_tx_eop`` and ``lane_tx_error``, unless it ran
out of words before (see Transmit).

Routing
-------

Each group holds one route table of 256 entries, addressed by the destination
ID. An entry holds four route bytes whatever the group's width, port ``p``
at bits ``[8p+7:8p]``. The byte of a port that the width does not have (for
example switch port ``4g+1`` of a 4x group) is stored and read back like the
others.

.. list-table::
   :header-rows: 1

   * - route byte bits
     - field
   * - ``[7]``
     - valid
   * - ``[6:5]``
     - reserved: stored and read back as written, ignored by routing
   * - ``[4:2]``
     - crossbar port of the egress group, 0 to 5
   * - ``[1:0]``
     - egress port in that group

After reset every entry is invalid. Writing all entries takes 256 cycles, and
``lane_rx_ready`` stays low until it is done.

An ordinary packet is dropped and counted at ingress when its route byte is not
valid, names crossbar port 6 or 7, or names an egress port that the egress
group's width does not have. A maintenance packet (ftype 8) goes to the
maintenance unit whatever its route byte says, and carries the route byte and
its validity there.

A packet cuts through when its egress port is no wider than its ingress port:
it may leave on the crossbar once its first word is stored. Any other packet,
and every maintenance packet, leaves once its last word is stored. Packets of
one ingress port leave in the order they arrived. Packets of one ingress port
to one egress port are sent in that order.

Each port has one lookup slot: every cycle in 4x, cycles where the slot counter
equals ``p`` modulo 2 in 2x and modulo 4 in 1x. The route and the cut-through
decision are registered at the end of the route table's read cycle. A route
byte read takes the table for one cycle, and a write for two cycles two apart,
ahead of the lookup whose slot that cycle is. The lookup moves to its port's
next slot, 1 cycle later in 4x, 2 in 2x and 4 in 1x. In 2x both cycles of a
write fall on one port's slots, so a lookup there can move two slots.

Transmit
--------

Each cycle carries a column of up to ``width`` lane words of the port in lane
order, from the port's first lane up. A packet starts on the port's first lane
or on the lane just after the previous packet's last lane word in the same
column, as on receive. The core packs the next packet into the free lanes of
a column whenever that packet is ready to start, so that a 4x link carries as
many lane words as it receives. A packet that is ready when the one before it
ends starts no later than the next column, so a 1x port sends waiting packets
back to back. Lanes of a column that carry no word are not
valid, and they are always the top ones. The port's
first lane's ``lane_tx_ready`` governs the whole column: the column is taken
in a cycle where valid and that ready are high, and is held until then.
Between the start and the end of a packet ``lane_tx_valid`` never falls on the
port's first lane. A link that is down keeps ``lane_tx_ready`` high and
discards the words.

A cut-through packet starts on ``lane_tx`` once two of its words, or its end,
are in the egress FIFO. Any other packet starts once its last word is there.

A started packet whose next words are not there when the next full column
must be formed is ended at once, with ``lane_tx_eop`` and ``lane_tx_error`` on
the port's first lane, and the rest of it is discarded as it arrives. At the
PCS rate the two-word start covers the gaps of both links, so this happens
only when the source stops (a link failure at ingress, see Receive).
``lane_tx_error`` is asserted only on the lane that carries the eop.

Crossbar ports of the partition
-------------------------------

Each crossbar direction is a valid and ready handshake: a word moves in a cycle
where valid and ready are both high. While valid is high and ready low, the
word and its sideband are held unchanged until taken. Every word carries 16
sideband bits.
The partition's ``xbar_tx_side`` is 0 from the cycle the reset acts and in
every cycle in which ``xbar_tx_valid`` is low.

.. list-table::
   :header-rows: 1

   * - sideband bits
     - field
   * - ``[15]``
     - start of packet
   * - ``[14]``
     - end of packet
   * - ``[13:12]``
     - lane words in this word, less one (3 except in the last word)
   * - ``[11:9]``
     - destination crossbar port of the route
   * - ``[8:7]``
     - destination egress port of the route
   * - ``[6:4]``
     - source crossbar port
   * - ``[3:2]``
     - source ingress port
   * - ``[1]``
     - maintenance detour: the crossbar sends the packet to port 6
   * - ``[0]``
     - on the start word, route valid; on an end word that is not also the
       start word, bad; otherwise 0

The fields ``[11:1]`` are equal in every word of a packet. The crossbar gives
each output round-robin among the inputs whose head word is a start for it,
and holds the grant until the word with end of packet has passed.

From the partition's output port register to the destination partition's input
port register a word takes 4 cycles without contention, for every pair.

Inside the partition, a start word of a cut-through packet of a 4x port with a
valid route and no contention leaves on ``xbar_tx`` 10 cycles after it is
presented at ``lane_rx``, and a start word captured in the input port register
leaves on ``lane_tx`` 6 cycles later when its second word follows at once. A
packet between two 4x ports therefore takes 20 cycles from ``lane_rx`` to
``lane_tx``. A 4x lookup moved by a route byte access (see Routing) leaves
these figures unchanged.

Bridge bus
----------

Each partition has one register in each direction, without reset:
``bridge_outer_in`` to ``bridge_spine_out`` and ``bridge_spine_in`` to
``bridge_outer_out``. At the top, ``bridge_host_rx`` enters ``u_lg4`` at its
outer edge, passes to ``u_lg1`` across the spine and leaves as
``bridge_serdes_tx``; ``bridge_serdes_rx`` takes the mirror path. From an
outside register that launches into ``bridge_host_rx`` to the outside register
that captures ``bridge_serdes_tx`` takes 3 cycles, and the same holds in the
other direction. Bit ``i`` of ``bridge_outer_in`` and of ``bridge_spine_out``
sit at the same x on the partition's two edges, and likewise bit ``i`` of
``bridge_spine_in`` and ``bridge_outer_out``. The bridge works whatever the switch
core's reset does.

Reset
-----

``rst_n`` passes through four register stages to every flop of both levels (two
at the top and two in each partition, and four for the top's own flops). A low
``rst_n`` sampled at edge ``t`` resets the whole core at edge ``t+4``. A reset
of one cycle is enough.

During reset ``lane_tx_valid`` and ``lane_rx_ready`` are low and
``lane_mode`` is sampled, and the last value sampled holds until the next reset.
``lane_mode`` must therefore be steady from the edge where ``rst_n`` is first
sampled low until four cycles after it is sampled high.
A reset discards every packet in the core. A packet that was on ``lane_tx``
ends without its end of packet. After reset the route tables are cleared (256
cycles), and then ``lane_rx_ready`` rises on every port.

Partition ports
---------------

The partition has the lane ports of its four lanes (``lane_rx_data`` and
``lane_tx_data`` of 128 bits, the others of 4 bits), ``clk``, ``rst_n`` and
these:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``bridge_outer_in``, ``bridge_outer_out``
     - in, out
     - 136 each
     - bridge bus at the outer edge
   * - ``bridge_spine_in``, ``bridge_spine_out``
     - in, out
     - 136 each
     - bridge bus at the spine edge
   * - ``xbar_tx_data``, ``xbar_tx_side``, ``xbar_tx_valid``
     - out
     - 128, 16, 1
     - words to the crossbar, from the output port register
   * - ``xbar_tx_ready``
     - in
     - 1
     - the input station takes the word
   * - ``xbar_rx_data``, ``xbar_rx_side``, ``xbar_rx_valid``
     - in
     - 128, 16, 1
     - words from the output station
   * - ``xbar_rx_ready``
     - out
     - 1
     - from a register; low early enough that every word already sent by the
       output station has room
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan chains, stitched after placement
   * - ``cfg_*``
     - 
     - 
     - see Configuration ports of the partition

Configuration ports of the partition
------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``cfg_group_id``
     - in
     - 3
     - the instance's crossbar port, tied at the top, so it never changes
   * - ``cfg_width_map``
     - in
     - 12
     - every group's width code, as sampled by the top. It changes only in
       the cycle in which the partition's ``rst_n`` falls and is steady from
       then until the next reset.
   * - ``cfg_req_valid``
     - in
     - 1
     - one-cycle request from the maintenance unit
   * - ``cfg_req_write``
     - in
     - 1
     - write, else read
   * - ``cfg_req_kind``
     - in
     - 1
     - 0 route byte, 1 drop counter
   * - ``cfg_req_port``
     - in
     - 2
     - the group's port
   * - ``cfg_req_dest``
     - in
     - 8
     - destination ID of the route byte
   * - ``cfg_req_wdata``
     - in
     - 8
     - route byte to write
   * - ``cfg_rsp_valid``
     - out
     - 1
     - one-cycle answer; one request is outstanding at a time
   * - ``cfg_rsp_data``
     - out
     - 16
     - route byte read, with bits ``[15:8]`` 0, or drop counter (0 for a
       write)
   * - ``cfg_done_valid``
     - in
     - 1
     - the maintenance unit has finished the port's maintenance packet
   * - ``cfg_done_port``
     - in
     - 2
     - which port

A route byte write is a read and a write of the whole entry, so the other three
ports' bytes keep their values. Once the route table is cleared after reset,
``cfg_rsp_valid`` follows ``cfg_req_valid`` by 5 cycles for a route byte read,
by 6 for a route byte write and by 2 for a drop counter, whatever the lookups.
A lookup that reads the entry before the cycle of a write's ``cfg_rsp_valid``
sees the old byte, and from that cycle on the new one. A write of a drop
counter clears it. A drop counter counts to 65535 and stays there.

After a port sends a maintenance packet to the maintenance unit, it sends no
later packet until the unit signals done for it.

Maintenance unit
----------------

Crossbar port 6. It takes one maintenance packet at a time, of at most 21 lane
words (84 bytes), and first checks its CRC.

Maintenance packets have these words after the header word:

.. list-table::
   :header-rows: 1

   * - word
     - bits
   * - 1
     - ``[31:28]`` ttype, ``[27:24]`` size, ``[23:16]`` transaction ID,
       ``[15:8]`` hop count, ``[7:0]`` 0
   * - 2 (requests)
     - ``[31:24]`` 0, ``[23:0]`` register offset in bytes
   * - 3 (write request)
     - data
   * - 2 (read response)
     - data
   * - last
     - ``[31:16]`` 0, ``[15:0]`` CRC

.. list-table::
   :header-rows: 1

   * - ttype
     - packet
     - lane words
   * - 0
     - read request
     - 4
   * - 1
     - write request
     - 5
   * - 2
     - read response
     - 4
   * - 3
     - write response
     - 3
   * - 4
     - port-write
     - 3 to 21

The unit finishes each packet in one of these ways, in this order of checks:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - more than 21 lane words
     - dropped, counted
   * - CRC wrong
     - dropped, counted
   * - hop count not 0
     - hop count less one and a new CRC, sent to the packet's route; dropped
       and counted when the route is not valid, names crossbar port 6 or 7, or
       names an egress port that the group's width does not have
   * - hop count 0, read or write request with size 0 and the right length
     - served; the response goes back to the port that the request came from
   * - hop count 0, anything else
     - dropped, counted

A response has destination ID and source ID of the request swapped, the same
transaction ID and priority, hop count 0xFF, status 0 in the size field, and
link bits and reserved bits ``[25:24]`` 0. It leaves as one crossbar word to
the request's source port, with source crossbar port 6. A forwarded packet
keeps its link bits and its source fields. A packet of fewer than 3 lane words,
or whose end word carries bad, is dropped and counted with the oversized ones.

The time to live counts from the cycle in which the unit is ready to send a
forward or response until its start word is granted; once that word has left,
the rest of the packet follows. Without contention the count starts 28 cycles
after the last lane word of a read request at ``lane_rx``, 29 cycles after
that of a write request and ``2L + ceil(L/4) + 17`` cycles after that of a
forward of ``L`` lane words. A request that reaches a partition waits a fixed
time for its answer, so the count starts 37 cycles after the last lane word of
a read of the route entry register, 39 after that of a write to it, and 34 and
35 after those of a read and a write of a port's drop counter. A value of 0
drops at once. A read of an offset that is not in the table below returns 0;
a write to it, or to a read-only register, is ignored. Both are answered. Bits
outside a register's field are ignored on a write and read as 0.

A forward or a response whose start word has not been granted in the
``16 x TTL`` cycles after its count starts (``TTL`` is the time to live
register, and the count starts afresh for each packet) is dropped in the last
of them and counted. When the unit has finished a packet in any way, it
signals done to the packet's ingress port.

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - access
     - reset
     - contents
   * - 0x000000
     - device identity
     - RO
     - 0x0000FFFF
     - device and vendor identity
   * - 0x000010
     - processing element features
     - RO
     - 0x10000000
     - a switch
   * - 0x000014
     - switch port information
     - RO
     -
     - ``[15:8]`` 24 ports, ``[7:0]`` the switch port number of the request
   * - 0x000034
     - route table destination ID limit
     - RO
     - 0x000000FF
     -
   * - 0x00006C
     - component tag
     - RW
     - 0
     - 32 bits
   * - 0x010000
     - route port select
     - RW
     - 0
     - ``[4:0]`` switch port number, 0 to 23
   * - 0x010004
     - route destination select
     - RW
     - 0
     - ``[7:0]`` destination ID
   * - 0x010008
     - route entry
     - RW
     -
     - ``[7:0]`` the route byte of the selected port and destination
   * - 0x01000C
     - group width
     - RO
     -
     - ``[11:0]`` every group's width code as sampled, so a code of 3 reads
       as 3
   * - 0x010010
     - time to live
     - RW
     - 0x0400
     - ``[15:0]`` in units of 16 cycles. A write applies from its own
       response on, so a write of 0 drops that response.
   * - 0x010014
     - maintenance drop counter
     - RO, write clears
     - 0
     - ``[15:0]``, stays at 65535
   * - 0x010100 + 4n
     - drop counter of switch port n
     - RO, write clears
     - 0
     - ``[15:0]``, stays at 65535

A read and a write of one register are served in the order the packets reach
the unit.
