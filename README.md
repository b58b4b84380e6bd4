# Atria-PME

Atria-PME is a PatchMatch engine for slanted-plane stereo depth and affine
optical flow, in the ASAP7 kit at 1.06 GHz (943 ps at SS). For every pixel it
forms twelve candidate hypotheses, scores each on its own tile over a 9x9
patch sampled at stride 2, and keeps the cheapest, at one pixel every five
cycles. The tile (`pme_tile`) is hardened once and placed twelve times; the
top (`pme_top`) holds the tiles, 26 line SRAMs and 4 row store SRAMs along a
horizontal spine.

![Routed top level](doc/images/pme_top_route_1_2.png)

The picture is the routed top of release 1.2, drawn from its release build
(run 42, commit d6ee50d) by `make -f flow/Makefile doc-route-picture`: two
rows of six tiles, the line SRAMs in facing pairs from the west-end logic,
the row stores as two facing pairs at the east end of the spine with the
loop beside them, and the M8 and M9 supply mesh over all of it. Release
1.1's top (run 34, commit ab9d32d) is in doc/images/pme_top_route_recovery.png
and release 1.0's (run 26, commit 028c6e3) in doc/images/pme_top_route.png.

## Releases

| release | commit | what changed | sign-off |
|---|---|---|---|
| 1.0 | 028c6e3 | first release of both levels and their leakage ECOs | `SIGNOFF PASS` pme_tile, pme_top, pme_tile-eco, pme_top-eco (release runs) |
| 1.1 | b88943e | area and power recovery at the top (below) | `SIGNOFF PASS` pme_tile, pme_top, pme_tile-eco, pme_top-eco (release runs) |
| 1.2 | d6ee50d | SRAM clock gates at the top (below) | `SIGNOFF PASS` pme_tile, pme_top, pme_tile-eco, pme_top-eco (release runs) |

Each release is named by its commit, and each release's commit still
builds as it is. Release 1.2 is the one to integrate.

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

## Release 1.2: SRAM clock gates

Release 1.2 keeps release 1.1's tile and changes the top to cut the SRAMs'
clock power. The SRAMs drew 89.6 mW of release 1.1's 310.5 mW workload power
at TT, all of it clock pin energy that the macro model charges on every edge
whatever ce_in is. Each SRAM wrapper now clocks its macro through a clock
gate of its own, open exactly while ce_in is high, with its test enable on
scan_en (specification, section *SRAM clock gating*). This is an RTL change
after the freeze, made for the power figure above; no port and nothing of
the locked testbench changed. The flow places each gate beside its SRAM's
clock pin and joins the gate's clock input to the tree so that the SRAM pin
keeps its window about 60 ps before the flops' mean
(runs/17_sram_clock_gates.rst). The first record run of this top failed
the port skew by 3.3 ps, so the flow's port clock step now also hangs a
leaf whose port registers come late one level higher in the tree, and it
counts the registers at the scan ports as the sign-off command does
(runs/19_release_1_2.rst, runs 41 and 42).

On a clean clone of commit d6ee50d, `make signoff SIGNOFF_FLAGS=--release`
rebuilt run 42's layouts byte for byte, ran the sign-off command in release
mode on all four configurations and the project's own checks, and exited 0
after 2 h 15 min (runs/19_release_1_2.rst):

    SIGNOFF PASS pme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pme_tile-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pme_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

The figures of release 1.2 below come from that run, those of release 1.1
from its own release run.

