=====================================================
P9 and T10: the partition routed with M2 and M3 kept
=====================================================

The build machine was replaced again, so both levels were built by make from
an empty build folder, at commit 9e383da, on four threads a stage, ten for the
partition's detailed route and six for its ECO route. The flow is that of
P8 and T9d (commit 3031499), with a marker report after each pass of the
detailed route (commit 711b966). This machine ran the stages about 1.8 to 2
times faster than the one of P7b and P8: synthesis to the partition's tree
took 21 minutes and its global route 18. Databases, logs and reports stay in
the build folder; the pictures and excerpts are copied here.

Repeat of the earlier stages
============================

The partition repeated P8 exactly through its global route: ``tns max
-7562.32``, ``wns max -118.55`` after repair, the same layer use and 945,877
um of wire, and the same 47,320 violations after the detailed route's first
pass. The top's global route (T10) again differed from the run before it, and
this time came near T9c:

.. list-table::
   :header-rows: 1

   * - Top global route, after repair
     - T9c
     - T9d
     - T10
   * - Setup at SS
     - -35.7 ps (TNS -0.38 ns)
     - -51.0 ps (TNS -0.81 ns)
     - -36.2 ps (TNS -0.40 ns, ``stream0_data[298]``)
   * - Hold at SS
     - -8.5 ps
     - -17.0 ps
     - -10.3 ps (``u_merge0.south_beat[234]``)
   * - Hold at FF
     - -30.6 ps
     - -30.8 ps
     - -35.3 ps (``u_merge1.u_output.held.main_inverse[346]``)
   * - Wire length
     - not kept
     - not kept
     - 981,876 um, no overflow

The top's synthesis, placement and tree were not compared line by line with
T9d's, whose logs were lost with the machine, so the cause of the spread is
still not known.

P9: the partition's detailed route
==================================

With 45% of M2 and 35% of M3 taken off at global route, the detailed route
ended clean in six passes and 2 hours 16 minutes, where P7b had needed twelve
passes and 4 hours 28 minutes:

.. list-table::
   :header-rows: 1

   * - Pass
     - P7b violations after it
     - P7b time
     - P9 violations after it
     - P9 time
   * - 1 (first)
     - 56,562
     - 51 min
     - 47,320
     - 28 min
   * - 2
     - 15,719
     - 63 min
     - 11,835
     - 41 min
   * - 3
     - 13,667
     - 59 min
     - 10,243
     - 36 min
   * - 4
     - 1,140
     - 35 min
     - 611
     - 23 min
   * - 5
     - 155
     - 13 min
     - 23
     - 6 min
   * - 6 to the last
     - 18, 13, 8, 8, 1, 1, 0 (pass 12)
     - 47 min
     - 0 (pass 6)
     - 1 min

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 21:05:13, elapsed time = 02:15:55, memory = 27001.70 (MB), peak = 31811.66 (MB)
   [INFO DPL-0001] Placed 319111 filler instances.
   detail_route: 0 router markers

The first pass ran 1.8 times faster than P7b's on about the same work, so
most of the halved time is the machine's. Scaled by that, the route took
about a tenth less than P7b's, and it no longer needed the stubborn-tiles
passes that had taken P7b's last six markers 47 minutes to clear. The
adjustment is kept for now, for its cleaner tail, against the 43 ps of setup
that it cost at global route (P8).

The marker report after the second pass (``6_route_drc.rpt-1.rpt``) shows
that the markers are spread over all the logic around the banks, densest in
a few columns between the two pairs of banks (x 97 to 107 um), and not
gathered at the banks' pins:

.. code-block:: text

   route_markers: 11835 markers in build/fxm_partition/reports/6_route_drc.rpt-1.rpt
         4986  M2   Lef58EolKeepOut
         1048  M3   Metal Spacing
         1020  M2   Lef58SpacingEndOfLine
          741  M4   Lef58EolKeepOut
          664  M2   Short

.. image:: P9_markers.png
   :width: 320
   :alt: Router markers after the second pass, one dot a square micron,
         spread over the logic around the eight banks, densest in a few
         columns of the logic between the two pairs of banks

