=========================
Sungari-FXM specification
=========================

Sungari-FXM maps the channelized Ethernet and FlexE clients of four 200G FlexE
groups onto two 512-bit packet streams and looks up a 16-bit subinterface ID
for each packet. It is built in ASAP7 for 1.125 GHz as two levels. Four copies
of one hardened partition, ``fxm_partition``, each serve one FlexE group. The
top, ``sungari_fxm``, holds the stream merges, the two subinterface lookups,
the register port, the thermal sensor and the integration of the partitions.

Ports, registers, formats and the outcome of colliding requests are given in
the Sungari-FXM interface description. This document gives the design, the
rules that the data path follows, and the derivation of its sizes, budgets and
margins. Figures marked *(estimate)* rest on estimates and are replaced by the
run named beside them. Measured figures carry the name of their run in the run
records under ``runs/``. The partition placement runs are P1, P2 (after an RTL
update), P3 (after the descriptor change) and P4 (the same RTL placed against
the budgets below), S1 is a synthesis at ``CLIENTS`` = 12, and T1 and T2 are
the top placement runs on the views of P2 and P4.

.. list-table:: Levels
   :header-rows: 1
   :widths: 18 46 36

   * - Level
     - Contents
     - Macros
   * - ``fxm_partition``
     - Lane input, calendar, 64b/66b decode, client write pointers, bank write
       queues, row tracker, beat reader, configuration registers
     - 8 x ``fakeregfile_128x64`` (banks)
   * - ``sungari_fxm``
     - Boundary registers, two merges, two lookups, configuration engine,
       register port, sensor interface
     - 4 x ``fxm_partition``, 6 x ``fakeram_256x128`` (tables),
       1 x ``thermal_sensor``

The sizing parameter is ``CLIENTS``, the number of clients per partition. It is
16, and the design is legal from 12 to 20. Throughput does not depend on it,
and 12 clients give no smaller partition (Floorplan, Partition size).


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - Clock
     - Period
     - Relation
     - Logic
   * - ``clk``
     - 0.8888 ns
     - core
     - Partitions, boundary registers, merges, lookups, configuration engine,
       sensor capture
   * - ``reg_clk``
     - 5.0 ns
     - asynchronous
     - Register port front end
   * - ``sensor_clk``
     - 10.0 ns
     - asynchronous
     - Sensor interface and the sensor macro

Two modes are signed off. In ``func`` the three clocks run at the periods
above with ``scan_en`` and ``test_mode`` low. In ``shift`` both are high and
all clocks run at 10 ns. There are no generated clocks. Setup uncertainty is
27 ps and hold uncertainty 8 ps in both modes. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets.

All flops are clocked on the rising edge and have no asynchronous reset,
because the ASAP7 scan flops have none. Each domain has a separate active-low
reset port (``rst_n``, ``reg_rst_n``, ``sensor_rst_n``). A two-flop
``reset_synchronizer`` turns it into a synchronous active-high reset for its
domain and is bypassed in ``test_mode``. The top registers the core reset once
more for each partition and drives the partition's ``rst_n`` from that
register. The partition therefore sees a synchronous reset and needs no
synchronizer. Datapath registers that are qualified by a valid carry no reset,
and neither do the partition's pipeline registers. While the partition is in
reset its calendar is disabled, and the empty lanes it passes on clear the
later stages. The reset must therefore last at least 6 ``clk`` edges at the
partition, and the interface description gives the resulting minimum length
of ``rst_n`` at the top.

Two signals cross between domains. The register request crosses from
``reg_clk`` to ``clk`` as a four-phase handshake of levels through
``synchronizer`` wrappers, with address and data held while the request is
raised. The sensor reading crosses from ``sensor_clk`` to ``clk`` as a held
word qualified by a synchronized toggle. Clock gates are ``clock_gate``
wrappers with ``scan_en`` as their test enable, which keeps gated registers
shifting in ``shift``.


Partition
=========

Data flows from the lane pins on the west edge of the partition to the beat
pins on its band edge. Each cycle the partition takes up to four 66-bit blocks,
one per lane, each with a valid and a calendar slot number. It accepts
4 x 66 bit x 1.125 GHz = 297 Gb/s against the 206.25 Gb/s of a 200G FlexE
group, and all four lanes may be valid in each cycle.

.. list-table:: Partition pipeline
   :header-rows: 1
   :widths: 10 22 68

   * - Stage
     - Module
     - Work
   * - 1
     - ``lane_input``
     - Registers the lanes with no logic in front.
   * - 2
     - ``calendar``, ``block_decoder``
     - Maps each slot to a client through the calendar copy chosen for the
       lane and classifies each block.
   * - 3
     - ``lane_prefix``
     - Counts the blocks of each client in lane order and precomputes the
       same-client compares, word offsets and the free-row test.
   * - 4
     - ``client_pointers``
     - Applies the row rules below to each client's write state. This is the
       one-cycle loop of the partition, reduced to the add, the wrap and the
       row-complete decision.
   * - 5
     - ``client_pointers``
     - Registers the words, descriptors and counter events for the back.
   * - 6
     - ``bank_queue``, ``bank_memory``
     - Routes each word to its bank queue and writes one word per bank per
       cycle into the 128x64 two-port SRAMs.
   * - 7
     - ``row_tracker``, ``beat_reader``
     - Releases completed rows after ``READY_DELAY``, picks a client round
       robin, reads all eight banks at one row, rotates, masks, parses VLAN
       tags and drives the beat through a two-entry skid buffer.

A row is eight 64-bit words, one beat. Client *c* owns the rows ``base`` to
``base + count - 1`` (modulo 128) set by its ``REGION`` register. A packet
always starts a new row, and a beat therefore starts at its first byte.

Calendar and its switch
-----------------------

