======================================
P4 and T2: both levels on the budgets
======================================

T1 placed the top on the views of P2 and measured where the top delivers the
partition's inputs: lanes reach partition 1 at 556 ps (355 ps outside plus
201 ps of port driver and route), ``cfg_addr`` reaches partition 2 at 426 ps,
since one register stage drives all four partitions across 294 ps of wire, and
``beat_ready`` arrives at 423 to 445 ps. The partition constraints still had
250 ps for the configuration inputs and for ``beat_ready``, so the two levels
did not agree. Its worst top path, +1.2 ps, ran from ``u_merge0.table_hold_reg``
to ``u_partition1/beat_ready``, and the partition itself needed 415 ps behind
that pin, most of it fanout to the 553 flops of its output skid buffer.

Two changes followed. The skid buffer's data registers went behind clock
gates, so ``beat_ready`` now reaches two gate enables and a few control flops.
The partition constraints took the specification's budgets: lanes 680 ps,
``beat_ready`` 600 ps, configuration inputs and ``rst_n`` 450 ps, beat and
configuration outputs 400 ps.

P4 placed the partition against those budgets:

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 3.15
   Startpoint: cfg_addr[0] (input port clocked by clk)
   Endpoint: u_partition_config.calendar_entry[4]_reg
   cells 73116 area 11175.6 um2
   SLVT 12751 17.4%

The configuration write decode, which selects one of 80 calendar entries from
the address, is the tightest path at 450 ps of input delay. T2 placed the top
on the views of P4:

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 65.81
   Startpoint: meta0_ready (input port clocked by clk)
   Endpoint: u_lookup0.stored_word[3][23]_reg
   cells 23532 area 4259.8 um2
   SLVT 2773 11.8%

.. list-table::
   :header-rows: 1

   * - Figure
     - P3 / T1
     - P4 / T2
   * - Partition worst slack, placed
     - +110.6 ps (250 ps configuration budget)
     - +3.2 ps (450 ps)
   * - Top worst slack, placed
     - +1.2 ps
     - +65.8 ps
   * - Top die
     - 335.232 x 502.816 um
     - 330.912 x 496.384 um
   * - Band
     - 174.5 um
     - 172.4 um

The partition views were written from the placed database, before any clock
tree. Clock gates then drive up to about 550 flops each, and the views carry
clock-tree paths of up to 1.56 ns, so the top's figures on paths that leave a
partition are not meaningful until the views are written again after clock
tree synthesis. The configuration bus arrives at 466 ps once the 40 ps clock
allowance is added, over its 450 ps budget; a register stage beside each
partition is the fix the specification names.

.. image:: P4_place.png
   :width: 300
   :alt: P4 placed partition

.. image:: T2_place.png
   :width: 240
   :alt: T2 placed top
