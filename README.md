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

![Routed top, run top_t10](doc/images/nhr_top_route.png)

The picture shows the routed and filled top of run top_t10 before its ECO: eight slices in two rows of four, the lower
row mirrored so that every slice's south edge and pins face the spine, and the top's own logic in the
spine. Its placement is in [doc/images/nhr_top_place.png](doc/images/nhr_top_place.png), the spine's
routing use at placement in [doc/images/nhr_top_spine_congestion.png](doc/images/nhr_top_spine_congestion.png),
and the routed slice of run r6, as run top_t8 rebuilt it, in [doc/images/nhr_slice_route.png](doc/images/nhr_slice_route.png).

## Status

The slice is signed off and the top is not. The RTL is frozen at commit c8abc02 ([runs/freeze.rst](runs/freeze.rst)).

The slice of run r6 is signed off. It has been through scan, clock tree, routing, a timing ECO and GDS,
and its full sign-off run ends in SIGNOFF PASS, with the shift workload's power and IR drop passing too
([runs/r6.rst](runs/r6.rst)). Its chains, flush simulation, hold buffers and reset values pass the
project's checks. Its utilization after the ECO is 56.4% against 53%, which stays open.

The top of run top_t3 is built on run r6's slice views and is routed, filled, extracted and streamed
([runs/top_t3.rst](runs/top_t3.rst)). Global routing ended with no overflow and detailed routing with no
violations. The flow's extracted timing is -80.0 ps of setup at SS and -61.1 ps of hold at FF. A full
`signoff run` on it was started with every check. The checks that had ended when this was written are in
its record, and the top is not signed off. Lock, design, bench, coverage, mutants, gatesim, structure,
equiv, rtl, lvs, drc, crossings, parasitics, corners and power pass there. Size, slack and electrical are
open. The shift workload's power (14.1 mW) and IR drop (0.34%) pass. The top
holds 85,126 cells after synthesis against 18,000 planned, so the spine is 95.85 um wide (design review
row S6).

A timing ECO on the routed top (`make eco-top`, [runs/top_t4.rst](runs/top_t4.rst)) now stands in the
flow between routing and fill. On top_t3's database its repairs met the shift mode's hold, which no earlier
stage timed, and took setup at SS from -80.0 to -75.1 ps. Its detailed routing stopped three times on pins
left without access and has not yet ended, so no figure in the table comes from it. The figures of top_t3
came from the flow before the ECO stage, at commit 88b2bc1.

Run top_t5 rebuilt both levels from committed files on a new machine ([runs/top_t5.rst](runs/top_t5.rst)).
The slice came out as in run r6, figure for figure. The top's tree stage now also repairs hold in shift and
capture mode, where top_t3's sign-off hold misses were, one mode and corner a session. Its first capture
sessions timed no path at all, because the kit's clock gate passes no rising edge in OpenSTA when its enable is
held at 1. The test-mode sessions now read the gate as sign-off does and fail when a mode times nothing. The top
of top_t5 was stopped in detailed routing, so no figure in the table comes from it.

Run top_t6 routed top_t5's tree database, which the committed flow makes, with no overflow and no router
marker after six rounds ([runs/top_t6.rst](runs/top_t6.rst)). The slice's full sign-off run, repeated on
this machine, ends in SIGNOFF PASS. The ECO's repairs ran on the routed top, and their routing, which takes up
every wire, did not fit in the session. The route stage's database was filled and streamed by hand, and
sign-off's checks ran on it in groups. Hold in shift and capture mode now misses only on the functional
paths that func mode misses, by up to 58.4 ps at FF, where top_t3 missed by 103.7 ps at APB registers. Most of the top's hold buffers pad scan links between flops on
different leaf nets of the clock tree, which points at ordering the chains after the tree is built. The top
figures in the table name top_t6 where that database gave them.

Run top_t7 rebuilt both levels on a new machine, the slice again as run r6's to the figure
([runs/top_t7.rst](runs/top_t7.rst)). The tree stage now orders each top chain segment by clock leaf net once the
tree is built, which cut the scan links between flops on different leaf nets from 18,178 to 2,807. The functional
repair of that stage then inserted 3,687 hold buffers, where top_t3's inserted 14,525, for the same worst slack.
The session ended in the stage's test-mode hold sessions, so no figure in the table comes from top_t7. The route stage is now split at global
routing, and the ECO's routing takes up only the nets that the ECO changed, which has not yet run on the top.

