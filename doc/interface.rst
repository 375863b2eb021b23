=====================
Sungari-FXM interface
=====================

Sungari-FXM takes the 64b/66b blocks of four FlexE groups on its west edge and
delivers packet beats on two 512-bit streams and one subinterface lookup per
packet on two metadata channels on its east edge. You configure it through a
32-bit register port on its north edge. The top, ``sungari_fxm``, holds four
copies of the hardened partition ``fxm_partition``, one per group. This
description gives what you see at the ports and registers of both levels. The
design and the derivation of its figures are in the Sungari-FXM
specification.


Conventions
===========

A valid/ready pair transfers at a rising edge at which both are high. A valid
never waits for its ready, and while a valid is high and its ready low, all
fields of that channel hold. Edge *t* is the rising edge of ``clk`` numbered
*t*, and a registered output changes just after it. Multi-bit fields are
numbered from bit 0, and byte *k* of a word ``w`` is ``w[8k +: 8]``. Reserved
bits read as 0 and must be written as 0.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, at least 8 ``clk`` cycles long
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low, at least 4 ``reg_clk`` cycles long
   * - ``sensor_clk``
     - in
     - 1
     -
     - Sensor clock, 100 MHz, asynchronous to ``clk``
   * - ``sensor_rst_n``
     - in
     - 1
     - async
     - Sensor interface reset, active low, at least 4 ``sensor_clk`` cycles
       long, with ``sensor_clk`` running
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - Low in functional mode, both high to shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 76 each
     - per chain
     - Partition *p* on bits ``16p +: 16``, top chains on 64 to 73 (``clk``),
       74 (``reg_clk``) and 75 (``sensor_clk``). ``scan_out`` is defined
       only while ``scan_en`` and ``test_mode`` are high; in functional mode it
       follows the chain's last flop and must not be sampled
   * - ``pcs_block``
     - in
     - 1056
     - ``clk``
     - Lane *l* of partition *p* on ``pcs_block[66(4p+l) +: 66]``
   * - ``pcs_valid``
     - in
     - 16
     - ``clk``
     - Lane valid, bit 4\ *p* + *l*
   * - ``pcs_slot``
     - in
     - 96
     - ``clk``
     - Calendar slot of the lane, ``pcs_slot[6(4p+l) +: 6]``
   * - ``stream0_valid``, ``stream1_valid``
     - out
     - 1
     - ``clk``
     - Beat valid
   * - ``stream0_ready``, ``stream1_ready``
     - in
     - 1
     - ``clk``
     - Beat ready
   * - ``stream*_data``
     - out
     - 512
     - ``clk``
     - Beat bytes
   * - ``stream*_start``, ``stream*_end``, ``stream*_error``
     - out
     - 1 each
     - ``clk``
     - First beat, last beat, packet in error (on its last beat)
   * - ``stream*_bytes``
     - out
     - 6
     - ``clk``
     - Valid bytes of the beat, 0 means 64
   * - ``stream*_group``
     - out
     - 2
     - ``clk``
     - Partition number
   * - ``stream*_client``
     - out
     - 5
     - ``clk``
     - Client number
   * - ``meta0_valid``, ``meta1_valid``
     - out
     - 1
     - ``clk``
     - Metadata valid
   * - ``meta0_ready``, ``meta1_ready``
     - in
     - 1
     - ``clk``
     - Metadata ready
   * - ``meta*_subif``
     - out
     - 16
     - ``clk``
     - Subinterface ID of the match, 0 on a miss
   * - ``meta*_hit``
     - out
     - 1
     - ``clk``
     - An entry matched
   * - ``meta*_group``, ``meta*_client``
     - out
     - 2, 5
     - ``clk``
     - Group and client of the start beat
   * - ``reg_req``, ``reg_write``
     - in
     - 1 each
     - ``reg_clk``
     - Request level and direction (1 for a write)
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - ``reg_clk``
     - Word address and write data, held while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``sensor_alarm``
     - out
     - 1
     - ``sensor_clk``
     - Registered over-temperature alarm of the sensor

Stream 0 carries partitions 0 and 2, and stream 1 partitions 1 and 3.
``stream*_group`` is the partition number (0 to 3), which is also the FlexE
group.


Partition ports
===============

