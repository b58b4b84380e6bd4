# Atria-PME

Atria-PME is a PatchMatch engine for slanted-plane stereo depth and affine
optical flow, in the ASAP7 kit at 1.06 GHz (943 ps at SS). For every pixel it
forms twelve candidate hypotheses, scores each on its own tile over a 9x9
patch sampled at stride 2, and keeps the cheapest, at one pixel every five
cycles. The tile (`pme_tile`) is hardened once and placed twelve times; the
top (`pme_top`) holds the tiles, 26 line SRAMs and 4 row store SRAMs along a
horizontal spine.

![Routed top level](doc/images/pme_top_route.png)

The picture is the routed top of run 24 (commit 5914bdc, whose stage
scripts equal this commit's), drawn by `make -f flow/Makefile
doc-route-picture`: two rows of six tiles, the line SRAMs in facing pairs
from the west-end logic, the row stores as two facing pairs at the east end
of the spine with the loop beside them, and the M8 and M9 supply mesh over
all of it.

## Targets and measured results

Figures come from the sign-off command's whole runs on a clean clone of
commit e1bc289 with the build of run 24 (runs/README.rst), whose stages
equal that commit's, and from the project's own checks on those layouts.
Slacks are at SS with 5% OCV and 28 ps setup and 8 ps hold uncertainty, on
extracted parasitics after routing.

| target | requirement | measured | source |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | `SIGNOFF PASS pme_tile` (release run) | run 15 layout, release run on run 24's build |
| sign-off, top | SIGNOFF PASS | `SIGNOFF PASS pme_top`, 29 checks pass (whole run, recorded) | run 24 |
| sign-off, tile ECO | SIGNOFF PASS | `SIGNOFF PASS pme_tile-eco` (release run) | runs/12_top_leakage_eco.rst |
| sign-off, top ECO | SIGNOFF PASS | `SIGNOFF PASS pme_top-eco`, 30 checks pass, setup +22.1 ps, hold +5.7 ps (whole run, recorded) | run 24 with its ECO |
| core_clk, tile | 943 ps at SS | setup +23.0 ps, hold +8.1 ps | sign-off |
| core_clk, top | 943 ps at SS | setup +42.0 ps, hold +5.7 ps | sign-off, run 24 |
| flat timing, top with twelve tiles | setup and hold at SS and FF, func and shift | frozen: setup +14.6 ps, hold +6.4 ps at FF; ECO: setup +8.7 ps, hold +6.4 ps; all eight sessions pass | `flat-timing`, `flat-timing-eco` |
| throughput | 5.0 cycles per pixel | 5.000 (`FIGURE cycles_per_pixel`, workload run) | top testbench |
| tile cells | about 30,000 (estimate); planned 60,000 (locked) | 22,364 from synthesis, 24,821 routed | run 15 |
| top cells of its own | about 16,000 (estimate); planned 90,000 (locked) | 44,797 from synthesis, 77,455 routed (9,602 hold buffers, against 20,863 in run 16) | run 24 |
| outlines | tile at most 6,905 um2, top at most 165,500 um2 | tile 83.00 x 83.16 um (6,902 um2); top 542.81 x 304.83 um (165,464 um2, 1.78:1), channels 8.15 um | sign-off goals, `outline-check` |
| tile utilization | 54% at RTL freeze | 54.1% of the routed tile's core | `outline-check` |
| threshold voltages | SLVT at most 28%; RVT at least 32% after the ECO | frozen: tile 8.6% SLVT, top 10.5%; ECO: tile 74.6% RVT and 6.4% SLVT, top 91.5% RVT and 3.6% SLVT | `vt-mix`, `vt-mix-eco` |
| routability of the top | no overflow before detailed routing | 0 overflow on the tracks; the router closes to 4 markers, sign-off routing passes | run 24 |
| scan | 5 chains in the tile, 16 at the top | 5 of 603 or 604 flops; 15 core chains of 3,350 or 3,351 and one of 62 `cfg_clk` flops; all pass the shift simulation on the routed netlists | `scan-sim` |
| four-state reset | no control output unknown after reset | none, top and tile | `reset-x` |
| static IR drop | tile 0.5%, top 1.5% | tile 0.18%; top 0.59% VDD, 0.76% VSS | sign-off |
| DRC, LVS | no error class beyond a stock block's; LVS clean | both levels pass | sign-off |
| slew, capacitance | Liberty's limits | both levels clean | sign-off |
| port skew | registers on port paths within 5% of the period of the mean | tile 7.3 ps; top 25.2 ps at SS | sign-off |
| equivalence | proved | both levels pass (top: 7,290 of 7,290 tile inputs, 14,095 registers against the RTL) | sign-off |
| coverage | 90% of lines and branches | tile 100% / 100%; top 99.7% / 99.6% | sign-off |
| mutants | 26 of 30 and 14 of 20 | tile 30 of 30 and 20 of 20; top 29 of 30 and 18 of 20 (two survivors still without a proof, see tb/README.rst) | sign-off |

## What is closed and what is open

Closed: the specification, interface, review table and integration notes;
the reference model and its vectors; the RTL, frozen at commit fee2233 with
one later change (commit 00eed6c), which carries the tile scan chains in the
top's RTL in the stitch's order because the sign-off equivalence reports of
runs 14 and 16 found the stitched tile inputs against RTL ties; the
testbenches, with coverage on both levels in CI; the constraints of both
levels in func and shift; the flow from RTL to GDS on both levels with its
own checks; scan chains, their buffer trees and their shift simulation; the
tile and the top, each `SIGNOFF PASS` (run 24, runs/13_top_scan_path.rst,
runs/10_top_clock_tree.rst, runs/11_top_power_grid.rst); flat timing of the
top with its twelve routed tiles, frozen and ECO; the leakage ECO of both
levels with a setup reserve per path class (runs/12_top_leakage_eco.rst) and
both ECO levels signed off (`SIGNOFF PASS pme_tile-eco`, `SIGNOFF PASS pme_top-eco`); the hand-off views of all four levels
(doc/integration.rst).

Open:

- Release 1.0 (`signoff run --release` on every configuration) has run on
  the tile and the ECO tile, both `SIGNOFF PASS`; it has not run on the top
  and the ECO top, so there is no release yet.
- `make signoff` was not run as one command: its steps were run one by one
  (and some side by side) on a clean clone, as listed above.
- The mutants `read_wait` and `ring_load` survive at the top without a
  proof; `head_gate` is proved at the window loader's scope (signoff/pending,
  tb/README.rst).
- The project's own equivalence run of the synthesized top (`top-equiv`)
  ends inconclusive at its 1,800 s budget; the sign-off command's proof of
  the same netlist passes.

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
the nine top bench runs with the module-scope proofs' input checks bound
(`make conditions`, and its bad case),
the tile through placement with the flow's checks and its scan shift
simulation, equivalence of the tile's netlist
with its RTL, `signoff run --early` on both levels, and the floorplan and
scan check (which must first reject a broken tile).

    make -f flow/Makefile all

builds both levels to GDS with their views into `build/` (about 20 minutes on
8 threads), and `make -f flow/Makefile handoff eco-handoff` collects each level's GDS,
LEF, Liberty, netlist, SPEF and constraints in `build/LEVEL/handoff` (the ECO levels' with their threshold-voltage reports in `build/LEVEL_eco/handoff`).

    make signoff

rebuilds every level and its leakage ECO with their hand-off views, runs the
sign-off command whole on the tile, the top, the ECO tile and the ECO top,
and the project's own checks on the routed layouts (threshold-voltage mix,
outline, four-state reset, flat timing of both hierarchies, scan shift
simulation), each with its bad case. It fails if any step fails.
`SIGNOFF_FLAGS=--release` makes the sign-off runs release runs. A whole
sign-off run of the top takes about an hour and up to 36 GB; run one at a
time.