.. image:: P9_route.png
   :width: 320
   :alt: The routed partition, signal wires by layer over the eight banks

P9: the partition's ECO stage
=============================

The ECO stage's repair on the route's extraction (``6_route.spef``) took the
worst setup path at SS from -140.3 ps to -67.6 ps by ``repair_design`` (49
slew violations, 17 buffers), and to -1.7 ps on 12 endpoints by 805 resized
cells (667 of them flavour swaps) and 32 clones. Hold at FF went from -46.0 ps
to -10.6 ps with 1,648 hold buffers (RSZ-0064). The legalization padded 2,432
new or resized cells, and 4,722 nets lost their wires, against 1,892 in P7c:

.. code-block:: text

   eco: 2432 new or resized cells padded by one site on each side
   eco: 4722 changed nets to route again
   [INFO DRT-0199]   Number of violations = 18089.
   [INFO DRT-0267] cpu time = 03:59:02, elapsed time = 00:41:00, memory = 30187.51 (MB), peak = 32558.98 (MB)
   [INFO DRT-0199]   Number of violations = 3343.
   [INFO DRT-0267] cpu time = 03:57:49, elapsed time = 00:40:48, memory = 31179.74 (MB), peak = 33567.14 (MB)
   [ERROR DRT-1231] Pin bank\[2\].u_bank_queue.entry\[1\].word\[0\]_reg/D does not have access point
   eco: moved bank\[2\].u_bank_queue.entry\[1\].word\[0\]_reg to 88722 21600
   eco: 1 cells named by the router moved, 5 nets on them to route again

The ECO route is nearly a second full route: each pass takes as long as a
pass of the detailed route, because the changed nets lie all over the
partition. It stopped in its third pass on a pin without access point, and
make started it again from the saved database with the named flop moved, as
the flow provides. That start was still running when this record was
written, so the partition has no final database, outputs, views or sign-off
from this build, and the top could not go on to its detailed route, which
was to follow the partition's ECO stage for memory.

Two changes were tried to shorten the ECO route:

- Hold repair at global route, so that the detailed route lays the hold
  buffers and the ECO stage adds only the residue. The flow has it for the
  top (``grt_hold_repair``: repair, then a second full global route). A trial
  on P9's tree database, in a build folder of its own, repaired hold at the
  partition from -51.1 ps to -16.5 ps (estimated, RSZ-0064) at 1% more area,
  but the second global route then ended with overflow and stopped the stage:

  .. code-block:: text

     M4              613114        311473           50.80%             1 /  0 /  3
     M5              608091        283315           46.59%             0 /  1 / 12
     M6              400740        137364           34.28%             1 /  0 /  1
     Total          2670452       1380186           51.68%             2 /  1 / 16
     [INFO GRT-0018] Total wirelength: 987250 um
     [ERROR GRT-0116] Global routing finished with congestion.

  The buffers need room that the partition's global route does not have at
  these adjustments, so this change is not taken as it stands.
- Flavour swaps without new wires. The three flavours of every cell in the
  platform's LEFs have the same pins and obstructions but the implant layers
  (all 212 cells compared), so a cell that the repair only swapped to another
  flavour can keep its place and wires. The ECO stage now does so. Run on
  P9's route in the trial's build folder with ``ECO_STOP_BEFORE_ROUTE=1``, the
  same repair kept 631 swapped cells in place and left 3,300 nets to route
  again instead of 4,722:

  .. code-block:: text

     eco: 1801 new or resized cells padded by one site on each side
     eco: 631 flavour swaps keep their wires, 3300 changed nets to route again

  Its route has not run yet, so whether the fewer nets route faster is not
  known.

What was not done
=================

The partition's ECO route had not ended when this record was written, so
there is no final database, GDS, views or ``signoff run`` from this build, and
no scan shift simulation, flat timing or target check on it. The top stopped
at its global route (T10). Sign-off therefore still rests on P7c-F and T8-F.
CI passed from a clean clone of commit 9e383da with an empty HOME in 21
minutes, beside the ECO stage. The ECO stage's change for flavour swaps was
run only up to its route.