| figure | release 1.1, top | release 1.2, top | release 1.1, top ECO | release 1.2, top ECO | source |
|---|---|---|---|---|---|
| power at TT, workload | 310.47 mW | 235.77 mW | 309.45 mW | 235.08 mW | sign-off power |
| the same without the SRAMs' stated power (93.0 mW) | 217.47 mW | 142.77 mW | 216.45 mW | 142.08 mW | sign-off power less 93.0 mW |
| SRAMs, Liberty power (at most 25 mW) | 89.62 mW | 13.15 mW | 89.62 mW | 13.15 mW | `sram-power` |
| cells, routed | 66,635 | 71,676 | 66,635 | 71,676 | sign-off |
| hold buffers | 3,568 | 6,546 | 3,568 | 6,546 | `hold-buffers` |
| setup, func, SS | +33.5 ps | +24.4 ps | +28.8 ps | +24.4 ps | sign-off slack |
| hold, FF | +9.0 ps | +8.4 ps | +9.0 ps | +8.4 ps | sign-off slack |
| clock insertion of port registers, SS | 502 ps | 550 ps | 502 ps | 550 ps | sign-off clocks |
| port skew, core_clk, SS (at most 47.2 ps) | 34.7 ps | 34.7 ps | 34.7 ps | 34.7 ps | sign-off clocks |
| RVT share | 75.7% | 72.3% | 82.7% | 74.4% | `vt-mix`, `vt-mix-eco` |

Both power targets are met. The SRAMs draw 13.15 mW against at most 25 mW,
and the workload power at TT is 74.7 mW (ECO 74.4 mW) below release 1.1's
against at least 55 mW. On the stereo workload 3.19 of the 30 SRAMs are
enabled in an average cycle (`make sram-access`), which predicted 13.0 mW.
The gates cost hold buffers, cells and setup margin, because the clock tree
was balanced about 51 ps later to one wide copy of the register port's
active configuration gate (runs/18_gating_hold_trace.rst). The work to win
that back is below.

## Toward release 1.3: hold buffers and setup

The trace of run 40's extra hold buffers named three fixes: wide clock
gates split by 120 um bins, a placement region for the register port's
tables, and the tiles' clock pins kept together. Runs 43 to 50 tried them
(runs/20_top_hold_recovery.rst). The best, run 48, reached 5,435 hold
buffers, 69,781 cells and +22.1 ps of setup at SS in sign-off (ECO +19.5
ps), against targets of at most 3,600, at most 67,000 and at least +28 ps.
With release 1.2's port clock step (run 50) the flow gave 5,708 hold
buffers, 70,060 cells and +5.3 ps of setup. Most of the gap lies on the
spine's candidate registers, whose generator branch the tree builder makes
shallower than release 1.1's. Every target is missed and setup came out
worse than release 1.2's, so main keeps release 1.2's flow; the steps of
runs 43 to 50 stay in the history (signoff/pending, `release_1_3`).

## Targets and measured results

Every figure comes from a release run, of commit b88943e for release 1.1
and of commit d6ee50d for release 1.2: the sign-off command's four
reports, and the project's own checks (named in the source column) on the
same layouts. The tile and the ECO tile are the same layouts in every
release, and their figures are the same. Release 1.0's top is in the table
of release 1.1 above and in runs/14_release.rst. Slacks are at SS and FF with
5% OCV and 28 ps setup and 8 ps hold uncertainty, on extracted parasitics
after routing, worst over both modes unless a mode is named.

