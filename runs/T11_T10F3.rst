=====================================================================
T11, T11b, T10-F2 and T10-F3: the top's final layout and its sign-off
=====================================================================

The machine and build folder of P9-F and T10-F were kept. T10-F had left the
top without a final database: its ECO stage's hold repair put about 4,500
buffers in and its route stalled near 2,250 markers. This record follows the
cause of that hold at the top, two trials of the global route (T11, T11b),
and two ECO runs on T10's route (T10-F2, T10-F3) that gave the top its final
database, GDS, views and sign-off. The partition is P9-F's throughout, with
its outputs and views unchanged.

The flow changes of this record are in the commit that adds it. T11 ran by
make with ``grt_hold_repair 1``; T11b by make in a build folder of its own
holding copies of the partition's stages up to its tree; T10-F2 and T10-F3 by
the commands of the Makefile's rules for the extraction, the ECO stage
(including its start after a stop), the outputs and the views, typed out in
shell scripts, since make would have run the partition's ECO stage again
once ``flow/eco.tcl`` changed (its stamp holds that file). Databases, logs and
reports stay in the build folder; the pictures and excerpts are copied here.

Where the top's hold comes from
===============================

T10-F's repair found 1,875 endpoints under its 8 ps hold margin at FF.
Timed at FF on T10's route and extraction with P9-F's views, the misses lie
nearly all in the output stage and merge of stream 1 (largest groups):

.. code-block:: text

   endpoints  worst (ps)  group
         450     -31.6    u_merge1.merge_beat[*]_reg/D
         403     -37.1    u_merge1.u_output.held (main entries), D
          82     -18.1    u_lookup1.compare_subif[*]_reg/D
          23     -25.8    stream1_key[*]_reg/D
          22      -9.2    u_merge0.south_beat[*]_reg/D
          19     -43.4    u_merge1.u_output.held, SI

The capturing registers hang on leaves of the register tree
(``clk_root_regs``) that come late: a leaf buffer such as
``clkbuf_leaf_161_clk_root_regs`` took 67 to 77 ps with 6 to 7 fF of load,
against 16 to 20 ps for a leaf of a gated branch, because its input slew was
80 to 138 ps. Those leaves stand in the 10 um gaps between the three table
memories of stream 1, fed from level-5 buffers on the other side of a
memory: ``clkbuf_5_24_0_clk_root_regs`` at (251.2, 253.5) um drives leaves at
x = 283 to 287 um, across ``u_lookup1.u_overflow.u_ram`` (x = 263 to 280 um).
The launching registers hang on the compact gated branches (``spare_clk``,
``south_clk``), so a spare-to-held path starts at 422 ps and ends at 550 to
564 ps at FF.

