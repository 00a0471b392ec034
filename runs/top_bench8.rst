top_bench8: a miss holder at each port, and every owed cycle repaid
====================================================================

A port's response stage landed up to two responses a cycle into one queue and sent one a cycle. Each
response that landed beside another, a miss response or a hit that gave way at its slice, delayed every
hit behind it by a cycle, and ``nhr_port_in`` freed one output cycle for each landed miss response only
about ten cycles later. Three lookups of one uncached head among a port's full-rate hits made later hits
take 13 cycles, and four made 14, against the limit of 12.

- ``nhr_rsp_xbar_port_stage`` lands hits in the 8-entry hit queue and miss responses in a 6-entry miss
  holder, both built by ``nhr_rsp_xbar_port_queue``. The output register takes a miss response only in a
  cycle with no hit to send. The columns let a miss response take a slot only while the holder has room.
- The port stage reports its backlog, the hits and miss responses waiting. ``nhr_port_in`` drops
  ``pipe_req_ready`` while the backlog exceeds its drops of the last eleven cycles.

Commits d8c0375 and 6880bdb make the change, d749038 mends its drop counter, and 26da928 and the later
bench commits add the tests.

The drop counter as first committed added ``4'(~pipe_req_ready)``, which widens before it inverts, so
each cycle added 14 or 15 and the count wrapped. Ready then dropped about as the wrapped count happened to
fall, and three held miss responses cost five request cycles instead of three. Every figure that the
bench gave before commit d749038 came from that counter.

Policies tried
--------------

Before the holder, four ways of limiting the cycles owed with one queue, then holders of 4, 6 and 8
entries, ran through the bench, all with the wrong counter. Their functional peaks spread from 3.15 to
6.90 G/s. Those figures do not describe the policies as written and were not repeated. Of the policies
with one queue, those that let miss responses take the second slot freely let the three lookups of the
new test take hits past 12 cycles, and those that hold miss responses back at their columns hold up
those slices' other responses. The holder keeps miss responses from delaying hits without holding up a
column until it is full, and was kept for that. It costs the top about 18,500 cells after synthesis,
103,614 against 85,126 in run top_t3.

With the right counter, counting the drops over 2, 4, 6 or 8 cycles instead of 11 gave functional peaks of
4.59, 5.24, 3.95 and 4.55 G/s, with no order among them. The window stays at the 11 cycles that a drop's
free output cycle takes to show in the backlog.

Bench
-----

With the right counter (commit d749038):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 38 s
   figures: bench_peak_gps=8 bench_hit_latency_cycles=10 bench_cycles=6188 bench_lookup_gps=4.808
            bench_miss_pct=4.06 bench_random_gps=6.535 bench_shift_start_ns=3 bench_shift_end_ns=38605

The functional peak is about run top_bench7's (4.96 G/s at 5.42% misses), and hashed random traffic meets
its goal of 6.5 G/s by 0.035 G/s.

The new ``miss_burst`` streams give:

.. code-block:: text

   miss_burst: 200 requests taken over 203 cycles, head 0e3ef3bd on stream cycles 21 22 23
   miss_burst: 197 hits took 10 cycles at most, 3 of 3 lookups of head 0e3ef3bd missed, 1 walks
   miss_burst: 200 requests taken over 204 cycles, head 07ae7cbb on stream cycles 21 22 23 24
   miss_burst: 196 hits took 10 cycles at most, 4 of 4 lookups of head 07ae7cbb missed, 1 walks

On the RTL of commit 4702b17 the same streams fail, ``HIT after 13 cycles, limit 12``, and a copy with
the bench's stop after ten failures raised reported 14 cycles for the four lookups.

The check of a miss response behind eight held hits now expects the later hit ninth and the miss
response tenth. Two more checks hold a port until its holder has room for one response, then offer miss
responses of each slice and of several slices in one cycle, with single-cycle ready pulses.

Mutants
-------

``signoff run signoff/nhr_top.toml --only mutants`` on the final bench catches 29 of 30 and 20 of 20.
The survivor raises the fill controller's ``invalidate_load`` in ``SLOT_INJECT`` with an invalidation at
the head of its command queue. That state is entered only with a fill or error at the head, which cannot
change before it retires while at most four commands are outstanding. A bounded proof of
``nhr_fill_ctrl`` alone with four credits (sby, ``abc pdr``) found no trace, and fails without the
credit limit. That proof was a scratch run and is not in the repository.

Weaknesses
----------

- Hits that waited at their home slice still add a cycle each to the hits behind them, and three such
  hits landing beside others within ten cycles take a later hit past 12 cycles. The Interface page
  states this.
- The bench passed with the wrong drop counter. The streams now also hold the request cycles to 200 and
  one a held miss response.
