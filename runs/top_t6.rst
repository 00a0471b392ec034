top_t6: the top routed with test-mode hold repaired before routing
===================================================================

Run top_t6 routed the tree database that top_t5 left, which the committed flow makes (``make route-top``,
12 threads), and went on into the ECO's repairs. The machine kept top_t5's build folder, so the slice, the
top's placement and its tree stage are top_t5's. The slice's sign-off run was repeated on this machine.

Slice sign-off
--------------

``signoff run signoff/nhr_slice.toml -j 3`` on the rebuilt slice, which is run r6's to the figure, and the shift
workload's power and IR drop:

.. code-block:: text

   SIGNOFF PASS nhr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   figures: ... power_mw=45.628 period_ns=1 setup_slack_ns=0.026242 hold_slack_ns=0.009968 ...
   SIGNOFF PARTIAL nhr_slice_shift (not signed off): 2 passed; not run: ...
   figures: power_mw=1.6555

The whole run took 33 minutes, the mutants last at 1,957 s.

Routing
-------

.. code-block:: text

   Total         14438754       2677894           18.55%             0 /  0 /  0
   route, global routes: SS setup WNS -464.4 ps, TNS -23470.7 ps, hold WNS -35.6 ps
   route, global routes: FF setup WNS -276.7 ps, TNS -1086.9 ps, hold WNS -16.7 ps
   [INFO RSZ-0032] Inserted 973 hold buffers.
   route, repaired: SS setup WNS -134.3 ps, TNS -2626.8 ps, hold WNS -34.6 ps
   route, repaired: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -69.0 ps

Global routing ended without overflow. Setup repair on the global routes took SS from -309.8 ps to
-125.7 ps, at the enable of a response crossbar output gate, and the hold repair after it left -134.3 ps.
Top_t5's first version, whose tree stage had put 891 cells into shift mode alone, had -214.6 ps there with
1,443 hold buffers, and top_t3 -142.7 ps with 1,557.

Detailed routing ended clean after six rounds, in 2 h 10 min at 12 threads and 32.8 GB at its peak. The
route stage took 3 h 12 min in all:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 44774.
   [INFO DRT-0199]   Number of violations = 8860.
   [INFO DRT-0199]   Number of violations = 7129.
   [INFO DRT-0199]   Number of violations = 283.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations after detailed routing
   [INFO ANT-0002] Found 0 net violations.

Hold buffers
------------

``check_targets.py`` on the route stage's database, after fill (see below), and a probe that followed each
hold buffer's chain to the pins it ends on and compared the clock net of each scan link's two flops:

.. code-block:: text

   FAIL hold_buffers: 9.30% of cell area, 16076 hold buffers of 1639.8 um2 in 17640.0 um2 (under 8%), 1390.6 um2 of them serving only scan inputs
   13574 scan links between flops on different clock leaf nets, buffered
    4567 scan links between flops on different clock leaf nets, direct
    4401 scan links between flops on one clock leaf net, direct

Most of the top's hold buffers pad scan links. Every buffered link joins two flops on different leaf nets
of the clock tree, and no link within one leaf net needed a buffer. The top's chains are stitched by
placement before the tree is built, so neighbours in a chain often hang on different gated branches, whose
arrivals spread from 513.5 to 1225.1 ps at SS. Without the buffers that serve only scan inputs the top
would have 249.2 um2 of hold buffers, 1.41% of its cell area. Ordering each chain segment by its flops' leaf
net once the tree is built should take away most of them. That change has not been made or run.

ECO repairs
-----------

``make build/nhr_top/5_1_test.odb`` then ran the ECO's repairs on the routed database, with the routed branch
of ``test_hold.tcl`` for the first time. It took 37 minutes, 19 of them in the functional session:

.. code-block:: text

   eco, routed: SS setup WNS -82.2 ps, TNS -4482.8 ps, hold WNS -37.8 ps
   eco, routed: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -58.5 ps
   [INFO RSZ-0034] Found 152 slew violations.
   [INFO RSZ-0032] Inserted 668 hold buffers.
   eco: hold mending round 1, 34 delay cells, 123 misses left without setup room
   eco, repaired: SS setup WNS -86.4 ps, TNS -417.8 ps, hold WNS -54.8 ps
   eco, repaired: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -67.5 ps
   eco: 781 cells added, 240 moved or resized
   eco shift, before: SS setup WNS 260.7 ps, TNS 0.0 ps, hold WNS -43.1 ps
   eco shift SS: 50 cells added, 0 moved or resized
   eco shift, before: FF setup WNS 604.4 ps, TNS 0.0 ps, hold WNS -38.8 ps
   eco shift FF: 176 cells added, 0 moved or resized
   eco capture, before: SS setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 7.0 ps
   eco capture SS: 1 cells added, 0 moved or resized
   eco capture, before: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 3.0 ps
   eco capture FF: 29 cells added, 0 moved or resized

