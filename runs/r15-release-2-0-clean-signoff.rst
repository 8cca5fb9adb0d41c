Run 15: release 2.0 signed off from a clean checkout
====================================================

``make signoff`` ran in a fresh clone of commit c9e064f, with ``build/``
linked to an empty folder under ``/var/cache``, an empty home, a cleared
environment and 8 layout threads. It synthesized ``r2/design.json``, built
the layout of variant ``r2`` to GDS, wrote the views and the extreme-case
bench, and ran the sign-off of ``signoff/txeq_r2.toml`` with ``--record``
and the project's checks (``make r2-check``) in 42 minutes:

::

    SIGNOFF PASS txeq_r2: 30 passed; not applicable: frozen, antenna, levels, record
    r2-check: every project check passed on the release 2.0 layout
    signoff: every step passed

The record check had no row of its own to compare with, and ``--record``
wrote the rows of ``runs/signoff.csv``. The rebuilt check found the committed
views equal to the fresh build, and the goals check found the die of
23,195.1 um2 under both the bar of 23,900 um2 and the frozen 23,196 um2.
Every figure equals that of run 14 in the working tree.

In the same clone ``make signoff-1.1`` gave SIGNOFF PASS for txeq_eco with 32
checks, among them the rebuilt check against ``views/release-1.1`` and the
record, and ``eco-check`` passed; ``make signoff-1.0`` gave SIGNOFF PASS for txeq with 31 checks and every
project check passed.
Both had also passed there on commit b07a46d, the commit that moved the 1.1
views, before the 2.0 layout existed.

Release 1.1 against release 2.0
-------------------------------

Sign-off figures of runs 11 and 15, and the mode checks and project checks
of the same runs. Cells are those of the routed netlists, counted by
``scripts/cell_classes.py`` (adders are FA, HA, MAJ, XOR and XNOR cells,
buffers include inverters and hold buffers, clock is the trees, their delays
and the clock gates).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 2.0
   * - Die (um2)
     - 28,119.7 (212.112 x 132.570 um)
     - 23,195.1 (192.618 x 120.420 um)
   * - Standard-cell area, routed (um2)
     - 12,928.8
     - 10,207.0
   * - Utilization
     - 54.4%
     - 53.8%
   * - Cells, routed
     - 81,389
     - 65,638
   * - u_fft, u_ifft, u_eq cells
     - 20,246, 25,510, 9,878
     - 16,694, 21,430, 8,620
   * - u_clip, u_rchk, u_rbuf, u_blk cells
     - 5,852, 8,270, 723, 796
     - 4,954, 6,375, 608, 814
   * - other cells (registers, DAC FIFO, control, trees, hold buffers)
     - 10,114
     - 6,143
   * - Registers, adders, other logic
     - 13,838, 21,794, 25,631
     - 11,614, 14,062, 22,519
   * - Buffers, clock
     - 19,534, 592
     - 17,003, 440
   * - Setup at SS, func and capture, shift (ps)
     - +34.6, +116.5
     - +25.3, +89.4
   * - Hold at FF, func, shift, capture (ps)
     - +5.6, +7.9, +5.0
     - +7.6, +6.3, +6.9
   * - dsp_clk insertion and skew at SS, func (ps)
     - 274.8, 42.0
     - 264.6, 45.2
   * - dac_clk insertion and skew at SS, func (ps)
     - 233.6, 5.9
     - 218.9, 3.7
   * - scan_clk insertion and skew at SS, shift (ps)
     - 305.4, 57.6
     - 290.6, 57.5
   * - Power at the workload, TT (mW)
     - 97.2
     - 90.0
   * - Standard-cell power, workload and muted, TT (mW)
     - 65.9, 1.45 (2.2%)
     - 55.0, 1.45 (2.6%)
   * - Static IR drop
     - 0.98%
     - 0.95%
   * - SLVT share of cells
     - 5.1%
     - 6.4%
   * - Latency, samples a cycle
     - 177 cycles, 1.0
     - 177 cycles, 1.0
   * - Scan chains
     - 14 of 960 to 976 on dsp_clk, 37, 285
     - 14 of 802 to 803 on dsp_clk, 37, 285

