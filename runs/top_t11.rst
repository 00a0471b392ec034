top_t11: both levels rebuilt with the port's miss holder and the bumps 50 um apart
==================================================================================

Run top_t11 rebuilt both levels on a new machine whose build folder was empty. The slice was built with
``make gds-slice abstract-slice NUM_CORES=8`` from the flow of commit 4702b17, and the top with
``make gds-top bumps-top TOP_CORES=12`` from the flow of commit 6880bdb, which holds the response
crossbar's miss holder (run top_bench8) and the bumps on a square 50 um grid. The top's later stages ran
with the flow files of that commit, since the commits after it change no file that a top stage read
before detailed routing. That RTL counts ``pipe_req_ready``'s drops wrong (mended in commit d749038), so
the top of this run is a trial of the layout, not the design to hand off, and its ECO was not run.

Slice
-----

The slice came out as run r6's to the figure. Its views equal the committed ones in ``views/nhr_slice``:

.. code-block:: text

   eco, repaired: SS setup WNS 18.4 ps, TNS 0.0 ps, hold WNS 28.9 ps
   final, extracted: SS setup WNS 21.9 ps, TNS 0.0 ps, hold WNS 29.3 ps
   final, extracted: FF setup WNS 154.9 ps, TNS 0.0 ps, hold WNS 6.4 ps

Its first full sign-off run (``signoff run signoff/nhr_slice.toml -j 3``) passed 28 checks and failed
``record``, on the bench figures that the port stage's change and the longer shift run had moved. After
``--only design,bench --record`` the second full run ends as below.

After the counter's mend and a second ``--record`` of the bench figures, the third run ends:

.. code-block:: text

   SIGNOFF PASS nhr_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults

Shift power on random data
--------------------------

The slice's shift workload is now its own bench, ``tb/nhr_slice_shift_tb.sv``. It resets the slice, gives
one capture edge and shifts 7,315 times, the top's longest chain in this run, with random data on all 16
chains at the 5 ns period of each slice's phase line. On the final netlist every chain came through at
its length:

.. code-block:: text

   signoff run signoff/nhr_slice_shift.toml --only power,ir -j 2
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   power_mw=9.6758 (macros 5.41, internal 6.28, switching 1.76, leakage 0.94) ir_drop_pct=0.0749
   shift: chain 0, scan_out follows scan_in 247 shifts later (248 flops), not inverted, 7068 bits compared
   shift: chain 2, scan_out follows scan_in 248 shifts later (249 flops), inverted, 7067 bits compared

The slice's earlier shift figure, 1.66 mW, came from the top's bench with the slices' scan inputs tied to
0 in the RTL, after a shift entry that set no phase. The top's shift configuration now counts each slice
copy at 9.68 mW. The memories take 5.41 mW of the slice's figure, their Liberty's energy on every clock
edge. Two things in this figure are left out. The memories' enables are not gated by ``scan_en``, so
random data on the flops before them access the memories during shift, which their Liberty does not
price. The bench holds the slice's inputs still, where the top's flops that drive them shift random data
too.

Test pins
---------

``make test-pins-timing-slice NUM_CORES=8`` on the slice's final database:

.. code-block:: text

   scan_en: 3988 endpoints, clk low for 169.9 ps after a change, at u_valid_array.entry_valid[286]$_SDFFE_PP0P_/SE
   test-pins-timing: nhr_slice needs clk low for 169.9 ps after a change at SS

Top: synthesis to global routing
--------------------------------

The top synthesized to 103,614 cells of 15,046 um2 (run top_t10: about 85,000), of which the eight miss
holders take about 18,500. Scan swapped 26,687 flops (top_t10: 22,603), so the top segments hold 3,330
to 3,347 flops and the chains 7,314 or 7,315. The spine grew to 114.21 um and the die to 735.75 x
363.15 um. The power grid stage placed 53 VDD and 52 VSS bumps, the closest two 50 um apart.

.. code-block:: text

   floorplan: 15046 um2 of synthesized cells at 18% of the spine need a spine of 113.6 um
   PASS channels: 12 channels from 11.340 to 11.664 um (at most 12 um)
   pdn: 53 VDD bumps
   pdn: 52 VSS bumps

Stage times: synthesis 139 s, power grid 443 s, global placement 1,106 s, scan 283 s, tree 409 s, tree
stage repair 1,159 s and the four test-mode sessions 531 s, global routing with its repairs 1,583 s.

