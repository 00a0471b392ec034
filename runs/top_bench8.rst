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

Commits d8c0375 and 6880bdb make the change, and 26da928 and the next bench commits add the tests.

Policies tried
--------------

Before the holder, four ways of limiting the cycles owed with one queue ran through the bench
(``signoff run signoff/nhr_top.toml --only design,bench``). All of them repaid the backlog as above.

.. list-table::
   :header-rows: 1

   * - Second landing slot
     - Functional peak
     - Hashed random
   * - Open to every response, as before
     - 6.90 G/s at 2.92% misses
     - 6.72 G/s
   * - Miss responses only while one cycle or none is owed
     - 5.78 G/s at 3.66% misses
     - 6.72 G/s
   * - Miss responses only while no cycle is owed
     - 4.42 G/s at 4.31% misses
     - 6.72 G/s
   * - Every other cycle, hits while one cycle or none is owed, miss responses while none is
     - 3.15 G/s at 8.46% misses
     - 5.49 G/s
   * - Miss holder of 4 entries
     - 5.68 G/s at 3.40% misses
     - 6.65 G/s
   * - Miss holder of 6 entries, chosen
     - 6.76 G/s at 2.94% misses
     - 6.65 G/s
   * - Miss holder of 8 entries
     - 6.78 G/s at 2.95% misses
     - 6.65 G/s

The first row lets the three lookups of the new test take hits past 12 cycles, and the rows that hold
miss responses back at their columns hold up those slices' other responses. The holder keeps miss
responses from delaying hits without holding up a column until it is full. Counting the drops over 12,
13 or 14 cycles instead of 11 gave 2.99, 3.88 and 5.55 G/s. The holder costs the top about 18,500 cells
after synthesis, 103,614 against 85,126 in run top_t3.

Bench
-----

.. code-block:: text

   PASS  bench        16 of 16 items passed, 58 s
   figures: bench_peak_gps=8 bench_hit_latency_cycles=10 bench_cycles=6208 bench_lookup_gps=6.762
            bench_miss_pct=2.94 bench_random_gps=6.647 bench_shift_start_ns=3 bench_shift_end_ns=38605

The new ``miss_burst`` streams give:

.. code-block:: text

   miss_burst: 200 requests taken over 205 cycles, head 0e3ef3bd on stream cycles 21 22 23
   miss_burst: 197 hits took 10 cycles at most, 3 of 3 lookups of head 0e3ef3bd missed, 1 walks
   miss_burst: 200 requests taken over 207 cycles, head 0535e6b9 on stream cycles 21 22 23 24
   miss_burst: 196 hits took 10 cycles at most, 4 of 4 lookups of head 0535e6b9 missed, 1 walks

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
- In a stream of 200 requests, three held miss responses cost five request cycles and four cost seven,
  more than one each. The count of drops on their way was not traced further.
