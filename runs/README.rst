====
Runs
====

Each run that decided something has a record beside this table. Figures at
placement are static timing at the SS corner (0.63 V, 100 C) with ideal clocks
and estimated wire parasitics, from the placement stage's own report. Hold,
routing overflow and DRC are judged only once a clock tree and routing exist,
so those columns read "not run" until then.

.. list-table:: Runs
   :header-rows: 1
   :widths: 6 14 12 12 9 9 8 8 8 12 10

   * - Run
     - Level and change
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - P1
     - ``fxm_partition``, first complete RTL
     - before 5965fad
     - placement
     - 0 (worst +51.6)
     - 0
     - not run
     - not run
     - not run
     - 11,440
     - 72,308
   * - S1
     - ``fxm_partition`` with ``CLIENTS = 12``
     - 5965fad
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 12,600 (with banks)
     - 79,222
   * - A1
     - ``fxm_partition``, logic mapped for area
     - 5965fad
     - placement
     - -1,664.6
     - -54,102.7
     - not run
     - not run
     - not run
     - 11,590
     - 72,879
   * - P2
     - ``fxm_partition``, RTL update
     - 5965fad
     - placement
     - 0 (worst +107.5)
     - 0
     - not run
     - not run
     - not run
     - 11,470
     - 74,458
   * - T1
     - ``sungari_fxm`` on the views of P2
     - 5965fad
     - placement
     - 0 (worst +1.2)
     - 0
     - not run
     - not run
     - not run
     - 4,308
     - 23,856
   * - P3
     - ``fxm_partition``, 8-bit row descriptor
     - 3bbba3f
     - placement
     - 0 (worst +110.6)
     - 0
     - not run
     - not run
     - not run
     - 11,137
     - 72,755
   * - P4
     - ``fxm_partition`` against the specification's port budgets
     - 3bbba3f
     - placement
     - 0 (worst +3.2)
     - 0
     - not run
     - not run
     - not run
     - 11,176
     - 73,116
   * - T2
     - ``sungari_fxm`` on the views of P4
     - 3bbba3f
     - placement
     - 0 (worst +65.8)
     - 0
     - not run
     - not run
     - not run
     - 4,260
     - 23,532
   * - P5
     - ``fxm_partition``, chains stitched, first clock tree and global route
     - 3bbba3f
     - global route (detailed route running)
     - -177.8 at global route (-68.5 after the tree)
     - -29,803
     - -140.7 (not repaired)
     - 0
     - not run
     - 11,111 (placed)
     - 72,775 (placed)
   * - C2
     - ``fxm_partition``, trial of SRAM clock buffers and gate delays on P5
     - 3bbba3f
     - clock tree, before repair
     - -173.5
     - not reported
     - -106.9
     - not run
     - not run
     - not reported
     - 76,589
   * - T3
     - ``sungari_fxm`` on partition views from placement and from P5's tree
     - 3bbba3f
     - clock tree, stopped in hold repair
     - -52.8 placed; -149.3 after the tree
     - -575 placed
     - -151.5 (5,285 endpoints)
     - not run
     - not run
     - 4,373 (placed)
     - 25,043 (placed)
   * - T4
     - ``sungari_fxm`` with partition pins delayed to the top's mean
     - 3bbba3f
     - global route, stopped with overflow
     - -157.5 after the tree, apart from the reset input
     - -29,289
     - +6.3 with 11,740 hold buffers
     - not removed after 25 extra iterations
     - not run
     - 4,373 (placed)
     - 25,043 (placed)
   * - T4g
     - ``sungari_fxm``, three-iteration global route of T4's tree, to locate
       the overflow
     - 3bbba3f
     - global route (scratch)
     - not reported
     - not reported
     - not reported
     - 69,020 (west edge over partitions 0 and 2)
     - not run
     - 4,373 (placed)
     - 25,043 (placed)
   * - P6
     - ``fxm_partition``, first pass through the Makefile to detailed route
     - 3bbba3f
     - detailed route, after its first pass
     - -51.1 after the tree; -281.7 at global route
     - -5,578 after the tree; -56,085 at global route
     - -46.5 after the tree (12,510 buffers); -122.3 at global route
     - 0 after 17 extra iterations
     - 63,215 router markers after the first pass
     - 11,109 (placed); 15,428 after the tree
     - 72,743 (placed)
   * - T5
     - ``sungari_fxm`` on 6.48 um edge strips, views from P6's tree, pins
       delayed by boundary slack
     - 3bbba3f
     - detailed route: stopped on DRT-0073 (sensor pins), then rebuilt on
       the corrected sensor view and routing at the session's end
     - -137.2 placed; -334.4 after the tree (``scan_out``); -331.3 at
       global route
     - -1,695 placed; -19,009 after the tree; -6,552 at global route
     - met after the tree with 9,340 buffers; -77.6 at global route
     - 0 after 10 extra iterations
     - 10,800 router markers after the first pass, 24 after the sixth
     - 4,453 (placed)
     - 24,701 (placed)
   * - P7
     - ``fxm_partition``, lane word copies and hold multiplexers, on P6's
       flow
     - bab57a5
     - global route
     - -33.8 after the tree; -52.3 at global route
     - -12,900 after the tree; -23,900 at global route
     - -21.9 at FF after the tree (9,850 buffers); -47.3 at global route
     - 0
     - not run
     - 11,507 (placed)
     - 73,309 (placed)
   * - P7b
     - ``fxm_partition``, P7 with the stitch by branch, SRAM clocks three
       stages up and a 540 ps ``beat_ready`` budget
     - bab57a5
     - detailed route; ECO stage stopped on DRT-1231
     - -2.2 placed; -29.6 after the tree; -75.8 at global route
     - -4.5 placed; -631 after the tree; -5,741 at global route
     - -18.2 at FF after the tree (1,957 buffers); -43.2 at global route
     - 0 after 12 extra iterations
     - 0 router markers after 12 passes (56,562 after the first)
     - 11,508 (placed)
     - 73,354 (placed)
   * - T6
     - ``sungari_fxm`` on the frozen RTL and P7b's views, setup to
       ``scan_out`` cut in ``func``
     - bab57a5
     - global route
     - 0 placed; -80.2 after the tree; -224.1 at global route
     - 0 placed; -7,771 after the tree; -25,773 at global route
     - met after the tree with 5,762 buffers; -115.9 at global route
     - 0 after 22 extra iterations
     - not run
     - 4,459 (placed)
     - 24,764 (placed)
   * - T7
     - ``sungari_fxm``, output skid buffers on hold multiplexers
     - fd642c9
     - global route, stopped with overflow after repair
     - 0 placed; -17.1 after the tree; -131.5 at global route before repair
     - 0 placed; -3,208 after the tree
     - -31.4 at FF after the tree (49 buffers)
     - 0 before repair, 3 after it (GRT-0116)
     - not run
     - 4,598 (placed)
     - 23,975 (placed)
   * - T8
     - ``sungari_fxm`` with each merge's ``table_hold`` register kept
     - 12439c8
     - detailed route (1 h 12 min)
     - -0.7 placed; -26.8 after the tree; -73.7 at global route
     - -1.0 placed; -7,039 after the tree; -28,136 at global route
     - met after the tree with 4,072 buffers; -69.4 at global route
     - 0
     - 9 router markers at the sensor
     - 4,596 (placed)
     - 23,992 (placed)
   * - P7b-F
     - ``fxm_partition``, P7b's route finalized without the ECO's repair
     - 12439c8
     - GDS, views, ``signoff run`` (FAIL)
     - -116.2 at SS (sign-off)
     - 894 endpoints, -15,950 (sign-off)
     - -32.3 at FF, -36.3 in shift (sign-off)
     - 0
     - 18 M1 minimum-area markers; 7 M1.A.1 in the sampled windows
     - 12,723 (final)
     - 81,044 (final)
   * - T8-F
     - ``sungari_fxm``, T8's route finalized without the ECO's repair
     - 12439c8
     - GDS, views, ``signoff run`` (FAIL)
     - -59.0 at SS (sign-off)
     - 534 endpoints, -18,430 (sign-off)
     - -68.9 at SS, -68.1 at FF (sign-off)
     - 0
     - 65,975 V6.S markers in the grid, 4 M1.A.1; 3 LVS shorts
     - 5,929.6 (final)
     - 38,727 logic cells (final)
   * - P7c-F
     - ``fxm_partition``, P7b's route through the ECO stage's repair and
       route, views with whole-outline obstructions
     - 12439c8
     - GDS, views, ``signoff run`` (OPEN)
     - -80.7 at SS (sign-off)
     - 510 endpoints, -6,509 (sign-off)
     - -25.5 at FF, -34.0 in shift (sign-off)
     - 0
     - 0 router markers; drc passes
     - 12,775 (final)
     - 81,705 logic cells (final)
   * - T9
     - ``sungari_fxm``, abstract over the whole outline, M7 straps every
       4.8 um, V6 cut pitch, ICGx4 gates, hold repair on the global route
     - 12439c8
     - global route, stopped in its second global route
     - -10.2 after the tree; -1,446.1 at global route before repair, -903.6
       after
     - -1,339 after the tree
     - -13.8 at FF after the tree (23 buffers)
     - 0 after extra iterations
     - not run
     - not kept (T9b overwrote the report)
     - not kept
   * - T9b
     - T9 with rail stacks two cuts wide
     - 12439c8
     - global route, stopped in its hold repair after 56 minutes
     - -22.0 after the tree; -652.0 at global route before repair, -602.6
       after
     - -4,632 after the tree
     - -33.3 at FF after the tree (635 buffers)
     - 0 after extra iterations
     - not run
     - 4,599 (placed)
     - 24,043 (placed)
   * - T9c
     - T9b without rows in the channels or under the partitions, hold repair
       on the global route off
     - 12439c8
     - global route
     - -19.2 after the tree; -95.0 at global route before repair, -35.7 after
     - -541 after the tree; -384 at global route after repair
     - met after the tree (3,666 buffers); -8.5 at SS and -30.6 at FF at
       global route after repair
     - 0 after extra iterations
     - not run
     - 4,636 (placed)
     - 24,440 (placed)
   * - P8
     - ``fxm_partition`` rebuilt, global route adjustments of 0.45 on M2 and
       0.35 on M3
     - 12439c8
     - detailed route, stopped in its second pass
     - -29.6 after the tree; -118.5 at global route after repair
     - -631 after the tree; -7,562 at global route after repair
     - -51.1 at SS and FF at global route, left to the ECO stage
     - 0
     - 47,320 after the first pass
     - not kept
     - not kept
   * - T9d
     - ``sungari_fxm`` rebuilt on T9c's flow
     - 12439c8
     - global route
     - -19.2 after the tree; -51.0 at global route after repair
     - -541 after the tree; -813 at global route after repair
     - met after the tree (3,666 buffers); -17.0 at SS and -30.8 at FF at
       global route after repair
     - 0
     - not run
     - not kept
     - not kept
   * - P9
     - ``fxm_partition`` rebuilt by make on a new machine (P8's flow)
     - 12439c8
     - detailed route clean; ECO route running at this record
     - -118.5 at global route after repair; -1.7 in the ECO's repair on the
       route's extraction
     - -7,562 at global route after repair
     - -51.1 at SS and FF at global route; -10.6 at FF in the ECO's repair
       (1,648 buffers)
     - 0
     - 0 after six passes (2 h 16 min); ECO route 18,089 after its first
       pass, 3,343 after its second
     - not kept
     - not kept
   * - T10
     - ``sungari_fxm`` rebuilt by make on T9c's flow
     - 12439c8
     - detailed route (35 min, seven passes)
     - -19.2 after the tree; -36.2 at global route after repair
     - -541 after the tree; -400 at global route after repair
     - met after the tree (3,666 buffers); -10.3 at SS and -35.3 at FF at
       global route after repair
     - 0
     - 0 router markers
     - not kept
     - not kept
   * - P9-F
     - ``fxm_partition``, P9's route through the ECO stage (flavour swaps keep
       their wires, route on twelve threads), outputs, views and sign-off
     - 12439c8
     - GDS, views, ``signoff run`` (OPEN)
     - -1.7 in the ECO's repair; -82.4 at SS (sign-off)
     - 715 endpoints, -20,250 (sign-off)
     - -10.6 at FF in the ECO's repair (1,648 buffers); -9.6 at FF in func,
       -33.4 in shift (sign-off)
     - 0
     - 0 router markers after a stop (DRT-1231) and a second start; drc passes
     - 12,894 (final)
     - 68,245 logic cells, 82,932 placed (final)
   * - T10-F
     - ``sungari_fxm``, T10's route through the ECO stage on P9-F's views
     - 12439c8
     - ECO route stopped, not converging
     - -24.8 before the ECO's repair, met after it (estimated)
     - -1,620 before the ECO's repair, 0 after it (estimated)
     - -43.4 at FF before the ECO's repair, -39.1 after it (about 4,500
       buffers, RSZ-0064)
     - 0
     - ECO route 16,790 after its first pass, 2,250 after its eighth
     - not written
     - not written
   * - T11
     - ``sungari_fxm``, T10's tree stage again with hold repair on the global
       route (``grt_hold_repair 1`` on commit cbf7bd1, not kept)
     - 12439c8
     - global route (56 min), not routed
     - -10.2 after repair on the first global route; -54.7 at SS after the
       second
     - -199 after repair; -3,800 after the second global route
     - -23.0 at FF met with 324 buffers on the first global route; -38.6 at
       FF after the second
     - 0
     - not run
     - not kept
     - not kept
   * - T11b
     - ``sungari_fxm``, trial floorplan on commit cbf7bd1 with the east
       memory group 36 um in from the east margin (not kept)
     - 12439c8
     - global route
     - -12.4 after the tree; -141.0 at global route after repair
     - -64,793 at global route
     - met after the tree (1,456 buffers); -27.1 at FF at global route
     - 0
     - not run
     - not kept
     - not kept
   * - T10-F2
     - ``sungari_fxm``, T10's route through the ECO stage of commit 6578a12
       without its scan port and margin changes and without hold repair
       (``eco_hold_repair 0``), outputs, views and sign-off
     - 12439c8
     - GDS, views, ``signoff run`` (FAIL)
     - +0.5 in the ECO's repair; -4.9 at SS (sign-off, 16 endpoints)
     - -48 (sign-off)
     - -41.9 at FF, 1,148 endpoints (sign-off)
     - 0
     - 0 router markers (80 nets, five passes); 11,536 V6 spacing markers
       (sign-off)
     - see T10-F3
     - see T10-F3
   * - T10-F3
     - ``sungari_fxm``, T10's route through the ECO stage of commit 6578a12
       (scan ports free for repair_design, setup margin 10 ps, no hold
       repair), outputs, views and sign-off
     - 12439c8
     - GDS, views, ``signoff run`` (FAIL)
     - +2.2 in the ECO's repair; -1.4 at SS (sign-off, 3 endpoints)
     - -3 (sign-off)
     - -41.9 at FF, 1,154 endpoints; -35.9 at SS, 264 (sign-off)
     - 0
     - 0 router markers (309 nets, five passes); 11,536 V6 spacing markers
       (sign-off)
     - 5,597 (final)
     - 17,917 at synthesis
   * - T12
     - ``sungari_fxm``, trial floorplan on commit 5e04d10 without rows in
       the gaps between stream 1's table memories (not kept)
     - 12439c8
     - global route
     - -57.2 at global route
     - -20,531 at global route
     - -12.8 at SS, -32.6 at FF (-79.2 at the sensor's enable) at global
       route
     - not reported
     - not run
     - not kept
     - not kept
   * - P9-G
     - ``fxm_partition``, P9's route through the ECO stage of commit dd10631
       (placement estimates for changed nets), failed and reverted
     - 12439c8
     - ECO route, stopped (DRT-0206)
     - +0.1 in the ECO's repair
     - not reported
     - -15.4 at FF in the ECO's repair (1,653 buffers)
     - not run
     - 1,715 router markers after the third pass, then DRT-0206
     - not kept
     - not kept
   * - T13
     - ``sungari_fxm`` from the power grid of commit 6578a12 (memory cut
       pitch) to its detailed route, on P9's tree-stage views
     - 12439c8
     - detailed route
     - not read
     - not read
     - not read
     - not read
     - 0 router markers
     - not read
     - not read
   * - P13
     - ``fxm_partition``, P9's route through the ECO stage of commit 51e98a8
       (placement estimates, changed pins)
     - 12439c8
     - sign-off (FAIL)
     - -53.8 at SS (809 endpoints)
     - not reported
     - -10.4 at FF (117); shift -31.8 at SS
     - not run
     - 0 router markers, but 1,675 nets open (lvs, routing)
     - not read
     - not read
   * - T14
     - ``sungari_fxm``, T13's route through the ECO stage of commit 51e98a8,
       on P9-F's views
     - 12439c8
     - ECO route and outputs
     - -8.5 in the ECO's repair (placement estimates)
     - not reported
     - not repaired (eco_hold_repair 0)
     - not run
     - 0 router markers after one restart (DRT-1231), 105 nets open
     - not read
     - not read
   * - T14-R
     - ``sungari_fxm``, T14 through a second ECO round of commit fe5a310
       (open nets only), on P13's views
     - 12439c8
     - sign-off (FAIL: drc M5.W.3)
     - -45.9 at SS (553 endpoints)
     - not reported
     - -48.4 at FF (992)
     - not run
     - 0 router markers, lvs clean
     - not read
     - not read
   * - P13-R
     - ``fxm_partition``, P13 through a second ECO round of commit fe5a310
       (1,675 open nets)
     - 12439c8
     - ECO route, stopped (DRT-1231), restarted; lost unfinished with the
       build machine
     - not read
     - not read
     - not read
     - not run
     - 1,667 markers after the second pass
     - not read
     - not read
   * - P14
     - ``fxm_partition`` from an empty build folder by make (3466f2a), ECO
       stage of commit 946bf54 (constraints read after the extraction),
       outputs, views and sign-off
     - 12439c8
     - GDS, views, ``signoff run`` (FAIL on P13's three open-net rows,
       OPEN on slack and electrical)
     - -6.6 in the ECO's repair (3 endpoints); -45.5 at SS (sign-off, 481
       endpoints)
     - -4,060 (sign-off)
     - -15.2 at FF in the ECO's repair (1,651 buffers); -13.8 at FF in func
       (214), -34.6 at SS in shift (12) (sign-off)
     - 0
     - detailed route 0 markers (six passes, 2 h 30 min); ECO route 0
       markers after a stop (DRT-1231) and a second start (1 h 32 min);
       drc passes
     - 12,880 (final)
     - 74,325 at synthesis
   * - T15
     - ``sungari_fxm`` from an empty build folder by make (32673cd: memory
       stacks with 0.336 um M5 pads taken out), on P14's tree-stage views
     - 12439c8
     - detailed route (43 min)
     - -19.2 after the tree; -41.3 at global route after repair
     - -541 after the tree; -363 at global route after repair
     - met after the tree; -18.2 at SS and -20.6 at FF at global route
       after repair; -32.1 at FF on the route's extraction (693 endpoints)
     - 0
     - 0 router markers
     - not written
     - not written
   * - T15-E
     - ``sungari_fxm``, T15's route through the ECO stage of commit 32673cd
       with hold repair (``eco_hold_repair 1``), tree-stage views, work
       tree (trial)
     - 12439c8
     - ECO route and extraction
     - +10.3 in the ECO's repair; -37.1 at SS on the extraction (379
       endpoints)
     - not reported
     - +5.1 in the ECO's repair; -6.2 at FF on the extraction (11)
     - 0
     - 0 router markers (45 min)
     - not written
     - not written
   * - T15-E2
     - ``sungari_fxm``, as T15-E on the ECO stage of commit 946bf54 (trial)
     - 12439c8
     - ECO route and extraction
     - -2.4 in the ECO's repair; -45.5 at SS on the extraction (314
       endpoints)
     - not reported
     - +4.7 in the ECO's repair; -5.4 at FF on the extraction (13)
     - 0
     - 0 router markers (43 min)
     - not written
     - not written
   * - T15-F
     - ``sungari_fxm``, T15-E2 through a second ECO round of commit b3310a2
       on P14's final views, work tree (trial)
     - 12439c8
     - ECO route and extraction
     - -7.3 in the ECO's repair; -46.5 at SS on the extraction (234
       endpoints)
     - not reported
     - +7.5 in the ECO's repair; met at SS and FF on the extraction
     - 0
     - 0 router markers (26 min, twelve threads)
     - not written
     - not written
   * - P15
     - ``fxm_partition`` from an empty build folder by make (69393f0:
       constraints read again after the first global route)
     - 12439c8
     - detailed route, stopped in its third pass
     - -62.4 at global route after repair
     - -6,296 at global route after repair
     - -29.4 at FF at global route before repair
     - 0
     - 47,836 and 11,762 after the first two passes (1 h 37 min)
     - not written
     - 74,325 at synthesis
   * - T16
     - ``sungari_fxm`` from an empty build folder by make (8ee03fb: sensor
       toggle without reset), on P15's tree-stage views
     - 8ee03fb
     - global route, stopped by overflow of the incremental route after the
       repair (GRT-0116)
     - -17.0 after the tree; -24.8 in the repair at global route
     - -2,178 after the tree
     - met after the tree (5,925 hold buffers)
     - 0 after the first route; the incremental route overflowed
     - not run
     - not written
     - not written
   * - T16-G
     - T16 again from its tree, global route stage of commit 4d0f27d (second full route
       after the repair)
     - 8ee03fb
     - detailed route, stopped with every run on the build machine in its
       second pass (12,208 markers after the first); T17 routed it again
     - -87.2 at global route after the second route
     - -26,669 at global route after the second route
     - -4.6 at SS at global route
     - 0
     - not read
     - not written
     - not written
   * - P16
     - ``fxm_partition`` from P15's tree by make, global route stage of
       commit 4d0f27d (second full route after the repair)
     - 12439c8
     - detailed route, stopped with every run on the build machine in its
       pin access, before the first pass; P17 routed it again
     - -76.9 at global route after the second route
     - -8,547 at global route after the second route
     - not read
     - 0
     - not read
     - not written
     - 74,325 at synthesis
   * - T17
     - T16-G's detailed route again by make, from its global route database
       (runs/P17_T17.rst)
     - 8ee03fb
     - detailed route and extraction
     - -75.9 at SS on the extraction, tree-stage partition views
     - -24,652 on the extraction
     - -56.1 at FF on the extraction
     - 0
     - 0 router markers after seven passes (2 h 03 min, eight threads)
     - not written
     - not written
   * - P17
     - P16's detailed route again by make, from its global route database
       (runs/P17_T17.rst)
     - 12439c8
     - detailed route, stopped with every run on the build machine in its
       fourth pass (2,798 markers at 90% of it); P18 routed it again
     - -76.9 at global route after the second route (P16)
     - -8,547 at global route after the second route (P16)
     - not read
     - 0
     - 47,598, 11,650 and 10,266 markers after the first three passes
     - not written
     - 74,325 at synthesis
   * - P18
     - P17's detailed route again by make, from P16's global route database
       (runs/P18_T17E.rst)
     - 12439c8
     - detailed route, in its fifth pass at its record; lost unfinished
       with the build machine
     - -76.9 at global route after the second route (P16)
     - -8,547 at global route after the second route (P16)
     - not read
     - 0
     - 47,598, 11,650, 10,266 and 557 markers after the first four passes
     - not written
     - 74,325 at synthesis
   * - T17-E
     - ``sungari_fxm``, T17's route through the ECO stage of commit 0d4f508
       on the partition's tree-stage views (trial, runs/P18_T17E.rst)
     - 8ee03fb
     - ECO route, stopped in its second start's second pass; lost with the
       build machine
     - -41.2 in the repair's own report
     - -13,091 in the repair's own report
     - -13.7 at FF in the repair's own report
     - 1 in the second start's global route
     - 19,227 markers after the second start's first pass
     - not written
     - not written
   * - P19
     - ``fxm_partition`` from an empty build folder by make on a new build
       machine (bb0f336: route alone on fourteen threads, a snapshot after
       each pass), ECO stage on ten route threads (runs/P19_T18.rst)
     - 12439c8
     - ECO stage, outputs, GDS and views; sign-off started at its record
     - -76.9 at global route after the second route; -1.1 in the ECO's
       repair
     - -8,547 at global route after the second route
     - -18.4 at FF in the ECO's repair (534 hold buffers, RSZ-0064)
     - 0
     - detailed route 0 markers after eight passes (1 h 59 min); ECO route 0 markers after seven passes
       (1 h 46 min)
     - not written
     - 74,333 at synthesis
   * - T18
     - ``sungari_fxm`` from an empty build folder by make (bb0f336), on
       P19's tree-stage views (runs/P19_T18.rst)
     - 8ee03fb
     - detailed route and extraction
     - -17.0 after the tree; -144.1 at global route after the second route
     - -2,178 after the tree; -6,080 at global route after the second route
     - -54.3 at FF at global route
     - 0
     - 0 router markers after seven passes (57 min, eight threads)
     - not written
     - 17,969 at synthesis
   * - P20
     - ``fxm_partition`` from an empty build folder by make (c73fd94, the
       flow of bb0f336), ECO stage on ten route threads (runs/P20_T19.rst)
     - 12439c8
     - sign-off, OPEN on slack and electrical (P19's figures)
     - -76.9 at global route after the second route; -49.9 in sign-off
     - -8,547 at global route after the second route; -8,522 in sign-off
     - -18.4 at FF (func) and -39.4 at SS (shift) in sign-off
     - 0
     - detailed route 0 markers after eight passes (2 h 18 min); ECO route
       0 markers after seven passes (1 h 50 min), each pass as P19; drc
       passes in sign-off
     - 12,805 cells in sign-off
     - 74,333 at synthesis
   * - T19
     - ``sungari_fxm`` from an empty build folder by make (c73fd94), on
       P20's tree-stage views (runs/P20_T19.rst)
     - 8ee03fb
     - ECO route, running at its record
     - -16.9 after the tree; -49.5 at global route after the second route;
       -32.9 in the ECO's repair
     - -2,125 after the tree; -4,575 at global route after the second route
     - -72.6 at FF at global route; -7.6 at FF in the ECO's repair (426
       hold buffers, RSZ-0064)
     - 0
     - 0 router markers after seven passes (1 h 02 min, eight threads)
     - not written
     - 17,969 at synthesis
