============================
P3: eight-bit row descriptor
============================

After P2 the partition had 69,107 logic cells at synthesis (76,365 with
buffers), within 2% of the ceiling of 69,000, and its reader's pick path was
781 ps in a wire-free estimate. The row descriptor held start, end, error,
byte count and start bank (12 bits) in 128 entries written by five ports.

The reader now derives the start flag and the start bank for each client. A
client's rows are read in order, every packet's last row carries end, and the
writer's bank pointer advances by the words actually written, so the reader
can follow both from the end flags and byte counts it reads. The descriptor
keeps end, error and byte count (8 bits). The pick was also taken off the
ready-count update, which now follows one cycle later.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (P2 RTL)
     - After (P3)
   * - Cells at synthesis
     - 76,365
     - 73,585
   * - Logic cells, buffers and ties aside
     - 69,107
     - 67,098
   * - Flops
     - 15,485
     - 14,999
   * - Pick path, wire-free estimate
     - 781 ps
     - 640 ps

P3 placed the new RTL on a die of 157.248 x 157.680 um at 55.9% utilization.
The placement report at SS with ideal clocks:

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 110.58
   Startpoint: cfg_addr[0] (input port clocked by clk)
   Endpoint: u_partition_config.calendar_entry[4]_reg

The placed partition has 72,755 cells in 11,137 um2, 17.5% of them SLVT. The
margin under the size ceiling is 3%, which leaves little room for later RTL
changes. The worst path starts at the configuration inputs, whose budget was
still 250 ps in this run.
