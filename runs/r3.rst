r3: the slice routed with a narrow stack gap
============================================

Run r3 ran every slice stage from synthesis to the views (``make gds-slice abstract-slice``) with the
settings that run r2 ended on: a gap of 0.144 um under each upper memory of a stack, 45% of M2 held back
at global routing, ``repair_design`` on the global routes with 15% margins, and the stock clock clusters.
Stages from the scan stage on used 8 threads, on a machine that also ran the top's placement.

Global routing converged after ten extra rounds with no overflow, and detailed routing ended with no
marker, so the three M4 markers of run r1 are gone:

.. code-block:: text

   Total          1141178        340092           29.80%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations after detailed routing

Repair on the global routes fixed 79 slew and 2 capacitance misses, but hold repair gave up on 732
endpoints, because the same endpoints lie on setup paths:

.. code-block:: text

   route, global routes: SS setup WNS -19.3 ps, TNS -26.6 ps, hold WNS -83.0 ps
   route, global routes: FF setup WNS 143.1 ps, TNS 0.0 ps, hold WNS -120.6 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   route, repaired: SS setup WNS -34.7 ps, TNS -570.9 ps, hold WNS 9.4 ps
   route, repaired: FF setup WNS 147.1 ps, TNS 0.0 ps, hold WNS -13.6 ps
   final, extracted: SS setup WNS -52.7 ps, TNS -2680.3 ps, hold WNS 17.4 ps
   final, extracted: FF setup WNS 157.6 ps, TNS 0.0 ps, hold WNS -11.0 ps

The worst setup paths end at the valid array's flops. They start at a register behind a clock gate,
whose branch reaches its flops at 322 ps, and end at flops whose leaf buffer takes 153 ps and reaches
them at 364 ps. Six hold buffers of the clock tree stage's repair sit on the path and cost 674 ps of
its 981 ps of data delay. Hold at FF needed them because the gated branch is early, and setup at SS cannot
afford them. The fix lies in the tree: the gated branches must be balanced with the free ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - r1
     - r3
   * - Setup WNS at SS, extracted (ps)
     - -14.1
     - -52.7
   * - Hold WNS at FF, extracted (ps)
     - -36.0
     - -11.0
   * - Router markers
     - 3
     - 0
   * - Cells, without fill
     - 23,806
     - 24,019
   * - SLVT share of cells
     - 11.0%
     - 10.8%
   * - Hold buffers, share of cell area
     - 2.93%
     - 3.07%
   * - Route stage time (s)
     - not kept
     - 1,840

The chain check and the shift simulation passed on ``final.odb`` and ``final.v`` (16 chains of 248 and
249 flops, every bit of every chain shifted). The views were written from ``final.odb`` and
``final.spef``, one corner a session, with 204 setup, 204 hold and 134 clock-to-output arcs.

Sign-off
--------

``signoff run signoff/nhr_slice.toml`` ran every check on run r3 in about nine minutes, and a second run
with ``--record`` wrote the slice's row of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN nhr_slice (not signed off): 22 passed; open: ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   fail rule/V1.S.3: 48 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' ...
   fail drop/VDD: 1.8619 % (at most 0.6), 13 mV at memory_clock_0_buffer (74.898, 55.89)
   fail drop/VSS: 1.8257 % (at most 0.6), 12.8 mV at memory_clock_4_buffer (36.018, 73.98)
   fail setup/func/SS: -0.052729 ns (at least 0), append_pointer[2]$_DFF_P_/QN to u_valid_array.entry_valid[142]$_SDFFE_PP0P_/D; 142 of 8489 endpoints miss
   fail port_skew/func/SS/core_clk: 0.085649 ns (at most 0.05) ... 4 of 871 port registers over
   fail slew/func/TT: 122.41 ps (at most 60), u_valid_array.g_bank[1].bucket_valid[142]$_SDFFE_PP0P_/CLK; 77 of 3979 pins over
   figures: ... power_mw=45.627 period_ns=1 setup_slack_ns=-0.052729 hold_slack_ns=-0.008776 ...

Gate-level simulation, routing, LVS, equivalence, crossings, coverage and mutants passed, so their pending
rows were removed. The drop check and the V1 spacing check are new misses, each with a pending row. The
worst drop lies at the memory clock buffers in the channels between the memory columns, and its cause was
not traced in this run. The V1 markers are not in the router's own check, and were not traced either.

The drop map of the functional workload (``ir/VDD.voltage.csv`` of the sign-off run), as the largest drop
in each 10 um square, shows the channels between the memory columns at up to 13 mV, while the rest of the
slice stays at 5.5 mV or less. The rails are on M1 alone, 18 nm wide, and the slice has no M2 rails, which
the top's grid has.
