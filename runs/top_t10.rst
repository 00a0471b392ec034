top_t10: both levels rebuilt, with the input ports' registers mended by LVT buffers before hold repair
=====================================================================================================

Run top_t10 rebuilt both levels from committed files on a new machine whose build folder was empty, with the
flow of commit fb4e63b. The slice was built with ``make gds-slice abstract-slice`` at 8 threads and the top
with ``make gds-top bumps-top`` at 12 threads. The top's tree stage and ECO now put LVT buffers in front of the
registers that miss hold on a path from an input port, before ``repair_timing -hold``, in func mode and in
each test-mode session (run top_t9's trial).

Slice
-----

The slice came out as run r6's to the figure, in 90 minutes of stage time, of which detailed routing took 47:

.. code-block:: text

   eco, repaired: SS setup WNS 18.4 ps, TNS 0.0 ps, hold WNS 28.9 ps
   final, extracted: SS setup WNS 21.9 ps, TNS 0.0 ps, hold WNS 29.3 ps
   final, extracted: FF setup WNS 154.9 ps, TNS 0.0 ps, hold WNS 6.4 ps

Its full sign-off run (``signoff run signoff/nhr_slice.toml -j 3``, about 35 minutes) passes, and so does the
shift workload's run (``--only power,ir -j 2``):

.. code-block:: text

   SIGNOFF PASS nhr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   figures: ... power_mw=45.628 period_ns=1 setup_slack_ns=0.026242 hold_slack_ns=0.009968 ...
   PASS  power        3 of 3 items passed, 436 s
   PASS  ir           2 of 2 items passed, 569 s
   shift: power_mw=1.6555

The slice's project checks pass on this database, and each one's ``-cases`` target rejects every bad case:

.. code-block:: text

   PASS balance: lengths 248 to 249, 0.40% apart; 2% allowed
   check_hold_buffers: PASS 2.31% of cell area, within the target of 8%
   scan_shift_sim: PASS every chain shifts
   check_reset_values: PASS 1849 flops hold their RTL reset values
   reset_xsim: nhr_slice netlist, 4310 checks over 432 cycles, 0 unknown

The views that this slice wrote are the ones now committed in ``views/nhr_slice``, and sign-off's ``rebuilt``
check, run alone on them (``--only rebuilt``), passes its 5 items.

Top: placement, scan and tree
-----------------------------

Synthesis, floorplan, power grid, placement and scan took 48 minutes of stage time, of which global
placement took 1,326 s and the power grid 465 s. The tree stage's functional repair now mends the registers
that miss hold on a path from an input port with ``BUFx2_ASAP7_75t_L`` before ``repair_timing -hold``, and reads
as the trial in run top_t9 did:

.. code-block:: text

   repair, before: SS setup WNS -435.5 ps, TNS -22577.0 ps, hold WNS -195.3 ps
   repair: hold mending round 1 with BUFx2_ASAP7_75t_L, 546 cells, 4 misses left without setup room
   repair, after: SS setup WNS -110.0 ps, TNS -443.7 ps, hold WNS 14.7 ps
   repair, after: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -33.0 ps
   repair: SS the nine lines end 17.7 ps apart
   repair: FF the nine lines end 32.6 ps apart

The test-mode sessions, each with the same mending first, added 316 cells in 595 s together:

.. code-block:: text

   repair shift, repaired: SS setup WNS 267.6 ps, TNS 0.0 ps, hold WNS 10.5 ps     (89 cells)
   repair shift, repaired: FF setup WNS 635.6 ps, TNS 0.0 ps, hold WNS 10.0 ps     (168 cells)
   repair capture, repaired: SS setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 10.8 ps     (12 cells)
   repair capture, repaired: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 10.0 ps     (47 cells)

Global routing
--------------

Global routing ended with no overflow and no antenna violation, in 3,524 s with its repairs (top_t9: 2,057 s):

.. code-block:: text

   Total         14438938       2774811           19.22%             0 /  0 /  0
   route, global routes: SS setup WNS -388.3 ps, TNS -25584.8 ps, hold WNS -38.4 ps
   route, global routes: FF setup WNS -249.1 ps, TNS -914.4 ps, hold WNS -23.7 ps
   route, repaired: SS setup WNS -140.0 ps, TNS -5444.4 ps, hold WNS -6.2 ps
   route, repaired: FF setup WNS -7.3 ps, TNS -7.3 ps, hold WNS -26.7 ps

Against top_t9's repaired figures (-137.1 ps and -2,962.2 ps of setup at SS, -105.0 ps of hold at FF), hold at
FF is 78 ps better and setup at SS about the same.

``scripts/check_reset_values.py`` on the top's scan-inserted netlist (``4_scan.v``) with the slice's final netlist
passes, as in top_t9:

.. code-block:: text

   check_reset_values: 22603 gate flops, 22603 mapped to RTL bits
   check_reset_values: PASS 1461 flops hold their RTL reset values

Detailed routing
----------------

The build folder survived the end of the first session, and a second session started detailed routing again
from the global-routing database (``5_1_grt.odb``) with the same make command and 12 threads. Because the
top's earlier stages had been built on the slice's views in ``build/nhr_slice`` (commit fb4e63b), the command
named that folder (``TOP_SLICE_VIEW_DIR=build/nhr_slice``), whose files equal the committed views, so that no
earlier stage was rebuilt. Detailed routing ended with no marker and no antenna violation after six rounds, in
8,268 s of stage time at about 26 GB:

.. code-block:: text

   round 0: 46127   round 1: 9249   round 2: 7523   round 3: 350   round 4: 4   round 5: 0
   route: 0 violations after detailed routing
   [INFO ANT-0002] Found 0 net violations.

On the extracted parasitics the routed top reads 65 ps better setup at SS than after global routing, and
16 ps worse hold at FF:

.. code-block:: text

   eco, routed: SS setup WNS -75.0 ps, TNS -2996.8 ps, hold WNS -58.5 ps
   eco, routed: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -42.5 ps

Timing ECO
----------

The ECO's functional session took about 16 minutes and each test-mode session 3.5 to 4.7 minutes:

.. code-block:: text

   hold: 217 register and slice pins miss hold from a functional input
   eco: hold mending round 1 with BUFx2_ASAP7_75t_L, 161 cells, 56 misses left without setup room
   eco: hold mending round 7 with BUFx2_ASAP7_75t_L, 0 cells, 76 misses left without setup room
   eco, repaired: SS setup WNS -87.5 ps, TNS -354.4 ps, hold WNS 2.4 ps
   eco, repaired: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -29.6 ps
   eco: 776 cells added, 246 moved or resized
   eco shift, before: SS ... hold WNS -3.1 ps      repaired 10.3 ps (4 cells)
   eco shift, before: FF ... hold WNS -60.4 ps     repaired 10.0 ps (160 cells)
   eco capture, before: SS ... hold WNS -1.4 ps    repaired 10.3 ps (7 cells)
   eco capture, before: FF ... hold WNS 2.7 ps     repaired 10.0 ps (74 cells)

As in top_t9, 76 input-port register pins keep their functional hold misses at FF for want of setup room, and
the test-mode sessions, which see only their own mode's setup, pad some of them. ``eco_nets.py`` listed 2,426
nets to route. The ECO's first routing try stopped after 25 minutes on DRT-1231 at the scan enable pin of
``u_walk_engine.context_address[697]``, a flop whose nets the ECO had not changed, and the second try took that
flop's nets up as well.

The routed database before the ECO, finished
--------------------------------------------

So that a full sign-off run could end within the session, the routed database before the ECO was finished
into a folder of its own while the ECO's routing ran, with fill, extraction and the stream:

.. code-block:: text

   make gds-top TOP=build/nhr_top_routed TOP_FINAL_SOURCE=build/nhr_top/5_route.odb TOP_CORES=4

Fill and extraction took 772 s and the stream 96 s. The stream check found the slice drawn in the top's GDS
as its own GDS draws it. The final report reads:

.. code-block:: text

   final, extracted: SS setup WNS -75.0 ps, TNS -2996.8 ps, hold WNS -58.5 ps
   final, extracted: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -42.5 ps
   final: SS top registers reached at 1193.4 ps on average, 492.6 to 1254.2 ps over 22546 registers
   final: SS the nine lines end 73.9 ps apart
   final: FF the nine lines end 32.7 ps apart

.. image:: ../doc/images/nhr_top_route.png

Project checks on the routed top before the ECO
-----------------------------------------------

The project's own checks ran on ``build/nhr_top_routed`` with the run's chain map
(``TOP_CHAIN_MAP=build/nhr_top/scan_chains_ordered.txt``), and each ``-cases`` target rejected every bad case:

.. code-block:: text

   PASS slvt: 10.9% of 101856 cells are SLVT, 39212 LVT and 51524 RVT (at most 35%)
   PASS hold_buffers: 3.73% of cell area, 7053 hold buffers of 620.5 um2 in 16645.8 um2 (under 8%)
   PASS channels: 12 channels from 11.340 to 11.664 um (at most 12 um)
   PASS balance: lengths 6803 to 6804 flops, 0.01% apart; 2% allowed
   PASS lockup: 24 phase crossings, each into the next later phase through one high-transparent latch on the receiving line
   scan_shift_sim: PASS every chain shifts in all three flushes

The slice's utilization is 56.4% of its L, outside the check's 52 to 56%, as in run r6. Flat timing, with each
slice copy's netlist and parasitics from ``build/nhr_slice``, misses in every mode:

.. code-block:: text

   nhr_top func SS: setup WNS -241.1 ps, TNS -43335.0 ps; hold WNS -84.4 ps, TNS -4777.1 ps
   nhr_top func FF: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS -57.9 ps, TNS -4904.2 ps
   nhr_top shift SS: setup WNS 154.1 ps, TNS 0.0 ps; hold WNS -68.4 ps, TNS -1919.8 ps
   nhr_top shift FF: setup WNS 530.7 ps, TNS 0.0 ps; hold WNS -60.4 ps, TNS -2615.8 ps
   nhr_top capture SS: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS -84.4 ps, TNS -5363.2 ps
   nhr_top capture FF: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS -60.4 ps, TNS -5678.1 ps
   worst setup path across a slice boundary: -241.1 ps  u_req_xbar.g_slice[7].u_queue.read_select[0] -> u_slice7/u_lookup_pipe.stage1_tag[6]

These figures come from the database before the ECO, whose hold repair top_t9's final had and this one lacks.
Top_t9's final passed shift mode in flat timing, where this database misses it by 68.4 ps.

The IR target at 1.25 times power (``scripts/check_ir.py``) read the slice's two sign-off runs, the top's shift
run and the top's run of ir and routing below, each linked under one folder by its configuration's name:

.. code-block:: text

   check_ir: FAIL functional peak: nhr_slice 0.312% + nhr_top 2.400% = 2.713% at the workload's power, 3.391% at 1.25 times (at most 3%)
   check_ir: PASS shift: nhr_slice 0.009% + nhr_top 0.335% = 0.345% at the workload's power, 0.431% at 1.25 times (at most 3%)

The functional peak misses with the top's drop at the slices' own nodes, under the ir row.

Full sign-off runs
------------------

Two full sign-off runs judged the routed database before the ECO and its GDS, each with the same command:

.. code-block:: text

   signoff run signoff/nhr_top.toml -D top_database=build/nhr_top_routed/final.odb \
       -D top_gds=build/nhr_top_routed/final.gds -j 8

The first ran for 3 hours 10 minutes and was stopped when its session ended. The second was started at the
beginning of the next session on the same build folder, and had run for about 5 hours 30 minutes when this
record was written. It had not ended, so neither run has a verdict. These checks of the second run had ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 115 s
   PASS  design       14 of 14 items passed, 165 s
   PASS  bench        16 of 16 items passed, 172 s
   PASS  structure    7 of 7 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 260 s
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  rtl          6 of 6 items passed, 599 s
   PASS  crossings    9 of 9 items passed, 700 s
   PASS  placement    4 of 4 items passed, 726 s
   PASS  gatesim      24 of 24 items passed, 732 s
   PASS  mutants      2 of 2 items passed, 939 s
   PASS  grid         7 of 7 items passed, 5006 s
   PASS  lvs          7 of 7 items passed, 6578 s
   OPEN  electrical   10 of 19 items passed, 7554 s
   PASS  parasitics   3 of 3 items passed, 7556 s
   OPEN  slack        33 of 45 items passed, 7563 s
   PASS  corners      14 of 14 items passed, 7563 s
   PASS  macros       7 of 7 items passed, 7564 s
   PASS  drc          3 of 3 items passed, 9990 s
   PASS  power        4 of 4 items passed, 10817 s
   PASS  exceptions   3 of 3 items passed, 16948 s
   PASS  constrained  26 of 26 items passed, 16949 s
   FAIL  clocks       12 of 18 items passed, 16950 s
   FAIL  sdc          28 of 30 items passed, 16958 s
   OPEN  ir           0 of 2 items passed, 18436 s

Every figure of the checks that both runs ended is the same in both. Size stays open under its pending row
(79,233 cells against 54,000). The DRC check ran the kit's deck on 518 windows of the GDS. Slack and
electrical are open under their rows, with these misses:

.. code-block:: text

   setup/func/SS: -0.074991 ns, g_port[6].u_port_in.buffer_head[16] to g_port[6].u_port_in.u_head_gate.u_cell/ENA; 174 of 47358 endpoints miss
   output_setup/func/SS: -0.044789 ns, u_slice7/scan_out[9] to scan_out[4]; 3 of 732 endpoints miss
   hold/func/SS: -0.058523 ns, u_slice0/rsp_result[14] to u_rsp_xbar.g_slice[0].u_stage.wait_second[14]/D; 69 miss
   hold/func/TT: -0.044517 ns, pipe_req_tag[25] to g_port[1].u_port_in.input_tag[9]/D; 90 miss
   hold/func/FF: -0.042929 ns, pipe_req_tag[25] to g_port[1].u_port_in.input_tag[9]/D; 192 miss
   hold/shift/FF: -0.060445 ns, u_apb_regs.request_data[22] to table_base[22]/D; 163 miss
   output_hold/shift/FF: -0.010969 ns, apb_prdata[9] to apb_prdata[9]; 10 of 732 miss
   hold/capture/FF: -0.060445 ns, u_apb_regs.request_data[22] to table_base[22]/D; 225 miss
   slew/func/SS: 104 pins over; worst _079274_/Y 0.431 ns (at most 0.32)
   slew/func/TT: 45 pins over; worst _108927_/A1 0.3873 ns (at most 0.32)
   slew/func/FF: 40 pins over; worst _093022_/B1 0.3798 ns (at most 0.32)

The test modes repeat func mode's slew misses. The worst setup path leaves a port input buffer's head
register, which its own clock gate clocks, and runs through about 0.27 ns of long wire and buffers back to the
gate's enable, whose clock pin is about 90 ps earlier than the register's.

Clocks and sdc were judged on the top for the first time, and both fail:

.. code-block:: text

   port_skew/func/SS/core_clk: 0.060062 ns (at most 0.05), g_port[3].u_port_in.input_valid/CLK at 1.253, mean 1.193; 55 of 1347 port registers over
   port_skew/func/TT/core_clk: 0.057426 ns (at most 0.05); 18 of 1347 port registers over
   port_skew/func/FF/core_clk: 0.055578 ns (at most 0.05); 15 of 1347 port registers over
   slew/func/TT: 161.25 ps (at most 60), u_rsp_xbar.g_slice[0].u_stage.send_hit/CLK; 14 of 22627 pins over
   input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
   output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns

The port registers' spread is the one that the input ports' diagnosis below found on the tree database, and the
clock slew misses at TT were not traced. Both stand in a new pending row, clocks. The sdc misses were the
configuration's, which gave the top's scan ports no budget in func mode. It now gives them the functional half
cycle that the slice's configuration gives its own scan ports and that the top's functional constraints already
set, and the layout is unchanged. The sdc check has not been run again with it.

The timing audits behind clocks, sdc, constrained and exceptions ran one at a time, about 50 minutes each for
shift, func and capture mode at SS. The run judged the ir and routing checks after them, and a run of those
two checks alone was started beside it (``--only ir,routing --out build/signoff/nhr_top.ir_routing -j 2``)
so that their figures would be known sooner. Both runs give the same IR drop:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 4044 s
         fail drop/VDD: 2.3301 % (at most 1.8), 16.3 mV at u_slice3 (628.356, 276.297)
         fail drop/VSS: 2.4004 % (at most 1.8), 16.8 mV at u_slice5 (266.34, 68.877)

IR drop is top_t3's figure for figure, open under its row. The routing check of that run ended in an error,
since the kernel killed its rule session for memory in the second of its two passes, and its other items pass
(no open of 103,520 signal nets, no short, no net above M7, none outside the die). The rule check runs the
router's check on the die in nine strips at one gcell grid and then again at a second, and its first pass found 159 markers, where detailed routing had ended with none. Most are end-of-line keep-out, end-of-line
spacing, spacing and minimum width on M3 to M5, several at one spot, and 34 are corner spacing on M2 between
spine cells and nets. 72 of them lie on the lines x = 182.93 um and y = 182.95 um, which points at the boundaries of the router's work
regions, where the router's own last check may miss a marker. That is a reading of the coordinates, not a
finding. The kit's deck passes the same GDS.

The shift workload's power and IR drop were judged in a run of their own on the same database
(``signoff run signoff/nhr_top_shift.toml --only power,ir -j 2``, with the same two ``-D`` settings):

.. code-block:: text

   PASS  power        4 of 4 items passed, 1341 s
   PASS  ir           2 of 2 items passed, 3229 s
         drop/VDD: 0.33514 % (at most 1.8), 2.35 mV at wire27232 (364.878, 89.91)
         drop/VSS: 0.32 % (at most 1.8), 2.24 mV at wire27232 (364.878, 89.64)
   figures: power_mw=14.239

Shift draws 14.24 mW at the top, 13.28 mW of it in the slices' macros at the slice's shift figure.

The ECO's routing was tried again by hand beside the second run, with its stopping pin from the earlier try,
at 6 threads and its own folder (``build/nhr_top_eco``). The kernel killed it for memory after 20 minutes in
detailed routing, when it held 23 GB. The sign-off run was not touched.

Hold at the input ports
-----------------------

Timing sessions on top_t10's tree database (``4_cts.odb``, placement parasitics) and global-routing database
(``5_1_grt.odb``, global-route parasitics), with the flow's constraints, asked why the registers behind the
functional input ports need so much hold padding. The first session read -111.2 ps of setup at SS and +9.3 ps
of hold at FF on ``4_cts.odb``, as top_t9's trial did, which confirms the load. One core clock register serves
as the port budgets' reference for the ``pipe_*``, ``upd_*`` and ``tbl_*`` ports. Each group's registers, read
on ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Clock offset from the reference at SS, min / max (ps)
     - FF hold without the hold cells, mean (ps)
     - Hold cells on the groups' paths
   * - ``pipe_*``
     - 536
     - -46.5 / +39.7
     - -25.5
     - 2,331
   * - ``upd_*``
     - 65
     - -15.4 / +59.6
     - -101.3
     - 629
   * - ``tbl_*``
     - 66
     - -13.1 / +62.0
     - -80.8
     - 467

"Without the hold cells" takes the delay of the hold cells on each group's worst path back out, as an estimate.
The clock offset is small for most registers. The hold misses come from the 5% early and late derates on the
clock path that the input delay's reference pin and the capture register share, about 83 ps at FF, for which
neither the flow nor sign-off gives a reconvergence credit. Taking the derate out of the sum removes about 90%
of the hold delay that the three groups need (27,672 ps to 541 ps for ``pipe_*``), where taking the offset out
removes at most a quarter (``upd_*``). The cost grows with the top's clock latency, about 1,160 ps at SS and
690 ps at FF at the reference register, so each 100 ps less latency at FF takes about 10 ps off each port
path's hold need.

The same sessions found 37 port registers more than 50 ps from the registers' mean arrival at both corners on
``4_cts.odb``, most of them ``upd_*`` and ``tbl_*`` registers at the north edge. Their leaves hang on a
long-wire repeater that the tree's net repair placed 90 um away, whose wire adds about 60 ps. Sign-off's
``clocks`` check holds registers on port paths within 5% of the period or 30 ps of the mean in ASAP7, which is
50 ps for ``core_clk`` if the larger applies, and that check was not run on these databases. Moving the drivers above those leaves to
the middle of their loads brought every port register within 50 ps at both corners in an in-memory trial, at
the cost of 15 ps of register-to-register hold at FF, and was not put into the flow.

Not run or not ended
--------------------

- The ECO's routing was killed for memory in each of its tries beside a sign-off run, so top_t10 has no
  database after the ECO, and the flow's final, its flat timing and its sign-off on the ECO's database were not
  run. ``make gds-top`` starts again from the ECO's routing, whose inputs (``5_1_test.odb``) are kept. It needs
  about 24 GB and cannot share this machine's 47 GB with a top sign-off run.
- Neither full sign-off run ended, so the top has no verdict. In the second, routing, levels, goals, faults
  and record had not ended after about 5 hours 30 minutes. The run of ir and routing alone judged ir, and its
  routing rules ended in an error for memory. The record check will find no top figures in ``runs/signoff.csv`` until a full
  run is made with ``--record``.
- The sdc check was not run again after the top's scan ports got their functional budget.
- The clock slew misses at TT and the routing check's markers were not traced to their cause.
- The input ports' hold diagnosis ran on the tree and global-routing databases only, with the flow's
  constraints, and its driver move was tried in memory, not put into the flow.