``fxm_partition`` has one parameter, ``CLIENTS`` (16, legal from 12 to 20),
which the top does not override. All its ports are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the top, active low, at least 6 ``clk`` edges
       long
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - Scan chains, stitched after synthesis (``scan_out`` is 0 in the RTL)
   * - ``pcs_block``
     - in
     - 264
     - Lane *l* on ``pcs_block[66l +: 66]``
   * - ``pcs_valid``
     - in
     - 4
     - Lane valid
   * - ``pcs_slot``
     - in
     - 24
     - Lane *l* on ``pcs_slot[6l +: 6]``
   * - ``beat_valid``, ``beat_ready``
     - out, in
     - 1 each
     - Beat handshake
   * - ``beat_data``
     - out
     - 512
     - Beat bytes
   * - ``beat_start``, ``beat_end``, ``beat_error``
     - out
     - 1 each
     - As on the stream
   * - ``beat_bytes``
     - out
     - 6
     - Valid bytes, 0 means 64
   * - ``beat_client``
     - out
     - 5
     - Client number
   * - ``beat_tags``
     - out
     - 2
     - Start beats only, bit 0 outer tag present, bit 1 inner tag present
   * - ``beat_outer_vid``, ``beat_inner_vid``
     - out
     - 12 each
     - Start beats only, 0 unless the tag is present
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1 each
     - Register request and direction
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 12, 32
     - Word address and write data
   * - ``cfg_ready``
     - out
     - 1
     - 0 while the partition is in reset, else 1
   * - ``cfg_rvalid``
     - out
     - 1
     - One-cycle pulse exactly 2 cycles after each accepted read
   * - ``cfg_rdata``
     - out
     - 32
     - Read data with ``cfg_rvalid``, else 0

Tags and VIDs are 0 on beats that are not start beats. They are used by the
top's lookup and do not appear on the streams. ``beat_tags``,
``beat_outer_vid`` and ``beat_inner_vid`` are decoded combinationally from
registered beat fields, and all other partition outputs come straight from
registers.


Lanes and blocks
================

Each valid lane carries one 66-bit block for calendar slot ``pcs_slot`` (0 to
39). A block with a slot of 40 or more is ignored, and so is a block whose slot
entry, in the calendar copy used for its lane, is disabled or names a client of
``CLIENTS`` or more. Blocks of one cycle are taken in lane order, lane 0 first.

The sync header is ``block[1:0]``, and payload byte *k* is ``block[2+8k +: 8]``
for *k* from 0 to 7. In a control block, payload byte 0 is the block type.
On the line, ``block[1]`` is the first bit of the sync header and ``block[0]``
the second. The payload follows from ``block[2]``, bit 0 of byte 0, upward.
``2'b01`` is therefore the data header 01 of IEEE 802.3 clause 49, and
``2'b10`` the control header 10.

.. list-table:: 64b/66b classes
   :header-rows: 1
   :widths: 14 40 26 20

   * - Sync
     - Block type
     - Class
     - Client bytes
   * - ``2'b01``
     - any
     - data
     - payload bytes 0 to 7
   * - ``2'b10``
     - ``0x1E`` with bytes 1 to 7 all ``0x00``
     - idle
     - none
   * - ``2'b10``
     - ``0x1E`` with any other byte 1 to 7
     - error
     - none
   * - ``2'b10``
     - ``0x78``
     - start (preamble dropped)
     - none
   * - ``2'b10``
     - ``0x4B``
     - ordered set
     - none
   * - ``2'b10``
     - ``0x87``, ``0x99``, ``0xAA``, ``0xB4``, ``0xCC``, ``0xD2``, ``0xE1``,
       ``0xFF``
     - terminate T0 to T7
     - *n* = 0 to 7, payload bytes 1 to *n*
   * - ``2'b10``
     - any other
     - error
     - none
   * - ``2'b00``, ``2'b11``
     - any
     - error
     - none

All client bytes between a start block and its terminate are passed,
including the frame check sequence, which the design does not check. How the
classes build rows and beats, and when a packet ends in error or is dropped,
is given in the specification (Partition, Row rules).


Beats
=====