Each test-mode session ended at 10.0 ps of hold or better. The functional session's figures after repair
come with the new nets estimated from placement, and its hold at SS and FF reads worse than before the
repair. Which nets set that was not read. The 123 misses without setup room are the walk engine's table
response inputs, as in top_t4.

The ECO's routing (``eco_route.tcl``) routes every net again. At this run's rate that is about 13 minutes of
global routing and two hours of detailed routing, so it was not started, and ``5_1_test.odb`` is left for
the next run.

Route stage to sign-off, by hand
--------------------------------

To time the routed top in sign-off's terms in this session, the route stage's database went through the
final stage's script and the stream by hand, in a folder of its own, as if it were the ECO's output. It has
neither the ECO's repairs nor the routing they need. The figures below that name this database are
top_t6's route stage, and none comes from the flow's ``final.odb``.

.. code-block:: text

   final, extracted: SS setup WNS -82.2 ps, TNS -4482.8 ps, hold WNS -37.8 ps
   final, extracted: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -58.5 ps
   final: SS the nine lines end 53.5 ps apart
   final: FF the nine lines end 28.4 ps apart
   check_stream: .../final.gds holds nhr_slice as build/nhr_slice/final.gds draws it
   PASS slvt: 10.1% of 110771 cells are SLVT, 35749 LVT and 63838 RVT (at most 35%)
   PASS channels: 12 channels from 11.340 to 11.664 um (at most 12 um)

Two questions from top_t5, answered
-----------------------------------

Capture mode's setup WNS of exactly 0.0 ps is time borrowed at the lockup latches. In a probe at one thread
on ``4_cts.odb``, with the open-gate libraries and placement parasitics at SS, the worst setup paths run
from a slice's ``scan_out`` pin into a top lockup latch, and each borrows about 600 ps of the latch's
transparent phase:

.. code-block:: text

   Endpoint: scan_lockup_6_3 (positive level-sensitive latch clocked by capture_clk)
    608.1 1585.6   time borrowed from endpoint
             0.0   slack (MET)
   tns max 0.00
   wns max 0.00

Shift mode at SS read -76.3 ps with the open-gate libraries and -55.8 ps with the kit's on the same
``4_2_repair.odb``, because the kit's libraries leave the worst endpoint untimed. In two probes at one thread,
the -76.3 ps path ends at ``u_apb_regs.response_data[27]``, behind a phase gate whose test enable is held at
1 in shift mode, and with the kit's libraries that endpoint has no path at all:

.. code-block:: text

   open-gate libraries:  u_apb_regs.response_data[27]$_SDFF_PN0_/SI  1203.0 1126.6  -76.3 (VIOLATED)
   kit libraries:        u_apb_regs.response_data[27]$_SDFF_PN0_/SI  No paths found.

Sign-off on the route stage's database
--------------------------------------

Sign-off's checks ran on that database in groups, each with ``--only``, ``-D top_database`` and a folder of
its own, and its GDS in place of the flow's. No full run was made.

.. code-block:: text

   OPEN  size         1 of 2 items passed, 118 s
         fail cells: 79233 cells (at most 54000), buffers and ties aside; 36000 planned
   PASS  structure    7 of 7 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  placement    4 of 4 items passed, 369 s
   PASS  grid         7 of 7 items passed, 1200 s
   PASS  lvs          7 of 7 items passed, 2119 s
   PASS  macros       7 of 7 items passed, 2141 s
   PASS  crossings    9 of 9 items passed, 2634 s
   ERROR routing      5 of 6 items passed, 3000 s
         error rules: openroad exited with -9
   PASS  levels       1 of 1 items passed, 1 s
   ERROR goals        0 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run

The routing check's rule session was killed by the kernel for memory, with the timing group, flat timing and
a shift simulation running beside it. The goals had no figures because the group left out the bench, which
measures them. Neither says anything about the design. Levels passed for the first time at the top, against
the slice's sign-off report from this machine.

Flat timing of the same database, with run r6's slices (``scripts/flat_timing.tcl`` at 2 threads, its
netlist and SPEF named by ``TOP_NETLIST`` and ``TOP_SPEF``):

