Specification
=============

The Brindisi-NHR resolver turns a chain-head ID into a flattened forwarding result for the eight
pipelines of a router ASIC. Each pipeline port can send one lookup a cycle at 1.0 GHz. The lookup is
answered from a cache of flattened entries in its home slice, within 12 cycles on a hit. A lookup that
misses waits while the walk engine follows the chain through the forwarding-table memory, and is
answered when the walk engine fills the slice. Table management reports each changed element on the
update port. The resolver clears every cached entry that was flattened through that element, in all
eight slices, before it acknowledges the update.

The design has two levels. ``nhr_slice`` is hardened once and placed eight times, one slice a
pipeline. ``nhr_top`` holds the crossbars, the walk engine, the update distributor, the command bus,
the APB registers, clock control and reset, and places the slices. In ASAP7 the design was planned at
about 210,000 cells (eight slices of 24,000 and a top of 18,000), and it holds 56 SRAM macros. The
slice meets its estimate. The top exceeds its own several times over, which stays open (see Open
items).

The Interface page gives what you see at the ports and registers, and the Units page gives the ports
between the units. This page gives how the design works and how it is sized. Where the design as built
departs from the plan, the section concerned says so and gives the reason.

Data flow
---------

A lookup passes these steps:

#. The port input register takes the request, and the ingress hashes the head.
#. The request crossbar carries the request along the spine to its home slice's request queue.
#. The slice reads the set, compares the tags and answers a hit.
#. On a miss the request waits in the slice's miss queue. The slice asks the walk engine for a walk
   unless one is already outstanding for the key.
#. The walk engine reads the chain from the table memory, flattens it and offers the fill to the
   command bus. The command bus orders it and queues it for the home slice.
#. The slice writes the entry, lists it in the back-pointer store and answers every request that waited
   for the key.
#. The response crossbar carries each response back to the port that sent the request.

A response holds the sequence tag, a status and the 60-bit result. Responses leave a port in any order
and you match them by the sequence tag. A cached entry keeps its result in one 64-bit word of its
way's data array.

Hashing
-------

The ingress computes ``H = mix(head)``, the bijective XOR network that the Interface page defines.
``H[2:0]`` names the home slice, ``H[10:3]`` the set and ``H[31:11]`` the 21-bit cache tag. Because
``mix`` is bijective, the 29-bit key ``H[31:3]`` together with the home slice names the head exactly,
and the walk engine recovers the head address as ``unmix({key, slice})``. Hashing spreads heads over
slices and sets whatever the table's layout, and it loses no bits of the head.

An element at table address ``a`` belongs to bucket ``mix(a)[19:11]``. Its low bit picks one of the two
back-pointer banks. The bucket is the same in every slice, so one invalidation names one bucket
everywhere. These middle bits of the hash spread a compact table over all 512 buckets, which the
update budgets below assume. The top bits, the first choice, depend only on the address above bit 10
and crowd a compact table into a few buckets (Design review, row S4).

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - top
     - ``nhr_port_in`` (8)
     - Input register, hash, two-entry request buffer, registered ready, due line of accepted tags
   * - top
     - ``nhr_req_xbar``
     - One lane a port along the spine, a skid buffer a lane at each column, and at each slice an
       arbiter that takes up to two requests a cycle into an 8-entry queue
   * - top
     - ``nhr_rsp_xbar``
     - A response register and a two-entry wait buffer a slice at its column, and at each port up to
       two ranked landings and one on-time landing a cycle, on-time hits into a 2-entry queue ahead of
       the rest, other hits into an 8-entry queue ahead of the output register and miss responses into
       a 6-entry holder beside it
   * - top
     - ``nhr_walk_engine``
     - ``WALK_CONTEXTS`` walk contexts, credit counter, table requests and responses, fill and error
       results
   * - top
     - ``nhr_update_dist``
     - Holds one update or flush, orders its invalidation, collects the slices' done pulses,
       acknowledges
   * - top
     - ``nhr_cmd_bus``
     - One ordering point for fills, invalidations and flushes, then a one-entry queue a slice with
       credits
   * - top
     - ``nhr_apb_regs``
     - APB3 slave in the ``pclk`` domain, handshake into the core domain
   * - top
     - ``nhr_clock_ctrl``
     - Phase ring, phase clock gates, APB clock mux
   * - top
     - ``nhr_reset_ctrl``
     - Reset synchronizers, stretch, and the pipelined reset tree
   * - slice
     - ``nhr_lookup_pipe``
     - Set read, tag compare, way hit, data select, response format
   * - slice
     - ``nhr_valid_array``
     - 1,024 entry-valid flops and 512 bucket-valid flops, flash clear
   * - slice
     - ``nhr_miss_queue``
     - ``MISS_QUEUE_DEPTH`` waiting requests, merged by key while the walk is outstanding
   * - slice
     - ``nhr_fill_ctrl``
     - Command FIFO, victim choice, tag read-modify-write, data write, back-pointer append,
       invalidation
   * - slice
     - ``nhr_backptr_store``
     - 512 buckets of 64 bits in two banks
   * - slice
     - ``nhr_rsp_arb``
     - Hit and miss responses onto the slice's one response port