Beat byte *k* is ``beat_data[8k +: 8]``, and byte 0 is the first client byte of
the packet on a start beat. Byte 8\ *w* + *k* of a beat is client byte *k* of
data-bearing block *w* of that beat, counting from 0. The *n* bytes of a
terminate take bytes 8\ *w* to 8\ *w* + *n* - 1. A beat that is not an end beat
holds 64 bytes (``beat_bytes`` = 0). On an end beat with ``beat_bytes`` not 0,
the bytes at and beyond ``beat_bytes`` are zero. ``beat_error`` is only set
together with ``beat_end``. The stream beat carries the same bytes, byte count
and flags.

The reader parses VLAN tags on each start beat, with a ``beat_bytes`` of 0
counting as 64.

.. list-table:: VLAN parse
   :header-rows: 1
   :widths: 20 50 30

   * - Field
     - Present when
     - Value
   * - Outer tag
     - Bytes 12 and 13 are ``0x81, 0x00`` or ``0x88, 0xA8`` and the beat holds
       at least 16 bytes
     - VID = {byte 14 [3:0], byte 15}
   * - Inner tag
     - The outer tag is present, bytes 16 and 17 are ``0x81, 0x00`` and the
       beat holds at least 20 bytes
     - VID = {byte 18 [3:0], byte 19}

Beats of one client leave in order. Beats of different clients interleave,
because the reader serves clients with ready rows round robin, one beat per
cycle at most. A beat that leaves its partition at edge *t* (appears on the
partition pins after edge *t*) is on its stream port after edge *t* + 3 when
the stream is uncontended. The merge takes one beat per cycle in round robin
between its two partitions.


Lookup and metadata
===================

Each start beat on a stream, one with error included, gets one
metadata word on the metadata channel of that stream. The *n*-th metadata word
on ``meta0`` belongs to the *n*-th start beat on ``stream0``, and likewise for
stream 1. Only this order is guaranteed. Under stream backpressure a metadata
word can reach the metadata port before its start beat is transferred on the
stream. ``meta*_group`` and ``meta*_client`` equal the start beat's group and
client.

Each lookup has 8 places for metadata words, 7 in a queue and one in the
metadata output register. While all 8 are taken, start beats of that stream are
held at the merge. A place is taken when a start beat enters the merge register
and returned in the cycle after its metadata transfers. The metadata of a start beat that leaves its partition at
edge *t* is on the metadata port after edge *t* + 8 when uncontended, which is
5 cycles after the start beat reaches the stream port.

Key and hashes
--------------

The key is K[32:0] = {tags[1:0], group[1:0], client[4:0], outer_vid[11:0],
inner_vid[11:0]}, taken from the start beat. Two CRC-8 hashes, *h1* with
polynomial ``0x07`` and *h2* with polynomial ``0x1D``, both start at 0 and take
K from K[32] down to K[0]. For each bit, ``fb = crc[7] ^ bit`` and
``crc = {crc[6:0], 1'b0} ^ (fb ? POLY : 8'h00)``. There is no final XOR.

.. list-table:: Hash examples
   :header-rows: 1
   :widths: 14 10 10 14 14 14 12 12

   * - tags
     - group
     - client
     - outer VID
     - inner VID
     - K
     - *h1*
     - *h2*
   * - 0
     - 0
     - 0
     - ``0x000``
     - ``0x000``
     - ``0x000000000``
     - ``0x00``
     - ``0x00``
   * - 1
     - 2
     - 5
     - ``0x064``
     - ``0x000``
     - ``0x0C5064000``
     - ``0xC2``
     - ``0x9D``
   * - 3
     - 1
     - 17
     - ``0x123``
     - ``0x456``
     - ``0x1B1123456``
     - ``0x90``
     - ``0xCA``
   * - 3
     - 3
     - 31
     - ``0xFFF``
     - ``0xFFF``
     - ``0x1FFFFFFFF``
     - ``0xBC``
     - ``0x47``

Table and search
----------------

Each stream has a separate copy of the table in three memories of 256 rows of
128 bits. ``bucket_low`` and ``bucket_high`` are read at row *h1*, and
``overflow`` at row *h2*. Entry 0 of a row is bits [63:0] and entry 1 bits
[127:64]. The six entries are searched in the order ``bucket_low`` entry 0 and
1, ``bucket_high`` entry 0 and 1, then ``overflow`` entry 0 and 1. The first
match wins. An entry matches when its valid bit is set and all five key fields
equal the key. On a miss, ``meta*_subif`` is 0 and ``meta*_hit`` is low.

