top_t12: the mended design's top routed, through its ECO, with its views and sign-off checks in groups
====================================================================================================

Run top_t12 built the top on the RTL with the port's miss holder and the mended drop counter, every top
chain segment starting and ending on a core flop, and clock leaf wires split at 60 um (commit 4bc183e,
``make gds-top bumps-top TOP=build/nhr_top_fix TOP_CORES=8``). It read the committed slice views of run r6,
which run top_t11 rebuilt to the figure. Detailed routing was stopped once at the end of a session and
started again from the global routing's database in the next, with the same flow files. That database is the
one handed off, and ``build/nhr_top`` points at its folder for the sign-off configuration.

Synthesis to global routing
---------------------------

.. code-block:: text

   cells 103316
   kind flops 26691
   vt SLVT 18093 17.5%
   floorplan: die 735.750 x 362.610 um, spine from 124.630 to 237.980 um
   pdn: 53 VDD bumps
   pdn: 52 VSS bumps
   repair, after: SS setup WNS -158.4 ps, TNS -842.8 ps, hold WNS 2.2 ps
   repair, after: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -12.2 ps
   Total         16357819       2977129           18.20%             0 /  0 /  0
   route, repaired: SS setup WNS -190.0 ps, TNS -5866.1 ps, hold WNS -16.7 ps
   route, repaired: FF setup WNS -79.8 ps, TNS -79.8 ps, hold WNS -24.8 ps

With every segment starting on a core flop, the worst setup at the tree stage and at global routing is the
enable of a port stage's output clock gate, not a scan link.

Detailed routing, ECO and final
-------------------------------

Detailed routing ended with no marker after seven rounds in 5,428 s at 8 threads:

.. code-block:: text

   51851   11597   8723   316   4   4   0
   route: 0 violations after detailed routing

The ECO read the routed database's extracted parasitics, mended slew and setup at SS and hold at FF, and then
hold in shift and capture mode one corner a session. It added 753 cells and moved or resized 202. Its routing
stopped once on DRT-1231 at ``u_walk_engine.context_hash[306]``'s scan enable, a pin that the ECO had not
touched, and the second try routed 2,120 nets clean in 2,640 s:

.. code-block:: text

   eco, routed: SS setup WNS -113.0 ps, TNS -4345.5 ps, hold WNS -60.2 ps
   eco, repaired: SS setup WNS -125.0 ps, TNS -279.3 ps, hold WNS -7.7 ps
   eco, repaired: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -29.2 ps
   eco route: 0 violations after detailed routing
   final, extracted: SS setup WNS -171.9 ps, TNS -1333.0 ps, hold WNS 9.0 ps
   final, extracted: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -1.7 ps
   final: SS the nine lines end 84.9 ps apart
   check_stream: build/nhr_top_fix/final.gds holds nhr_slice as build/nhr_slice/final.gds draws it

The final stage's report of the worst paths was not written (``STA-0515``, the report command's arguments),
which leaves the slack lines above.

Views, chain map and test pins
------------------------------

``make views-top scan-map-top TOP=build/nhr_top_fix TOP_CORES=8``:

.. code-block:: text

   check_abstract: build/nhr_top_fix/nhr_top.lef matches build/nhr_top_fix/final.odb
   timing_model: build/nhr_top_fix/nhr_top_fast.lib written with 589 setup, 586 hold, 732 clock-to-output and 4 clock insertion arcs
   check_top_chains: 58519 flops on 8 chains match build/nhr_top_fix/final.odb
   scan_map: 8 chains of 7314 to 7315 flops

``doc/scan_map.txt`` is this map. ``make test-pins-timing-top TOP=build/nhr_top_fix TOP_CORES=8``:

.. code-block:: text

   test_pins_timing: PASS nhr_top shift SS: clk low for 478.0 ps after a change of scan_en or test_mode, budget 2000 ps (scan_en to u_clock_ctrl.g_slice_gate[0].u_gate.u_cell/ENA)
   test_pins_timing: PASS nhr_top capture SS: clk low for 511.2 ps after a change of scan_en or test_mode, budget 2000 ps (scan_en to u_clock_ctrl.g_slice_gate[0].u_gate.u_cell/ENA)
   test-pins-timing: nhr_top needs clk low for 511.2 ps after a change at SS