.. code-block:: text

   nhr_top func SS: setup WNS -215.3 ps, TNS -29173.2 ps; hold WNS -66.3 ps, TNS -4478.7 ps
   nhr_top func FF: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS -69.4 ps, TNS -5080.6 ps
   nhr_top shift SS: setup WNS 183.4 ps, TNS 0.0 ps; hold WNS -48.7 ps, TNS -1541.4 ps
   nhr_top shift FF: setup WNS 547.5 ps, TNS 0.0 ps; hold WNS -57.1 ps, TNS -3495.2 ps
   nhr_top capture SS: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS -66.4 ps, TNS -4584.7 ps
   nhr_top capture FF: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS -69.1 ps, TNS -5386.1 ps
   worst setup path across a slice boundary: -215.3 ps  u_req_xbar.g_slice[7].u_queue.read_select[0]$_SDFFE_PN1P_/QN -> u_slice7/u_lookup_pipe.stage1_set_high[4]$_SDFF_PP0_/D
   worst hold path across a slice boundary: -48.7 ps  u_slice0/rsp_result[11]$_DFF_P_/QN -> u_rsp_xbar.g_slice[0].u_stage.wait_second[11]$_DFF_P_/D
   clock arrival  nhr_top     22522    493.9   1176.8   1246.8         +0.0
   clock arrival  u_slice0     3979   1045.5   1093.0   1133.2        -83.8
   clock arrival  u_slice5     3979   1092.2   1139.5   1179.8        -37.2

The slices' registers are clocked 37.2 to 83.8 ps before the top's on average at SS, where top_t3 had 33.5
to 90.5 ps, and setup into slice 7 is the worst, as in top_t3. The chain check matched all 54,431 flops on
the 8 chains of this database.

The timing group, on the same database:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 5145 s
         fail slew/func/SS: 77 pins over; worst place21975/A 0.5454 ns (at most 0.32), u_clock_ctrl.g_slice_gate[3].u_gate.u_cell/SE 0.4758 ns (at most 0.32)
         fail slew/func/FF: 7 pins over; worst place21975/A 0.4978 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 5156 s
   PASS  corners      14 of 14 items passed, 5167 s
   OPEN  slack        33 of 45 items passed, 5170 s
         fail setup/func/SS: -0.081521 ns (at least 0), pipe_rsp_ready[2] to u_rsp_xbar.g_port[2].u_stage.u_output_gate.u_cell/ENA; 218 of 47358 endpoints miss
         fail output_setup/func/SS: -0.070329 ns (at least 0), u_slice7/scan_out[13] to scan_out[6]; 5 of 732 endpoints miss
         fail hold/func/SS: -0.037824 ns (at least 0), u_slice0/rsp_result[11] to u_rsp_xbar.g_slice[0].u_stage.wait_second[11]$_DFF_P_/D; 75 of 47312 endpoints miss
         fail hold/func/FF: -0.057494 ns (at least 0), tbl_rsp_data[0] to u_walk_engine.response_data[0]$_DFF_P_/D; 158 of 47312 endpoints miss
         fail hold/shift/FF: -0.051144 ns (at least 0), tbl_rsp_data[0] to u_walk_engine.response_data[0]$_DFF_P_/D; 166 of 47368 endpoints miss
         fail output_hold/shift/FF: -4.7e-05 ns (at least 0), apb_prdata[28]$_SDFFE_PP0P_/QN to apb_prdata[28]; 1 of 732 endpoints miss
         fail hold/capture/FF: -0.058358 ns (at least 0), tbl_rsp_data[0] to u_walk_engine.response_data[0]$_DFF_P_/D; 188 of 47355 endpoints miss

Hold in shift and capture mode now misses only where func mode misses, at the walk engine's table response
inputs and from slice 0's response registers into the response crossbar. Top_t3's -103.7 ps between APB
registers is gone. The worst slew pin is a placement buffer's input at the end of 106 um of wire from a
BUFx3, and the second is a phase gate's test enable, held low by a tie cell 287 um away. The ECO's repairs,
not routed here, found 152 slew violations on the same routed parasitics.

The shift simulation (``make scan-shift-sim-top`` with ``TOP_SHIFT_NETLIST`` set to this database's netlist,
4 threads) flushed all eight top chains through the eight slices, before and after one-pulse and two-pulse
captures. Building the model took 1,265 s:

.. code-block:: text

   scan_shift_sim: chain 7 after a two-pulse capture, 6803 flops, 6806 bits compared, 0 wrong
   scan_shift_sim: PASS every chain shifts in all three flushes

Noticed and left alone
----------------------

- The ECO's functional session reads hold at SS and FF worse after its repair (-54.8 and -67.5 ps) than
  before it (-37.8 and -58.5 ps), with the new nets estimated. Which nets set that was not read.
- The route stage still prints "global routing let through with overflow" with no overflow.
- A phase gate's test enable is tied low by a tie cell 287 um away, whose wire breaks the slew limit.
- Sign-off's timing sessions on this database ran one after another, about eight minutes each.

Not run
-------

The ECO's routing, the flow's fill, extraction and GDS after it, and so a full ``signoff run`` on the
flow's ``final.odb``. On the route stage's database, drc, power, ir, gatesim, rtl, mutants, bench, coverage
and design did not run, and routing and goals ended in errors that say nothing of the design. The timing
group's clocks, sdc, constrained and exceptions checks had not ended after 2 h 10 min, and a second routing
check alone had not ended after 40 minutes, when both were stopped to land this record. The
reset-value check and the shift workload's power were not repeated.
