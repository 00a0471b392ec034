Integration notes
=================

The resolver is delivered as one hard block, ``nhr_top``, of about 736 x 363 um in ASAP7. It contains
eight placed copies of the hard slice ``nhr_slice``. It connects to the eight router pipelines, the
forwarding-table memory, table management and the chip's APB bus. This page gives what the resolver
expects of the chip around it. The Interface page gives the behaviour at every port and register.

Table memory
------------

The walk engine reads the forwarding-table memory through the table port. The memory is across the
die, so both directions of the port are registered at the block's north edge.

.. list-table::
   :header-rows: 1

   * - Item
     - What the resolver expects
   * - Reads
     - One 64-bit element word for each cycle with ``tbl_req_valid`` high, at word address
       ``tbl_req_addr``
   * - Credits
     - At most one a cycle on ``tbl_credit``, within the limit that the Interface page gives
   * - Order
     - Read data in request order, at most one word a cycle, with no backpressure
   * - Round trip
     - 30 cycles at the pins, from the edge that raises ``tbl_req_valid`` to the edge at which the
       resolver takes ``tbl_rsp_valid``, which the walk budgets assume. Any round trip of one cycle or
       more works. A longer one lowers the walk rate that the 32 walk contexts carry in proportion.
   * - New words
     - Once a read has returned a newly written word, every read of that address issued after
       it returns it
   * - Reset
     - Resets with ``rst_n`` and grants its first credits no earlier than 32 cycles after ``rst_n``
       rises
   * - Word format
     - The element word of the Interface page

Table management
----------------

Table management changes one element in three steps.

#. It writes the new element word into the table memory and waits until a read returns it.
#. It puts the element's address in ``upd_data[31:0]`` and a sequence number in ``upd_data[63:32]``,
   and raises ``upd_valid``.
#. It holds ``upd_valid`` and ``upd_data`` until ``upd_ready`` pulses.

From the cycle after the pulse, every lookup that the pipelines send sees the new element, and
``LAST_UPDATE`` shows the sequence number. Send one update for each changed element. A ``FLUSH`` write
clears every cache but does not restart walks in flight, so it cannot stand in for updates.

Each update clears the cached entries listed in one bucket of every slice and sometimes flushes a
slice, and every cleared entry that is still in use costs a walk. The specification's budgets give the
update rate that the walk engine carries with a given hot set. At the stated workload it does not yet
carry one update every 64 cycles, which stays open there. Updates sent faster raise the miss rate and
lower the throughput, but never break the ordering above.

To move the table, hold the pipelines until every lookup has its response, write ``TABLE_BASE``, then
write ``FLUSH``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional mode
     - Test modes
   * - ``clk``
     - 1.0 GHz
     - 800 MHz in shift, 200 MHz in capture
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - Not used. The APB flops take the phase 0 clock inside the block.
   * - ``rst_n``
     - Core reset, active low, asynchronous at the pin
     - Ordinary data to the scan flops
   * - ``presetn``
     - APB reset, active low, asynchronous at the pin
     - Ordinary data to the scan flops

The block carries its own reset synchronizers, so you can drive both resets from any chip reset
source. Keep each reset low for the time that the Interface page gives. The table memory must reset
with ``rst_n``.

At power-up:

#. Start ``clk`` and ``pclk``, and hold ``rst_n`` and ``presetn`` low together, which also resets
   ``TABLE_BASE`` and ``LAST_UPDATE``.
#. Release both resets. ``STATUS`` bit 0 falls after the core domain has left reset. Poll it until it
   reads 0 before you access a core register.
#. Write ``TABLE_BASE`` before the pipelines send their first lookups.

A reset of one domain alone is allowed at any time, with the outcome that the Interface page gives.

Test mode
---------

Scan uses the pins ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``. Set
``test_mode`` and ``scan_en`` as the specification's Modes table gives, and change them only while
``clk`` is held low. In shift mode drive ``clk`` at 800 MHz. The block splits it into four phases, so
each column of slices shifts at 200 MHz, and no two columns shift on one edge. In capture mode drive
``clk`` at 200 MHz. Every shift starts on phase 0, whatever the capture did. Before the first shift after
power-up, give ``clk`` one edge with ``scan_en`` low, which loads phase 0 into the phase ring.