.. code-block:: text

   repair, before: SS setup WNS -991.6 ps, TNS -859481.4 ps, hold WNS -192.0 ps
   repair, after: SS setup WNS -806.2 ps, TNS -1772.8 ps, hold WNS 8.2 ps
   repair, after: FF setup WNS -276.6 ps, TNS -276.6 ps, hold WNS -29.7 ps
   repair shift, repaired: SS ... hold WNS 12.5 ps     FF ... hold WNS 10.0 ps
   repair capture, repaired: SS ... hold WNS 10.4 ps   FF ... hold WNS 10.0 ps
   Total         16419307       2968554           18.08%             0 /  0 /  0
   route, global routes: SS setup WNS -1088.9 ps, TNS -8209.5 ps, hold WNS -25.9 ps
   route, repaired: SS setup WNS -847.5 ps, TNS -3884.0 ps, hold WNS -10.1 ps
   route, repaired: FF setup WNS -308.9 ps, TNS -308.9 ps, hold WNS -43.2 ps

Before the tree stage's repair, about 8,000 of the failing endpoints were the entries of the port stages'
hit queues and miss holders, behind the column's ``send_hit`` flop, whose one SDFHx1 drove 81 fF across
the spine at about 1 ns of slew. The repair's buffering took them back. The worst setup endpoint at every
stage is one scan link, from ``scan_in[4]`` into ``apb_pslverr``'s scan input. Chain 4's top segment now
starts on that APB register, and in func mode the path is a crossing from a port timed against the core
clock into ``apb_clk``, bound to 1,000 ps without clock latency, while the port's input delay carries the
reference register's latency of about 1.26 ns. A timing session on the tree stage's database with the
flow's constraints gives the next worst endpoints at placement parasitics:

.. code-block:: text

   apb_pslverr$_SDFF_PN0_/SI                                -1048.57
   u_rsp_xbar.g_port[7].u_stage.u_output_gate.u_cell/ENA    -150.55
   u_rsp_xbar.g_port[4].u_stage.u_output_gate.u_cell/ENA    -105.61
   u_walk_engine.response_data[11]$_DFF_P_/D                 -90.03
   failing endpoints: 155

The tree stage orders each top segment to end on a core flop but not to start on one. The flow now also
starts every segment on a core flop (commit 4bc183e), which the next build's tree stage will use. This
run's database was built before it.

Top: detailed routing and the routed database
---------------------------------------------

Detailed routing ended with no marker after six rounds in 3,893 s:

.. code-block:: text

   46420   9445   7259   262   12   0
   route: 0 violations after detailed routing

The trial's make was stopped before its ECO, and the routed database was finished in a folder of its own
(``make gds-top TOP=build/nhr_top_routed TOP_FINAL_SOURCE=build/nhr_top/5_route.odb TOP_CORES=4``):

.. code-block:: text

   final, extracted: SS setup WNS -807.8 ps, TNS -3190.7 ps, hold WNS -41.0 ps
   final, extracted: FF setup WNS -283.6 ps, TNS -283.6 ps, hold WNS -38.4 ps
   check_stream: build/nhr_top_routed/final.gds holds nhr_slice as build/nhr_slice/final.gds draws it

The worst setup at both corners is the scan link into ``apb_pslverr``.

The top's views, written by the targets that ``make views-top`` builds, named one by one so that make did
not rebuild the chain map in that folder:

.. code-block:: text

   timing_model: build/nhr_top_routed/nhr_top_fast.lib written with 589 setup, 586 hold, 732 clock-to-output and 4 clock insertion arcs
   abstract_lef 31.7 s, timing_model_slow 95.4 s, timing_model_typical 110.0 s, timing_model_fast 116.7 s

The top's shift workload on this database, with each slice copy at 9.68 mW and the bumps 50 um apart
(``signoff run signoff/nhr_top_shift.toml --only power,ir -D top_database=... -D top_gds=...``):

.. code-block:: text

   PASS  power        4 of 4 items passed, 686 s
   PASS  ir           2 of 2 items passed, 1852 s
   power_mw=112.43 (slices 77.44, top 34.99) ir_drop_pct=0.5977 (4.184 mV)

Not run on this database: the chain map, the chain check and the test-pin timing of the top, flat timing,
the project's target checks and any other sign-off check. The chain map of ``doc/scan_map.txt`` is still
run top_t7's and will be written from the design to hand off.

Clock slew
----------

On the tree stage's database at TT with placement parasitics, 56 clock pins were over 60 ps, 38 of them on
four leaves of slice 7's column send clock (up to 166.7 ps from BUFx12 leaves with 9 to 18 sinks spread
along the spine) and 5 on the delay buffer that drives the phase ring (155.6 ps). ``repair_clock_nets
-max_wire_length 60`` on that database added 79 buffers and left 17 pins over, all on one leaf, and 100 um
left 48. The tree stage now uses 60 um before it balances the lines (commit 4bc183e).

Keep-outs
---------

A survey of the power-grid database found 11 or 12 M7 strap pieces of the top's grid, with M8 and M9 straps
and their vias, over each of the eight slices' keep-outs. The integration notes now say so.

Run top_t12
-----------

Run top_t12 built the top again on the mended RTL, with every segment starting on a core flop and the
clock wires split. Its record is ``runs/top_t12.rst``.
