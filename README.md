# txeq

txeq is the transmit pre-emphasis and peak limiter of one transmit chain of a
satellite gateway modem. It takes 12-bit complex samples at 1.125 GS/s,
equalizes them in the frequency domain with a 64-point overlap-save FFT, limits
their peak magnitude with a threshold set by a Lagrange multiplier, and drives
a DAC PHY on its own clock. It is one flat ASAP7 block of 212.1 x 132.6 um with
11 SRAM macros, timed at 888.9 ps in functional, scan shift and at-speed
capture modes. The modem places four copies, one per transmit chain.

![Routed layout](doc/images/txeq_routed.png)

The routed layout of run 06 (release 1.0): the block builder memories on the
west edge, the transform delay memories and the tap memories on the south
and north edges, the rate buffer near the east end. Release 1.1 adds 220
cells on fillers beside the DAC FIFO and the registers, which does not show
at this scale. `make readme-picture` makes the picture.

## Status

Release 1.1 adds two sticky STATUS bits, FIFO_OVERFLOW and FIFO_UNDERFLOW,
which show a slip between dsp_clk and dac_clk in the DAC FIFO. It is a
functional ECO on the routed release 1.0 layout: `eco/release_1_1.patch`
changes the RTL and the testbench of a copy, and `make eco` brings the
changed registers' cones into the 1.0 database without moving a released
cell. It also makes the hand-off SDC views self-contained, lets the
controller benches tell the two clock domains' enables apart, and ran the
design rule deck over 192 of the die's 308 windows.

Release 1.1 is signed off. Run 11 was `make signoff` in a fresh clone of
commit 0dd55be (build/ linked to an empty folder, an empty home): it rebuilt
release 1.0, applied the ECO, rebuilt the views and gave SIGNOFF PASS for the
ECO layout with an empty `signoff/pending`, the `[frozen]` table passing
against the 1.0 routed layout, and every project check passed. Run 12, the
release run (`signoff run signoff/txeq_eco.toml --release`) on the same
build, gave SIGNOFF PASS with the record check and every planted fault. The
figures below come from run 11 (commit 0dd55be) and repeat run 08 exactly;
the commits after it change documents and run records only. The records are
in `runs/`, and the specification's Release 1.1 section lists what is known
and left open.

Release 1.0 is commit 9345522 and stays buildable: `make signoff-1.0`
rebuilds it and signs it off with `signoff/txeq.toml` against the views in
`views/release-1.0`. In run 11 it ran end to end in the same clean clone
and gave SIGNOFF PASS with every project check passed, with the figures of
run 06.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, every mode | 888.9 ps period | slack +34.6 ps (func, capture) | sign-off, run 11 | met |
| Hold at FF, every mode | 0 ps | slack +5.0 ps | sign-off, run 11 | met |
| Crossings and asynchronous inputs | 5.889 ns (scan_en), 888.9 ps (the rest) | every listed crossing judged, 20 of 20 items | sign-off, run 11 | met |
| Frozen against release 1.0 | ports, pins, pin order, outline, placement, clock tree | 220 cells added (goal 300), 8 swept, 0 resized, 0 moved | sign-off, run 11 | met |
| Latency, sample in to DAC port | 360 cycles | 177 cycles | bench, workload run | met |
| Throughput | 1 sample a cycle | 1.0 | bench, workload run | met |
| Insertion and skew per fast domain, SS, every mode | 350 ps, 80 ps | dsp_clk 274.8 and 42.0 ps, dac_clk 233.6 and 5.9 ps (func, capture); scan_clk 305.4 and 57.6 ps (shift) | mode checks in `make eco`, run 11 | met |
| Capture pulses per controller | exactly two full-rate pulses per capture, none in shift | two and none, on the RTL and on the synthesized and routed netlists | controller benches, run 11 | met |
| Muted standard-cell power | 15% of the workload's | 2.2% (1.446 mW against 65.897 mW at TT) | `make idle-ratio`, run 11 | met |
| SLVT share of cells | 35% | 5.1% | `make check-layout`, run 11 | met |
| Die aspect | 1.6:1 | 212.112 x 132.570 um, 1.600:1 (core 1.620:1) | `make check-layout`, run 11 | met |
| Utilization | 54% | 54.35% | `make check-layout`, run 11 | met |
| M5 density (technology LEF) | 15% to 90% a 20 um window | 15.5% to 37.4% after fill | `make check-density`, run 11 | met |
| Static IR drop | 2.5% | 0.985% (6.9 mV, VSS) | sign-off, run 11 | met |
| Power at the workload | none stated | 97.2 mW at TT | sign-off, run 11 | estimate |
| Scan chains | 16, dsp_clk chains within 5% | 14 of 960 to 976 on dsp_clk (1.6% apart), 37 on dac_clk, 285 on pclk, all shift on the routed netlist | `make scan-sim`, run 11 | met |
| Design rules | no violation | 0 violations in 5 draws of 62 windows, 192 distinct windows of 308 | sign-off drc, seeds 1 to 5 | met on the windows checked |

