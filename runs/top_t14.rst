top_t14: the top with an on-time slot at each port
===================================================

Run top_t14 builds the top from synthesis on the RTL of run top_bench10, with the flow of run top_t13, by
``make gds-top bumps-top TOP=build/nhr_top_t14 TOP_CORES=12``. It reads the committed slice views of run r6.
The ECO's routing also takes up every kept wire that meets its own pin on a gcell edge, which is where
both pins that stopped run top_t13's ECO routing lay.

Synthesis and placement
-----------------------

.. code-block:: text

   cells 116828
   kind flops 28987
   vt SLVT 18978 16.2%
   floorplan: 16868 um2 of synthesized cells at 18% of the spine need a spine of 127.4 um
   floorplan: die 735.750 x 376.920 um, spine from 124.630 to 252.290 um
   pdn: 60 VDD bumps
   pdn: 60 VSS bumps
   Total         25132837       3142844           12.50%             0 /  1 / 796

The on-time queues and the on-time slots' ranking add 6,468 cells and 688 flops to run top_t13's
synthesis. The floorplan sizes the spine from the cell area, so the spine is 6.5 um taller and the die
376.92 um high, with 120 bumps as before. As in run top_t13, placement's own global route estimate
overflows on one net.

Tree, repair and global routing
-------------------------------

.. code-block:: text

   repair, before: SS setup WNS -533.2 ps, TNS -240667.3 ps, hold WNS -230.5 ps
   repair, after: SS setup WNS -133.4 ps, TNS -7757.9 ps, hold WNS -0.8 ps
   repair, after: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -34.9 ps
   Total         17864856       3730411           20.88%             0 /  0 /  0
   route, global routes: SS setup WNS -293.9 ps, TNS -88788.0 ps, hold WNS -30.7 ps
   route, repaired: SS setup WNS -188.1 ps, TNS -24277.0 ps, hold WNS -2.0 ps
   route, repaired: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -48.6 ps

Global routing ends with no overflow. Timing is worse than run top_t13's at the same stage (-159.9 ps
and -7,658 ps of TNS at SS after the route repair), and the worst endpoint is now the enable of a column's
head clock gate in the response crossbar (``u_rsp_xbar.g_slice[0].u_stage.u_head_gate``). That enable
waits for the column's win, which now passes through the on-time slot's ranking: the port compare and the
check for a lone marked rival come before the ranked slots' own ranking. At placement the worst core_clk
endpoints moved to the port stage's outputs (``pipe_rsp_result`` and ``pipe_rsp_tag``, -78.2 ps), whose
select now also picks between the on-time queue's head and its landing entry. The first could be
shortened by working out the lone rival's exclusion beside the ranking rather than ahead of it. That is not
done in this run, which lays out the RTL as it stands.

The stage times at 12 threads were 2,948 s for the tree stage's repair and 5,419 s for global routing with
its repair, against 2,066 s and 2,636 s in run top_t13.

Detailed routing and the routed database finished before the ECO
-----------------------------------------------------------------

Detailed routing ended with no marker after six rounds, in 5,118 s at 12 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 61987.
   [INFO DRT-0199]   Number of violations = 14700.
   [INFO DRT-0199]   Number of violations = 12143.
   [INFO DRT-0199]   Number of violations = 560.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.

While the ECO ran, the routed database was finished with fill, extraction and GDS in a folder of its own,
by ``make gds-top TOP=build/nhr_top_t14_routed TOP_FINAL_SOURCE=build/nhr_top_t14/5_route.odb
TOP_CORES=12``. The README's picture of the routed top is that database's.

.. code-block:: text

   final, extracted: SS setup WNS -216.3 ps, TNS -79155.9 ps, hold WNS -70.9 ps
   final, extracted: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -41.8 ps
   final: SS top registers reached at 1209.2 ps on average, 495.5 to 1343.4 ps over 28930 registers
   final: SS the nine lines end 95.6 ps apart
   final: FF the nine lines end 46.7 ps apart
   check_stream: build/nhr_top_t14_routed/final.gds holds nhr_slice as build/nhr_slice/final.gds draws it

The final stage's path report is empty, since its two report commands share one ``tee`` and the tool
stops on the second (STA-0515), as in run top_t13. The worst paths were therefore not read on this
database.

Sign-off on the routed database before the ECO
----------------------------------------------

``signoff run signoff/nhr_top.toml -D top_database=build/nhr_top_t14_routed/final.odb -D
top_gds=build/nhr_top_t14_routed/final.gds`` in groups:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 86 s
         fail cells: 1.0756e+05 cells (at most 54000), buffers and ties aside; 36000 planned
   PASS  structure    7 of 7 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  rtl          6 of 6 items passed, 238 s
   PASS  placement    4 of 4 items passed, 307 s
   PASS  crossings    9 of 9 items passed, 647 s
   PASS  macros       7 of 7 items passed, 906 s
   PASS  lvs          7 of 7 items passed, 930 s
   PASS  gatesim      24 of 24 items passed, 1606 s

A power and IR drop run was started beside these and stopped after six minutes, when the machine had 5 GB
of memory left beside LVS and the ECO. Grid, routing, antenna, drc, power, ir, slack, clocks, electrical,
corners, parasitics, sdc, constrained, exceptions, rebuilt, levels, goals, faults and record were not
run on this database.

What is open
------------

The ECO's functional repair at both corners ended, and wrote ``5_1_func.odb``, by its own estimate on the
routed parasitics:

.. code-block:: text

   eco, repaired: SS setup WNS -117.7 ps, TNS -3764.2 ps, hold WNS -25.2 ps
   eco, repaired: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -41.8 ps
   eco: 1114 cells added, 3303 moved or resized

The test modes' hold repair that follows was running at landing and was stopped with it, so the run has no ECO database, ECO routing, views, chain map, test-pin
timing, flat timing or full sign-off. Its routed database (``5_route.odb``) is kept, and the ECO restarts
from it.