.. list-table:: Table entry
   :header-rows: 1
   :widths: 20 30 50

   * - Bits
     - Field
     - Use
   * - [15:0]
     - ``subif``
     - Result on a match
   * - [27:16]
     - ``inner_vid``
     - Compared
   * - [39:28]
     - ``outer_vid``
     - Compared
   * - [44:40]
     - ``client``
     - Compared
   * - [46:45]
     - ``group``
     - Compared
   * - [48:47]
     - ``tags``
     - Compared
   * - [62:49]
     - reserved
     - Not compared, write 0
   * - [63]
     - ``valid``
     - Entry in use


Registers
=========

Top register map
----------------

``reg_addr`` is a word address. Partition registers appear through the top at
``reg_addr[13:12]`` = partition number and ``reg_addr[11:0]`` = their own
address.

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 60

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x0000`` to ``0x3FFF``
     - partition registers
     - as below
     - Partition ``reg_addr[13:12]``, local address ``reg_addr[11:0]``
   * - ``0x4000`` to ``0x4003``
     - ``TABLE_DATA0`` to ``TABLE_DATA3``
     - RW
     - Staging row bits [31:0], [63:32], [95:64] and [127:96]
   * - ``0x4004``
     - ``TABLE_WRITE``
     - RW
     - A write gives [7:0] row *R* and [9:8] memory *M* (0 ``bucket_low``, 1
       ``bucket_high``, 2 ``overflow``, 3 none). A read returns [9:0] of the
       last write
   * - ``0x4005``
     - ``TABLE_CLEAR``
     - W
     - Any write clears both table copies. Reads 0
   * - ``0x4008``
     - ``SENSOR``
     - RO
     - [9:0] last reading, [16] alarm with that reading, [31] a reading has
       arrived since the core reset
   * - other
     - none
     - RO
     - Reads 0, writes are acknowledged and ignored

A ``TABLE_WRITE`` writes the staging row into row *R* of memory *M* in both
copies and is acknowledged after both are written. With *M* = 3 nothing is
written and the write is acknowledged at once. ``TABLE_CLEAR`` is acknowledged
after all rows of the six memories hold zero. ``SENSOR`` reads 0 until the
first reading after a core reset arrives. It is updated once in 16
``sensor_clk`` cycles (160 ns). The staging words and ``TABLE_WRITE`` have no
reset value, keep their contents through a core reset and read undefined until
first written.

Partition register map
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 8 56

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x000`` + *s* (*s* < 40)
     - ``CAL_A[s]``
     - RW
     - [4:0] client, [8] enable
   * - ``0x040`` + *s* (*s* < 40)
     - ``CAL_B[s]``
     - RW
     - As ``CAL_A``
   * - ``0x080``
     - ``CAL_CTRL``
     - RW
     - A write sets the next copy from [0] (0 A, 1 B) and sets the switch
       pending. A read returns [0] active copy, [1] pending, [2] next copy
   * - ``0x100`` + *c* (*c* < ``CLIENTS``)
     - ``REGION[c]``
     - RW
     - [6:0] base row, [15:8] row count (0 to 128). A write flushes client *c*
   * - ``0x200``
     - ``DROP_COUNT``
     - RO
     - Packets cut short because the client's region was full, 32 bits,
       wrapping
   * - ``0x201``
     - ``ERROR_COUNT``
     - RO
     - Packets that ended abnormally, 32 bits, wrapping
   * - other
     - none
     - RO
     - Reads 0, writes ignored

