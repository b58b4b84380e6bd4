# Atria-PME

Atria-PME is a PatchMatch engine for slanted-plane stereo depth and affine
optical flow, in the ASAP7 kit at 1.06 GHz (943 ps at SS). For every pixel it
forms twelve candidate hypotheses, scores each on its own tile over a 9x9
patch sampled at stride 2, and keeps the cheapest, at one pixel every five
cycles. The tile (`pme_tile`) is hardened once and placed twelve times; the
top (`pme_top`) holds the tiles, 26 line SRAMs and 4 row store SRAMs along a
horizontal spine.

![Routed top level](doc/images/pme_top_route.png)

The picture is the routed top of run 16 (commit f050a43), drawn by `make -f
flow/Makefile doc-route-picture`: two rows of six tiles, the line SRAMs in
facing pairs from the west-end logic, the row stores as two facing pairs at
the east end of the spine with the loop beside them, and the M8 and M9
supply mesh over all of it. The placed top of run 11, before the row stores
were rearranged, is doc/images/pme_top_place.png.

## Targets and measured results

Figures come from the runs of runs/README.rst named in the last column, at
commit f050a43 for runs 15 and 16, whose stage scripts and constraints
equal this commit's (the first full pass, runs/08_first_full_pass.rst),
from the sign-off command's whole runs on those layouts, and from the
project's own checks on them. Slacks are at SS with 5% OCV and 28 ps setup
and 8 ps hold uncertainty, on extracted parasitics after routing.

| target | requirement | measured | source |
|---|---|---|---|
| core_clk, tile | 943 ps at SS | setup +23.0 ps, hold +8.1 ps (sign-off, every corner and mode) | run 15 |
| core_clk, top | 943 ps at SS | setup +12.0 ps, hold +6.0 ps (sign-off, every corner and mode) | run 16 |
| flat timing, top with twelve tiles | setup and hold at SS and FF, func and shift | setup +5.9 ps, hold +5.5 ps at FF, all four sessions pass | `flat-timing`, run 16 |
| throughput | 5.0 cycles per pixel | 5.000 (`FIGURE cycles_per_pixel`, workload run) | top testbench |
| tile cells | about 30,000 (estimate); planned 60,000 (locked) | 22,364 from synthesis, 24,821 routed | run 15 |
| top cells of its own | about 16,000 (estimate); planned 90,000 (locked) | 44,734 from synthesis, 88,480 routed (20,863 of them hold buffers) | run 16 |
| tile utilization | 54% at RTL freeze | 54.1% of the routed tile's core | `outline-check`, run 15 |
| tile outline | near square | 83.00 x 83.16 um (6,902 um2) | run 15 |
| top outline | about 1.8:1, channels at most 10 um | 542.81 x 304.83 um (1.78:1, 165,460 um2), channels 8.15 um | `outline-check`, run 16 |
| SLVT share | at most 28% at every stage | tile 8.6%, top 12.7% routed | `vt-mix` |
| routability of the top | no overflow before detailed routing | 0 overflow on the tracks (320 gcell edges over the adjusted capacity, all with free tracks); router closes to 4 markers, sign-off routing passes | run 14 |
| scan | 5 chains in the tile, 16 at the top | 5 of 603 or 604 flops; 15 core chains of 3,348 or 3,349 and one of 62 cfg_clk flops; all pass the shift simulation on the routed netlists | `scan-sim`, runs 15 and 16 |
| four-state reset | no control output unknown after reset | none, top and tile | `reset-x` |
| static IR drop | tile 0.5%, top 1.5% | tile 0.18%; top VSS 1.74%: **open** | sign-off, runs 15 and 16 |
| DRC, LVS | no error class beyond a stock block's; LVS clean | tile clean; top LVS clean, DRC M6.W.2 (783) and V7.M7.EN.1 (107) at the grid's via stacks: **open** | sign-off, runs 15 and 16 |
| slew, capacitance | Liberty's limits | tile clean; top 94 pins over at SS on the scan enable nets: **open** | sign-off, runs 15 and 16 |
| port skew | registers on port paths within 5% of the period of the mean | tile 7 ps; top 65 ps at SS: **open** | sign-off, runs 15 and 16 |
| equivalence | proved | tile netlist EQUIVALENT; top: the stitched tile scan inputs differ from the RTL: **open** | sign-off, runs 15 and 14 |
| coverage | 90% of lines and branches | tile 100% / 100%; top 99.7% / 99.6% | sign-off coverage check |
| mutants | 26 of 30 and 14 of 20 | tile 29 of 30 and 20 of 20; top 29 of 30 and 18 of 20 (three survivors, see tb/README.rst) | sign-off mutation check |
| RVT share after the leakage ECO | at least 32% | tile 74.1% (59.6% before), `SIGNOFF PASS pme_tile-eco`; top 88.6%, not signed off (setup -6.9 ps into u_tile_0 in a partial run) | runs/09_leakage_eco.rst |

