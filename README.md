# txeq

txeq is the transmit pre-emphasis and peak limiter of one transmit chain of a
satellite gateway modem. It takes 12-bit complex samples, equalizes them in
the frequency domain with a 64-point overlap-save FFT, limits their peak
magnitude with a threshold set by a Lagrange multiplier, and drives a DAC PHY
on its own clock. Release 3.2 is release 3.1 with less power at full load,
and with a DAC FIFO that discards a tail of fewer than four words left after
a restart: one flat ASAP7 block of 192.6 x 120.4 um with 11 SRAM macros,
rebuilt from RTL and timed at 800 ps on dsp_clk and dac_clk in functional,
scan shift and at-speed capture modes, on 3.0's outline and pins so that it
drops into 3.1's place. Every macro clock pin has its own clock gate, and
register banks that load under an enable sit behind clock gates. RELEASE at
0x140 reads 0x04E2_0302. The modem places four copies, one per transmit chain.

![Routed layout](doc/images/txeq_routed_g125_lp.png)

The release 3.2 layout (working tree at b8a6fa8, whose routed DEF equals run
23's clean clone): the 18 macro clock gates beside their macros' pins and the
51 bank gates (red), over the cells (grey) and the macros. `make g125-lp-picture` draws it.
Release 3.1's ECO is drawn in `doc/images/txeq_routed_g125_eco.png` and
3.0's layout in `doc/images/txeq_routed_g125.png`.

## Status

Release 3.2 is signed off with the mended DAC FIFO. Run 23 was `make
signoff` in a fresh clone of 671b8f4 (build/ linked to an empty folder, an
empty home, the locked limits beside it): it rebuilt release 3.0 to GDS and
3.1's routed layout, built release 3.2 from its RTL to GDS, built the 3.2
views and spare list, and gave SIGNOFF PASS for `signoff/txeq_g125_lp.toml`
(31 passed, the lock, the goals and the frozen check of 3.0's pins and
outline among them), with an empty `signoff/pending` and every project check
passed (`make g125-lp-check`). The release run (`signoff run
signoff/txeq_g125_lp.toml --release`) gave SIGNOFF PASS, 32 passed, with the record check and all 15 planted
faults, the DAC tail one among them. The figures
below come from run 23; the commits after 671b8f4 change documents and run
records only.

At full load, in the window from 5,500 to 13,500 ns of the workload run, 3.2
draws 126.4 mW at TT against 3.1's 140.2 mW: the locked goal of at most
128.0 mW is met, and the aim of 122 mW is not. The macro clock gates save
13.5 mW (the shadow tap set is never clocked while streaming, u_blk's write
clocks run one cycle in four and u_rbuf's read clock one in two), RVT flops
1.3 mW, and the bank gates take out 712 recirculating multiplexers. Every
port gives what 3.1 gives, cycle for cycle, with two exceptions: RELEASE
reads 0x04E2_0302, and after a dac_rst_n pulse that leaves fewer than four
words of a burst to the restarted FIFO, 3.1 sends those words about 1,150
cycles late, just ahead of the next burst, where 3.2 discards them. The
lockstep against 3.1's RTL (24 runs) holds both. The specification's Release
3.2 section and runs 21 to 23 give the measurements.

Releases 3.1, 3.0, 2.0, 1.1 and 1.0 keep their own targets (`make
signoff-3.1`, `-3.0`, `-2.0`, `-1.1`, `-1.0`). In run 22's clone each gave
SIGNOFF PASS with every project check, with their earlier figures (3.0 and
2.0 at a411ec7, 1.1 at 1d72ae8, 3.1 and 1.0 at 282af78, whose inputs for
those releases are the final commit's). In run 23's first clone (0a33096)
`make signoff-3.1` passed again, with every project check and its figures
unchanged. CI (`.ci/run`, empty home) passed 46 of 46 steps on clean
checkouts of b8a6fa8 (51 minutes) and c98fa17 (38 minutes), each beside a
sign-off; the commits after c98fa17 change documents only.

Open for 3.2, listed in the specification's Release 3.2 section: the aim of
122 mW (the circular delay lines were not built for want of area); the proof
of the whole netlist through the bank gates, which stays undecided while each
gated unit is proved; the five mutant survivors of 2.0 and 3.0, of which two
are disproved only under clocks and resets outside the interface rules, two
are undecided and one was not run (`tests/unit/mutant_proofs`); and
69 of the 260 design rule windows of 3.2, which no seeded draw reached.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Power at full load (window 5.5 to 13.5 us, TT) | 128.0 mW (goal, locked); aim 122 mW | 126.4 mW (3.1: 140.2 mW); macros 64.2 with the limits' 15.6, sequential 27.8, combinational 26.0, clock 8.4 | sign-off power, run 23 | bar met, aim not met |
| Die and pins | 3.0's outline, ports, pins and order | frozen check 4 of 4 against 3.0's routed DEF | sign-off frozen, run 23 | met |
| Setup at SS, every mode | 800 ps period | +18.1 ps (func, capture), +285.1 ps (shift) | sign-off, run 23 | met |
| Hold at FF, every mode | 0 ps | +5.4 ps (capture), +5.9 ps (func), +7.8 ps (shift); register to register +7.8 ps | sign-off, run 23 | met |
| Function against 3.1 | every port, every cycle, from every reset, but RELEASE and the late DAC tail | 24 of 24 lockstep runs, the dac_tail run with 3.1's 2 late words and none from 3.2 | `tests/unit/lockstep_chip`, run 23 | met |
| DAC tail after a dac_rst_n pulse | no word late, the next burst starts with its own first word | release swept over the last 14 cycles of a burst: 6 of 6 runs pass at 64 and 128 points; all 6 fail with 3.1's FIFO | `tests/unit/dac_tail`, run 23 | met |
| RELEASE at 0x140 | 0x04E2_0302 | six tests pass on the RTL and the routed netlist | `tests/unit/release/run.sh`, run 23 | met |
| Latency, sample in to DAC port | 360 cycles | 177 cycles | bench at 800 ps, workload run | met |
| Insertion and skew per fast domain, SS, every mode | 350 ps, 80 ps | dsp_clk 279.0 and 57.0 ps, dac_clk 219.8 and 5.2 ps (func, capture); scan_clk 301.9 and 59.8 ps (shift) | `make g125-lp-check`, run 23 | met |
| Muted standard-cell power | 15% of the workload's, at most 3.1's 1.674 mW | 1.207 mW, 1.9% of 62.7 mW | `make idle-ratio`, run 23 | met |
| SLVT share of cells | 35% | 13.8% | `make check-layout`, run 23 | met |
| Utilization | 54% within 1.5 points on 3.0's outline | 55.36% | `make check-layout`, run 23 | met |
| Static IR drop at full load | 2.5% | 1.43% (10.0 mV); the top keeps 1.07% | sign-off, run 23 | met |
| Scan chains | 16, dsp_clk chains within 5%, none across domains | 14 of 802 to 803 on dsp_clk; all 16 shift on the routed netlist | `make scan-sim`, run 23 | met |
| Spare cells | 3.0's grid, 726 placed and free | 726 of 726, all free | `make spare-list SPARE_RELEASE=3.2`, run 23 | met |
| Mutants in the changed modules | 26 of 30, 14 of 20 in control logic | 29 of 30, 16 of 20; every survivor tested | `signoff/txeq_g125_lp_mutants.toml`, run 23 | met |
| Design rules | no violation | 0 violations in 191 of 260 windows (8 seeded draws); 69 sparse windows unchecked | sign-off drc, run 23 | met on 191 windows |

The following stay unmeasured, because the kit and the macro views leave them
so, and the specification's Release sections list them with the rest:

- The SRAM macros have typical views only, so timing and power through them
  are estimates.
- The design rule deck runs on a sample of the die's windows in each run; for
  3.1, eleven seeded draws covered all 260 windows (run 20); for 3.2,
  eight draws covered 191 (run 23).
- ASAP7 has no LVS deck, so the layout is traced to the cell pins without
  device extraction.
- 3.0, 3.1 and 3.2 run 2.0's datapath RTL, so their function rests on 2.0's verification: of 2.0's
  rewritten units only u_clip is proved equal to its 1.1 unit, and the
  others rest on lockstep runs against 1.1, the unit benches and the
  extreme cases.

Releases 3.1, 3.0, 2.0, 1.1 and 1.0 keep their sources, constraints and
scripts, and stay buildable with their own commands (below).

## Build

```
make signoff
```

builds release 3.2. It rebuilds release 3.0 to GDS, whose routed pins and
outline the frozen check holds 3.2 to and whose spare list the 3.2 list is
checked against. It then synthesizes `g125_lp/design.json` at 800 ps with the
bank clock gates (`make g125-lp-synth`), runs the flow variant `g125_lp` to
GDS (the gates' SE pins on the scan_en tree, the macro gates hung on the
tree in the place of leaves, insertion and skew per mode), builds the 3.2
views and spare list, runs the whole sign-off of `signoff/txeq_g125_lp.toml`
with `--record`, and the project's own checks (`make g125-lp-check`): those
of 3.0, the RELEASE bench at 0x04E2_0302 on the RTL and the routed netlist,
the lockstep of the RTL and of the routed netlist against 3.1's, and the SDC
views against the constraints.
Only SIGNOFF PASS passes, and it ends with `signoff: every step passed`.

```
make signoff-3.1
make signoff-3.0
make signoff-2.0
make signoff-1.1
make signoff-1.0
```

rebuild and sign off release 3.1 (3.0 to GDS, the metal-only ECO on its
routed layout, views in `build/views-3.1`), release 3.0 (`build/views-3.0`),
release 2.0 (`build/views-2.0`), release 1.1 (the ECO on the routed release
1.0 layout, `build/views-1.1`) and release 1.0 (`build/views-1.0`). These
targets fail on any verdict but SIGNOFF PASS (`scripts/require_pass.sh`), and
`signoff/pending` may hold rows of `txeq_g125_lp` only.

```
make VARIANT=g125_lp views VIEW_VARIANT=g125_lp
```

builds the hand-off views of release 3.2 under `build/views`: the merged GDS,
the LEF abstract (checked to keep every pin of 3.0's), a Liberty timing model
per mode and corner, the routed netlist with and without supply pins, the
SPEF per corner and the three mode SDCs. `make update-views` (same
variables) copies the LEF, the Liberty models and the model check into
`views/`, and `make update-spares SPARE_RELEASE=3.2` the spare list. The
sign-off checks that they equal a fresh build. Release 3.1's are in
`views/release-3.1` and 3.0's in `views/release-3.0`. Any layout target takes
`VARIANT=g125_lp` for release 3.2, `VARIANT=g125` for releases 3.0 and 3.1
and `VARIANT=r2` for release 2.0; without it, the targets build release 1.0.

`python3 scripts/window_power.py --netlist N --spef S --out DIR` (or `--def`
for a placed layout) gives the power of a layout in the full-load window by
unit, class and macro clock pin. `signoff/txeq_g125_eco_window.toml` and
`signoff/txeq_g125_window.toml` run the sign-off's power and IR checks on
3.1 and 3.0 in that window, and `signoff/txeq_g125_lp_average.toml` on 3.2
over the whole workload run (`--only power,ir`, each with its own `--out`).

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
clock controller bench on the synthesized and placed netlists, and on 3.2
the testbench with the RELEASE bench through the sign-off command, the
RELEASE bench on the RTL, the lockstep against 3.1's RTL, the DAC tail bench
at 64 and 128 points, the survivor tests of its mutant draw, the synthesis, the unit proofs and benches of its
rewritten units and gated banks, and the flow through placement with the
early sign-off, the floorplan check, the spare list, the scan shift
simulation and the clock controller bench on the placed netlist. It ends
with a line `N passed, N failed`.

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
| `g125_lp/` | release 3.2's design file and its rewritten modules (the gated macro wrappers, RELEASE minor 2) |
| `model/` | the bit-exact reference model, the macros' behavioural models and the cell models for the project's own simulations |
| `tb/`, `tests/` | the top-level testbench, the controller, scan, reset and idle benches, the case generators and their cases, the planted faults, unit and lockstep tests |
| `constraints/` | one SDC per mode: func, shift, capture; release 3.0's in `constraints/g125` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, the hand-off views and the checks on them, for release 1.0 and variants `r2`, `g125` (spare cells, chain reorder), `g125_eco` (the metal-only ECO) and `g125_lp` (the clock gates on the tree) |
| `scripts/` | CI, the FFT size check, the floorplan, layout, scan, power and view scripts |
| `signoff/` | the locked limits, the sign-off configurations of releases 1.0 to 3.2, the ECO's frozen table, the mutant reviews, the power checks in the full-load window and the pending list |
| `eco/` | the release 1.1 patch of the RTL and the testbench, the release 3.1 patch of the RTL and its gates on 3.0's netlist |
| `views/` | the committed LEF abstract, Liberty models and spare list of release 3.2, and the models' comparison with the flat block; release 3.1's in `views/release-3.1`, 3.0's in `views/release-3.0`, 2.0's in `views/release-2.0`, 1.1's in `views/release-1.1` and 1.0's in `views/release-1.0` |
| `doc/` | the specification, the interface, the integration notes and the design review |
| `runs/` | the table of runs, the sign-off figures and a record of each run that decided something |
| `tools/` | tool command lines and scripts, with their versions |
