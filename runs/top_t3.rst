top_t3: the top on the signed-off slice, with a dense upper grid and the APB test clock balanced
==============================================================================================

Run top_t3 took the top from synthesis to GDS (``make gds-top``, 8 threads) on run r6's slice views, with
five changes against run top_t2. Each answers a failure that top_t2's sign-off run showed.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Failure in top_t2
     - Cause found
     - Change
   * - IR drop 12.1% on VDD, 26 mV lost even beside a bump
     - The M9 straps stood 50 um apart a rail and the M8 straps 25 um, so each bump's current ran tens of
       microns along a single 1.6 um strap
     - M8 and M9 straps of 1.6 um at 5.2 um a rail, the kit's wide-metal spacing. The bumps keep their
       50 um grid and sit on the nearest strap of their rail (105 VDD, 84 VSS).
   * - 4.4 ns of slew at the phase gates' test enables
     - Synthesis maps each constant to one tie cell, whose net crossed the die
     - ``repair_tie_fanout`` after global placement, 440 tie cells
   * - 1,995 overflow after the tree, 16 shorts over slice 6, the LVS short
     - Five rounds of global routing left ten long repair nets straight over slice 6, on its blocked M3.
       A probe on top_t2's tree with 30 rounds took them round through the channels with no overflow.
     - 30 rounds of global routing, and timing repair at global route switched on again
   * - 1.06 ns of hold in shift mode at the APB registers
     - The APB clock mux's phase 0 input was a sink of the top's tree, reached after the builder's delay
       buffers, and the APB tree followed the mux
     - The input comes off the tree while it is built and hangs on the root of the top's register tree
       through a chain of delay buffers, sized buffer by buffer
   * - Slice views of run eco1
     - The top had not been rebuilt since
     - Run r6's views

Clock tree
----------

.. code-block:: text

   cts, tree builder: the nine lines end 427.6 ps apart
   cts: top register tree's root at 510.4 ps, its registers at 1155.5 ps, the APB registers 258.6 ps behind the mux
   cts: 13 BUFx4_ASAP7_75t_L added ahead of the APB mux, its input now reached at 902.9 ps, the APB registers at about 1161.5 ps
   cts: top registers reached at 1162.5 ps on average, 513.5 to 1225.1 ps over 22546 registers
   cts: the nine lines end 19.0 ps apart

Two earlier tries of the APB chain in this run were stopped at the tree stage. A bare wire from the root to
the mux slowed the whole register tree from 1,155 to 1,392 ps, and a chain sized by the expected 25 ps a
buffer left the APB registers 50 ps behind the top's.

Repair and routing
------------------

.. code-block:: text

   repair, before: SS setup WNS -297.5 ps, TNS -17817.1 ps, hold WNS -195.3 ps
   repair, before: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -149.8 ps
   [INFO RSZ-0032] Inserted 14525 hold buffers.
   repair, after: SS setup WNS -109.7 ps, TNS -1076.8 ps, hold WNS -39.0 ps
   repair, after: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -68.3 ps
   Total         14438755       2676058           18.53%             0 /  0 /  0
   route, global routes: SS setup WNS -514.1 ps, TNS -16283.3 ps, hold WNS -49.9 ps
   route, global routes: FF setup WNS -324.8 ps, TNS -1192.1 ps, hold WNS -78.4 ps

Global routing after the tree ended with no overflow, where top_t2 had 1,995. On the global routes,
``repair_design`` found 222 slew violations, and setup repair then took the worst from -205.9 ps
(``scan_out[2]``) to -138.8 ps, at the enable of a response crossbar output gate.
Hold repair on the global routes stopped with RSZ-0064 after 1,557 more hold buffers:

.. code-block:: text

   [INFO RSZ-0032] Inserted 1557 hold buffers.
   route, repaired: SS setup WNS -142.7 ps, TNS -3176.9 ps, hold WNS -43.8 ps
   route, repaired: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -74.5 ps

Detailed routing ended clean after six rounds. The routing stage took 2 h 54 min at 8 threads, global
routing and repair included.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 43396.
   [INFO DRT-0199]   Number of violations = 8616.
   [INFO DRT-0199]   Number of violations = 6938.
   [INFO DRT-0199]   Number of violations = 241.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations after detailed routing

Fill, extraction and GDS
------------------------

.. code-block:: text

   final, extracted: SS setup WNS -80.0 ps, TNS -3599.8 ps, hold WNS -46.2 ps
   final, extracted: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -61.1 ps
   final: SS the nine lines end 64.0 ps apart
   final: FF the nine lines end 36.6 ps apart
   check_stream: .../nhr_top/final.gds holds nhr_slice as .../nhr_slice/final.gds draws it