Sign-off checks in groups
-------------------------

A full sign-off run of the top takes more than five hours, so the checks ran in groups, each in its own
folder, on ``build/nhr_top/final.odb`` and ``final.gds`` of this run:

.. code-block:: text

   signoff run signoff/nhr_top.toml --only lock,size,design,structure,equiv,rtl,crossings,placement,macros,gatesim --out build/signoff/nhr_top.logic -j 3
   PASS  lock, structure, design, equiv, placement, crossings, rtl, macros, gatesim
   OPEN  size         1 of 2 items passed
         fail cells: 96293 cells (at most 54000), buffers and ties aside; 36000 planned

   signoff run signoff/nhr_top.toml --only rebuilt --out build/signoff/nhr_top.rebuilt -j 1
   PASS  rebuilt      1 of 1 items passed

   signoff run signoff/nhr_top.toml --only slack,electrical,clocks,corners,parasitics --out build/signoff/nhr_top.timing -j 4
   PASS  parasitics   3 of 3 items passed
   PASS  corners      14 of 14 items passed
   OPEN  slack        41 of 45 items passed
         fail setup/func/SS: -0.17114 ns, scan_in[4] to u_reset_ctrl.core_sync_n$_DFF_P_/SI; 57 of 55582 endpoints miss, by 1.239 ns in all
         fail output_setup/func/SS: -0.043001 ns, u_slice7/scan_out[9] to scan_out[4]; 2 of 732 endpoints miss
         fail hold/func/FF: -0.001037 ns, tbl_rsp_data[24] to u_walk_engine.response_data[24]$_DFF_P_/D; 2 of 55572 endpoints miss
         fail hold/capture/FF: -0.001759 ns, tbl_rsp_data[24] to u_walk_engine.response_data[24]$_DFF_P_/D; 2 of 55579 endpoints miss
   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 15 pins over; worst tbl_req_addr[6]$_DFF_P_/D 0.3989 ns (at most 0.32)
         fail slew/func/TT: 9 pins over; worst tbl_req_addr[6]$_DFF_P_/D 0.3577 ns
         fail slew/func/FF: 9 pins over; worst tbl_req_addr[6]$_DFF_P_/D 0.3359 ns

   signoff run signoff/nhr_top.toml --only power,ir --out build/signoff/nhr_top.ir -j 3
   PASS  power        4 of 4 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.6274 % (at most 1.8), 18.4 mV at u_slice0 (85.332, 294.117)
         fail drop/VSS: 2.7533 % (at most 1.8), 19.3 mV at u_slice5 (266.34, 68.877)
   figures: power_mw=409.15

   signoff run signoff/nhr_top_shift.toml --only power,ir --out build/signoff/nhr_top_shift.ir -j 2
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=112.67 ir_drop_pct=0.596

   signoff run signoff/nhr_top.toml --only drc,lvs --out build/signoff/nhr_top.decks -j 4
   PASS  lvs          7 of 7 items passed, 1091 s

The shift and capture modes repeat func mode's slew misses. Both hold misses are one input port into the
walk engine at FF, by 1.0 and 1.8 ps.

The worst setup path is a scan link timed in func mode. ``scan_in[4]`` reaches the first flop of chain 4's top
segment, the core reset synchroniser's last stage, through four HB4 hold buffers of about 110 ps each that
the test modes' hold repair put there. In func mode sign-off gives the scan inputs half a cycle, and the
SDFH flop's scan input keeps its setup arc with ``scan_en`` held low, so the link misses by 171 ps. The flow's
hold repair judges the setup room of shift and capture mode only, where the link has 2 ns. A timing session
on the final database in shift mode at FF shows why the link needs them: its budget counts from a register
on slice 0's phase line, and the top's line clocks the synchroniser later, so the four buffers, about 150 ps
at FF, leave 56.6 ps of hold. At SS they take about 450 ps. The next worst
endpoint is port 3's output clock gate enable (-113.7 ps), whose path comes from ``pipe_rsp_ready[3]``
after 400 ps of input delay and about 270 ps of wire, into a gate clocked about 310 ps before the mean port
register. Then come the walk engine's response registers from ``tbl_rsp_data`` (-66.6 ps).

