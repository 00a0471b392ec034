top_t8: both levels rebuilt, ties beside the moved clock gates, and the top routed after leaf-net ordering
========================================================================================================

Run top_t8 rebuilt both levels from committed files on a new machine whose build folder was empty. The slice
was built with ``make gds-slice abstract-slice`` at 8 threads and the top with ``make global-route-top`` and
``make gds-top`` at 12 threads. The flow is that of run top_t7 with one change in the top's tree stage, below.

Slice
-----

The slice came out as run r6's to the figure, in 39 minutes of stage time on this machine, where top_t7's
machine took about 105:

.. code-block:: text

   eco, repaired: SS setup WNS 18.4 ps, TNS 0.0 ps, hold WNS 28.9 ps
   final, extracted: SS setup WNS 21.9 ps, TNS 0.0 ps, hold WNS 29.3 ps
   final, extracted: FF setup WNS 154.9 ps, TNS 0.0 ps, hold WNS 6.4 ps

Its full sign-off run (``signoff run signoff/nhr_slice.toml -j 4``) took 29 minutes and passes, and the shift
workload's run (``--only power,ir``) passes its two checks:

.. code-block:: text

   SIGNOFF PASS nhr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   figures: ... power_mw=45.628 period_ns=1 setup_slack_ns=0.026242 hold_slack_ns=0.009968 ...
   PASS  power        3 of 3 items passed, 293 s
   PASS  ir           2 of 2 items passed, 374 s
   shift: power_mw 1.655, ir_drop_pct 0.0094

The project's slice checks pass on this database: ``check-chains`` (16 chains of 248 or 249 flops, 0.40% apart),
``check-hold-buffers`` (2.31%), ``scan-shift-sim``, ``check-reset-values-slice`` (1,849 flops), ``reset-xsim``,
and each one's ``-cases`` target rejects its bad cases.

Tie cells of the clock gates
----------------------------

