Run 18: release 3.0 signed off from a clean checkout
====================================================

``make signoff`` ran in a fresh clone of commit 5a08d83, with ``build/``
linked to an empty folder under ``/var/cache``, an empty home, a cleared
environment (``PATH``, ``HOME``, ``PYTHON_EXE`` and ``PDK_ROOT`` only) and 8
layout threads. It synthesized ``g125/design.json`` at 800 ps, built the
layout of variant ``g125`` to GDS, wrote the views, the extreme-case bench,
the placed DEF and the spare list, and ran the sign-off of
``signoff/txeq_g125.toml`` with ``--record`` and the project's checks
(``make g125-check``) in 42 minutes:

::

    SIGNOFF PASS txeq_g125: 29 passed; not applicable: lock, frozen, antenna, levels, record
    g125-check: every project check passed on the release 3.0 layout
    signoff: every step passed

``signoff/pending`` was empty. The lock check had no ``../shared/lock`` to
compare in the clone; ``signoff lock`` passes in the working tree. The
record check had no row of ``txeq_g125`` to compare with, and ``--record``
wrote the 15 rows that ``runs/signoff.csv`` now holds. The rebuilt check
found the committed views and the spare list equal to the fresh build. The
goals check found the die of 23,195.1 um2 under the locked 25,500 um2 and
the frozen 23,196 um2, the latency 177 cycles and one sample a cycle. Every
figure equals that of run 17's last layout in the working tree
(``setup_slack_ns=0.015266``, ``hold_slack_ns=0.00626``,
``power_mw=98.2968``, 67,964 cells).

The release run (``signoff run signoff/txeq_g125.toml --release``) on the
same build and clone, with the rows that ``--record`` had written, passed:

::

    PASS  faults       13 of 13 items passed, 317 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS txeq_g125: 30 passed; not applicable: lock, frozen, antenna, levels

It planted the release-only fault (unit gates held open, seen by the idle
ratio) with the twelve others, and the record check found every figure
equal to the rows written by run 18.

Slack by mode
-------------

::

    setup/func/SS     +15.3 ps  u_ifft.stage[4].multiply.eighth.pick_im[0] to ...turn_im[17]
    setup/shift/SS   +220.2 ps  apb_presetn to u_regs.u_regs_apb.prdata[1] (the reset bound)
    setup/capture/SS  +15.3 ps  the same path as func; the reset bound has +220.2 ps
    hold/func/FF       +6.9 ps  apb_paddr[3] to u_regs.u_regs_apb.hold_tap_addr[1]
    hold/shift/FF      +8.1 ps  u_fft.stage[4].multiply.rotator.im_carry[14] to u_fft.first_delay[12]/SI
    hold/capture/FF    +6.3 ps  apb_paddr[3] to u_regs.u_regs_apb.hold_tap_addr[1]

Release 2.0 against release 3.0
-------------------------------

Sign-off figures of runs 15 and 18, and the mode checks and project checks
of the same runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 3.0
   * - Period of dsp_clk and dac_clk
     - 888.9 ps
     - 800 ps
   * - Die (um2)
     - 23,195.1 (192.618 x 120.420 um)
     - 23,195.1, the same outline and pins
   * - Standard-cell area, routed (um2)
     - 10,207.0
     - 10,473.5
   * - Utilization
     - 53.75%
     - 54.97%
   * - Cells, synthesized and routed
     - 62,422 and 65,638
     - 64,534 and 67,964
   * - Spare cells
     - none
     - 726 in 66 clusters (81.8 um2)
   * - SLVT share of cells
     - 6.4%
     - 15.6%
   * - Hold buffers: scan link, functional data, macro input, port (total)
     - 783, 456, 328, 86 (1,653)
     - 174, 494, 255, 94 (1,017)
   * - Failing endpoints at placement, func and shift/capture
     - not measured at 888.9 ps
     - 0 and 3 (lever 1), 0 and 3 (with spares), all on the reset bound
   * - Setup at SS, func and capture (ps)
     - +25.3
     - +15.3
   * - Test-mode reset bound at SS, shift and capture (ps)
     - +89.4 (one period of 888.9 ps)
     - +220.2 (one period of 800 ps)
   * - Hold at FF, func, shift, capture (ps)
     - +7.6, +6.3, +6.9
     - +6.9, +8.1, +6.3
   * - dsp_clk insertion and skew at SS, func (ps)
     - 264.6, 45.2
     - 257.9, 34.5
   * - scan_clk insertion and skew at SS, shift (ps)
     - 290.6, 57.5
     - 284.7, 53.1
   * - Power at the workload, TT
     - 90.0 mW
     - 98.3 mW
   * - Muted standard-cell power against the workload, TT
     - 2.6% (1.448 against 55.038 mW)
     - 2.7% (1.674 against 63.024 mW)
   * - Static IR drop
     - 0.95%
     - 1.03% (macro powers scaled by 1.25/1.125)
   * - Latency, throughput
     - 177 cycles, 1 sample a cycle
     - 177 cycles, 1 sample a cycle
   * - Threshold-schedule margin, 64 and 128 points
     - 15 and 47 cycles
     - 15 and 47 cycles
   * - Wire length (um)
     - 269,157
     - 266,282