## What is closed and what is open

Closed: the specification, interface, review table and integration notes;
the reference model and its vectors; the RTL, frozen at commit fee2233, its last change (a
later RTL change needs a reason from a report, a review or a failing test);
the testbenches, with coverage on both levels in CI; the constraints of both
levels in func and shift; the flow from RTL to GDS on both levels with its
own checks; scan chains and their shift simulation; the tile, signed off
(`SIGNOFF PASS pme_tile`, run 15); flat timing of the top with its twelve
routed tiles; the four-state reset runs; the threshold-voltage mix, the
tile's utilization, the channels and the aspect.

Open: the top is not signed off. Each miss is a row of signoff/pending with
its figure: the stitched tile scan inputs against the RTL (equivalence), the
VSS drop, the DRC markers at the grid's M5 to M8 via stacks, the slew of the
scan enable nets, the port skew at the top's port registers, the top's run
record, and the three surviving top mutants without a proof. The leakage
ECO has run on both levels (runs/09_leakage_eco.rst) and the tile's ECO is
signed off; the top's ECO, flat timing of the ECO levels and the release
have not run.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review table, images |
| rtl/ | RTL: rtl/tile (the tile), rtl/top (the top's units), rtl/lib (wrappers) |
| sim/ | simulation models of the SRAMs and the clock gate cell for our own runs |
| tb/ | top-level testbench and the tile's own testbench |
| model/ | reference model and the generator of tests/cases |
| tests/cases/ | generated test vectors |
| constraints/ | SDC of each level, func and shift |
| flow/ | floorplan, power grid, placement, clock tree, routing, GDS and view scripts, the flow Makefile, and the project's own checks (flow/checks) |
| tools/ | what names the synthesis, layout, simulation and equivalence tools (see tools/README.rst) |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| designs/ | design description of the tile |
| runs/ | run table and run records |

## How to build and test

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`,
default `/opt/orfs/flow`), Verilator, KLayout, Python 3 with pytest, the tools named in
tools/README.rst, and the `signoff` command, which is the project's sign-off.

    make test

runs what CI runs (`.ci/run` installs pytest and calls it): the model's unit
tests, a check that the committed test vectors equal a fresh run of their
generator, `signoff run --only lock,design,bench,coverage,mutants` on both levels,
the tile through placement with the flow's checks and its scan shift
simulation, equivalence of the tile's netlist
with its RTL, `signoff run --early` on both levels, and the floorplan and
scan check (which must first reject a broken tile).

    make -f flow/Makefile all

builds both levels to GDS with their views into `build/` (about 20 minutes on
8 threads), and `make -f flow/Makefile handoff` collects each level's GDS,
LEF, Liberty, netlist, SPEF and constraints in `build/LEVEL/handoff`.

    make signoff

rebuilds every level, runs the sign-off command whole on the tile and then
the top, and the project's own checks on the routed layouts (threshold-voltage
mix, outline, four-state reset, flat timing, scan shift simulation), each
with its bad case. It fails if any step fails. A whole sign-off run of the
top takes about 40 minutes and 36 GB; run one at a time.
