# txeq

txeq is the transmit pre-emphasis and peak limiter of one transmit chain of a
satellite gateway modem. It takes 12-bit complex samples, equalizes them in
the frequency domain with a 64-point overlap-save FFT, limits their peak
magnitude with a threshold set by a Lagrange multiplier, and drives a DAC PHY
on its own clock. Release 3.0 is the 1.25 GHz speed grade: one flat ASAP7
block of 192.6 x 120.4 um with 11 SRAM macros, timed at 800 ps on dsp_clk and
dac_clk in functional, scan shift and at-speed capture modes, on the outline,
pins, register map and modes of release 2.0, with spare cells for a later
metal-only fix. The modem places four copies, one per transmit chain.

![Routed layout](doc/images/txeq_routed_g125.png)

The routed layout of release 3.0 (run 18, commit 5a08d83): the block
builder memories on the west edge, the transform delay memories and tap set A
on the south edge, tap set B on the north edge beside the dsp_clk controller,
and the rate buffer near the east end, as in 2.0. `make readme-picture
VARIANT=g125` makes the picture; 2.0's is `doc/images/txeq_routed_r2.png`.

## Status

Release 3.0 is signed off. Run 18 was `make signoff` in a fresh clone of
commit 5a08d83 (build/ linked to an empty folder, an empty home): it
synthesized and laid out release 3.0 at 800 ps, built its views and spare list
and gave SIGNOFF PASS for `signoff/txeq_g125.toml` with an empty
`signoff/pending`, both die-area goals met and every project check passed
(`make g125-check`). The release run (`signoff run signoff/txeq_g125.toml
--release`) on the same build gave SIGNOFF PASS with the record check and
every planted fault. Release 3.0 is 2.0's RTL at 800 ps: the first measurement
at placement found no failing functional endpoint, so no unit was rewritten,
the latency stays 177 cycles and the threshold margin that of 2.0. The layout
keeps 2.0's outline and pins (the aim), adds 726 spare cells, reorders the
scan chains by clock leaf after the tree (1,017 hold buffers against 2.0's
1,653) and repairs the one-period test-mode reset bound in shift mode. The
specification's Release 3.0 section and runs 17 and 18 give the measurements.
The figures below come from run 18; the commits after 5a08d83 change the
pass-only gate of the release targets, documents and run records.

Releases 2.0, 1.1 and 1.0 still rebuild and sign off from their own
sources: in a fresh clone of commit 1b0f4ff, `make signoff-2.0`, `make
signoff-1.1` and `make signoff-1.0` each gave SIGNOFF PASS and passed every
project check (run 18). These targets now fail on any verdict but SIGNOFF
PASS; each was seen to fail on SIGNOFF OPEN with a planted pending row and
goal of its configuration. CI passed 25 of 25 steps on a clean checkout of
commit 1b0f4ff with an empty home, in 30 minutes on a loaded machine.

Open for 3.0, listed in the specification's Release 3.0 section: the
design rule deck has checked at least 213 of the die's 260 windows; the
hand-off SDC views were not compared with the project's constraints; the
mutants check draws the same mutants as 2.0's configuration, with the same
six survivors, listed in the record of run 18; no metal-only change has
been tried on the spare cells.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Die area | 25,500 um2 (bar, locked), frozen outline 23,196 um2 | 23,195.1 um2, 2.0's outline and pins | sign-off goals, run 18 | met |
| Setup at SS, every mode | 800 ps period | slack +15.3 ps (func, capture), +220.2 ps (shift) | sign-off, run 18 | met |
| Hold at FF, every mode | 0 ps | slack +6.3 ps (capture), +6.9 ps (func), +8.1 ps (shift) | sign-off, run 18 | met |
| Test-mode reset bound, shift and capture | 800 ps from the reset ports | +220.2 ps | sign-off, run 18 | met |
| Crossings and asynchronous inputs | 5.8 ns (scan_en), 800 ps (the rest) | every listed crossing judged, 20 of 20 items | sign-off, run 18 | met |
| Latency, sample in to DAC port | 360 cycles | 177 cycles | bench at 800 ps, workload run | met |
| Throughput | 1 sample a cycle | 1.0 | bench at 800 ps, workload run | met |
| Insertion and skew per fast domain, SS, every mode | 350 ps, 80 ps | dsp_clk 257.9 and 34.5 ps, dac_clk 219.8 and 3.5 ps (func, capture); scan_clk 284.7 and 53.1 ps (shift) | `make g125-check`, run 18 | met |
| Capture pulses per controller | exactly two full-rate pulses per capture, none in shift | two and none, with the 800 ps benches on the RTL and the synthesized and routed netlists | controller benches, run 18 | met |
| Muted standard-cell power | 15% of the workload's | 2.7% (1.674 mW against 63.024 mW at TT, 800 ps) | `make idle-ratio VARIANT=g125`, run 18 | met |
| SLVT share of cells | 35% | 15.6% | `make check-layout`, run 18 | met |
| Die aspect | 1.6:1 | 192.618 x 120.420 um, 1.600:1 (core 1.622:1) | `make check-layout`, run 18 | met |
| Utilization | 54%, aim 54% within 1.5 points on 2.0's outline | 54.97% | `make check-layout`, run 18 | met |
| Static IR drop | 2.5% | 1.03% (7.2 mV), macro powers scaled by 1.25/1.125 | sign-off, run 18 | met |
| Power at the workload | none stated | 98.3 mW at TT, workload at 800 ps | sign-off, run 18 | estimate |
| Scan chains | 16, dsp_clk chains within 5% | 14 of 802 to 803 on dsp_clk, all 16 shift on the routed netlist with the 800 ps bench | `make scan-sim`, run 18 | met |
| Spare cells | about 1% of cells | 726 cells (1.1%) in 66 clusters, inputs tied, flops clocked and off the chains | `make spare-list`, run 18 | met |
| Threshold-schedule margin | positive | 15 cycles at 64 points, 47 at 128, as in 2.0 | clip and recheck pair bench, run 18 | met |
| Design rules | no violation | 0 violations in 11 draws of 52 windows, at least 213 distinct windows of 260 | sign-off drc, default draw and seeds | met on the windows checked |

