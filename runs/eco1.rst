eco1: a timing ECO on the routed slice, abandoned
=================================================

Run eco1 tried to fix run r3's last slice violations on its routed database, in a session of its own on a
copy of ``5_route.odb`` (8 threads). The script extracted the routed wires and read them at SS and FF,
started an incremental global route, locked every placed cell, ran ``repair_design``, ``repair_timing
-setup`` and ``repair_timing -hold``, legalized only new and changed cells, destroyed the wires of the 196
nets on them, ended the incremental global route without overflow, and routed in detail.

Repair on the extracted parasitics met setup with 28 resized cells, 20 of them swapped to a faster Vt,
but hold at FF then failed on the scan enable pins of the valid array, which repair could not mend
within its setup margin:

.. code-block:: text

   eco, routed: SS setup WNS -52.7 ps, TNS -2680.3 ps, hold WNS 17.4 ps
   eco, routed: FF setup WNS 157.6 ps, TNS 0.0 ps, hold WNS -11.0 ps
       final |       0 |      28 |        0 |      0 |     0 |    +0.0% |   14.110 |        0.0 |        0.0 |      0 |
       final |       3 |       1 |            0 |    +0.1% | -33.215 | -5128.711 | u_valid_array.entry_valid[97]$_SDFFE_PP0P_/SE
   eco: 196 nets routed again

Detailed routing then printed 2,748 lines of ``checkConnectivity break`` on nets that the script had
not touched, and stopped with a segmentation fault (exit 139). The incremental global route was started
in a new session on a database read from disk, without the global routes of the routing stage, which is
the likely cause. The ECO was not taken into the flow. A next attempt should keep the routing stage's
guides, or destroy every wire and keep the guides.

Sign-off holds the scan enable constant in every mode, so the hold misses on the enable pins are the
flow SDC's alone. The setup gain shows that the slice's setup misses need only resizing on real
parasitics.
