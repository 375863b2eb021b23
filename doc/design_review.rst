=========================
Sungari-FXM design review
=========================

The plan of Sungari-FXM was worked through with concrete failing cases before
design work began (R1 to R10), and three more faults were found later by
reading it (L1 to L3). Each row gives the failing case, its severity, the fix
now in the specification or the reason for none, and the run that covers it.
Bench runs are named by their ``+test`` argument, and all twelve pass on the
current RTL (``workload``, ``spread``, ``frames``, ``switch``,
``backpressure``, ``errors``, ``overload``, ``table``, ``resets``, ``sensor``,
``cases`` and ``short``). Flow runs are named as in the run records: P3 and
P4 are the partition placement runs on the current RTL, S1 the synthesis at
``CLIENTS`` = 12, and T1 and T2 the top placement runs.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Eight 25G clients on an even-spread calendar with staggered starts aim
       every word of two cycles at one bank. A four-word bank queue takes 8
       words against 2 writes and loses about 3 in 8 for the whole packet.
     - serious
     - ``QUEUE_DEPTH`` = 3 x ceil(``CLIENTS``/4) + 1 (13 at 16 clients), with a
       proven bound, ``READY_DELAY`` set from it, and the flops counted in size
       and scan.
     - Bound in the specification (Bank write buffering), ``spread`` and
       ``lane_blocks_per_cycle`` from ``workload``, both passing. The bound
       itself is argued, not checked formally.
   * - R2
     - A 64-byte frame on a one-slot client (S, 8 data, T0) fills its row at
       the eighth word. The row leaves without end, and the T0 finds no row to
       mark.
     - serious
     - A row with eight words stays pending until the client's next block,
       and T0 then completes it with end and 64 bytes.
     - ``frames`` and the one-beat packets in ``workload``, both passing
   * - R3
     - A switch cycle carries slots 38, 39, 0 and 1 on lanes 0 to 3. With one
       copy per cycle, slots 38 and 39 of the old round go through the new
       calendar and 16 bytes reach the wrong client without error.
     - serious
     - The copy is chosen per lane, and lanes from the first valid slot-0
       lane onward use the next copy.
     - ``switch``, passing
   * - R4
     - Sixteen 12.5G clients with 8 rows each and stream ready low for 400
       cycles. A pointer wraps onto its oldest unread row, which later leaves
       with new bytes under its old descriptor.
     - serious
     - Region-full test precomputed in stage 3. The rest of the packet is
       dropped, the open row ends with error, and ``DROP_COUNT`` counts it.
       The margin is four rows (L2).
     - ``backpressure`` and ``short``, passing
   * - R5
     - S, five data blocks, a terminate with a bad sync header, then S. The
       abandoned row is later released with a stale descriptor and all
       later beats of the client are one row late.
     - serious
     - A start, idle, ordered-set or error block inside a packet, and the loss
       of the client's slots at a switch, close the open row with end and
       error and count in ``ERROR_COUNT``.
     - ``errors``, ``switch`` and ``cases``, passing
   * - R6
     - About 6,300 ``clk`` flops in the top against 6 chains of 1,000, and up
       to 12,600 in a partition against 8 chains.
     - serious
     - 16 chains per partition and 12 in the top (10 ``clk``, 1 ``reg_clk``,
       1 ``sensor_clk``), each of one domain and at most 1,000 flops. P3
       counts 14,999 partition flops (about 940 a chain) and T1 7,336 top
       flops.
     - Flop counts of P3 and T1. Not yet covered: the chains are not
       stitched, and no shift simulation has run.
   * - R7
     - Sustained 65-byte frames on both groups of a pair take 85 byte times
       each and need 1.046 beats per cycle on one stream. The two
       partitions' 256 rows fill in about 5 us.
     - moderate
     - The specification states the 65 to 68-byte condition at line rate.
       Losses are counted packets, and the workload mix stays outside the
       band.
     - ``overload``
   * - R8
     - A 92 x 97 um partition at 56% leaves no room for logic after the banks
       and scan flops, and banks in rows of four face their pins against a
       neighbour's back.
     - moderate
     - Outline derived with the SRAMs inside the 56%, banks placed as facing
       pairs. P3 gives 159.408 x 159.840 um at 55.8%.
     - P3 floorplan and placement. Not yet covered: a routed partition.
   * - R9
     - The locked cell limits are twice the cell estimates of each level, so
       the size check accepts a partition far above its planned size.
     - moderate
     - Not changed. The locked value is a ceiling, because synthesis settings
       alone move the count by half. The planned 23,000 and 17,000 cells are
       replaced by the measured counts, 73,593 cells (67,098 logic cells) per
       partition and about 18,900 cells in the top, and the partition stays 3%
       below its ceiling of 69,000 logic cells.
     - P3, T1, and S1 for the choice of 16 clients
   * - R10
     - The partition's run feeds its M6 straps over their whole length, while
       the top draws the partition's current at the M7 vias. The M6 drop
       between crossings 20 um apart (about 0.6%) is seen by neither level.
     - moderate
     - M7 straps at most 10 um apart over the partitions, and the partition's
       run fed only at the M7-over-M6 crossings.
     - Not yet covered: neither level's ir run has been made, so the sum of
       both drops is open.
   * - L1
     - Each packet restarts at the client's fixed bank. A 65-byte frame puts
       its first and ninth words on that bank, and the next frame's first word
       follows three blocks later, so aligned clients put 14 words on one bank
       in 5 cycles against 13 entries. S, T1 repeated puts two words a cycle
       on one bank, which overflows any depth.
     - serious
     - Running bank pointer per client. The reader derives each row's start
       bank from its own pointer per client and rotates the row back by it.
     - ``short`` and ``spread``, passing
   * - L2
     - The stage-3 free-row test does not count the rows opened by the group
       in stage 4. With a two-row margin, two successive groups of S, T1, S,
       T1 open four rows against two free ones and overwrite two unread rows.
     - serious
     - Four free rows are needed to open a row, and a region needs at least
       four rows. With a stalled reader a region of *R* rows carries packets
       of at most *R* - 3 rows.
     - ``short``, passing
   * - L3
     - ``reg_rst_n`` is pulsed while the engine performs a table write. The
       front end accepts the next request, and the acknowledge of the old
       write, still in its synchronizer, completes the new one, which is never
       performed.
     - serious
     - The engine copies address and data on accept and exports busy. After
       ``reg_rst_n`` the front end accepts nothing until its synchronizers
       have refilled and show busy and acknowledge low.
     - ``resets``, passing


Not yet covered
===============

The following remain open on the current RTL and runs.

* Timing is known only from placement with ideal clocks. No clock tree, route
  or flat timing run across both levels has been made, so the partition port
  budgets rest on the top side measured in T1 and on estimates for the
  partition side.
* The configuration bus reaches the partitions 426 ps after the clock against
  a 450 ps budget, which does not cover the 40 ps clock allowance
  (specification, Partition port budgets).
* The partition has not yet been placed against the ``beat_ready`` and
  configuration input budgets of the specification.
* Scan chains are not stitched and have not been shifted in simulation (R6).
* Neither level's ir run has been made (R10).
* The ``switch`` run writes ``CAL_CTRL`` well before slot 0 and leaves the
  calendar alone after the switch. A ``CAL_CTRL`` write in the switch cycle and
  a calendar write during the presence check are not driven by any run.
* The partition is not routed (R8).