The calendar has two copies, A and B, of 40 entries, each holding a client
number and an enable. You prepare the idle copy and then write ``CAL_CTRL``,
which sets the next copy and a pending flag. The switch takes effect at the
calendar stage in the first cycle in which a valid lane carries slot 0 while
the switch is pending. In that cycle the lanes from the first valid slot-0 lane
onward use the next copy and the lanes before it the active copy. The next copy then
becomes active and the pending flag clears.

The copy is chosen per lane because at 206 Gb/s slot 0 arrives on any lane. A
cycle that carries slots 38, 39, 0 and 1 on lanes 0 to 3 belongs to two
calendar rounds, and a single copy for the whole cycle would map slots 38 and
39 of the old round through the new calendar.

A switch starts a presence scan. Clients 0 to ``CLIENTS`` - 1 are checked one
per cycle against the copy active in that cycle, and a client with no enabled
slot is closed through a dedicated close port. The close is an abnormal end
(below) and applies only to a client that is inside a packet and not dropping.
Only a switch starts the scan. The outcomes of the corner cases, a write during
the scan among them, are given in the interface description (Where requests
meet).

Row rules
---------

Each client keeps ``in_packet``, ``dropping``, its write row, a word index *w*
(0 to 8, where 8 means full and pending), its bank pointer and a first-row
flag. Blocks of one client are applied in lane order. The 64b/66b classes are
listed in the interface description.

Data block
   Ignored outside a packet or while dropping. If *w* = 8 the pending row
   completes with 64 bytes, no end and no error, and a new row opens. The word
   is written at *w* (or at 0 of the new row) and *w* advances.

Terminate T\ *n*
   Ignored outside a packet. While dropping, it ends the packet. Otherwise, if
   *w* = 8, T0 completes the pending row with end and 64 bytes, and T\ *n* with
   *n* > 0 completes the pending row without end and writes its *n* bytes as
   word 0 of a new row, which completes with end and *n* bytes. When that new
   row cannot open because the region is full, the packet ends as under Region
   full below, with one ``DROP_COUNT``. If *w* < 8, the
   *n* bytes are written at word *w* and the row completes with end and
   8\ *w* + *n* bytes. A packet with no client bytes at all writes nothing and
   counts as an abnormal end. Bytes of a terminate word beyond its *n* bytes
   are written as zero.

Start block
   Inside a packet and not dropping, it is an abnormal end of the open packet.
   A new packet then begins, and the next row opened is its first.

Idle, ordered set or error block
   Inside a packet and not dropping, it is an abnormal end. The client leaves
   the packet in all cases.

Abnormal end
   The open row, if any, completes with end, error and 8\ *w* bytes (64 for
   *w* = 8). ``ERROR_COUNT`` counts one, also when no row was open.

Region full
   Opening a row needs at least four free rows in the client's region. Without
   them the rest of the packet is dropped. The open row, if any, completes with
   end, error and 8\ *w* bytes, ``dropping`` is set and ``DROP_COUNT`` (not
   ``ERROR_COUNT``) counts one. Unread rows are never overwritten.

A row with eight words stays pending until the client's next block because a
frame whose length is a multiple of 64 bytes ends with T0, which carries no
byte. If the row closed at its eighth word it would go out without end, and the
T0 would have no row to mark.

Why four free rows
~~~~~~~~~~~~~~~~~~

A row is in use from its opening until the reader reads it. The free-row test
is made in stage 3 from the rows in use at the end of the previous cycle. It
therefore sees neither the rows that the group in stage 4 opens in the same
cycle nor the rows that the group one cycle ahead opened.

One client opens at most two rows in one group of four blocks. A row opens on a
data-bearing block when *w* = 8 or at the first word of a packet, and a new
packet needs a start block before its first word. Four blocks therefore allow
one opening from a pending row plus one start and its first data or terminate
(S, T1, S, T1 also opens two). The test of a group misses at most two rows of
the previous group and two of the group itself. A client that sees four free
rows therefore still has two when its group opens them. With a two-row margin,
two successive groups of S, T1, S, T1 open four rows against two free ones and
overwrite two unread rows. A region with fewer than four rows therefore accepts
no packet.

A client's own open rows count as in use. Opening row *k* of a packet in a
region of *R* rows with an idle reader needs *R* - (*k* - 1) >= 4, so such a
region carries packets of at most *R* - 3 rows. Longer packets pass through a
small region only while the reader keeps up.

Bank write buffering
--------------------

Each bank has a queue that takes up to four words a cycle, one per lane, and
writes one word a cycle into its SRAM. Each word of a client goes to the bank
after the bank of that client's previous word (the running bank pointer, modulo
8), and the pointer returns to 0 only at reset and at a ``REGION`` write. The
reader rotates each row back by the bank of its word 0 (the start bank), which
it derives as given under Reader. The queue depth is

   ``QUEUE_DEPTH`` = 3 x ceil(``CLIENTS``/4) + 1 (13 at 16 clients).

The queue never overflows, whatever the input. To show this, let *a(t)* be the
number of words for bank *b* that leave the front in cycle *t*, and *q(t)* the
number of words the queue holds after they arrive, counting the word in its
SRAM write register. Because one stored word is written each cycle,
*q(t)* = max(*q(t-1)* - 1, 0) + *a(t)*, and unrolling gives
*q(t)* = max over *s* of *A* - (*L* - 1), where *A* is the number of words for
bank *b* in the *L* cycles from *s* to *t*. It is enough to bound *A* - (*L* - 1)
over all windows.

The words of one client within a window are successive words of that client, so
they take successive banks, and among *W* successive words bank *b* occurs at
most ceil(*W*/8) <= 1 + (*W* - 1)/8 times. Let *k* clients have words in the
window, client *c* having *W*\ :sub:`c` >= 1 of them. The lanes carry at most
four words a cycle, so the sum of *W*\ :sub:`c` is at most 4\ *L*, and
therefore

   *A* <= *k* + (4\ *L* - *k*)/8 = 7\ *k*/8 + *L*/2, and
   *A* - (*L* - 1) <= 7\ *k*/8 - *L*/2 + 1.

