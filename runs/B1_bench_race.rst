=============================================
B1: stream backpressure failures in the bench
=============================================

The first bench run on the RTL failed three runs (workload, frames,
backpressure), all with stream ready held low or toggling:

.. code-block:: text

   ERROR [cycle 6211] stream 0 metadata for group 0 client 5, start beat was group 2 client 4
   ERROR [cycle 6238] stream 1 dropped or changed a beat that was not accepted: held group 1 client 3
   SIGNOFF FAIL sungari_fxm ... failed: bench

A trace showed the design and the bench disagreeing about the ready level at
the edge where it changed. At edge 6210 the lookup had ``meta_valid = 1`` and
``meta0_ready = 1`` but ``meta_free = 0``, which is ``~meta_valid |
meta_ready``. The bench drove the ready ports with nonblocking assignments from
a class task, and Verilator ran those as deferred writes that the design's
combinational logic did not see in time. A small flop fed by ``~valid | ready``
went wrong in 667 of 2,000 cycles when ready was driven from a class task, and
in none when it was driven from the module.

The bench now drives every design input from module-scope blocks. The RTL was
not changed. All twelve runs pass, in 28 s, and ``signoff --only bench`` passes
at both levels.
