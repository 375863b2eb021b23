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
