top_t13: the top with on-time hits passing the port's queue, routed through its ECO
===================================================================================

Run top_t13 built the top from synthesis on the RTL of run top_bench9 (commit 03a26c4), with the flow of run
top_t12 unchanged, by ``make gds-top bumps-top TOP=build/nhr_top_t13 TOP_CORES=12``. It read the committed
slice views of run r6. ``build/nhr_top`` points at its folder for the sign-off configuration.

Synthesis to global routing
---------------------------

.. code-block:: text

   cells 110360
   kind flops 28299
   vt SLVT 16508 15.0%
   floorplan: die 735.750 x 370.440 um, spine from 124.630 to 245.810 um
   pdn: 60 VDD bumps
   pdn: 60 VSS bumps
   repair, after: SS setup WNS -206.2 ps, TNS -2576.3 ps, hold WNS 6.6 ps
   repair, after: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -13.8 ps
   Total         17150955       3403003           19.84%             0 /  0 /  0
   route, repaired: SS setup WNS -159.9 ps, TNS -7658.0 ps, hold WNS -29.5 ps
   route, repaired: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -31.1 ps

The due lines and on-time registers add 7,044 cells and 1,608 flops to run top_t12's synthesis. The
floorplan sizes the spine from the cell area, so the spine is 7.8 um taller and the die 370.44 um high, and
the power grid sets 120 bumps where run top_t12 had 105. Placement's own global route estimate overflowed
199 times on one net, a repeater at the north edge whose estimate crossed slice 2, and global routing after
the tree ended with none. The worst setup after the tree is a port's input clock gate enable
(``g_port[5].u_port_in.u_input_gate``), as in earlier runs a gate clocked ahead of the port registers.

Detailed routing, ECO and final
-------------------------------

Detailed routing ended with no marker after seven rounds, in 4,973 s at 12 threads (peak 30.2 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   eco, routed: SS setup WNS -132.9 ps, TNS -14703.7 ps, hold WNS -79.6 ps
   eco, routed: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -60.1 ps
   eco, repaired: SS setup WNS -170.9 ps, TNS -1111.1 ps, hold WNS -20.8 ps
   eco, repaired: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -24.4 ps
   eco: 1224 cells added, 1123 moved or resized
   eco shift, repaired: SS setup WNS 265.6 ps, TNS 0.0 ps, hold WNS 10.1 ps
   eco capture, repaired: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 10.0 ps

Sign-off on the ECO's database
------------------------------

The ECO's placed database, ``5_1_test.odb``, holds the final netlist, which the ECO's routing only wires and
the final stage only fills. Sign-off's netlist and placement checks ran on it while the ECO's routing ran:

.. code-block:: text

   signoff run signoff/nhr_top.toml -D top_database=build/nhr_top_t13/5_1_test.odb --only lock,size,structure,equiv,rtl,crossings,placement,macros -j 3 --out build/signoff/nhr_top.logic
   PASS  lock, placement, structure, equiv, crossings, rtl, macros
   OPEN  size         1 of 2 items passed
         fail cells: 1.0249e+05 cells (at most 54000), buffers and ties aside; 36000 planned

``signoff run ... -D top_database=build/nhr_top_t13/5_1_test.odb --only gatesim -j 2``, on the same netlist:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1161 s

Not ended
---------

The ECO's routing stopped after 2,887 s on ``DRT-1231`` at two pins without an access point, the scan input
of ``u_rsp_xbar.g_port[2].u_stage.u_hit_queue.entry[225]`` and the scan enable of
``g_port[7].u_port_in.due_line_tag[73]``, as run top_t12's first try did at a pin that the ECO had not
touched. The flow's second try, which destroys those nets' wires, started at the end of the session, and
run top_t12's took 2,640 s. It had not ended at landing, so this run has no final database, no GDS, no
extracted timing and no views, and sign-off's timing, power, IR drop, grid, routing, antenna, DRC and LVS
checks were not run on it. The picture in the README stays run top_t12's. The flow repeats the run from
committed files with ``make gds-top bumps-top TOP=build/nhr_top_t13 TOP_CORES=12``, and restarts at the
ECO's routing from ``5_1_test.odb``.