The following stay unmeasured, because the kit and the macro views leave them
so, and the specification's Release sections list them with the rest:

- The SRAM macros have typical views only, so timing and power through them
  are estimates.
- The design rule deck runs on a sample of the die's windows; 116 of the 308
  windows have not been checked on the release 1.1 layout.
- ASAP7 has no LVS deck, so the layout is traced to the cell pins without
  device extraction.

## Build

```
make signoff
```

rebuilds release 1.0 (synthesis, the layout to GDS), applies the release 1.1
ECO to its routed layout (`make eco`), builds the hand-off views from the ECO
layout, runs the whole sign-off of `signoff/txeq_eco.toml` with `--record`,
and then the project's own checks on the ECO layout (`make eco-check`):
insertion and skew per mode, the floorplan and layout figures, M5 density,
the idle ratio, the controller benches on the RTL and the netlists, and the
scan shift and four-state checks on the routed netlist. It ends with
`signoff: every step passed`.

```
make signoff-1.0
```

does the same for release 1.0 alone, with its views in `build/views-1.0`.

```
make views
```

builds the hand-off views under `build/views` from the ECO layout: the
merged GDS, the LEF abstract, a Liberty timing model per mode and corner, the
routed netlist with and without supply pins, the SPEF per corner and the
three mode SDCs. `make update-views` copies the LEF, the Liberty models and
the model check into `views/`, and `make update-eco` copies the ECO's frozen
table into `signoff/`. The sign-off checks that both equal a fresh build.

## Test command

```
make ci
```

CI runs it through `.ci/run`. It runs the model's self-test, the FFT size
check, the testbench with coverage and mutants through the sign-off command
for release 1.0 and for the patched sources of release 1.1,
the flow through placement with its checks, the equivalence check of the
placed netlist, the early sign-off on the placed layout, the floorplan check
(die and core aspect), the scan shift simulation, the four-state reset check
and the clock controller bench on the synthesized and placed netlists. It ends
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
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model, the macros' behavioural models and the cell models for the project's own simulations |
| `tb/`, `tests/` | the top-level testbench, the controller, scan, reset and idle benches, the case generator and its cases, the planted faults, unit tests |
| `constraints/` | one SDC per mode: func, shift, capture |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, the hand-off views and the checks on them |
| `scripts/` | CI, the FFT size check, the floorplan, layout, scan, power and view scripts |
| `signoff/` | the locked limits, the sign-off configurations of release 1.0 and 1.1, the ECO's frozen table and the pending list |
| `eco/` | the release 1.1 patch of the RTL and the testbench |
| `views/` | the committed LEF abstract and Liberty models of release 1.1, and their comparison with the flat block; release 1.0's in `views/release-1.0` |
| `doc/` | the specification, the interface, the integration notes and the design review |
| `runs/` | the table of runs, the sign-off figures and a record of each run that decided something |
| `tools/` | tool command lines and scripts, with their versions |
