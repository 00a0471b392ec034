Design review
=============

The plan was reviewed against the specification's requirements before design work began. Concrete
cases were worked through it step by step and its budgets were recomputed, and only faults shown by a
failing case were kept. This table keeps the result. Rows R1 to R13 come from that review, and rows S1
to S3 from a second reading of the plan while the specification was written. Row S4 came from writing
the bench, row S5 from the bench's random run on the first response crossbar, and row S6 from the
top's first global routing. A later change to
the architecture is reviewed the same way and added here.

Bench runs are named by their plusarg name.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Eight saturated ports send hashed heads through two-entry port buffers, and each slice grants one
       request a cycle. Head-of-line blocking holds the crossbar at 61.9% of the peak (4.95 G/s), and
       deeper port buffers do not help.
     - Serious
     - 8 G/s is measured with all hits and the ports naming eight different slices each cycle. Each
       slice takes up to two requests a cycle into an 8-entry queue, which carries about 85% of hashed
       traffic (6.8 G/s). Every lane has skid buffers and a registered ready.
     - ``peak`` run, ``random`` run (goal 6.5 G/s)
   * - R2
     - Walk W reads old element E and its fill waits at the command bus. The update of E is ordered
       first, and the slice clears a bucket that does not list W's entry yet. ``upd_ready`` rises, W's
       fill lands, and a later lookup returns the old result.
     - Serious
     - One ordering point at the command bus. In the cycle an invalidation is ordered, fills not yet
       ordered that list its bucket are dropped and walks that read it restart. ``upd_valid`` rises
       only once the memory holds the new word.
     - Murphi message model, ``update_race`` run with a fill held behind a slow slice
   * - R3
     - Lookup L of key K reads set S at edge t, and fill F of K writes S at t+2. L misses and either
       joins F's retiring entry and loses its response, or opens a second walk and puts K in two ways.
       A miss after an acknowledgment can also join F's draining entry and get F's old result.
     - Serious
     - A miss joins only while the walk is outstanding, and its waiters drain from a closed list. The
       pipeline model showed that only the lookup whose edge 7 falls on the fill's tag write needs the
       fill's result. The entry closes one edge after the tag write, so that lookup joins it first. A
       fill reuses the way that holds its key.
     - Murphi pipeline model, ``update_race`` run with same-set fills and lookups of a hot head
   * - R4
     - An update clears every entry with an element in its bucket, about d x L / 256 a slice with the
       first layout. At one update every 64 cycles this makes more refills than the walk engine's 0.24
       walks a cycle, unless the hot set is small.
     - Serious
     - 512 buckets, one bank a macro, halve the aliasing. The specification states the workload and
       counts update refills in its budgets. Its derivation shows that the refills still exceed the
       table port at the stated workload, and the workload run of top_bench5 misses the 3% miss
       budget, so this finding stays open.
     - ``workload`` run (misses and refills)
   * - R5
     - A bucket row needs a read and a write. After a flush a slice's misses free at one per 8 cycles,
       every port soon waits on that slice (about 1 G/s for some 8,000 cycles), and its fills hold up
       other slices' fills on the one ordered bus.
     - Serious
     - Two independent banks, no read for an empty bucket, and a command queue a slice after the
       ordering point. The specification derives the refill time, about 3,800 cycles with 16 miss-queue
       entries.
     - ``flush`` run (refill time and the other slices' throughput)
   * - R6
     - With port 0 at full rate, hits return 10 edges after acceptance and fill 97% of its response
       lane. A miss response 130 cycles later finds no free cycle, and is dropped or holds the slice's
       hits past 12 cycles.
     - Serious
     - Each port lands up to two responses a cycle, hits ranked ahead of miss responses, so a miss
       response takes the second slot. Hits land in an 8-entry queue and miss responses in a 6-entry
       holder, which sends only in cycles with no hit to send. ``pipe_req_ready`` drops for one cycle for
       each response that waits at the port, which frees an output cycle 10 cycles later. A hit that
       arrives on time lands in an on-time slot of its own and passes the queue, so these cycles delay
       only responses that were already delayed. The plan's miss-response holder a lane was replaced by the second slot and the holder a
       port (row S5).
     - ``workload`` run (no lost tags), ``backpressure`` run, ``miss_burst`` run (hits of a full-rate
       stream while three and four lookups of one uncached head land as miss responses, and the quiet
       slices' hits of 363 streams in which fills delay other slices' hits, and a delayed and an on-time
       hit landing together while ``pipe_rsp_ready`` is low)
   * - R7
     - ``rst_n`` rises, the top leaves reset at cycle 2 and the slices at cycle 5. An update in the
       first cycle goes to slices still in reset and its done never comes, credits leak, and early
       table credits are lost, so every walk hangs.
     - Serious
     - The whole core domain leaves reset in one cycle, the reset is stretched to at least 16 cycles,
       ``apb_pready`` stays low until ``presetn`` is released, and the memory grants no credit earlier
       than 32 cycles after ``rst_n`` rises.
     - ``core_reset`` and ``apb_reset`` runs, each with an access in the first cycle after the reset
   * - R8
     - The phase ring runs free in func and capture, so a shift may start on any phase. When the
       receiving phase pulses first, its lockup latch passes one bit twice and the chain reads one bit
       long.
     - Serious
     - The ring loads phase 0 whenever the ``scan_en`` pin is low, so every shift starts on phase 0.
     - ``shift`` run, and the scan shift script through every chain after one-pulse and two-pulse
       captures
   * - R9
     - Stale pointers and deep chains overflow most buckets of a warm slice (81% with four-level chains
       in the first layout), so most updates flush a slice.
     - Moderate
     - The lazy flush is kept, so only an invalidation of an overflowed bucket flushes. The
       specification derives the flush rate. At the stated workload 4.1% of invalidations flush a
       slice and the refills exceed the table port, so this finding stays open.
     - ``workload`` and ``flush`` runs (flushes per update)
   * - R10
     - 0.24 walks a cycle at about 180 cycles for a four-level walk need 43 contexts, against the
       plan's 32, before update refills.
     - Serious
     - ``WALK_CONTEXTS`` stays 32. The specification derives 26 with 25% margin from the stated chain
       depths and a 30-cycle round trip. With the update refills of the stated workload the need
       exceeds 32, and the workload run of top_bench5 used all 32, so this finding stays open.
     - ``workload`` run (``WALK_PEAK``), ``miss_burst`` run
   * - R11
     - Seven macros in one row take 117 um of the 113 um west part, before channels.
     - Moderate
     - Four columns two macros high, facing in pairs across two channels, form a band of about 84 um
       high. As built, the two channels share the whole west part, about 21.1 um each, and the band is
       about 109 um wide.
     - Flow check in CI, placement picture
   * - R12
     - 582 SRAM inputs a slice with 50 ps hold, and the scan paths, need about 4,200 BUFx2 hold
       buffers, 8.5% of cell area.
     - Moderate
     - SRAM clocks about 60 ps early, and the kit's hold delay cells allowed.
     - Hold-buffer script for each level after routing
   * - R13
     - With a single-port tag macro the functional peak at 3% misses cannot reach 8 G/s, because each
       fill takes two lookup slots and miss responses take response slots.
     - Serious
     - 8 G/s stands for the all-hit peak run. The functional peak and hashed random traffic have
       budgets of their own, about 7.3 and 6.8 G/s, with goals of 7.2 and 6.5 G/s.
     - ``peak``, ``workload`` and ``random`` runs
   * - S1
     - 512 buckets share 256 bucket-valid flops. An invalidation of bucket 2k clears the flop of
       bucket 2k+1, whose next append then writes without reading and loses its pointers. A later
       update of an element in bucket 2k+1 leaves a stale entry.
     - Serious
     - 512 bucket-valid flops, one a bucket.
     - ``update_race`` run with a bucket pair 2k, 2k+1
   * - S2
     - Seven ports keep one slice busy with hits every cycle. A miss response of that slice waits in its
       response arbiter, and its port's one-cycle ready drop frees a cycle on the port's lane but not at
       the slice, where the other ports' hits take every cycle. The miss response waits as long as the
       hits keep coming.
     - Serious
     - In the slice's response arbiter a miss response that has waited 16 cycles goes ahead of hits for
       one cycle, and the displaced hit waits in the arbiter's hit FIFO. At the top each port lands two
       responses a cycle and a miss response takes the second slot without displacing a hit, so no
       ageing is needed there.
     - ``miss_burst`` run (a miss under a steady stream of hits)
   * - S3
     - No reset initializes ``TABLE_BASE`` and ``LAST_UPDATE``, so after power-up a walk may read from
       an unknown base and ``LAST_UPDATE`` reads unknown.
     - Moderate
     - Both take their reset values when ``rst_n`` and ``presetn`` are asserted together, and keep
       their values through either reset alone.
     - ``apb_reset`` and ``core_reset`` runs, gate-level simulation from random starts
   * - S4
     - The bucket was first taken from ``mix(a)[31:23]``. Those bits depend only on address bits 11 and
       up, so consecutive element addresses share a bucket in runs of 2,048, and a table of 64k words
       uses 32 of the 512 buckets. Buckets then overflow and flush the slice far more often than the
       budget assumes.
     - Serious
     - The bucket is ``mix(a)[19:11]``, which spreads a compact table over every bucket and follows
       neither the home slice nor the set.
     - Reference model self-test, ``update_race`` and ``flush`` runs
   * - S5
     - With each port's responses merged onto one lane, one landing a port a cycle, hashed random
       traffic saturated at 4.47 G/s against the goal of 6.5 G/s.
     - Serious
     - Each port lands up to two responses a cycle, hits into an 8-entry queue ahead of its output
       register and miss responses into a 6-entry holder, with hits ranked ahead of miss responses. The
       crossbar keeps no ageing.
     - ``random`` run, ``miss_burst`` run
   * - S6
     - The spine is sized by its crossing wires alone, 60 um. The top synthesizes to 85,126 cells of
       12,614 um2 against 18,000 planned. After scan, the clock tree and repair its cells fill 74% of the
       free area at the centre columns, and global routing ends with 121,686 overflows.
     - Serious
     - The spine is sized by the larger of its wires and the top's synthesized cells at 18% of its area,
       95.85 um, and the die grows from 309.15 to 344.79 um in height. The channels stay under 12 um.
     - Top floorplan check, global routing of the top
