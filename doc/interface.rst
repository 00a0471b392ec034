Interface
=========

The resolver has eight pipeline ports, one update port from table management, one read port to the
forwarding-table memory and one APB3 slave port. This page gives what you see at each of them. Every
number that verification needs is here once. The derivations behind them are in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz in functional mode. The tester drives it at 800 MHz in shift mode and at
       200 MHz in capture mode.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin. It passes a two-flop synchronizer, is
       stretched to at least 16 cycles and reaches every slice and the top's own logic at one tree
       depth.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous at the pin, synchronized to ``pclk``.
   * - ``test_mode``
     - in
     - High in shift and capture modes. Changes only while ``clk`` is held low.
   * - ``scan_en``
     - in
     - High in shift mode. Changes only while ``clk`` is held low.
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs, one a top chain.
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs. Low until the chains are stitched.

Pipeline ports
--------------

There are eight pipeline ports, ``p`` = 0 to 7. Each is a request channel and a response channel, both
valid/ready. A transfer takes place on a rising edge of ``clk`` where valid and ready are both high. A
request may be withdrawn, or its head and tag changed, until it is accepted. Port ``p`` uses bits
``[32p+31:32p]`` of a 32-bit field, ``[16p+15:16p]`` of a 16-bit field and so on.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width a port
     - Description
   * - ``pipe_req_valid[7:0]``
     - in
     - 1
     - Request valid.
   * - ``pipe_req_ready[7:0]``
     - out
     - 1
     - Request ready. Registered. Low while the core domain is in reset, and for one cycle for each
       response that waits at the port.
   * - ``pipe_req_head[255:0]``
     - in
     - 32
     - Chain-head ID, the table word address of the chain's first element.
   * - ``pipe_req_tag[127:0]``
     - in
     - 16
     - Sequence tag, returned unchanged with the response.
   * - ``pipe_rsp_valid[7:0]``
     - out
     - 1
     - Response valid. Registered.
   * - ``pipe_rsp_ready[7:0]``
     - in
     - 1
     - Response ready. Low stalls the port's responses without loss. While it is low, a high
       ``pipe_rsp_valid`` and its response stay unchanged. Once the port's response queue or miss
       holder is full, the slices' responses for the port wait and hold up those slices, and with them
       the other ports, updates and ``FLUSH`` writes.
   * - ``pipe_rsp_tag[127:0]``
     - out
     - 16
     - Sequence tag of the request that this response answers.
   * - ``pipe_rsp_status[31:0]``
     - out
     - 4
     - Status, see below.
   * - ``pipe_rsp_result[479:0]``
     - out
     - 60
     - Flattened result, see below.

Every accepted request gets exactly one response on the same port. Responses leave a port in any order.
You match them by the sequence tag.

Hit latency is counted from the edge that accepts the request (cycle 0) to the edge that raises
``pipe_rsp_valid`` for its response. A response with status ``HIT`` takes 10 cycles when it meets no
fill, miss response or other port's request at its home slice and ``pipe_rsp_ready`` is high. Such a
hit arrives on time at its port and leaves ahead of every hit that was delayed on its way. Miss
responses wait apart from hits at the port and leave only in cycles with no hit to send, so they never
delay a hit. The limit is 12 cycles. A hit that queues behind other ports' requests or fills at its home
slice, or gives way there to a miss response, may take longer, and so may a hit while
``pipe_rsp_ready`` is low. Delayed hits wait at the port until it has repaid the output cycles they owe
(see Where requests meet).

Response status
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``HIT``
     - The home slice held the flattened entry.
   * - 1
     - ``MISS``
     - The entry was missing and the walk engine flattened the chain.
   * - 2
     - ``DEPTH_ERROR``
     - The chain has no adjacency within four elements. The result is zero and nothing is cached.
   * - 3
     - ``KIND_ERROR``
     - An element of the chain has an unknown kind. The result is zero and nothing is cached.

Codes 4 to 15 are never returned.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 59:52
     - Egress port
   * - 51:36
     - Adjacency
   * - 35:22
     - Encapsulation index
   * - 21:8
     - Label-stack index
   * - 7:0
     - ECMP member

Hashing and homes
-----------------

The ingress computes ``H = mix(head)``, a bijective XOR network on 32 bits:

.. code-block:: text

   s1 = x  ^ (x  >> 16)
   s2 = s1 ^ (s1 << 5)
   s3 = s2 ^ (s2 >> 11)
   H  = s3 ^ (s3 << 7)        (all shifts logical, results truncated to 32 bits)

``H[2:0]`` is the home slice, ``H[10:3]`` the set and ``H[31:11]`` the cache tag. The 29-bit key
``H[31:3]`` names the head. The bucket of an element at element address ``a`` is ``mix(a)[19:11]``, 9
bits. Its low bit picks the back-pointer bank. These middle bits spread a compact table over all 512
buckets, and they follow neither the home slice nor the set.

Table port
----------

The table port reads the forwarding-table memory, which lies across the die.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tbl_req_valid``
     - out
     - A read of one 64-bit word. Registered.
   * - ``tbl_req_addr[31:0]``
     - out
     - Word address of the read, ``TABLE_BASE`` plus the element address, modulo 2^32.
   * - ``tbl_credit``
     - in
     - One credit a cycle while high.
   * - ``tbl_rsp_valid``
     - in
     - Read data valid.
   * - ``tbl_rsp_data[63:0]``
     - in
     - Read data, an element word.

A read needs a credit. The resolver's credit counter clears in reset and counts ``tbl_credit`` pulses.
Credits granted less reads answered never exceed 32, so at most 32 reads are outstanding. Read data
return in request order with no backpressure, one word a cycle at most. The memory resets with ``rst_n``
and grants its first credits no earlier than 32 cycles after ``rst_n`` rises.

Element word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - Kind: 1 label, 2 encapsulation, 3 ECMP, 4 adjacency. Every other value is unknown.
   * - 59:32
     - Payload. Label: label-stack index in 45:32. Encapsulation: encapsulation index in 45:32.
       ECMP: member in 39:32. Adjacency: adjacency in 47:32 and egress port in 55:48.
   * - 31:0
     - Element address of the next element. Not read in an adjacency element.

A walk reads the element at the head, then follows next addresses until it reads an adjacency
element, which ends the chain. A field that no element of the chain sets is zero, and a later element
overwrites a field that an earlier one set. A chain whose fourth element is not an adjacency ends with
``DEPTH_ERROR``. An element of unknown kind ends the walk with ``KIND_ERROR`` at once.

Update port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``upd_valid``
     - in
     - An element has changed. Held high until ``upd_ready``.
   * - ``upd_ready``
     - out
     - The acknowledgment, high for one cycle. Registered. Low while the core domain is in reset.
   * - ``upd_data[63:0]``
     - in
     - Bits 31:0 give the changed element's address. Bits 63:32 give the update's sequence number,
       which ``LAST_UPDATE`` shows after the acknowledgment.

Table management raises ``upd_valid`` only after the table memory returns the new word. Once
``upd_ready`` has been high, no lookup accepted afterwards returns a result flattened through the old
element. A lookup accepted before it may return the old or the new result.

APB port
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``apb_psel``
     - in
     - APB3 select.
   * - ``apb_penable``
     - in
     - APB3 enable.
   * - ``apb_pwrite``
     - in
     - APB3 write.
   * - ``apb_paddr[11:0]``
     - in
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata[31:0]``
     - in
     - Write data.
   * - ``apb_prdata[31:0]``
     - out
     - Read data, valid with ``apb_pready``.
   * - ``apb_pready``
     - out
     - Ready. Low while ``presetn``'s synchronizer holds the port in reset.
   * - ``apb_pslverr``
     - out
     - Error, valid with ``apb_pready``.

Registers
~~~~~~~~~