The mutants check drew the same mutants as 2.0's configuration, since the
two configurations name the same sources, and the same six survived as in
2.0's sign-off (two of the 30 over all modules, four of the 20 in control
logic), above the bars at 93.3% and 80.0%: the write clock of an IFFT delay
memory inverted, u_rchk's ``square_in[16]`` stuck at 1 in one partial
product, u_rbuf's ``read_done`` stuck at 1, the APB side's
``link_start || bus_start`` stuck at 1, the dsp side's ``req_d`` match stuck
at 1, and a constant bit of u_blk's ``ren`` inverted. They stay as misses of
the benches; no better test was written for them in this release.

Design rules
------------

The deck checks 52 of the die's 260 windows of 10 um in a run. The default
draw (run 17's whole sign-off in the working tree, on the same GDS as run
18) and 10 draws under seeds 1 to 10 (``signoff run
signoff/txeq_g125.toml --only drc --seed N``, each with its own output
folder) were counted by ``scripts/drc_windows.py``:

::

    drc_windows: g125_drc_0: pass, 52 windows, 52 not checked before, 0 violations, 42402 markers of rules that stock blocks break
    drc_windows: g125_drc_1: pass, 52 windows, 42 not checked before, 0 violations, 40574 markers of rules that stock blocks break
    drc_windows: g125_drc_2: pass, 52 windows, 25 not checked before, 0 violations, 41991 markers of rules that stock blocks break
    drc_windows: g125_drc_3: pass, 52 windows, 22 not checked before, 0 violations, 41079 markers of rules that stock blocks break
    drc_windows: g125_drc_4: pass, 52 windows, 16 not checked before, 0 violations, 40441 markers of rules that stock blocks break
    drc_windows: g125_drc_5: pass, 52 windows, 14 not checked before, 0 violations, 41615 markers of rules that stock blocks break
    drc_windows: g125_drc_6: pass, 52 windows, 12 not checked before, 0 violations, 41329 markers of rules that stock blocks break
    drc_windows: g125_drc_7: pass, 52 windows, 12 not checked before, 0 violations, 40437 markers of rules that stock blocks break
    drc_windows: g125_drc_8: pass, 52 windows, 8 not checked before, 0 violations, 41438 markers of rules that stock blocks break
    drc_windows: g125_drc_9: pass, 52 windows, 8 not checked before, 0 violations, 41224 markers of rules that stock blocks break
    drc_windows: g125_drc_10: pass, 52 windows, 2 not checked before, 0 violations, 40825 markers of rules that stock blocks break
    drc_windows: 213 distinct windows in 11 runs (572 window runs)

No draw found a violation of a rule that stock blocks keep. 213 is a lower
bound, as in run 15, so at most 47 of the 260 windows are unchecked. More
draws were not run for want of time.

Releases 2.0, 1.1 and 1.0
-------------------------

In a second fresh clone, of commit 1b0f4ff (the pass-only gate corrected),
with the same clean environment and 8 threads, the release targets of the
earlier releases rebuilt and signed off their own layouts:

::

    make signoff-2.0   SIGNOFF PASS txeq_r2: 29 passed; r2-check passed; 51 minutes
    make signoff-1.0   SIGNOFF PASS txeq: 30 passed; every project check passed; 30 minutes
    make signoff-1.1   SIGNOFF PASS txeq_eco: 31 passed; eco-check passed; 35 minutes, run again alone

``make signoff-2.0`` first ran in a clone of commit 5a08d83, where the gate
compared the last line with the bare words SIGNOFF PASS and so failed the
target on ``SIGNOFF PASS txeq_r2: 29 passed; ...``; commit 1b0f4ff reads the
line as the sign-off writes it. The first ``make signoff-1.1`` in the second
clone was cut off when the machine ran out of memory: three sign-off runs, a
CI run and design rule draws ran at once, and the kernel ended three of the
sign-off processes. The gate failed that target on its cut-off output, whose
last line was a check's result, not a verdict. It was run again alone.

2.0's figures equal those of run 15: ``--record`` rewrote its rows of
``runs/signoff.csv`` unchanged. 1.0's record check passed, 17 of 17 figures
equal to its rows.

Pass-only gate (DR-22)
----------------------

Each release target ran once more with a planted goal that no layout meets
(``die_area_um2`` at most 20,000 um2) added to its configuration and a
pending row for it in ``signoff/pending``, in a clone of its own (the
plantings were never committed):

::

    make signoff-2.0   SIGNOFF OPEN txeq_r2 (not signed off): 28 passed; open: goals ...   signoff-2.0: failed: sign-off
    make signoff-1.1   SIGNOFF OPEN txeq_eco (not signed off): 30 passed; open: goals ...  signoff-1.1: failed: sign-off
    make signoff-1.0   SIGNOFF OPEN txeq (not signed off): 29 passed; open: goals ...     signoff-1.0: failed: sign-off

The sign-off returned success for each SIGNOFF OPEN, and
``scripts/require_pass.sh`` failed the target. The first planted 2.0 and 1.0
runs were among the processes that ran out of memory; they were run again.