Wrappers hold every SRAM (``nhr_sram_256x64``, ``nhr_sram_256x128``), clock gate, clock mux, lockup
latch and synchronizer. The walk engine is the control-heavy unit and is written first.

The parameters are ``WALK_CONTEXTS`` = 32, ``CMD_CREDITS`` = 4 and ``MISS_QUEUE_DEPTH`` = 16. The plan
had ``MISS_QUEUE_DEPTH`` at 32 and left the first synthesis to set it within 16 to 48, so that a slice
comes nearest 24,000 cells. At depth 32 a slice had 28,768 cells after synthesis (run p6). Depth 16, the
least that the specification accepts, comes nearest the estimate (run p7, see Summary), so it was set.
Run s2 gives the count at the depths between.

Slice pipeline
--------------

The hit path is counted from the edge that accepts the request at the pipeline port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Action
   * - 0
     - top
     - Port input register
   * - 1
     - top
     - Hash, request buffer
   * - 2
     - top
     - Lane skid buffer at the home column
   * - 3
     - top
     - Slice request queue at the slice pins
   * - 4
     - slice
     - Input register, SRAM address set up
   * - 5
     - slice
     - SRAMs clock the set in (tag row and four data words)
   * - 6
     - slice
     - Tag compare with the valid bits, way hit, data select registered
   * - 7
     - slice
     - Response registered at the slice pins
   * - 8
     - top
     - Response register at the slice's column
   * - 9
     - top
     - Landing in the port's response queue
   * - 10
     - top
     - Port output register, ``pipe_rsp_valid``

A hit thus takes 10 cycles, from the acceptance edge to the edge that raises ``pipe_rsp_valid``. The
budget is 12 cycles, and the other 2 are kept for lane repeaters. The Interface page gives the cases
in which a hit takes longer.

The tag SRAM is read on every lookup. Tag read, compare and way hit share one cycle (edges 5 to 6), so
the SRAM clock pins are placed about 60 ps ahead of the lookup flops. The address path can spare that
time, and it saves most of the hold buffers that the macros' 50 ps hold would otherwise need.

Valid bits live in flops, so an invalidation or a flush never uses the tag port. A fill picks an
invalid way first, else the way that a free-running LFSR names, so a hit writes nothing. A fill reuses
the way that already holds its key, if any, so a key never sits in two ways. The tag macro has no write
mask, so a fill reads the tag row in one lookup slot and writes it back in the next, together with the
data word. Each fill therefore takes two lookup slots, and the fill control holds ``lkp_ready`` low
for two cycles to free them.

Miss queue
----------

Each waiting request takes one entry of the miss queue, which holds its key, sequence tag and source
port. A lookup that misses merges into the walk for its key only while that walk is outstanding. A miss
asks for a walk on ``walk_valid`` only when no walk for its key is outstanding, so two ports that send
one head at once cause one walk.

A fill closes the entries of its key one edge after it writes the tag row, and their waiters then drain
from a list that new requests cannot join. A walk error takes the same two slots and closes at the same
edge, but writes nothing. The lookup whose edge 7 falls on the fill's tag write has read the old row
and missed. It joins the entry at that edge, before the close, and so takes the fill's
result with status ``MISS``. A lookup that reads the set after the tag write hits. The plan had every
lookup at edges 5 and 6 compare its key with the fill. The pipeline model showed that only the lookup
whose edge 7 falls on the tag write needs the fill's result, and the RTL serves it by closing one edge
later, without a comparison.

The miss queue holds one answer for the waiters that drain, so a fill or walk error starts only once
the waiters of the one before have drained. Fills keep draining the queue, because commands never wait
on lookups.

``lkp_ready`` is registered, and up to three lookups lie between the slice's input register and the
miss queue. ``lkp_ready`` is therefore high only while the free entries cover those three lookups and
the one that the registered ready admits, a reserve of four entries. The pipeline model showed that a
ready that drops only on a full queue lets these lookups overrun it.

Response path
-------------

Each slice has one response port. In the slice's response arbiter a hit goes ahead of a miss response,
because hits return a fixed number of edges after acceptance. Hits that find the response register
busy wait in a five-entry FIFO, which the slice's ready covers. A miss response that has waited 16
cycles goes ahead of hits for one cycle, so that other ports' hits at a busy slice cannot hold it back
for ever.

At its column the response crossbar registers each slice's response in a two-entry buffer, and offers
the older entry to its port in the next cycle, so the ranking starts from registers. From the column a
winning response goes straight to its port. Each port lands up to two ranked responses a cycle, and an
on-time hit beside them (see below). Hits land in an 8-entry queue ahead of the output register, and
miss responses in a 6-entry holder beside it. A hit that lands at an empty queue goes on to the output
register in the same cycle, which gives back the cycle spent at the column. Among the responses offered to one port in a cycle, hits rank ahead of miss
responses, and a rotating priority orders each group. A miss response therefore takes the second
landing slot without displacing a hit. The output register takes a miss response only in a cycle with
no hit to send, so a miss response never delays a hit. A port opens only the slots that its queue,
holder and output register can hold, so ``pipe_rsp_ready`` low stalls the port's responses without
loss, and every ready is registered.

