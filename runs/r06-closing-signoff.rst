Run 06: scan_en budget, the 1.6:1 die and the closing sign-off
==============================================================

Run 05c left one item open, the input budget of scan_en in shift mode, and
its die was 1.582:1 where the specification asks for 1.6:1. Run 06 is
``make signoff`` from a clean checkout of commit 480e7ba with an empty home
folder, on 8 threads, in 45 minutes. It rebuilt synthesis, the layout, the
GDS and the hand-off views, and gave SIGNOFF PASS with ``signoff/pending``
empty. Every project check passed.

scan_en in shift
----------------

Until run 05 scan_en was timed from the falling edge of scan_clk with 0 ns
for both limits, which put the earliest change 5 ns after the edge. The port
budget allows a change anywhere from 0 to 5 ns after the rising edge, so hold
at the scan flops' SE pins was never checked against a change right after
the edge. scan_en now has the same rising-edge budget as the other scan ports
(-max 5 ns, -min 0), and its path into the clock controllers' scan_en
synchronizers has its own bound of 5 ns plus one fast period, with hold cut
(commit 8f3c78f). The revised locked limits allow 5.889 ns for that bound.
The scan_en tree already met hold at FF under the new budget, so no delay at
its root was needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05 layout, falling-edge form
     - Run 05 layout, rising-edge form
     - Run 06
   * - hold at the SE pins, FF (ps)
     - +5,091.5 (against a change 5 ns late)
     - +85.9
     - +88.7
   * - setup at the SE pins, SS (ps)
     - not judged against the budget
     - not recorded
     - +4,400.7
   * - scan_en into the synchronizers, SS (ps)
     - +380.8 against 888.9
     - not recorded
     - +367.7 against 5,888.9

These figures come from a timing session on the routed database with the
shift constraints; the sign-off's own worst paths in shift are listed below.

Outline
-------

The die is what chip integration places, so the 1.6:1 applies to the die. The
core moved from 206.658 x 129.060 um to 207.792 x 128.250 um (commit 34d9d2b),
which makes the die 212.112 x 132.570 um (1.600:1, 28,119.7 um2) at the same
utilization. ``make check-layout`` and the CI floorplan check now bound the
die's aspect within 0.5% as well as the core's. The macros, pins and clock
controllers followed by their queries.

scan_clk port buffer
--------------------

A first ``make signoff`` of commit fbd58c8 was stopped once its layout showed
scan_clk reaching the shift-mode sinks at up to 337.2 ps at SS, against
305.2 ps in run 05 and the 350 ps cap. The path report showed the port buffer
at its placed size:

.. code-block:: text

     3   29.20  107.77   51.80   53.98 ^ input898/Y (BUFx3_ASAP7_75t_SL)
                108.02    2.91   56.89 ^ u_clkctl.u_dsp_mux.u_mux/B1 (AO22x2_ASAP7_75t_SL)
   cts: 0 clock-path cells moved to SLVT

The clock-tree stage sizes this buffer up to BUFx12f, but only for a master
that was still LVT or RVT, and placement had already moved it to SLVT. The
stage now sizes it up whatever its flavor (commit 71fea8d), and scan_clk
reaches every shift-mode sink within 304.5 ps.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  slack        63 of 63 items passed, 1008 s
   PASS  sdc          35 of 35 items passed, 1693 s
   PASS  gatesim      16 of 16 items passed, 1771 s
   PASS  drc          3 of 3 items passed, 1797 s
   PASS  mutants      2 of 2 items passed, 1932 s
   PASS  faults       7 of 7 items passed, 82 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txeq: 30 passed; not applicable: frozen, antenna, levels, record
   signoff: every step passed

The figures are in runs/signoff.csv. The project's checks gave:

