====================================================
P7c and T9: the partition's ECO route, the top again
====================================================

This record finishes the partition's ECO stage on the route of run P7b and
signs the result off (run P7c-F), and starts the top again on a corrected
partition abstract and power grid (runs T9 and T9b, both stopped at global
route). The RTL is that of commit 12439c8 at both levels. Databases, GDS and
reports stay in the build folder; the pictures and excerpts are copied here.

P7c: the partition's ECO route
==============================

The ECO stage's repair is that of the earlier starts (runs/P7b_T8_signoff.rst):
18 inverters without a load removed, 15 buffers for 28 slew violations, 276
resized cells and 17 clones for setup (from -113.6 ps to +0.016 ps at SS on the
route's extraction), 629 hold buffers (hold at FF from -32.3 to -16.0 ps,
RSZ-0064), 920 new or resized cells legalized with a site free on each side,
and 1,892 nets to route again. The saved database of the first restart, with
the two cells that the router had named (DRT-1231) moved by a row and two
sites, was routed again on six threads with nothing else running beside it:

.. code-block:: text

   eco: moved bank\[6\].u_bank_queue.entry\[9\].word\[17\]_reg to 122850 59400
   eco: moved bank\[2\].u_bank_queue.entry\[1\].word\[31\]_reg to 119286 10800
   eco: 2 cells named by the router moved, 10 nets on them to route again
   [INFO DRT-0199]   Number of violations = 144.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 12:05:43, elapsed time = 02:08:50, memory = 30050.88 (MB), peak = 32344.85 (MB)
   eco: 165 cells renamed apart from their nets
   eco: 0 router markers

The router took 2 hours 9 minutes and left no marker. The outputs (netlist,
SPEF, SDC), the GDS and the three timing views followed, each view in a
session of its own, by the Makefile's commands run one by one: ``make`` would
have started the partition again from its global route, whose script changed
for the top only in commit 551c4e1. The abstract is now written with every
obstruction over the whole outline (below), and the LEF from the final
database equals the one from the clock tree stage line for line.

.. image:: P7c_route.png
   :width: 300
   :alt: The routed partition after its ECO stage, signal wires by layer: the
         eight banks in facing pairs, the lane logic in the west and the beat
         reader along the north edge

Sign-off of P7c-F
=================

The top's straps now stand every 4.8 um (commit 551c4e1), so the partition's
IR run has twice the feed points: 1,188 on VDD and 1,184 on VSS, where the
top's M7 straps cross its M6 straps (commit 2765e88). A trial of the IR check
alone on P7b-F's database with these points read 0.733% on VDD and 0.759% on
VSS, within the 0.8% limit, where 612 and 592 points had given 0.98% and
0.84%.

The first ``signoff run --record`` on P7c-F (configuration of commit 2765e88)
failed only on three rows of signoff/pending under which nothing failed any
more: IR, the M1 minimum-area markers and M1.A.1. Commit 339fe73 took them out
and updated the slack and slew rows, and the second run (recorded) is OPEN:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 99 pins over; worst _079218_/B 0.3868 ns (at most 0.32)
           fail slew/func/FF: 92 pins over; worst _090129_/A2 0.4056 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed
           fail setup/func/SS: -0.080738 ns (at least 0), cfg_wdata[0] to u_partition_config.region[12].inverse_base[0]_reg/D; 510 of 32639 endpoints miss
           fail hold/func/FF: -0.025527 ns (at least 0), bank[2].u_bank_queue.lane_word[216]_reg/QN to bank[2].u_bank_queue.lane_word[138]_reg/SI; 188 of 32639 endpoints miss
           fail hold/shift/SS: -0.033961 ns (at least 0), scan_in[15] to u_beat_reader.u_skid_buffer.held.main_inverse[444]_reg/SI; 7 of 32655 endpoints miss
   PASS  ir           drop/VDD 0.73286 % (at most 0.8), drop/VSS 0.75914 % (at most 0.8)
   PASS  routing      0 of 81068 signal nets open, 0 violations, 0 shorts
   PASS  drc, lvs, crossings, macros, equiv, gatesim, bench, coverage, mutants and 16 more
   SIGNOFF OPEN fxm_partition (not signed off): 25 passed; open: slack, electrical