Setup TNS fell from -24,434 ps in top_t2 to -3,600 ps, and the worst setup and hold stayed about where
they were.

Project checks
--------------

.. code-block:: text

   PASS slvt: 10.1% of 110720 cells are SLVT, 35711 LVT and 63826 RVT (at most 35%)
   FAIL hold_buffers: 9.27% of cell area, 16029 hold buffers of 1635.0 um2 in 17634.5 um2 (under 8%)
   PASS channels: 12 channels from 11.340 to 11.664 um (at most 12 um)
   PASS lockup: 24 phase crossings, each into the next later phase through one high-transparent latch on the receiving line
   PASS synchronizers: 6 synchronizer first stages, none ends a chain or a top segment
   check_top_chains: 54431 flops on 8 chains match .../nhr_top/final.odb
   check_reset_values: PASS 1849 flops hold their RTL reset values
   check_reset_values: PASS 1461 flops hold their RTL reset values

The reset-value check ran on the slice's final netlist of run r6 and the top's scan netlist of this run.
Hold buffers grew from 8.83% to 9.27% of the cell area, 14,525 from the repair stage and 1,557 from repair
on the global routes.

Flat timing, func mode, from ``make flat-timing`` (2 threads):

.. code-block:: text

   nhr_top func SS: setup WNS -824.6 ps, TNS -307527.2 ps; hold WNS -676.0 ps, TNS -385199.4 ps
   worst setup path across a slice boundary: -824.6 ps  u_slice7/u_lookup_pipe.stage2_key[6]$_DFF_P_/QN -> scan_out[4]
   worst hold path across a slice boundary: -55.6 ps  u_slice0/rsp_result[40]$_DFF_P_/QN -> u_rsp_xbar.g_slice[0].u_stage.wait_second[40]$_DFF_P_/D
   nhr_top func FF: setup WNS -382.3 ps, TNS -13427.1 ps; hold WNS -433.4 ps, TNS -237432.9 ps

Flat timing still fails in func mode, on the same path into a scan output as in top_t2, and the hold
misses were not traced in this run.

Sign-off
--------

No full ``signoff run`` was made on top_t3. Its checks ran in groups, each with ``--only`` and a folder of its
own, on ``final.odb`` and ``final.gds`` with run r6's slice views and report:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, structure, grid, placement, crossings, gatesim, power
     - pass (power 407.9 mW)
   * - size
     - open, as in top_t2
   * - equiv, rtl
     - tried again, and the 128 rewired slice ``scan_in`` pins still count as differing macro inputs. Every
       other point is proved.
   * - ir
     - VDD 2.94% (20.6 mV at ``u_slice7``) and VSS 2.88% (20.2 mV at ``u_slice1``) against 1.8%, where top_t2 had 12.1% and 6.9%
   * - corners, parasitics, macros
     - pass
   * - slack
     - open, worst paths below
   * - electrical
     - open, 57 pins over the 0.32 ns slew limit at SS (worst ``_079551_/Y`` 0.4367 ns) and 8 at FF (0.3229 ns)
   * - lvs, routing, sdc, constrained, exceptions, clocks, levels, goals, faults
     - started, and stopped before they ended to leave memory to the ECO of run top_t4
   * - drc, the shift workload's power and IR
     - not run on top_t3

The slack check had not ended, but its sessions for func and shift mode at SS, TT and FF, and capture mode at
FF, had written their reports. The worst paths in them:

.. code-block:: text

   func SS setup  -0.0799  u_slice7 -> scan_out[4]
   func SS setup  -0.0585  pipe_rsp_ready[3] -> u_rsp_xbar.g_port[3].u_stage.u_output_gate.u_cell
   func FF hold   -0.0613  tbl_rsp_data[12] -> u_walk_engine.response_data[12]$_DFF_P_
   shift SS hold  -0.1037  u_apb_regs.request_data[23]$_DFF_P_ -> u_apb_regs.response_data[27]$_SDFF_PN0_
   shift FF hold  -0.0950
   capture FF hold -0.0950

Shift hold moved from the APB inputs at -1.06 ns in top_t2 to a path between APB registers at -103.7 ps.

Over the top's own cells the VDD drop averages 0.7 to 7.7 mV in 50 um tiles, where top_t2 had 26 to 85 mV.
Each slice's own power node reads 16 to 21 mV, which sets the worst figure. That was not traced.

Checks run again on top_t3
--------------------------

