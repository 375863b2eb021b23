=====================
M1: top-level mutants
=====================

The first mutant run at the top caught 25 of the 30 drawn mutants, below the
85% bar, and 16 of 20 in control logic. The partition's run passed.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1148 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Each survivor got a test aimed at it, written from the interface description:

.. list-table::
   :header-rows: 1

   * - Survivor
     - New check
   * - REGION read-back address compare stuck at 1
     - Every partition reads back REGION, calendar entries of both copies,
       CAL_CTRL and both counters with exact values
   * - Round-robin priority update enabled in every cycle
     - Beats alternate strictly between the two partitions of a stream,
       also across stream stalls, while both hold beats
   * - Packet state of a client whose third lane ends a packet; bit 2 of lane
       0's bank on partition 3
     - All 16 clients of partition 3 with two adjacent slots, random lane
       validity and 1 to 20-byte frames
   * - Clock of one bank queue entry inverted
     - Sixteen aligned clients fill the bank queues to their bound, so the
       last word lands in the entry being written to the SRAM

The second run caught enough in both draws:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 830 s

Five control mutants still survive. The high half of ERROR_COUNT changes only
after 65,536 counted errors, which no run within the bench's time reaches. The
others (a lane's packet boundary stuck at 0, the head step's ``empty |
overflow`` inverted, a client's in-packet snapshot inverted, and the table
clear's hold release) have no aimed test yet.

Tests aimed at the last five
============================

The mutant report of the second run names the mutated line of each survivor.
Each one now has a test that checks, to the bit or the cycle, the behaviour at
the ports that the mutant changes:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What the ports show
     - New check (run)
   * - ``partition_config.v:116``, the increment of ERROR_COUNT's high half
       cleared on partition 2
     - ERROR_COUNT reads 65,536 too low once the low half has wrapped
     - Start blocks of one client on all four lanes of every partition for
       16,400 cycles end four packets a cycle, and ERROR_COUNT must equal the
       bench's count of about 65,620 (``errors``)
   * - ``client_pointers.v:248``, lane 1's packet boundary stuck at 0 on
       partition 2
     - A start on lane 0 followed by the same client's data on lane 1 loses
       the packet's first word
     - Client 4 of partition 2 takes slot pairs, so that a start or terminate
       and the client's next block share a cycle across every lane boundary
       (``frames``)
   * - ``head_step.v:51``, ``empty`` inverted in ``empty | overflow`` for
       client 15 of partition 1
     - A packet whose first row is open in a full region is dropped, and its
       beat never arrives
     - Every client of every partition gets one slot, a 4-row region and
       frames of 40, 100, 1, 64 and 0 bytes, with exact beats, DROP_COUNT and
       ERROR_COUNT (``spread``)
   * - ``client_pointers.v:242``, client 12's in-packet state inverted for
       lane 3 of partition 2
     - That client's data words on lane 3 are not written, and its idles there
       count as errors
     - The same one-slot clients run at 70% random lane validity, so every
       client meets every lane (``spread``)
   * - ``config_engine.v:255``, the table clear's hold released one cycle late
     - Start beats held by a TABLE_CLEAR leave one cycle late
     - With a start beat on both streams in every cycle, the beats on either
       side of a TABLE_CLEAR must be exactly 259 cycles apart (``table``)

The high half of ERROR_COUNT can be reached because the lanes count four
abnormal ends a cycle and the bench runs about 4,250 cycles a second, so the
16,384 cycles that wrap the low half take about 4 s. The counter has no preset,
and DROP_COUNT's high half, at two drops a cycle, would take twice as long and
is not reached.

The 259 cycles are the 256 row writes of the clear plus the three cycles in
which the start beats already past the merge read the table, as for a table
write in the specification (Top, Table clear and table writes). The documents
give the 256 cycles but not the edge at which held start beats are released,
so this figure comes from the unchanged design and should be added to the
interface description.

Run on main at f56b468 plus the bench change, with the same mutant draw:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 501 s
   PASS  coverage     3 of 3 items passed, 524 s
   PASS  mutants      2 of 2 items passed, 1631 s
           all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
           control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - With the aimed tests
   * - Mutants caught, all modules
     - 30 of 30
     - 30 of 30
   * - Mutants caught, control logic
     - 15 of 20
     - 20 of 20
   * - Line and branch coverage
     - 100%, 98.99%
     - 100%, 98.99%
   * - Bench cycles, all twelve runs
     - 127,102
     - 149,348
   * - Bench run time (``rtl_simulation_s``)
     - 33.9 s
     - 39.7 s

The coverage figures before come from a coverage run of the same bench as the
second run. The bench now runs 17.5% more cycles, most of them in the
ERROR_COUNT phase of ``errors``. Its 39.7 s were measured on a loaded machine
and stay just inside the bench's 40 s in ``designs/sungari_fxm.json``. The
gate-level simulation was not run with the new phases.

Survivors at the partition
==========================

The partition's mutant run mutates partition 0 (``u_partition0``) under the
top-level bench. With the bench of commit f37b212 it passed both bars and left
five survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 671 s
           all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
           control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Four of them sit in the client state loop and the lane replay of
``client_pointers``. Each changes the beats or ``ERROR_COUNT`` only when one
client has several blocks in one cycle, at a given word count or in a full
region, and no run showed any of them at the ports. Each now has a check at
the end of ``spread``:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What the ports show
     - New check (run)
   * - ``head_step.v:45``, ``leading >= 2`` stuck at 0 in the term for a
       row of seven words, client 14
     - When two or more data blocks lead a cycle against a row of seven words,
       the loop neither completes the row nor refuses the next. The
       truncated beat comes out with 24 bytes instead of 64, and the idle
       after it counts as an abnormal end
     - Client 14 keeps its region of 4 rows and takes slots 12 to 15, which
       arrive on lanes 0 to 3 of one cycle in ten. A start on lane 0 and
       eleven data blocks bring four data blocks against a row of seven
       words, and the ninth word is refused (``spread``)
   * - ``head_step.v:45``, bit 2 of ``leading`` stuck at 0 in
       ``leading >= 3``, client 6
     - Four data blocks against a row of six words do not complete it, and
       the packet's beats come out with wrong words and ends
     - Client 6 gets a region of 8 rows and slots 4 to 7, and four 128-byte
       frames start on lanes 0, 1, 2 and 3 in turn. Four data blocks then
       meet rows of seven, six, five and eight words (``spread``)
   * - ``head_step.v:51``, ``empty`` inverted in ``empty | overflow`` for
       lane 3
     - A word on lane 3 behind data blocks of the same client, into a row
       with room in a full region, is taken as a refused opening and not
       written
     - In client 14's packet, lane 3 writes word 6 of the first row while the
       region has three free rows (``spread``)
   * - ``client_pointers.v:250``, client 14's ``dropping`` not taken by
       lane 0
     - A block on lane 0 of a dropping client is handled as live, so an idle
       that ends the dropped packet counts in ``ERROR_COUNT``
     - Client 14's dropped packet ends with an idle on lane 0, and
       ``ERROR_COUNT`` must equal the bench's count (``spread``)

The fifth survivor, bit 29 of ``ERROR_COUNT`` stuck at 0
(``partition_config.v:115``), changes the count only after 2\ :sup:`29`
errors. At four abnormal ends a cycle, the most the lanes can count, that
takes 134,217,728 cycles, close to eight hours at the bench's 4,800 cycles a
second. The counter has no preset, so no run within the bench's 40 s can reach
it, and it stays a listed survivor.

The same mutant run on the new bench, with the same draw:

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        15 of 15 items passed, 189 s
   PASS  coverage     3 of 3 items passed, 194 s
   PASS  mutants      2 of 2 items passed, 642 s
           all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
           control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
           note: survivor 92 (control): rtl/partition/partition_config.v:115:
           u_partition_config.error_count[29] stuck at 0 (Yosys's $dff, pin Q, bit 29 of 32)

``spread`` fails on each of the four mutants, as the mutant logs show:

.. code-block:: text

   26   ERROR [cycle 13488] stream 0 group 0 client 14 beat mismatch
        ERROR [cycle 13793] partition 0 ERROR_COUNT 17, bench counted 16
   30   ERROR [cycle 13546] stream 0 group 0 client 6 beat mismatch
        BENCH FAIL (6 errors)
   97   ERROR [cycle 13478] stream 0 group 0 client 14 beat mismatch
          word 6 seen 7a9113171a293983 expected 7fdae001d554f99e
   101  ERROR [cycle 13793] partition 0 ERROR_COUNT 17, bench counted 16

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - With the new checks
   * - Partition mutants caught, all modules
     - 28 of 30
     - 30 of 30
   * - Partition mutants caught, control logic
     - 17 of 20
     - 19 of 20
   * - Cycles of ``spread``
     - 13,562
     - 14,097
   * - Bench cycles, all twelve runs
     - 149,348
     - 149,883
   * - Run time of ``spread``
     - 2.66 s
     - 2.81 s

The check adds 535 cycles, six calendar writes and one ``REGION`` write among
them. The whole bench took 30.4 s under ``make -f tb/bench.mk bench`` and
31.3 s in the sign-off run (``rtl_simulation_s``), both on a loaded machine.
Coverage was run only with the new checks, at 100% of lines and 99.48% of
branches. The partition's run was made at commit 37e3b76, and the bench
commit after it changes only a comment.

The top's run at commit 2208bf4 still catches every drawn mutant:

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        17 of 17 items passed, 238 s
   PASS  coverage     3 of 3 items passed, 252 s
           lines: 100 % (at least 90), 896 of 896 covered
           branches: 98.973 % (at least 90), 289 of 292 covered
   PASS  mutants      2 of 2 items passed, 855 s
           all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
           control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Its bench took 27.7 s (``rtl_simulation_s``). The gate-level simulation was
not run at either level.

The reader's round robin
========================

A fault outside the draw passed every run at commit de1db3d: in
``beat_reader.v`` line 145, the condition of the round-robin pointer's update
inverted (``if (!(|request))``). The pointer then loads only when no client
requests, which leaves it empty, so the reader always serves the lowest
client with a ready row. Every client's beats still arrive complete and in
order, and the runs checked the order of each client's beats but not the
order between clients, so none showed it. By the same reasoning the fault shows at any client count.
The bench builds the design's 16.

``backpressure`` now ends with a phase aimed at it. Clients 0 to 3 of every
partition get regions of 24 rows and queue 16 one-row packets each while both
streams are stalled. Once the streams open, each beat of a partition from the
ninth on must belong to the first client after the previous beat's client
that still has beats owed. The beats of one partition keep their order
through the merge, so the beats owed when one arrives are the ready rows at
its pick. At most eight beats are picked during the stall: the reader's
address and data stages, its skid buffer, the boundary register, the merge
register and the output skid buffer.

With the fault applied to a copy of the tree at commit 1f6b2c9, the run fails
at the first checked pick of three partitions:

.. code-block:: text

   ERROR [cycle 9468] group 2 served client 0 after client 0, expected client 1 (beats waiting: client 0 13 client 1 14 client 2 14 client 3 15)
   ERROR [cycle 9468] group 3 served client 0 after client 0, expected client 1 (beats waiting: client 0 13 client 1 14 client 2 14 client 3 15)
   ERROR [cycle 9469] group 0 served client 0 after client 0, expected client 1 (beats waiting: client 0 12 client 1 14 client 2 15 client 3 15)
   BENCH FAIL (157 errors)

The unchanged RTL passes with 224 picks checked. The check also passes when
it starts at the eighth beat instead of the ninth.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - With the check
   * - Cycles of ``backpressure``
     - 8,303
     - 10,009
   * - Reader picks checked for order
     - 0
     - 224
   * - ``make -f tb/bench.mk bench``, all twelve runs
     - 28.5 s
     - 30.0 s

Both bench times were measured on the present build machine with nothing else
running. CI's run from a clean clone of commit 1f6b2c9 passed the bench,
coverage and mutants at both levels with the new phase, and the mutant
figures are unchanged:

.. code-block:: text

   fxm_partition  PASS  bench     15 of 15 items passed, 61 s   (rtl_simulation_s 25.0)
                  PASS  coverage   3 of 3 items passed, 62 s
                  PASS  mutants    2 of 2 items passed, 244 s   (all 100 %, control 95 %)
   sungari_fxm    PASS  bench     17 of 17 items passed, 69 s   (rtl_simulation_s 31.6)
                  PASS  coverage   3 of 3 items passed, 86 s
                  PASS  mutants    2 of 2 items passed, 401 s   (all 100 %, control 100 %)

The partition's only survivor is still bit 29 of ``ERROR_COUNT``. The
sign-off mutant runs draw their mutants by seed, and their default draw does
not hold this fault, so no ``signoff`` mutant run has judged it. The
gate-level simulation was not run with the new phase.