| target | requirement | tile | tile, ECO | top, 1.1 | top, 1.2 | top ECO, 1.1 | top ECO, 1.2 | source |
|---|---|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks | PASS, 31 checks | PASS, 31 checks | sign-off, release |
| setup, func, SS | 943 ps (1.06 GHz) | +23.0 ps | +15.8 ps | +33.5 ps | +24.4 ps | +28.8 ps | +24.4 ps | sign-off |
| setup, func, FF | met | +333.7 ps | +333.7 ps | +288.6 ps | +278.3 ps | +288.4 ps | +271.6 ps | sign-off |
| setup, shift, SS | 10 ns | +4,748.5 ps | +4,748.5 ps | +439.0 ps | +411.9 ps | +311.0 ps | +411.9 ps | sign-off |
| hold, SS | met | +24.8 ps | +24.8 ps | +26.6 ps | +26.9 ps | +26.6 ps | +29.1 ps | sign-off |
| hold, FF | met | +8.1 ps | +8.1 ps | +9.0 ps | +8.4 ps | +9.0 ps | +8.4 ps | sign-off |
| flat timing, top with twelve tiles | setup and hold at SS and FF, func and shift | | | setup +16.7 ps SS, hold +8.5 ps FF | setup +16.5 ps SS, hold +8.5 ps FF | setup +10.0 ps SS, hold +8.5 ps FF | setup +10.0 ps SS, hold +8.5 ps FF | `flat-timing`, `flat-timing-eco` |
| RVT / LVT / SLVT share | SLVT at most 28%; RVT at least 32% after the ECO | 59.6 / 31.8 / 8.6% | 74.6 / 19.0 / 6.4% | 75.7 / 12.3 / 11.9% | 72.3 / 14.7 / 13.1% | 82.7 / 9.0 / 8.4% | 74.4 / 13.3 / 12.3% | `vt-mix`, `vt-mix-eco` |
| cells swapped by the ECO | | | 3,718 | | | 4,607 | 1,518 | ECO stage |
| leakage at TT, the top's SRAMs included | recovered by the ECO | 28.5 uW | 23.3 uW | 3.97 mW | 3.99 mW | 3.95 mW | 3.98 mW | sign-off |
| SRAMs, Liberty power at TT, workload | at most 25 mW (release 1.2) | | | 89.62 mW | 13.15 mW | 89.62 mW | 13.15 mW | `sram-power` |
| power at TT, workload | at least 55 mW below release 1.1 (release 1.2) | 8.11 mW | 8.06 mW | 310.5 mW | 235.8 mW | 309.4 mW | 235.1 mW | sign-off |
| the same without the SRAMs' stated power | | 8.11 mW | 8.06 mW | 217.5 mW | 142.8 mW | 216.4 mW | 142.1 mW | sign-off, less 93.0 mW |
| static IR drop, VDD / VSS | tile 0.5%, top 1.5% | 0.18 / 0.18% | 0.18 / 0.18% | 0.49 / 0.76% | 0.59 / 0.76% | 0.49 / 0.75% | 0.59 / 0.75% | sign-off |
| port skew, core_clk, SS | within 5% of the period (47.2 ps) of the mean | 7.3 ps | 7.3 ps | 34.7 ps | 34.7 ps | 34.7 ps | 34.7 ps | sign-off |
| clock insertion of port registers, SS | | 224 ps | 224 ps | 502 ps | 550 ps | 502 ps | 550 ps | sign-off |
| cells, routed | | 24,821 | 24,821 | 66,635 (3,568 hold buffers) | 71,676 (6,546 hold buffers) | 66,635 | 71,676 | sign-off |
| cells, synthesized | about 30,000 and 16,000 (estimates); locked `cells` setting 60,000 and 90,000, of which synthesis may reach 1.5 times | 22,364 | 22,364 | 44,797 | 44,741 | 44,797 | 44,741 | sign-off |
| outline | tile at most 6,905 um2, top at most 165,500 um2 | 83.00 x 83.16 um, 6,902 um2 | same | 542.81 x 304.83 um, 165,464 um2 (1.78:1), channels 8.15 um | same | same | same | sign-off goals, `outline-check` |
| utilization | tile 54% at RTL freeze | 54.1% of the core | same | 74.6% with the SRAMs | 74.8% with the SRAMs | same | same | sign-off, `outline-check` |
| throughput | 5.0 cycles per pixel | | | 5.000 | 5.000 | 5.000 | 5.000 | top testbench, workload run |
| routability of the top | no overflow before detailed routing | | | 0 overflow on the tracks, sign-off routing and DRC clean | 0 overflow on the tracks (flow), sign-off routing and DRC clean | same | same | router log, sign-off |
| DRC, LVS | no error class beyond a stock block's; LVS clean | pass | pass | pass | pass | pass | pass | sign-off |
| slew, capacitance | Liberty's limits | clean | clean | clean | clean | clean | clean | sign-off |
| equivalence | proved | pass | pass | pass | pass | pass | pass | sign-off |
| coverage, lines / branches | 90% | 100 / 100% | 100 / 100% | 99.7 / 99.6% | 99.7 / 99.6% | 99.7 / 99.6% | 99.7 / 99.6% | sign-off |
| mutants, all / control | 85% / 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off |
| scan | 5 chains in the tile, 16 at the top | 5 chains of 603 or 604 flops | | 15 core chains of 3,350 or 3,351, one of 62 `cfg_clk` flops | 15 core chains of 3,350 or 3,351, one of 62 `cfg_clk` flops | |  | `scan-sim` on the routed netlists |
| four-state reset | no control output unknown after reset, and no SRAM clock pin or ce_in unknown from the first reset cycle's end (release 1.2) | none | | none | none | |  | `reset-x` |

