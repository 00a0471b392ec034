eco1: a timing ECO on the routed slice
======================================

Run eco1 fixes run r3's slice on its routed database, as a stage of its own between routing and fill
(``make eco-slice``, 8 threads). ``extract.tcl`` extracts ``5_route.odb`` in one session and writes
``5_route.spef``. ``eco.tcl`` then reads that database and the SPEF at SS and FF, and routes globally again
for guides. It starts an incremental global route and locks every placed cell, then runs
``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold``. It legalizes only new and changed
cells, takes up the wires of the nets on them, ends the incremental route, and routes in detail.

Attempts
--------

The first attempt extracted in the same session and started the incremental route without global
routes. Detailed routing printed 2,748 lines of ``checkConnectivity break`` on nets that the ECO had not
touched, and stopped with a segmentation fault (exit 139). The second attempt added the global route
first and failed the same way. Extraction drops the router's patches from the database in memory, which
broke those nets, so the third attempt extracts in a session of its own. It routed clean:

.. code-block:: text

   eco, routed: SS setup WNS -52.7 ps, TNS -2680.3 ps, hold WNS 17.4 ps
   eco, routed: FF setup WNS 157.6 ps, TNS 0.0 ps, hold WNS -11.0 ps
       final |       0 |      28 |        0 |      0 |     0 |    +0.0% |   14.110 |        0.0 |        0.0 |      0 |
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 196 nets routed again
   [INFO DRT-0199]   Number of violations = 882.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 violations after detailed routing
   final, extracted: SS setup WNS -26.5 ps, TNS -150.6 ps, hold WNS 27.2 ps
   final, extracted: FF setup WNS 160.1 ps, TNS 0.0 ps, hold WNS -12.7 ps

Repair met setup on the routed parasitics with 28 resized cells, 20 of them swapped to a faster Vt. The
detailed router then checked every tile against the new guides and moved other wires, so setup after the
final extraction is -26.5 ps rather than the +14.1 ps that repair saw. Hold at FF stays about where it
was, because hold repair stops within its setup margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - eco1
   * - Setup WNS at SS, extracted (ps)
     - -52.7
     - -26.5
   * - Setup TNS at SS, extracted (ps)
     - -2,680
     - -151
   * - Hold WNS at FF, extracted (ps)
     - -11.0
     - -12.7
   * - Router markers
     - 0
     - 0
   * - Stage time (s)
     - not run
     - about 1,300

The slice's GDS and views were written again from the ECO's database, and the sign-off run below judges
it.

Sign-off
--------

``signoff run signoff/nhr_slice.toml --record`` on the ECO's database:

.. code-block:: text

   SIGNOFF OPEN nhr_slice (not signed off): 23 passed; open: ir, drc, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... cell_area_um2=3359.2 ... power_mw=45.629 period_ns=1 setup_slack_ns=0.002858 hold_slack_ns=0.009986 ...

Sign-off's own timing of every mode at SS and FF now passes (+2.9 ps of setup, +10.0 ps of hold), so the
slack row left ``signoff/pending``. The flow's -26.5 ps times the flow SDC, which leaves the test pins
free, where each sign-off mode holds them. Which paths account for the difference was not traced. The clock slew and port skew, 15 slew pins at the leaf clock
buffers, the 48 V1.S.3 markers and the IR drop stay open. The chain check and the flush simulation
passed again on the ECO's ``final.odb`` and ``final.v``, and the views were written again from them.
