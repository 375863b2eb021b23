================================================
P5, T3 and T4: scan stitch and the clock trees
================================================

P5 is the partition's first pass beyond placement, from the RTL of commit
3bbba3f. Its placement (flow of commit 97b1e95) stitches the scan chains by
location after global placement and buffers every port. Its clock tree comes
from the flow of commit 5c50d95 and its global route from that of commit
b286982. T3 is the top's first clock tree, built on partition views from
placement and then from P5's clock tree, and T4 the top's tree from the flow
of commit 8a8e1ab. The stages after placement were started by hand in the
order of the Makefile's recipes, so the stamps of those stages do not match
these databases, and the next ``make`` rebuilds them.

Placement with the chains
=========================

The stitch cut the partition's 14,999 flops into 16 chains of 937 or 938 and
the top's 7,336 into ten ``clk`` chains of 721 or 722, one ``reg_clk`` chain
of 91 and one ``sensor_clk`` chain of 30. The placed partition is close to P4:

.. code-block:: text

   tns max -2.57
   wns max -1.21
   Startpoint: cfg_addr[0] (input port clocked by clk)
   Endpoint: u_partition_config.calendar_entry[4]_reg
   cells 72775 area 11111.0 um2
   SLVT 12775 17.6%
   place: checks passed

.. image:: P5_place.png
   :width: 400
   :alt: The partition placed, with the eight banks in two rows of facing pairs

The scan shift simulation then found that every scan output of the written
netlist had a second driver. Synthesis drives each ``scan_out`` bit from a tie
cell through a buffer, and the stitch moved the port to the chain's last flop
but left the buffer on the old net, which still carries the port's name. The
shifted bits were right wherever they were 0 and unknown wherever they were 1.
With those 28 buffers removed by hand the same netlists passed every chain at
both levels. The stitch now removes the tie cell and buffer that drove each
scan output, and the ECO stage removes any cell that drives nothing. The
partition placed by the stitch of commit 057038e (built by the CI run of
commit 67804e4) passes the shift simulation, and the check fails, as it must,
on a copy with one flop taken out of chain 5:

.. code-block:: text

   SCAN SHIFT PASS: 16 of 16 chains shift correctly, longest 938, 1194 cycles
   PASS scan-shift fxm_partition: 16 of 16 chains shift correctly (177.0 s)
   scan-shift-fault: the check failed the faulty netlist on chain 5 alone, as it must

The top's chains have been shifted only on the hand-edited netlist, since no
top placement with the new stitch exists yet.

The partition's clock tree
==========================

The tree builder put the 330 clock gates on one tree with the macros and the
4,821 ungated flops on another, and inserted 24 delay buffers ahead of the
flops to balance the two. The ungated flops arrive at 361 ps on average at SS.
A clock gate sits ahead of its own gated subtree, so its enable has less time
than a flop's data. Timing repair after the tree ended here:

.. code-block:: text

   corner ss: setup -68.5 ps at u_beat_reader.u_skid_buffer.u_spare_gate.u_icg/ENA
              hold  -56.4 ps at bank[3].u_bank_memory.write_enable_reg/SI
   corner ff: setup +70.7 ps, hold -82.5 ps at bank[6].u_bank_memory.u_sram/wdata_in[4]
   tns max -6700.13
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 593 hold buffers.

The 198 setup misses are nearly all clock gate enables fed from ports: the
skid buffer's two gates from ``beat_ready`` (budget 600 ps, gate clocked 190 ps
ahead of the mean) and the calendar and region gates from the configuration
write decode (budget 450 ps). The first needs a smaller ``beat_ready`` budget
or a skid buffer whose gates do not see the ready, and the second a register
stage on the configuration bus inside the partition. Both are RTL or budget
changes, so they wait for the next partition run.

The SRAM clock pins were first hung on the nearest ungated leaf buffer. Two
SRAMs shared one BUFx8 leaf, which then took 80 ps, and their clock arrived at
507 ps against 338 ps at the flops that feed them. The flow now gives each
SRAM a buffer of its own beside the leaf, fed from the leaf's input, and
delays clock gates whose flops arrive more than 20 ps ahead of the ungated
mean. A trial of both on P5's placement (C2) delayed 11 gates by 11 buffers
and left the setup misses within 10 ps of C1's before repair, which confirms
that the enables, not the gated flops, are early.

Global route
============

Global routing of P5 ended with no overflow after its extra iterations
(10 min 47 s), at 54% of M2 and 64% of M3. Timing on the routed estimate was
worse than after the tree:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 935871 um
   corner ss: setup -276.6 ps at bank[4].u_bank_memory.write_data[50]_reg/D
              hold -218.8 ps at bank[3].u_bank_queue.entry[4].word[59]_reg/SI
   after setup repair: wns -114.97, 108 endpoints

