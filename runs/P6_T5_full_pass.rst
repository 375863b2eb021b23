===============================================
P6 and T5: the first full pass to GDS
===============================================

P6 is the partition and T5 the top, both from the RTL of commit 3bbba3f, built
by ``make`` from the flow of commit d47127f. P6 reruns placement (the stitch
now removes the scan outputs' tie cells), keeps the clock tree stage's hold
buffers through setup repair at global route, and routes in detail on ten
threads. T5 is the first top on a floorplan with 6.48 um edge strips, built on
the partition's implementation views (after its clock tree), with each
partition clock delayed by what its boundary paths ask.

The top's global route before T5
================================

A short global route (three extra iterations) of T4's clock tree database
showed where its overflow came from. The overflow, summed over 20 um squares
of the die, with north at the top and the die's west edge on the left, lay
over the west edge of partitions 0 and 2 and in columns over partition 0:

.. code-block:: text

   y(um)  x: 0    20   40  ...  80  100  ...  140
   360     3593 4067    0        34   96        34
   340     8376 7918    0        27  103        32
   320     4170 2283    0        10   27        23
   ...
   140     9784 8029    0         0    0         0
   120     4091 4544    0         0    0         0
   total overflow 69,020 (M2 18,205, M3 29,511, M4 11,612)

The lanes of partitions 0 and 2 enter at the west edge level with their
partition pins, 2.16 um away. No row fitted in that strip, so the placer put
the lanes' port buffers in the band, and each lane ran from its port along the
strip to the band and back, where the partition leaves no horizontal track.
The columns over partition 0 were four nets each, from the band to repair
buffers placed in the north margin away from the channel.

The die's west and east strips grew to 6.48 um, so that rows stand beside the
lane pins. On T4's views, the same three-iteration global route of the new
placement then overflowed by 620 (two long nets over partition 1 and a few in
the channel), and T5's own global route ended with none. Two other changes
were tried and dropped: rows in the north and south margins cut back to the
channel left a repair buffer with no legal site (DPL-0036), and placement
blockages there left taps inside them, which failed the placement check.

.. image:: T5_place.png
   :width: 360
   :alt: The top placed on the wider die: the lane buffers of partitions 0
         and 2 in the west strip, the band with the table memories and the
         sensor