.. code-block:: text

   check_layout: utilization 54.25%, die aspect 1.600, core aspect 1.620, SLVT 5.1%: targets met
   check_density: M5: 240 windows of 20 um, 15.7% to 39.6% (limits 15% to 90%), 0 under, 0 over: pass
   idle_ratio: standard-cell power at TT: workload 65.882 mW, idle 1.395 mW, ratio 2.1% (limit 15%)
   clkctl-net-sim: BENCH PASS on the synthesized and the layout netlist
   scan_shift: 13756 of 13756 scan flops are on the chains
   reset-x-sim: no control output unknown after reset on the RTL and the netlist
   clkctl_sim: both simulators report BENCH PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05c
     - Run 06
   * - die (um), aspect
     - 210.978 x 133.380, 1.582
     - 212.112 x 132.570, 1.600
   * - die area (um2)
     - 28,140.2
     - 28,119.7
   * - core aspect, utilization
     - 1.601, 54.2%
     - 1.620, 54.25%
   * - placed cells (the flow's count)
     - 80,483
     - 80,625
   * - setup slack at SS, sign-off (ps)
     - +46.2
     - +34.6
   * - hold slack at FF, sign-off (ps)
     - +6.2
     - +4.4
   * - dsp_clk insertion and skew at SS, func (ps)
     - 276.1, 44.8
     - 274.0, 41.6
   * - scan_clk insertion and skew at SS, shift (ps)
     - 305.2, 59.0
     - 304.5, 57.0
   * - power at TT (mW)
     - 96.9
     - 97.1
   * - IR drop, worst rail
     - 0.99%
     - 0.98%
   * - thinnest M5 window
     - 16.1%
     - 15.7%
   * - idle ratio
     - 2.2%
     - 2.1%
   * - items in signoff/pending
     - 1
     - 0

Setup lost 11.6 ps against run 05c, with the new outline and the placement
that followed from it. The worst path is now a rotator add in the inverse
FFT's third stage, and it meets with 34.6 ps at SS.

Worst paths
-----------

The five worst setup endpoints at SS and hold endpoints at FF in each mode,
from the sign-off's timing reports (``scripts/worst_paths.py``). The stage is
the part of the pipeline that dominates the path.

*func, setup at SS*

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ps)
     - Stage
   * - ``u_ifft.stage[3].multiply.im_re[0][4]$_DFF_P_``
     - ``u_ifft.stage[3].multiply.turn_im[14]$_DFF_P_``
     - dsp_clk
     - 34.6
     - rotator
   * - ``u_ifft.stage[3].multiply.im_re[0][4]$_DFF_P_``
     - ``u_ifft.stage[3].multiply.turn_im[18]$_DFF_P_``
     - dsp_clk
     - 36.9
     - rotator
   * - ``u_rchk.z_im[7]$_DFF_P_``
     - ``u_rchk.z_sq[2][28]$_DFF_P_``
     - dsp_clk
     - 40.2
     - multiplier
   * - ``u_fft.stage[6].multiply.re_im[0][1]$_DFF_P_``
     - ``u_fft.stage[6].multiply.turn_im[22]$_DFF_P_``
     - dsp_clk
     - 45.9
     - rotator
   * - ``u_rchk.z_im[7]$_DFF_P_``
     - ``u_rchk.z_sq[2][29]$_DFF_P_``
     - dsp_clk
     - 47.5
     - multiplier

The rotators' final carry-propagate adds bound these paths. Each sums the registered carry-save words of a product over 24 bits after the scan flop's 124 ps clock-to-output. The squares of the recheck filter's outputs, a 29-bit add, come next.

*shift, setup at SS*

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ps)
     - Stage
   * - ``apb_presetn``
     - ``u_regs.u_regs_apb.prdata[1]$_SDFFE_PP0P_``
     - path delay
     - 127.5
     - crossing
   * - ``apb_presetn``
     - ``u_regs.u_regs_apb.prdata[0]$_SDFFE_PP0P_``
     - path delay
     - 127.6
     - crossing
   * - ``apb_presetn``
     - ``u_regs.u_regs_apb.prdata[4]$_SDFFE_PP0P_``
     - path delay
     - 139.8
     - crossing
   * - ``apb_presetn``
     - ``u_regs.u_regs_apb.prdata[6]$_SDFFE_PP0P_``
     - path delay
     - 142.4
     - crossing
   * - ``apb_presetn``
     - ``u_regs.u_regs_apb.prdata[8]$_SDFFE_PP0P_``
     - path delay
     - 144.1
     - crossing

No clock path binds in shift, because scan_clk runs at 10 ns. The reset port apb_presetn binds instead, under its bound of one fast period (888.9 ps) into the read-data register's clear, across the block from the north edge.

*capture, setup at SS*

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ps)
     - Stage
   * - ``u_ifft.stage[3].multiply.im_re[0][4]$_DFF_P_``
     - ``u_ifft.stage[3].multiply.turn_im[14]$_DFF_P_``
     - dsp_clk
     - 34.6
     - rotator
   * - ``u_ifft.stage[3].multiply.im_re[0][4]$_DFF_P_``
     - ``u_ifft.stage[3].multiply.turn_im[18]$_DFF_P_``
     - dsp_clk
     - 36.9
     - rotator
   * - ``u_rchk.z_im[7]$_DFF_P_``
     - ``u_rchk.z_sq[2][28]$_DFF_P_``
     - dsp_clk
     - 40.2
     - multiplier
   * - ``u_fft.stage[6].multiply.re_im[0][1]$_DFF_P_``
     - ``u_fft.stage[6].multiply.turn_im[22]$_DFF_P_``
     - dsp_clk
     - 45.9
     - rotator
   * - ``u_rchk.z_im[7]$_DFF_P_``
     - ``u_rchk.z_sq[2][29]$_DFF_P_``
     - dsp_clk
     - 47.5
     - multiplier

