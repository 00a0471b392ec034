top_p3: the top placed on the routed slice's views, with the response ranking from registers
=============================================================================================

Run top_p3 took the top from synthesis through placement (``make place-top``, 8 threads) with the
RTL of run top_bench7 and the handshake changes that followed it, and with the views of the routed slice
of run r3 (``nhr_slice.lef``, ``nhr_slice_slow.lib``). Synthesis gave 85,126 cells besides the slices, of
which 22,603 are flops. Two runs before it on the same day, with the slice's placement views, guided the
RTL changes:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Slice views
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - top_p1 (earlier)
     - ranking from the slice pins
     - earlier abstract
     - -174.3
     - -88,621
     - all of the 200 listed
   * - top_p3a
     - ranking from the column registers
     - r3 placement
     - -94.2
     - -22,410
     - 200 listed, mostly the column buffer's head
   * - top_p3b
     - and late handshakes taken off the buffer and count paths
     - r3 placement
     - -65.1
     - -925
     - 35
   * - top_p3
     - the same
     - r3 routed
     - -46.2
     - -604
     - 24

In top_p3a the worst paths ran from ``pipe_rsp_ready`` at the port pin, or from the ranking, into the
select of a buffer's head register and into the port stage's slot count. The head registers of the port
input and response column buffers now load from the second entry whenever one is held, and the port stage
works out its count for both values of ``pipe_rsp_ready``. Both changes keep the function, and the bench
figures did not move.

The 24 endpoints left at top_p3 are in the port input buffers (``pipe_req_ready``, the buffer's clock gate
enables) and in the response port stage's ``arrival`` register. Their paths leave a buffer head at the
port, reach the request crossbar's lane ready at the columns, and come back, about 600 um of wire in one
cycle.

Global routing at the end of placement, for the congestion picture only, now stops after ten rounds.
It ended with 17,989 overflows, 13,963 of them on M3, where run top_p1 had reported none. The routing
stage routes again in full.

.. code-block:: text

   M3             3478493        522269           15.01%             0 /  3 / 13963
   M5             2561132         79442            3.10%             0 /  2 / 3321
   Total         15165813       2516653           16.59%             4 /  7 / 17989
   place: spine routing usage mean 48.2%, 95th percentile 80.6%, highest 97.1% over 134160 map cells

Global placement took 1,219 s on 8 threads.