On the global route (T10's database, same path) the capture was already at
557 ps and the hold -14.8 ps after the tree stage's repair; the detailed route
moved both clocks by another 20 ps against it. Before that route, on the
tree stage's estimate, every gated branch lay within 32 ps of the mean of the
ungated registers at SS, so the gate alignment of the tree stage held; the
late leaves are the tail of the register tree itself.

A second fault was found on the way: the tree stage names its SRAM, gate
delay and block delay buffers after their output nets, and the SPEF's name
map then gives net and cell one name. The reader took the nets' internal
nodes for pins of the cells (STA-1652) and dropped them, so 30 clock nets of
the top (165 of the partition) lost their wires in the route's and the ECO
stage's timing. Extracted again with those cells renamed first, the top's
worst hold changed by less than 1 ps, and the SRAM write data's hold moved
from -11.3 to -17.4 ps; the partition's ECO repair on the renamed extraction
found 1,039 setup endpoints where P9-F's found 1,030, and inserted 1,697
hold buffers where P9-F's inserted 1,648. Extraction and the ECO stage now
rename such cells before the SPEF is written and read (``flow/names.tcl``);
the final stage had already renamed them.

T11: hold repair on the global route
====================================

T11 set ``grt_hold_repair 1`` and ran the top's tree and global route again
by make (the tree stage's figures came out as T10's). The repair on the first
global route met hold in under ten minutes:

.. code-block:: text

   [INFO RSZ-0094] Found 328 endpoints with setup violations.
       final |       0 |     225 |       14 |      3 |     3 |    +0.0% |  -10.241 |      -10.2 |     -198.9 |     58 | u_merge0.u_output.held.main_inverse\[425\]_reg/D
   [INFO RSZ-0046] Found 1517 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -22.953 | -4705.362 | u_merge1.u_output.held.main_inverse[346]_reg/D
       final |       0 |     324 |            0 |    +0.1% |   8.004 |   0.000 | u_partition0/pcs_slot[13]

The second global route, from the start as the stage does after such a
repair, needed 40 extra iterations and read hold -38.6 ps at FF and setup
-54.7 ps at SS (TNS -3.80 ns) again, and the stage took 56 minutes where
T10's took 18. Its worst hold is a scan link between two output registers of stream
1, whose capturing leaf took 78 ps against 24 ps for the launching one; the
worst setup is ``stream1_ready`` into an output entry through a BUFx2 of 207
ps. T11 was not routed, and ``grt_hold_repair`` is off again.

.. image:: T11_congestion.png
   :width: 300
   :alt: Global route usage of M2 and M3 in T11's second global route, darker
         where fuller

T11b: the stream-1 memories moved in from the east edge
=======================================================

T11b placed the east memory group 36 um in from the east margin instead of
4.32 um (a trial setting, not kept), so that the output stages could sit at
the east edge outside the memory gaps, and ran the top from synthesis to
global route without hold repair there:

.. list-table::
   :header-rows: 1

   * - At global route, after repair
     - T10
     - T11b
   * - Setup at SS
     - -36.2 ps
     - -141.0 ps, TNS -64.8 ns
   * - Hold at FF
     - -35.3 ps
     - -27.1 ps
   * - Overflow
     - 0
     - 0

Hold improved by 8 ps, but setup fell to -141 ps, its worst paths ending in
the output entry of stream 0 (``u_merge0.u_output``), whose data cross the
band to the east edge and now pass the moved memory group; those paths were
not read further. The trial is recorded and not kept; the floorplan needs
another answer for the output stages of both streams.

.. image:: T11b_congestion.png
   :width: 300
   :alt: Global route usage of M2 and M3 in T11b: hot bins in the gaps of
         the moved east memory group and at the east edge

T10-F2: the ECO stage without hold repair
=========================================

With hold left to sign-off's list (``eco_hold_repair 0``), the ECO stage on
T10's route repaired slew and setup and routed 80 nets:

.. code-block:: text

   eco: 30 cells renamed apart from their nets
   [INFO RSZ-0034] Found 46 slew violations.
   [INFO RSZ-0038] Inserted 36 buffers in 46 nets.
   [INFO RSZ-0094] Found 223 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -24.900 |     -128.7 |    -1616.1 |    223 | u_lookup1.stored_word\[5\]\[5\]_reg/D
       final |       0 |      75 |        0 |      1 |     1 |    +0.0% |    0.486 |        0.0 |        0.0 |      0 | u_merge0.u_output.held.main_inverse\[395\]_reg/D
   eco: hold repair off (eco_hold_repair 0)
   eco: 40 new or resized cells padded by one site on each side
   eco: 70 flavour swaps keep their wires, 80 changed nets to route again

Its route, on twelve threads, ended clean in five passes (1,668, 205, 152,
5, 0) and 20 minutes at a peak of 22.2 GB, without a router stop, and the
outputs and views followed in four minutes.

``signoff run signoff/sungari_fxm.toml -j 8 --record`` took 67 minutes and
ended FAIL:

.. code-block:: text

   FAIL  crossings    6 of 8 items passed, 254 s
           fail other/request_data[*]_reg: u_sensor_capture.u_toggle_sync.data_in[0]_reg: matches no crossing that an earlier entry has not taken
           fail qualified/sensor_held_word[*]_reg: scan_out[75] takes sensor_held_word[*]_reg with no select, enable or clock gate that follows from a listed synchroniser out of sensor_clk
   FAIL  lvs          7 of 8 items passed, 1297 s
           fail pending/shorts: nothing fails under the pending row sungari_fxm:lvs:shorts: remove the row
   FAIL  electrical   4 of 13 items passed, 1787 s
           fail capacitance/shift/SS: 26 pins over; worst input13963/Y 136.4 fF (at most 92.16), input13975/Y 132.4 fF (at most 92.16)
           fail slew/func/SS: 70 pins over; worst input13948/Y 0.7818 ns (at most 0.32), input13937/Y 0.7316 ns (at most 0.32)
   OPEN  slack        28 of 36 items passed, 1787 s
           fail setup/func/SS: -0.004932 ns (at least 0), stream0_ready to u_merge0.u_output.held.main_inverse[432]_reg/D; 16 of 16799 endpoints miss
           fail hold/func/FF: -0.041865 ns (at least 0), u_merge1.south_beat[308]_reg/QN to u_merge1.u_output.held.main_inverse[468]_reg/SI; 1148 of 16708 endpoints miss
   FAIL  macros       15 of 16 items passed, 1929 s
           fail pending/lef/fxm_partition: nothing fails under the pending row sungari_fxm:macros:lef/fxm_partition: remove the row
   FAIL  drc          3 of 5 items passed, 3128 s
           fail pending/rule/M1.A.1: nothing fails under the pending row sungari_fxm:drc:rule/M1.A.1: remove the row
           fail rule/V6.S.1-2-3: 11536 of 'Min. spacing between V6 : 45nm' at (307.02, 217.01) in sungari_fxm, (306.95, 217.01) in sungari_fxm, (306.89, 217.01) in sungari_fxm and 11533 more
   OPEN  clocks       19 of 22 items passed, 3139 s
           fail port_skew/func/SS/clk: 0.070297 ns (at most 0.04444), u_merge1.u_output.held.main_inverse[360]_reg/CLK at 0.7975, mean 0.7272; 318 of 1454 port registers over
   OPEN  ir           0 of 2 items passed, 3688 s
           fail drop/VDD: 1.6084 % (at most 1.2), 11.3 mV at u_partition1 (258.24, 433.584)
           fail drop/VSS: 1.8473 % (at most 1.2), 12.9 mV at u_partition2 (86.43, 85.32)
   FAIL  routing      6 of 7 items passed, 4012 s
           fail pending/rules/*: nothing fails under the pending row sungari_fxm:routing:rules/*: remove the row
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL sungari_fxm (not signed off): 19 passed; failed: crossings, macros, routing, drc, lvs, electrical; open: ir, slack, clocks, levels

Four failures are pending rows of T8-F that nothing fails under any more: the
GDS has no short, the routed layout no router marker at the sensor, no M1
area marker, and the partition's abstract is the same at both stages. The
others each have a cause:

- Crossings: the placement stage stitches the sensor_clk chain by location,
  and on T10's placement it ends at ``sensor_held_word[10]_reg`` rather than
  at the toggle synchronizer's input flop, which the crossing list named.
  The list now names the held sensor word for the chain end.
- Electrical: the worst slews and loads are on input buffers of ``scan_in``
  ports (``input13948`` drives ``scan_in[1]``, ``input13963``
  ``scan_in[33]``) and their long wires to the partitions. The functional
  constraints hold the scan inputs at 0, and ``repair_design`` leaves such
  constant nets alone. On T10-F2's database, timed on its final extraction,
  ``repair_design`` found 15 slew violations with the scan ports held and 64
  with them free; free, it resized 52 cells and inserted 3 buffers, and 9
  pins stayed over at SS, the worst ``request_address[6]_reg/D`` at 0.416 ns
  behind the BUFx12f that ``reg_addr[6]`` drives down the channel. The ECO
  stage now frees the scan ports for its ``repair_design``.
- Setup: the ECO's repair read +0.5 ps, sign-off -4.9 ps on 16 endpoints. The
  top's ECO now repairs setup to a 10 ps margin (``eco_setup_margin``).
- DRC: the 11,536 V6 spacing markers all lie over the six table memories,
  whose grid connection from M7 down to their M4 bars used pdngen's default
  cut arrays (cut spacing 34 nm against the rule's 45). The memory connection
  now takes the 78 nm cut pitch of the other stacks; on the tree stage's
  floorplan every V6 array of the grid then has 46 nm spacing (read from the
  database's via parameters; the DRC deck has not run on it, and T10's route
  was built on the old grid).
- Hold, port skew: the late leaves above.
- IR drop: 1.61% on VDD and 1.85% on VSS against 1.2%, at points over
  partitions 1 and 2; T8-F read 1.41% and 1.69% at clock root buffers in the
  band.

``make scan-shift-sungari_fxm`` passed on T10-F2's netlist: 76 of 76 chains
shift correctly, the longest 994 flops, in 650 s.

T10-F3: the ECO stage with the scan ports free and a setup margin
=================================================================

T10-F3 ran the ECO stage of commit 6578a12 on T10's route and the renamed
extraction: ``repair_design`` with the scan ports free, setup to a 10 ps
margin, no hold repair. The repair ran with ``ECO_STOP_BEFORE_ROUTE=1`` while
T10-F2's sign-off still read the final database, and the route started from
the saved database once it had finished:

.. code-block:: text

   [INFO RSZ-0034] Found 102 slew violations.
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0039] Resized 52 instances.
   [INFO RSZ-0038] Inserted 40 buffers in 52 nets.
   [INFO RSZ-0094] Found 488 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -24.900 |     -128.7 |    -1616.1 |    488 | u_lookup1.stored_word\[5\]\[5\]_reg/D
       final |       0 |     218 |        0 |      5 |     2 |    +0.0% |    2.155 |        0.0 |        0.0 |     47 | u_merge0.u_output.held.main_inverse\[500\]_reg/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   eco: hold repair off (eco_hold_repair 0)
   eco: 154 new or resized cells padded by one site on each side
   eco: 130 flavour swaps keep their wires, 309 changed nets to route again

``RSZ-0062`` says that 47 endpoints stayed under the 10 ps margin; none was
under 0. The route of the 309 nets, on twelve threads, ended clean in five
passes (4,727, 250, 177, 8, 0) and 25 minutes at a peak of 20.1 GB, with
909,988 um of wire; outputs and views took four minutes.

.. image:: T10F3_final.png
   :width: 300
   :alt: The top's final layout: signal wires by layer in the band between
         the four partitions and in the channel between the northern pair,
         the sensor's halo empty at the band's middle

``signoff run signoff/sungari_fxm.toml -j 8 --record`` took 75 minutes, with
the flat timing beside it for its first 23 minutes, and ended FAIL:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 898 s
   FAIL  lvs          7 of 8 items passed, 1927 s
           fail pending/shorts: nothing fails under the pending row sungari_fxm:lvs:shorts: remove the row
   FAIL  electrical   4 of 13 items passed, 2525 s
           fail capacitance/shift/SS: 1 pins over; worst input13973/Y 92.75 fF (at most 92.16)
           fail slew/func/SS: 32 pins over; worst wire15442/A 0.9965 ns (at most 0.32), wire9311/A 0.5824 ns (at most 0.32)
           fail slew/func/FF: 19 pins over; worst wire15442/A 0.8945 ns (at most 0.32), wire15418/A 0.508 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 2526 s
           fail setup/func/SS: -0.001391 ns (at least 0), stream0_ready to u_merge0.u_output.held.main_inverse[489]_reg/D; 3 of 16799 endpoints miss, by 0.002966 ns in all
           fail hold/func/SS: -0.03587 ns (at least 0), u_merge1.south_beat[308]_reg/QN to u_merge1.u_output.held.main_inverse[468]_reg/SI; 264 of 16708 endpoints miss, by 2.591 ns in all
           fail hold/func/FF: -0.041877 ns (at least 0), u_merge1.south_beat[308]_reg/QN to u_merge1.u_output.held.main_inverse[468]_reg/SI; 1154 of 16708 endpoints miss, by 14.09 ns in all
   FAIL  macros       15 of 16 items passed, 3038 s
           fail pending/lef/fxm_partition: nothing fails under the pending row sungari_fxm:macros:lef/fxm_partition: remove the row
   OPEN  ir           0 of 2 items passed, 3282 s
           fail drop/VDD: 1.6084 % (at most 1.2), 11.3 mV at u_partition1 (258.24, 433.584)
           fail drop/VSS: 1.8473 % (at most 1.2), 12.9 mV at u_partition2 (86.43, 85.32)
   FAIL  drc          3 of 5 items passed, 4029 s
           fail pending/rule/M1.A.1: nothing fails under the pending row sungari_fxm:drc:rule/M1.A.1: remove the row
           fail rule/V6.S.1-2-3: 11536 of 'Min. spacing between V6 : 45nm' at (307.02, 217.01) in sungari_fxm, (306.95, 217.01) in sungari_fxm, (306.89, 217.01) in sungari_fxm and 11533 more
   OPEN  clocks       19 of 22 items passed, 4356 s
           fail port_skew/func/SS/clk: 0.070576 ns (at most 0.04444), u_merge1.u_output.held.main_inverse[360]_reg/CLK at 0.7978, mean 0.7272; 324 of 1454 port registers over
   FAIL  routing      6 of 7 items passed, 4504 s
           fail pending/rules/*: nothing fails under the pending row sungari_fxm:routing:rules/*: remove the row
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL sungari_fxm (not signed off): 20 passed; failed: macros, routing, drc, lvs, electrical; open: ir, slack, clocks, levels

Against T10-F2, crossings now pass, setup misses on 3 endpoints by 1.4 ps
instead of 16 by 4.9 ps, 32 pins are over the slew limit instead of 70 and
one load instead of 26; but the worst slew rose from 0.782 to 0.997 ns:
``wire15442``, a BUFx16f on the chain of wire buffers of ``scan_in[65]``, now
hangs behind a BUFx2 (``wire23642``) that the repair put in on the global
route's estimate. Hold, port skew, IR drop and the V6 markers are T10-F2's.

The four pending rows that nothing fails under (the GDS's shorts, the
abstract of the tree stage, M1 area, the route markers at the sensor) are
removed from signoff/pending. The items of lvs, macros and routing besides
those rows passed, and drc's other failing item is the V6 spacing, which is
pending. With the rows removed, ``signoff run signoff/sungari_fxm.toml -j 10
--only lvs,macros,routing`` on T10-F3's layout (its own output folder) passed
all three in 27 minutes:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 831 s
   PASS  macros       15 of 15 items passed, 1549 s
   PASS  routing      6 of 6 items passed, 1611 s

drc has not run again; its M1.A.1 row is gone and its V6 item has a row. The
remaining misses each have a row in signoff/pending.

The project's own checks on the final layouts:

- ``make scan-shift-sungari_fxm`` on T10-F3's netlist: 76 of 76 chains
  shift correctly, the longest 994 flops.
- ``make flat-timing FLAT_FROM=flow`` (P9-F's partition in T10-F3's top,
  each copy with its SPEF):

  .. code-block:: text

     mode   corner  setup WNS (ps)  setup TNS (ps)  violators  hold WNS (ps)  hold TNS (ps)  violators  unannotated  check_setup  time (s)  result
     func   SS      -65.2           -20047.7        1120       -35.9          -2733.1        298        0            0            367       FAIL
     func   FF      86.6            0.0             0          -41.9          -17909.6       1424       0            0            366       FAIL
     shift  SS      673.1           0.0             0          -35.9          -2733.1        298        0            0            317       FAIL
     shift  FF      785.6           0.0             0          -41.9          -17909.6       1424       0            0            323       FAIL

  The worst setup path starts at the top's ``cfg_wdata[0]_reg``, clocked at
  791 ps at SS through fourteen delay buffers, a gate delay buffer and the
  configuration engine's command gate, and ends in partition 2's slot entry,
  clocked at 618 ps; between them a BUFx2 (``place10540``) drives 38.8 fF to
  the partition pins at 260 ps of slew. The worst hold is the top's own
  output stage of stream 1, as in sign-off.
- ``make check-targets``: the floorplan and scan checks pass on both final
  databases (top: 7,337 scan flops, SLVT 11.3% of 34,114 logic cells,
  routing up to M7, channels 12.000 um, no cell and no signal wire in the
  sensor's halo; partition: SLVT 17.4%), the sensor's supply pins drop
  0.58% and 0.44% (limit 1%), and the two levels' drops add to 2.34% on VDD
  and 2.61% on VSS against 2%, which fails.

Next
====

1. Keep the output stages of both streams out of the gaps between the table
   memories and within reach of the east edge: T11b showed that moving the
   east group in costs stream 0 more than it gives stream 1, so the answer
   lies in the stages' own placement (a region at the east edge, or memory
   gaps without rows), judged at global route by hold at FF, setup at SS and
   the leaves' input slew.
2. Build the top on the grid of commit 6578a12 (V6 cut pitch over the
   memories) and read the V6 markers again.
3. The top's ECO repair_design, timed on the global route's estimate, put a
   BUFx2 ahead of a BUFx16f on a scan wire; the long wires of the scan inputs
   belong to the placement stage's buffering, with the scan ports free there
   too.
4. The partition's ECO stage again on the new flow (renamed cells), and its
   second round, which stops on RSZ-0074 even after a fresh global route of
   the final database (tried on P9-F in a build folder of its own, with a
   full ``global_route`` ahead of the stage's incremental start, not kept:
   the same net of a first-round clone, "found route to 1 pins, expected
   25").
5. The top's IR drop at the partitions (1.61% and 1.85%) and the levels' sum.
