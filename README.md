# Atria-PME

Atria-PME is a PatchMatch engine for slanted-plane stereo depth and affine
optical flow, in the ASAP7 kit at 1.06 GHz (943 ps at SS). For every pixel it
forms twelve candidate hypotheses, scores each on its own tile over a 9x9
patch sampled at stride 2, and keeps the cheapest, at one pixel every five
cycles. The tile (`pme_tile`) is hardened once and placed twelve times; the
top (`pme_top`) holds the tiles, 26 line SRAMs and 4 row store SRAMs along a
horizontal spine.

![Placed top level](doc/images/pme_top_place.png)

The picture is the placed top (two rows of six tiles, the line SRAMs in
facing pairs from the west-end logic, the row store SRAMs at the east end of
the spine and the loop between them), drawn by `make -f flow/Makefile
doc-picture` from run 11 of the run table (commit cb9a89b); the darker
boxes are the placement regions of the west-end logic and of the loop.

## Targets and measured results

Figures come from the runs in runs/README.rst, named in the last column,
and from the testbench and sign-off runs of `make test` on commit dfda7c5
(excerpts in runs/signoff_excerpts.rst). Slacks are at SS
with 5% OCV and 28 ps setup uncertainty, at placement, before any clock tree.

| target | requirement | measured | source |
|---|---|---|---|
| core_clk at SS, tile | 943 ps, WNS within about -47 ps at placement | WNS 0 (worst slack +1.6 ps), TNS 0 | run 2 |
| core_clk at SS, top | 943 ps, WNS within about -47 ps at placement | WNS -16.2 ps, TNS -95.6 ps (8 endpoints) | run 11 |
| hold at SS / FF | met | tile +19.7 / +5.0 ps; top +19.3 / -8.9 ps, **open** at FF (no clock tree and no hold repair yet) | runs 2 and 11 |
| throughput | 5.0 cycles per pixel | 5.000 (`FIGURE cycles_per_pixel`, workload run) | top testbench |
| tile cells | about 30,000 | 25,909 from synthesis, 29,217 placed (2,944 of them scan-input ties) | runs 1 and 2 |
| top cells of its own | about 16,000 | 45,037 from synthesis: **over** | synthesis of commit cb9a89b (run 11) |
| lanes per tile | 5 or 6, nearer 30,000 cells | 6 | run 1 |
| tile utilization | 54% at RTL freeze | 57.4% at placement | floorplan check |
| tile outline | near square | 83.48 x 83.70 um | floorplan check |
| top outline | about 1.8:1 | 545.5 x 305.9 um (1.78:1) | floorplan check |
| channels between tiles | at most 10 um | 8.1 um | floorplan check |
| pins | tile on the spine edge, top on the west edge | tile 378 on the south edge (M3, M5); top 513 on the west edge (M4, M6) | floorplan check |
| SLVT share | at most 28% at every stage | tile 3.0%, top 7.1% | runs 2 and 11 |
| spine cut west of the centre | overflow reported | 0 tracks of overflow, 1,821 nets cross; route guides under the tracks on M2, M4 and M6 | run 11 |
| routability of the top | no overflow before detailed routing | global route over the tracks in about a fifth of the die, worst 476% at the row stores' pin edge: **open** | run 11 |
| testbench | passes | all 9 runs of the top and 11 of the tile pass | sign-off bench check |
| mutants | 26 of 30 and 14 of 20 | tile: none survive; top: 29 of 30 and 18 of 20 (three survivors, see tb/README.rst) | sign-off mutation check |
| equivalence, tile netlist to RTL | proved | EQUIVALENT | `make equiv` |
| static IR drop, RVT share after ECO, DRC, LVS | see requirements | not run yet | |

## What is closed and what is open

Closed: the specification, interface, review table and integration notes;
the reference model and its vectors; the full RTL at six lanes; the tile's
and the top's testbenches, which pass with mutants in CI; the constraints of
both levels in func and shift; the flow through placement with its checks;
both levels placed at 943 ps within the -47 ps target at SS (tile run 2, top
run 11); the spine cut's overflow, reported at 0; the sustained rate of 5.0
cycles per pixel.

Open (each is a row of signoff/pending):

* the top's routability: the global route at placement is over the tracks
  in about a fifth of the die, worst at the row stores' pin edge
  (runs/06_top_loop_gap.rst); detailed routing has not been tried;
* the top's own cell count, about 45,000 against the plan's 16,000;
* the locked `cells` of both levels is twice the requirement's estimates;
* hold at FF on the top (-8.9 ps before any clock tree or hold repair);
* scan stitching and the scan shift simulation, the four-state reset
  simulation, flat timing, clock trees, routing, GDS, IR drop, the leakage
  ECO and a whole sign-off run, none of which has run yet. Nothing is signed
  off: no level has a SIGNOFF PASS.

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
| flow/ | floorplan, power grid, placement and check scripts, flow Makefile |
| tools/ | what names the synthesis, layout, simulation and equivalence tools (see tools/README.rst) |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| designs/ | design description of the tile |
| runs/ | run table and run records |

## How to build and test

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`,
default `/opt/orfs/flow`), Verilator, Python 3 with pytest, the tools named in
tools/README.rst, and the `signoff` command, which is the project's sign-off.

    make test

runs what CI runs (`.ci/run` installs pytest and calls it): the model's unit
tests, a check that the committed test vectors equal a fresh run of their
generator, `signoff run --only lock,design,bench,coverage,mutants` on the
tile and `--only lock,design,bench,mutants` on the top, the tile through
global placement with the flow's checks, equivalence of the tile's netlist
with its RTL, `signoff run --early` on both levels, and the floorplan and
scan check (which must first reject a broken tile).

    make -f flow/Makefile all

builds both levels through placement into `build/`.
