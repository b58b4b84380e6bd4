# Atria-PME

Atria-PME is a PatchMatch engine for slanted-plane stereo depth and affine
optical flow, in the ASAP7 kit at 1.06 GHz (943 ps at SS). For every pixel it
forms twelve candidate hypotheses, scores each on its own tile over a 9x9
patch sampled at stride 2, and keeps the cheapest, at one pixel every five
cycles. The tile (`pme_tile`) is hardened once and placed twelve times; the
top (`pme_top`) holds the tiles, 26 line SRAMs and 4 row store SRAMs along a
horizontal spine.

![Routed top level](doc/images/pme_top_route_recovery.png)

The picture is the routed top of release 1.1, drawn from run 34 (commit
ab9d32d), whose layout release 1.1 rebuilt byte for byte, by
`make -f flow/Makefile doc-route-picture`: two rows of six tiles, the line
SRAMs in facing pairs from the west-end logic, the row stores as two facing
pairs at the east end of the spine with the loop beside them, and the M8
and M9 supply mesh over all of it. Release 1.0's top (run 26, commit
028c6e3) is in doc/images/pme_top_route.png.

## Releases

| release | commit | what changed | sign-off |
|---|---|---|---|
| 1.0 | 028c6e3 | first release of both levels and their leakage ECOs | `SIGNOFF PASS` pme_tile, pme_top, pme_tile-eco, pme_top-eco (release runs) |
| 1.1 | b88943e | area and power recovery at the top (below) | `SIGNOFF PASS` pme_tile, pme_top, pme_tile-eco, pme_top-eco (release runs) |

Each release is named by its commit, and each release's commit still
builds as it is. Release 1.1 is the one to integrate.

## Release 1.0

Release 1.0 is commit 028c6e3. On a clean clone of it,
`make signoff SIGNOFF_FLAGS=--release` built both levels and their leakage
ECOs, ran the sign-off command in release mode on all four configurations
and the project's own checks, and exited 0 after 2 h 25 min
(runs/14_release.rst):

    SIGNOFF PASS pme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pme_tile-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pme_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO levels are the ones to integrate (doc/integration.rst). Commits
after the release change no file that the release run reads, except the
project's own rows of signoff/pending, which the sign-off command prints
but does not judge.

## Release 1.1

Release 1.1 builds a smaller top than release 1.0 from the same RTL and the
same tile (runs/15_top_recovery.rst). The router no longer adds buffers
against crosstalk at the top, which no limit asks for; the top's own flops
are stitched again after the clock tree in the tree's order; and hold
repair may use the delay cells once the tree is built. The tile's layout is
unchanged, byte for byte. On a clean clone of commit b88943e,
`make signoff SIGNOFF_FLAGS=--release` rebuilt run 34's layouts byte for
byte, ran the sign-off command in release mode on all four configurations
and the project's own checks, and exited 0 after 2 h 11 min
(runs/16_release_1_1.rst):

    SIGNOFF PASS pme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pme_tile-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pme_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

The figures of release 1.1 below come from that run; those of release 1.0
from its own release run.

| figure | release 1.0, top | release 1.1, top | release 1.0, top ECO | release 1.1, top ECO | source |
|---|---|---|---|---|---|
| cells, routed | 77,455 | 66,635 | 77,455 | 66,635 | flow report |
| hold buffers | 9,602 | 3,568 | 9,602 | 3,568 | `hold-buffers` |
| timing and slew buffers | 19,621 | 15,844 | 19,621 | 15,844 | `repair-buffers` |
| power at TT, workload | 312.78 mW | 310.47 mW | 311.28 mW | 309.45 mW | sign-off power |
| the same without the SRAMs' stated power (93.0 mW) | 219.78 mW | 217.47 mW | 218.28 mW | 216.45 mW | sign-off power less 26 x 2.5 + 4 x 7.0 mW |
| the top's own standard cells | 32.82 mW | 30.51 mW | 31.98 mW | 30.15 mW | `power-groups` |
| setup, func, SS | +42.0 ps | +33.5 ps | +22.1 ps | +28.8 ps | sign-off slack |
| hold, FF | +5.7 ps | +9.0 ps | +5.7 ps | +9.0 ps | sign-off slack |
| clock insertion of port registers, SS | 546 ps | 502 ps | 546 ps | 502 ps | sign-off clocks |
| port skew, core_clk, SS (at most 47.2 ps) | 25.2 ps | 34.7 ps | 25.2 ps | 34.7 ps | sign-off clocks |
| RVT / LVT / SLVT | 78.0 / 11.5 / 10.5% | 75.7 / 12.3 / 11.9% | 91.5 / 4.9 / 3.6% | 82.7 / 9.0 / 8.4% | `vt-mix`, `vt-mix-eco` |
| flat timing, setup SS / hold FF | +14.6 / +6.4 ps | +16.7 / +8.5 ps | +8.7 / +6.4 ps | +10.0 / +8.5 ps | `flat-timing`, `flat-timing-eco` |
| scan shift, 16 chains | pass | pass | | | `scan-sim` on the routed netlists |