Each of the *k* clients has a word in the window, so 4\ *L* >= *k*, which
gives *L*/2 >= *k*/8 and *A* - (*L* - 1) <= 3\ *k*/4 + 1. With *k* <= ``CLIENTS``
and *q* an integer, *q* <= floor(3 x ``CLIENTS``/4) + 1 <= ``QUEUE_DEPTH``. The
bound is reached at 16 clients when all sixteen pointers meet on one bank and
each client sends one word to it in four cycles, leaving 16 - 3 = 13 words.

A ``REGION`` write sets the client's pointer back to 0 and splits its words
into two runs, which can add one word on one bank. The bound then becomes
floor(3\ *k*/4 + 1 + 7/8), which is still at most ``QUEUE_DEPTH`` for all legal
values of ``CLIENTS`` (13 at 16). A register request takes at least four
``reg_clk`` periods, more than 22 core cycles, and a window that long has *A* -
(*L* - 1) <= 7\ *k*/8 - 11 + 1 + 2 x 7/8, well below the depth. Words of a
flushed client that are still queued are written to rows that are discarded.
Because each queue is first in, first out, a later word of the new region for
the same row and bank is written after them.

The running pointer matters because a pointer that restarts at a fixed bank at
each packet puts words 0, 8, 16 and so on of each packet on the same bank.
Short packets such as S, T1 repeated then put two words a cycle on one bank,
which no finite queue absorbs.

Ready delay
~~~~~~~~~~~

A completed row is released to the reader ``READY_DELAY`` cycles after its
completion event. The front never completes a row before the cycle that carries
its last word. If the completion leaves the front at edge *e*, the last word
enters its bank queue by edge *e* + 1 with at most ``QUEUE_DEPTH`` - 1 words
ahead of it, so it is in the SRAM by edge *e* + 1 + ``QUEUE_DEPTH``. The ready
count rises at edge *e* + ``READY_DELAY``, the reader registers its pick at the
next edge and the banks are read at *e* + ``READY_DELAY`` + 2. The read must
come after the last write, which gives

   ``READY_DELAY`` = ``QUEUE_DEPTH`` (13 cycles at 16 clients).

A ``REGION`` write removes the client's completions from the delay line as well
as its ready rows.

Reader
------

The reader serves clients with ready rows round robin, starting after the
client it served last. It reads the client's oldest ready row from all eight
banks, rotates the words back by the start bank, zeroes the bytes at and beyond
the byte count and delivers at most one beat a cycle through a two-entry skid
buffer. The row is freed when it is read. A ``REGION`` write drops a row of its
client that has been picked but not yet read from the banks, and a row already
read is delivered as a beat.

.. list-table:: Row descriptor
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [0]
     - ``end``
     - Last row of a packet
   * - [1]
     - ``error``
     - Packet ended abnormally or was cut short
   * - [7:2]
     - ``bytes``
     - Valid bytes, 0 means 64. Every row without end carries 0.

The start flag and the start bank are not stored. The reader keeps them per
client. A row starts a packet when the client's previous row had end, or when
it is the client's first row after reset or after a ``REGION`` write. The start
bank comes from a read bank pointer that is 0 after reset and after a
``REGION`` write and advances by (``bytes`` + 7) >> 3 words, modulo 8, after
each row, with a count of 0 taken as 64.

The derivation is exact because the reader counts the same words as the writer.
A client's rows are read in the order in which they were opened. Every packet
that writes a row ends with a row that has end, whether by a terminate, an
abnormal end, a region-full drop or a presence close. The byte count of a row
is 8 times its words, less the unused bytes of its last word, so
(``bytes`` + 7) >> 3 is exactly the number of words written to the row. The
writer's pointer advances by one for each word, and both pointers restart at 0
together, at reset and at a ``REGION`` write, which also discards every unread
row of the client.

VLAN tags are parsed on start beats from the skid buffer's registered
outputs. ``beat_tags``, ``beat_outer_vid`` and ``beat_inner_vid`` are therefore
decoded after the register, and all other beat outputs come straight from
registers.


Top
===

Merge and streams
-----------------

Stream 0 merges partitions 0 and 2 and stream 1 merges partitions 1 and 3. Each
beat passes a boundary register at the partition pins, a merge register that
takes one beat from either partition per cycle, and a stream output register
with a skid buffer. After every granted beat the priority passes to the other
partition. A beat that leaves its partition at edge
*t* is on the stream port after edge *t* + 3 when uncontended. Beats of
different clients interleave on a stream, and each carries its group (the
partition number) and client.

The merge holds a start beat in its boundary register while its lookup has no
credit or a table write or clear holds start beats (Table clear and table
writes). Beats that are not start beats are never held, and a held start beat
does not stop the other partition's beats. The lookup's metadata queue holds 7
entries behind the metadata output register, and the merge starts with one
credit for each of these 8 places. A credit is taken when a start beat enters
the merge register and returned in the cycle after its metadata transfers. With
``meta*_ready`` high a credit comes back 8 cycles after it was taken, so eight
credits sustain one lookup per cycle.

Stream overload at line rate
----------------------------

A stream carries at most one beat per cycle, and it overloads within line rate
for one band of frame sizes. Each group carries 200 Gb/s of client data
(25 x 10\ :sup:`9` bytes/s). A frame of *F* bytes occupies *F* + 20 byte times
on the line (8 for preamble and start, 12 for the average minimum gap), and a
frame of 65 to 128 bytes takes two beats. With two groups on one stream, the
beats needed per cycle are

   2 groups x 2 beats x 25 x 10\ :sup:`9` / (*F* + 20) / (1.125 x 10\ :sup:`9`)
   = 88.9 / (*F* + 20).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Frame size (bytes)
     - Beats per frame
     - Beats per cycle on one stream
   * - 64
     - 1
     - 0.53
   * - 65
     - 2
     - 1.046
   * - 66
     - 2
     - 1.034
   * - 67
     - 2
     - 1.022
   * - 68
     - 2
     - 1.010
   * - 69
     - 2
     - 0.999
   * - 129 and above
     - 3 or more
     - at most 0.89

