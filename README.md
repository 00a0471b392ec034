# Brindisi-NHR next-hop resolver

Brindisi-NHR is the next-hop and encapsulation resolver of a router ASIC. It turns a chain-head ID from
each of eight router pipelines into a flattened forwarding result (egress port, adjacency,
encapsulation and label-stack indices, ECMP member), one lookup a cycle a pipeline at 1.0 GHz. Each
lookup is answered from a 4-way cache of 1,024 flattened entries in its home slice. A miss is resolved
by a walk engine that follows the chain through the forwarding-table memory, and an update from table
management invalidates every entry flattened through the changed element before it is acknowledged.

The design is built in ASAP7 as two levels. `nhr_slice` (cache, miss queue, back-pointer store, seven
SRAM macros) is hardened once and placed eight times under `nhr_top` (crossbars, walk engine, update
distributor, command bus, APB registers, clock and reset control). The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Routed top, run top_t14](doc/images/nhr_top_route.png)

The picture shows the routed and filled top of run top_t14 before its ECO: eight slices in two rows of four, the lower
row mirrored so that every slice's south edge and pins face the spine, and the top's own logic in the
spine. Its placement is in [doc/images/nhr_top_place.png](doc/images/nhr_top_place.png), the spine's
routing use at placement in [doc/images/nhr_top_spine_congestion.png](doc/images/nhr_top_spine_congestion.png),
and the routed slice of run r6, as run top_t8 rebuilt it, in [doc/images/nhr_slice_route.png](doc/images/nhr_slice_route.png).

## Status

The slice is signed off and the top is not. The RTL was frozen at commit c8abc02 and changed since at
commits d8c0375, 6880bdb and d749038 for hits behind miss responses ([runs/freeze.rst](runs/freeze.rst)),
at commit 03a26c4 for hits behind hits that were delayed at their own slice
([runs/top_bench9.rst](runs/top_bench9.rst)), and at commit d081e21 for on-time hits held behind delayed
hits at the landing slots ([runs/top_bench10.rst](runs/top_bench10.rst)).

The slice of run r6 is signed off. It has been through scan, clock tree, routing, a timing ECO and GDS
([runs/r6.rst](runs/r6.rst)). Run top_t11 rebuilt it on a new machine to the figure, and its full sign-off
run there ends in SIGNOFF PASS ([runs/top_t11.rst](runs/top_t11.rst)). Its chains, flush simulation, hold
buffers and reset values pass the project's checks. Its utilization after the ECO is 56.4% against 53%,
which stays open. Its shift workload is random data shifted through its own chains, 7,315 times, which
gives 9.68 mW and 0.075% of IR drop.

The top's RTL keeps miss responses in a holder of their own at each port and repays every output cycle
that a port owes its hits ([runs/top_bench8.rst](runs/top_bench8.rst)). Hits behind clustered miss responses
took 13 and 14 cycles before and take 10 now, and the functional peak stays near 4.8 G/s. The holders add
about 18,500 cells. The power-grid stage sets the bumps on a square 50 um grid, the two rails in a
checkerboard, so that no two stand closer than 50 um.

A hit that met nothing on its way lands at its port through an on-time slot of its own, beside the two
ranked slots, and leaves ahead of the hits that were delayed. The cycles that a port owes therefore delay
only responses that were already late ([runs/top_bench9.rst](runs/top_bench9.rst),
[runs/top_bench10.rst](runs/top_bench10.rst)). In all 363 streams of the bench in which fills delay other
slices' hits, the quiet slices' hits take 10 cycles, where 61 of them took 13 or 14 before the on-time
slot. With it, hashed random traffic rose from 6.54 to 6.72 G/s. The functional peak of the bench's run
fell from 4.81 to 4.13 G/s, since that run met six slice flushes where it had met two, while its mean over
60 seeds rose from 5.56 to 5.83 G/s, and with the updates left out it rose in each of 30 seeds. The due
lines and on-time queues add 13,512 cells after synthesis.

