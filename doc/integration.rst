txeq integration notes
======================

txeq is a flat hard block with 11 SRAM macros inside. You place four copies in
the modem, one per transmit chain. This page lists what the top level must
provide and what it receives.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - Note
   * - GDS
     - ``make gds``
     - merged with the kit cells and the macros' layouts
   * - LEF
     - ``make views``
     - abstract with pins on M4 to M7 and supply pins on M7
   * - Liberty
     - ``make views``
     - one file per corner (SS, TT, FF), each written in a session of its own
   * - netlist
     - ``make views``
     - final Verilog with scan
   * - SPEF
     - ``make views``
     - one file per corner
   * - SDC
     - ``constraints/``
     - one file per mode (func, shift, capture)

The macros have typical-corner Liberty only, so timing through them is an
estimate at SS and FF and is derated by 10%.

Clocks
------

dsp_clk and dac_clk run at 1.125 GHz in every mode, including the test modes,
because each clock controller's own pulse generator runs on them. They are
asynchronous to each other and to pclk. The insertion delay from each fast
clock port to every sink is at most 350 ps at SS, with at most 80 ps of skew,
so you balance the modulator and the DAC PHY against the port.

The DAC FIFO absorbs any phase between dsp_clk and dac_clk, but not a
difference in frequency. The two PLLs must share a reference, so that the
clocks run at exactly the same rate. The FIFO primes at four of its eight
words and has no overflow check. A simulation of the FIFO alone with dac_clk
0.1% slower lost 8 words after about 2,800, and with dac_clk 0.1% faster the
FIFO ran dry and primed again, which drops ``dac_valid`` for a few cycles.

Tester timing
-------------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - scan_clk period
     - 10 ns
   * - scan_en change
     - only while scan_clk is low
   * - scan_en to next scan_clk rising edge
     - at least 20 ns
   * - test_mode
     - static through shift and capture
   * - resets in test mode
     - driven from the ports, synchronizers bypassed
   * - dsp_rst_n and dac_rst_n in shift and capture
     - held high

After ``scan_en`` falls, each controller closes its root gates, switches its
mux to the functional clock, gives exactly two functional pulses and closes
the gates again, all within about 10 dsp_clk cycles. After ``scan_en`` rises it
switches back to scan_clk with the gates closed and opens them. The 20 ns
leaves time for both sequences and for the synchronizers.

In test mode the reset ports also reset the clock controllers, which clears the
mux select and the gate enables on the same edge. A reset pulse during shift or
capture can therefore cut a pulse, so the tester must hold dsp_rst_n and
dac_rst_n high from the first shift to the last capture. The controller
simulation shows a shift pulse cut to 1.78 ns and one capture pulse lost when
this is broken.

Resets
------

Each reset port is asynchronous and active low, and must be held for at least
100 ns. You can reset any domain alone. The interface specification gives the
effect of each.

Power
-----

Supply pins are on M7. For static IR drop the macros are counted at 2.0 mW for
each 64x64, 1.2 mW for each 32x46 and 0.8 mW for each 64x28 register file or
RAM. A muted chain with its clocks running draws at most 15% of the standard-cell
power of full load.