A hit that met nothing on its way arrives on time, and leaves ahead of the hits that were delayed. Each
``nhr_port_in`` keeps a due line of seven registers, through which the tag of each accepted request
moves one register a cycle. A hit that reaches its column in the cycle in which its port's due line
ends in its tag, and goes straight to the head of the column's buffer, is marked on time for the first
cycle of its offer. Since a port accepts one request a cycle, it has at most one marked offer a cycle.

Each port opens an on-time slot beside its two ranked slots, and a marked offer takes it unless another
marked offer for the same port competes, which only a repeated tag can cause. Both then rank as delayed
hits. An on-time hit therefore needs no ranked slot, and delayed hits can neither take its place nor
hold it at its column. At the port it lands in a 2-entry on-time queue, which goes to the output
register ahead of the hit queue and which a hit passes straight through when it is empty. An on-time hit
waits there only while ``pipe_rsp_ready`` holds the output register. The on-time slot opens while the
on-time queue and the output register can take every on-time hit that may still land, just as the
ranked slots open for the hit queue.

Each response that waits at a port, a miss response in the holder, a delayed hit in the queue or a hit
in the on-time queue, is an output cycle owed. That port's ``nhr_port_in`` drops
``pipe_req_ready`` for one cycle for each, counting the drops of the last eleven cycles, whose free
output cycles are still on their way. Each drop leaves a free output cycle 10 cycles later, in which
the queues and the holder drain. Since on-time hits pass the hit queue, the cycles owed delay only
responses that were already delayed.

This departs from the plan, which merged each port's responses onto one lane, one landing a cycle,
with a one-entry miss-response holder a lane and the 16-cycle ageing at each lane merge. With one
landing a port a cycle, hashed random traffic saturated at 4.47 G/s, below its goal. The crossbar keeps
no ageing. The slice's response arbiter keeps the ageing.

Back-pointer store and invalidation
-----------------------------------

A fill carries the bucket of each element that its walk read, one to four. ``nhr_fill_ctrl`` appends
the new entry's set and way (10 bits) to each of those buckets. The store has two banks, one
``nhr_sram_256x64`` each, and the bucket's low bit picks the bank, so the two banks work in parallel.

.. list-table:: Bucket row
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - Overflow
   * - 62:60
     - Count of pointers, 0 to 6
   * - 59:0
     - Six pointers, pointer ``i`` in bits ``[10i+9:10i]``, each a set (9:2) and a way (1:0)

Each of the 512 buckets has its own bucket-valid flop. With 256 flops, buckets ``2k`` and ``2k+1``
would share one, so an invalidation of one bucket would clear the flop of the other. The next append to
the other bucket would then write without reading and lose its pointers, and a later update could
leave a stale entry.

An append to a bucket whose valid flop is clear writes a row with one pointer and sets the flop,
without a read. Any other append reads the row, adds the pointer and writes it back. A pointer that
does not fit sets the overflow bit.

An invalidation reads its bucket in each slice. If the overflow bit is clear, the slice clears the
valid bits of the listed entries, one a cycle, and then the bucket's valid flop. If the overflow bit is
set, the slice flushes instead, clearing every entry-valid flop and every bucket-valid flop in one
cycle. Either way the slice then pulses ``cmd_done``. An evicted entry leaves its pointers behind. Such
a stale pointer only causes an extra invalidation, because an entry is cleared whenever any bucket
that lists it is invalidated.

Update ordering
---------------

``upd_ready`` is the acknowledgment of an update. The distributor takes ``upd_data`` while
``upd_valid`` is high and then takes three steps.

#. It orders the invalidation at the command bus's ordering point, behind every fill already ordered.
   Every slice applies fills and invalidations in the order they were ordered. A fill waits while an
   invalidation or flush waits to be ordered, so no fill is taken in an invalidation's ordering cycle.
#. In that same cycle every walk that has read an element in that bucket, or has a read of one
   outstanding, is marked stale and restarts from its head. This includes a walk that has finished,
   as a fill or as a walk error, and is not yet ordered, so its fill or error is dropped. The match is
   registered, so the walk restarts one cycle later, and the walk engine offers no fill in that cycle.
#. It waits for ``cmd_done`` from all eight slices, then raises ``upd_ready`` for one cycle.

A stale walk with a read outstanding waits for that read's data, drops it and then reads its head,
because table data carry no tag. Because a walk error restarts exactly as a fill does, a lookup
accepted after the acknowledgment never joins an old walk error.

Table management raises ``upd_valid`` only after the table memory holds the new word, so a restarted
walk reads it. The ordering point for lookups is acceptance at a pipeline port. A lookup accepted after
the acknowledgment never returns an entry flattened through the old element. A lookup accepted before
it may return the old or the new result.

A walk that has restarted three times raises ``walk_starving``, and the distributor orders no new
invalidation until that walk completes, so updates cannot starve a walk. A ``FLUSH`` write takes the
same path as an update, with a flush command in place of the invalidation, and restarts no walk. The
distributor handles one update or flush at a time.

Walk engine and table port
--------------------------

A walk context holds the head, the home slice, the result so far, the buckets read and the level. A
context with a read to issue sends ``TABLE_BASE`` plus the element address, when a credit is free. The
credit counter clears in reset and counts ``tbl_credit`` pulses, and each read takes one credit. The
memory answers in request order with no backpressure, so a FIFO of context numbers, as deep as the
memory's 32 credits, matches each response to its context. A walk ends at an adjacency element. A walk
that would read a fifth element ends with ``DEPTH_ERROR``, and one that reads an unknown kind ends with
``KIND_ERROR``. Both send a walk error instead of a fill, and nothing is cached.