Run top_t14 lays out the present RTL from synthesis ([runs/top_t14.rst](runs/top_t14.rst)). Global routing
ended with no overflow and detailed routing with no marker. The routed database was finished before the ECO,
with fill, extraction and GDS, in a folder of its own. By the flow's own estimate it misses by -216.3 ps of
setup (TNS -79,155.9 ps) and -70.9 ps of hold at SS and -41.8 ps of hold at FF in func mode, where run
top_t13 read -132.9 ps of setup after routing. The on-time slot's ranking lengthens the path into each
column's head clock gate, whose enable was the worst endpoint after the route repair. On that database
sign-off's lock, structure, equiv, rtl, crossings, placement, macros, gatesim and lvs checks pass, and
size is open at 107,559 cells without buffers and ties. A power and IR drop run on it was stopped to keep
memory for LVS and the ECO. The ECO's functional repair ended at -117.7 ps of setup at SS by its own
estimate, and its test-mode hold repair was running at landing, so this run has no ECO routing, final
database after the ECO, views, chain map, power or IR drop figure, and no full sign-off. The top's grid, routing, antenna, drc, timing and record checks
were not run on it.

Run top_t13 laid out the RTL of commit 03a26c4 ([runs/top_t13.rst](runs/top_t13.rst)). Its ECO's routing
stopped on two pins without an access point, so it has no final database, and it was not carried on,
since run top_t14 lays out the present RTL.

Run top_t12 laid out the design before commit 03a26c4 through detailed routing, its timing ECO, fill, extraction and GDS
([runs/top_t12.rst](runs/top_t12.rst)). Detailed routing and the ECO's routing ended with no marker. The
top's LEF, Liberty views and chain map were built from its final database, and `scan_en` and `test_mode`
need clk low for 511.2 ps after a change at the top. Sign-off's checks ran in groups, since a full run takes
more than five hours. Lock, structure, design, equiv, rtl, crossings, placement, macros, gatesim, rebuilt,
parasitics, corners and power pass, and the shift workload's power and IR drop pass (112.7 mW, 0.60%). Size,
slack, electrical and ir are open under their pending rows. The worst setup miss, -171.1 ps at SS in func
mode, is a scan link from `scan_in[4]` through four hold buffers that the test modes' hold repair added,
judging setup room in the test modes only. The functional IR drop is 2.63% on VDD and 2.75% on VSS at the
slices' own nodes against 1.8%, with 105 bumps where the earlier design had 189. LVS passes. Clocks, sdc,
constrained, exceptions and drc had not ended at landing. Bench, coverage and mutants pass on this RTL in CI.
Grid, routing, antenna, levels, goals, faults and record were not run on this database, and no full run was
made, so the top has no verdict.

The top's layout rows of the table below are run top_t12's, on the RTL before commit 03a26c4, where
they do not name run top_t14.

These are open beyond the table. The top's grid crosses the slices' keep-outs on M7 to M9, and its
abstract bars them. The test modes' hold repair at the tree stage and in the ECO does not judge func mode's
setup, which the next layout run needs.

