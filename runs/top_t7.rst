top_t7: scan segments ordered by clock leaf net after the tree
==============================================================

Run top_t7 rebuilt both levels from committed files on a new machine, whose build folder was empty, with the
top's chain segments ordered again once the tree is built (``make global-route-top``, 12 threads). The
session ended in the tree stage's test-mode hold sessions, so this record holds the slice, the top's
placement, its tree, the new ordering and the functional repair, and no routed figure.

Slice
-----

``make gds-slice abstract-slice`` at 8 threads rebuilt the slice as run r6's to the figure, in about 105
minutes of stage time:

.. code-block:: text

   eco, repaired: SS setup WNS 18.4 ps, TNS 0.0 ps, hold WNS 28.9 ps
   eco: 0 violations after detailed routing
   final, extracted: SS setup WNS 21.9 ps, TNS 0.0 ps, hold WNS 29.3 ps
   final, extracted: FF setup WNS 154.9 ps, TNS 0.0 ps, hold WNS 6.4 ps

Its sign-off run was not repeated.

Why the chains were ordered again
---------------------------------

In top_t6, 16,076 hold buffers took 9.30% of the top's cell area against the 8% target, and 1,390.6 um2 of
their 1,639.8 um2 served only scan inputs. Every buffered scan link joined two flops on different leaf nets
of the clock tree, and no link within one leaf net needed a buffer. The scan stage orders each segment by
place alone, before the tree exists.

Change
------

``flow/top/scan_order.py`` now runs in the tree stage between ``cts.tcl`` and ``repair.tcl``. For each
chain's top segment it walks the leaf nets one at a time, entering the leaf whose flop lies nearest the walk
and crossing it by nearest neighbour, and it still ends the segment on a flop that is no synchronizer's first
stage. The segment keeps its flops, its scan input and the slice pin that it feeds, so the chain lengths and
the lockup latches stay as the scan stage made them. The script removes the repeaters left without a load and
writes ``scan_chains_ordered.txt``, which the chain checks, the shift simulation and ``doc/scan_map.txt``
now read. ``doc/scan_map.txt`` is regenerated from this run's ordered map. ``repair.tcl`` runs ``repair_design`` ahead of setup repair for the new links.

Figures
-------

.. code-block:: text

   cts: top registers reached at 1162.5 ps on average, 513.5 to 1225.1 ps over 22546 registers
   cts: the nine lines end 19.0 ps apart
   scan order: chain 0, 2836 top flops on 289 leaf nets, links across leaf nets 1994 before and 288 after, 3587 um before and 6636 um after
   scan order: chain 3, 2820 top flops on 397 leaf nets, links across leaf nets 2524 before and 396 after, 3088 um before and 14017 um after
   scan order: chain 5, 2828 top flops on 524 leaf nets, links across leaf nets 1890 before and 523 after, 3637 um before and 8574 um after
   scan order: 18178 links across leaf nets before, 2807 after, 44 scan link repeaters removed

Links between flops on different leaf nets fell from 18,178 to 2,807. The straight-line length between the
segments' flops rose from 26,326 um to 69,943 um, because a leaf net often holds flops of two segments and
the walk leaves a leaf's far members for the end. What the longer links do to routing comes from the route stage, which had not started.

The tree stage's repair then started. Before it, with the new links not yet repaired, setup at SS read
-435.5 ps. After ``repair_design`` the setup repair began at -297.5 ps, at the enable of a response crossbar
output gate, where top_t3's repair began at the same figure. The functional repair ended before the session
did, and the test-mode hold sessions after it did not:

.. code-block:: text

   repair, before: SS setup WNS -435.5 ps, TNS -22212.3 ps, hold WNS -195.3 ps
   repair, before: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -149.8 ps
   [INFO RSZ-0034] Found 151 slew violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -297.516 |   -24497.0 |   -19056.7 |    833 | u_rsp_xbar.g_port\[2\].u_stage.u_output_gate.u_cell/ENA
   [INFO RSZ-0032] Inserted 3687 hold buffers.
   repair, after: SS setup WNS -110.0 ps, TNS -1938.2 ps, hold WNS -38.8 ps
   repair, after: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -68.3 ps

The functional repair inserted 3,687 hold buffers, where top_t3's repair of the same stage inserted 14,525,
for the same worst setup and hold (-109.7 ps and -68.3 ps there). TNS at SS is -1,938.2 ps against
-1,076.8 ps. Which paths make up the difference was not read.

Other flow changes in this run
------------------------------

- The route stage is split. ``global_route.tcl`` writes ``5_1_grt.odb`` after global routing, its repairs and
  antenna repair, and ``route.tcl`` routes in detail from it, so that detailed routing can start again without
  the hour of global routing and repair. The global stage no longer prints that overflow was let through when
  there was none.
- The ECO's routing now takes up only the nets whose pins the ECO added, moved or resized, listed by
  ``flow/top/eco_nets.py`` from the routed and the repaired databases. When the router stops with DRT-1231, the
  recipe adds the stopping pin's instance nets and tries again, up to five times. On the slice's own ECO,
  ``eco_nets.py`` listed 170 of 24,560 nets. The top's ECO routing has not run in this form.
