Run 03: clock tree, routing and GDS
===================================

The placed layout of run 02c went through the clock tree, timing repair at SS
and FF, shift-mode hold repair, global and detailed routing and the GDS merge,
with the back-end stages of commit 3d02ab8. Figures are the flow's own, with
setup at SS and hold at FF. Skew is the spread of late arrivals at register
and macro clock pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Hold WNS (ps)
     - dsp_clk insertion and skew (ps)
     - Other
   * - clock tree
     - 79,257
     - +17.4
     - +9.9
     - 249.5, 34.6
     - dac_clk 225.5, 2.6
   * - shift hold repair
     - 79,646
     - +156 (shift)
     - +10.0
     -
     - scan_clk 288.1, 52.0
   * - global route
     - 80,070
     - +10.3
     - +10.0
     - 283.4, 41.4
     - overflow 0
   * - detailed route
     -
     -
     -
     -
     - 0 violations
   * - final, func
     - 80,070
     - +18.3
     - +6.3
     - 263.7, 36.3
     - dac_clk 225.6, 1.6
   * - final, shift
     -
     - +161
     - +7.0
     -
     - scan_clk 287.3, 56.4
   * - final, capture
     -
     - +18.3
     - +5.7
     - 263.7, 36.3
     - scan_clk 234.7, 3.8

Every fast clock meets the 350 ps insertion cap and the 80 ps skew cap at SS in
all three modes. SLVT cells are 3.5% of the total. Run times on 8 threads:
clock tree 61 s, routing 19 s, final report, GDS and mode checks 50 s.

Macro clock pins
----------------

The first pass left one clock pin of every register file unconnected after the
tree: the script that hangs the macros on the register tree kept the pins of a
macro with a nested ``dict lappend``, which adds a second key, so only the last
pin was connected again. The workload bench failed on that netlist with
unknown DAC data (201 errors), and the four-state and power scripts found it
first. The pins are now kept in a dict of their own, and the stage checks that
all 18 macro clock pins have a driver.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - First pass
     - After the fix and the shift hold step
   * - hold slack
     - -72 ps (shift)
     - +6.2 ps
   * - clock skew, port skew
     - 123 ps, 109 ps
     - 35 ps, 26 ps
   * - electrical
     - failed, 32 ports without a buffer
     - pass
   * - setup slack
     - 40.5 ps, macro write paths untimed
     - 21.3 ps

Open
----

M6 and M7 allow widths of 0.032, 0.16 and 0.288 um and up, so the plan's
double width (0.064 um) is not legal there. The trunk rule is 0.16 um wide at
double spacing instead. The mux drives the seven root gates directly, and the
gate output arrives 82 to 92 ps after the port at SS, against the 80 ps budget
for mux and gate, while the total stays within the cap. Metal density fill is
not run, only filler cells.
