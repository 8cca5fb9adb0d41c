# txeq

txeq is the transmit pre-emphasis and peak limiter of one transmit chain of a
satellite gateway modem. It takes 12-bit complex samples at 1.125 GS/s,
equalizes them in the frequency domain with a 64-point overlap-save FFT, limits
their peak magnitude with a threshold set by a Lagrange multiplier, and drives
a DAC PHY on its own clock. It is one flat ASAP7 block with 11 SRAM macros,
timed at 888.9 ps in functional, scan shift and at-speed capture modes.

![Routed layout](doc/images/txeq_routed.png)

The routed layout of run 04b: the block builder memories on the west edge, the
transform delay memories and the tap memories on the south and north edges,
the rate buffer near the east end. `make readme-picture` makes the picture.

## Status

The design is **not signed off**. The last whole sign-off run (run 04b) gives
SIGNOFF OPEN: every check passes or is N/A except two items listed in
`signoff/pending`, and the project's utilization check misses by 2.2 points. The figures below come from commit e94ebfa (runs 04b, the bench at e8548bc).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, every mode | 888.9 ps | slack +35.3 ps (func, capture), +159 ps (shift) | sign-off, run 04b | met |
| Hold at FF, every mode | 0 ps | slack +5.5 ps | sign-off, run 04b | met |
| Latency, sample in to DAC port | 360 cycles | 177 cycles | bench, workload run | met |
| Throughput | 1 sample a cycle | 1.0 | bench, workload run | met |
| Insertion and skew per fast domain, SS, every mode | 350 ps, 80 ps | dsp_clk 275.6 and 41.9 ps, dac_clk 224.6 and 2.3 ps, scan_clk in shift 302.2 and 57.6 ps | `route_modes.tcl`, run 04b | met |
| Muted standard-cell power | 15% of full load | 2.1% (1.418 mW against 67.796 mW at TT) | `make idle-ratio`, run 04b | met |
| SLVT share of cells | 35% | 3.6% | `make check-layout`, run 04b | met |
| Outline and utilization | 1.6:1, 54% | 206.7 x 129.1 um core, 1.601:1, 56.2% | `make check-layout`, run 04b | open (utilization) |
| Routing layers | M1 to M7 | M2 to M7 signal, M7 supply | sign-off routing | met |
| Static IR drop | 2.5% | 0.99% | sign-off, run 04b | met |
| Scan chains | 16, dsp_clk chains within 5% | 14 of 960 or 961, 30 on dac_clk, 281 on pclk | `make scan-sim` | met |
| Planned size | 52,000 cells (104,000 ceiling) | 88,359 placed cells | sign-off, run 04b | over the plan, see run 01 |

Open items are listed with their reasons in `signoff/pending`. The RTL is
frozen at commit 6969c02 (see the specification's RTL freeze section).

The open items: the scan_en input budget in shift, which two locked limits
cannot both give for a port that also feeds synchronizers; the scan run of the
bench on the final netlist, whose shift part holds only where there are no
chains; and the utilization, which grew with the shift-mode hold buffers after
the outline was frozen. The block also places about 70% more cells than
planned.

## Test command

```
make ci
```

CI runs it through `.ci/run`. It runs the model's self-test, the FFT size
check, the testbench with coverage and mutants through the sign-off command,
the flow through placement with its checks, the equivalence check of the
placed netlist, the early sign-off on the placed layout, the floorplan check,
the scan shift simulation and the four-state reset check. It ends with a line
`N passed, N failed`.

`make signoff` rebuilds the layout to GDS from a clean checkout and runs the
whole sign-off and the project's own checks (insertion and skew per mode, idle
ratio, layout figures, scan shift, four-state reset). It runs outside CI.

## What you need

- The sign-off command `signoff`, which is the project's sign-off. Only
  SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools listed in
  `tools/README.rst`, which also says which tool runs each step. Every command
  line that names them is in `tools/`.
- OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, OpenROAD for
  pictures, KLayout, Verilator, ImageMagick for the README picture, and
  Python 3 with NumPy and pytest.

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
