top_t5: test-mode hold repaired before routing, on a rebuilt slice
==================================================================

Run top_t5 rebuilt both levels from committed files on a new machine, whose build folder was empty. The slice
came out of ``make gds-slice abstract-slice`` (8 threads) as in run r6, and the top went from synthesis to
detailed routing with ``make route-top`` at 12 threads. The top's tree stage now repairs hold in sign-off's
shift and capture constraints before routing.

Slice
-----

Every figure of the rebuilt slice that run r6 records came out the same, and its abstract is the same file:

.. code-block:: text

   eco, repaired: SS setup WNS 18.4 ps, TNS 0.0 ps, hold WNS 28.9 ps
   eco, repaired: FF setup WNS 151.4 ps, TNS 0.0 ps, hold WNS 5.8 ps
   final, extracted: SS setup WNS 21.9 ps, TNS 0.0 ps, hold WNS 29.3 ps
   final, extracted: FF setup WNS 154.9 ps, TNS 0.0 ps, hold WNS 6.4 ps

Its sign-off run was not repeated. The whole slice took about 75 minutes, 49 of them in routing and 27 in the
ECO.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Failure in top_t3 and top_t4
     - Change
   * - Hold in shift mode missed by 103.7 ps at SS in sign-off. No stage before the ECO timed those paths,
       because the flow's constraints keep pclk on the APB clock mux.
     - The tree stage repairs hold in shift and then capture mode, at SS and then FF, one mode and corner a
       session (``repair_test.tcl``, later merged into ``test_hold.tcl``), with a 20 ps margin at first
   * - The ECO's own routing stopped on DRT-1231
     - The top routes at 12 threads, and the ECO's routing takes up every signal wire (top_t4)

The placement, tree and functional repair came out the same as in top_t3, with global placement at
1,204 s against 1,219 s at 8 threads.

Test-mode repair before routing
-------------------------------

.. code-block:: text

   repair shift, before: SS setup WNS 268.7 ps, TNS 0.0 ps, hold WNS -55.8 ps
   repair shift, repaired: SS setup WNS 267.4 ps, TNS 0.0 ps, hold WNS 25.4 ps
   repair shift SS: 56 cells added, 0 moved or resized
   repair shift, before: FF setup WNS 635.4 ps, TNS 0.0 ps, hold WNS -32.8 ps
   repair shift, repaired: FF setup WNS 635.4 ps, TNS 0.0 ps, hold WNS 20.0 ps
   repair shift FF: 835 cells added, 0 moved or resized
   repair capture, before: SS setup WNS 896.1 ps, TNS 0.0 ps, hold WNS 1000000019043269116898905829602460421849088.0 ps
   [INFO RSZ-0033] No hold violations found.

Shift mode met hold with 891 delay cells. The capture sessions timed no hold path at all, and their only
setup path was the reset bound. With ``scan_en`` held at 0 every phase gate's enable is held at 1, and an ICG
whose enable is held at 1 passes no rising edge in OpenSTA, so no register behind the gates had a clock.
The functional constraints of the flow leave the test pins free for this reason, and sign-off mends the
kit's clock gate arc.

The test-mode sessions now read copies of the kit's sequential libraries with the condition on the gate's
falling arc taken out, as sign-off does (``test_views.tcl``), and fail when a mode times no hold path. On the
first version's ``4_cts.odb`` at SS in capture mode, in probes at 2 threads, the kit's own libraries fail
that check and the copies give:

.. code-block:: text

   FAIL: capture mode times no hold path at SS
   check: capture mode times hold at SS
   capture: SS setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -76.3 ps

The worst capture paths run between the APB request and response registers and from ``apb_pwrite`` into
the APB request registers, which are clocked about 124 ps after the reference register of the port budgets.
Two probes ran the changed session by hand on that database, at 4 threads, capture at SS and then at FF. At
SS it met hold with 144 cells. At FF the 20 ps margin of the tree stage's first version put in 7,249 cells,
and the functional repair's 10 ps margin 509, on the same input:

.. code-block:: text

   repair capture, before: SS setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -76.3 ps
   repair capture, repaired: SS setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 20.0 ps
   repair capture SS: 144 cells added, 0 moved or resized
   repair capture, before: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -37.4 ps
   repair capture FF: 7249 cells added, 0 moved or resized      (20 ps margin)
   repair capture FF: 509 cells added, 0 moved or resized       (10 ps margin)

Reg-to-reg hold in capture mode is timed on the same tree and edges as in func mode, so a wider margin in the
test modes mostly repairs paths that the functional repair left between 10 and 20 ps. The test-mode
sessions now take the functional margin.

Routing
-------

.. code-block:: text

   Total         14438756       2678447           18.55%             0 /  0 /  0
   route, global routes: SS setup WNS -487.1 ps, TNS -27458.9 ps, hold WNS -31.7 ps
   route, global routes: FF setup WNS -300.4 ps, TNS -1212.5 ps, hold WNS -58.9 ps
   [INFO RSZ-0032] Inserted 1443 hold buffers.
   route, repaired: SS setup WNS -214.6 ps, TNS -5366.6 ps, hold WNS -39.2 ps
   route, repaired: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -75.1 ps

Global routing ended without overflow. Setup repair on the global routes took SS from -188.7 ps to
-124.7 ps at ``scan_out[3]``, and the hold repair after it, which started at -91.8 ps at the port input
registers, left SS setup at -214.6 ps, where top_t3 had -142.7 ps. The hold repair inserted 1,443 buffers,
against 1,557 in top_t3. Which paths the hold buffers slowed was not traced in this run.

Detailed routing
----------------

The first round of detailed routing took 38 minutes at 12 threads and 32 GB at its peak, and left about
what top_t3's first round left at 8 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 43765.
   [INFO DRT-0267] cpu time = 06:53:39, elapsed time = 00:38:24, memory = 28052.46 (MB), peak = 31951.04 (MB)

The routing was stopped in its second round, at 30% with 33,466 violations. By then the tree stage had been
changed for the capture sessions and the margin, so the database it routed no longer came from the flow, and
the routing could not have ended in this session. The route stage had run 2 h 5 min, 70 minutes of it in
global routing and the repair on the global routes.

Tree stage again
----------------

``make cts-top`` then ran the changed tree stage on the same placement. The functional repair came out as
before, and the test-mode sessions gave:

.. code-block:: text

   check: shift mode times hold at SS
   repair shift, before: SS setup WNS 268.7 ps, TNS 0.0 ps, hold WNS -76.3 ps
   repair shift, repaired: SS setup WNS 267.4 ps, TNS 0.0 ps, hold WNS 10.6 ps
   repair shift SS: 125 cells added, 0 moved or resized
   repair shift, before: FF setup WNS 635.4 ps, TNS 0.0 ps, hold WNS -41.8 ps
   repair shift, repaired: FF setup WNS 635.4 ps, TNS 0.0 ps, hold WNS 10.0 ps
   repair shift FF: 595 cells added, 0 moved or resized
   repair capture, before: SS setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 1.2 ps
   repair capture, repaired: SS setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 11.7 ps
   repair capture SS: 1 cells added, 0 moved or resized
   repair capture, before: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -7.6 ps
   repair capture, repaired: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 10.0 ps
   repair capture FF: 68 cells added, 0 moved or resized

Shift mode at SS now shows -76.3 ps before repair, where the first version showed -55.8 ps on the same
input. The cause of that difference was not traced. The four sessions added 789 cells against the first
version's 891, and capture mode took 69 of them after shift mode's repair. This ``4_cts.odb`` was not routed
in this session.

The two test-mode scripts, one before routing and one in the ECO, were then merged into ``test_hold.tcl``,
which reads the routed parasitics when it is given them. Run by hand from the make recipe on the same
``4_2_repair.odb`` at 12 threads, it gave the same figures in all four sessions and a ``4_cts.odb``
identical to the byte. Its routed branch, for the ECO, has not run yet.

Not run
-------

The top of this run was not routed to the end, and no ECO, fill, GDS or sign-off run came from it. The figures
in the README's table still come from top_t3.

