Run 21: release 3.2, power at full load
=======================================

Release 3.2 is 3.1's function rebuilt from RTL at 800 ps on 3.0's outline
and pins, with the power of the streaming window cut. The limits judge power
and IR drop from 5,500 to 13,500 ns of the workload run, where every unit
works, and set a goal of 128.0 mW. All runs below were made in the working
tree on the flow variant ``g125_lp``, from commits fd33b83 to 6b94817; each
layout takes about six minutes from the netlist to GDS on 8 threads. Run 22
is the clean sign-off.

Release 3.1 in the window
-------------------------

The sign-off's power check on 3.1's routed layout in the window
(``signoff/txeq_g125_eco_window.toml``, ``--only power,ir``) gives
140.21 mW and an IR drop of 1.428%. Its classes are macros 77.71 mW (62.16
from their Liberty views and 15.55 that the limits add), sequential 28.17,
clock 8.19 and combinational 26.15 mW, with 1.54 mW of leakage inside them.
To repeat it::

    signoff run signoff/txeq_g125_eco_window.toml --only power,ir --out build/window31 -j 4

The project's own run in the same window (``scripts/window_power.py``)
stops the workload at 13.5 us, reads the activity of the window alone and
gives power by unit, class and macro clock pin. On the sign-off's own
parasitics it gives 140.20 mW; on the router's SPEF 141.07 mW, since that
SPEF holds 14% more wire capacitance. On 3.0's placement, which 3.1 shares,
it gives 136.89 mW, about 4.9 mW of clock tree short. Release 3.0 in the same
window gives the same figure as 3.1 (``signoff/txeq_g125_window.toml``).

Every one of the 18 macro clock pins rises once a cycle in 3.1 and draws
3.36 mW, 60.5 mW of the 62.2 mW of macro Liberty power. The accesses differ:

.. list-table::
   :header-rows: 1

   * - Pins
     - Accesses per cycle
     - 3.1 (mW)
     - 3.2 (mW)
   * - u_blk rclk (2)
     - 1
     - 6.73
     - 6.73
   * - u_blk wclk (2)
     - 0.25
     - 6.73
     - 1.68
   * - u_eq clk, active set (2)
     - 1
     - 6.73
     - 6.73
   * - u_eq clk, shadow set (2)
     - 0 (only during a reload)
     - 6.73
     - 0.00
   * - u_fft and u_ifft rclk and wclk (8)
     - 1
     - 26.90
     - 26.90
   * - u_rbuf rclk
     - 0.5
     - 3.36
     - 1.68
   * - u_rbuf wclk
     - 1
     - 3.36
     - 3.36

The levers
----------

Macro clocks. Each macro clock pin has its own clock gate
(``g125_lp/rtl/txeq_regfile_*.sv``, ``txeq_ram_64x28.sv``), opened by the
read, write or select enable flop that already drives the macro. The first
layout (trial 1) left each gate where placement put it, between its enable
flop and the macro, as a one-strength cell hung on the tree through a buffer
of its own. A macro pin loads 25 fF, and the macro pins arrived 100 to 120 ps
after their registers: after the tree, dsp_clk had 366 ps of insertion and
140 ps of skew at SS, and the tree step padded every unit to the late macros.
Trial 2 moves each gate beside its pin, gives it four-strength, hangs the gate
itself on the leaf net that brings the macro pin closest to its registers'
mean arrival, and measures at the macro pin. dsp_clk then had 255 ps and
40 ps after the tree, and the macro pins land 4 to 17 ps from their
registers' mean. The gates save 13.47 mW of macro power.

Register banks. Synthesis turns every bank of 8 bits or more that loads
under an enable into a clock-gated bank (``tools/synth_lp.tcl``): 51 gates
over 712 registers in place of their recirculating multiplexers, the clock
controllers left out. The gate's enable is everything that loads the bank,
synchronous resets included (``scripts/gated_banks.py`` lists them). In the
window the banks of u_dfifo and u_regs fall from 0.76 to 0.45 mW. Their share
elsewhere was lost against the threshold mix below, and placement fell from
54.3% to 53.9% of the core.

