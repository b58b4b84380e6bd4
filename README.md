# Atria-PME

Atria-PME is a PatchMatch engine for slanted-plane stereo depth and affine
optical flow, in the ASAP7 kit at 1.06 GHz (943 ps at SS). For every pixel it
forms twelve candidate hypotheses, scores each on its own tile over a 9x9
patch sampled at stride 2, and keeps the cheapest, at one pixel every five
cycles. The tile (`pme_tile`) is hardened once and placed twelve times. The
top (`pme_top`) holds the tiles, 26 line SRAMs and 4 row store SRAMs along a
horizontal spine. Each level also has a leakage ECO (`pme_tile-eco`,
`pme_top-eco`), and release 1.4 adds the ERROR_LINE register to the top as a
metal-only ECO of its leakage ECO (`pme_top-meco`).

<img src="doc/images/pme_top_meco_route.png" width="480" alt="Routed metal ECO top of release 1.4">

The routed metal ECO top of release 1.4, from its release build (run 59,
commit f6392e2; the same pixels as the picture from run 58's build): two
rows of six tiles, the line SRAMs in facing pairs from the west-end logic,
the row stores at the east end of the spine beside the loop, and the M8 and
M9 supply mesh over all of it. Green rings mark the 62 spare groups of the
base layout, and red dots the 174 spares that the ERROR_LINE change takes,
all at the west end beside the register port (close-up in
doc/images/pme_top_meco_west.png).

## Releases

| release | commit | what changed | sign-off |
|---|---|---|---|
| 1.0 | 028c6e3 | first release of both levels and their leakage ECOs | all four `SIGNOFF PASS` (run 26) |
| 1.1 | b88943e | area and power recovery at the top | all four `SIGNOFF PASS` (run 35) |
| 1.2 | d6ee50d | SRAM clock gates at the top | all four `SIGNOFF PASS` (run 42) |
| 1.3 | 8f7994c | spare cells in the top's base layout | all four `SIGNOFF PASS` (run 56) |
| 1.4 | f6392e2 | ERROR_LINE register as a metal-only ECO on release 1.3's ECO top (`pme_top-meco`) | all five `SIGNOFF PASS` (run 59) |

Release 1.4's metal ECO top (`pme_top-meco`), with the ECO tile, is the one
to integrate (integration notes). A release is signed off by one `make
signoff SIGNOFF_FLAGS=--release` on a clean clone of its commit, which still
builds as it is. Each of runs 26, 35, 42, 56 and 59 passed 28 checks on
`pme_tile`, 30 on `pme_top`, 29 on `pme_tile-eco` and 31 on `pme_top-eco`,
and run 59 also 31 on `pme_top-meco`. The run records in runs/ tell the
story of each release.

Since release 1.4 only the constraints have changed: they time `scan_en`
in shift, where release 1.4's held it constant, and the sign-off
configuration lists the register port's crossings in shift too (commits
471b838, d6258a8 and d9cc745). The layouts of all five levels are release
1.4's, byte for byte. Run 61 signed them off with the new constraints on
commit d9cc745, by the commands of `make signoff SIGNOFF_FLAGS=--record`,
some of them side by side (run record *scan_en timed in shift*):
`SIGNOFF PASS` on every level, with 27, 29, 28, 30 and 30 checks
passed, since a run that writes the record does not check it, and every
own check and bad case as required. No release has been made of this
state.

## Targets and results

Every figure below comes from run 61 on commit d9cc745, from the sign-off
command's reports and the project's own checks (named in brackets). Its
layouts are those of release 1.4, byte for byte, signed off with the
current constraints, which time `scan_en` in shift; the top and the ECO top
are release 1.3's. Releases 1.2 and 1.3 have their figures in their run
records. Slacks are in ps at SS and FF with 5% OCV, 28 ps setup and 8 ps
hold uncertainty, on extracted parasitics after routing, worst over func
and shift unless a mode is named.

