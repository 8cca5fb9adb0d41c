Run 04: the first whole sign-off runs
=====================================

The whole sign-off command ran twice on the routed layout, each time on every
check in all three modes at SS, TT and FF. Its figures are recorded in
runs/signoff.csv from the second run.

Run 04a (layout of commit 3d02ab8) gave SIGNOFF FAIL with 24 checks passed:

.. code-block:: text

   FAIL  structure    4 of 7 items passed
           fail unread_input: 16 unread inputs ...: scan_in[0], scan_in[10], ...
           fail drivers: 2 nets with drivers that can fight ...: scan_en, test_mode
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.2433 % (at most 2.5), 22.7 mV at u_fft.commutator[5]...
   FAIL  gatesim      15 of 16 items passed
           fail final/test=scan: ... DAC output f714f4 (valid 1) is not in the stream ahead
   FAIL  sdc          34 of 35 items passed
           fail input_delay/shift: scan_en: [0, 0] ns ...

The structure faults came from the port buffers that the tree step adds to
the scan ports: the cells stayed on a net named like the port, and the netlist
reader joined it with the port. The port now keeps its net and the cells move
to a new one (commit 59944e8). The drop sat at the transform memories on the
south edge; the strap pitch on M5, M6 and M7 was halved (479c0dd). The outline
was frozen from run 03 and the shift hold margin widened (e94ebfa), because
the rebuilt layout missed shift hold by 5.9 ps at FF with the 10 ps margin.

Run 04b (commit e94ebfa) gave SIGNOFF OPEN, 26 checks passed and the two
items below open with their reasons in signoff/pending:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  ir           2 of 2 items passed   (0.97% VDD, 0.99% VSS)
   PASS  slack        63 of 63 items passed (setup 35.3 ps, hold 5.5 ps)
   PASS  clocks       27 of 27 items passed
   OPEN  gatesim      15 of 16 items passed (final/test=scan)
   OPEN  sdc          34 of 35 items passed (input_delay/shift: scan_en)
   SIGNOFF OPEN txeq (not signed off): 26 passed; open: gatesim, sdc

.. list-table::
   :header-rows: 1

   * - Figure
     - 04a
     - 04b
   * - setup slack (ns)
     - 0.0213
     - 0.0353
   * - hold slack (ns)
     - 0.0062
     - 0.0055
   * - IR drop, worst rail
     - 3.27%
     - 0.99%
   * - placed cells
     - 80,070
     - 88,359
   * - core (um)
     - 203.3 x 126.9
     - 206.7 x 129.1
   * - utilization
     - 55.9%
     - 56.2%
   * - power at TT (mW)
     - 96.7
     - 98.4

The project's own checks on layout 04b: insertion and skew per mode within 350
and 80 ps (dsp_clk 275.6 ps and 41.9 ps in func, scan_clk 302.2 ps and 57.6 ps
in shift), idle ratio 2.1% (1.418 mW against 67.796 mW at TT), SLVT 3.6% of
cells, scan shift through all 16 chains, and no control output unknown after
reset. Utilization fails at 56.2%: the wider shift hold margin added about
8,000 hold buffers after the outline had been frozen.

Not checked: the macros have typical Liberty only, so timing and power through
them are estimates. The DRC deck ran on 59 of the 294 windows that the
sign-off command draws, and ASAP7 has no LVS deck (metal and vias were traced
to the cell pins).
