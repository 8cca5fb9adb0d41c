Run 05: hold repair on the routed layout, M5 fill and make signoff
====================================================================

Run 04b left utilization at 56.2% against 54%, because the shift-mode hold
repair ran at a 25 ps margin and buffered almost every scan link. The report of
that step shows why:

.. code-block:: text

   [INFO RSZ-0046] Found 8518 endpoints with hold violations.
       0 |  0 |    0 | ... | -55.055 | -754.073 | u_rchk.prod_im\[0\]\[22\]$_DFF_P_/SI
   final | 124 | 8202 | ... |  25.002 |    0.000 | u_fft.valid_delay\[16\]$_SDFF_PP0_/SI
   [INFO DPL-0009] Utilization: 56.2%

Each link is a QN straight into the next SI. At FF the SI hold time (9.3 ps)
and the 8 ps hold uncertainty leave it a few picoseconds, so a 25 ps margin
pads every link. The margin went back to 10 ps (335 buffers), and a new stage
on the routed layout extracts the wires and pads the few ends that the
routed clock tree pushes below zero, one mode at a time (commit f37156b):

.. code-block:: text

   eco: shift before repair: setup WNS 158.5 ps at slow, hold WNS -5.9 ps at fast
   [INFO RSZ-0046] Found 12 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 135 hold buffers.
   eco: shift after repair: setup WNS 158.1 ps at slow, hold WNS 9.8 ps at fast, 95 cells added
   eco: func meets the 3 ps hold margin, nothing to repair
   eco: capture meets the 3 ps hold margin, nothing to repair

The router cleared the two violations of its first pass in two more, with no
antenna fault. The flow from floorplan to GDS, with the mode checks, takes
about 3 minutes on 8 threads.

M5 held 8.2 to 20% of each 20 um window, against the technology LEF's 15% to
90%. The finish stage now draws M5 fill (commit 6cd7f05, see the
specification's Fill section), which lifts the thinnest window to 16.1% and
moves setup by 0.2 ps in the flow's own report. The design rule, layout and
slack checks of the sign-off command pass on the filled layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 04b
     - 05
   * - placed cells
     - 88,359
     - 80,483
   * - utilization (cells, taps, macros)
     - 56.2%
     - 54.2%
   * - setup slack, sign-off (ns)
     - 0.0353
     - 0.0462
   * - hold slack, sign-off (ns)
     - 0.0055
     - 0.0062
   * - IR drop, worst rail
     - 0.99%
     - 0.99%
   * - power at TT (mW)
     - 98.4
     - 96.9
   * - thinnest M5 window
     - 8.2%
     - 16.1%
   * - dsp_clk insertion and skew at SS, func (ps)
     - 275.6, 41.9
     - 276.1, 44.8
   * - scan_clk insertion and skew at SS, shift (ps)
     - 302.2, 57.6
     - 305.2, 59.0

The mode checks now split each clock's insertion by root gate (commit
2047fbf, run on the layout of run 05c). Every dsp_clk gate output is slightly
over the 80 ps share of mux and gate, and further in shift mode, while the
trees leave room in theirs:

.. code-block:: text

   stages: dsp_clk at slow, u_clkctl.u_gate_fft.u_icg: port to gate 82.5 ps (share 80), gate to sinks 159.8 to 182.6 ps (share 240), 3828 sinks, over its share
   stages: dsp_clk at slow, u_clkctl.u_gate_eq.u_icg: port to gate 81.2 ps (share 80), gate to sinks 173.0 to 194.8 ps (share 240), 1731 sinks, over its share
   stages: dac_clk at slow, u_clkctl.u_gate_dac.u_icg: port to gate 45.0 ps (share 80), gate to sinks 179.5 to 180.5 ps (share 240), 40 sinks
   stages: scan_clk at slow, u_clkctl.u_gate_fft.u_icg: port to gate 111.6 ps (share 80), gate to sinks 159.8 to 182.6 ps (share 240), 3828 sinks, over its share

Sign-off runs
-------------

Run 05a (commit f37156b, before the fill) passed every check but the figure
record, whose cell area had moved from run 04b's, with gatesim and sdc open.

Run 05b is ``make signoff`` from a clean checkout of commit 89e6ee1 with an
empty home folder. It rebuilt synthesis, the layout and the GDS, which came
out with the same figures as in the working folder, recorded the sign-off figures in runs/signoff.csv, and ran
every project check. It took 28.5 minutes on 8 threads. The sign-off failed
on one item:

.. code-block:: text

   FAIL  gatesim      15 of 16 items passed
           fail final/test=scan: fails from seed1, seed2, seed3, ones: BENCH FAIL (1 errors)
   OPEN  sdc          34 of 35 items passed
   SIGNOFF FAIL txeq (not signed off): 26 passed; failed: gatesim; open: sdc

The bench's scan run had just been split, so that it pulses scan_clk only
with scan_en low on a netlist (the shift pulses now run on the RTL alone). Its
one error was a race in the bench: at the end of the run it re-armed the
scan_out check and lowered test_mode at the same dac_clk edge, and in
Verilator the check saw the AND gates on scan_out before test_mode fell. The
other simulator orders the events the other way, which is why the run had
passed there.

Run 05c is ``make signoff`` from a clean checkout of commit 0760e48, which
re-arms the check half a cycle later, with an empty home folder, in 24.4
minutes. The layout came out the same, gate-level simulation passed all 16
items, and only the scan_en input budget, listed in signoff/pending, stays
open:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  sdc          34 of 35 items passed
   SIGNOFF OPEN txeq (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: every step passed

Its figures are in runs/signoff.csv. The project's checks in runs 05b and
05c all passed: insertion and skew in every mode,
the floorplan and layout figures (54.16%, 1.601:1, SLVT 3.9% of cells), the idle
ratio (1.417 mW against 65.611 mW, 2.2%), the controller bench on the
synthesized and routed netlists, the scan shift through all 16 chains of the
routed netlist, the four-state check on the RTL and the routed netlist, the
M5 density (16.1% to 35.1%, in run 05c), and the controller simulation on the
RTL.

Not checked: the macros have typical Liberty only, so timing and power through
them are estimates. The DRC deck ran on a sample of the die's windows, and
ASAP7 has no LVS deck (metal and vias were traced to the cell pins). The
controller bench on the netlists runs without delays.