| target | requirement | tile | tile ECO | top | top ECO | top metal ECO |
|---|---|---|---|---|---|---|
| setup, func, SS | 943 ps (1.06 GHz); 1.3 at least +20 | +23.0 | +15.8 | +25.0 | +24.6 | +24.6 |
| setup, func, FF | met | +333.7 | +333.7 | +128.3 | +128.3 | +128.3 |
| setup, shift, SS | 10 ns | +4,584.7 | +4,584.7 | +910.6 | +910.6 | +910.6 |
| hold, SS | met | +24.8 | +24.8 | +29.9 | +29.9 | +30.5 |
| hold, FF | met | +8.1 | +8.1 | +7.6 | +7.6 | +7.6 |
| top with twelve tiles, setup SS / hold FF (`flat-timing`) | met | | | +16.7 / +8.5 | +10.0 / +8.5 | +10.0 / +7.6 |
| `scan_en` in shift with the tiles flat: longest delay at SS (setup), shortest at FF (hold) (`flat-timing`) | met | | | 3,427.7 ps (+2,359.4) / 374.6 ps (+357.6) | 3,427.7 ps (+2,359.4) / 374.6 ps (+357.6) | 3,306.3 ps (+2,484.3) / 363.8 ps (+342.3) |
| RVT / LVT / SLVT, % (`vt-mix`) | SLVT at most 28, RVT at least 32 after the ECO; 1.3 at least 74.4 | 59.6 / 31.8 / 8.6 | 74.6 / 19.0 / 6.4 | 70.5 / 16.1 / 13.4 | 77.0 / 12.5 / 10.4 | 77.0 / 12.5 / 10.4 |
| cells swapped by the ECO | | | 3,718 | | 4,634 | none: 174 spares taken, 265 nets rerouted |
| leakage at TT, SRAMs included | lower after ECO | 28.5 uW | 23.3 uW | 3.99 mW | 3.97 mW | 3.97 mW |
| SRAMs, Liberty power (`sram-power`) | at most 25 mW; 1.3 within 2% of 1.2 | | | 13.15 mW | 13.15 mW | 13.15 mW |
| power at TT, workload | 1.3 within 2% of 1.2 | 8.11 mW | 8.06 mW | 235.6 mW | 234.7 mW | 234.7 mW |
| the same less the SRAMs' stated 93.0 mW | | | | 142.6 mW | 141.7 mW | 141.7 mW |
| static IR drop, VDD / VSS, % | tile 0.5, top 1.5 | 0.18 / 0.18 | 0.18 / 0.18 | 0.59 / 0.76 | 0.59 / 0.75 | 0.59 / 0.75 |
| port skew, core_clk, func, SS | at most 47.2 | 7.3 | 7.3 | 24.0 | 24.0 | 22.7 |
| clock insertion of port registers, SS | | 224 | 224 | 517 | 517 | 518 |
| cells, routed (hold buffers) | | 24,821 | 24,821 | 70,857 (4,313) | 70,857 | 70,857 |
| spare groups, cells (`spares`) | specification, *Spare cells* | | | 62, 1,116 | 62, 1,116 | 62, 1,116; 174 taken (`spares-meco`) |
| cells, synthesized | at most 1.5 times the locked `cells` setting (60,000, 90,000) | 22,364 | 22,364 | 44,741 | 44,741 | 44,859 |
| outline (`outline-check`) | tile at most 6,905 um2, top 165,500 um2 | 83.00 x 83.16 um | same | 542.81 x 304.83 um, channels 8.15 um | same | same |
| utilization | tile 54% | 54.1% | same | 74.8% | same | same |
| throughput, workload bench | 5.0 cycles per pixel | | | 5.000 | same | same |
| coverage, lines / branches, % | 90 | 100 / 100 | 100 / 100 | 99.7 / 99.6 | same | 99.7 / 99.6 |
| mutants killed, all / control | 85% / 70% | 30/30, 20/20 | 30/30, 20/20 | 29/30, 18/20 | same | same |
| scan shift (`scan-sim`) | 5 chains in the tile, 16 at the top | 5 of 603 or 604 flops | | 15 of 3,358 or 3,359, one of 62 | | 15 of 3,358 or 3,359, one of 62; 37 of 37 taken spare flops shift (`scan-sim-meco`) |
| four-state reset (`reset-x`) | no control output unknown after reset, no SRAM clock or ce_in after the first reset cycle | none | | none | | ERROR_LINE reads 0; its 22 row copies unknown until the first frame (`reset-x-meco`; `reset-x-meco-all` fails, a listed miss) |