Sign-off's `equiv` and `rtl` checks hold the slices' scan inputs at 0, as they do `scan_en`, since the top's
chain stitching rewires those pins and only a slice's scan enable reads them. With that both checks pass on
run top_t12.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Peak throughput | 8 G/s (7.99 locked) | 8.00 G/s | top_bench10 |
| Hit latency | 12 cycles at most | 10 cycles, also behind clustered miss responses and beside hits delayed at other slices | top_bench10 |
| Functional peak (3% misses) | 7.2 G/s (project goal) | 4.13 G/s at 5.99% misses, open | top_bench10 |
| Hashed random traffic | 6.5 G/s (project goal) | 6.72 G/s | top_bench10 |
| Coverage, lines and branches | 90% | top 98.1% and 97.0% (top_bench10), slice 99.7% and 99.3% (top_bench8) | top_bench10 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 29 and 20 (top_bench10), slice 28 and 19 (top_bench8) | top_bench10 |
| Slice cells | about 24,000 | 23,058 after synthesis | r6 |
| Top cells | about 18,000 (36,000 ceiling) | 116,828 after synthesis, open | top_t14 |
| Slice utilization over the L | 53% | 56.4% routed, open | r6 |
| Slice setup and hold, every mode, SS and FF, sign-off | no negative slack | +26.2 ps setup, +10.0 ps hold | r6 |
| Slice slew, sign-off | 0.32 ns | 0.3151 ns worst | r6 |
| Slice clock pin slew and port skew, sign-off | 60 ps at TT, 50 ps | pass | r6 |
| Slice router markers, DRC and LVS | none | 0 markers, DRC and LVS pass | r6 |
| Slice IR drop at the workload's power | 0.6% a rail (locked share) | 0.25% on VDD, 0.31% on VSS | r6 |
| Slice shift power and IR drop, random data | 0.6% a rail (locked share) | 9.68 mW, 0.075% | top_t11 |
| Least time clk stays low after a change of scan_en or test_mode | 500 ps slice, 2 ns top (flow bounds) | slice 169.9 ps, top 511.2 ps | top_t11, top_t12 |
| Slice chains | 16, lengths within 2% | 16 of 248 or 249 flops, 0.40% apart | r6 |
| Slice hold buffers | under 8% of cell area | 2.31% | r6 |
| SLVT share | at most 35% of cells | slice 11.0%, top 12.9% | r6, top_t12 |
| Top channels | at most 12 um | 11.3 to 11.7 um | top_t12 |
| Top setup and hold, sign-off | no negative slack | func -171.1 ps setup at SS (a scan link), -43.0 ps at scan_out[4], -1.0 ps hold at FF, capture -1.8 ps hold at FF, open | top_t12 |
| Top slew, sign-off | 0.32 ns | 0.399 ns worst, 15 pins over at SS, open | top_t12 |
| Top chains | 8, lengths within 2%, lockup latches at phase crossings | 8 of 7,314 or 7,315 flops, 24 latches, matched to the final database | top_t12 |
| Top clock lines | balanced in func mode | 84.9 ps apart at SS, 47.8 ps at FF | top_t12 |
| Top hold buffers | under 8% of cell area | 3.80% in 8,367 buffers | top_t12 |
| Top global-route overflow | none | 0 after the tree | top_t14 |
| Top IR drop at the workload's power, from the bumps | 1.8% a rail (locked share) | 2.63% on VDD, 2.75% on VSS at 409.2 mW with 105 bumps, open; the activity is the workload's, run at its measured rate | top_t12 |
| Top router markers, DRC and LVS | none | 0 markers after detailed routing, LVS passes on the routed database before the ECO; DRC and sign-off's routing check were not run | top_t14 |
| Top shift power and IR drop, random data | 1.8% a rail | 112.7 mW, 0.60% | top_t12 |
| Top flat timing, every mode | no negative slack | func -221.6 ps setup and -29.5 ps hold at SS, -15.0 ps hold at FF, shift -4.4 ps hold, capture -29.5 ps hold, open | top_t12 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS | r6, again in top_t11 |
| IR drop of both levels at 1.25 times power | 3% | functional peak (0.312% + 2.753%) x 1.25 = 3.83%, open; shift (0.075% + 0.596%) x 1.25 = 0.84% | r6, top_t12 |
| Top clock arrivals at port registers, clock slew | 50 ps from the mean, 60 ps at TT | not ended on run top_t12; on the earlier design 60.1 ps, 55 of 1,347 registers over at SS, and 161.3 ps at 14 pins at TT, open | top_t10, earlier design |
| Top sign-off | SIGNOFF PASS | not signed off; checks in groups, 14 pass, size, slack, electrical and ir open, the rest not run or not ended, no full run | top_t12 |

Figures at the macros rest on their typical-only Liberty and are estimates. Run records are in
[runs/](runs/README.rst).

## Tools