The functional IR drop misses on both rails at the slices' own nodes, as in run top_t10, and is worse with
105 bumps in place of 189: 18.4 mV on VDD and 19.3 mV on VSS against 16.3 and 16.8 mV there. With the slice's
0.312% of run r6 the functional peak's drop of both levels is 3.07%, and 3.83% at 1.25 times its power,
against 3%. In shift the two levels add to 0.67%, and 0.84% at 1.25 times.

Flat timing
-----------

``make flat-timing`` with both levels' final netlists and parasitics (``-o`` on both final databases, so that
make rebuilt neither):

.. code-block:: text

   flat_timing: nhr_top func SS: setup WNS -221.6 ps, TNS -17488.7 ps; hold WNS -29.5 ps, TNS -2216.1 ps
   flat_timing: worst setup path across a slice boundary: -221.6 ps  u_req_xbar.g_slice[7].u_queue.read_select[1]$_SDFFE_PN0P_/QN -> u_slice7/u_lookup_pipe.stage1_set_low[12]$_SDFF_PN0_/D (nhr_top to u_slice7)
   flat_timing: worst hold path across a slice boundary: -6.9 ps  u_slice5/cmd_credit$_SDFF_PN0_/QN -> u_cmd_bus.g_slice[5].queue.credit_pulse$_SDFF_PN0_/D (nhr_top to u_slice5)
   flat_timing: nhr_top func FF: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS -15.0 ps, TNS -219.9 ps
   flat_timing: nhr_top shift SS: setup WNS 273.7 ps, TNS 0.0 ps; hold WNS -4.4 ps, TNS -4.4 ps
   flat_timing: nhr_top shift FF: setup WNS 684.7 ps, TNS 0.0 ps; hold WNS -2.5 ps, TNS -4.5 ps
   flat_timing: nhr_top capture SS: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS -29.5 ps, TNS -2289.3 ps
   flat_timing: nhr_top capture FF: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS -14.9 ps, TNS -206.4 ps

In flat timing the slices' flops are clocked 57 to 119 ps before the mean of the top's flops at SS, slice 0
earliest. The final stage's own report, from the slice views' insertion delay, puts them 23 to 85 ps before
it (``final: SS u_slice0/clk reached at 899.2 ps, its registers at 1211.5 ps`` against a mean of 1296.4 ps),
so the tree's nine lines were not balanced to the views either. The setup misses into slice 7 follow from
the early capture clock.

Targets
-------

``make check-targets`` on both final databases (``-o`` on both). The slice's utilization stays open under its
row, and the top meets its targets:

.. code-block:: text

   PASS slvt: 12.9% of 121809 cells are SLVT, 45474 LVT and 60667 RVT (at most 35%)
   PASS hold_buffers: 3.80% of cell area, 8367 hold buffers of 743.3 um2 in 19544.3 um2 (under 8%), 254.6 um2 of them serving only scan inputs
   PASS channels: 12 channels from 11.340 to 11.664 um (at most 12 um)

Not run or not ended
--------------------

- The timing group's clocks, sdc, constrained and exceptions checks wait on sign-off's timing audits, about 50
  minutes a mode, and had not ended when this record was written. Neither had drc, after 120 of its 548
  windows in 20 minutes.
- Grid, routing, antenna, levels, goals, faults and record were not run on this database, and no full run
  was made, so the top has no verdict. Bench, coverage and mutants ran on the same RTL in CI and pass.
- The worst setup misses were not mended. A second ECO round with its routing, fill and a new timing run
  takes about two hours here. The test modes' hold repair, at the tree stage and in the ECO, judges setup
  room in shift and capture mode only, and needs to see func mode's setup on the scan inputs' links before
  the next layout run.
- ``make flat-timing`` first restarted the slice's global placement in this build folder, since that stage's
  stamp no longer matched its inputs, for a cause that was not traced. It was stopped in placement and run
  again with ``-o`` on both final databases. The slice's final files are unchanged.