The following stay unmeasured, because the kit and the macro views leave them
so, and the specification's Release sections list them with the rest:

- The SRAM macros have typical views only, so timing and power through them
  are estimates.
- The design rule deck runs on a sample of the die's windows (see Design
  rules in the run record).
- ASAP7 has no LVS deck, so the layout is traced to the cell pins without
  device extraction.
- 3.0 runs 2.0's RTL, so its function rests on 2.0's verification: of 2.0's
  rewritten units only u_clip is proved equal to its 1.1 unit, and the
  others rest on lockstep runs against 1.1, the unit benches and the
  extreme cases.

Releases 2.0, 1.1 and 1.0 keep their sources, constraints and scripts, and
stay buildable with their own commands (below).

## Build

```
make signoff
```

builds release 3.0: synthesis of `g125/design.json` (2.0's sources) at 800
ps, the layout to GDS as flow variant `g125` with spare cells and the chain
reorder, the hand-off views, the extreme-case bench, the spare list, the
whole sign-off of `signoff/txeq_g125.toml` with `--record`, and then the
project's own checks on the 3.0 layout (`make g125-check`): insertion and
skew per mode, the floorplan and layout figures, M5 density, the idle ratio,
the controller benches on the RTL and the netlists, the scan shift and
four-state checks on the routed netlist (all with the 800 ps bench copies),
the clip and recheck pair bench against 2.0, and the spare list. It ends with
`signoff: every step passed`.

```
make signoff-2.0
make signoff-1.1
make signoff-1.0
```

rebuild and sign off release 2.0 (views in `build/views-2.0`), release 1.1
(the ECO on the routed release 1.0 layout, views in `build/views-1.1`) and
release 1.0 (views in `build/views-1.0`). These targets fail on any verdict
but SIGNOFF PASS (`scripts/require_pass.sh`), since the sign-off returns
success for SIGNOFF OPEN, and `signoff/pending` may hold rows of `txeq_g125`
only.

```
make views
```

builds the hand-off views of release 3.0 under `build/views`: the merged GDS,
the LEF abstract (checked to keep every pin of 2.0's), a Liberty timing model
per mode and corner, the routed netlist with and without supply pins, the
SPEF per corner and the three mode SDCs. `make update-views` copies the LEF,
the Liberty models and the model check into `views/`, and `make
update-spares VARIANT=g125` the spare list. The sign-off checks that they
equal a fresh build. Any layout target takes `VARIANT=g125` for release 3.0
and `VARIANT=r2` for release 2.0; without it, the targets build release 1.0.
`make place-slack VARIANT=g125` lists each mode's slack at placement by unit
and path class.

## Test command

```
make ci
```

CI runs it through `.ci/run`. It runs the model's self-test, the FFT size
check, the testbench through the sign-off command for releases 1.0, 1.1, 2.0
and 3.0 (at 800 ps), the mutants of 2.0, the extreme cases on 1.1 and 2.0,
the lockstep runs of 2.0's rewritten units against 1.1, the unit benches on
2.0 with full-scale vectors, the clip and recheck pair bench, the 800 ps
controller bench, the pass-only test of the release targets, and on 3.0 the
flow through placement with its checks: the equivalence check of the placed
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
| `model/` | the bit-exact reference model, the macros' behavioural models and the cell models for the project's own simulations |
| `tb/`, `tests/` | the top-level testbench, the controller, scan, reset and idle benches, the case generators and their cases, the planted faults, unit and lockstep tests |
| `constraints/` | one SDC per mode: func, shift, capture; release 3.0's in `constraints/g125` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, the hand-off views and the checks on them, for release 1.0 and variants `r2` and `g125` (spare cells, chain reorder) |
| `scripts/` | CI, the FFT size check, the floorplan, layout, scan, power and view scripts |
| `signoff/` | the locked limits, the sign-off configurations of releases 1.0, 1.1, 2.0 and 3.0, the ECO's frozen table, the mutant reviews and the pending list |
| `eco/` | the release 1.1 patch of the RTL and the testbench |
| `views/` | the committed LEF abstract, Liberty models and spare list of release 3.0, and the models' comparison with the flat block; release 2.0's in `views/release-2.0`, 1.1's in `views/release-1.1` and 1.0's in `views/release-1.0` |
| `doc/` | the specification, the interface, the integration notes and the design review |
| `runs/` | the table of runs, the sign-off figures and a record of each run that decided something |
| `tools/` | tool command lines and scripts, with their versions |