You need the tools installed on the build machine: `signoff` (the project's sign-off command; only its
SIGNOFF PASS counts as signed off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, KLayout,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest, and rumur for the
protocol models (`make model` installs it with apt).

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as CI runs them (about 16 minutes) |
| `make bench` | `signoff` design and bench checks at both levels |
| `make mutants` | `signoff` mutant checks at both levels |
| `make place-slice` | the slice from synthesis to detailed placement |
| `make route-slice` | the slice through scan, clock tree and routing |
| `make eco-slice` | the timing ECO on the routed slice |
| `make gds-slice` | the slice's GDS, after the ECO, fill and extraction |
| `make abstract-slice` | the slice's LEF and one Liberty view a corner, for the top |
| `make slice-views` | copies the slice's views and chain map to `views/nhr_slice`, which the top reads and which you commit |
| `make place-top` | the top from synthesis to placement |
| `make scan-top` | the top's scan chains through the slices, with lockup latches |
| `make cts-top` | the top's clock tree, its chain segments ordered by clock leaf net, its functional repair at both corners, and hold repair in shift and capture mode one corner a session |
| `make global-route-top` | the top's global routing, with repairs on its parasitics and antenna repair |
| `make route-top` | the top's detailed routing, started from the global routing's database |
| `make eco-top` | the timing ECO on the routed top, in func mode at both corners and in shift and capture mode one corner a session, then routing of the nets it changed |
| `make gds-top` | the top through clock tree, routing, the timing ECO, fill, extraction and GDS, on the committed slice views, with the slice's own GDS built for its stream |
| `make bumps-top` | the top's bumps as sign-off's power sources, committed as `signoff/nhr_top.bumps.toml` |
| `make views-top` | the top's LEF, one Liberty view a corner and the chain and phase map, from its final database |
| `make scan-map-top` | copies the built chain and phase map to `doc/scan_map.txt`, which you commit |
| `make test-pins-timing` | the least time that clk must stay low after a change of `scan_en` or `test_mode`, on both final databases |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on every configuration and every project check (hours, outside CI) |
| `make flat-timing` | flat timing of the top with each slice copy's netlist and SPEF |
| `make check-targets` | SLVT share, hold buffers, slice utilization and top channels on both final databases |
| `make check-reset-values` | reset values of the scan-inserted netlists against the RTL |
| `make reset-xsim` | four-state simulation of the top's RTL and the slice netlist through reset |
| `make early` | `signoff --early` on both levels |
| `make model` | the two Murphi models (outside CI) |
| `make images` | the layout pictures in `doc/images` |

## Test

CI runs `.ci/run`, which installs pytest and runs `make ci`. That target checks the lock, runs the
reference model's self-test, runs `signoff run --only lock,design,bench,coverage` and `--only mutants` at both
levels, takes the slice through global placement, runs `signoff run --early` on the placed slice and on
the top's synthesized netlist, and holds the placed slice to its floorplan targets with
`scripts/check_floorplan.py`, which must also reject each bad case in `tests/cases/`. It also sees the bump
pitch check reject bumps 34.2 um apart. Its last line reads `N passed, N failed`.

The project's own checks of the layouts and netlists run outside CI, under `make signoff` or one by one:
chains and their flush simulation at both levels, hold-buffer area, the targets that `signoff` does not
measure, IR drop at 1.25 times power, flat timing, reset values, the four-state reset simulation, the top's
abstract and the timing of `scan_en` and `test_mode`. Each has bad cases in `tests/cases/` that its `-cases`
target must see rejected.

Known weaknesses of the tests: four mutants survive. At the top, a stuck bit of a slice's fill-control state
in the term that starts an invalidation load raises it only in a state that no credit-limited command sequence
reaches, which a bounded proof of the fill controller alone showed in a scratch run that is not kept
(runs/top_bench8.rst). In the slice, a stuck data memory enable and two stuck terms of the fill control's
invalidation were traced through the RTL and found equivalent by reasoning, not by proof (runs/mut1.rst). One
of them rests on the project's memory model keeping its output while disabled. The shift benches check every chain's pattern only where
the chains are stitched, in the netlists, and the slice's shift bench holds the slice's functional inputs
still.
The four-state simulation can miss an unknown that reaches an output only through an `if` whose condition is
unknown, because Icarus then takes the else branch.