In top_t6 a clock-control gate's test enable broke the slew limit at 0.4758 ns, tied low from 287 um away. A
probe of the top built on an early slice abstract (the slice's tree database, in a separate build folder)
measured each tie cell's distance to its load after every stage. Placement leaves every tie within 3 um of
its pin. The tree builder then moves the clock gates and leaves their tie cells behind:

.. code-block:: text

   4_1_cts.odb, before: 285.9 um  u_clock_ctrl.g_slice_gate[3].u_gate.u_cell/SE
                        236.6 um  u_clock_ctrl.u_top_gate.u_cell/SE
                        104.5 um  u_clock_ctrl.g_slice_gate[2].u_gate.u_cell/SE
   4_1_cts.odb, after:    2.7 um  farthest of 25 tie loads

``cts.tcl`` now runs ``repair_tie_fanout`` again after ``repair_clock_nets``, before the tree is legalized.
In this run it inserted 25 tie cells there.

Tree and repair
---------------

The tree, the chain order and the functional repair repeat top_t7's figures, since the new tie cells hold only
constant pins. The scan order again cut the links across leaf nets from 18,178 to 2,807. The test-mode hold
sessions, which top_t7 did not reach, ran in 330 s together:

.. code-block:: text

   repair, after: SS setup WNS -110.0 ps, TNS -1939.5 ps, hold WNS -38.8 ps
   repair, after: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -68.3 ps
   repair shift, repaired: SS ... hold WNS 11.7 ps      (44 hold buffers)
   repair shift, repaired: FF ... hold WNS 10.0 ps      (162 hold buffers)
   repair capture, repaired: SS ... hold WNS 14.7 ps    (1 hold buffer)
   repair capture, repaired: FF ... hold WNS 10.0 ps    (26 hold buffers)

The test-mode sessions fix hold in their mode without seeing functional setup at SS. A timing session on the
stage's databases, with the flow's constraints and placement parasitics, shows what that costs:

.. code-block:: text

   4_2_repair.odb (functional repair): SS setup -111.2 ps at u_rsp_xbar.g_port[2].u_stage.u_output_gate.u_cell/ENA, TNS -2040.4 ps
   4_cts.odb (after the test modes):   SS setup -190.9 ps at u_walk_engine.response_data[11]/D, TNS -12298.9 ps

The worst path after the test modes runs from ``tbl_rsp_data[11]`` through four ``HB4xp67`` hold buffers,
460 ps at SS. Of the 60 worst endpoints listed, 59 are ``u_walk_engine.response_data`` and
``u_update_dist.update_data`` registers fed from the table and update ports, failing by 97 to 191 ps. Sign-off times those input ports' hold in shift mode too, and its rules
keep a clocked port's hold check, so the padding can't be dropped by a mode's exception. Clocking those
registers nearer the port budgets' reference would shrink the padding at both corners. It has not been tried.

Global routing
--------------

Global routing ended with no overflow after the extra rounds, at 19.18% use of the derated resources, in
39 minutes with its repairs:

.. code-block:: text

   Total         14438947       2769494           19.18%             0 /  0 /  0
   route, global routes: SS setup WNS -335.5 ps, TNS -28691.5 ps, hold WNS -43.5 ps
   route, repaired: SS setup WNS -263.6 ps, TNS -5205.8 ps, hold WNS -32.7 ps
   route, repaired: FF setup WNS -159.6 ps, TNS -159.6 ps, hold WNS -56.0 ps

``scripts/check_targets.py`` on the global routing's database:

.. code-block:: text

   PASS slvt: 11.2% of 99257 cells are SLVT, 35832 LVT and 52321 RVT (at most 35%)
   PASS hold_buffers: 2.75% of cell area, 4446 hold buffers of 452.9 um2 in 16473.2 um2 (under 8%), 200.8 um2 of them serving only scan inputs
   PASS channels: 12 channels from 11.340 to 11.664 um (at most 12 um)

The hold buffers fell from top_t6's 16,076 (9.30%, 1,390.6 um2 on scan inputs alone) to 4,446 (2.75%), and
the longer scan links brought no overflow.

Detailed routing
----------------

``route.tcl`` routed the global routing's database with no marker after eight rounds, in 54 minutes of
detailed routing at 12 threads and 26.8 GB at its peak (stage 3,420 s with pin access). Top_t6 took 2 h 10 min
and six rounds on its machine:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47190.
   [INFO DRT-0199]   Number of violations = 9157.
   [INFO DRT-0199]   Number of violations = 7394.
   [INFO DRT-0199]   Number of violations = 298.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations after detailed routing

Timing ECO
----------

The ECO read the extracted parasitics of the routed top. Its functional session added 600 cells (453 of them
hold buffers) and moved or resized 242 in 695 s, and the four test-mode sessions took about two minutes each:

.. code-block:: text

   eco, routed: SS setup WNS -125.4 ps, TNS -6589.0 ps, hold WNS -66.5 ps
   eco, routed: FF setup WNS -19.3 ps, TNS -19.3 ps, hold WNS -72.3 ps
   eco, repaired: SS setup WNS -76.6 ps, TNS -326.3 ps, hold WNS -66.5 ps
   eco, repaired: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -72.3 ps
   eco shift, before: SS ... hold WNS -54.9 ps   repaired 10.3 ps (54 hold buffers)
   eco shift, before: FF ... hold WNS -55.2 ps   repaired 10.0 ps (190 hold buffers)
   eco capture, before: SS ... hold WNS 6.2 ps   repaired 10.3 ps (1 hold buffer)
   eco capture, before: FF ... hold WNS 3.4 ps   repaired 10.0 ps (32 hold buffers)

Shift mode again pads the table and update ports' paths, which the functional session could not repair at FF
without breaking setup at SS.

``eco_nets.py`` listed 2,320 of 101,804 nets as changed by the ECO, and the ECO's routing took up the wires of
1,438 of them. Its first try stopped in the third round of detailed routing, after about 30 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7361.
   [INFO DRT-0199]   Number of violations = 300.
   [ERROR DRT-1231] Pin u_req_xbar.g_slice\[7\].u_queue.entry\[76\]$_DFF_P_/D does not have access point
   eco route: try 1 stopped on 1 pins so far

The recipe added that flop's nets and started the second try, with 2,325 nets to route.
The second try routed the ECO's nets with no marker after seven rounds, 34 minutes of detailed routing and
28.8 GB at its peak (2,280 s with its global routing):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7389.
   ... 301, 115, 3, 2, 2 ...
   [INFO DRT-0199]   Number of violations = 0.
   eco route: 0 violations after detailed routing

Final database
--------------

Fill, extraction and the stream took 400 s and 43 s. The stream check found the slice drawn in the top's GDS
as in its own:

.. code-block:: text

   final, extracted: SS setup WNS -250.2 ps, TNS -18549.2 ps, hold WNS 10.3 ps
   final, extracted: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 4.7 ps
   final: SS the nine lines end 75.6 ps apart
   final: FF the nine lines end 35.7 ps apart
   check_stream: build/nhr_top/final.gds holds nhr_slice as build/nhr_slice/final.gds draws it

Functional hold is met at both corners in the flow's timing, and setup at SS fell from the ECO's -76.6 ps to
-250.2 ps, which is the shift-mode padding of the table and update ports described above, now on extracted
wires. The project's checks on this database:

.. code-block:: text

   PASS hold_buffers: 3.18% of cell area, 5172 hold buffers of 526.9 um2 in 16565.7 um2 (under 8%), 205.8 um2 of them serving only scan inputs
   PASS slvt: 11.2% of 100138 cells are SLVT, 35866 LVT and 53026 RVT (at most 35%)
   PASS channels: 12 channels from 11.340 to 11.664 um (at most 12 um)
   check_top_chains: 54431 flops on 8 chains match build/nhr_top/final.odb   (every item PASS)
   check_reset_values: PASS 1461 flops hold their RTL reset values

Sign-off
--------

``signoff run signoff/nhr_top.toml -j 6`` was started on the final database. The checks that had ended when
this record was written:

.. code-block:: text

   PASS  lock, structure, design, bench, equiv, coverage, rtl, gatesim, mutants, grid, macros, placement
   OPEN  size         1 of 2 items passed (79233 cells, at most 54000, on the pending list)
   FAIL  crossings    8 of 9 items passed
        fail unlisted/func: 1 crossings with no [[crossing]] entry: apb_prdata[9] (apb_clk) to u_slice0.scan_in[8] (core_clk).

The crossing is a scan link. The leaf-net order ended chain 4's top segment on ``apb_prdata[9]``, an APB
register, and the slice times its scan inputs against the core clock. The scan stage and the tree stage's
reorder now end every top segment on a flop whose clock does not come from the APB clock mux. On this run's
tree database the reorder then ends chain 4 on ``u_rsp_xbar.g_slice[6].u_stage.offer_entry[10]``, with 2,808
links across leaf nets. The fix has not been through routing.

Flat timing
-----------

``scripts/flat_timing.tcl`` timed the top's final netlist and SPEF with each slice copy's, in func mode at SS and
FF (``sta``, 2 threads, about 4 minutes a corner):

.. code-block:: text

   nhr_top func SS: setup WNS -207.0 ps, TNS -37608.4 ps; hold WNS -29.9 ps, TNS -363.3 ps
   nhr_top func FF: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS -13.2 ps, TNS -235.5 ps

Top_t6 had -215.3 ps of setup at SS and -69.4 ps of hold at FF before its ECO.

Not run or not ended
--------------------

- The rest of the full sign-off run (lvs, drc, routing, parasitics, corners, slack, clocks,
  electrical, sdc, constrained, exceptions, power, ir, levels, goals, faults, record) had not ended.
- The shift workload's power and IR run, ``check-ir`` and the top's scan shift simulation were not run.
- Flat timing ran in func mode only. Shift and capture mode were not run.
- After the final database was written, the tree stage was rebuilt in the same build folder with the segment-end
  fix (same functional repair figures, -110.0 ps and -68.3 ps). The top's ``5_*`` and ``final`` databases stay
  top_t8's, but its ``4_*`` databases and chain maps are the new ones, so the shift simulation can't be run on
  top_t8 from this folder.
