====================================================
P1, S1 and A1: partition size at the first synthesis
====================================================

The first complete partition RTL (16 clients) was taken through synthesis and
placement in P1. Synthesis gave 72,921 cells and 15,423 flops, three times the
planned 23,000 cells. The die came to 158.976 x 159.840 um at 55.5%
utilization and placement met the SS setup check with ideal clocks (worst
slack +51.6 ps). The reports of P1 were overwritten by later runs, so these
figures come from the run's log notes.

The count per module, from a generic synthesis of the same RTL, showed where
the cells are: the eight bank write queues hold 7,552 flops and about 42,000
generic cells, and the row tracker, with its five-port table of 128
descriptors, about 22,700.

S1 set ``CLIENTS = 12``, the smallest legal value, which shrinks the bank
queues from 13 to 10 words. Synthesis gave 79,222 cells and 14,877 flops on the
RTL of that moment, which had grown since P1, against about 76,000 at 16
clients. The client count barely moves the size, because the bank queues'
crossbar and the row tracker do not shrink with it, so ``CLIENTS`` stays 16.

A1 mapped the logic for area (ABC ``map -a`` in place of the delay script).
Synthesis fell to 66,393 cells, but placement missed timing by 1.66 ns:

.. code-block:: text

   wns max -1664.61
   tns max -54102.69
   Startpoint: lookup_high[0]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_beat_reader.byte_keep[7]_reg
        1    0.8   16.3   33.2  190.4 v _094750_/Y (AO221x2_ASAP7_75t_SL)
        1    0.8   16.3   33.3  223.7 v _094751_/Y (AO221x2_ASAP7_75t_SL)
   ...                                             (62 AO221 in a chain)
                            2507.3   data arrival time

Area mapping builds the descriptor table's 128-way read as one chain of
AO221 cells, which repair cannot undo. Delay mapping stays. The size was cut in
the RTL instead (see P3).

.. list-table::
   :header-rows: 1

   * - Run
     - Cells at synthesis
     - Flops
     - Placed WNS (ps)
   * - P1, 16 clients
     - 72,921
     - 15,423
     - 0
   * - S1, 12 clients
     - 79,222
     - 14,877
     - not placed
   * - A1, area mapping
     - 66,393
     - 15,485
     - -1,664.6

.. image:: A1_place.png
   :width: 300
   :alt: A1 placed partition
