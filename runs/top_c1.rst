top_c1: the top's scan chains, clock tree and repair
====================================================

Run top_c1 took the placed top of run top_p3 through the scan stage and the clock tree stage
(``make scan-top cts-top``, 8 threads), on run r3's slice views at SS and FF.

Scan
----

``flow/top/scan.py`` swapped 22,599 top flops for scan flops, left the four phase ring flops out, and
stitched eight chains through the top's segments and the slices' chains, with three lockup latches in
each. The chain check passed on ``4_scan.odb``:

.. code-block:: text

   PASS balance: lengths 6803 to 6804 flops, 0.01% apart; 2% allowed
   PASS lockup: 24 phase crossings, each into the next later phase through one high-transparent latch on the receiving line
   PASS synchronizers: 6 synchronizer first stages, none ends a chain or a top segment
   check_top_chains: 54431 flops on 8 chains match build/nhr_top/4_scan.odb

The first scan enable, hung on the ``scan_en`` port's net, reached the flops at 1,048 ps through the
repair's buffer string. The stage now builds its own tree from a root buffer at the pin, through 8
branches, 120 twigs and 1,200 leaves. The flow reads the test pins a period ahead of the edge from the
clock tree stage on (``constraints/nhr_top/layout.sdc``), because the tester changes them only while
``clk`` is held low.

A flush simulation of the scan stage's netlist (``make scan-shift-sim-top``, on a copy of the same
placement) shifted every bit of all eight chains after a one-pulse and after a two-pulse capture. Its
Verilator build took 586 s and the run 136 s. A chain cut and a lockup latch replaced by a buffer were
each rejected.

Clock tree
----------

The tree runs from ``clk`` to the nine gated lines, then balances each line by adding ``BUFx4`` delay
to it, against the slice's own insertion from its view (181 to 387 ps at SS). The lines end within
17.6 ps of each other at SS:

.. code-block:: text

   repair: SS u_slice0/clk reached at 737.2 ps, its registers at 1124.1 ps
   repair: SS top registers reached at 1139.2 ps on average, 310.6 to 1204.2 ps over 22546 registers
   repair: SS the nine lines end 17.6 ps apart
   repair: FF u_slice0/clk reached at 452.9 ps, its registers at 739.8 ps
   repair: FF top registers reached at 683.6 ps on average, 197.5 to 742.3 ps over 22546 registers
   repair: FF the nine lines end 58.0 ps apart

The first attempt of the repair stage stopped at its own check that the port budgets count from a
register near the mean arrival. The functional SDC chose its reference before the flow SDC freed the test
pins, and with ``test_mode`` held low the kit's clock gates pass no edge in OpenSTA, so only the four
ring flops had a clock. The layout SDC now reads the functional constraints without their case analysis.

Repair
------

.. code-block:: text

   repair, before: SS setup WNS -768.0 ps, TNS -45102.4 ps, hold WNS -228.5 ps
   repair, before: FF setup WNS -255.6 ps, TNS -255.6 ps, hold WNS -132.8 ps
   [INFO RSZ-0032] Inserted 17577 hold buffers.
   repair, after: SS setup WNS -748.1 ps, TNS -15073.2 ps, hold WNS -103.6 ps
   repair, after: FF setup WNS -247.0 ps, TNS -247.0 ps, hold WNS -81.7 ps

The tree is not usable for timing. The lowest arrival in the listing above, 310.6 ps, is the phase ring,
which the stage clocks with the gates on purpose. The other top registers span 1,023 to 1,204 ps at SS
(1,068 to 1,180 ps from the 5th to the 95th percentile) and 610 to 742 ps at FF, because the tree builder
balances the 536 functional clock gates' branches coarsely. The lines are balanced at SS alone. The
slices' insertion shrinks less from SS to FF than the top's tree does, so at FF the slices' registers are
clocked 50 to 60 ps after the top's, hold from the top into the slices fails there, and repair put in
17,577 hold buffers. The insertion delay of more than a period also costs the derate on each uncommon
branch. The reset inputs' budgets count from the mean-arrival register at about 1.1 ns, and their
synchronizers' first stages are clocked far earlier, so those paths fail by about 540 ps. The resets
now count from the ideal clock edge in every mode's SDC, since their bound ignores clock latency. On this
database the synchronizers' first stages then meet the 1,000 ps bound with 938 ps to spare, where the
earlier budget failed them by 487 ps.

The tree needs building again: the nine lines balanced at both corners with the slices' insertion from
their views, the line measurement leaving out the phase ring, and the top's gated branches balanced against
each other, for example by building each gate's subtree first and then balancing the gates as sinks. This
was not done in this session.
