=====================================================
P19 and T18: both levels again on a new build machine
=====================================================

The build machine was replaced, and with it the build folder of P18 and
T17, so both levels started again from an empty build folder. Make built
the partition (P19) and the top (T18) at commit bb0f336, whose stages are
those of commit 0d4f508 except the partition's detailed route, which now
runs on fourteen threads and writes its database after each pass. The RTL
is that of commit 8ee03fb at the top and of commit 12439c8 at the
partition. Databases, logs and reports stay in the build folder; the
pictures and excerpts are copied here.

The stages up to the route
==========================

Both levels repeated their earlier runs up to the global route, except the
top's global route, which has never repeated between builds.

.. code-block:: text

   partition tree     setup -29.6 ps at SS, hold -18.2 ps at FF (as P7b)
   partition route    second global route, setup -76.9 ps at SS, TNS
                      -8.55 ns (as P16)
   top tree           setup -17.0 ps at SS, TNS -2.18 ns (as T16)
   top route          repair -83.5 -> -22.6 ps on its own estimate, 156
                      buffers on 80 slew and 5 load misses; after the
                      second global route setup -144.1 ps at SS, TNS
                      -6.08 ns (T16-G: -87.2 ps, TNS -26.67 ns), worst
                      u_merge1.u_output.held.main_inverse[125]_reg/D;
                      hold -54.3 ps at FF into a table memory's write data

The worst path of the top is again ``stream1_ready`` into stream 1's output
entry.

P19: the partition's detailed route alone on fourteen threads
=============================================================

``make route-fxm_partition`` from the global route, alone on the machine but
for the top's global route in its first 34 minutes:

.. code-block:: text

   pass            1       2       3       4      5     6     7     8
   markers    47,598  11,650  10,266     557     36     1     1     0
   minutes      21.7    35.2    30.0    19.3    4.6   2.4   0.8   4.8

   detailed route  0 markers after eight passes, 1 h 59 min, peak 33.7 GB,
                   CPU time 24 h 32 min (12.3 cores busy on average)

The markers after each of the first four passes are those of P17 and P18 on
ten threads, so the thread count did not change those passes. P18 took
5 h 24 min for those four passes on ten threads beside a trial of the
top's ECO stage on four, and P19 took 1 h 46 min. Fourteen threads against
ten account for a ratio of 1.4 of the 3.1 seen, so most of P18's time went
to the runs beside it. Each pass wrote its snapshot (152 MB after the
first), which the stage deleted once the route had ended.

.. image:: P19_route.png
   :width: 300
   :alt: The partition's routed layout: signal wires by layer over the whole
         block, with the eight SRAM banks in two rows showing their pin
         columns

P19: the partition's ECO stage
==============================

``make ECO_THREADS=10 handoff-fxm_partition`` after the route. The
extraction and the repair took 11 minutes (figures from the repair's own
report, on placement estimates under the extracted wires):

.. code-block:: text

   slew            85 misses, 29 buffers in 85 nets, 13 resized cells
   setup           -74.1 -> -1.1 ps at SS (567 endpoints, 6 left), 112
                   buffers removed, 160 cells resized, 12 cloned
   hold            -30.0 -> -18.4 ps at FF with 534 hold buffers
                   (RSZ-0064), worst u_partition_front.decoders[0]
                   .decoder.block[32]_reg/D
   route           617 new or resized cells padded, 1,350 changed nets
                   to route again, 100 flavour swaps keeping their wires

The route ran on ten threads from ``7_repair.odb``, beside the top's route
for its first 50 minutes, and ended without a stop:

.. code-block:: text

   pass           1      2      3     4     5     6     7
   markers    4,435  1,642  1,552    52     2     2     0
   minutes     32.7   29.8   20.1  16.7   2.8   0.6   3.1

   ECO route   0 markers after seven passes, 1 h 46 min in the router,
               1 h 55 min for the stage, peak 32.9 GB

The first three passes cover the whole block, since in them the router
routes only the nets without wires and checks every region, so they took
1 h 23 min of the route for 1,350 nets.

T18: the top's detailed route
=============================

``make route-sungari_fxm`` on the partition's tree-stage views, on eight
threads, beside the partition's ECO repair and route on ten:

.. code-block:: text

   pass            1      2      3      4      5      6      7
   markers    12,090  1,375    664     15      4      4      0
   minutes      19.1   24.3    8.3    3.6    0.3    0.1    1.3

   detailed route  0 markers after seven passes, 57 min, stage 1 h 00 min
                   (T17: 2 h 03 min beside the partition's route),
                   peak 16.4 GB
   extraction      39,997 nets

.. image:: T18_route.png
   :width: 300
   :alt: The top's routed layout: signal wires by layer in the band between
         the two rows of partitions, the sensor at the die centre, and the
         wires of the channel between partitions 0 and 1

The picture was drawn from ``6_route.def`` by scripts/route_image.py, with
the partition's tree-stage LEF.

What was not run
================

Make wrote the partition's outputs, GDS and final views 4 h 16 min after
its detailed route had started. A queued command of this build then
started the partition's ``signoff run`` and the top's ECO stage
(``make ECO_THREADS=8 handoff-sungari_fxm``) beside each other, with the
top's sign-off after them. At this record neither had ended, so the top
has no ECO stage, outputs, views or sign-off with the sensor change. The
partition's run had passed size, structure, placement, design, crossings,
grid, equiv, coverage, lvs, parasitics, corners, bench, rtl, power and
macros, and was OPEN on slack and electrical:

.. code-block:: text

   OPEN  slack       setup -49.9 ps at SS, beat_ready into the skid
                     buffer, 334 of 32,639 endpoints; hold -18.4 ps at FF
                     (func, 255), -39.4 ps at SS (shift, 44)
   OPEN  electrical  slew 0.719 ns at SS on
                     bank[2].u_bank_queue.lane_word[187]_reg/D, 188 pins

Its other checks, drc, IR drop, routing, gate-level simulation and mutants
among them, had not ended, so P19 has no verdict. The top's route was not timed
on its extraction in this build.