There are eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Each passes the top's own segment and
two chains of every slice, with lockup latches where it crosses into a later phase. The chain and phase
map gives the flops of every chain in order and the phase of each segment. Random shift patterns toggle
nearly every flop, so shift may draw more current than the functional peak. The IR report for shift
gives the figure.

Timing of scan_en and test_mode
-------------------------------

After you change ``scan_en`` or ``test_mode`` with ``clk`` held low, keep ``clk`` low for at least the time in
the table before its next rising edge. The time counts from the change at the pin to the rising edge at ``clk``.
It is the change's delay to the slowest endpoint, plus that endpoint's setup time and 30 ps of uncertainty, less
the delay of the clock from ``clk`` to the endpoint. The endpoints are the scan enables of the flops, the enables
and test enables of the clock gates, the phase ring, the slices' ``scan_en`` pins and the select of the APB clock
mux.

.. list-table::
   :header-rows: 1

   * - Level
     - Least time with ``clk`` low after a change, at SS
     - Budget
   * - ``nhr_slice``, at its own pins
     - 169.9 ps after a change of ``scan_en``, its only test pin, on the slice's final database, whose views
       equal the committed ones
     - 500 ps
   * - ``nhr_top``
     - 511.2 ps after a change of ``scan_en`` and 276.3 ps after a change of ``test_mode``, both at slice 0's
       phase gate enable in capture mode, on run top_t12's final database
     - 2 ns

Every sign-off mode holds both pins by case analysis, so sign-off does not time these paths.
``make test-pins-timing-slice`` and ``make test-pins-timing-top`` time them on each level's final database and
its extracted parasitics, in shift and capture mode without that case analysis, and give the worse of the two
modes. A check fails when a pin reaches an endpoint that no path times, or when the time is over the budget.
The budgets are the bounds that each level's flow constraints give these pins, and so the bounds that its
timing repair works to. The slice's give ``scan_en`` half the core cycle like every input, and the top's give
both pins a whole period ahead of the edge. Every endpoint counts as taken by the first edge after the change,
as in capture mode. In shift mode a slice column on a later phase takes a later pulse, so there the time is an
upper bound.
``make test-pins-timing-cases`` runs the check on the bad inputs in ``tests/cases``, a budget below the
measured time and ``scan_en`` held by case analysis again, and passes only when both are rejected.

Placement and power
-------------------

The block is rectangular. The upper row of slices is placed R0 and the lower row MX, so the slices'
keep-outs lie at the block's north and south edges, eight areas of about 59 x 45 um. They are meant for
the pipelines' statistics blocks and hold no cell or signal wire of the resolver. The top's power grid
crosses them on M7, M8 and M9, about 11 M7 straps over each, and the top's abstract bars every layer
over the whole block, keep-outs included. A statistics block therefore cannot be placed there with the
delivered views, which stays open.

The resolver routes signals up to M7. M8 and M9 carry its power and must be fed from bumps on a 50 um
pitch over the block. Chip signals route around the block. The IR reports assume the bumps that the
power-grid stage writes as the top's power sources, on a square 50 um grid with VDD and VSS in a
checkerboard, 105 over the block.

Timing at the boundary
----------------------

Every pipeline, update and table port is registered at the block's pins. The block is timed with these
delays outside it, which leave the rest of each cycle to the chip's side.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``pipe_*``
     - 400 ps
     - 400 ps
   * - ``upd_*``
     - 500 ps
     - 500 ps
   * - ``tbl_*``
     - 550 ps
     - 550 ps
   * - ``apb_*``
     - 4.5 ns
     - 4.5 ns

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. Timing is signed off at SS
(0.63 V, 100 C) with 5% OCV, setup uncertainty 30 ps and hold uncertainty 8 ps, and hold also at FF.
``pclk`` and ``clk`` are asynchronous, so the chip must not time paths between them.

Pin order
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Layers
   * - West
     - Pipeline ports 0 to 3, north to south, within the spine's height
     - M4 and M6
   * - East
     - Pipeline ports 4 to 7, north to south, within the spine's height
     - M4 and M6
   * - North
     - ``tbl_*`` then ``upd_*``, west to east, within the gap between slice columns 1 and 2
     - M3 and M5
   * - South
     - ``scan_in[7:0]``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``pclk``, ``presetn``,
       ``apb_*`` and ``scan_out[7:0]``, west to east, within the same gap
     - M3 and M5