Sustained frames of 65 to 68 bytes on both groups of a pair therefore need up
to 1.05 beats per cycle. Each partition of the pair is then served 0.5 beats
per cycle against up to 0.523 arriving, its regions fill by about 0.023 rows
per cycle, and 128 rows fill in about 5,600 cycles (5 us). From then on the
region-full rule drops frames and counts them in ``DROP_COUNT`` (about 4% of
frames at 65 bytes). Each loss is one counted packet, which is either absent
from the stream or cut short with error on its last beat. The workload run
keeps its packet mix outside this band.

Lookup pipeline
---------------

Each stream has a separate lookup and table copy, held in three
256x128 SRAMs. ``bucket_low`` and ``bucket_high`` are read at row *h1* and
``overflow`` at row *h2*. The six entries are compared and the first match
in the fixed search order wins. The hashes, entry format and search order are
defined in the interface description.

.. list-table:: Lookup stages from the partition pin
   :header-rows: 1
   :widths: 26 14 60

   * - Stage
     - Edge
     - Work in the cycle before the edge (SS, estimate)
   * - Boundary register
     - *t* + 1
     - Route from the partition pin (about 30 ps)
   * - Merge register
     - *t* + 2
     - Round robin and start-beat hold
   * - Hash register
     - *t* + 3
     - Two CRC-8 over 33 bits, six levels of XOR2 (about 300 ps)
   * - SRAM read
     - *t* + 4
     - Address route and 50 ps SRAM setup
   * - SRAM data register
     - *t* + 5
     - 218 ps SRAM clock to output (240 ps derated) and route
   * - Compare register
     - *t* + 6
     - Six 33-bit compares with valid (about 200 ps)
   * - Select register
     - *t* + 7
     - Priority of six matches and the 16-bit select (about 150 ps)
   * - Metadata output register
     - *t* + 8
     - Queue write and output

The metadata of a start beat that leaves its partition at edge *t* is on the
metadata port after edge *t* + 8 when uncontended, five cycles after the stream
port. The bound is 10 cycles, which leaves 2 cycles unused. Each stage fits one
cycle with more than 300 ps to spare against the budget below.

Table clear and table writes
----------------------------

After a core reset, and on a ``TABLE_CLEAR`` write, all rows of the six table
memories are written with zeros, one row of each memory per cycle for 256
cycles. Start beats are held at the merges while the clear runs, and the
configuration engine accepts no register request until it ends.

The table SRAMs are single-ported. A ``TABLE_WRITE`` therefore puts the 128-bit
staging row into row *R* of memory *M* of both copies in one cycle in which
neither lookup reads. The engine accepts the command at edge *a*, and the
earliest write is at edge *a* + 3. If neither lookup has left a read-free cycle
within 16 cycles, the engine raises a hold that keeps start beats out of both
merges, and the start beats already past the merge drain from the hash stage.
The write then follows within 3 cycles, so the last possible write edge is
*a* + 21. Both copies are written at the same edge *W*, and the engine raises
its acknowledge at *W*. A lookup reads either before *W* and sees the old row,
or after it and sees the new row. The outcome seen at the ports is given in the
interface description.

Register port and configuration engine
--------------------------------------

The front end on ``reg_clk`` registers the request word and raises a request
level, which the engine on ``clk`` synchronizes. The engine copies the
address, data and direction when it accepts a request, performs it, and
raises an acknowledge level and a busy level, which the front end synchronizes
back. Holding a copy lets the engine finish a request whatever the front
end does. After ``reg_rst_n`` the front end accepts nothing until its
synchronizers have refilled (two ``reg_clk`` cycles) and show busy and
acknowledge low. Without that rule, an acknowledge of a request from before the
reset could complete a new request that the engine has not performed.

The engine copies the request word two core edges after the first synchronizer
stage can first see the request level, so the word's path from the front end
is bounded at 1.5 ns, inside two core periods less setup. The read data is
stable while the acknowledge is high and is bounded at 5 ns.

The configuration bus is driven from one register stage in the engine to all
four partitions, each of which has its own ``cfg_valid``. The read data returns
as the OR of the four ``cfg_rdata`` buses, which is exact because a partition
drives 0 outside its read pulse. In T1 this bus reaches the partition pins
426 ps after the clock, and its budget is given under Partition port budgets.
The top registers ``rst_n`` once for each partition.

Sensor
------

``thermal_sensor`` is a 20 x 16 um black box with pins ``clk``, ``enable``,
``reading[9:0]``, ``alarm``, ``VDD`` and ``VSS``. It has 1.8 ns clock to
output, 0.9 ns setup and 0.2 ns hold, and draws 1.5 mW. The project writes its
LEF (supply pins on M6, obstructions below), its Liberty views, which give the
1.5 mW as leakage power, and its stub.
The sensor interface on ``sensor_clk`` drives ``enable`` high out of reset and
registers ``reading`` and ``alarm`` in each cycle. After each 16 sensor cycles
it copies the registered pair into a held word and flips a toggle. The core
synchronizes the toggle and then captures the held word, which stays stable for
160 ns, far longer than the three core cycles of the synchronizer.
``sensor_alarm`` is the registered alarm on ``sensor_clk``.

The sensor's outputs reach the interface registers with about 8 ns of slack,
and its ``enable`` input has about 8.9 ns *(estimate, top timing run)*. Its
0.2 ns hold needs about 0.17 ns of hold buffering at FF on the ``enable`` path
*(estimate, clock tree run)*.


Reset of each domain
====================

Each domain can be reset alone, and no port accepts a transfer while the logic
behind it is in reset.