DRC (no error class beyond a stock block's), LVS, slew and load,
equivalence and routing pass on all five levels in run 61, as in the
release runs 42, 56 and 59, and by the router's log the top's global
routes leave no overflow on the tracks.

Sign-off adds each SRAM's stated power (2.5 mW a line SRAM, 7.0 mW a row
store) beside its Liberty power, so its total counts the SRAMs twice. Both
power targets of release 1.2 are met; the gates cost hold buffers, cells
and setup margin (see Open).

## Closed

Releases 1.0 to 1.4 are signed off, with their specification,
interface, design review, integration notes and reference model. The RTL,
frozen at fee2233, changed since for the tile scan chains (00eed6c) and the
SRAM clock gates (7176e2e, 1ec2625). The testbenches run with coverage on
both levels in CI. The flow takes both levels from RTL to GDS, spare cells,
leakage ECO and hand-off views included, with its own checks, and makes the
metal ECO top on the spares with its own checks. Since run 61 `scan_en`
is timed in shift on every level, against both clocks at the top.

## Open

The first three items are rows of signoff/pending, under the names given.

- **Hold buffers and setup of the gated top** (`top_hold_buffers`). Release
  1.3 has 4,313 hold buffers, 70,857 cells and +25.0 ps at SS (run 56),
  against 3,568, 66,635 and +33.5 ps in release 1.1 (run 35) and targets of
  at most 3,600, 67,000 and at least +28 ps. The trace of runs 34 and 40
  puts the cause in a clock tree balanced about 51 ps later to one wide
  clock gate copy.
- **Mutant survivors** (`mutant_proofs`). Three mutants survive the top's
  draw (the check passes at 29 of 30 and 18 of 20 in runs 42, 56, 59 and 61). Each is
  proved harmless at its module's scope (testbench notes, *Proofs at module
  scope*), but the proofs of the whole top end without an answer.
- **Own top equivalence run** (`top_equiv`), inconclusive at its 1,800 s
  budget. The sign-off command's proof of the same netlist passes.
- **ERROR_LINE after reset.** The 22 row copies of ERROR_LINE in release
  1.4 stay unknown after reset until the first frame (`reset-x-meco-all`
  fails, a listed miss; run 59), and a line error before the first frame
  would capture an unknown row. No run covers that case.
- **SRAM checks.** An enable raised in cycles with no access passes the
  clock check. `make sram-access` fails it, on the RTL of two bench runs
  only, and misses a fault upstream of a line SRAM's data register (run
  record of release 1.2, *What was not done*).
- **DRC sample.** Each run checks 341 of the top's 1,705 windows and 36 of
  the tile's 81 (run 56). A second draw was made on release 1.0 only (run
  26), and windows that no draw took are unchecked.
- **Flow.** The port clock step judges skew on the flow's extraction, 30.7
  ps off sign-off's but within 2.5 ps a leaf (run 41). The gate split's
  header claims 120 um copies; the split is by equal counts.

## How to build and test

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`,
default `/opt/orfs/flow`), Verilator, KLayout, Python 3 with pytest, the
machine's `signoff` command, which is the project's sign-off, and the
synthesis, router, simulator and equivalence tools. tools/ holds all that
names them, and its notes give their versions and which tool runs each step.

    make test

runs what CI runs (`.ci/run` installs pytest and calls it): the model's
tests, the committed vectors against a fresh run, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the nine top bench runs
with the proofs' input checks and the SRAM clock check (`make conditions`,
`make sram-clocks`, with bad cases), the tile through placement with its
scan shift simulation and equivalence, `signoff run --early` on both
levels, and the floorplan and scan check.

    make -f flow/Makefile all handoff eco eco-handoff

builds both levels to GDS with their leakage ECOs and collects each level's
GDS, LEF, Liberty, netlist, SPEF and constraints in `build/LEVEL/handoff`
(7 min on 8 threads in run 56). `make meco-project meco-synth` and then
`make -f flow/Makefile top-meco top-meco-handoff` make the metal ECO top
from the patched RTL and put its views in `build/pme_top_meco/handoff`.
In run 59 the build of all five levels took 26 min.

    make signoff

rebuilds every level and the metal ECO top, runs the sign-off command
whole on the five levels one at a time, and the project's own checks on
the routed layouts with their bad cases. `SIGNOFF_FLAGS=--release` makes
them release runs. Run 59, on the five levels of release 1.4, took 4 h 10
min on 8 threads, 62, 68 and 67 min of it for the top, the ECO top and the
metal ECO top, and its largest process held 21.1 GiB.