``ID`` and ``STATUS`` live in the ``pclk`` domain and answer in the access phase. The other registers
live in the core domain. An access to them passes a handshake into the core domain and back, and takes
about five ``pclk`` cycles. An access to a core register while ``STATUS`` bit 0 reads 1 completes with
``apb_pslverr``, and a write then has no effect. Bit 0 falls 2 to 3 ``pclk`` cycles after the core
domain has left reset, so poll ``STATUS`` until bit 0 is 0 before you access a core register. An access
to an address that is not listed completes with ``apb_pslverr``. A write to a read-only register is
ignored and completes without error, and a read of ``FLUSH`` returns 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset value
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4E485231
     - Block identification.
   * - 0x004
     - ``STATUS``
     - RO
     - 
     - Bit 0 is high while the core domain is in reset, and falls after it has left reset. Bits 31:1
       read zero.
   * - 0x010
     - ``TABLE_BASE``
     - RW
     - 0
     - Added to every element address that the walk engine reads.
   * - 0x014
     - ``FLUSH``
     - WO
     - 
     - Writing 1 to bit 0 clears every slice's cache. The write completes once every slice has
       cleared. A write with bit 0 clear has no effect.
   * - 0x018
     - ``LAST_UPDATE``
     - RO
     - 0
     - Bits 63:32 of the last acknowledged update.
   * - 0x020
     - ``LOOKUPS``
     - RO
     - 0
     - Requests accepted at the pipeline ports, modulo 2^32.
   * - 0x024
     - ``MISSES``
     - RO
     - 0
     - Responses returned with status ``MISS``, counted as each leaves its port.
   * - 0x028
     - ``WALKS``
     - RO
     - 0
     - Walks started, restarts included.
   * - 0x02C
     - ``UPDATES``
     - RO
     - 0
     - Updates acknowledged.
   * - 0x030
     - ``FLUSHES``
     - RO
     - 0
     - Slice flushes, from overflowed buckets and from ``FLUSH`` writes, counted a slice each.
   * - 0x034
     - ``WALK_ERRORS``
     - RO
     - 0
     - Walks that ended with ``DEPTH_ERROR`` or ``KIND_ERROR``. A walk error that an update drops, so
       that its walk restarts, is not counted.
   * - 0x038
     - ``WALK_PEAK``
     - RO
     - 0
     - The most walk contexts in use at once since the core reset.

``TABLE_BASE`` and ``LAST_UPDATE`` take their reset values only when ``rst_n`` and ``presetn`` are
asserted together, as at power-up. A core reset alone keeps them, and so does an APB reset alone. The
counters and ``WALK_PEAK`` clear with the core reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - What happens
   * - ``rst_n`` low
     - The cache, miss queues, walk engine, command queues, credit counter and counters clear.
       ``pipe_req_ready`` and ``upd_ready`` are low, and responses in flight are lost. The APB port
       keeps working, and its core registers answer with ``apb_pslverr`` while ``STATUS`` bit 0 reads
       1.
   * - ``presetn`` low
     - The APB port restarts, and ``apb_pready`` stays low until the synchronizer releases. The APB
       master resets with ``presetn`` and starts no access while ``presetn`` is low. The core keeps
       running with its configuration.
   * - Both low
     - As both rows above, and ``TABLE_BASE`` and ``LAST_UPDATE`` take their reset values.
   * - First cycle after ``rst_n``'s reset ends
     - All eight ``pipe_req_ready`` rise together, fewer than 32 cycles after ``rst_n`` rises, and a
       request accepted in that cycle is served normally. An update held on ``upd_valid`` is taken from
       that cycle on and acknowledged by a ``upd_ready`` pulse once it has taken effect, as at any other
       time. Walks wait for the memory's first credits. Core registers answer with ``apb_pslverr`` until
       ``STATUS`` bit 0 falls, as Registers gives.
   * - First cycle after ``presetn``'s reset ends
     - An access that starts in that cycle is served normally.

Where requests meet
-------------------