Hold repair under incremental global routing then ran for more than half an
hour without finishing its first pass, and the run was stopped. Hold repair
now waits for the extracted route in the ECO stage.

The top's clock tree (T3)
=========================

The first top tree, on partition views from placement, put the 17 top clock
gates and the four partition pins on the macro tree and balanced the register
tree to the partition's insertion delay in those views, which had no clock tree
inside. Flops behind the gates arrived up to 23.7 ns late and the run was
stopped. On views from P5's clock tree, written with the platform's clock wire
estimate of 51 ohm/um, setup repair ended at -149.3 ps, and hold repair met
5,285 endpoints, up to 151.5 ps short, and stopped on its buffer limit
(RSZ-0060). With the gate delays added, the top's 1,016 ungated flops averaged
863 ps, and hold at the boundary registers behind the partitions' beats was
181.7 ps short. On views from P5's global route they averaged 887 ps and hold
was 225.1 ps short:

.. code-block:: text

   cts: 1016 ungated flops at 887.2 ps on average, 12 clock gates delayed by 27 buffers
   0 | 0 | 0 | 0 | +0.0% | -225.110 | -408569.062 | u_merge1.north_beat[10]_reg/D

The partition's view gives an insertion delay from 288 to 507 ps at SS, and
the tree builder balances the pin by the top of that range, so the top's
flops capture well after the partition's average flop launches. The flow now
adds buffers ahead of each partition clock pin until the middle of the range
meets the top's ungated mean (T4). Views are written from the routed estimate
or the extracted route, and hold stays open until T4 has been routed.

The top with aligned partitions (T4)
====================================

T4 placed the top on partition views from P5's clock tree and built its tree
on views from P5's global route, with the partition pins delayed:

.. code-block:: text

   cts: 1016 ungated flops at 887.2 ps on average, 12 clock gates delayed by 27 buffers
   cts: u_partition0/clk 172.8 ps ahead of the mean with insertion 288.4 to 506.9 ps, 8 buffers added
   cts: u_partition3/clk 126.1 ps ahead of the mean with insertion 288.4 to 506.9 ps, 6 buffers added
   final | 94 | 11740 | 0 | +0.8% | 6.294 | 0.000 | u_lookup0.stored_count[0]_reg/D
   [INFO RSZ-0032] Inserted 11740 hold buffers.

Hold now closed, but only with 11,740 buffers, most of them on the beats
between the partitions and the boundary registers. The middle of the view's
insertion range is not where the partition's beat registers are clocked, and
the next run should aim the pin delay at the boundary paths' hold and setup
slack instead. Before hold repair the setup misses were 31 endpoints
(-253 ps in all) apart from the reset input, whose bound then still counted
the tree's latency (-220.5 ps). After hold repair the total was -29.3 ns, the
worst -157.5 ps at ``u_lookup1.stored_word[2][2]_reg``. The SDC now refers the
reset inputs to the ideal clock edge.

Global routing of T4 had not removed its overflow after 25 of 50 extra
iterations and 40 minutes, and was stopped. The placement picture shows where
the demand comes from: the lanes of partitions 1 and 3 enter at the west edge
and reach their pins only through the 12 um channel between the partition
columns or across the band, since the partitions take M1 to M6.

.. image:: T3_place.png
   :width: 360
   :alt: The top placed: partitions in the four corners, the band with the
         table memories and the sensor, and the lane buffers in the channel

The partition's detailed route
==============================

P5's first detailed route, on the global route above, had passed 80% of its
first pass after 56 minutes, with 40,554 markers, when it was stopped to make
room for a run capped at three passes. That run kept the same pace (60% after
34 minutes, 28,903 markers) and was stopped inside its first pass at the end
of the session, so no routed database exists yet:

.. code-block:: text

   Completing 30% with 14839 violations.
   elapsed time = 00:11:53, memory = 19155.76 (MB).
   Completing 80% with 40554 violations.
   elapsed time = 00:56:09, memory = 25974.27 (MB).

.. list-table::
   :header-rows: 1

   * - Figure
     - P4 / T2 (placed, ideal clocks)
     - P5 after the tree
     - P5 at global route, after setup repair
   * - Partition setup WNS at SS
     - 0 (worst +3.2 ps)
     - -68.5 ps
     - -115.0 ps
   * - Partition hold WNS (SS, FF)
     - not run
     - -56.4, -82.5 ps
     - -218.8 ps at SS before repair