A finished walk keeps its context until the ordering point takes its fill, so that an invalidation in
the meantime can still restart it. ``WALK_PEAK`` records the most contexts in use at once. A walk
counts as started when its head read is issued, so ``WALKS`` counts each start and each restart once.

The ordering point feeds a one-entry queue a slice, which sends to the slice's four-entry command FIFO
only with a credit in hand. An invalidation or flush needs a free entry in all eight queues, and a fill
one in its home slice's queue.

The core domain leaves reset fewer than 32 cycles after ``rst_n`` rises, so the memory's first credits,
which come no earlier than that, are never lost.

Protocol model
--------------

The update ordering above and the slice's fill and lookup hazards are model-checked in Murphi before
their RTL is written. The Model page states what each model covers, what it leaves out, what it found
and what its writer had to decide. Each counterexample is also a bench case. The rules that the models
gave are stated above: the four-entry reserve and the lookup whose edge 7 falls on the tag write in
Miss queue, and in Update ordering the restart of walk errors, the dropped data of a stale walk and the
order in which table management writes the memory and raises ``upd_valid``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Size
     - A slice
     - In all
     - Use
   * - ``fakeram_256x128``
     - 16.72 x 84 um
     - 1
     - 8
     - Tag rows, four ways of 32 bits (21-bit tag, 11 bits spare)
   * - ``fakeram_256x64``
     - 16.72 x 42 um
     - 4
     - 32
     - Data, one way each
   * - ``fakeram_256x64``
     - 16.72 x 42 um
     - 2
     - 16
     - Back-pointer buckets

All 56 macros sit in the slices. Their Liberty is typical only, so timing through them carries a 10%
derate, and every figure that rests on it is an estimate. The kit's behavioural models OR a write into
the old word and drive X while ``ce_in`` is low, so the project's own models are used in simulation.

Clocks, modes and resets
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Source
     - Mode
     - Period
     - Note
   * - ``core_clk``
     - ``clk``
     - func
     - 1.0 ns
     - Slices and top
   * - ``apb_clk``
     - ``pclk``
     - func
     - 10 ns
     - Asynchronous to ``core_clk``
   * - ``scan_clk``
     - ``clk``
     - shift
     - 1.25 ns
     - Tester pin at 800 MHz
   * - ``shift_ph0`` to ``shift_ph3``
     - Phase gate outputs
     - shift
     - 5.0 ns
     - Pulse 0.625 ns wide, rising at 0, 1.25, 2.5 and 3.75 ns
   * - ``capture_clk``
     - ``clk``
     - capture
     - 5.0 ns
     - All gates open, phases aligned

At the slice the clock port is ``clk``, and the clocks are ``core_clk`` (1.0 ns), ``shift_clk``
(5.0 ns with a 0.625 ns pulse) and ``capture_clk`` (5.0 ns). In shift mode a slice sees only its own
phase, so its constraints define ``shift_clk`` at its ``clk`` port.

``nhr_clock_ctrl`` holds a four-flop one-hot ring on the raw ``clk``, one integrated clock gate a slice
and one for the top's own flops. Slices n and n+4 use phase n, and the top uses phase 0. The nine gated
clock lines are balanced in func mode against the slices' own insertion delay, which only flat timing
shows.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - Clock gates
   * - func
     - 0
     - 0
     - 1.0 GHz
     - Open, functional gating only
   * - shift
     - 1
     - 1
     - 800 MHz
     - Gate n opens when the ring is at n
   * - capture
     - 1
     - 0
     - 200 MHz
     - All open

In shift mode each slice sees a 200 MHz pulse train, and no two columns clock on one edge, so the
slices never all shift at once and droop the tester supply. The ring loads phase 0 whenever the
``scan_en`` pin is low, straight from the pin, so every shift starts on phase 0 whatever the capture
did. ``test_mode`` and ``scan_en`` change only while ``clk`` is held low, and the gates latch their
enables while the clock is low, so a mode change makes no partial pulse. The ring flops are not
scanned. In test modes the APB flops take the phase 0 line through the clock mux on ``pclk``.

Resets
~~~~~~

Resets are synchronous throughout, because the kit's scan flops have no asynchronous reset. ``rst_n``
and ``presetn`` each pass a two-flop synchronizer. The synchronized core reset is stretched to at least
16 cycles and reaches each slice through a pipelined reset tree, and the top's own logic takes it from
the same tree depth. The whole core domain therefore leaves reset in one cycle, and both ends of every
credit loop restart together. ``apb_pready`` stays low until ``presetn``'s synchronizer releases.

Only control state, valid bits and counters are reset. A core reset alone clears the cache, the miss
queues, the walk engine, the command queues, the credit counter and the counters, and keeps the APB
configuration. An APB reset alone restarts the APB interface and keeps the core running with its
configuration. While the core domain is in reset, ``pipe_req_ready`` and ``upd_ready`` stay low, and an
APB access to a core register completes with ``apb_pslverr``.

