=====================================================================
P9-F and T10-F: the top routed clean, the partition's ECO stage again
=====================================================================

The build machine of P9 and T10 was kept, with its build folder, so this
record continues from P9's detailed route and T10's global route at commit
fb324a5. That commit differs from the records' commit ebb61d0 only in the
ECO stage, whose route now takes its thread count from ``ECO_THREADS`` (six
by default). Databases, logs and reports stay in the build folder; the
pictures and excerpts are copied here.

The runs were started in this order:

- ``make route-sungari_fxm`` and the top's extraction, on eight threads, the
  top's route setting;
- beside it, the partition's ECO stage by make with
  ``ECO_STOP_BEFORE_ROUTE=1``, so that its repair ran while the top routed
  and its route could wait until the top's route had freed the memory;
- the partition's ECO route started from that saved database
  (``ECO_RESUME=1``, no pin named, ``ECO_THREADS=12``), and again after a
  router stop with the named pin, by the commands of the Makefile's ECO rule
  typed out in a shell script, since the rule itself has no start without a
  named pin.

T10: the top's detailed route
=============================

The top's detailed route ended without a marker in seven passes and 35
minutes, at a peak of 16.1 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12524.
   [INFO DRT-0267] cpu time = 01:33:33, elapsed time = 00:12:45, memory = 13120.96 (MB), peak = 15270.79 (MB)
   [INFO DRT-0199]   Number of violations = 1101.
   [INFO DRT-0199]   Number of violations = 566.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:13:33, elapsed time = 00:35:31, memory = 13246.39 (MB), peak = 16149.79 (MB)
   Total wire length = 914698 um.
   detail_route: 0 router markers

T8's route had left nine markers at the sensor's west edge; this one, on the
grid and abstract of commit 551c4e1 and without rows in the channels, has
none.

.. image:: T10_route.png
   :width: 300
   :alt: The routed top: signal wires by layer in the band between the
         partitions and in the channel between the two northern partitions,
         the sensor's halo empty in the band's middle

The picture was drawn from ``6_route.def`` by scripts/route_image.py with the
partition's abstract of its tree stage; the two southern partitions show as
one outline there, and the channel between them carries only a short stub of
M5 at its mouth.

P9-F: the partition's ECO stage
===============================

The repair on P9's extraction ran as in P9's record, and since flavour swaps
keep their wires (commit 578104c) it left 3,300 nets to route again:

.. code-block:: text

   [INFO RSZ-0051] Resized 805 instances: 138 up, 0 up match, 0 down, 667 VT
   [INFO RSZ-0049] Cloned 32 instances.
       final |       0 |     805 |        0 |     32 |    11 |    +0.1% |   -1.667 |   -14734.0 |      -10.5 |     12 | u_beat_reader.u_skid_buffer.held.main_inverse\[268\]_reg/D
   [INFO RSZ-0046] Found 2714 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -45.975 | -12633.949 | bank[0].u_bank_memory.write_data[30]_reg/SI
       final |       0 |    1648 |            0 |    +0.8% | -10.608 | -673.393 | u_partition_front.decoders[0].decoder.block[20]_reg/D
   eco: 1801 new or resized cells padded by one site on each side
   eco: 631 flavour swaps keep their wires, 3300 changed nets to route again

The route, on twelve threads and alone on the machine:

.. list-table::
   :header-rows: 1

   * - Pass
     - P9's ECO route (4,722 nets, six threads)
     - This start (3,300 nets, twelve threads)
     - Its start after the stop
   * - 1 (first)
     - 18,089 (41 min)
     - 12,052 (19 min)
     - 12,081 (19 min)
   * - 2
     - 3,343 (41 min)
     - 2,471 (19 min)
     - 2,490 (21 min)
   * - 3
     - stopped (DRT-1231)
     - stopped (DRT-1231)
     - 2,150 (15 min)

The fewer nets cut the first pass's markers by a third. The router stopped in
the third pass on the same pin as in P9, at the same point:

.. code-block:: text

   [ERROR DRT-1231] Pin bank\[2\].u_bank_queue.entry\[1\].word\[0\]_reg/D does not have access point
   eco: moved bank\[2\].u_bank_queue.entry\[1\].word\[0\]_reg to 88722 21600
   eco: 1 cells named by the router moved, 5 nets on them to route again

The flop stands at the west end of its row, 0.43 um from the row's edge
tap cell beside bank 2's memory, between two buffers of the placement stage
and an AO221 below; no cell of the ECO's repair touches it. Why its pin loses
its access point only in the ECO route's third pass was not found. A start
after a stop routes the changed nets from the beginning again, since the
saved database does not hold the stopped route's wires, so each stop costs
about 45 minutes (the first start ran 46 minutes).

