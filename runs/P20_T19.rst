=========================================================
P20 and T19: both levels again from an empty build folder
=========================================================

The build folder of P19 and T18 was lost with their build machine, so make
built the partition (P20) and the top (T19) again from an empty build folder
at commit c73fd94, whose flow, constraints and settings are those of commit
bb0f336. The RTL is that of commit 8ee03fb at the top and of commit 12439c8
at the partition. Databases, logs and reports stay in the build folder;
the excerpts are copied here.

The stages up to the route
==========================

The partition repeated P19 up to its detailed route. The top's tree and
global route did not repeat T18's.

.. code-block:: text

   partition tree     setup -29.6 ps at SS (TNS -0.63 ns), hold -18.2 ps
                      at FF (as P19)
   partition route    second global route, setup -76.9 ps at SS, TNS
                      -8.55 ns (as P19)
   top tree           setup -16.9 ps at SS, TNS -2.12 ns (T18: -17.0 ps,
                      TNS -2.18 ns)
   top route          repair -78.5 -> -30.5 ps on its own estimate, 149
                      buffers on 80 slew and 3 load misses; after the
                      second global route setup -49.5 ps at SS, TNS
                      -4.58 ns (T18: -144.1 ps, TNS -6.08 ns), worst
                      meta1_ready into meta1_client[4]_reg/D, then
                      stream0_ready into stream 0's output entry (-36.6
                      ps); hold -72.6 ps at FF into a table memory's write
                      data (T18: -54.3 ps), -6.2 ps at SS

P20: the partition's detailed route
===================================

``make route-fxm_partition`` from the global route on fourteen threads,
beside the top's placement, tree and global route in its first 43 minutes:

.. code-block:: text

   pass            1       2       3       4      5     6     7     8
   markers    47,598  11,650  10,266     557     36     1     1     0
   minutes      27.0    40.4    35.2    21.3    5.4   2.7   0.8   5.0

   detailed route  0 markers after eight passes, 2 h 18 min, peak 33.6 GB,
                   CPU time 28 h 37 min

The markers after each pass are P19's, and the routed layout's picture is
the same file as P19's (runs/P19_route.png, same MD5 sum), so the route
repeated. It took 19 minutes longer than P19's, in its first three passes.

P20: the partition's ECO stage
==============================

``make ECO_THREADS=10 handoff-fxm_partition`` after the route. The repair's
report is P19's line for line:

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
for its first hour, and ended without a stop, with P19's marker count after
each pass:

.. code-block:: text

   pass           1      2      3     4     5     6     7
   markers    4,435  1,642  1,552    52     2     2     0
   minutes     37.0   29.9   18.7  17.2   2.9   0.7   3.1

   ECO route   0 markers after seven passes, 1 h 50 min in the router,
               2 h 07 min for the stage, peak 32.9 GB

Make then wrote the partition's outputs, GDS and final views, 4 h 38 min
after its detailed route had started. The final abstract is the tree-stage
abstract byte for byte, so the top's ECO stage takes the final views.

T19: the top's detailed route
=============================

``make route-sungari_fxm`` on the partition's tree-stage views, on eight
threads, beside the partition's ECO route on ten:

.. code-block:: text

   pass            1      2      3      4      5      6      7
   markers    12,083  1,145    691     27      1      1      0
   minutes      17.6   28.6    8.9    3.9    1.8    0.5    0.8

   detailed route  0 markers after seven passes, 1 h 02 min, stage 1 h 05
                   min (T18: 57 min), peak 16.2 GB

.. image:: T19_route.png
   :width: 300
   :alt: The top's routed layout: signal wires by layer in the band between
         the two rows of partitions, the sensor at the die centre, and the
         wires of the channel between partitions 0 and 1

The picture was drawn from ``6_route.def`` by scripts/route_image.py, with
the partition's tree-stage LEF.

P20: the partition's sign-off
=============================

``signoff run signoff/fxm_partition.toml -j 8 --record`` took 26 minutes,
beside the top's ECO stage, and ended ``SIGNOFF OPEN``: 25 checks passed,
drc, IR drop, routing, lvs, gate-level simulation and mutants among them,
and slack and electrical are open with P19's figures, on the same layout:

.. code-block:: text

   OPEN  slack       setup -49.9 ps at SS, beat_ready into the skid
                     buffer, 334 of 32,639 endpoints; hold -18.4 ps at FF
                     (func, 255), -39.4 ps at SS (shift, 44)
   OPEN  electrical  slew 0.719 ns at SS on
                     bank[2].u_bank_queue.lane_word[187]_reg/D, 188 pins
   PASS  ir          0.733% on VDD, 0.759% on VSS (at most 0.8%)
   PASS  mutants     30 of 30; control 19 of 20, the survivor
                     error_count[29] stuck at 0

Each open figure is worse than P14's sign-off (setup -45.5 ps, hold -13.8
and -34.6 ps, slew 0.624 ns on 183 pins); IR drop and mutants are as P14.

T19: the top's ECO repair
=========================

``make ECO_THREADS=8 handoff-sungari_fxm`` on P20's final views, beside the
partition's sign-off. The repair's own report, on placement estimates under
the extracted wires:

.. code-block:: text

   slew and load   128 slew and 16 load misses, 44 buffers in 96 nets, 46
                   resized cells
   setup           -39.4 -> -32.9 ps at SS (566 endpoints, 539 left),
                   worst u_merge0.u_output.held.main_inverse[103]_reg/D
   hold            -66.9 -> -7.6 ps at FF with 426 hold buffers
                   (RSZ-0064), worst into a table memory's address
   route           4,934 new or resized cells padded, 9,811 changed nets
                   to route again, 84 flavour swaps keeping their wires

What was not run
================

At this record the top's ECO route was running on eight threads, and the
top's outputs, views and sign-off were queued after it. So the top has no
ECO stage, outputs, views or sign-off with the sensor change.