An APB access to a core register crosses into the core domain as a request and an acknowledgment, each
held as a level until the other side has seen it. The core side of this handshake resets only with
``config_rst_n``, so it keeps working through a core reset alone and answers every request that
arrives during one with an error. The APB side learns of the core reset through a synchronizer on
``pclk``, which also drives ``STATUS`` bit 0. It refuses a core-register access while that bit reads 1,
and the bit falls a few ``pclk`` cycles after the core domain has left reset. The Interface page gives
the rule that follows for software.

Neither reset alone resets ``TABLE_BASE`` or ``LAST_UPDATE``. They take their reset values from
``config_rst_n``, which is low only while ``rst_n`` and ``presetn`` are asserted together, as at
power-up.

Two checks cover the resets beyond the bench. A four-state simulation in Icarus shows that no control
output is unknown after reset. A gate-level simulation starts every flop of the scan-inserted netlist
at a random value, applies both resets and compares each reset flop with its RTL reset value. This is
the reset-value check of "Low-Power Verification at Gate Level for Zen Microprocessor Core" (section
"Reset checker methodology"), which suits synchronous resets behind reordered chains that may invert.

Scan
----

Each slice has 16 chains and the top has 8. All are ordered by placement and balanced within 2% at
their level. Functional clock gates take ``scan_en`` on their test enable.

Top chain k runs:

#. from ``scan_in[k]`` through the top's segment k (phase 0),
#. through slice chains 2k and 2k+1 of slices 0 and 4 (phase 0), then a lockup latch,
#. through slices 1 and 5 (phase 1), then a lockup latch,
#. through slices 2 and 6 (phase 2), then a lockup latch,
#. through slices 3 and 7 (phase 3) to ``scan_out[k]``.

Every crossing goes into the next later phase, 1.25 ns after the launching edge. When the later phase
shifts, the launching flop already holds its new bit, so the receiving flop needs the old bit held
for it. The phase pulses are only 0.625 ns wide, so a lockup latch on the launching clock would open
again before the later edge. Each lockup latch is therefore transparent while the receiving column's
phase is high, and holds the launching flop's old bit until that edge.

The chain and phase map is a hand-off item. A scan shift simulation passes a pattern through every
chain after one-pulse and two-pulse captures.

Floorplan
---------

Slice
~~~~~

``nhr_slice`` is an L-shaped block in a 1.5:1 bounding box, wider than tall. The north-east corner,
35% of the width and 40% of the height, is a hard keep-out for the pipeline's statistics block, with
no cells, no slice wires and no straps. The flow derives the box from the synthesized cell area at 53%
of the L-shaped core (see Sizes). In run p7 the die is 169.56 x 113.13 um, and the keep-out, about
59.3 x 45.4 um, runs from (110.21, 67.77) to the north-east corner.

The macros stand in a band along the north edge of the west part, in four columns two macros high, the
tag macro being one macro of double height. From west to east the columns are the back-pointer pair,
data 0 and 1, the tag macro and data 2 and 3. The macros' pins are on their west edge, so the
back-pointer and tag columns are placed MY and the data columns R0. The columns then face each other
in pairs across two channels, so that every pin edge faces a logic channel. The data 0 and 1 column and
the tag column stand back to back, which closes the channel between them.

A channel is either closed or at least 14 um wide, so that its rows get taps. The macro script shares
the whole west part between the two open channels, so each is about 21.1 um wide and the band, about
109 x 84 um, ends at the keep-out. This departs from the plan, which had channels of about 18 um and
a band of 103 um, with a 10 um strip between the band and the keep-out that could take no cells.
Equal channels that fill the west part leave no such strip.

.. code-block:: text

   y=113 +-----+------+-----+-----+------+-----+-------------+
         | BP0 |      | D0  |     |      | D2  |             |
         |     | 21um |     | TAG | 21um |     |  keep-out   |
         | BP1 |      | D1  |     |      | D3  |  59 x 45 um |
   y=68  |     |      |     |     |      |     +-------------+
         |     |      |     |     |      |     |             |
   y=28  +-----+------+-----+-----+------+-----+             |
         |       pipeline logic, south band and the east part |
   y=0   +----------------------------------------------------+
         x=0                                 x=110        x=170
                     339 signal pins on the south edge

The band leaves a south band of about 27 um above the core margin. The pipeline logic fills the south
band and the part below the keep-out.

All 339 signal ports are on the south edge, in the order of the Units page's slice port table from
west to east: ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, then the
``lkp_*``, ``rsp_*``, ``walk_*`` and ``cmd_*`` groups. They are spread from x = 1.98 um to 167.58 um,
about 0.49 um apart, and alternate between M5 and M3, so that neighbouring pins never share a layer.
The power pins are the M6 straps.

The top reads the slice as an abstract (LEF) with one Liberty view at SS and one at FF. Until a routed
slice exists, these views come from the placed slice of run p7, whose clocks are ideal and whose
parasitics are estimated from the placement. Every figure at the top that rests on these views is
therefore an estimate.

Top
~~~

``nhr_top`` places the slices in four columns, west to east, with column n holding slice n in the upper
row (R0) and slice n+4 in the lower row (MX). Both rows' south edges then face the spine between them,
and MX keeps the west-to-east order of the pins, so every slice shows the spine the same order. The
specification's floorplan requirement names the upper row as the mirrored one, which would turn its
ports away from the spine. The design departs from it and mirrors the lower row instead. The keep-outs
then lie at the die's north and south edges.

