# txeq

txeq is the transmit pre-emphasis and peak limiter of one transmit chain of a
satellite gateway modem. It takes 12-bit complex samples at 1.125 GS/s,
equalizes them in the frequency domain with a 64-point overlap-save FFT, limits
their peak magnitude with a threshold set by a Lagrange multiplier, and drives
a DAC PHY on its own clock. It is one flat ASAP7 block with 11 SRAM macros,
timed at 888.9 ps in functional, scan shift and at-speed capture modes.

![Routed layout](doc/images/txeq_routed.png)

The routed layout of run 05: the block builder memories on the west edge, the
transform delay memories and the tap memories on the south and north edges,
the rate buffer near the east end. `make readme-picture` makes the picture.

## Status

The design is **not signed off**. The last whole sign-off run (run 05c,
`make signoff` from a clean checkout) gives SIGNOFF OPEN: every check passes
or is N/A except one item listed in `signoff/pending`. Every project check
passes. The figures below come from commit 0760e48 (run 05c).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, every mode | 888.9 ps | slack +46.2 ps (func, capture), +174 ps (shift) | sign-off, run 05c | met |
| Hold at FF, every mode | 0 ps | slack +6.2 ps | sign-off, run 05c | met |
| Latency, sample in to DAC port | 360 cycles | 177 cycles | bench, workload run | met |
| Throughput | 1 sample a cycle | 1.0 | bench, workload run | met |
| Insertion and skew per fast domain, SS, every mode | 350 ps, 80 ps | dsp_clk 276.1 and 44.8 ps, dac_clk 225.5 and 2.8 ps, scan_clk in shift 305.2 and 59.0 ps | `route_modes.tcl`, run 05c | met |
| Muted standard-cell power | 15% of full load | 2.2% (1.417 mW against 65.611 mW at TT) | `make idle-ratio`, run 05c | met |
| SLVT share of cells | 35% | 3.9% | `make check-layout`, run 05c | met |
| Outline and utilization | 1.6:1, 54% | 206.7 x 129.1 um core, 1.601:1, 54.2% | `make check-layout`, run 05c | met |
| Routing layers | M1 to M7 | M2 to M7 signal, M7 supply | sign-off routing | met |
| M5 density (technology LEF) | 15% to 90% a 20 um window | 16.1% to 35.1% after fill | `make check-density`, run 05c | met |
| Static IR drop | 2.5% | 0.99% | sign-off, run 05c | met |
| Scan chains | 16, dsp_clk chains within 5% | 14 of 960 or 961, 30 on dac_clk, 281 on pclk, all shift on the routed netlist | `make scan-sim`, run 05c | met |
| Clock controller on the netlists | glitch-free switching (DR-5, R2-1) | passes on the synthesized and routed netlists | `make clkctl-net-sim`, run 05c | met |
| Planned size | 52,000 cells (104,000 ceiling) | 80,483 placed cells | sign-off, run 05c | over the plan, see run 01 |

Open items are listed with their reasons in `signoff/pending`. The RTL is
frozen at commit 6969c02 (see the specification's RTL freeze section).

The open item is the scan_en input budget in shift, which two locked limits
cannot both give for a port that also feeds synchronizers. The block also
places about 55% more cells than planned.

## Test command

```
make ci
```

CI runs it through `.ci/run`. It runs the model's self-test, the FFT size
check, the testbench with coverage and mutants through the sign-off command,
the flow through placement with its checks, the equivalence check of the
placed netlist, the early sign-off on the placed layout, the floorplan check,
the scan shift simulation, the four-state reset check and the clock
controller bench on the synthesized and placed netlists. It ends with a line
`N passed, N failed`.

`make signoff` rebuilds the layout to GDS from a clean checkout (about 25
minutes on 8 threads), runs the whole sign-off, writes its figures to
`runs/signoff.csv`, and runs the project's own checks: insertion and skew per
mode, idle ratio, layout figures, M5 density, the controller bench on the
netlists, and the scan shift and four-state checks on the routed netlist. It
runs outside CI.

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
| `tb/`, `tests/` | the top-level testbench, the controller, scan, reset and idle benches, the case generator and its cases, unit tests |
| `constraints/` | one SDC per mode: func, shift, capture |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and the checks on them |
| `scripts/` | CI, the FFT size check, the floorplan, layout, scan and power scripts |
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `doc/` | the specification, the interface, the integration notes and the design review |
| `runs/` | the table of runs, the sign-off figures and a record of each run that decided something |
| `tools/` | tool command lines and scripts, with their versions |