Port skew and the top's setup slack at SS are worse than release 1.0's and
still within their limits. runs/15_top_recovery.rst gives why, and names
the scan head registers that now set the port skew.

The sign-off command adds each macro's stated power from the configuration
to its instances, beside the Liberty power in its table. The top's limits
state 2.5 mW for a line SRAM and 7.0 mW for a row store, the specification's
basis of the static IR drop, so the sign-off total counts every SRAM twice.
The tables give the total with and without those 93.0 mW.

## Toward release 1.2: SRAM clock gates

The RTL and flow of this commit are not release 1.1's. The SRAMs drew
89.6 mW of release 1.1's 310.5 mW workload power at TT, all of it clock pin
energy that the macro model charges on every edge whatever ce_in is. Each
SRAM wrapper now clocks its macro through a clock gate of its own, open
exactly while ce_in is high, with its test enable on scan_en (specification,
section *SRAM clock gating*). This is an RTL change after the freeze, made
for the power figure above; no port and nothing of the locked testbench
changed. The flow places each gate beside its SRAM's clock pin and joins the
gate's clock input to the tree so that the SRAM pin keeps its window about
60 ps before the flops' mean (runs/17_sram_clock_gates.rst).

On the stereo workload 3.19 of the 30 SRAMs are enabled in an average
cycle (`make sram-access`), which predicts 13.0 mW of SRAM power. Run 39
(commit ff5d08a, partial sign-off runs `--only slack,clocks,power`, not a
sign-off) was built before the generator's enable registers got their reset
on the top's own reset (commit 1ec2625, design review R17). This commit's
top was laid out once as run 40 (flow report only, no sign-off run): 72,017
cells, 6,535 hold buffers, setup +19.0 ps at SS and hold +14.3 ps at FF by
the flow's own extraction, and the leakage ECO at 78.9% RVT. Run 39 against
release 1.1:

| figure | release 1.1, top | run 39, top | release 1.1, top ECO | run 39, top ECO | source |
|---|---|---|---|---|---|
| power at TT, workload | 310.47 mW | 235.22 mW | 309.45 mW | 234.45 mW | sign-off power |
| the same without the SRAMs' stated power (93.0 mW) | 217.47 mW | 142.22 mW | 216.45 mW | 141.45 mW | sign-off power less 93.0 mW |
| SRAMs, Liberty power (at most 25 mW) | 89.62 mW | 13.12 mW | 89.62 mW | 13.12 mW | `sram-power` |
| cells, routed | 66,635 | 70,803 | 66,635 | 70,803 | flow report |
| hold buffers | 3,568 | 6,369 | 3,568 | 6,369 | `hold-buffers` |
| setup, func, SS | +33.5 ps | +21.6 ps | +28.8 ps | +21.6 ps | sign-off slack |
| hold, FF | +9.0 ps | +5.9 ps | +9.0 ps | +5.9 ps | sign-off slack |
| clock insertion of port registers, SS | 502 ps | 557 ps | 502 ps | 557 ps | sign-off clocks |
| port skew, core_clk, SS (at most 47.2 ps) | 34.7 ps | 32.7 ps | 34.7 ps | 32.7 ps | sign-off clocks |
| RVT share | 75.7% | 73.9% | 82.7% | 77.6% | `vt-mix`, `vt-mix-eco` |

