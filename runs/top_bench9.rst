top_bench9: on-time hits pass the port's queue
==============================================

A port's response stage sent its hits one a cycle in landing order. A hit that waited at its home slice,
behind that slice's fills, behind other ports' requests or after giving way to a miss response, reached
the port late and landed beside the hits that were on time. Each such landing was a cycle owed to every hit
behind it, and ``nhr_port_in`` repaid a cycle only about ten cycles after the backlog showed. A run of hits
delayed two to five cycles at one slice therefore took the hits of quiet slices behind it to 13 and 14
cycles, against the limit of 12.

- ``nhr_port_in`` keeps a due line of seven registers a port, through which the tag of each accepted
  request moves one register a cycle.
- ``nhr_rsp_xbar_slice_stage`` marks an arriving hit on time when its port's due line ends in its tag. A
  hit that waited in the column's second entry loses the mark.
- ``nhr_rsp_xbar_port_stage`` sends an on-time hit straight to the output register, past the queue, and
  does not write it to the queue. While ``pipe_rsp_ready`` holds the output register, the hit waits in a
  one-entry on-time register that goes first. The choice depends on registers only, and the backlog counts
  the on-time register.

Bench
-----

``miss_burst`` gains 41 streams of 240 lookups on one port, one a cycle. In 33 of them, two to five
uncached heads of one fill slice from stream cycle 27 and a run of 30 of its cached heads from cycle 69 to
76 delay that run, beside cached heads of five quiet slices in turn. The first is the stream traced on port
3 with slice 5 filling. In the other eight, three fill slices and one quiet slice take turns. Every quiet
slice's hit is bound to 12 cycles.

.. code-block:: text

   RTL of commit d0738f8, with the bench's stop after ten failures raised (scratch copy)
   delayed_hits: port 3, 2 fills of slice 5, its run of hits from cycle 69, 240 requests taken over 245 cycles, quiet slices' hits took 13 cycles at most, the others 16
   quiet slices' worst over the 41 streams: 14 cycles in 7, 13 in 26, 12 in 8

   RTL of this change
   delayed_hits: port 3, 2 fills of slice 5, its run of hits from cycle 69, 240 requests taken over 245 cycles, quiet slices' hits took 10 cycles at most, the others 24
   quiet slices' worst over the 41 streams: 10 cycles in all 41

The delayed slice's own hits now wait longer, up to 27 cycles, since they leave only in the cycles that the
port repays. The three-fill-slice streams stay at 12 cycles on the old RTL, and stay in the bench.

``signoff run signoff/nhr_top.toml --only lock,design,bench,coverage`` on the final bench:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 132 s
   lines 98.1%, branches 97.2%
   figures: bench_peak_gps=8 bench_hit_latency_cycles=10 bench_cycles=6188 bench_lookup_gps=4.808
            bench_miss_pct=4.06 bench_random_gps=6.535

Throughput before and after
---------------------------

The same bench, the peak, workload and random runs, on both RTLs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit d0738f8
     - This change
   * - Peak throughput
     - 8.000 G/s
     - 8.000 G/s
   * - Functional peak
     - 4.808 G/s at 4.06% misses
     - 4.808 G/s at 4.06% misses
   * - Hashed random traffic
     - 6.535 G/s
     - 6.535 G/s
   * - Hashed random traffic, seeds 1 to 60, mean
     - 6.623 G/s
     - 6.623 G/s, each seed equal

Passing the queue moves no landing, since each on-time hit that overtakes leaves the queue's count as a
write and a read would. A first version also ranked on-time hits ahead of delayed hits for the landing
slots at the columns. Over the same 60 seeds that lowered hashed random traffic by 0.039 G/s on average
(6.584 against 6.623 G/s, seed 1 at 6.525), because the delayed hits that then lose a slot are those of
busy slices. The mark therefore does not rank.

Mutants
-------

``signoff run signoff/nhr_top.toml --only mutants`` on the first bench of this change caught 29 of 30 and 19
of 20. The control survivor held the queue's read open while an on-time hit passed it, in the variant for
``pipe_rsp_ready`` low, at port 7. That read matters only when the output register is empty, ``pipe_rsp_ready``
is low and an on-time hit lands beside a delayed one, and the delayed hit is then lost. ``miss_burst`` now
also holds each port's ``pipe_rsp_ready`` low while port p and the next port send hits of one slice in the
same cycle and port p a hit of another slice in the next, eight times a cycle apart, and waits for both of
port p's responses. A scratch copy with that read held open at every port fails the check, and the same
run on the final bench catches 29 of 30 and 20 of 20. The one survivor of all is run top_bench8's, the fill
controller's ``invalidate_load`` in a state that no credit-limited command sequence reaches.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 685 s
   note: survivor 3 (all): rtl/slice/nhr_fill_ctrl.sv:259: u_slice4.u_fill_ctrl.state[1] stuck at 0 in 'state == IDLE', ...

Cost
----

Synthesis of the top (run top_t13) gives 110,360 cells and 28,299 flops, against 103,316 and 26,691 in run
top_t12. The due lines take 952 flops and the on-time registers 640.

Weaknesses
----------

Since the mark does not rank, an on-time hit still waits at its column for a landing slot when two delayed
hits for its port rank ahead of it in one cycle, or while delayed hits fill the port's queue. No stream of
the bench provokes that past 12 cycles.