The run took 22 minutes on eight jobs; the partition draws 102.9 mW at the
typical corner, on 12,775 um2 of cells and 746,726 um of wire.

Of the ECO's repair, sign-off keeps less than the stage measured. Setup reads
-80.7 ps at SS on 510 endpoints (the stage: +0.016 ps), from ``cfg_wdata[0]``
through the configuration write into the region entries; hold at FF reads
-25.5 ps on 188 endpoints (the stage: -16.0 ps), on scan links between bank
queue flops; and 99 pins at SS exceed the 0.32 ns slew limit by up to 67 ps
(the stage's repair_design saw 28). The worst slew is on ``net3624``, a
BUFx10 driving 30 loads of the configuration decode 44 um apart (25.6 fF of
wire), a net that the stage routed again. The stage timed its 1,892 rerouted
nets on placement estimates, and their routes came out longer. A second round
on the final database and its own extraction is the next step
(``ECO_INPUT=7_final``, commit f3a8a27). Its first start stopped in setup
repair with RSZ-0074:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_084391_/Y' and net '_033863_' at grid (28785, 109155): found route to 2 pins, expected 3

A second start that first routed every net globally (commit a8349f5, reverted
since) stopped at the same place: the net ``_033863_`` (driver
``_084391_``, loads ``clone7810``, ``place3595`` and ``place3593``, a clone of
the first round among them) defeats the repair's tree builder on a fresh global
route too. The second round is left open.

The project's checks on P7c-F, with T8-F's top where both levels count:

.. code-block:: text

   PASS scan-shift fxm_partition: 16 of 16 chains shift correctly (148.5 s)
   check_floorplan: fxm_partition, 8 passed, 0 failed (final: SLVT 14026 of 81705 logic cells, 17.2%)
   check_ir: FAIL  VDD drops of the levels add to 2.138% (fxm_partition 0.733%, sungari_fxm 1.405%), limit 2%
   check_ir: FAIL  VSS drops of the levels add to 2.451% (fxm_partition 0.759%, sungari_fxm 1.692%), limit 2%
   flat-timing (P7c-F in T8-F), 4 of 4 sessions fail:
     func SS  setup -73.9 ps (878 endpoints, pcs_slot[73] into u_partition3's lane slot), hold -68.9 ps (623)
     func FF  setup +76.0 ps, hold -63.4 ps (2,256)
     shift SS setup +645.6 ps, hold -68.9 ps (623)
     shift FF setup +773.9 ps, hold -63.4 ps (2,256)

Flat timing's hold misses are the top's (``u_merge1``'s merge beat registers,
as in T8-F), which T9 addresses.

T9: the top on the corrected abstract and grid
==============================================

T9 changes five things at the top against T8 (commit 551c4e1):

- The partition abstract obstructs the whole outline on every layer. Its
  bloated obstructions had ended at the block's outermost shape, 1.06 um short
  of the south edge and 1.02 um short of the east edge at the clock tree
  stage, and the routed block's wires come within 0.04 um and 0.55 um of
  them: the top, built on the tree stage's view, routed in those strips, which
  gave T8-F's three LVS shorts and the macros check's differences.
- The M7 straps stand every 4.8 um for each net instead of 9.6 um, which
  doubles the partition's feed points (above) and halves the band's rail
  segments between via stacks.
- The rail stacks from M2 to M7 have a cut pitch of 78 nm, the V6 rule's
  spacing (T8-F had 65,975 V6 markers in them).
- Every clock gate is ICGx4 (LVT) instead of the RTL's ICGx1. In T8 the gate of
  ``u_merge1``'s beat registers took 99 ps at the tree stage and 147 ps on the
  global route, and its branch came 208 ps after that of the registers that
  feed it, so hold missed by 69 ps there.
- The global route stage repairs hold on the global route and routes again
  from the start (``grt_hold_repair``), so that the ECO stage need not insert
  thousands of buffers after the detailed route.

With ICGx4 gates the tree stage needed 23 hold buffers (T8: 4,072) and ended
at -10.2 ps setup at SS and -13.8 ps hold at FF. The global route then needed
extra iterations to clear its overflow, and its timing fell apart on the lanes
of partition 1:

.. code-block:: text

   u_partition1/pcs_block[158] (fxm_partition) 1406.9 2853.0 -1446.1 (VIOLATED)   before repair, SS
   final |       0 |    1318 |      169 |     67 |    14 |    +0.0% | -903.639 |   -22685.4 |   -80214.3 |    684 | u_partition1/pcs_block[178]

The routing resources showed why the route had less room than T8's: the
vertical layers had lost an eighth of their tracks.

.. code-block:: text

   Layer  Original resources   T8          T9          T9b
   M3                          2,924,036   2,552,943   3,080,749
   M5                          2,339,883   2,025,601   2,394,931
   M7                          1,816,929   1,538,215   1,538,215

Every M7 strap drops a stack to each M2 rail of its net, and pdngen made each
stack as wide as the strap, 0.5 um on M3 to M6: twice the straps took twice
those columns out of M3 and M5, in the band and in the channels, which the
whole-outline obstruction had also narrowed by the strip that T8 used. T9 was
stopped in its second global route.

T9b: two-cut rail stacks
========================

T9b limits each rail stack to two cuts across (``-max_columns 2``), so its pads
on M3 to M6 are 0.1 um wide instead of 0.5 um; M3 and M5 then have more tracks
than in T8. A stack of two cuts has about 33 ohm against 9 ohm for seven, but
with straps twice as dense each rail segment between stacks is half as long;
by the grid's own layer values the rail's drop between two stacks falls by
about two fifths.

The tree stage needed 635 hold buffers and ended at -22.0 ps setup. The first
global route again needed extra iterations and ended without overflow on
998,518 um, but the lanes of partition 1 still missed setup by 0.65 ns:

.. code-block:: text

   wire8879/Y (BUFx12f_ASAP7_75t_R)       fanout 1, cap 97.0 fF, delay 58.5
   u_partition1/pcs_block[259]            slew 2457.6 ps, delay 818.0, arrival 2087.6, slack -652.0
   Net net8878: pin capacitance 1.73 fF, wire capacitance 95.31 fF

At placement the same net had 22 fF and the path met with 97 ps to spare. Its
global route guides stay within the box from the buffer at (92, 345) um to the
pin at (178, 385) um, 126 um apart, but a second global route of the same
stage database (same wire length, 998,518 um) reports the net's route as
570 um:

.. code-block:: text

   [INFO GRT-0237] Net net8878 global route wire length: 570.00um

The extra 440 um lie where the guides pile up, at the mouth of the channel
between partitions 0 and 1 (x = 166 to 178 um, y = 349 to 359 um), which the
guides cross on every layer from M2 to M7: the extra iterations that cleared
the overflow there sent the lanes of partition 1 back and forth through it.
This mouth is the floorplan's known congestion risk (specification,
Floorplan); T8 eased it with the strip of partition 0 that its abstract left
free, and the whole-outline obstruction takes that strip away. Setup repair
left -602.6 ps. The hold repair on the global route found 2,385 endpoints and
had not ended after 56 minutes; it was stopped, and the stage with it.

.. image:: T9b_congestion.png
   :width: 300
   :alt: Global route usage of M2 and M3 in T9b's first global route, darker
         where fuller: hot bins at the south mouth of the channel between
         partitions 0 and 1, beside the SRAM groups and along the band's
         diagonal crossings

T9c: no rows in the channels
============================

The specification counts about 245 north-edge wires and the 294 lanes of
partition 1 at the north channel's mouth, 70% of its vertical tracks
(specification, Floorplan). In T9b the channel also held rows: their rails,
the via stacks from the rails to the M7 straps every 2.4 um, and 373 cells.
T9c keeps rows beside the partitions only in the west and east margins (1,183
rows trimmed; commit ae6d216), so the channels hold wires alone, and leaves
the global route's hold repair off. The floorplan check passes 15 of 15 on its
grid, and the top's feed points are unchanged.

The tree stage needed 3,666 hold buffers this time (T9: 23, T9b: 635; the
placements differ) and ended at -19.2 ps setup at SS (TNS -0.54 ns) with hold
met at both corners, on 24,440 placed cells of 4,635.8 um2.

A first global route also gave the channels (and 10 um beyond each end) a
global route adjustment of 0.10 instead of 0.25 with
``set_global_routing_region_adjustment``. Its region first reached past the
die (GRT-0067, mended in commit 209121f), and then the router's
resource table read nonsense for every layer but M3, so the start was stopped
and the smaller adjustment left out:

.. code-block:: text

   M2         Horizontal    2520118      38411868          -1424.21%
   M3         Vertical      3089687       2253293          27.07%
   M7         Vertical      1538215      37935452          -2366.20%

Without it, the global route again needed extra iterations, and then ended
without overflow on 981,922 um (T8: 982,167 um). The lanes of partition 1 are
gone from the worst paths; what is left before repair is T8's picture, the
stream ready path into the output entries of merge 0 and the beat registers
behind ``u_merge1``'s gate:

.. code-block:: text

   Layer  Resource  Demand   Usage
   M3     2280151   460524   20.20%
   M5     1759642   293141   16.66%
   M7     1050077    50184    4.78%
   corner ss
   u_merge0.u_output.held.main_inverse[495]_reg/D (SDFHx1_ASAP7_75t_L) 1557.7 1652.7  -95.0 (VIOLATED)
   u_merge1.merge_beat[11]_reg/D (SDFHx1_ASAP7_75t_L)  894.8  838.6  -56.2 (VIOLATED)
   corner ff
   u_merge1.merge_beat[11]_reg/D (SDFHx1_ASAP7_75t_L)  602.2  538.4  -63.8 (VIOLATED)

Setup repair on the global route (14 buffers, 103 resized cells, 1 clone)
then read +0.7 ps, and after the incremental route of its changes the stage's
report reads:

.. code-block:: text

   corner ss
   stream0_data[298] (output)           1236.9 1272.6  -35.7 (VIOLATED)
   u_merge1.merge_beat[159]_reg/D (SDFHx1_ASAP7_75t_L)  852.2  843.8   -8.5 (VIOLATED)
   corner ff
   u_merge1.merge_beat[151]_reg/SI (SDFHx1_ASAP7_75t_L)  570.6  540.0  -30.6 (VIOLATED)
   tns max -384.44
   wns max -35.72

with no overflow. Against T8 at the same point (setup -73.7 ps, TNS -28.1 ns,
hold -69.4 ps) this is the first top global route near enough to route in
detail; its detailed route was started after this record was written.

.. image:: T9c_congestion.png
   :width: 300
   :alt: Global route usage of M2 and M3 in T9c after repair, darker where
         fuller: a smaller hot spot at the north channel's mouth, the hottest
         bins beside the SRAM groups and along the band's diagonal crossing

What comes next
===============

1. Route T9c in detail, then its ECO stage on the final partition views
   (P7c-F) and sign-off; the beat registers behind ``u_merge1``'s gate still
   come late at global route (hold -30.6 ps at FF after repair).
2. Find why net ``_033863_`` stops the second ECO round, and run it on the
   partition from P7c-F's extraction.
3. The top's hold repair on the global route had not ended after 56 minutes
   in T9b; keep it only if its result justifies that.