Both power targets are met on run 39: the SRAMs draw 13.1 mW against at
most 25 mW, and the workload 75.3 mW (ECO 75.0 mW) less than release 1.1
against at least 55 mW. Hold buffers nearly doubled and setup at SS fell by
12 ps, because the tree came out about 60 ps deeper on a placement that
spread the registers wider; that cause was not traced further. The checks
of the change pass on the RTL and on run 39's netlists: the SRAM clock
check in all nine bench runs on the RTL (`make sram-clocks`) and on the
synthesized, routed and ECO netlists (`sram-clocks-netlist`), the
four-state reset run with each SRAM's clock pin and ce_in, the sign-off
command's bench, coverage and mutants on the RTL, scan shift and flat
timing of the routed top, and the sign-off command's equivalence, RTL
match and gate-level simulation of run 39 (`--only equiv,rtl,gatesim`,
SIGNOFF PARTIAL, 3 passed). DRC, LVS, IR drop and the rest of the sign-off
command were not run on run 39, and release 1.2 has no release run yet
(signoff/pending, `release_1_2`).

## Targets and measured results

Every figure comes from a release run, of commit 028c6e3 for release 1.0
and of commit b88943e for release 1.1: the sign-off command's four reports,
and the project's own checks (named in the source column) on the same
layouts. The tile and the ECO tile are the same layouts in both releases,
and their figures are the same. Slacks are at SS and FF with 5% OCV and 28 ps
setup and 8 ps hold uncertainty, on extracted parasitics after routing,
worst over both modes unless a mode is named.

