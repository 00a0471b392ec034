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

![Placed top, run top_p3](doc/images/nhr_top_place.png)

The picture shows the placed top of run top_p3: eight slices in two rows of four, the lower row
mirrored so that every slice's south edge and pins face the spine, and the top's own logic in the
spine. The routed slice of run r3 is in [doc/images/nhr_slice_route.png](doc/images/nhr_slice_route.png),
and the spine's routing use at placement in
[doc/images/nhr_top_spine_congestion.png](doc/images/nhr_top_spine_congestion.png).

## Status

Neither level is signed off. The RTL is frozen at commit c8abc02 ([runs/freeze.rst](runs/freeze.rst)).
The slice has been through scan, clock tree, routing, a timing ECO on the routed database, GDS and a full
sign-off run (runs r3 and eco1), which ends SIGNOFF OPEN with every miss in `signoff/pending`. Its timing
meets sign-off in every mode and corner. The top has been through scan with lockup latches and a
clock tree (run top_c1), whose skew and hold repair leave its timing far from closed.
Its global route ended with 121,686 overflows in the spine (run top_r1) and was stopped, so the top has
no routed database, GDS, flat timing or full sign-off run yet. The spine holds 85,126 cells against
18,000 planned, and the tree added 17,577 hold buffers, so the top needs fewer cells and a tree balanced at
both corners before it can route.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Peak throughput | 8 G/s (7.99 locked) | 8.00 G/s | top_bench7 |
| Hit latency | 12 cycles at most | 10 cycles | top_bench7 |
| Functional peak (3% misses) | 7.2 G/s (project goal) | 4.96 G/s at 5.42% misses, open | top_bench7 |
| Hashed random traffic | 6.5 G/s (project goal) | 6.76 G/s | top_bench7 |
| Coverage, lines and branches | 90% | top 98.0% and 97.0%, slice 99.7% and 99.3% | freeze |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 and 19 at each level | freeze |
| Slice cells | about 24,000 | 23,058 after synthesis | r3 |
| Top cells | about 18,000 (36,000 ceiling) | 85,126 after synthesis, open | top_p3 |
| Slice utilization over the L | 53% | 52.9% placed, 56.5% routed, open | eco1 |
| Slice setup and hold, every mode, SS and FF, sign-off | no negative slack | +2.9 ps setup, +10.0 ps hold | eco1 |
| Slice router markers and DRC | none | 0 markers, 48 V1.S.3 in the GDS, open | eco1 |
| Slice IR drop at the workload's power | 0.6% a rail (locked share) | 1.86%, open | eco1 |
| Slice IR drop in shift | 0.6% a rail (locked share) | 0.013% | r3 |
| Slice chains | 16, lengths within 2% | 16 of 248 or 249 flops, 0.40% apart | r3 |
| Slice hold buffers | under 8% of cell area | 3.30% | eco1 |
| SLVT share | at most 35% of cells | slice 10.8%, top 10.2% | eco1, top_c1 |
| Top channels | at most 12 um | 11.3 to 11.7 um | top_p3 |
| Top setup at placement, SS | WNS no worse than -50 ps | -46.2 ps | top_p3 |
| Top chains | 8, lengths within 2%, lockup latches at phase crossings | 8 of 6,803 or 6,804 flops, 24 latches | top_c1 |
| Top clock lines | balanced in func mode | 17.6 ps apart at SS, 58 ps at FF | top_c1 |
| Top hold buffers | under 8% of cell area | 10.0% in 17,577 buffers after the tree, open | top_c1 |
| Top global-route overflow | none | 17,989 at placement, 121,686 after the tree, open | top_p3, top_r1 |
| Top routing, GDS, IR drop, flat timing, full sign-off | see the specification | not reached | top_r1 |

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
| `make place-top` | the top from synthesis to placement |
| `make scan-top` | the top's scan chains through the slices, with lockup latches |
| `make gds-top` | the top through clock tree, routing, fill, extraction and GDS |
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

Known weaknesses of the tests: two mutants of the response crossbar's miss ranking survive at the top,
because no run needs a miss response in the first landing slot within a bound. In the slice, a stuck data
memory enable and two stuck terms of the fill control's invalidation survive (CI's mutant runs list them).
The four-state simulation can miss an unknown that reaches an output only through an `if` whose condition is
unknown, because Icarus then takes the else branch.
