# txeq

txeq is the transmit pre-emphasis and peak limiter of one transmit chain of a
satellite gateway modem. It takes 12-bit complex samples at 1.125 GS/s,
equalizes them in the frequency domain with a 64-point overlap-save FFT, limits
their peak magnitude with a threshold set by a Lagrange multiplier, and drives
a DAC PHY on its own clock. Release 2.0 is one flat ASAP7 block of 192.6 x
120.4 um with 11 SRAM macros, timed at 888.9 ps in functional, scan shift and
at-speed capture modes. The modem places four copies, one per transmit chain.

![Routed layout](doc/images/txeq_routed.png)

The routed layout of release 2.0 (run 15): the block builder memories on the
west edge, the transform delay memories and tap set A on the south edge, tap
set B on the north edge beside the dsp_clk controller, and the rate buffer
near the east end. `make readme-picture VARIANT=r2` makes the picture.

## Status

Release 3.0, the 1.25 GHz speed grade (800 ps on dsp_clk and dac_clk in
every mode), is open and not signed off. Flow variant `g125` (`make
VARIANT=g125 gds`) takes 2.0's RTL at 800 ps with the constraints in
`constraints/g125`, on 2.0's outline. A trial layout of commit 9cf1651 at
800 ps gave setup +14.7 ps at SS and hold +8.3 ps at FF in functional mode
(sign-off slack check only), and missed the one-period test-mode bound from
apb_presetn to the APB read registers by 27.9 ps in shift and capture. A
shift-mode setup repair in the clock-tree step (`SHIFT_SETUP_SLACK_MARGIN`)
raised that bound to +216 ps in the flow's own figures, not yet confirmed by
a sign-off run. Spare cells, the chain reorder by clock leaf, the 800 ps
bench copies, the 3.0 views and the release targets' pass-only verdicts are
not done.

Release 2.0 is a compact derivative of release 1.1. It has the function,
ports, register map, modes, scan chains and macros of 1.1 on a die of 23,195
um2, 17.5% under the 28,119.7 um2 of releases 1.0 and 1.1, which meets the
bar of 23,900 um2 (15% under 1.0). Seven datapath modules are rewritten in
`r2/rtl` with the ports and pipeline depth of 1.1: registers that are
constant or equal by construction are gone, the rotators and the equalizer
form each complex product with three multiplies, two transform stages scale
by the constant 11585, and the carry-save rows and squares are narrower.
Synthesis gives 20.8% less standard-cell area than 1.1. The aim of about
19,500 um2 is not reached. The specification's Release 2.0 section says what
changed, why each change is exact and what limits the die.

Release 2.0 is signed off. Run 15 was `make signoff` in a fresh clone of
commit c9e064f (build/ linked to an empty folder, an empty home): it
synthesized and laid out release 2.0, built its views and gave SIGNOFF PASS
for `signoff/txeq_r2.toml` with an empty `signoff/pending`, both die-area
goals met and every project check passed (`make r2-check`). In the same
clone `make signoff-1.1` and `make signoff-1.0` passed, so releases 1.1 and
1.0 still rebuild and sign off from their own sources. Run 16, the release
run (`signoff run signoff/txeq_r2.toml --release`) on the same build, gave
SIGNOFF PASS with the record check and every planted fault. CI passed 20 of
20 steps on a clean checkout of commit ac78a19. The figures below come from
run 15 (commit c9e064f); the commits after it change documents, run records,
CI settings and a comment of the 2.0 sign-off configuration only. The
records are in `runs/`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Die area | 23,900 um2 (bar), frozen outline 23,196 um2 | 23,195.1 um2 | sign-off goals, run 15 | met |
| Setup at SS, every mode | 888.9 ps period | slack +25.3 ps (func, capture) | sign-off, run 15 | met |
| Hold at FF, every mode | 0 ps | slack +6.3 ps (shift) | sign-off, run 15 | met |
| Crossings and asynchronous inputs | 5.889 ns (scan_en), 888.9 ps (the rest) | every listed crossing judged, 20 of 20 items | sign-off, run 15 | met |
| Latency, sample in to DAC port | 360 cycles | 177 cycles | bench, workload run | met |
| Throughput | 1 sample a cycle | 1.0 | bench, workload run | met |
| Insertion and skew per fast domain, SS, every mode | 350 ps, 80 ps | dsp_clk 264.6 and 45.2 ps, dac_clk 218.9 and 3.7 ps (func, capture); scan_clk 290.6 and 57.5 ps (shift) | `make r2-check`, run 15 | met |
| Capture pulses per controller | exactly two full-rate pulses per capture, none in shift | two and none, on the RTL and on the synthesized and routed netlists | controller benches, run 15 | met |
| Muted standard-cell power | 15% of the workload's | 2.6% (1.448 mW against 55.038 mW at TT) | `make idle-ratio`, run 15 | met |
| SLVT share of cells | 35% | 6.4% | `make check-layout`, run 15 | met |
| Die aspect | 1.6:1 | 192.618 x 120.420 um, 1.600:1 (core 1.622:1) | `make check-layout`, run 15 | met |
| Utilization | 54% | 53.75% | `make check-layout`, run 15 | met |
| M5 density (technology LEF) | 15% to 90% a 20 um window | 17.5% to 34.9% after fill | `make check-density`, run 15 | met |
| Static IR drop | 2.5% | 0.95% (6.7 mV) | sign-off, run 15 | met |
| Power at the workload | none stated | 90.0 mW at TT | sign-off, run 15 | estimate |
| Scan chains | 16, dsp_clk chains within 5% | 14 of 802 to 803 on dsp_clk, 37 on dac_clk, 285 on pclk, all shift on the routed netlist | `make scan-sim`, run 15 | met |
| Design rules | no violation | 0 violations in 19 draws of 52 windows, at least 230 distinct windows of 260 | sign-off drc, default draw and seeds 1 to 18 | met on the windows checked |