This section gives the outcome wherever two requests meet on one head, element, bucket, set, port or
reset. Where it says that the order or the outcome is free, either one is correct.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two ports send one head in one cycle
     - Both requests go to the home slice, and which one enters first is free. If the entry is cached,
       both get ``HIT``. If not, one walk serves both, and both get ``MISS`` with the same result, each
       on its own port. ``WALKS`` counts one walk unless an update restarts it.
   * - A lookup and an update of an element in the lookup's chain
     - The acknowledgment orders them. A lookup accepted on a later edge than the one where
       ``upd_ready`` is high returns a result flattened through the new element. A lookup accepted on
       that edge or earlier may return the old or the new result, with status ``HIT`` or ``MISS``.
   * - A fill and an invalidation of one bucket
     - The command bus orders them, and the order is free. A fill ordered first is written and then
       cleared by the invalidation, and the lookups that waited for it get its result. A fill not yet
       ordered is dropped and its walk restarts from the head, so the lookups that waited for it get a
       result flattened through the new element. Either way those lookups get ``MISS``, and no entry
       flattened through the old element is cached once ``upd_ready`` has been high.
   * - A fill and a lookup of one set
     - A lookup of another key sees the set whole, as it was before the fill or as it is after it. A
       lookup of the fill's key gets the fill's result. Its status is ``MISS`` if it waited in the miss
       queue, including the lookup that read the set just before the tag write, and ``HIT`` if it read
       the set after the tag write. Which one it gets depends on the cycle and is free.
   * - A miss that meets a fill in flight
     - While the walk for a key is outstanding, a miss of that key joins it and gets the walk's fill
       with ``MISS`` or its error status. The last miss to join is the one that read the set just before
       the fill's tag write. A miss of the key after an update has cleared the entry opens a new walk
       and never gets the old fill's result. After a walk error, the next lookup of the key starts a
       new walk.
   * - A hit and a miss response for one port
     - A port lands up to two ranked responses a cycle. Among the responses offered to it in one cycle, hits
       rank ahead of miss responses, so a miss response takes a landing slot that no hit needs and
       never displaces a hit. At the port, delayed hits leave in the order they landed, and the order
       of two that land in one cycle is free. Miss responses wait in a six-entry holder and leave in
       their order of landing, in cycles with no hit to send. For each response that waits at the port,
       ``pipe_req_ready`` drops for one cycle, which leaves a free output cycle ten cycles later. In the
       slice's response arbiter a hit goes ahead of a miss response, but a miss response that has
       waited 16 cycles goes ahead of hits for one cycle, and the hit that gives way leaves one cycle
       later. Every miss response leaves even under a steady stream of hits.
   * - An on-time hit and delayed hits for one port
     - A hit arrives on time when its column receives it exactly as many cycles after acceptance as a
       hit that waited nowhere. It lands in its port's on-time slot, beside the two ranked slots, and
       goes to the output register ahead of every hit in the port's queue. Delayed hits leave in cycles
       with no on-time hit to send. A port takes one on-time hit a cycle. If the requester repeats a
       tag, two hits for one port can arrive on time together, and both then rank as delayed hits.
   * - Updates and ``FLUSH`` writes
     - The distributor takes one at a time in the order they arrive, and the order of two that arrive
       in one cycle is free. Each takes effect as if alone. A lookup accepted after a ``FLUSH`` write
       has completed returns no entry that was cached before the write.
   * - A ``TABLE_BASE`` write while lookups are outstanding
     - A walk in flight may read its remaining elements at the new base. The lookups outstanding at the
       write, and the entries that their walks fill, may carry results from either table until a
       ``FLUSH`` write made after all of them have their responses completes.
   * - An APB access while the core domain is in reset
     - ``ID`` and ``STATUS`` answer normally, and ``STATUS`` bit 0 reads 1. An access to any other
       address, ``FLUSH`` included, completes with ``apb_pslverr``, and a write has no effect. An access
       to a core register whose handshake is under way when ``rst_n`` is asserted either completes
       normally, having taken effect before the reset, or completes with ``apb_pslverr`` and has no
       effect. A ``FLUSH`` write that meets the reset before every slice has flushed completes with
       ``apb_pslverr``, and its flush may or may not have taken place.
   * - The first cycle after each reset
     - As the Resets table gives. A request held valid through the core reset is accepted when
       ``pipe_req_ready`` first rises. An update held on ``upd_valid`` through it is then taken and
       acknowledged. An APB access that starts after ``presetn`` rises, while its synchronizer still
       holds the port in reset, waits with ``apb_pready`` low and completes normally after the release.
   * - A core reset alone in mid-traffic
     - A response or acknowledgment can still leave in the first seven cycles of ``clk`` after ``rst_n``
       falls. After that, no request accepted earlier gets a response, no update taken earlier is
       acknowledged, and table reads in flight are abandoned. The table memory resets with ``rst_n``.
       The APB port keeps working, ``TABLE_BASE`` and ``LAST_UPDATE`` keep their values, and the
       counters and ``WALK_PEAK`` clear.
   * - An APB reset alone in mid-traffic
     - The core keeps serving lookups and updates and keeps its configuration and counters. The access
       under way is abandoned. A core-register write whose handshake is under way may or may not take
       effect, and a ``FLUSH`` write under way may or may not flush.
   * - Both resets
     - ``TABLE_BASE`` and ``LAST_UPDATE`` take their reset values when ``rst_n`` and ``presetn`` are
       low together for at least four cycles of ``pclk``. A shorter overlap may or may not reset them.

Each reset must stay low for at least two cycles of its own clock, so that its synchronizer sees it.
