======================================================
P17 and T17: detailed routes of both levels by make
======================================================

The detailed routes of P16 and T16-G (runs/P15_T16.rst) were stopped, with
every run on the build machine, before either ended. On the same machine
and build folder, make started both again from the scripts of commit 025b3ff
(the commits since change documents and the Makefile rules named below, not
a stage's script) on the global route databases of those runs, whose
stamps still matched: P17 at the partition and T17 at the top, on the RTL of commit 8ee03fb (the sensor
toggle without reset). The partition's route ran on ten threads, the top's
on eight, side by side until the top's ended. Databases, logs and reports
stay in the build folder; the picture and the excerpts are copied here.

A fresh checkout and the Liberty copies
=======================================

The first make on the fresh checkout of this build unpacked the Liberty
files again and synthesized both levels again, although no stage's inputs
had changed: the rule for the run-time Liberty copies hung on the date of
scripts/unpack_liberty.sh, which a checkout renews. Both synthesized
netlists came out the same, so the content stamps of the floorplans held
and no later stage ran again. Commit 721853a puts that rule, the
extraction and the two pictures on content stamps, as the stages are.

T17: the top's detailed route
=============================

.. code-block:: text

   detailed route  12,208, 1,349, 684, 20, 5, 5, 0 markers; 2 h 03 min on
                   eight threads beside the partition's route, peak 16.9 GB
   extraction      39,997 nets

.. image:: T17_route.png
   :width: 300
   :alt: The top's routed layout: signal wires by layer in the band between
         the two rows of partitions, the sensor at the die centre, and the
         wires of the channel between partitions 0 and 1

The picture was drawn from ``6_route.def`` by scripts/route_image.py. The
routed top was timed on its extraction with the partition's tree-stage
views, by a scratch script of this build (the ECO stage reads the routed
partition's views instead):

.. code-block:: text

   setup   -75.9 ps at SS, TNS -24.65 ns, worst stream1_ready into
           u_merge1.u_output.held.main_inverse[108]_reg
   hold    -56.1 ps at FF, worst u_lookup1.u_overflow.u_ram/wd_in[125]
   slew    216 pins over the limit at SS, worst wire15016/A at 1.282 ns
   load    3 pins over the limit at SS, worst _15487_/Y at 27.9 fF (23.04)

The worst path counts its input budget from the reference clock arrival of
761.2 ps, and the capturing register is clocked at 698.4 ps. Behind the
input buffer and a NOR2, the ready reaches the entry's data registers
through two BUFx6f stages, the second with a fanout of 46 and 51.6 fF, which
takes 181 ps:

.. code-block:: text

   Fanout   Cap  Slew  Delay    Time
                        400.0  1161.2 ^ input external delay
        2  22.1  86.5   37.7  1201.2 ^ input13580/Y (BUFx3_ASAP7_75t_SL)
        4   4.6  58.4   58.6  1259.7 v _16265_/Y (NOR2x2_ASAP7_75t_SL)
       21  50.8  73.0   37.5  1297.3 v place10788/Y (BUFx6f_ASAP7_75t_L)
       46  51.6  96.7  181.3  1478.5 v place10778/Y (BUFx6f_ASAP7_75t_L)
        1   0.6  53.1   91.7  1570.2 ^ _17252_/Y (AOI22x1_ASAP7_75t_R)
        1   0.6  15.4   41.6  1611.8 ^ _17253_/Y (OA21x2_ASAP7_75t_R)
                               1611.9   data arrival time
                               1536.0   data required time

The slews lie on the scan inputs' nets to the partitions. The worst, net
``net14999`` from ``wire15017`` at (226.8, 351.6) um to ``wire15016`` at
(200.1, 514.3) um, is routed east on M4 to x = 339.8 um, up 163 um on M3
and back west 138 um on M2: about 416 um of wire on M2 to M4 for a
distance of 190 um. The ECO stage's ``repair_design`` times on placement
estimates, which do not see such a detour.

P17: the partition's detailed route
===================================

.. code-block:: text

   detailed route  47,598, 11,650 and 10,266 markers after the first three
                   passes (P14: 47,320, 11,835 and 10,243), in 1 h 19 min,
                   1 h 44 min and 1 h 28 min; in its fourth pass at this
                   record, peak 30.8 GB so far

The top's route ran beside the first pass and the first 42 minutes of the second,
and the CI run beside the second; P15's first two passes had taken 1 h 37
min in all, beside the top's stages. Why this route ran at half that speed
was not found.

When the route ends, make goes on by a queued command of this build to the partition's ECO
stage (fourteen threads), outputs and views, then to the partition's
sign-off beside the top's ECO stage and outputs, and then the top's
sign-off; none of these had started at this record.

What was not run
================

Neither level's ECO stage, outputs, views or sign-off ended in this build,
so the top still has no sign-off since the sensor change.