| target | requirement | tile | tile, ECO | top, 1.0 | top, 1.1 | top ECO, 1.0 | top ECO, 1.1 | source |
|---|---|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks | PASS, 31 checks | PASS, 31 checks | sign-off, release |
| setup, func, SS | 943 ps (1.06 GHz) | +23.0 ps | +15.8 ps | +42.0 ps | +33.5 ps | +22.1 ps | +28.8 ps | sign-off |
| setup, func, FF | met | +333.7 ps | +333.7 ps | +266.4 ps | +288.6 ps | +266.4 ps | +288.4 ps | sign-off |
| setup, shift, SS | 10 ns | +4,748.5 ps | +4,748.5 ps | +376.0 ps | +439.0 ps | +137.7 ps | +311.0 ps | sign-off |
| hold, SS | met | +24.8 ps | +24.8 ps | +24.1 ps | +26.6 ps | +24.1 ps | +26.6 ps | sign-off |
| hold, FF | met | +8.1 ps | +8.1 ps | +5.7 ps | +9.0 ps | +5.7 ps | +9.0 ps | sign-off |
| flat timing, top with twelve tiles | setup and hold at SS and FF, func and shift | | | setup +14.6 ps SS, hold +6.4 ps FF | setup +16.7 ps SS, hold +8.5 ps FF | setup +8.7 ps SS, hold +6.4 ps FF | setup +10.0 ps SS, hold +8.5 ps FF | `flat-timing`, `flat-timing-eco` |
| RVT / LVT / SLVT share | SLVT at most 28%; RVT at least 32% after the ECO | 59.6 / 31.8 / 8.6% | 74.6 / 19.0 / 6.4% | 78.0 / 11.5 / 10.5% | 75.7 / 12.3 / 11.9% | 91.5 / 4.9 / 3.6% | 82.7 / 9.0 / 8.4% | `vt-mix`, `vt-mix-eco` |
| cells swapped by the ECO | | | 3,718 | |  | 10,447 | 4,607 | ECO stage |
| leakage at TT, the top's SRAMs included | recovered by the ECO | 28.5 uW | 23.3 uW | 4.06 mW | 3.97 mW | 3.93 mW | 3.95 mW | sign-off |
| power at TT, workload | | 8.11 mW | 8.06 mW | 312.8 mW | 310.5 mW | 311.3 mW | 309.4 mW | sign-off |
| the same without the SRAMs' stated power | | 8.11 mW | 8.06 mW | 219.8 mW | 217.5 mW | 218.3 mW | 216.4 mW | sign-off, less 93.0 mW |
| static IR drop, VDD / VSS | tile 0.5%, top 1.5% | 0.18 / 0.18% | 0.18 / 0.18% | 0.59 / 0.76% | 0.49 / 0.76% | 0.59 / 0.75% | 0.49 / 0.75% | sign-off |
| port skew, core_clk, SS | within 5% of the period (47.2 ps) of the mean | 7.3 ps | 7.3 ps | 25.2 ps | 34.7 ps | 25.2 ps | 34.7 ps | sign-off |
| clock insertion of port registers, SS | | 224 ps | 224 ps | 546 ps | 502 ps | 546 ps | 502 ps | sign-off |
| cells, routed | | 24,821 | 24,821 | 77,455 (9,602 hold buffers) | 66,635 (3,568 hold buffers) | 77,455 | 66,635 | sign-off |
| cells, synthesized | about 30,000 and 16,000 (estimates); locked `cells` setting 60,000 and 90,000, of which synthesis may reach 1.5 times | 22,364 | 22,364 | 44,797 | 44,797 | 44,797 | 44,797 | sign-off |
| outline | tile at most 6,905 um2, top at most 165,500 um2 | 83.00 x 83.16 um, 6,902 um2 | same | 542.81 x 304.83 um, 165,464 um2 (1.78:1), channels 8.15 um | same as 1.0 | same | same | sign-off goals, `outline-check` |
| utilization | tile 54% at RTL freeze | 54.1% of the core | same | 75.7% with the SRAMs | 74.6% with the SRAMs | same | same | sign-off, `outline-check` |
| throughput | 5.0 cycles per pixel | | | 5.000 | 5.000 | 5.000 | 5.000 | top testbench, workload run |
| routability of the top | no overflow before detailed routing | | | 0 overflow on the tracks (all gcell edges have free tracks), router closes to 4 markers, sign-off DRC clean | 0 overflow on the tracks, sign-off routing and DRC clean | same | same | router log, sign-off |
| DRC, LVS | no error class beyond a stock block's; LVS clean | pass | pass | pass | pass | pass | pass | sign-off |
| slew, capacitance | Liberty's limits | clean | clean | clean | clean | clean | clean | sign-off |
| equivalence | proved | pass | pass | pass (7,290 of 7,290 tile inputs, 14,095 registers against the RTL) | pass | pass | pass | sign-off |
| coverage, lines / branches | 90% | 100 / 100% | 100 / 100% | 99.7 / 99.6% | 99.7 / 99.6% | 99.7 / 99.6% | 99.7 / 99.6% | sign-off |
| mutants, all / control | 85% / 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off |
| scan | 5 chains in the tile, 16 at the top | 5 chains of 603 or 604 flops | | 15 core chains of 3,350 or 3,351, one of 62 `cfg_clk` flops | 15 core chains of 3,350 or 3,351, one of 62 `cfg_clk` flops | |  | `scan-sim` on the routed netlists |
| four-state reset | no control output unknown after reset | none | | none | none | |  | `reset-x` |

The top's three surviving mutants are treated under Open below.

## What is closed and what is open

Closed: the specification, interface, review table and integration notes;
the reference model and its vectors; the RTL, frozen at commit fee2233 with
two later changes: commit 00eed6c, which carries the tile scan chains in the
top's RTL in the stitch's order because the sign-off equivalence reports of
runs 14 and 16 found the stitched tile inputs against RTL ties, and the SRAM
clock gates toward release 1.2 (commits 7176e2e and 1ec2625), for the SRAMs'
clock power in release 1.1's power report; the
testbenches, with coverage on both levels in CI; the constraints of both
levels in func and shift; the flow from RTL to GDS on both levels with its
own checks; scan chains, their buffer trees and their shift simulation; the
clock tree, power grid and test trees of the top (runs/10_top_clock_tree.rst,
runs/11_top_power_grid.rst, runs/13_top_scan_path.rst); the leakage ECO of
both levels with a setup reserve per path class (runs/12_top_leakage_eco.rst);
flat timing of the top with its twelve routed tiles, frozen and ECO; the
hand-off views of all four levels (doc/integration.rst); release 1.0,
in which all four configurations are `SIGNOFF PASS` in one `make signoff`
with release runs (runs/14_release.rst); and release 1.1, the recovered top,
signed off the same way (runs/16_release_1_1.rst).