``rst_n`` resets all core registers, in the partitions through the top's
registered ``rst_n`` of each partition. Stream and metadata valids are low
throughout. When the reset ends the engine clears the table and only then
accepts register requests, so a request made during or just after the core
reset is performed on the cleared state. A request counts as in flight until
``reg_ack`` rises. A request whose ``reg_ack`` rises in the first 4 ``reg_clk``
cycles after ``rst_n`` falls was performed before the reset reached the engine,
and is not performed again. Every other request in flight is performed again
after the clear and acknowledged once.

``reg_rst_n`` resets only the front end. ``reg_ack`` is low. A request in
flight is finished by the engine from its copy and its acknowledge is not
reported. New requests wait for the refill rule above.

``sensor_rst_n`` resets only the sensor interface. ``sensor_alarm`` is low, and
the core keeps the last captured reading. The toggle has no reset and flips
only when a new word is held, so a reset makes no toggle edge and the core
captures only new readings. From power-up the toggle holds a random value
until the first held word.

The outcome of an access in and just after each reset is listed in the
interface description.


Timing
======

Cycle budget
------------

The budget uses the ``SDFHx1_ASAP7_75t_R`` scan flop from the RVT SS library
(0.63 V, 100 C) at 40 ps clock and data slew and a 2.9 fF load (about four gate
inputs and a short wire).

.. list-table:: Core cycle at SS
   :header-rows: 1
   :widths: 64 18 18

   * - Item
     - ps
     - Basis
   * - Period at 1.125 GHz
     - 888.8
     -
   * - Setup uncertainty
     - -27.0
     - limit
   * - ``SDFHx1`` clock to QN, 105.6 ps with 5% late derate
     - -110.9
     - Liberty
   * - ``SDFHx1`` setup (D, scan enable low)
     - -33.2
     - Liberty
   * - OCV on the divergent clock path, 5% of 120 ps on each side
     - -12.0
     - estimate
   * - Local skew after clock tree synthesis
     - -20.0
     - estimate
   * - **Left for logic and wire, derated**
     - **685.7**
     -
   * - Left for logic and wire at SS, before the 5% derate
     - 653.0
     -

653 ps is about 25 fanout-of-four delays of ``INVx1`` at SS (26 ps each). A
path that starts at an SRAM output has 218 ps of typical-only clock to output,
derated by 10% to 240 ps, and keeps about 530 ps for logic. The clock tree run
replaces the two estimated lines with the measured skew and divergent latency.

Wire delay
----------

A repeated route on M4 or M5 with a ``BUFx8`` every 100 um is estimated at
0.75 ps/um at SS, from 58 ps of buffer delay into 20 fF and 16 ps of wire delay
per segment. With the late derate this is 0.79 ps/um. A port buffer is taken
as 50 ps and a fanout tree to about 600 loads as four levels, 180 ps
*(estimates, first global placement and the flat timing run)*. Clock arrival
between a partition's port registers and the top's registers is allowed to
differ by 40 ps.

Top port budgets
----------------

The top's budgets are the requirements' and are locked. The table shows what
remains inside the top and the estimate against it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 32 24

   * - Ports
     - Budget
     - Path inside the top
     - Need and margin (estimate unless T1 is named)
   * - ``pcs_block``, ``pcs_valid``, ``pcs_slot``
     - input 355 ps
     - Port buffer and route to the partition pin, allowed 680 - 355 = 325 ps
     - 208 ps for partitions 1 and 3 (200 um), 55 ps for 0 and 2. T1 gives
       201 ps to partition 1, margin 84 ps after the 40 ps clock allowance
   * - ``stream*`` and ``meta*`` outputs
     - output 400 ps
     - Output register at the east edge to the port, allowed 462 ps
     - 185 ps, margin 277 ps
   * - ``stream*_ready``, ``meta*_ready``
     - input 400 ps
     - Port to the output skid and the metadata queue at the east edge,
       allowed 429 ps
     - 254 ps, margin 175 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - input 2.5 ns on ``reg_clk``
     - Route from the north edge to the front end, allowed 2.44 ns
     - 0.2 ns, margin 2.2 ns
   * - ``reg_ack``, ``reg_rdata``
     - output 2.5 ns on ``reg_clk``
     - Register to the north edge, allowed 2.47 ns
     - 0.31 ns, margin 2.2 ns
   * - ``sensor_alarm``
     - output 5 ns on ``sensor_clk``
     - Register beside the sensor to the north edge, allowed 4.97 ns
     - 0.31 ns, margin 4.7 ns
   * - All data ports in ``shift``
     - 4 ns in and out
     - Route to the partition scan pins, allowed 0.5 ns
     - 0.29 ns (300 um), margin 0.2 ns

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs loaded with 10 fF. In
``func`` the scan ports carry no budget: ``scan_out`` is defined only in
``shift`` (Interface description, Ports), so the ``func`` constraints cut its
setup check with a commented false path and keep its hold check against the
0 ps minimum. The top's timing run replaces the
estimates. Both ready inputs feed only registers within 30 um of the east edge,
and the merge sees only registered state derived from them, which is what keeps
stream 0 (merged in the west half) inside these budgets.

Partition port budgets
----------------------

A partition's budgets follow from the top's budgets and the floorplan
distances. For each group the table gives the estimated need on each side of
the partition pin and the top side measured in T1. The budget at the pin is
binding for both levels. It leaves both sides a margin, and the two sides plus
the 27 ps uncertainty never add up to more than the period. T1 was timed with
ideal clocks, so the 40 ps clock allowance is added to its arrivals for the
margin. All minimum delays are 0 ps.