The spine is the top's placement region. The walk engine, the update distributor, the command bus's
ordering point and clock control sit at its centre. The flow asks for channels of 11.5 um between the
slices and at the die's edges, under the specification's 12 um, so that snapping the slices to their
pin grid keeps every channel within it.

.. code-block:: text

   +----------+----------+----------+----------+   north: tbl_*, upd_*
   | slice 0  | slice 1  | slice 2  | slice 3  |   upper row, R0
   +----------+----------+----------+----------+
   |                 spine, 96 um              |   west: ports 0-3, east: ports 4-7
   +----------+----------+----------+----------+
   | slice 4  | slice 5  | slice 6  | slice 7  |   lower row, MX
   +----------+----------+----------+----------+   south: APB, clocks, resets, test

Pipeline ports 0 to 3 are on the west edge within the spine's height, and ports 4 to 7 on the east, both
on M4 and M6. The table and update ports are on the north edge, and APB, clocks, resets and test pins
on the south edge, both within the gap between columns 1 and 2. The 165 north pins share about 9.5 um
of that gap, so the north and south pins take the two vertical layers with the finest tracks, M3 and
M5. This departs from the plan, which put them on M5 and M7, where M7's 0.064 um pitch would leave each
pin fewer than two tracks on its layer. The pin script spreads the south pins across the gap in one
order, so ``clk`` lies about 3.6 um west of the die's centre line, where the plan had it on that line.

The top's floorplan check passes on the power grid's database of run top_t11, built on the slice's views
of run r6. Run top_t12 placed the same floorplan with a spine of 113.35 um and a die 362.61 um high, and the figures below come from it. Run top_t14, on the present RTL with its due lines and on-time queues, sizes the spine at 127.66 um and the die at 376.92 um high, with 120 bumps.

.. list-table::
   :header-rows: 1

   * - Item
     - As placed
   * - Die
     - 735.75 x 363.15 um
   * - Spine
     - 114.21 um, from y = 124.47 to 238.68 um
   * - Channels between the columns and at the west and east edges
     - 11.45 to 11.66 um
   * - Channels at the south and north edges
     - 11.34 um
   * - Pins
     - 528 west, 528 east, 165 north and 103 south
   * - Bumps
     - 53 VDD and 52 VSS on the M9 straps, on a square grid of 50 um with the two rails in a checkerboard,
       so that no two bumps stand closer than 50 um. Each bump is a 16 um pad that feeds the M9 straps of
       its rail beneath it, three of them.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - ``nhr_slice``
     - M2 to M5, pins on M3 and M5
     - M1 and M2 rails, M5 and M6 straps, power pins on M6
   * - ``nhr_top``
     - M2 to M7, west and east pins on M4 and M6, north and south pins on M3 and M5
     - M1 and M2 rails, M5 and M6 straps, M7 straps onto the slices' M6, M8 and M9 straps of 1.6 um
       at 5.2 um a rail from bumps on a 50 um pitch

Sizes
~~~~~

The slice's area follows from its macros and its synthesized cells at 53% utilization of the
L-shaped core. The plan assumed 24,000 cells of about 0.15 um2. Run p7's figures are these.

.. code-block:: text

   macros      1 x 16.72 x 84 + 6 x 16.72 x 42 = 5,618 um2
   cells       2,855 um2 after synthesis
   L core      (5,618 + 2,855) / 0.53 = 15,987 um2, 15,996 um2 in whole rows and sites
   box         L core + keep-out + 1.08 um margin at 1.5:1 gives 169.56 x 113.13 um

The spine is sized by the larger of two needs, the wires that cross its middle and the top's own cells.
The eight request lanes carry 8 x 50 = 400
signals and the eight response paths 8 x 82 = 656. With the ordered command bus and its returns, the
walk lanes of one half and the scan chains, about 1,300 signals cross. They run on the horizontal layers
M2, M4 and M6. Inside the spine M2 also serves the top's own cells, so the width is set by M4 and M6
and M2 is kept as margin.

.. code-block:: text

   M4 + M6     1 / 0.048 + 1 / 0.064 = 20.8 + 15.6 = 36.5 tracks a um
   at 60% use  0.6 x 36.5 = 21.9 signals a um
   wires       1,300 / 21.9 = 59.4 um
   die width   4 x 169.56 + 5 x 11.5 = 735.74 um, 735.75 um on the site grid

The top synthesized to 85,126 cells of 12,614 um2, about four times the plan's estimate. Scan, the clock
tree, timing repair and hold buffers add about half again, and the crossbars' cells gather at the centre
columns. With the spine at 60 um, the cells filled 74% of the free area there, and global routing did
not converge (runs top_p3 and top_r1). The synthesized cells are therefore given 18% of the spine's area.

.. code-block:: text

   cells       12,614 / (0.18 x 735.74) = 95.2 um
   spine       95.2 um, 95.85 um once rounded to rows and the slices' pin grid
   die height  2 x (113.13 + 11.5) + 95.2 = 344.5 um, 344.79 um in whole rows

