top_r1: the top's global routing, stopped
=========================================

Run top_r1 took the repaired top of run top_c1 into the routing stage (``make gds-top``, 8 threads).

The first attempt routed globally with the stage's stop on overflow. The router was still removing
overflow after nine rounds of about two minutes each, dropping the clock nets' non-default rules between
rounds, and was stopped. A copy of the same flow on an earlier placement of the top was still at it after
13 rounds and 25 minutes.

The second attempt let the global route through its overflow after five rounds, without timing repair,
so that the top could reach detailed routing and sign-off once. The second round of the router then kept
dropping non-default rules and starting five more rounds, so the stage now takes the rules off all 1,167
ruled clock nets before it routes. The third attempt ended global routing with 121,686 overflows, most of
them on M3 in the spine, while M7 carried 3% of its capacity:

.. code-block:: text

   route: non-default rules taken off 1167 nets
   M2             1312178        495537           37.76%             5 /  1 / 17478
   M3             2380081        664731           27.93%             1 /  5 / 65379
   M4             2000320        895281           44.76%             5 /  2 / 11856
   M5             1912241        263717           13.79%             1 /  9 / 21147
   M6             1570432        579724           36.91%             4 /  1 / 4233
   M7             1589957         50238            3.16%             0 /  5 / 1593
   Total         10765209       2949228           27.40%            16 / 23 / 121686
   route, global routes: SS setup WNS -894.9 ps, TNS -211325.1 ps, hold WNS -230.4 ps
   route, global routes: FF setup WNS -363.7 ps, TNS -363.7 ps, hold WNS -203.5 ps

Detailed routing of this global route would not converge, so the run was stopped during the repair on
the global routes, and the top has no routed database, GDS or extracted parasitics.

The placement of run top_p3 already had 17,989 overflows after ten rounds, most on M3 in the spine,
whose cells sit at 74% of the free area. The clock tree stage then added 3,756 clock buffers and 17,577
hold buffers, 10.0% of the top's cell area, nearly all of them in the spine. The route will not close until
the top's cells fit the spine: fewer cells (85,126 after synthesis against 18,000 planned) or a wider spine,
and a tree that needs no more than a few hundred hold buffers.

A sign-off run on the clock tree stage's database (``signoff run signoff/nhr_top.toml -D
top_database=build/nhr_top/4_cts.odb --only ...``) passed the placement check, but the netlist checks
could not read the netlist: the tree stage named each delay buffer and its output net alike, which a
Verilog netlist can't hold. The stage now names the nets apart. The timing checks need extracted
parasitics, which only a routed database gives.