The muted power is nearly the same, so the idle ratio rises, because the
always-on part (controllers, synchronizers, registers) did not shrink.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Path in 2.0
     - Slack (ps)
   * - setup at SS, func and capture
     - ``u_ifft.stage[4].multiply.eighth.pick_re[12]`` to ``turn_re[23]``,
       the IFFT's constant-scale stage
     - +25.3
   * - setup at SS, shift
     - ``apb_presetn`` to ``u_regs.u_regs_apb.prdata[0]`` (the reset bound)
     - +89.4
   * - hold at FF, func
     - ``u_fft.stage[6].sum_im[14]`` to ``sum_im[6]``, a scan link
     - +7.6
   * - hold at FF, shift
     - ``scan_in[3]`` to ``u_fft.commutator[3].flop_delay.held_line_re[0][1]``
     - +6.3
   * - hold at FF, capture
     - ``apb_pwdata[28]`` to ``u_regs.u_regs_apb.hold_tap_data[26]``
     - +6.9

In 1.1 the worst setup path was the IFFT's stage 3 rotator at +34.6 ps. In
2.0 the constant-scale stage that replaced the rotator of stage 4 is the
worst, at +25.3 ps, with the three-multiply rotators 2 to 5 ps behind it.

Design rules
------------

The deck checks 52 of the die's 260 windows of 10 um in a run. Runs 14 and
15 drew the default windows, and 18 more draws under seeds 1 to 18 ran on
the same layout (``signoff run signoff/txeq_r2.toml --only drc --seed N``,
each with its own output folder). ``scripts/drc_windows.py`` counted the
distinct windows:

::

    drc_windows: r2_try5: pass, 52 windows, 52 not checked before, 0 violations, 42907 markers of rules that stock blocks break
    drc_windows: r2_drc_1: pass, 52 windows, 42 not checked before, 0 violations, 40822 markers of rules that stock blocks break
    drc_windows: r2_drc_2: pass, 52 windows, 23 not checked before, 0 violations, 42366 markers of rules that stock blocks break
    drc_windows: r2_drc_3: pass, 52 windows, 22 not checked before, 0 violations, 41666 markers of rules that stock blocks break
    drc_windows: r2_drc_4: pass, 52 windows, 17 not checked before, 0 violations, 42048 markers of rules that stock blocks break
    drc_windows: r2_drc_5: pass, 52 windows, 14 not checked before, 0 violations, 41661 markers of rules that stock blocks break
    drc_windows: r2_drc_6: pass, 52 windows, 12 not checked before, 0 violations, 41372 markers of rules that stock blocks break
    drc_windows: r2_drc_7: pass, 52 windows, 6 not checked before, 0 violations, 40861 markers of rules that stock blocks break
    drc_windows: r2_drc_8: pass, 52 windows, 6 not checked before, 0 violations, 41584 markers of rules that stock blocks break
    drc_windows: r2_drc_9: pass, 52 windows, 9 not checked before, 0 violations, 41095 markers of rules that stock blocks break
    drc_windows: r2_drc_10: pass, 52 windows, 3 not checked before, 0 violations, 41017 markers of rules that stock blocks break
    drc_windows: r2_drc_11: pass, 52 windows, 8 not checked before, 0 violations, 42397 markers of rules that stock blocks break
    drc_windows: r2_drc_12: pass, 52 windows, 5 not checked before, 0 violations, 41241 markers of rules that stock blocks break
    drc_windows: r2_drc_13: pass, 52 windows, 2 not checked before, 0 violations, 41059 markers of rules that stock blocks break
    drc_windows: r2_drc_14: pass, 52 windows, 4 not checked before, 0 violations, 41598 markers of rules that stock blocks break
    drc_windows: r2_drc_15: pass, 52 windows, 1 not checked before, 0 violations, 41834 markers of rules that stock blocks break
    drc_windows: r2_drc_16: pass, 52 windows, 1 not checked before, 0 violations, 42343 markers of rules that stock blocks break
    drc_windows: r2_drc_17: pass, 52 windows, 1 not checked before, 0 violations, 42296 markers of rules that stock blocks break
    drc_windows: r2_drc_18: pass, 52 windows, 2 not checked before, 0 violations, 42747 markers of rules that stock blocks break
    drc_windows: 230 distinct windows in 19 runs (988 window runs)

No draw found a violation of a rule that stock blocks keep. The script
names a window by the median centre of its clipped shapes, so two
neighbouring windows can be counted as one, and 230 is a lower bound. At
most 30 of the 260 windows are unchecked. The last six draws added one to
four windows each, and more draws were not run.

Not run: the 1.1 layout checks, which run 11 covers, and any timing of a
top with four copies.