As built, each slice's response bus (the 80-bit entry, its hit flag and the target bits of the far
side's ports) reaches every port, and each port's slot grants reach every slice. About 700 response
signals therefore cross the middle instead of 656, about 1,340 in all, which use about 38% of the
placed spine's M4 and M6 tracks.

Each side edge takes four ports of 132 signals, 528 pins, within the spine. Alternating M4 and M6 gives
each pin about 0.22 um on its own layer, more than three tracks on either layer.

Power
-----

Power is analysed for two workloads at 1.25 times their power. The functional peak has every pipeline
at full rate, 3% misses and one update per 64 cycles, with the activity of the bench's workload run.
Shift uses random patterns, which toggle nearly every flop, so shift may draw more than the functional
peak.

.. list-table:: Macro power
   :header-rows: 1

   * - Macro
     - Functional
     - Shift
   * - ``fakeram_256x128``, active
     - 3.5 mW
     - 0.1 mW
   * - ``fakeram_256x64``, active
     - 2.0 mW
     - 0.1 mW
   * - A slice (1 + 6 macros)
     - 3.5 + 6 x 2.0 = 15.5 mW
     - 0.7 mW
   * - Eight slices
     - 124 mW, 155 mW at 1.25 times
     - 5.6 mW, 7 mW at 1.25 times

The tag and data macros are read on every lookup at full rate. The back-pointer banks are counted
active as well, which overstates their duty but keeps the figure safe. Cell power comes from the
flow's power analysis with each workload's activity.

The specification's limit for static IR drop is 3% per rail at 1.25 times each workload's power. The
drop scales with current, so at 1.0 times the power the budget is 3% / 1.25 = 2.4%. The drops of the
two levels add, so the budget is shared out as 0.6% in the slice and 1.8% in the top. The top takes
the larger share because it carries every slice's current from the bumps through M9, M8 and M7, while
the slice's own grid spans only the slice.

Budgets
-------

Workload
~~~~~~~~

The budgets use this workload.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chain depth
     - 20% one element, 40% two, 30% three, 10% four, mean d = 2.3
   * - Table round trip at the pins
     - 30 cycles
   * - Hot set
     - 700 entries a slice, within the 1,024-entry cache
   * - Misses
     - 3% at every port, every port at full rate
   * - Updates
     - One every 64 cycles

The bench's workload run drives every port at full rate with one update every 64 cycles and a table
round trip of 32 cycles at the pins. It warms 64 hot heads a slice and mixes in cold heads to hold the
misses near 3%, and it draws chains of 10% one element, 30% two, 40% three and 20% four (mean 2.7). Its
hot set is therefore smaller than the stated one and its chains are deeper.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The peak is one lookup a cycle in each slice, 8 x 1.0 GHz = 8 G/s. The peak run measures it with all
hits and the eight ports naming eight different slices each cycle.

At 3% misses each miss costs two lookup slots for its fill and one response slot that the port's ready
drop opens, so a lookup costs 1 + 3 x 0.03 = 1.09 slots. The functional peak is 8 / 1.09 = 7.3 G/s.
Merged misses share a fill, so this is a lower bound at 3% misses.

Hashed random traffic meets head-of-line blocking at the ports. With one request a slice a cycle the
crossbar carries 61.9% of the peak. Because each slice takes up to two requests a cycle into an 8-entry
queue, a slice is busy about 85% of cycles, 0.85 x 8 = 6.8 G/s. This holds only while each port can
land the responses as fast, which two landings a port a cycle provide (see Response path).

Walks and the table port
~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   walk rate       8 ports x 0.03 = 0.24 walks a cycle
   table reads     0.24 x 2.3 = 0.55 reads a cycle, so the port is 55% busy
   port wait       0.55 / (2 x (1 - 0.55)) = 0.6 cycle a read (M/D/1)
   one level       30 round trip + 4 registers + 1 issue + 0.6 wait = 35.6 cycles
   mean walk       5 + 2.3 x 35.6 = 87 cycles
   four levels     5 + 4 x 35.6 = 147 cycles
   contexts        0.24 x 87 = 21, with 25% margin 26

The 5 cycles carry the walk request from the slice to the walk engine and the fill to the ordering
point. The 4 registers are the walk engine's edge and the north edge, each way. Without updates, 32
contexts carry the 3% misses.

Updates, refills and flushes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An update clears the entries listed in one bucket of every slice. With L live entries of d elements in
a slice, spread over 512 buckets, and every cleared entry hot, each cleared entry comes back as a miss
and a walk.

.. code-block:: text

   cleared a slice    d x L / 512 = 2.3 x 700 / 512 = 3.1 entries an update
   cleared in all     8 x 3.1 = 25 entries an update
   refill rate        25 / 64 = 0.39 walks a cycle
   all walks          0.24 + 0.39 = 0.63 walks a cycle
   table reads        0.63 x 2.3 = 1.46 reads a cycle

The table port carries one read a cycle, so the refills alone overload it. Without any queueing,
Little's law would also ask 0.63 x 87 x 1.25 = 68 contexts. Counted within the misses instead, the
refills are 3.1 / 64 = 4.9% of a slice's lookups, above the 3% allowed.

A bucket's pointers are close to Poisson with mean m = d x L / 512, and a bucket overflows at its
seventh pointer.