Flop threshold. 3.0's first repair gave 9,623 flops RVT; 3.2's took them
all LVT, and the repair at global route moved 11,000 more cells to SLVT.
Swapping every flop to RVT in a copy of trial 2's netlist, timing aside, took
1.34 mW off in the window, and every other SLVT cell to LVT 1.17 mW more.
Synthesis now takes the flops from RVT (trial 4), and repair moves the few
on tight paths: sequential power falls from 28.93 to 27.37 mW.

Threshold moves at global route. A power recovery at global route that
keeps cell sizes changed no cell (trial 3), and the recovery without that
restriction rebuilt 2,862 logic cones for a move of 2,137 cells from SLVT, so
it was dropped. Repair without threshold moves in every stage (trial 5) gave
126.90 mW but buffered instead and reached 56.12% of the core, and without
them at global route alone (trial 6) 127.27 mW at 55.65%, both over the 55.5%
that 54% within 1.5 points allows. The moves stay.

Lever 3, circular delay lines, was not taken. The layout stands at 55.26% of
the core, 0.24 points or 52 um2 below the limit, against about 200 um2 of read
multiplexers and word gates for the lines of 4 and 8 (DR-34).

The clock tree. The macro gates hang in the place of a leaf, and the bank
gates sit at the leaves of their units' trees, which the tree builder
balances against the plain leaves. The final tree has 571 clock buffers
against 3.1's 478, and draws 8.63 mW against 8.54 (router's SPEF).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Window power (mW)
     - Setup / hold (ps)
     - Utilization
   * - 3.1
     - routed, sign-off parasitics / router's SPEF
     - 140.21 / 141.07
     - +15.3 / +6.2
     - 54.97%
   * - 1
     - gates on macro pins and banks, gates left in place
     - 129.66 (sign-off)
     - tree failed: 366 ps, 140 ps skew
     - not measured
   * - 2
     - macro gates beside their pins, on the leaves
     - 128.57 (sign-off), 129.47
     - +26.2 / +7.2
     - 55.22%
   * - 4
     - flops from RVT
     - 127.70
     - +12.7 / +3.5
     - 55.26%
   * - 5
     - no threshold moves in repair
     - 126.90
     - +16.4 / +7.5
     - 56.12% (fails)
   * - 6
     - no threshold moves at global route
     - 127.27
     - +6.3 / +3.5
     - 55.65% (fails)
   * - 8
     - trial 4's settings, the release layout
     - 127.71
     - +12.6 / +3.4
     - 55.26%

Window power is the project's run on the router's SPEF unless marked; the
sign-off's figure is about 0.9 mW lower (run 22). Hold is the worst of the
three modes (shift).

Tree and hold
-------------

Insertion and skew at SS after the tree on the first trial placement,
against the release layout at the end:

::

    trial 1, after the tree   dsp_clk 366.0 ps insertion, 140.0 ps skew (macro pins last)
    trial 2, after the tree   dsp_clk 255.2 ps, 40.5 ps
    release layout, routed    func/capture dsp_clk 263.1 ps, 49.1 ps; dac_clk 209.8 ps, 1.7 ps; pclk 238.4 ps, 10.2 ps
                              shift scan_clk 287.9 ps, 51.9 ps

Hold buffers by cause on the routed layouts (``scripts/hold_causes.py``):

::

    cause            3.0 (run 18)   3.2 trial 1   3.2 release
    scan link                 174           299           187
    functional data           494         2,303           513
    macro input               255         1,023           199
    port                       94           191           118
    total                   1,017         3,816         1,017

Not done here
-------------

- Lever 3 (circular delay lines in the FFT and IFFT) was not tried in
  layout, for want of area.
- The power aim of 122 mW is not met: the release layout gives about
  126.8 mW at sign-off, 13.4 mW under 3.1.
- The whole netlist's proof against the RTL through the bank gates stays
  undecided (five jobs of 8 to 14 minutes); each unit synthesized with the
  same gating is proved against its RTL (``tests/unit/lp_units``).