Run top_t8 rebuilt both levels on a new machine ([runs/top_t8.rst](runs/top_t8.rst)). The slice came out as
run r6's again, and its full sign-off run ends in SIGNOFF PASS on this machine. The tree stage now gives the
clock gates' test enables a tie cell beside them again after the tree builder has moved the gates, which it had
left up to 286 um away. The top was routed with no overflow and no router marker, and its hold buffers fell to
2.75% of the cell area on the global routing's database, where top_t6 had 9.30%. The test-mode hold sessions of
the tree stage and the ECO pad the paths from the table and update ports, which costs functional setup at SS
(-111.2 ps after the functional repair, -190.9 ps after the test modes, placement parasitics). The ECO's routing
of its changed nets stopped once on a pin without access and ended clean on its second try. On the final
database the flow reads -250.2 ps of setup at SS with hold met at both corners, and the project's target, chain
and reset-value checks pass. Sign-off's crossings check fails on a scan link from an APB register into a slice,
which the scan stages no longer make, and the full sign-off run had not ended when the run was recorded.

Run top_t9 routed the top again on top_t8's slice and tree stage, with every top scan segment ending on a
core-clock flop ([runs/top_t9.rst](runs/top_t9.rst)). Global routing ended with no overflow, detailed routing
with no marker, and the ECO's routing with no marker on its fourth try. The final database reads -262.4 ps of
setup at SS and meets hold at both corners, and the project's target, chain, reset-value and shift checks pass.
Flat timing passes in shift mode for the first time. Its full sign-off run had passed 12 checks, with size open and
crossings failing only on its now empty pending row, when the machine was shut down and the build folder lost. A
trial of the tree stage found that buffering the input ports' registers with LVT cells before the hold repair
takes functional setup after the test modes from -190.9 to -111.2 ps (placement parasitics), and the flow now does
so.

Run top_t10 rebuilt both levels from committed files on a new machine, whose build folder was empty
([runs/top_t10.rst](runs/top_t10.rst)). The slice came out as run r6's again, and its full sign-off run and its
shift workload's run pass on this machine, as do its chain, flush, hold-buffer and reset checks. The top's tree
stage, with the input ports' registers mended by LVT buffers first, read -110.0 ps of setup at SS after its
functional repair, as top_t9's trial did, and global routing ended with no overflow at -140.0 ps of setup at SS
and -26.7 ps of hold at FF after its repairs. The build folder survived into a second session, in which
detailed routing ended with no marker after six rounds, and the routed top read -75.0 ps of setup at SS and
-42.5 ps of hold at FF. The ECO's repairs ran, and its routing was killed for want of memory while a sign-off
run ran beside it, so top_t10 has no database after the ECO. The routed database before the ECO was finished
in a folder of its own (`TOP_FINAL_SOURCE`), and two full sign-off runs judged it, neither of which had
ended when its session did, so the top has no verdict. In the second, 20 checks pass, size, slack, ir and
electrical are open, and clocks and sdc, judged on the top for the first time, fail. Clocks misses on the
spread of the port registers' clock arrivals and on 14 clock pins' slew at TT, which stand in a new pending row.
Sdc missed only because the configuration gave the top's scan ports no functional budget, which it now does,
and that check has not been run again. IR drop at the functional peak is open as in top_t3, and the shift
workload's power (14.24 mW) and IR drop (0.34%) pass. Its project checks pass but for flat timing, which misses
in every mode, and the IR target at 1.25 times power, which misses at the functional peak (3.39% against 3%). The top is
now built on committed copies of the slice's views in `views/nhr_slice`, so that both levels can be built side
by side, and the slice's sign-off run holds those copies equal to the ones it has just built.