Capture times the same functional paths as func with dsp_clk at full rate, so the same rotator adds bind.

*func, hold at FF*

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ps)
     - Stage
   * - ``apb_pwdata[11]``
     - ``u_regs.u_regs_apb.hold_tap_data[11]$_DFFE_PP_``
     - pclk
     - 5.0
     - short path in u_regs
   * - ``apb_pwdata[11]``
     - ``u_regs.u_regs_apb.coef0[11]$_SDFFE_PP0P_``
     - pclk
     - 5.9
     - short path in u_regs
   * - ``apb_pwdata[27]``
     - ``u_regs.u_regs_apb.hold_tap_data[25]$_DFFE_PP_``
     - pclk
     - 6.3
     - short path in u_regs
   * - ``apb_pwdata[29]``
     - ``u_regs.u_regs_apb.hold_tap_data[27]$_DFFE_PP_``
     - pclk
     - 6.4
     - short path in u_regs
   * - ``apb_pwdata[11]``
     - ``u_regs.u_regs_apb.coef2[11]$_SDFFE_PP0P_``
     - pclk
     - 6.7
     - short path in u_regs

APB write data enters with a minimum input delay of 0 ps and reaches the holding and coefficient registers next to the north pins through a few gates. The hold repair's 10 ps margin, less the routed clock arrival, bounds them.

*shift, hold at FF*

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ps)
     - Stage
   * - ``u_ifft.commutator[1].macro_delay.early_word[29]$_DFF_P_``
     - ``u_ifft.stage[1].low_im[9]$_DFF_P_``
     - scan_clk
     - 8.3
     - scan link
   * - ``u_ifft.commutator[2].flop_delay.late_line_im[1][19]$_DFF_P_``
     - ``u_ifft.commutator[2].flop_delay.late_line_im[0][18]$_DFF_P_``
     - scan_clk
     - 8.3
     - scan link
   * - ``u_ifft.commutator[2].flop_delay.late_line_im[0][10]$_DFF_P_``
     - ``u_ifft.commutator[2].flop_delay.held_line_im[6][6]$_DFF_P_``
     - scan_clk
     - 8.3
     - scan link
   * - ``u_ifft.stage[2].multiply.sum_im[9]$_DFF_P_``
     - ``u_ifft.stage[2].multiply.sum_im[5]$_DFF_P_``
     - scan_clk
     - 8.4
     - scan link
   * - ``u_ifft.commutator[2].flop_delay.late_line_im[0][9]$_DFF_P_``
     - ``u_ifft.valid_delay[48]$_SDFF_PP0_``
     - scan_clk
     - 8.6
     - scan link

Each scan link runs from a flop's QN straight into the next flop's SI. The SI hold time (9.3 ps at FF) and the 8 ps hold uncertainty take most of the clock-to-output, and the routed hold stage pads every link that falls below 3 ps.

*capture, hold at FF*

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Group
     - Slack (ps)
     - Stage
   * - ``apb_pwdata[11]``
     - ``u_regs.u_regs_apb.hold_tap_data[11]$_DFFE_PP_``
     - scan_clk
     - 4.4
     - short path in u_regs
   * - ``apb_pwdata[11]``
     - ``u_regs.u_regs_apb.coef0[11]$_SDFFE_PP0P_``
     - scan_clk
     - 5.3
     - short path in u_regs
   * - ``apb_pwdata[27]``
     - ``u_regs.u_regs_apb.hold_tap_data[25]$_DFFE_PP_``
     - scan_clk
     - 5.7
     - short path in u_regs
   * - ``apb_pwdata[29]``
     - ``u_regs.u_regs_apb.hold_tap_data[27]$_DFFE_PP_``
     - scan_clk
     - 5.8
     - short path in u_regs
   * - ``apb_pwdata[11]``
     - ``u_regs.u_regs_apb.coef2[11]$_SDFFE_PP0P_``
     - scan_clk
     - 6.1
     - short path in u_regs

The same APB paths as in func bind, clocked by scan_clk in place of pclk, whose arrival at these registers is a little later.

Not checked
-----------

The macros have typical Liberty only, so timing and power through them are
estimates. The design rule deck ran on 62 of the die's 308 windows. ASAP7 has
no LVS deck, so the GDS was traced from metal and vias to the cell pins
without device extraction. The equivalence of the RTL and the synthesized
netlist rests on random simulation for 51 of 42,374 compare points. The
netlist simulations run without delays.