All partition registers reset to 0. After reset the calendar is
disabled, copy A is active, no client has a region and both counters are 0.
The calendar addresses of slots 40 to 63 read 0 and ignore writes. A client
needs at least four rows to accept a packet, and the packet length that a
region carries while the reader is stalled is derived in the specification
(Partition, Why four free rows). Regions of different clients must not
overlap, and a row count above 128 is not supported.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. You raise ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` held. The port raises ``reg_ack``
when the access is done, and for a read ``reg_rdata`` is valid while
``reg_ack`` is high. You then drop ``reg_req``, the port drops ``reg_ack``,
and only then may the next request start. While ``reg_ack`` is high after a
write, ``reg_rdata`` shows the data of the last read and carries no meaning.
Each access crosses to ``clk`` and back, so it takes several ``reg_clk``
cycles. No request is taken while a table clear runs, so a request made then
waits until the clear ends.

At the partition, a request transfers on ``cfg_valid`` and ``cfg_ready``. A
write transferred at edge *x* is in its register after that edge. A read
returns ``cfg_rvalid`` with ``cfg_rdata`` exactly 2 cycles after its transfer,
and reads may follow each other in consecutive cycles.


Latencies
=========

.. list-table:: Uncontended latencies
   :header-rows: 1
   :widths: 60 40

   * - From
     - To
   * - Beat on the partition pins after edge *t*
     - Stream port after edge *t* + 3
   * - Start beat on the partition pins after edge *t*
     - Metadata port after edge *t* + 8
   * - Partition register read transferred at edge *t*
     - ``cfg_rvalid`` after edge *t* + 2
   * - Calendar or ``CAL_CTRL`` write transferred at edge *t*
     - Lookups made in the cycle after edge *t*
   * - Sensor reading registered on ``sensor_clk``
     - ``SENSOR`` within 16 ``sensor_clk`` cycles and 3 ``clk`` cycles


Where requests meet
===================

The table lists the cases where two requests can meet on one address or
resource, and the outcome. Where the order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Calendar entry write in the cycle a lane looks that entry up
     - The lane uses the old value. A write transferred at edge *x* changes
       the entry at that edge and applies to blocks that the partition's lane
       register captures at edge *x* or later. Blocks captured earlier, on any
       lane, use the old value.
   * - ``CAL_CTRL`` write in the switch cycle
     - The switch is made with the next copy from before the write, and the
       write leaves a new switch pending to the copy it names. The switch
       cycle is the one in which blocks captured at edge *x* - 1 carry slot
       0, for a write transferred at edge *x*.
   * - Second ``CAL_CTRL`` write while a switch is pending
     - The later next copy replaces the earlier one, and the switch still
       happens at the first slot-0 cycle.
   * - Slot 0 on a valid lane whose entry is disabled
     - A pending switch is made in that cycle. Only the slot number counts.
   * - Calendar switch and a client that loses all its slots
     - Lanes before the first valid slot-0 lane use the old copy. In the
       ``CLIENTS``
       cycles after the switch cycle the clients are checked one per cycle in
       increasing number against the copy active in that cycle. A client with
       no enabled slot that is inside a packet and not dropping has its packet
       closed as an abnormal end (end and error on its open row, one
       ``ERROR_COUNT``). A dropping client is not closed and nothing is
       counted for it.
   * - Calendar write during the check after a switch
     - A write that enables a slot of a client before its turn prevents its
       close. A new switch restarts the check from client 0, and no client is
       closed in a switch cycle.
   * - Calendar write that removes a client's last slot from the active copy
       while the client is inside a packet
     - Nothing is closed, because only a switch starts the check. The packet
       stays open until the client's next block or a later switch.
   * - Several blocks of one client in one cycle
     - Applied in lane order with the same result as in successive cycles.
       Only the free-row test differs, since it sees the rows in use at the
       end of the previous cycle.
   * - Words of several lanes or clients on one bank in one cycle
     - Queued, never lost. No effect is visible at the ports, because a row is
       released a fixed ``READY_DELAY`` after it completes.
   * - ``REGION[c]`` write while client *c* runs
     - Client *c* is flushed in the cycle after the write. Its open packet
       ends without any further beat and without a count, and it is outside a
       packet until its next start block. For a write transferred at edge *x*,
       the client's blocks that the lane register captures at edge *x* - 3 are
       discarded. Earlier blocks belong to the old packet and region, and
       blocks captured at *x* - 2 or later belong to the new region. Its rows not yet read from the banks are discarded,
       including rows still in the ready delay and a row that the reader has
       picked but not yet read. A packet that was partly delivered therefore
       has no end beat on the stream. Rows already read from the banks are
       delivered. The next packet starts at the new base row. Other clients
       are not affected.
   * - Regions of two clients that overlap
     - Not supported. Beats of both clients can carry wrong bytes or
       descriptors. Other clients are not affected.
   * - ``TABLE_WRITE`` against lookups in flight
     - Both copies are written at one edge *W*, at which the engine raises its
       acknowledge. ``reg_ack`` rises 2 to 3 ``reg_clk`` edges later, about 11
       to 17 ``clk`` cycles. A start beat that enters the merge register at
       edge *A* (*t* + 2 for an uncontended beat that leaves its partition at
       edge *t*) reads the tables at *A* + 2. Every start beat transferred on
       the stream at or before *W* gets the old row, and every start beat that
       enters the merge register at *W* - 1 or later gets the new row. With
       ``stream*_ready`` high, each start beat transferred after ``reg_ack``
       rises gets the new row. Under stream backpressure up to 3 start beats
       with results from the old row can be transferred after ``reg_ack``.
   * - ``TABLE_CLEAR`` against lookups in flight
     - Lookups already past the merge read the old or the cleared row. Start
       beats behind them wait at the merges until the clear ends and then miss
       until you write entries. Beats that are not start beats keep flowing.
       With a start beat offered on a stream in every cycle, the last start
       beat before the clear and the first after it leave the stream 259
       cycles apart: the 256 row writes and 3 cycles in which the start beats
       already past the merge drain.
   * - Start beat held for a table write or clear, or for metadata places
     - Only start beats are held. A held start beat stops the later beats of
       its own partition, which wait behind it, and never blocks the other
       partition's beats. After every granted beat the merge gives priority to
       the other partition.
   * - Two register requests
     - Never meet. The port serves one request at a time.
   * - Counter read in the cycle of an increment
     - Order free. The read returns the value before or after the increment.
   * - Counter events of several lanes and the close port in one cycle
     - All are counted.
   * - ``beat_ready``, ``stream*_ready`` or ``meta*_ready`` low
     - The valid and fields hold. Held streams back up into the partitions,
       whose regions fill. Packets are then dropped or cut short with error,
       and each is counted. No delivered byte is wrong.


Resets
======

Each domain can be reset alone. No port accepts a transfer while the logic
behind it is in reset. The lanes of a partition in reset are ignored, and after
the reset each client is outside a packet until its next start block. Stream
and metadata valids are low during a core reset, ``beat_valid`` is low and
``cfg_ready`` is low during a partition reset, and ``reg_ack`` is low during a
register port reset.

The minimum length of ``rst_n`` in the port tables must be met with ``clk``
running. The partitions' pipeline registers carry no reset and are cleared
only while the reset lasts. The reset synchronizer and the top's reset register
delay the reset at the partition but do not shorten it.

Each reset acts through a two-flop synchronizer, so the outputs of its domain
can still change at the first two edges of its clock after the reset falls, and
reach their reset values by the fourth. After power-up, keep ``rst_n`` low
until ``sensor_clk`` has run for 4 cycles. Until then the sensor interface can
pass an undefined word to the core.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Reset
     - Effect
     - Register access during it
     - Register access in the first cycle after it
   * - ``rst_n``
     - All core registers, the partitions included, return to their reset
       values.
       After the reset the table is cleared (256 cycles).
     - Waits with ``reg_ack`` low. It is performed after the reset and the
       clear, about 260 ``clk`` cycles after ``rst_n`` rises, and acknowledged
       once. A request counts as in flight until ``reg_ack`` rises. A request
       whose ``reg_ack`` rises in the first 4 ``reg_clk`` cycles after
       ``rst_n`` falls was performed before the reset reached the engine, and
       is not performed again. Every other request in flight is performed again
       after the clear and acknowledged once.
     - Performed after the clear and acknowledged, on the reset state.
       ``SENSOR`` shows a reading with bit 31 set if ``sensor_clk`` runs and
       its domain is out of reset, because a reading arrives within 163 ns.
   * - ``reg_rst_n``
     - Only the register port front end is reset.
     - Not accepted, ``reg_ack`` stays low. A request in flight is finished by
       the engine and its acknowledge is not reported.
     - Accepted once two ``reg_clk`` cycles have passed and the engine shows
       neither busy nor acknowledge, then performed and acknowledged. A
       ``reg_req`` still high from before the reset counts as a new request,
       so you should drop it during the reset.
   * - ``sensor_rst_n``
     - Only the sensor interface is reset. ``sensor_alarm`` is low and the
       sensor is disabled.
     - Performed normally. ``SENSOR`` keeps its last value.
     - Performed normally. ``SENSOR`` changes with the first reading, 16
       ``sensor_clk`` cycles after the reset.