Within a pipeline port the pins run ``pipe_req_valid``, ``pipe_req_ready``, ``pipe_req_head``,
``pipe_req_tag``, ``pipe_rsp_valid``, ``pipe_rsp_ready``, ``pipe_rsp_tag``, ``pipe_rsp_status`` and
``pipe_rsp_result``. The pin order view gives the exact position and layer of every pin, as placed.

Reset checks
------------

Every flop of the block resets synchronously, because the kit's scan flops have no asynchronous reset.
``make check-reset-values-slice`` and ``make check-reset-values-top`` compare the reset value of every
flop of a scan-inserted netlist with its RTL register. ``make reset-xsim`` shows in four-state
simulation that no control signal is unknown after a reset. The ``-cases`` targets run each check on the
bad inputs in ``tests/cases`` and pass only when every one is rejected.

Reset values of the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check follows the reset checker of "Low-Power Verification at Gate Level for Zen Microprocessor
Core" (section "Reset checker methodology"). The RTL and the netlist go through the same sequence:
``rst_n`` and ``presetn`` low for 24 cycles, ``scan_en`` and ``test_mode`` low, and the clocks running.
The flops are compared at its end, while the resets are still low.

Yosys simulates the elaborated RTL in three-valued logic, with every flop and every data input unknown.
A register bit that ends at 0 or 1 has a reset value. Verilator runs the netlist three times, with the
flop models starting all 0, all 1 and random, and random data on the other inputs. The stored bit of an
SDFH flop is the inverse of QN, and it must equal its RTL bit in all three runs.

Each flop is matched to the RTL signal that it is named after. Synthesis recodes state registers to
one-hot and widens some register arrays before it maps them to flops, and the check reads both from the
synthesis log. Every mapping is direct, because synthesis maps each register bit to a DFFHQN flop with
the inverter after QN. An inverter that later work puts before D or after QN therefore shows as a
mismatch, even where the function at the ports is unchanged. The check fails on a mismatch and on a
flop that matches no RTL signal. A flop whose RTL register has no reset value is counted but never
compared.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Flops
     - Compared
     - No reset
     - Not mapped
     - Mismatches
   * - ``nhr_slice``, routed (run r5)
     - 3,979
     - 1,849
     - 2,130
     - 0
     - 0
   * - ``nhr_top``, scan-inserted (run top_c1)
     - 22,603
     - 1,461
     - 21,142
     - 0
     - 0

The slice netlist lacks two RTL reset bits, bit 0 of each back-pointer bank's pending mask, which is
always 0. The top's netlist lacks 18, 13 of them in the core reset tree, whose registers synthesis
merges into one flop. The top's run checks its ``4_scan.v`` with the routed slice's netlist.

.. list-table::
   :header-rows: 1

   * - Bad case
     - Edit of the slice netlist
     - Result
   * - ``reset_inverter_before_d``
     - An inverter before D of the ``lkp_ready`` flop
     - 1 mismatch
   * - ``reset_inverted_flop``
     - Inverters before D and after QN of that flop
     - 1 mismatch
   * - ``reset_value_held``
     - That flop loads its own stored bit
     - 1 mismatch
   * - ``reset_flop_renamed``
     - That flop renamed
     - 1 flop not mapped

Control outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Icarus Verilog simulates the RTL of ``nhr_top`` with the SRAM models. Every flop starts unknown and
every data input stays unknown. Both resets are held low for 64 cycles and released, the table memory
grants its 32 credits, and ``STATUS`` is read until bit 0 falls. A core reset alone and an APB reset
alone follow, each with 200 idle cycles after it. From the end of the power-up reset, at every cycle of
``clk``, ``pipe_req_ready``, ``pipe_rsp_valid``, ``tbl_req_valid``, ``upd_ready``, ``apb_pready`` and
``apb_pslverr`` must be 0 or 1. So must ``lkp_valid``, ``lkp_ready``, ``rsp_valid``, ``rsp_ready``,
``walk_valid``, ``walk_ready``, ``cmd_valid``, ``cmd_credit``, ``cmd_done`` and ``cmd_flushed`` of
every slice. The routed slice netlist runs the same way with the kit's cell models, through a reset, 200
idle cycles and a second reset.

Note that Icarus takes the else branch of an ``if`` whose condition is unknown, so an unknown that
reaches an output only through such a branch can be missed. The reset-value check covers those flops in
the netlist.

