# txeq

txeq is the transmit pre-emphasis and peak limiter of one transmit chain of a
satellite gateway modem. It takes 12-bit complex samples at 1.125 GS/s,
equalizes them in the frequency domain with a 64-point overlap-save FFT, limits
their peak magnitude with a threshold set by a Lagrange multiplier, and drives
a DAC PHY on its own clock. It is one flat ASAP7 block of 212.1 x 132.6 um with
11 SRAM macros, timed at 888.9 ps in functional, scan shift and at-speed
capture modes. The modem places four copies, one per transmit chain.

![Routed layout](doc/images/txeq_routed.png)

The routed layout of run 06: the block builder memories on the west edge, the
transform delay memories and the tap memories on the south and north edges,
the rate buffer near the east end. `make readme-picture` makes the picture.

## Status

Release 1.0 is commit 9345522. The design is **signed off**: `make signoff`
from a clean checkout of commit 480e7ba with an empty home folder (run 06)
gave SIGNOFF PASS with an empty `signoff/pending`, and every project check
passed. The release run on commit 9345522 (run 07, `signoff run
signoff/txeq.toml --release`) gave SIGNOFF PASS as well. The figures below
come from run 06 on commit 480e7ba.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, every mode | 888.9 ps period | slack +34.6 ps (func, capture), +127.5 ps (shift) | sign-off, run 06 | met |
| Hold at FF, every mode | 0 ps | slack +4.4 ps (capture), +5.0 ps (func), +8.3 ps (shift) | sign-off, run 06 | met |
| Crossings and asynchronous inputs | 5.889 ns (scan_en), 888.9 ps (the rest) | every bound met, the tightest apb_presetn at +127.5 ps | sign-off, run 06 | met |
| Latency, sample in to DAC port | 360 cycles | 177 cycles | bench, workload run | met |
| Throughput | 1 sample a cycle | 1.0 | bench, workload run | met |
| Insertion and skew per fast domain, SS, every mode | 350 ps, 80 ps | dsp_clk 274.0 and 41.6 ps, dac_clk 230.3 and 2.7 ps (func, capture); scan_clk 304.5 and 57.0 ps (shift) | mode checks in `make gds`, run 06 | met |
| Capture pulses per controller | exactly two full-rate pulses per capture, none in shift | two and none, on the RTL and on the synthesized and routed netlists | controller benches, run 06 | met |
| Muted standard-cell power | 15% of the workload's | 2.1% (1.395 mW against 65.882 mW at TT) | `make idle-ratio`, run 06 | met |
| SLVT share of cells | 35% | 5.1% | `make check-layout`, run 06 | met |
| Die aspect | 1.6:1 | 212.112 x 132.570 um, 1.600:1 (core 207.792 x 128.250 um, 1.620:1) | `make check-layout`, run 06 | met |
| Die area | 28,150 um2 | 28,119.7 um2 | sign-off goal, run 06 | met |
| Utilization | 54% | 54.25% | `make check-layout`, run 06 | met |
| Routing layers | M1 to M7, supply on M7 | M2 to M7 signal, M7 supply pins | sign-off routing, run 06 | met |
| M5 density (technology LEF) | 15% to 90% a 20 um window | 15.7% to 39.6% after fill | `make check-density`, run 06 | met |
| Static IR drop | 2.5% | 0.98% (6.9 mV) | sign-off, run 06 | met |
| Power at the workload | none stated | 97.1 mW at TT | sign-off, run 06 | estimate |
| Scan chains | 16, dsp_clk chains within 5% | 14 of 960 or 961 on dsp_clk, 30 on dac_clk, 281 on pclk, all shift on the routed netlist | `make scan-sim`, run 06 | met |
| Planned size | 81,000 placed cells at 64 points (104,000 ceiling) | 80,625 placed cells, 75,629 after synthesis | layout and sign-off, run 06 | met |
| Line and branch coverage | 90% | 98.8% of lines, 98.7% of branches | sign-off, run 06 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 16 of 20 caught, the five survivors shown equivalent at the ports in the specification | sign-off, run 06 | met |

The specification derives each target, and the run records in `runs/` give
each run's reports. The worst paths of every mode are listed in the record of
run 06.

No check is open. The following stay unmeasured, because the kit and the
macro views leave them so, and the specification's Release section lists
them with the rest:

- The SRAM macros have typical views only, so timing and power through them
  are estimates.
- The design rule deck runs on a sample of the die's windows.
- ASAP7 has no LVS deck, so the layout is traced to the cell pins without
  device extraction.

## Build

```
make signoff
```

rebuilds synthesis, the layout to GDS and the hand-off views from a clean
checkout (about 12 minutes on 8 threads), runs the whole sign-off, writes its
figures to `runs/signoff.csv`, and then runs the project's own checks:
insertion and skew per mode, the floorplan and layout figures, M5 density,
the idle ratio, the controller benches on the RTL and the netlists, and the
scan shift and four-state checks on the routed netlist. The whole command
took 45 minutes on 8 threads in run 06. It ends with `signoff: every step
passed`.

```
make views
```

builds the hand-off views under `build/views` from the routed layout: the
merged GDS, the LEF abstract, a Liberty timing model per mode and corner, the
routed netlist with and without supply pins, the SPEF per corner and the
three mode SDCs. It also compares each timing model with the flat block on
its port paths. `make update-views` copies the LEF, the Liberty models and the
comparison into `views/`, where they are committed, and the sign-off checks
that they equal a fresh build. The integration notes describe the views and
what the top level must provide.

## Test command

```
make ci
```

CI runs it through `.ci/run`. It runs the model's self-test, the FFT size
check, the testbench with coverage and mutants through the sign-off command,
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
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `views/` | the committed LEF abstract and Liberty models, and their comparison with the flat block |
| `doc/` | the specification, the interface, the integration notes and the design review |
| `runs/` | the table of runs, the sign-off figures and a record of each run that decided something |
| `tools/` | tool command lines and scripts, with their versions |