The top's three surviving mutants are treated under Open below.

## What is closed and what is open

Closed: the specification, interface, review table and integration notes;
the reference model and its vectors; the RTL, frozen at commit fee2233 with
two later changes: commit 00eed6c, which carries the tile scan chains in the
top's RTL in the stitch's order because the sign-off equivalence reports of
runs 14 and 16 found the stitched tile inputs against RTL ties, and the SRAM
clock gates of release 1.2 (commits 7176e2e and 1ec2625), for the SRAMs'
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
with release runs (runs/14_release.rst); release 1.1, the recovered top,
signed off the same way (runs/16_release_1_1.rst); and release 1.2, the
SRAM clock gates, signed off the same way (runs/19_release_1_2.rst).

Open:

- Release 1.3 is not made (signoff/pending, `release_1_3`). Release 1.2's
  top has 6,546 hold buffers against release 1.1's 3,568, 71,676
  routed cells and +24.4 ps of setup at SS. The trace found the cause, a
  clock tree balanced about 51 ps later to one wide copy of the register
  port's active configuration gate, which moved the spine's candidate
  registers 20 ps after the generator's where they had been 44 ps ahead
  (runs/18_gating_hold_trace.rst). Its fixes reached 5,435 hold buffers,
  69,781 cells and +22.1 ps at best (run 48), against targets of at most
  3,600, at most 67,000 and at least +28 ps, and main keeps release 1.2's
  flow (runs/20_top_hold_recovery.rst). The gate split's comment says that
  it keeps each copy within 120 um, which its equal-count split does not do.
- The flow's stages load the slow and fast corners in one session. The
  trace read the tiles' clock pins at FF with slow delays there (380.8 ps
  against 264.8 ps with the fast corner alone), so the flow's hold repair
  sees those paths differently from sign-off, which times one corner at a
  time.
- The port clock step judges the spread with the flow's extraction, whose
  arrivals at release 1.2's port registers lay 30.7 ps later than sign-off's,
  within 2.5 ps for every leaf. Release 1.2 passes the port skew at 34.7 ps
  against 47.2 ps.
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
- `make sram-access` counts a line SRAM read as used once its data register
  loads. A fault upstream of that register in the window loader or the
  reference patch (`read_enable` held high in a step, say) raises the read
  and the load together and passes it. The row store's reads are followed
  into the generator and do not have this gap.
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
- The leakage ECO swaps 1,518 cells to RVT at release 1.2's top, against
  4,607 in release 1.1 and 10,447 in release 1.0, and ends at 74.4% RVT
  against 82.7% and 91.5% (the floor is 32%). The ECO stops when no cell has
  slack beyond its path class's reserve, and the gated top keeps less.
- The sign-off DRC deck checks a sample of windows (341 of the top's 1,705
  and 36 of the tile's 81 in each run), as its note says. A second draw on
  release 1.0's layouts (`--only drc --seed 2` on the ECO top and ECO tile)
  passed too, and release 1.2's layouts had one draw only. How far the two draws overlap was not measured, and the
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
one at a time. For release 1.2 the whole command took 2 h 15 min on 8
threads, and its largest process held 21.8 GB.
