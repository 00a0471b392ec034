r2: a 1 um gap between stacked memories, and smaller clock clusters
===================================================================

Run r1 left three M4 spacing markers where the two memories of a stack abut, 141 ps of clock pin slew
on 96 pins, and 46 slew misses that no repair after global routing caught. Run r2 changed three things
and ran every stage again from synthesis (``make gds-slice``, 8 threads from the scan stage on):

- the macro placement leaves 1.0 um under each memory of a stack (``macro_stack_gap``);
- the routing stage runs ``repair_design`` on the global routes, with 15% slew and capacitance margins;
- the tree builder took only ``BUFx8`` and ``BUFx12``, in clusters of 12 sinks at most 30 um across.

The tree came out deeper and no better balanced, and global routing did not converge:

.. code-block:: text

   cts: flops reached at 290.8 ps on average at SS
   repair, before: SS setup WNS -108.6 ps, TNS -51456.4 ps, hold WNS -47.8 ps
   [INFO GRT-0019] Found 423 clock nets.
   [INFO GRT-0102] Start extra iteration 33/50

The run was stopped, and the clock cluster limits were taken out. The second attempt, with the stock
clusters (539 clock nets), ended global routing with overflow after 50 iterations, and again after the
router dropped the clock's non-default rule:

.. code-block:: text

   M2              213505         98539           46.15%             4 /  0 / 41
   M3              343781        159457           46.38%             0 /  5 / 52
   M4              289960         85188           29.38%             1 /  0 /  9
   M5              276909         55993           20.22%             0 /  1 /  1
   Total          1124155        399177           35.51%             5 /  6 / 103
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay over the memory columns (capacity zero on M2 and M4) and at the corner where the
fourth column meets the keep-out. Every horizontal route across the macro band has to pass the south
band under the columns, and the 1 um gap lowered the lower memories and so narrowed that band by 1 um.
A trial global route of the same placement with the lower memories moved back up gave 2,982 overflows
after five iterations, against 3,310 with the gap, so the gap costs routing but is not the only cause.

The gap is now 0.144 um (three M4 pitches), which still keeps a wire that leaves the upper memory's lowest
pin clear of the lower memory, and the M2 capacity cut at global routing is 45% instead of 50%. Run r3
follows with these settings.