.. list-table:: Partition budgets in ``func``
   :header-rows: 1
   :widths: 20 7 21 21 21 10

   * - Ports
     - Dir
     - Top side (estimate)
     - Top side (T1)
     - Partition side (estimate)
     - Budget
   * - ``pcs_block``, ``pcs_valid``, ``pcs_slot``
     - in
     - 355 + 50 + 200 um x 0.79 + 40 = 603 ps
     - 355 + 201 of port driver and route = 556 ps, margin 84 ps
     - Route 30 + setup 33 = 63 ps, margin 119 ps
     - 680 ps
   * - ``beat_*`` outputs
     - out
     - Route 40 um 32 + setup 33 + 40 = 105 ps, margin 295 ps
     - Not reported
     - Clock to output 111 + route 24 + buffer 50 = 185 ps, and 300 ps with
       the VLAN decode of 115 ps, margin 162 ps
     - 400 ps
   * - ``beat_ready``
     - in
     - Clock to output 111 + arbitration 120 + route 32 + 40 = 303 ps
     - 423 to 445 ps, margin 55 ps
     - Port 3 + buffer 20 + selects 54 + fanout to 530 selects 92 +
       multiplexer 40 + setup 31 = 240 ps, with the skid flops clocked 55 ps
       ahead of the mean, margin 26 ps after the clock tree
     - 540 ps
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``rst_n``
     - in
     - Clock to output 111 + route 60 um 47 + 40 = 198 ps with a bus stage
       beside each partition
     - ``cfg_addr`` 426 ps from one stage for all four partitions (294 ps of
       wire), margin 24 ps without the clock allowance
     - Buffer 50 + decode and fanout 250 + setup 33 = 333 ps, margin 79 ps
     - 450 ps
   * - ``cfg_ready``, ``cfg_rvalid``, ``cfg_rdata``
     - out
     - Route back to the one stage 294 + OR 30 + setup 33 + 40 = 397 ps,
       margin 3 ps
     - Not reported
     - Clock to output 111 + route 47 + buffer 50 = 208 ps, margin 254 ps
     - 400 ps

In the partition, ``beat_ready`` reaches the hold multiplexers of the skid
buffer's output entry (about 530 flops) and a few control flops. Its selects
take three gate levels ahead of the fanout tree, and its flops are clocked
early. Under a 600 ps budget it was the partition's worst path, 34 ps short
after the clock tree and 52 ps short at global route (run P7), while the top
side had 115 ps to spare, so the budget moved 60 ps to the partition. The
configuration bus leaves no room for the clock allowance. The top's clock tree
must keep the engine's bus register within 24 ps of the partitions' clock pins,
and the read path back to it within 3 ps of its estimate. Otherwise the bus
needs a register stage beside each partition.

Partition outputs come straight from registers, except ``beat_tags``,
``beat_outer_vid`` and ``beat_inner_vid``, which are decoded from registered
beat fields (Reader). The lanes go into registers with no logic in front. In
``shift`` all partition data ports, ``scan_in``, ``scan_out``, ``scan_en`` and
``test_mode`` included, have 4.5 ns in and out, which is the top's 4 ns plus up
to 0.3 ns of route from the north edge and leaves the partition 5.5 ns. The
budgets are checked flat by the timing run across both levels, which replaces
the estimates in the table.

Floorplan
=========

Partition size
--------------

The outline counts the SRAMs inside the 56% utilization (cells, taps and
macros over the core), and the cell count is measured. P3 synthesizes the
partition at 16 clients to the figures below. The planned 23,000 cells did not
hold, because the bank queues alone hold 7,480 flops and need wide
multiplexers. The locked limit of 46,000 cells admits 1.5 times as many, which
is 69,000 logic cells (cells other than buffers and ties), and the partition
stays 3% below it. The lane word copies and the hold multiplexers (Clock tree)
bring it to 68,245 logic cells and 15,900 flops, 1.1% below the limit. The
hold multiplexers are written with inverted storage and kept selects, because
the scan flops have only a QN output and a plain form took about 1,900 more
cells.

.. list-table:: Partition size at 16 clients
   :header-rows: 1
   :widths: 50 30 20

   * - Item
     - Value
     - Run
   * - Cells after synthesis
     - 74,333 (73,593 in P3)
     - P7
   * - Logic cells, without buffers and ties
     - 68,245 (67,098 in P3)
     - P7
   * - Flops
     - 15,900 (14,999 in P3)
     - P7
   * - Banks, 8.36 x 33.6 um
     - 8
     -
   * - Outline
     - 159.840 x 159.840 um, core 157.680 x 157.680 um (159.408 x 159.840 um
       in P3)
     - P7, P7b
   * - Utilization at the floorplan
     - 55.9%
     - P7, P7b

Fewer clients do not make the partition smaller. S1 synthesized 12 clients on
the RTL before the descriptor change to 79,222 cells, against about 76,000 at
16 clients on the same RTL, so ``CLIENTS`` stays 16. The floorplan script
sizes the partition as a square core at the utilization, rounded to the row and
site grid.

Top size
--------

In T1 the top's own logic synthesizes to about 18,900 cells with 7,336 flops,
against 17,000 cells planned. The locked limit of 34,000 cells admits 1.5
times as many, so the top stays far below it.

Die outline
-----------

Partitions 0 and 1 form the north row and partitions 2 and 3 the south row,
mirrored about the x axis so that the band edge of each partition faces the
band. A horizontal band across the middle holds the top's logic and macros, and
the sensor sits at the center of the die. The die must be 1.5 times as tall as
wide. Its width is two partitions, a 12 um channel between them and a 6.48 um
strip on the west and east edges, rounded up to the site grid:
2 x 159.840 + 12 + 2 x 6.48 = 344.640 um, which becomes 344.736 um. The height
is 1.5 times that to within 0.1%, chosen so that the sensor's M4 pins fall on
tracks. The band takes what remains after the two partition rows and a 4.32 um
strip on the north and south edges, 517.120 - 2 x 159.840 - 2 x 4.32 = 188.8 um.
These are the figures of the frozen RTL (run T6); T5 was 339.552 x 509.344 um
on the smaller partition of P3.
It must be at least 106 um tall, so that the 84 um upright table SRAMs leave
room above and below them and around the sensor, and the square partitions
leave it well above that floor.

