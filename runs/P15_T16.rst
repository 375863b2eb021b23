==================================================================
P15, T16 and P16: the sensor change and the global route stage
==================================================================

The build machine was replaced again, so both levels started from an empty
build folder. The top carries the sensor interface change of commit 8ee03fb,
whose held toggle no longer has a reset, and goes through a new run (T16)
rather than an ECO of the old layout, which is lost with the earlier
machine. Both levels ran by make, four threads a stage, ten route threads at
the partition and eight at the top. Databases, logs and reports stay in the
build folder; the picture and the excerpts are copied here.

P15: the partition with its constraints read again at global route
==================================================================

Commit 69393f0 reads the constraints again after the first global route,
so that the port budgets of the stage's repair count from the register clock
pin that sign-off picks on wired clock nets, as the ECO stage has done since
commit 946bf54. The stages up to the tree repeated P14 exactly (setup -29.6
ps after the tree, TNS -0.63 ns, hold -18.2 ps at FF). At global route:

.. code-block:: text

   global route    no overflow; 945,877 um
   before repair   setup -219.0 ps at SS (a bank queue clock gate enable),
                   hold -29.4 ps at FF
   after repair    setup -62.4 ps at SS, TNS -6.30 ns
   detailed route  47,836 and 11,762 markers after the first two passes
                   (P14: 47,320 and 11,835), 1 h 37 min

The same stage with the budgets from a pin chosen without wires had ended
at -118.5 ps and TNS -7.56 ns, on the same 945,877 um of wire (P9, which
P14 repeated through the first pass of its detailed route). The run was stopped in the third pass of its detailed route,
since commit 4d0f27d (below) changes the global route stage and so restarts
the partition from there.

T16: the top, and the overflow of the incremental route
=======================================================

``make route-sungari_fxm`` at commit 8ee03fb on P15's tree-stage views. The
tree stage read setup -17.0 ps at SS (TNS -2.18 ns) with 5,925 hold
buffers, against -19.2 ps (TNS -0.54 ns) in T15. The first global route
ended with no overflow, the repair took setup from -86.3 to -24.8 ps with
396 resized, 27 inserted and 17 cloned cells, and the incremental route
that closes the repair then stopped the stage::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [ERROR GRT-0116] Global routing finished with congestion. Check the
   congestion regions in the DRC Viewer.

The incremental route has no congestion iterations. T15, with the budgets
from a pin chosen without wires, had passed it.
Commit 4d0f27d ends the incremental route with congestion allowed and then
routes every net again from the start with congestion iterations. A
diagnostic run of the earlier stage with ``-allow_congestion`` showed that
the incremental route writes no congestion report when it ends congested,
and the database written after it holds no marker of the overflow, so the stage cannot tell when the second route is
needed, and both levels now take it. The place of the overflow was
therefore not seen.

With that change, from the same tree (T16-G):

.. code-block:: text

   first route     no overflow; 990,181 um, 28 minutes
   repair          setup -86.3 -> -24.8 ps at SS (incremental estimate)
   second route    no overflow; 31 minutes
   after it        setup -87.2 ps at SS, TNS -26.67 ns; 137 pins over the
                   slew limit, worst wire15016/A at 1.467 ns
   hold            -4.6 ps at SS (u_lookup0.entry[101]_reg/SI)

.. image:: T16_congestion.png
   :width: 300
   :alt: Global route usage of M2 and M3 in T16-G: the busiest bins lie along
         the memory groups of both streams, in the channel between
         partitions 0 and 1 and beside the sensor

The worst path is ``stream1_ready`` into stream 1's output entry
(``u_merge1.u_output.held.main_inverse[94]_reg``). Its input budget counts
from a register clock pin at 808.0 ps, and the capturing register is
clocked at 721.0 ps, so 87 ps of the path is the early clock of that entry,
the registers in the 10 um memory gaps named in the T15 record. The repair's own
figures are read on its incremental estimate, and the stage's report after a
route reads worse: at the partition, whose repair read -6.9 ps, the report
gave -62.4 ps after the incremental route (P15) and -76.9 ps after the
second route (P16). At the top the second route also left the wire buffers
of the scan inputs' long nets with slews up to 1.467 ns, and nothing is
repaired after it. The stage should repair on the second route's estimate, read the
constraints after it, and take the output entry's clock from the memory
gaps. The detailed route was started on this result and was running at
this record.

P16: the partition on commit 4d0f27d
====================================

``make route-fxm_partition`` at commit 4d0f27d, from P15's tree. The first
route and the repair repeated P15, the incremental route ended without
overflow, and the second route took the report from P15's -62.4 ps to
-76.9 ps at SS, TNS -8.55 ns (964,047 um of wire against 945,877). Its
detailed route was running at this record.

What was not run
================

No ECO stage, outputs, views or sign-off ran at either level in this build,
so the top has no sign-off since the sensor change. Flat timing, ``make
check-targets`` and the scan shift simulation did not run.