The following stay unmeasured, because the kit and the macro views leave them
so, and the specification's Release sections list them with the rest:

- The SRAM macros have typical views only, so timing and power through them
  are estimates.
- The design rule deck runs on a sample of the die's windows; at most 30 of
  the 260 windows have not been checked on the release 2.0 layout.
- ASAP7 has no LVS deck, so the layout is traced to the cell pins without
  device extraction.
- Only u_clip of the rewritten units is proved equal to its 1.1 unit by the
  equivalence checker. The others rest on lockstep runs against 1.1, the unit
  benches with the model's full-scale vectors and the extreme cases.

Releases 1.1 and 1.0 keep their sources, constraints and scripts, and stay
buildable with their own commands (below).

## Build

```
make signoff
```

builds release 2.0: synthesis of `r2/design.json` (the patched 1.1 copy with
the rewritten units), the layout to GDS as flow variant `r2`, the hand-off
views, the whole sign-off of `signoff/txeq_r2.toml` with `--record`, and then
the project's own checks on the 2.0 layout (`make r2-check`): insertion and
skew per mode, the floorplan and layout figures, M5 density, the idle ratio,
the controller benches on the RTL and the netlists, and the scan shift and
four-state checks on the routed netlist. It ends with `signoff: every step
passed`.

```
make signoff-1.1
make signoff-1.0
```

rebuild and sign off release 1.1 (the ECO on the routed release 1.0 layout,
views in `build/views-1.1`) and release 1.0 (views in `build/views-1.0`).

```
make views
```

builds the hand-off views of release 2.0 under `build/views`: the merged GDS,
the LEF abstract, a Liberty timing model per mode and corner, the routed
netlist with and without supply pins, the SPEF per corner and the three mode
SDCs. `make update-views` copies the LEF, the Liberty models and the model
check into `views/`. The sign-off checks that they equal a fresh build. Any
layout target takes `VARIANT=r2` for release 2.0; without it, the targets
build release 1.0.

## Test command

```
make ci
```

CI runs it through `.ci/run`. It runs the model's self-test, the FFT size
check, the testbench through the sign-off command for release 1.0, 1.1 and
2.0, the mutants of 2.0, the extreme cases on 1.1 and 2.0, the lockstep runs
of the rewritten units against 1.1, the unit benches on 2.0 with full-scale
vectors, and on 2.0 the flow through placement with its checks, the
equivalence check of the placed netlist, the early sign-off on the placed
layout, the floorplan check, the scan shift simulation, the four-state reset
check and the clock controller bench on the synthesized and placed netlists.
It ends with a line `N passed, N failed`.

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
| `model/` | the bit-exact reference model, the macros' behavioural models and the cell models for the project's own simulations |
| `tb/`, `tests/` | the top-level testbench, the controller, scan, reset and idle benches, the case generators and their cases, the planted faults, unit and lockstep tests |
| `constraints/` | one SDC per mode: func, shift, capture |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, the hand-off views and the checks on them, for release 1.0 and variant `r2` |
| `scripts/` | CI, the FFT size check, the floorplan, layout, scan, power and view scripts |
| `signoff/` | the locked limits, the sign-off configurations of releases 1.0, 1.1 and 2.0, the ECO's frozen table, the mutant reviews and the pending list |
| `eco/` | the release 1.1 patch of the RTL and the testbench |
| `views/` | the committed LEF abstract and Liberty models of release 2.0, and their comparison with the flat block; release 1.1's in `views/release-1.1` and 1.0's in `views/release-1.0` |
| `doc/` | the specification, the interface, the integration notes and the design review |
| `runs/` | the table of runs, the sign-off figures and a record of each run that decided something |
| `tools/` | tool command lines and scripts, with their versions |