The west and east strips hold rows for the buffers of the lanes that enter
partitions 0 and 2 straight from the west edge. With 2.16 um strips they had
no rows, the placer put those buffers in the band, and each lane ran back along
the die edge over the partition, where the first global route of the top
overflowed.

.. list-table:: Outline
   :header-rows: 1
   :widths: 34 46 20

   * - Item
     - Size
     - Run
   * - Partition
     - 159.840 x 159.840 um (55.9%)
     - P7, P7b
   * - Die
     - 344.736 x 517.120 um (height / width = 1.5000)
     - T6
   * - Band
     - 188.8 um
     - T6
   * - Channel between partitions
     - 12.000 um
     - T6
   * - Edge strips
     - 6.48 um west and east, 4.32 um north and south
     - T6
   * - Sensor, lower left corner
     - (162.368, 250.560) um, centered on the die
     - T6

Placement
---------

The lanes of partitions 0 and 2 enter straight from the west edge. The lanes of
partitions 1 and 3 cross the band from the west edge, north and south of the
sensor, and turn into the channels to reach the lane pins on the west edge of
their partition. These pins lie within 60 um of the band corner, so the
longest lane route is about 200 um *(estimate, pin placement)*.

Stream 0 has its merge, its lookup and its three table SRAMs in the west half
of the band and stream 1 in the east half. The SRAMs stand upright in groups of
three with their pins facing their lookup logic. The output registers, skid
buffers and metadata queues of both streams sit at the east edge, so
merged stream 0 and its metadata cross the center of the band. There they meet
the lane buses of partitions 1 and 3 next to the sensor's blocked area. The
74 um of band above and below the blocked area gives about 2,700 M4 and M6
tracks on each side against about 700 wires *(estimate, first global route)*.
This crossing is the main congestion risk and is judged first at global route.

The register port, clock, reset and scan pins are on the north edge at the
middle and run down the channel between partitions 0 and 1 to the register
block and the clock root beside the sensor. A 12 um channel has about 770
vertical tracks on M3, M5 and M7. At its busiest point, just above the band, it
carries about 245 north-edge wires and the 294 lanes of partition 1, about 70%
of the tracks *(estimate, first global route)*.

Inside a partition the banks carry their 210 signal pins on one edge on M4, and
each input needs hold buffers. The banks are therefore placed as four facing
pairs (one bank of each pair mirrored) sharing a channel with their queues. A pair is
about 27 um wide and 34 um tall. The pairs take the east part of the partition,
the lane logic the west part next to the lane pins, and the reader runs along
the band edge next to the beat pins.

Stage 5 registers each lane's word, row, bank and valid four times, one copy
for each pair, and the placer puts every copy next to its pair. A single
register drove about 40 queue inputs spread over all four pairs and missed
setup by 282 ps after global route (run P6). The copies carry a ``keep``
attribute, because synthesis otherwise merges registers with equal inputs.

The sensor has a 5 um halo with no cells and a routing blockage for signals on
M1 to M7 over the sensor and its halo. Only the sensor's nets enter, as short
straight stubs to its pins. It is fed from the top's M7 straps directly above
its M6 supply pins.

Clock tree
----------

The core clock root is a BUFx24 just south of the sensor's halo, at the die
centre, and the tree grows from it to the four partition clock pins and the
sinks of the top. ``reg_clk`` and ``sensor_clk`` have small trees of their
own, and the sensor's clock pin is balanced with the interface registers. Both
levels build the tree in LVT buffers and estimate its wires on M5.

The tree builder puts clock gates and hardened blocks on one tree and the
ungated flops on another. Three steps follow it at both levels:

- Each SRAM's clock pins are taken off the builder's macro tree and hung on a
  buffer of their own, fed from the input of the nearest ungated leaf buffer,
  so the SRAM is clocked with the flops that feed it.
- A clock gate whose flops arrive more than one 20 ps stage ahead of the mean
  of the ungated flops gets BUFx4 stages ahead of its clock pin.
- At the top, each partition pin gets BUFx4 stages by what its boundary
  paths ask: the smallest delay that gives the partition's outputs their hold
  margin and its inputs their setup, plus up to 30 ps, without taking the
  outputs' setup or the inputs' hold below zero; where both cannot be met, the
  middle. Aiming the middle of the view's insertion range at the mean of the
  top's ungated flops (run T4) left the beat registers early and took 11,740
  hold buffers at the boundary.

