top_bench10: an on-time slot at each port
==========================================

Run top_bench9 marked a hit on time at its column and let it pass the port's hit queue, but the mark did
not rank. An on-time hit could still wait behind hits that were delayed on their way, in four places.

- At the landing slots, two delayed hits for its port could take both slots in the cycle of its offer.
- In the column's second entry, where it then waited behind a hit of its own slice, it lost its mark.
- At the port only one marked hit passed the queue a cycle, and a second was written to the queue.
- While delayed hits filled the port's queue, the port opened fewer slots, and on-time hits waited at
  their columns.

A hit of a slice that met no fill, miss response or other port's request could therefore take 13 or 14
cycles, against the limit of 12.

Change
------

- ``nhr_rsp_xbar_slice_stage`` keeps the on-time mark for the first cycle of an offer only, and only for a
  hit that went straight to the head of the column's buffer. A port then has at most one marked offer a
  cycle, since it accepts one request a cycle.
- Each port opens an on-time slot beside its two ranked slots. A marked offer takes it unless another
  marked offer for the same port competes, which only a repeated tag causes, and then both rank as
  delayed hits. The ranked slots leave out the offer that takes the on-time slot.
- ``nhr_rsp_xbar_port_stage`` lands the on-time arrival apart from the two ranked ones, into a 2-entry
  on-time queue ahead of the hit queue, in place of the one-entry on-time register. The on-time slot
  opens while that queue and the output register can take every on-time hit that may still land. The
  hit queue no longer counts a held on-time hit, and the backlog counts the on-time queue, stopping at 15.

Bench
-----

``miss_burst`` gains 322 streams on one port each. Two or three slices take uncached heads early in the
stream, so that their fills delay their hits, and one quiet slice takes its turn among them in patterns
A, B, Q and A, B, Q, Q and A, B, C, Q. The sweep steps through the ports, the quiet slices, the first
uncached request (8 to 15) and the phase of the crossbar's rotating priority (0 to 7 cycles after a
multiple of 8). The first two streams are the ones traced on ports 2 and 5, with two and three uncached
heads a late slice. The sweep gives each late slice ten uncached heads, or eight with three late slices,
since with two the delayed hits of the late slices seldom fall into step. Every quiet slice's hit is
bound to 12 cycles.

.. code-block:: text

   RTL of commit 14c6a28, stop after ten failures raised (scratch copy)
   delayed_hits: port 0, slices 0, 7, 1 in turn, requests 9 to 28 uncached, quiet slice 1, gap 1, 200 requests taken from cycle 26650 over 220 cycles, quiet slices' hits took 14 cycles at most, the others 16
   over the 322 new streams: 61 fail, 47 at 13 cycles and 14 at 14; the two traced streams give 10

   RTL of this change
   quiet slices' worst over all 363 streams of delayed_hits: 10 cycles in every stream

In this bench the two traced streams give 10 cycles on both RTLs, so only the sweep shows the fault.
On the old RTL, with seeds 2, 3 and 4, the sweep fails in 56, 60 and 56 streams.

``signoff run signoff/nhr_top.toml --only lock,design,bench,coverage`` on the final bench:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 99 s
   PASS  coverage     3 of 3 items passed, 107 s
   lines 98.1%, branches 97.0%
   figures: bench_peak_gps=8 bench_hit_latency_cycles=10 bench_cycles=6308 bench_lookup_gps=4.128
            bench_miss_pct=5.99 bench_random_gps=6.717

Throughput before and after
---------------------------

The same bench, the peak, workload and random runs, on both RTLs. The runs over seeds pass
``+seed=N``, which the bench's own runs do not.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 14c6a28
     - This change
   * - Peak throughput
     - 8.000 G/s
     - 8.000 G/s
   * - Functional peak, the bench's run
     - 4.808 G/s at 4.06% misses, 2 flushes
     - 4.128 G/s at 5.99% misses, 6 flushes
   * - Functional peak, seeds 1 to 60, mean and least
     - 5.564 G/s, 2.712 G/s
     - 5.834 G/s, 3.544 G/s
   * - Hashed random traffic, the bench's run
     - 6.535 G/s
     - 6.717 G/s
   * - Hashed random traffic, seeds 1 to 60, mean and least
     - 6.623 G/s, 6.495 G/s
     - 6.737 G/s, 6.609 G/s

Hashed random traffic rises in 58 of the 60 seeds. The functional peak of the workload run swings
between 2.7 and 7.0 G/s with the seed, since an update whose bucket is full flushes a slice, and the
refills that follow raise the misses. On the bench's own run the change
meets six such flushes where the old RTL met two, and the figure falls from 4.808 to 4.128 G/s. Over
the 60 seeds it rises in 37 and falls in 23, and its mean rises by 0.270 G/s. The bench's figure is
therefore lower after this change, and the mean over seeds higher.

A scratch copy of the bench with the workload's updates turned off, and so with no flush, separates the
crossbar from the flushes. On both RTLs the workload run then holds its misses near 3%, and the change
raises the functional peak in every one of 30 seeds.

.. list-table::
   :header-rows: 1

   * - Workload run without updates (scratch copy)
     - Commit 14c6a28
     - This change
   * - The bench's seed
     - 6.745 G/s at 2.86% misses
     - 6.805 G/s at 2.89% misses
   * - Seeds 1 to 30, mean and least
     - 6.691 G/s, 6.554 G/s
     - 6.840 G/s, 6.756 G/s

Mutants
-------

``signoff run signoff/nhr_top.toml --only mutants`` on the final bench caught 29 of 30 and 20 of 20. The
one survivor is run top_bench8's, the fill controller's ``invalidate_load`` in a state that no
credit-limited command sequence reaches.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 668 s
   note: survivor 3 (all): rtl/slice/nhr_fill_ctrl.sv:259: u_slice4.u_fill_ctrl.state[1] stuck at 0 in 'state == IDLE', ...

Cost
----

Synthesis of the top (run top_t14) gives 116,828 cells and 28,987 flops, against 110,360 and 28,299 in run
top_t13. The on-time queues take 640 flops more than the on-time registers that they replace.
