# txeq

txeq is the transmit pre-emphasis and peak limiter of one transmit chain of a
satellite gateway modem. It takes 12-bit complex samples, equalizes them in
the frequency domain with a 64-point overlap-save FFT, limits their peak
magnitude with a threshold set by a Lagrange multiplier, and drives a DAC PHY
on its own clock. Release 3.1 is release 3.0, the 1.25 GHz speed grade, with
a read-only RELEASE register at 0x140 (0x04E2_0301) made in the metal layers
alone on 3.0's spare cells: one flat ASAP7 block of 192.6 x 120.4 um with 11
SRAM macros, timed at 800 ps on dsp_clk and dac_clk in functional, scan shift
and at-speed capture modes, with 3.0's cells, places, pins and outline. The
modem places four copies, one per transmit chain.

![Routed layout](doc/images/txeq_routed_g125_eco_apb.png)

The north-west corner of the release 3.1 layout (run 20, commit 9aa6c6d): the 22
spare cells that the ECO uses (red) and the 53 nets it routes (blue), over
3.0's cells (grey) and the two tap-set memories of the north edge. `make
g125-eco-layout` draws it, with the whole die in
`doc/images/txeq_routed_g125_eco.png`; 3.0's layout is
`doc/images/txeq_routed_g125.png`.

## Status

Release 3.1 is signed off. Run 20 was `make signoff` in a fresh clone
(build/ linked to an empty folder, an empty home, the locked limits beside
it): it rebuilt release 3.0, applied the ECO to its routed layout, built the
3.1 views and spare list and gave SIGNOFF PASS for
`signoff/txeq_g125_eco.toml` (31 passed, the lock and the frozen check with
3.0's base layers and its M6 and M7 among them), with an empty
`signoff/pending` and every project check passed (`make g125-eco-check`).
The clone was first made at 7ed68ec and moved forward to 9aa6c6d, which
corrects three planted faults of the 3.1 configuration; the rerun rebuilt
nothing. The release run (`signoff run signoff/txeq_g125_eco.toml
--release`) on the same build gave SIGNOFF PASS, 32 passed, with the record
check and all 15 planted faults.

The change uses 22 of 3.0's 726 spare cells and no other cell: no cell was
added, removed, moved or resized, and 54 nets were rerouted. A respin of 3.0
needs eight new masks (V1, M2, V2, M3, V3, M4, V4, M5); the supply straps and
clock trunks on M6 and M7 are unchanged. The design rule deck has checked all
260 windows of the 3.1 layout with no violation. The hand-off SDC views are
now timed against the project's constraints, and the six mutants that
survived in 2.0 and 3.0 have new tests or are shown equivalent. The
specification's Release 3.1 section and runs 19 and 20 give the measurements.
The figures below come from run 20 at 9aa6c6d; the commits after it change
documents, run records and tests only.

Releases 3.0, 2.0, 1.1 and 1.0 keep their own targets (`make signoff-3.0`,
`-2.0`, `-1.1`, `-1.0`). In the same clone `make signoff-3.0` gave SIGNOFF
PASS with every project check and run 18's figures, and `make signoff-1.1`
gave SIGNOFF PASS with every project check. `make signoff-2.0` passed too, and `make signoff-1.0` was not run in that clone (it
passed in run 18; its inputs are unchanged). CI
(`.ci/run`, empty home) passed 32 of 32 steps on a clean checkout of
fa1806d.

Open for 3.1, listed in the specification's Release 3.1 section: of the
five mutants that survive in the changed module, one is equivalent at the
interface clocks and one (an early acknowledge that only moves the cycle in
which DSP_READY rises) fails no test of specified behaviour; the spares left
free were not timed for another use; release 1.0 was not run in run 20's
clone.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Base layers | 3.0's cells, places and fill | 0 cells added, removed, moved or resized; 22 spares used | sign-off frozen, run 20 | met |
| Masks held | M6, M7 and their vias unchanged | unchanged; V1 to M5 change | sign-off frozen, `scripts/gds_layer_diff.py`, runs 19 and 20 | met |
| Die area | 25,500 um2 (bar, locked), frozen outline 23,196 um2 | 23,195.1 um2, 3.0's outline and pins | sign-off goals, run 20 | met |
| Setup at SS, every mode | 800 ps period | slack +15.3 ps (func, capture), +171.0 ps (shift) | sign-off, run 20 | met |
| Hold at FF, every mode | 0 ps | slack +6.2 ps (capture), +6.8 ps (func), +8.1 ps (shift) | sign-off, run 20 | met |
| Test-mode reset bound, shift and capture | 800 ps from the reset ports | +171.0 ps (prdata[9]; 3.0: +220.2) | sign-off, run 20 | met |
| RELEASE at 0x140 | 0x04E2_0301, no wait state, no error, in every state | six tests pass on the RTL and the routed netlist; the four RELEASE tests fail on 3.0 | `tests/unit/release/run.sh`, run 20 | met |
| Crossings and asynchronous inputs | 5.8 ns (scan_en), 800 ps (the rest) | 20 of 20 items | sign-off, run 20 | met |
| Latency, sample in to DAC port | 360 cycles | 177 cycles | bench at 800 ps, workload run | met |
| Throughput | 1 sample a cycle | 1.0 | bench at 800 ps, workload run | met |
| Insertion and skew per fast domain, SS, every mode | 350 ps, 80 ps | dsp_clk 257.9 and 34.5 ps, dac_clk 219.8 and 3.5 ps (func, capture), as 3.0 | `make g125-eco-check`, run 20 | met |
| Muted standard-cell power | 15% of the workload's | 2.7% (1.674 mW against 63.027 mW at TT, 800 ps) | `make idle-ratio`, run 20 | met |
| SLVT share of cells | 35% | 15.6% | `make check-layout`, run 20 | met |
| Utilization | 54%, aim 54% within 1.5 points on 2.0's outline | 54.97% | `make check-layout`, run 20 | met |
| Static IR drop | 2.5% | 1.03% (7.2 mV), macro powers scaled by 1.25/1.125 | sign-off, run 20 | met |
| Power at the workload | none stated | 98.3 mW at TT, of which 15.6 mW is the limits' macro figures added to the instances' 82.7 mW | sign-off, runs 19 and 20 | estimate |
| Scan chains | 16, dsp_clk chains within 5% | 14 of 802 to 803 on dsp_clk; all 16 shift on the routed ECO netlist | `make scan-sim`, run 20 | met |
| M5 density | 15% to 90% | 15.5% to 36.8% | `make check-density`, run 20 | met |
| Hand-off SDC views | no input budget optimistic | inputs within 0.04 ps, outputs 31 to 47 ps pessimistic | `make views-sdc-compare`, run 20 | met |
| Design rules | no violation | 0 violations on all 260 windows (11 seeded draws) | sign-off drc, run 20 | met |

The following stay unmeasured, because the kit and the macro views leave them
so, and the specification's Release sections list them with the rest:

- The SRAM macros have typical views only, so timing and power through them
  are estimates.
- The design rule deck runs on a sample of the die's windows in each run; for
  3.1, eleven seeded draws covered all 260 windows (run 20).
- ASAP7 has no LVS deck, so the layout is traced to the cell pins without
  device extraction.
- 3.0 and 3.1 run 2.0's datapath RTL, so their function rests on 2.0's verification: of 2.0's
  rewritten units only u_clip is proved equal to its 1.1 unit, and the
  others rest on lockstep runs against 1.1, the unit benches and the
  extreme cases.

Releases 2.0, 1.1 and 1.0 keep their sources, constraints and scripts, and
stay buildable with their own commands (below).

## Build

```
make signoff
```

builds release 3.1. It rebuilds release 3.0 to GDS (synthesis of
`g125/design.json` at 800 ps, flow variant `g125`), synthesizes 3.1's
patched copy (`eco/release_3_1.patch`, `g125_eco/design.json`) as the
reference, and runs `make g125-eco-layout` on 3.0's routed database: the
gates of `eco/release_3_1_gates.txt` mapped onto the nearest free spares,
their timing with estimated wires (the stage stops if the reset bound or an
ECO endpoint misses), the changed nets routed with every other net held and
spliced in, the final report and GDS, insertion and skew per mode, and the
pictures. It then builds the 3.1 views and spare list, runs the whole
sign-off of `signoff/txeq_g125_eco.toml` with `--record`, and the project's
own checks on the ECO layout (`make g125-eco-check`): those of 3.0, the
RELEASE bench on the RTL and the routed netlist, and the SDC views against
the constraints. Only SIGNOFF PASS passes, and it ends with `signoff: every
step passed`.

```
make signoff-3.0
make signoff-2.0
make signoff-1.1
make signoff-1.0
```

rebuild and sign off release 3.0 (views in `build/views-3.0`), release 2.0
(`build/views-2.0`), release 1.1 (the ECO on the routed release 1.0 layout,
`build/views-1.1`) and release 1.0 (`build/views-1.0`). These targets fail
on any verdict but SIGNOFF PASS (`scripts/require_pass.sh`), and
`signoff/pending` may hold rows of `txeq_g125_eco` only.

```
make views VIEW_VARIANT=g125_eco VARIANT=g125
```

builds the hand-off views of release 3.1 under `build/views`: the merged GDS,
the LEF abstract (checked to keep every pin of 3.0's), a Liberty timing model
per mode and corner, the routed netlist with and without supply pins, the
SPEF per corner and the three mode SDCs. `make update-views` copies the LEF,
the Liberty models and the model check into `views/`, and `make
update-spares` the spare list with the spares the ECO uses. The sign-off
checks that they equal a fresh build. Release 3.0's are in
`views/release-3.0`. Any layout target takes `VARIANT=g125` for releases 3.0
and 3.1 and `VARIANT=r2` for release 2.0; without it, the targets build
release 1.0.

## Test command

```
make ci
```

CI runs it through `.ci/run`. It runs the model's self-test, the FFT size
check, the testbench through the sign-off command for releases 1.0, 1.1, 2.0
and 3.0 (at 800 ps), the mutants of 2.0, the extreme cases on 1.1 and 2.0,
the lockstep runs of 2.0's rewritten units against 1.1, the unit benches on
2.0 with full-scale vectors, the clip and recheck pair bench, the 800 ps
controller bench, the pass-only test of the release targets, on 3.1 the
patched sources, the testbench with the RELEASE bench through the sign-off
command, the RELEASE bench on the RTL, the synthesis and its equivalence with
the RTL, the documents built without a reStructuredText warning, and on 3.0
the flow through placement with its checks: the equivalence check of the placed
netlist, the early sign-off on the placed layout, the floorplan check, the
spare list, the scan shift simulation, the four-state reset check and the
clock controller bench on the synthesized and placed netlists. It ends with a
line `N passed, N failed`.

## What you need

- The sign-off command `signoff`, which is the project's sign-off. Only
  SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools listed in
  `tools/README.rst`, which also says which tool runs each step. Every command
  line that names them is in `tools/`.
- OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, OpenROAD for
  pictures, KLayout, Verilator, ImageMagick for the README picture, and
  Python 3 with NumPy and pytest. The density check needs a Python with the
  klayout module, which `$PYTHON_EXE` names.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file |
| `r2/` | release 2.0's rewritten modules and its design file |
| `g125/` | release 3.0's design file (2.0's sources at 800 ps) |
| `g125_eco/` | release 3.1's design file (3.0's sources with the RELEASE patch) |
| `model/` | the bit-exact reference model, the macros' behavioural models and the cell models for the project's own simulations |
| `tb/`, `tests/` | the top-level testbench, the controller, scan, reset and idle benches, the case generators and their cases, the planted faults, unit and lockstep tests |
| `constraints/` | one SDC per mode: func, shift, capture; release 3.0's in `constraints/g125` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, the hand-off views and the checks on them, for release 1.0 and variants `r2`, `g125` (spare cells, chain reorder) and `g125_eco` (the metal-only ECO) |
| `scripts/` | CI, the FFT size check, the floorplan, layout, scan, power and view scripts |
| `signoff/` | the locked limits, the sign-off configurations of releases 1.0, 1.1, 2.0, 3.0 and 3.1, the ECO's frozen table, the mutant reviews and the pending list |
| `eco/` | the release 1.1 patch of the RTL and the testbench, the release 3.1 patch of the RTL and its gates on 3.0's netlist |
| `views/` | the committed LEF abstract, Liberty models and spare list of release 3.1, and the models' comparison with the flat block; release 3.0's in `views/release-3.0`, 2.0's in `views/release-2.0`, 1.1's in `views/release-1.1` and 1.0's in `views/release-1.0` |
| `doc/` | the specification, the interface, the integration notes and the design review |
| `runs/` | the table of runs, the sign-off figures and a record of each run that decided something |
| `tools/` | tool command lines and scripts, with their versions |