The constraints are then read again, so that the port budgets count from the
tree's mean arrival. A clock gate is clocked ahead of its own gated subtree,
so an enable that comes from a port has less time than a flop's data. The
partition's ``beat_ready`` and configuration inputs reached such enables, and
runs P5 and P6 found them about 50 ps short. Registers loaded under a port's
control (the calendar entries, the regions and the skid buffer's output entry)
therefore hold through a multiplexer on the flop's data instead. Clock gates
keep only enables that come from registers. The skid buffer's spare entry loads
whenever it is empty behind a full output entry, and it counts as filled only
when the ready is low, so its gate needs no ready.


Power
=====

The static IR limit of 2% per rail is shared between the levels, because their
drops add. The drop is judged at the typical corner (0.7 V).

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Part
     - Limit
     - At 0.7 V
     - Fed from
   * - Partition
     - 0.8%
     - 5.6 mV
     - Only the points where the top's M7 straps cross its M6 straps
   * - Top
     - 1.2%
     - 8.4 mV
     - Source points on its M7 straps at a 20 um pitch (the chip's M8)
   * - Sensor pins
     - 1.0%
     - 7.0 mV
     - The top's M7 straps directly above the sensor

Partitions route signals and supplies on M1 to M6 and bring VDD and VSS out as
M6 straps. The top uses M1 to M7, and its M7 straps cross all partitions and
the sensor at a pitch of at most 10 um. At least two VDD and two VSS straps
therefore cross the 20 um sensor.

The pitch follows from the drop along a partition's M6 strap between two
crossings *L* apart, which is *i r L*\ ²/8 for a current *i* per micron of
strap and a resistance *r* per micron. Over the banks the current density is 3
mW / 0.7 V / 281 um² = 15 uA/um². With one 0.288 um VDD strap every 5.4 um
(about 1.3 ohm/um), *i* is 83 uA/um. At *L* = 20 um the drop is 5.5 mV, the
whole partition share. At *L* = 10 um it is 1.4 mV (0.2%), which leaves 0.6%
for the via stacks and rails *(estimate, partition ir run)*. The partition's
sign-off run therefore places its sources only at the crossings. The drop along
its M6 is then counted at the partition level. The crossings are taken from both
levels' power grids for partition 0's place: 612 VDD and 576 VSS points on 17
and 16 M7 straps, 9.6 um apart. The east partitions see the same pattern
shifted by 6.048 um along x. CI checks that the list in the partition's sign-off
configuration still matches both grids.

The power figures use 3 mW per ``fakeregfile_128x64`` (24 mW per partition),
6 mW per ``fakeram_256x128`` (36 mW in the top) and 1.5 mW for the sensor, with
the logic power from the workload run. Each level's ir run gives its drop, and
the project's own script adds the two.


Libraries and layers
====================

Synthesis maps to the RVT library, and only timing repair may use SLVT cells,
which must stay at most 35% of each level's cells. Partitions use M1 to M6 for
signals and supplies, and the top uses M1 to M7. The ASAP7 technology LEF
has no antenna rules, so the flow runs no antenna repair.


Scan
====

All flops are scan flops. Each chain holds one clock domain and at most 1,000
flops, and none ends on a synchronizer's first stage, which can be metastable
in ``func`` and would then drive a scan output with no settling stage. The
partition chains come out to top ports directly, with no stitching across
levels. The flow swaps scan flops in before placement and stitches the chains
by location after it.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 14 9 23 22 12

   * - Level
     - Domain
     - Chains
     - Top ports
     - Flops a chain (P5, T4)
     - Capacity
   * - ``fxm_partition`` *p*
     - ``clk``
     - 16
     - ``scan_in/out[16p +: 16]``
     - 937 or 938 (14,999 in all)
     - 16,000
   * - ``sungari_fxm``
     - ``clk``
     - 10
     - ``scan_in/out[73:64]``
     - 721 or 722 (7,215 in all)
     - 10,000
   * - ``sungari_fxm``
     - ``reg_clk``
     - 1
     - ``scan_in/out[74]``
     - 91
     - 1,000
   * - ``sungari_fxm``
     - ``sensor_clk``
     - 1
     - ``scan_in/out[75]``
     - 30
     - 1,000

The lane word copies raise the partition to 15,900 flops, 993 or 994 a chain,
which leaves room for 100 more flops.

The stitch orders each domain's flops along a serpentine of 2.16 um bands
across the core and cuts it into the domain's chains, so each chain covers one
horizontal strip. Because ``SDFHx1`` has only an inverted output, each stage
inverts, and a chain of *L* flops returns its input after *L* shift clocks,
inverted when *L* is odd. The chain file ``reports/scan_chains.txt`` of each
level lists the flops in shift order, and the scan shift simulation checks
every chain against it. The partition sits at 94% of its capacity and the
top's ``clk`` chains at 72%.


Verification
============

The testbench checks each beat and lookup at the top's ports against the
reference model. Its runs are selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Traffic and checks
   * - ``workload``
     - Sustained traffic for the throughput and latency figures and the power
       activity
   * - ``spread``
     - Staggered even-spread calendar and aligned one-slot clients with all
       lanes valid, no block lost, then two clients of partition 0 on all
       four lanes of their cycles against regions of 8 and 4 rows
   * - ``frames``
     - Frames of 64, 128 and 1,536 bytes on one-slot and many-slot clients
   * - ``switch``
     - Calendar switches in mid traffic with slot 0 on each lane, kept, moved
       and removed clients
   * - ``backpressure``
     - Stream and metadata ready held low until regions fill, then clients 0
       to 3 of every partition queue 16 one-row packets each behind stalled
       streams, and each reader must pass from client to client in round
       robin once the streams open
   * - ``errors``
     - Bad sync header, bad block type, start inside a packet, missing
       terminate, each followed by good packets
   * - ``overload``
     - Sustained 65-byte frames on both groups of a pair
   * - ``table``
     - Table writes and clears during traffic
   * - ``resets``
     - Each reset alone in mid traffic, with an access in the first cycle after
       it
   * - ``sensor``
     - Sensor readings, alarm and the ``SENSOR`` register
   * - ``cases``
     - Directed cases from ``tests/cases``
   * - ``short``
     - Short packets that a fixed start bank would pile on one bank, and S, T1
       groups against nearly full regions

The workload run prints the goals, each against its limit.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Limit
   * - ``lane_blocks_per_cycle``
     - at least 4, per partition with all lanes valid while its pair partner
       runs at 206 Gb/s, minimum over the four
   * - ``stream_beats_per_cycle``
     - at least 1, per stream with one-beat packets
   * - ``lookups_per_cycle``
     - at least 1, per stream with one-beat packets
   * - ``lookup_latency_cycles``
     - at most 10, counted from the start beat on the stream plus the merge's
       3 cycles


RTL freeze
==========

The RTL of commit bab57a5 is frozen. Its outline is the one above: each
partition 159.840 x 159.840 um with a core of 157.680 x 157.680 um at 55.9%
utilization at the floorplan (runs P7 and P7b), and the die 344.736 x
517.120 um (run T6). A later change to the RTL needs a reason from a timing or
sign-off report, a review finding or a failing test, and a record in runs/
that names it, with the figures before and after. One change has been made
since: the top's output skid buffers take hold multiplexers under the stream
ready (run T6).
