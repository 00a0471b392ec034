top_bench7: ranking from the column registers, with a bypass of the empty port queue
====================================================================================

Run top_p1 ended placement at -174 ps, with every worst path ranking a response straight from a slice's
pins. Run top_bench6 registered the response at the column first, and lost a cycle of hit latency. This
change keeps the column register and takes the cycle back at the port.

- ``nhr_rsp_xbar_slice_stage`` now pushes every response into its two-entry buffer and offers only the
  buffer's older entry, so the ranking starts from flops that the placer may put beside the port stages.
- ``nhr_rsp_xbar_port_stage`` loads its output register straight from the first arrival when its queue is
  empty. The arrival is still written to the queue, and the read side steps past it in the same cycle, so
  the queue's count and the slots it opens are unchanged.

The bench ran with ``signoff run signoff/nhr_top.toml --only lock,design,bench`` and then
``--only coverage,mutants``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 41 s
   figures: bench_peak_gps=8 bench_hit_latency_cycles=10 ... bench_lookup_gps=4.956 bench_miss_pct=5.42 bench_random_gps=6.755
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  mutants      2 of 2 items passed, 443 s

.. list-table::
   :header-rows: 1

   * - Figure
     - bench2_top_bench (as before)
     - top_bench6 (column register)
     - top_bench7 (column register and bypass)
   * - Hit latency, peak run
     - 10
     - 11
     - 10
   * - Longest hit while misses land, miss_burst run
     - 12 or less
     - 13, over the limit
     - 12 or less (the run passes)
   * - Functional peak, workload run
     - 5.22 G/s at 4.95% misses
     - 3.32 G/s at 9.43% misses
     - 4.96 G/s at 5.42% misses
   * - Hashed random, random run
     - 6.75 G/s
     - 6.57 G/s
     - 6.76 G/s
   * - Lines and branches covered
     - 98.0% and 97.0%
     - not run
     - 98.0% and 97.0%
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20
     - not run
     - 28 of 30, 19 of 20

The workload run lost 5% of its rate, and its miss share rose from 4.95% to 5.42%. The change moves the
ranking one cycle later against the slice, so a slice's response buffer fills a cycle sooner when its
port is busy. The functional peak goal was already open, and stays so.

Two mutants survive, both in the ranking of a miss response for the first landing slot
(``miss_fits_one`` stuck at 0 in slice stage 7, and a constant bit of ``ahead == '0`` in slice stage 2). A
miss that loses the first slot still takes the second one, or the next cycle, so no run sees a wrong or
late response. The bench has no case that needs a miss in the first slot within a bound, and this is
listed in the test plan's weaknesses.