These ran on top_t3's ``final.odb`` after the record above, each with ``--only`` and its own folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Change
     - Result
   * - equiv, rtl
     - ``[[inserted]]`` holds the slices' ``scan_in`` pins at 0 beside ``scan_en``, since only a slice's scan
       enable reads them
     - pass, every point proved (95 s and 166 s)
   * - ir
     - each bump feeds the three M9 straps of its rail under a 16 um pad, at three points each (945 VDD and
       756 VSS points), written by ``flow/top/bump_pads.py``
     - open, VDD 2.33% (16.3 mV at ``u_slice3``) and VSS 2.40% (16.8 mV at ``u_slice5``)

In the IR run's voltage file the worst node of every other instance is 3.6 mV on VDD
(``u_walk_engine``, 0.52%) and 5.4 mV on VSS (0.77%). The eight slice nodes read 11.8 to 16.3 mV on VDD.

Flat timing was run again in every mode after a fix to ``scripts/flat_timing.tcl``. Its port budgets had
counted from the phase ring's flops, the only registers ahead of the clock gates when the constraints are
first read. The script now reads them again once the gates are open:

.. code-block:: text

   nhr_top func SS: setup WNS -174.9 ps, TNS -19465.9 ps; hold WNS -64.1 ps, TNS -3123.1 ps
   nhr_top func FF: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS -73.0 ps, TNS -4633.9 ps
   nhr_top shift SS: setup WNS 246.4 ps, TNS 0.0 ps; hold WNS -103.7 ps, TNS -4650.4 ps
   nhr_top shift FF: setup WNS 608.2 ps, TNS 0.0 ps; hold WNS -95.0 ps, TNS -5851.9 ps
   nhr_top capture SS: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS -109.8 ps, TNS -6900.8 ps
   nhr_top capture FF: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS -95.0 ps, TNS -7936.5 ps
   worst setup path across a slice boundary: -174.9 ps  u_req_xbar.g_slice[7].u_queue.read_select[0]$_SDFFE_PN1P_/QN -> u_slice7/u_lookup_pipe.stage1_set_high[4]$_SDFF_PP0_/D
   clock arrival  nhr_top     22522    492.6   1181.8   1244.5         +0.0
   clock arrival  u_slice0     3979   1043.9   1091.3   1131.6        -90.5
   clock arrival  u_slice5     3979   1101.1   1148.4   1188.6        -33.5

On that path the top's net into slice 7 reaches a hold buffer inside the slice, ahead of the slice's input
buffer, with 392.7 ps of slew, and the buffer takes 224.3 ps. The slices' registers are clocked 33.5 to
90.5 ps before the top's on average at SS. The worst hold paths lie in the top alone: ``tbl_rsp_data`` into
the walk engine in func mode (-73.0 ps at FF), and ``apb_pwdata`` into the APB request registers in capture
mode (-109.8 ps at SS).

Full sign-off run
-----------------

``signoff run signoff/nhr_top.toml -j 5`` was then started on top_t3's databases with every check, the
pending rows for lvs and routing taken out beforehand. These checks had ended when this record was written:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 68 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  bench        16 of 16 items passed, 129 s
   PASS  structure    7 of 7 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  rtl          6 of 6 items passed, 867 s
   PASS  gatesim      24 of 24 items passed, 987 s
   PASS  mutants      2 of 2 items passed, 2686 s
   PASS  lvs          7 of 7 items passed, 2797 s
   PASS  parasitics   3 of 3 items passed, 5301 s
   OPEN  electrical   13 of 19 items passed, 5301 s
   OPEN  slack        32 of 45 items passed, 5308 s
   PASS  corners      14 of 14 items passed, 5308 s
   PASS  crossings    9 of 9 items passed, 5382 s
   PASS  power        4 of 4 items passed, 8426 s
   PASS  drc          3 of 3 items passed, 9511 s

Slack and electrical give the figures of the earlier grouped runs: -79.9 ps of setup into ``scan_out[4]``,
-61.3 ps of hold at FF, -103.7 ps of hold at SS in shift and capture mode, and 57 pins over the slew limit at
SS. LVS traced every pin and port of the GDS to its net with no short, where top_t2 had one. DRC ran the
kit's deck on 518 of the die's 2,590 windows and found no marker beyond the 16 rules that stock blocks
break too (458,939 markers in those). Grid, placement, macros, routing, ir, clocks, sdc, constrained,
exceptions, levels, goals, faults and record had not ended, so the run has no verdict here.

The shift workload's run (``signoff run signoff/nhr_top_shift.toml --only power,ir``), with each slice copy
at 1.66 mW, passes:

.. code-block:: text

   PASS  power        4 of 4 items passed, 965 s
   PASS  ir           2 of 2 items passed, 2672 s
   figures: power_mw=14.109 ir_drop_pct=0.3397 ir_drop_mv=2.378

Before the slices were given that figure the same run counted them with no power, 0.83 mW for the top.