The route then ended clean in three more passes (102, 13, 0), 1 hour 12
minutes after its second start, at a peak of 35.9 GB. Both starts together
took 2 hours 5 minutes, and the repair before them 6 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 102.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:04:24, elapsed time = 01:12:42, memory = 31379.33 (MB), peak = 35879.63 (MB)
   eco: 165 cells renamed apart from their nets
   eco: wrote build/fxm_partition/7_final.odb
   eco: 0 router markers

``make handoff-fxm_partition`` then wrote the outputs and views in five
minutes.

.. image:: P9F_final.png
   :width: 320
   :alt: The partition's final database, signal wires by layer over the
         eight banks; it looks as P9's route does

P9-F: the partition's sign-off
==============================

``signoff run signoff/fxm_partition.toml -j 6 --record`` on P9-F's outputs
took 25 minutes and ended OPEN, with slack and electrical the only checks
that fail, both on the pending list:

.. code-block:: text

   OPEN  slack        30 of 36 items passed, 412 s
           fail setup/func/SS: -0.082424 ns (at least 0), cfg_wdata[0] to u_partition_front.slots.entries[34].inverse_a[0]_reg/D; 715 of 32639 endpoints miss, by 20.25 ns in all
           fail hold/func/TT: -0.001137 ns (at least 0), pcs_block[20] to u_partition_front.decoders[0].decoder.block[20]_reg/D; 3 of 32639 endpoints miss
           fail hold/func/FF: -0.009636 ns (at least 0), pcs_block[20] to u_partition_front.decoders[0].decoder.block[20]_reg/D; 146 of 32639 endpoints miss
           fail hold/shift/SS: -0.033404 ns (at least 0), scan_in[15] to u_beat_reader.u_skid_buffer.held.main_inverse[444]_reg/SI; 6 of 32655 endpoints miss
           fail hold/shift/FF: -0.024134 ns (at least 0), scan_in[15] to u_beat_reader.u_skid_buffer.held.main_inverse[444]_reg/SI; 151 of 32655 endpoints miss
   OPEN  electrical   7 of 13 items passed, 409 s
           fail slew/func/SS: 196 pins over; worst desc_bytes[28]_reg/D 0.6234 ns (at most 0.32), bank[2].u_bank_queue.lane_word[152]_reg/D 0.5625 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 1302 s
   PASS  drc          3 of 3 items passed, 1328 s
   PASS  lvs          7 of 7 items passed, 314 s
   SIGNOFF OPEN fxm_partition (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Against P7c-F, hold improved (func FF -25.5 to -9.6 ps, from 188 to 146
endpoints), setup and slew did not (-80.7 to -82.4 ps, 510 to 715
endpoints; 99 to 196 pins over the slew limit, worst 0.387 to 0.623 ns). IR
drop is unchanged at 0.733% on VDD and 0.759% on VSS (limit 0.8%); the final
cell area is 12,894 um2, 82,932 placed instances with 68,245 logic cells, and
777 mm of wire.

The worst setup path is the one of P7c-F: ``cfg_wdata[0]`` arrives 450 ps
after the reference register's clock (0.416 ns at SS), the capturing slot
entry's clock is 76 ps earlier than that, and the 390 ps through a hold
buffer, the input buffer, a NAND2, the ECO's clone (BUFx4, fanout 11, 114 ps)
and a BUFx5 of fanout 22 leave -82 ps. The ECO's repair timed these paths as
met on the route's extraction, before its 3,300 nets were routed again. The
worst slew is an OR4x1 whose only load, ``desc_bytes[28]_reg/D``, hangs on
39.8 fF of wire. Both call for a repair on the final extraction, which the
stage provides as a second round (``ECO_INPUT=7_final``); see below.
``make scan-shift-fxm_partition`` passed on P9-F's netlist: 16 of 16 chains
shift correctly, the longest 994 flops.

A second ECO round on P9-F (``ECO_INPUT=7_final`` with
``ECO_STOP_BEFORE_ROUTE=1``, in a build folder of its own that links P9-F's
database and extraction) read the same worst setup path as the sign-off and
stopped in its setup repair, as P7c's second round had:

.. code-block:: text

   [INFO RSZ-0034] Found 32 slew violations.
   [INFO RSZ-0094] Found 746 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -83.523 |   -15080.1 |   -21034.0 |    746 | u_partition_front.slots.entries\[34\].inverse_a\[0\]_reg/D
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'clone11679/Y' and net 'net11613' at grid (81225, 149055): found route to 1 pins, expected 25

The net is driven by a clone of the first round, as P7c's was loaded by one.
Either the first round does without clones (``repair_timing
-skip_gate_cloning``), or the second round times changed nets on placement
estimates instead of the incremental global route; neither has run.

T10-F: the top's ECO stage
==========================

``make eco-sungari_fxm`` ran on P9-F's views once they were written. Its
repair on T10's extraction:

.. code-block:: text

   [INFO RSZ-0034] Found 46 slew violations.
   [INFO RSZ-0038] Inserted 36 buffers in 46 nets.
   [INFO RSZ-0094] Found 215 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -24.758 |     -128.7 |    -1620.1 |    215 | u_lookup1.stored_word\[5\]\[5\]_reg/D
       final |       0 |      74 |        0 |      1 |     1 |    +0.0% |    0.032 |        0.0 |        0.0 |      0 | u_merge1.u_output.held.main_inverse\[357\]_reg/D
   [INFO RSZ-0046] Found 1875 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -43.427 | -14358.797 | u_merge1.u_output.held.main_inverse[468]_reg/SI
       final |       4 |       1 |            0 |    +0.3% | -39.069 | -714.800 | u_merge1.u_output.held.main_inverse[337]_reg/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 4516 new or resized cells padded by one site on each side
   eco: 69 flavour swaps keep their wires, 8383 changed nets to route again

The hold repair's table and message name one buffer, yet 4,516 new or
resized cells were padded; in the same repair run earlier on the tree
stage's views (below), the database held 4,815 new cells named ``hold``
against the routed one. The legalization moved cells up to 58.3 um, and the
incremental global route that follows took about ten minutes, where T8's had
not ended.

The hold that the repair left sits where the top's clock tree puts the
capture far after the launch. Timed on the repaired database before its route
(tree-stage views, wires of changed nets estimated from the global route),
the output entry ``u_merge1.u_output.held`` hangs on the delayed branch
``clk_root_regs`` (clock at 560 ps at FF), its spare entry on the gated
``spare_clk`` branch (437 ps), so a spare-to-held path needs 124 ps of data
delay and had five hold buffers with -5.0 ps left; and the merge's south beat
registers are clocked at 529 ps through ten delay buffers and the south gate,
while partition 2's clock pin sees 227 ps and its ``beat_client[2]`` arrives
at 502 ps (-14.9 ps). Why the repair stopped at -39.1 ps with setup slack left
on such paths was not found.

The ECO route, on six threads, left 16,791 markers after its first pass and
4,407 after its second, and stopped at the start of its third on a pin
without access point, as the partition's had:

.. code-block:: text

   [ERROR DRT-1231] Pin u_merge1.south_beat\[524\]_reg/D does not have access point
   eco: moved u_merge1.south_beat\[524\]_reg to 232362 166320
   eco: 1 cells named by the router moved, 3 nets on them to route again

Its second start was stopped after eight minutes and started again on twelve
threads, which the partition's route had left free. That start passed the
stop's point but did not converge:

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Markers after it
     - 16,790
     - 4,475
     - 3,328
     - 2,668
     - 2,425
     - 2,375
     - 2,312
     - 2,250
   * - Time
     - 11 min
     - 11 min
     - 4 min
     - 8 min
     - 8 min
     - 8 min
     - 7 min
     - 7 min

From the fifth pass on each pass removed about 60 markers, against the partition's 2,150
to 102 to 13 to 0, so the route was stopped after eight passes and an hour,
with no final database; the router writes its marker report only at its
end, so where the 2,250 markers lie is not known. The top's first detailed
route had ended clean in seven passes. What sets this ECO route apart is the
repair's size: about 4,500 new hold buffers among the merge registers, set
in by a legalization that moved cells up to 58.3 um and 8,383 nets to route
again, against 3,300 in the larger partition. The top's outputs, views,
sign-off, flat timing and target checks were therefore not run on T10; the
top's sign-off figures remain T8-F's.

Next steps that these runs point to
===================================

- The top's hold belongs before its detailed route: the buffers that the ECO
  stage added should be laid by the tree or the global route stage
  (``grt_hold_repair`` is on at the top since T9c and left -35.3 ps at FF),
  or the clock branches of the output entries and merge beat registers
  should start nearer each other, so that far fewer buffers are needed.
- The ECO route should write a marker report after each pass
  (``-drc_report_iter_step``, as the detailed route does since commit
  711b966), so that a stalled ECO route can be read.
- The partition's second ECO round needs a first round without clones or a
  repair that does not build trees from the incremental global route.
- The router stop (DRT-1231) at the start of the third pass of both levels'
  ECO routes is to be found, since each costs two passes.