Sign-off's `equiv` and `rtl` checks hold the slices' scan inputs at 0, as they do `scan_en`, since the top's
chain stitching rewires those pins and only a slice's scan enable reads them. With that both checks pass on
run top_t3.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Peak throughput | 8 G/s (7.99 locked) | 8.00 G/s | top_bench7 |
| Hit latency | 12 cycles at most | 10 cycles | top_bench7 |
| Functional peak (3% misses) | 7.2 G/s (project goal) | 4.96 G/s at 5.42% misses, open | top_bench7 |
| Hashed random traffic | 6.5 G/s (project goal) | 6.76 G/s | top_bench7 |
| Coverage, lines and branches | 90% | top 98.0% and 97.0%, slice 99.7% and 99.3% | freeze |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 29 and 20, slice 28 and 19 | mut1 |
| Slice cells | about 24,000 | 23,058 after synthesis | r6 |
| Top cells | about 18,000 (36,000 ceiling) | 85,126 after synthesis, open | top_t3 |
| Slice utilization over the L | 53% | 56.4% routed, open | r6 |
| Slice setup and hold, every mode, SS and FF, sign-off | no negative slack | +26.2 ps setup, +10.0 ps hold | r6 |
| Slice slew, sign-off | 0.32 ns | 0.3151 ns worst | r6 |
| Slice clock pin slew and port skew, sign-off | 60 ps at TT, 50 ps | pass | r6 |
| Slice router markers, DRC and LVS | none | 0 markers, DRC and LVS pass | r6 |
| Slice IR drop at the workload's power | 0.6% a rail (locked share) | 0.25% on VDD, 0.31% on VSS | r6 |
| Slice chains | 16, lengths within 2% | 16 of 248 or 249 flops, 0.40% apart | r6 |
| Slice hold buffers | under 8% of cell area | 2.31% | r6 |
| SLVT share | at most 35% of cells | slice 11.0%, top 10.9% | r6, top_t10 before the ECO |
| Top channels | at most 12 um | 11.3 to 11.7 um | top_t10 |
| Top setup and hold, sign-off | no negative slack | func -75.0 ps setup and -58.5 ps hold at SS, -42.9 ps hold at FF, shift and capture -60.4 ps hold at FF, open | top_t10, before the ECO |
| Top slew, sign-off | 0.32 ns | 0.431 ns worst, 104 pins over at SS, open | top_t10, before the ECO |
| Top chains | 8, lengths within 2%, lockup latches at phase crossings | 8 of 6,803 or 6,804 flops, 24 latches | top_t10 |
| Top clock lines | balanced in func mode | 73.9 ps apart at SS, 32.7 ps at FF | top_t10, before the ECO |
| Top hold buffers | under 8% of cell area | 3.73% in 7,053 buffers | top_t10, before the ECO |
| Top global-route overflow | none | 0 after the tree | top_t9 |
| Top IR drop at the workload's power, from the bumps | 1.8% a rail (locked share) | 2.33% on VDD, 2.40% on VSS at the slices' own nodes, open | top_t10, before the ECO |
| Top router markers, DRC and LVS | none | 0 markers at detailed routing's end, 159 in the first pass of sign-off's rule check, which then ended in an error for memory, open; DRC and LVS pass | top_t10, before the ECO |
| Top shift power and IR drop | 1.8% a rail | 14.24 mW, 0.34% | top_t10, before the ECO |
| Top flat timing, every mode | no negative slack | func -241.1 ps setup and -84.4 ps hold at SS, -57.9 ps hold at FF, shift -68.4 ps and capture -84.4 ps hold, open | top_t10, before the ECO |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS | r6, again in top_t10 |
| IR drop of both levels at 1.25 times power | 3% | functional peak 3.39%, open; shift 0.43% | r6 and top_t10, before the ECO |
| Top clock arrivals at port registers, clock slew | 50 ps from the mean, 60 ps at TT | 60.1 ps, 55 of 1,347 registers over at SS; 161.3 ps at 14 pins at TT, open | top_t10, before the ECO |
| Top sign-off | SIGNOFF PASS | not signed off, no verdict, 20 checks pass, size, slack, electrical and ir open, clocks and sdc fail, see runs/top_t10.rst | top_t10, before the ECO |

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
`scripts/check_floorplan.py`, which must also reject each bad case in `tests/cases/`. Its last line reads
`N passed, N failed`.

The project's own checks of the layouts and netlists run outside CI, under `make signoff` or one by one:
chains and their flush simulation at both levels, hold-buffer area, the targets that `signoff` does not
measure, IR drop at 1.25 times power, flat timing, reset values and the four-state reset simulation. Each
has bad cases in `tests/cases/` that its `-cases` target must see rejected.

Known weaknesses of the tests: four mutants survive, one at the top (a stuck bit of a slice's fill-control
state in the term that starts an invalidation load) and three in the slice (a stuck data memory enable and two
stuck terms of the fill control's invalidation). Each was traced through the RTL and found equivalent by
reasoning, not by proof (runs/mut1.rst). One of them rests on the project's memory model keeping its output
while disabled.
The four-state simulation can miss an unknown that reaches an output only through an `if` whose condition is
unknown, because Icarus then takes the else branch.