.. code-block:: text

   m = 3.1            P(7 or more) = 4.1% of invalidations flush a slice
   flushes            8 x 0.041 = 0.33 slice flushes an update
   flush refills      0.33 x 700 = 230 walks an update, 3.6 walks a cycle
   whole cache live   m = 2.3 x 1,024 / 512 = 4.6, P(7 or more) = 18%

Stale pointers from evicted entries raise the overflow rate further.

After a flush the miss queue limits how fast a slice refills. It holds 16 walks for about 87 cycles
each, 16 / 87 = 0.184 walks a cycle, so 700 entries take 700 / 0.184 = 3,800 cycles. In that time fills
take most of the slice's lookup slots and every port waits on the slice's request queue.

With 32 contexts, 25% margin and the port's queueing counted, the walk engine carries one update every
64 cycles only while a slice holds fewer than about 90 live entries. With 700 it carries about one
update every 5,000 cycles.

The bench's workload run (sign-off run top_bench5) confirms this. Over its 40 updates it made 1,090
walks, 344 of them refills after updates (8.6 an update), and 3 slice flushes (0.075 an update).
``WALK_PEAK`` read 32, so every walk context was in use, and the throughput and miss rate in the
summary below miss both the functional goal and the 3% miss budget. Its live entries include the cold
heads that it mixes in, which are cached once looked up.

The functional peak budget is therefore open. Refills after updates and overflow flushes exceed the 3%
miss budget at the stated hot set, and 32 walk contexts do not carry them. None of the candidate fixes
is chosen yet:

* a smaller hot set in the workload statement,
* more pointers a bucket,
* more buckets,
* more walk contexts.

Miss-queue bursts
~~~~~~~~~~~~~~~~~

Every waiting request takes an entry, repeats included. No walk returns in fewer than about 5 + 35 = 40
cycles, so a burst at full rate reaches the slice's ready before any walk returns. ``lkp_ready`` falls
once 12 requests wait, because the four-entry reserve then covers the lookups in flight, and those four
fill the queue. At full rate a slice therefore absorbs a burst of 16 misses, as many as
``MISS_QUEUE_DEPTH``. Sustained, it absorbs a miss share of 16 / 87 = 18% of its lookups. The planned
depth of 32 would have given 37%, and the largest accepted depth of 48 would give 55%.

Summary
~~~~~~~

Results are from the bench's runs and from the flow runs named. The layout figures come from the slice of
run r6 and the top of run top_t12, on the RTL before the on-time hits, except the top's cell count.

.. list-table::
   :header-rows: 1

   * - Target
     - Budget
     - How it is met
     - Result
   * - Peak throughput
     - 8 G/s
     - One lookup a cycle a slice, all hits
     - 8.00 G/s, peak run
   * - Functional throughput
     - Goal 7.2 G/s, derived 7.3 G/s
     - Two slots a fill, one response slot a miss
     - 4.81 G/s at 4.06% misses, workload run, open
   * - Hashed random throughput
     - Goal 6.5 G/s, derived 6.8 G/s
     - Two requests a cycle into an 8-entry slice queue, two landings a cycle at each port
     - 6.54 G/s, random run
   * - Hit latency
     - 12 cycles
     - 10 edges, 2 in reserve
     - 10 cycles, peak run
   * - Walk contexts
     - 32
     - 26 needed without updates, open with them
     - ``WALK_PEAK`` 32, workload run, open
   * - Slice cells
     - 24,000
     - ``MISS_QUEUE_DEPTH`` set at the first synthesis
     - 23,058 after synthesis, run p7
   * - Top cells
     - 18,000, ceiling 36,000
     - Estimate of the plan
     - 116,828 after synthesis, run top_t14, open
   * - Slice utilization
     - 53%
     - Box derived from the synthesized cells, see Sizes
     - 52.9% after placement, run p7
   * - Port timing
     - The port budgets in the integration notes
     - Registers at the port pins, and one more stage from the north edge to the walk engine
     - -113.7 ps of setup at port 3's output clock gate enable in func mode at SS, run top_t12, open
   * - Slice boundary
     - About half the cycle each side
     - Flops on both sides of every slice port
     - -221.6 ps of setup into slice 7 and -6.9 ps of hold from slice 5 in flat timing at SS, run top_t12, open
   * - IR drop
     - 2.4% at 1.0 times power
     - 0.6% slice, 1.8% top
     - 0.312% slice (run r6), 2.753% top (run top_t12), open
   * - Hold buffers
     - Under 8% of cell area a level
     - SRAM clocks early, the kit's hold delay cells allowed
     - Not yet measured

Open items
~~~~~~~~~~

The functional peak and the walk contexts stay open as Updates, refills and flushes gives.

The top's cell count is almost five times its estimate. Synthesized one unit at a time with the flow's
synthesis steps, the response crossbar comes to about 33,000 cells, the request crossbar about
25,000, the walk engine about 21,000 and the command bus about 2,500. The units alone lose the
optimization across their boundaries, so these counts add up to somewhat more than the flat count. The
crossbars' queues and the 32 walk contexts follow from the plan's depths and widths, and run top_s1
gives their flops. The count stays open until the queue depths, the entry widths or the context count
change.