Open:

- Release 1.2 is not made (signoff/pending, `release_1_2`). The SRAM clock
  gates meet their power targets on run 39 in partial sign-off runs only.
  The tile is unchanged: the flow of this commit rebuilt it from an empty
  folder (`make -f flow/Makefile tile-gds`) to a DEF of the same SHA-256 as
  release 1.1's.
- Run 39 has 6,369 hold buffers against release 1.1's 3,568 and 12 ps less
  setup slack at SS, from a deeper clock tree on a wider placement
  (runs/17_sram_clock_gates.rst). Which placement step moved the registers
  was not traced.
- A mutant that raises an SRAM's ce_in in cycles where nothing is read or
  written (the sign-off draw set one aside by rule: the row store's
  `read_hit` stuck at 1) opens the gate with it, so the SRAM clock check
  passes, and four always-enabled row stores would stay under the power
  count's 25 mW limit. `make sram-access` now fails on it. Every read whose
  word is not used must fall in a cycle that the specification allows for
  its SRAM group (section SRAM clock gating: the row store's reset, first
  row, last pixel and frame end reads, none for the line SRAMs), as often
  as its table says for the stereo workload and the flow case, and the bad
  case `sram-access-enable-bad` fails on the row store alone. The check
  runs on the RTL in `make signoff` only, not in the sign-off command's
  mutant draw, and its counts hold for those two runs alone.
- Three mutants survive the top's draw in every sign-off run (the mutant
  check still passes, at 29 of 30 and 18 of 20). Each is proved harmless
  at its module's scope under the top's input conditions, which every top
  bench run checks (`make scope-proofs`; tb/README.rst, Proofs at module
  scope): `head_gate` at the window loader, `read_wait` at the reference
  patch, and `ring_load` in two parts, the window loader with `win_data`
  compared only while `win_valid` is high and the spine and tile, which
  take `win_data` only then (`tb/formal/prove_window_path.sh`). The proofs
  of the whole top still end without an answer, so the row stays in
  signoff/pending (`mutant_proofs`). These proofs ran after the release
  and are not part of `make signoff`.
- The project's own equivalence run of the synthesized top (`top-equiv`)
  ends inconclusive at its 1,800 s budget (signoff/pending, `top_equiv`);
  the sign-off command's proof of the same netlist passes.
- After the recovery the leakage ECO swaps 4,607 cells to RVT at the top,
  against 10,447 in release 1.0, and ends at 82.7% RVT against 91.5%
  (the floor is 32%). Most of release 1.0's swaps were crosstalk and hold
  buffers with slack to spare, and those buffers are gone; the ECO stops
  when no cell has slack beyond its path class's reserve.
- The top still has 3,568 hold buffers, most on the D pins of `u_hyp_gen`,
  `u_spine_regs` and `u_csr` (2,277), which are padded at global route
  where the routed clock moves their skew. Their cause was not traced
  further (runs/15_top_recovery.rst).
- The sign-off DRC deck checks a sample of windows (341 of the top's 1,705
  and 36 of the tile's 81 in each run), as its note says. A second draw on
  the release layouts (`--only drc --seed 2` on the ECO top and ECO tile)
  passed too. How far the two draws overlap was not measured, and the
  windows that neither drew were not checked.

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
(`make conditions`, and its bad case), the same runs with the check that
each SRAM's clock pin pulses in exactly the cycles in which its ce_in is
high (`make sram-clocks`, and its bad case),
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
outline, four-state reset with the SRAMs' clock pins and enables, flat timing
of both hierarchies, scan shift simulation, the top bench's SRAM clock check
on the synthesized and routed top, and the SRAM enable shares), each with its
bad case. It fails if any step fails.
`SIGNOFF_FLAGS=--release` makes the sign-off runs release runs. A whole
sign-off run of the top takes about an hour and up to 36 GB, so the runs go
one at a time. For release 1.0 the whole command took 2 h 25 min on 8
threads, and its largest process held 21.7 GB.