.. list-table::
   :header-rows: 1

   * - Simulation
     - Checks
     - Cycles
     - Unknown
   * - ``nhr_top`` RTL
     - 76,196
     - 887
     - 0
   * - ``nhr_slice`` routed netlist (run r3)
     - 4,310
     - 432
     - 0

Two bad cases are rejected. With the reset of the miss queue's used count removed
(``xsim_miss_count_unreset``), ``lkp_ready`` of every slice is unknown from cycle 21. With
``reset_value_held`` on the slice netlist, ``lkp_ready`` is unknown from cycle 1.

Hand-off views
--------------

The flow builds these views of both levels from a clean checkout, each from the level's final database. The
table gives the make target that writes each view and the files it writes. The run that delivers the top's views
is the one that the table of targets in the Status section of *Brindisi-NHR next-hop resolver* names for the top.
Only the chain and phase map is kept in the repository, as ``doc/scan_map.txt``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Slice
     - Top
   * - GDS
     - Layout. The kit has no layout for the SRAM macros, so they appear as abstracts. The top's holds the
       slice's layout.
     - ``make gds-slice``, ``build/nhr_slice/final.gds``
     - ``make gds-top``, ``build/nhr_top/final.gds``
   * - LEF
     - Abstract with the pins, the power pins and obstructions over every layer that the level draws on
     - ``make abstract-slice``, ``build/nhr_slice/nhr_slice.lef``
     - ``make views-top``, ``build/nhr_top/nhr_top.lef``
   * - Liberty
     - Timing model in functional mode at SS, TT and FF, each written in a session of its own
     - ``make abstract-slice``, ``build/nhr_slice/nhr_slice_slow.lib``, ``nhr_slice_typical.lib`` and
       ``nhr_slice_fast.lib``
     - ``make views-top``, ``build/nhr_top/nhr_top_slow.lib``, ``nhr_top_typical.lib`` and
       ``nhr_top_fast.lib``
   * - Netlist
     - Verilog gate netlist after routing and fill, with scan inserted
     - ``make final-slice``, ``build/nhr_slice/final.v``
     - ``make final-top``, ``build/nhr_top/final.v``
   * - SPEF
     - Parasitics extracted from the final layout, one file that every corner reads
     - ``make final-slice``, ``build/nhr_slice/final.spef``
     - ``make final-top``, ``build/nhr_top/final.spef``
   * - SDC
     - One a mode: ``func``, ``shift`` and ``capture``
     - Committed in ``constraints/nhr_slice``
     - Committed in ``constraints/nhr_top``
   * - Pin order
     - Position and layer of every pin
     - ``make floorplan-slice``, ``build/nhr_slice/pin_order.txt``
     - ``make floorplan-top``, ``build/nhr_top/pin_order.txt``
   * - Chain and phase map
     - Every chain's flops in order. The top's also gives the phase of each segment and the lockup latches.
     - ``make scan-slice``, ``build/nhr_slice/scan_chains.txt``
     - ``make views-top``, ``build/nhr_top/scan_map.txt``, which ``make scan-map-top`` copies to
       ``doc/scan_map.txt``
   * - IR reports
     - Static IR drop in the functional and shift workloads
     - ``make signoff``, ``build/signoff/nhr_slice`` and ``build/signoff/nhr_slice_shift``
     - ``make signoff``, ``build/signoff/nhr_top`` and ``build/signoff/nhr_top_shift``
   * - Hold reports
     - Hold in every mode at SS and FF, and the hold-buffer area
     - ``make signoff``, ``build/signoff/nhr_slice``, and ``make check-targets``
     - ``make signoff``, ``build/signoff/nhr_top``, and ``make check-targets``

The SRAM macros' Liberty is typical only. Every timing figure through them is an estimate, and so is
every view that rests on it. The LEF and Liberty views of both levels are written from the final database
and its extracted parasitics, from an SDC without a driving cell on the clock port, and the top's Liberty
views read the committed slice views of the same corner. ``make views-top`` checks the top's abstract against
its database, every pin with its layer, shapes and edge, and the core barred on every layer that the flow draws
on. It writes the top's chain and phase map only once the chain check has traced every chain of the final
database in the map's order, parities and phases. The top's sign-off run holds ``doc/scan_map.txt`` equal to
that map.
