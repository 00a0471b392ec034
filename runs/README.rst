Runs
====

Each run below is named by a short id, and every figure quoted elsewhere names the run that made it.
Slack is at the slow corner (SS, 0.63 V, 100 C) with the flow SDC, 5% derates on cells and nets, 10% on
the macros, 30 ps of setup and 8 ps of hold uncertainty, ideal clocks and placement parasitics. Hold
before the clock tree is built is shown for completeness only. Overflow is from global routing on M2
to M5 at the end of placement. Cell area is the area of standard cells, taps included, without the
5,617.9 um2 of the seven macros.

From run sc1 on, the flow goes on past placement, and each row gives the figures of the last stage
reached. Once the clock tree is built, clocks are propagated, setup is at SS and hold at FF, with placement
parasitics after the tree, global-route parasitics after global routing, and extracted parasitics after
detailed routing. Their DRC count is the router's own markers, and their cell area leaves out fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - fp0
     - placement of the macros and stand-in cells
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
     - about 21,500
   * - s1
     - synthesis, depth 32
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 3,429
     - 28,525
   * - s2-16
     - synthesis, depth 16
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 2,906
     - 24,047
   * - s2-20
     - synthesis, depth 20
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 3,073
     - 25,451
   * - s2-24
     - synthesis, depth 24
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 3,167
     - 26,148
   * - p1
     - detailed placement
     - -16.1
     - -91.0
     - -14.3
     - 0
     - not run
     - 3,456
     - 27,366
   * - p2
     - detailed placement
     - -14.2
     - -59.3
     - -14.3
     - 0
     - not run
     - 3,444
     - 27,303
   * - p3
     - detailed placement
     - -590.6
     - -123,836
     - -14.3
     - 1,254
     - not run
     - 3,586
     - 29,246
   * - p4
     - detailed placement
     - 115.9
     - 0
     - -14.3
     - 0
     - not run
     - 3,503
     - 27,113
   * - p5
     - detailed placement
     - 112.7
     - 0
     - -14.3
     - 0
     - not run
     - 3,523
     - 27,379
   * - p6
     - detailed placement
     - 96.3
     - 0
     - -14.2
     - 0
     - not run
     - 3,524
     - 27,379
   * - p7
     - detailed placement, depth 16
     - 131.5
     - 0
     - -11.2
     - 0
     - not run
     - 2,849
     - 21,890
   * - sc1
     - scan chains and scan enable tree, before the clock tree
     - -32.6
     - -11,422
     - 23.3
     - not run
     - not run
     - 3,179
     - 22,320
   * - ct1
     - clock tree and repair at SS and FF
     - 14.0
     - 0
     - 7.1
     - not run
     - not run
     - 3,354
     - 23,594
   * - r1
     - detailed routing, fill and stream
     - -14.1
     - -14.1
     - -36.0
     - 0
     - 3
     - 3,377
     - 23,806
   * - r2
     - global routing of the slice, 1 um stack gap (stopped)
     - -19.3 (tree stage)
     - not kept
     - not kept
     - 103 after 50 rounds
     - not run
     - not kept
     - not kept
   * - r3
     - slice routed, filled, extracted and streamed
     - -52.7
     - -2,680
     - -11.0
     - 0
     - 0
     - 3,351
     - 24,019
   * - eco1
     - slice timing ECO, routed again, filled, extracted and streamed
     - -26.5
     - -151
     - -12.7
     - 0
     - 0
     - not kept
     - not kept
   * - top_s1
     - top synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 12,556
     - 85,339
   * - top_p1
     - top detailed placement
     - -174.3
     - -88,621
     - -14.3
     - 0
     - not run
     - 13,656
     - 89,621
   * - top_p2
     - top detailed placement, slice stages fenced (rejected)
     - -743.2
     - -2,200,408
     - -16.4
     - 0
     - not run
     - not kept
     - not kept
   * - top_p3
     - top placement on run r3's views, ranking from the column registers
     - -46.2
     - -604
     - -14.3
     - 17,989 after 10 rounds
     - not run
     - not kept
     - 85,126
   * - top_c1
     - top scan, clock tree and repair at both corners
     - -748.1
     - -15,073
     - -81.7
     - not run
     - not run
     - 17,904
     - 113,281
   * - top_r1
     - top global routing through congestion (stopped)
     - -894.9 (global routes)
     - -211,325
     - -203.5
     - 121,686
     - not run
     - not kept
     - not kept
   * - r4
     - slice with M2 rails, row-end straps and the tree kept beside its loads, ECO, streamed
     - +33.5
     - 0
     - +10.0
     - 0
     - 6 (one net)
     - 3,337 (sign-off)
     - not kept
   * - r5
     - slice as r4 with the row-end straps a micron inside the row, ECO, streamed
     - -94.3
     - -8,493
     - +6.5
     - 0
     - 0
     - 3,337 (sign-off)
     - not kept
   * - r6
     - slice as r5 with slew repaired on the ECO's new nets, streamed
     - +21.9
     - 0
     - +6.4
     - 0
     - 0
     - 3,337 (sign-off)
     - 23,841
   * - top_t2
     - top with a 95.85 um spine, lines balanced by the slices' port registers, routed, filled, extracted, streamed
     - -81.8
     - -24,434
     - -64.5
     - 0 at placement, 1,995 after the tree
     - 16 (one net)
     - 17,548
     - 109,861
   * - top_t3
     - top on r6's views with dense M8 and M9, local ties and the APB test clock balanced, routed, streamed
     - -80.0
     - -3,600
     - -61.1
     - 0 at placement and after the tree
     - 0
     - 17,635
     - 110,720
   * - top_t4
     - top_t3's routed top through the timing ECO, detailed routing stopped by DRT-1231
     - -75.1 (flow, before routing)
     - -288
     - -61.1
     - 0
     - not ended
     - not kept
     - not kept
   * - top_t5
     - both levels rebuilt, test-mode hold repaired before routing, stopped in detailed routing
     - -214.6 (global routes)
     - -5,367
     - -75.1
     - 0 after the tree
     - not ended
     - not kept
     - not kept
   * - top_t6
     - top_t5's tree database routed clean, the ECO's repairs run, the route stage filled and streamed by hand
     - -82.2
     - -4,483
     - -58.5
     - 0 after the tree
     - 0
     - 17,640
     - 110,771
   * - top_t7
     - both levels rebuilt, top chain segments ordered by clock leaf net after the tree, stopped in the tree stage's test-mode hold sessions, 3,687 hold buffers in its functional repair
     - -110.0 (tree, placement parasitics)
     - -1,938
     - -68.3
     - not run
     - not run
     - not kept
     - not kept
   * - top_t8
     - both levels rebuilt, ties beside the moved clock gates, routed with 0 markers, the ECO and its routing, fill, extraction and GDS
     - -250.2 (final, extracted)
     - -18,549
     - 4.7
     - 0
     - 0
     - not kept
     - 100,138
   * - top_t9
     - top_t8's slice and tree stage, segments ending on core-clock flops, routed with 0 markers, the ECO and its routing, fill, extraction and GDS
     - -262.4 (final, extracted)
     - -18,035
     - 0.2
     - 0
     - 0
     - 16,539
     - 99,900
   * - top_t10
     - both levels rebuilt, input ports' registers mended by LVT buffers before hold repair, detailed routing, finished before the ECO
     - -75.0 (extracted, before the ECO)
     - -2,997
     - -42.5
     - 0
     - 0
     - 16,646
     - 101,856
   * - top_t11
     - trial with the ports' miss holders and the bumps 50 um apart, before the drop counter's mend, routed and finished before the ECO
     - -807.8 (extracted, one scan link)
     - -3,191
     - -41.0 (SS)
     - 0
     - 0
     - not kept
     - 103,614 after synthesis
   * - top_t12
     - the mended RTL, segments started on core flops, clock wires split, routed with 0 markers, the ECO and its routing, fill, extraction and GDS, sign-off's checks in groups
     - -171.9 (final, extracted)
     - -1,333
     - -1.7 (FF)
     - 0
     - 0 markers; LVS passes
     - not kept
     - 103,316 after synthesis
   * - top_t13
     - the on-time RTL from synthesis, routed with 0 markers, the ECO's repairs placed, its routing stopped once on DRT-1231 and not ended
     - -170.9 (ECO's estimate)
     - -1,111
     - -24.4 (FF)
     - 0
     - 0 markers after detailed routing
     - not kept
     - 110,360 after synthesis
   * - top_t14
     - the RTL with on-time slots from synthesis, routed with 0 markers and finished before the ECO, with sign-off's netlist checks and LVS on that database, the ECO not ended
     - -216.3 (final before the ECO, extracted)
     - -79,156
     - -41.8 (FF)
     - 0
     - 0 markers; LVS passes
     - not kept
     - 116,828 after synthesis

Records
-------

- fp0: keep-out obstructions and rounding, found on the macros alone.
- s1: the first synthesis.
- s2: the miss-queue depth against the cell estimate.
- p1: the first placement.
- p2: global placement modes, with run p3.
- n1: the placement stage on bad inputs.
- p6: the reference placement.
- p7: placement at miss-queue depth 16, and the slice's abstract and timing views.
- sc1: scan insertion, chain order and the scan enable tree.
- ct1: the clock tree, the memories' clocks and repair at both corners.
- r1: the first routed slice, its stream and its views.
- top_s1: the top's first synthesis, with the slice as a black box.
- top_e1: the top's constraints in an early sign-off run.
- top_p1: the top's floorplan, power grid and placement on the slice's views.
- top_p2: slice stages fenced at their slices, rejected.
- top_bench6: a column register in the response crossbar, rejected.
- top_bench7: ranking from the column registers with a bypass of the empty port queue, kept.
- r2: a wider stack gap and smaller clock clusters, whose global routing did not converge.
- r3: the slice routed without markers, its sign-off run and its views.
- top_p3: the top placed on the routed slice's views.
- top_c1: the top's scan chains, clock tree and repair.
- top_r1: the top's global routing, stopped with overflow.
- freeze: the RTL freeze, with coverage and mutants at the frozen commit.
- eco1: the timing ECO on the routed slice, and the slice's sign-off run on it.
- r4: a new power grid and a tree kept beside its loads in the slice, with its sign-off run.
- r5: the row-end straps moved into the row, with its sign-off run.
- top_t2: the top with a wider spine, routed and streamed for the first time, with its sign-off runs.
- r6: slew repair on the slice ECO's new nets, the first slice run to sign off.
- top_t3: the top on run r6's views, routed clean, with its sign-off checks in groups and its full sign-off run.
- top_t4: the timing ECO on top_t3's routed database, stopped in detailed routing.
- top_t5: both levels rebuilt on a new machine, with hold repaired in the test modes before routing.
- top_t6: top_t5's tree database routed, the ECO's repairs, and sign-off's checks on the routed top before the ECO.
- top_t7: both levels rebuilt, and the top's chain segments ordered by clock leaf net after the tree.
- top_t8: both levels rebuilt, tie cells beside the moved clock gates, the top routed, its ECO and the ECO's routing.
- top_t9: the top routed with every scan segment ending on a core-clock flop, and LVT hold mending tried at the tree stage.
- top_t10: both levels rebuilt, the slice signed off again, the top routed with LVT hold mending, finished before its ECO and put through two full sign-off runs that did not end, and its shift workload's power and IR drop.
- mut1: the bench's check of a miss response in a port's last free place, with the mutant runs at both levels.
- top_bench8: a miss holder at each port and every owed output cycle repaid, kept, with the hit-latency test and the policies compared.
- top_t11: both levels rebuilt with the ports' miss holders and the bumps 50 um apart, the slice signed off again, its shift power on random data, the top routed as a trial with its views and shift workload, and run top_t12 started on the mended RTL.
- top_t12: the mended design's top routed, through its ECO and GDS, with its views, chain map, test-pin timing, flat timing and sign-off checks in groups.
- top_bench9: on-time hits past the port's queue, with the bench's streams of hits delayed at their own slice and the throughput compared.
- top_t13: the top on the on-time RTL, routed with 0 markers and through the ECO's repairs, with sign-off's netlist checks on the ECO's database.
- top_bench10: an on-time slot at each port, with the bench's sweep of late slices and a quiet slice and the throughput compared.
- top_t14: the top on the RTL with on-time slots, routed with 0 markers and finished before its ECO, with sign-off's netlist checks and LVS on it.

Runs p1 to p3 used the RTL of run s1. Runs p4 to p6 each took the RTL as it stood when they started,
which changed between them, with the flow unchanged but for labels and reports.
Run p7 took the RTL with ``MISS_QUEUE_DEPTH`` set to 16 in the package, where runs p1 to p6 had 32.

The slice's abstract (``nhr_slice.lef``) and timing views (``nhr_slice_slow.lib`` and ``nhr_slice_fast.lib``)
come from the routed slice and its extracted parasitics, run r6 being the latest. The top of run top_t2 was built on the views of run eco1, and run top_t3 on those of run r6. ``make abstract-slice
SLICE_VIEW_SOURCE=build/nhr_slice/3_place.odb SLICE_VIEW_SPEF=`` writes them from the placed slice, as in run p7.
