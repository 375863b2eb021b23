=======================================================
P8 and T9d: both levels rebuilt, M2 and M3 adjustments
=======================================================

The build machine was replaced, so both levels were built again by make from
commit 3031499 in an empty build folder, on four threads a stage and ten for
the partition's detailed route. That commit gives the partition's global route
45% of M2 and 35% of M3 as adjustment, against a quarter on every layer
before, because P7b's detailed route had left 56,562 first-pass violations,
most on M2, and took 4 hours 28 minutes. The top's flow is that of T9c.
Databases and logs stay in the build folder; the picture and excerpts are
copied here.

Repeat of the earlier stages
============================

Synthesis, placement and the clock tree repeated P7b's and T9c's figures
exactly: 74,333 partition cells at synthesis, and after the tree
``tns max -630.94``, ``wns max -29.56`` at the partition and 3,666 hold
buffers, ``tns max -540.95``, ``wns max -19.24`` at the top. The top's global
route did not repeat T9c's: after repair it read setup -51.0 ps at SS (TNS
-0.81 ns, at ``stream0_data[228]``) and hold -17.0 ps at SS and -30.8 ps at FF,
where T9c had read -35.7 ps, -0.38 ns, -8.5 ps and -30.6 ps. Its layer use and
overflow (none) are alike; the cause of the difference was not looked into.

P8: the partition's global route
================================

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              387435        219627           56.69%             0 /  0 /  0
   M3              661581        418468           63.25%             0 /  0 /  0
   M4              613114        292802           47.76%             0 /  0 /  0
   M5              608091        257018           42.27%             0 /  0 /  0
   M6              400740        130958           32.68%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 945877 um

.. image:: P8_congestion.png
   :width: 320
   :alt: Guide density on M2 and M3 at global route, darkest in the lane
         logic in the north-west and beside the north bank pairs

.. list-table::
   :header-rows: 1

   * - Figure
     - P7b (0.25 on every layer)
     - P8 (M2 0.45, M3 0.35)
   * - M2 demand at global route
     - 286,159
     - 219,627
   * - M4 to M6 demand
     - 516,622
     - 680,778
   * - Wire length at global route
     - 906,773 um
     - 945,877 um
   * - Setup at SS after repair
     - -75.8 ps (TNS -5.74 ns)
     - -118.5 ps (TNS -7.56 ns)
   * - Hold after repair (left to the ECO stage)
     - -43.2 ps at FF
     - -51.1 ps at SS and FF
   * - Violations after the detailed route's first pass
     - 56,562 (51 minutes)
     - 47,320 (85 minutes, with CI beside it)

The adjustment moved a quarter of M2's demand up, and the first pass left 16%
fewer violations, still most of them on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Recheck             15   5182      0   3508      0   1373      0    388      0     55
   Short                0   2678     80    817     30   1111     52    357     16    146
   eolKeepOut           0  17037      0   1701      0   2092      0    294      0     24

The worst setup path at global route is new: the reset register of bank 0's
queue drives ``u_row_tracker`` through an ``AND2x2`` at 43.6 fF and 355 ps of
slew, which the repair left. Setup lost 43 ps against P7b.

What was not done
=================

The detailed route was stopped in its second pass, 2 hours 20 minutes after it
began, to end the session, so it is not known whether the adjustment shortens
the route as a whole. The first pass took longer than P7b's, with CI's run on
four cores beside it for 45 of its 85 minutes. The top was not routed in
detail, and neither level reached its ECO stage, outputs or sign-off in this
build. CI passed from a clean clone of commit 3031499 with an empty HOME, in
45 minutes beside the route.
