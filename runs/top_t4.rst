top_t4: a timing ECO on top_t3's routed database, stopped in detailed routing
============================================================================

Run top_t4 took top_t3's routed database through the new ECO stage (``make eco-top``, 8 threads), which
repairs on the extracted parasitics and routes the changed nets again. Its repairs ran to the end, and its
detailed routing was stopped three times by DRT-1231. No final database, GDS or sign-off run came from it.

Why an ECO
----------

Sign-off's reports on top_t3 showed four kinds of miss that the flow had not repaired:

- slew over 0.32 ns on 57 pins at SS, on nets whose routed wires the flow had only estimated
- hold in shift mode, -103.7 ps at SS between the APB request registers and the core's response registers.
  The flow's constraints keep pclk on the APB clock mux and drop hold between pclk and clk, so no flow stage
  ever timed those chain links.
- hold in func mode at FF, -61.3 ps at the walk engine's table response registers, where repair stopped
  with RSZ-0064
- setup in func mode at SS, -79.9 ps into ``scan_out[4]`` from slice 7 and -58.5 ps at the response
  crossbar's output gates

Stage
-----

.. list-table::
   :header-rows: 1

   * - Session
     - Work
   * - ``extract.tcl``
     - extracts the routed database
   * - ``eco.tcl``
     - repairs slew, setup and hold in the flow's constraints at SS and FF on the extracted parasitics,
       then puts a delay cell in front of each register or slice pin that still misses hold where its
       setup slack can take the cell's slow delay
   * - ``eco_shift.tcl``
     - repairs hold in sign-off's shift constraints, once at SS and once at FF, one corner a session
       because a generated clock's latency mixes corners when several are loaded
   * - ``eco_route.tcl``
     - routes every net again globally, takes up the wires of each net whose cells were added, moved or
       resized, and routes those in detail

Cells that stay are locked while the new and resized ones are legalized, so nothing else moves.

Repairs
-------

.. code-block:: text

   eco, routed: SS setup WNS -80.0 ps, TNS -3599.8 ps, hold WNS -46.2 ps
   eco, routed: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -61.1 ps
   [INFO RSZ-0034] Found 123 slew violations.
   [INFO RSZ-0038] Inserted 50 buffers in 102 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 611 hold buffers.
   eco: hold mending round 1, 32 delay cells, 121 misses left without setup room
   eco, repaired: SS setup WNS -75.1 ps, TNS -287.7 ps, hold WNS -32.6 ps
   eco, repaired: FF setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -61.1 ps
   eco: 732 cells added, 199 moved or resized
   eco shift, before: SS setup WNS 303.9 ps, TNS 0.0 ps, hold WNS -80.2 ps
   eco shift, repaired: SS setup WNS 303.9 ps, TNS 0.0 ps, hold WNS 10.1 ps
   eco shift, before: FF setup WNS 651.6 ps, TNS 0.0 ps, hold WNS -50.6 ps
   eco shift, repaired: FF setup WNS 651.6 ps, TNS 0.0 ps, hold WNS 10.0 ps
   eco route: 2234 nets routed again

The shift sessions met hold with 35 cells at SS and 138 at FF. In the functional session setup at SS
improved from -80.0 to -75.1 ps, and the path into ``scan_out[4]`` stayed the worst. The FF hold misses at
the walk engine's table response registers stayed at -61.1 ps: 121 such pins have less than 150 ps of setup
slack at SS, where one delay cell takes about 110 ps. Those registers are clocked about 130 ps after the
reference register of the port budgets, so the same input sees both its hold and its setup window move.

Two tries on the way failed and were mended in the scripts:

- After ``repair_timing``, ``get_property`` on a path end aborted the session, and so did reading a path
  end's pin. The hold mending now reads each register pin's own slack.
- Repair_design after the hold repair took setup to -184.1 ps at a response queue counter until setup
  repair followed it. Setup repair now runs again after the new nets are estimated.

Detailed routing
----------------

Global routing of the whole top ended without overflow. Detailed routing stopped with DRT-1231 three
times, each time on a flop pin of a net that the ECO had not touched, and each time after its first round
or later:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rsp_xbar.g_port\[7\].u_stage.entry\[58\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_walk_engine.context_address\[73\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_req_xbar.g_slice\[2\].u_queue.entry\[347\]$_DFF_P_/SI does not have access point

None of the three flops moved, and none of their nets has a changed cell. The third try had come down to
207 markers after its second round when it stopped. A fourth try, with every net of those three pins'
instances freed, at 6 threads beside the full sign-off run of top_t3, was stopped in its first round to leave
that run the memory.

Why the routing stopped
-----------------------

The router raises DRT-1231 when one of its routing windows holds a wire of a net that touches a pin, but none
of that pin's access points. The three pins and their wires, read from ``5_1_shift.odb`` (coordinates in nm
from the cell's origin):

.. list-table::
   :header-rows: 1

   * - Pin
     - M2 pin shape (x)
     - Stored preferred access point
     - Wire of the net on the pin
   * - ``entry[58]/SE``
     - 211 to 1229
     - 225, 45 on M1
     - a VIA23 and an M2 wire at 1183 to 1229
   * - ``context_address[73]/D``
     - 284 to 436
     - 405, 117 on M1
     - the end of an M2 wire, 13 nm into the shape at its left end
   * - ``entry[347]/SI``
     - 467 to 590
     - 495, 117 on M2
     - the end of an M2 wire, 23 nm into the shape at its right end

In each case the wire reaches the pin at the far end of its M2 shape from the access point. A window whose
edge falls between the two stops the run. Such a window can lie anywhere on the die, since every round sweeps
the whole of it, so the stops are not near the ECO's cells (1.4 to 6.8 um away here).

No quick filter finds these pins beforehand. A scan of all 388,000 routed cell pins found the wire touching
within 50 nm of a pin shape's end on 291,413 of them, and covering no stored preferred access point on
282,210. ``pin_access`` alone on the ECO database took 12.6 minutes at 4 threads and 1.9 GB, but OpenROAD's
Tcl and Python interfaces don't return a pin's full set of access points for a comparison.

A routing that keeps the untouched wires may therefore stop again on other pins. The ECO's routing session
now takes up every signal and clock wire and routes the whole top again from its new global routes, so that
every wire meets this session's access points. From the route stage's log of top_t3 that takes about two hours
at 8 threads and 31 GB. The stage is also split in two, so that a change to the routing does not repeat the
repairs: ``5_1_shift.odb`` holds the repaired database and ``5_1_eco.odb`` the routed one.
