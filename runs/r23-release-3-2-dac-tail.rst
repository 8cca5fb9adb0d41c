Run 23: release 3.2 with the DAC FIFO's short tail discarded
=============================================================

A dac_rst_n pulse that rose within the last few words of a burst left 3.2,
like every earlier release, sending words of that burst about 1,150 cycles
late. After the pulse the FIFO's clear handshake ends, and the write side
commits the words that the datapath still sends. The read side starts only
when four words, the prime level, are in the FIFO. With one to three words
of the burst left, the level stayed below four until the next burst's first
words raised it, and the kept words then left with ``dac_valid`` high in the
cycles just ahead of that burst's first word.

The write side of 3.2's FIFO (``g125_lp/rtl/txeq_dfifo.sv``, a copy of the
1.1 FIFO that the earlier releases keep) now notes whether four words have
been written since the last restart, whatever its cause. A burst that ends
before that starts a flush, which discards the tail with the reset, so the
next burst starts with its own first word. A flush at the end of every
burst would cut its last words: with the count left out of the flush
condition, every run of the DAC tail bench fails. Release 3.2 had no ECO
or metal-only change of its own, so the new layout leaves no such script
behind.

The test
--------

``g125_lp/tb/txeq_dac_tail_tb.sv`` runs a warm-up and a reference pass of
two one-frame bursts 1,184 cycles apart (1,216 at 128 points), then 14
passes with dac_rst_n held low for 100 ns and released 100 ps into the
cycle that lies k cycles before the first burst's last word is due, for k
from 0 to 13. Each word of the first burst must leave at its due cycle with
the reference's value or not at all, no word may leave at any other cycle,
and the second burst must match the reference. ``tests/unit/dac_tail/run.sh``
gave, on the mended RTL:

.. list-table::
   :header-rows: 1

   * - Points, dac_clk phase
     - Latency
     - Words left, k = 0 to 13
     - Due after the rise, words that left
   * - 64, 244 / 400 / 700 ps
     - 176
     - 0 (k = 0 to 11), 4, 5
     - 9 to 13 cycles
   * - 64, 0 ps
     - 177
     - 0 (k = 0 to 12), 4
     - 10 to 13 cycles
   * - 128, 244 / 530 ps
     - 307
     - 0 (k = 0 to 11), 4, 5
     - 9 to 13 cycles

With 3.1's FIFO planted (``tests/cases/faults/dac_tail_kept.patch``) all six
runs fail, with 1, 2 and 3 words late at k = 9, 10 and 11 (10 to 12 at phase
0)::

    ERROR at 19306.300 ns: offset 10: word 30 of the first burst left in cycle 19302, 1152 cycles after it was due
    ERROR at 19306.300 ns: offset 10: word 31 of the first burst left in cycle 19303, 1152 cycles after it was due

The interface's bound comes from these runs: every word due up to 8 cycles
after the rise is lost, the first word to leave is due 9 cycles after it (10
in phase with dsp_clk), and a synchronizer that takes its third edge adds
one. The whole-chip lockstep against 3.1 gained a run at k = 10 that passes
only with 3.1's two late words and nothing from 3.2 in their place
(``lockstep_chip: 24 passed, 0 failed``); each of its two planted faults
fails all 24 runs.

The review draw with ``txeq_dfifo`` open (``signoff/txeq_g125_lp_mutants.toml``)
caught 29 of 30 and 16 of 20 in control logic. Its four survivors are
those of run 21 under new numbers, each answered in ``tests/unit/mutants_32``.
One mutant falls in the new lines, in this draw and in the sign-off's: the
count of primed words not cleared by a restart. The DAC tail bench catches
it.

The layout
----------

The netlist changed, so the flow variant ``g125_lp`` ran again from
synthesis to GDS with the same settings. The routed DEF of the working tree
equals the clean clone's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - This run
   * - Power at full load (window, TT)
     - 126.83 mW
     - 126.43 mW
   * - Macros, sequential, combinational, clock
     - 64.24, 27.23, 27.09, 8.27 mW
     - 64.23, 27.78, 26.03, 8.39 mW
   * - Power, whole workload run
     - 88.34 mW
     - 88.11 mW
   * - IR drop at full load / run average
     - 1.43% / 1.01%
     - 1.43% / 1.01%
   * - Synthesized cells / routed cells
     - 64,745 / 68,336
     - 65,432 / 68,888
   * - SLVT share / utilization
     - 17.8% / 55.26%
     - 13.8% / 55.36%
   * - Setup at SS: func and capture / shift
     - +27.3 / +254.7 ps
     - +18.1 / +285.1 ps
   * - Hold at FF: capture / func / shift
     - +7.9 / +8.5 / +9.4 ps
     - +5.4 / +5.9 / +7.8 ps
   * - dsp_clk insertion and skew, SS, func and capture
     - 263.1 / 49.1 ps
     - 279.0 / 57.0 ps
   * - scan_clk insertion and skew, SS, shift
     - 287.9 / 51.9 ps
     - 301.9 / 59.8 ps
   * - Hold buffers
     - 1,017
     - 1,362
   * - Muted standard-cell power
     - 1.212 mW, 1.9%
     - 1.207 mW, 1.9%

The worst hold paths in func and capture are APB inputs into
``u_regs_apb`` (apb_pwdata[12] into clip_base[12], +5.4 ps in capture), as
before. The worst hold between registers is +7.8 ps in shift
(``u_dfifo.rd_cleared`` into its synchronizer) and +9.1 ps in func.

Sign-off
--------

A clone of 0a33096 under ``/var/cache`` (build/ linked to an empty folder,
an empty home, a cleared environment, the locked limits beside it) ran
``make signoff`` (8 layout threads) and gave SIGNOFF PASS::

    PASS  faults       14 of 14 items passed, 206 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txeq_g125_lp: 31 passed; not applicable: antenna, levels, record

Every project check passed but one: the netlist lockstep found no routed
3.1 netlist, which only ``make signoff-3.1`` built. Run 22's clean run had
not yet held that check. ``make signoff`` now builds 3.1's layout first
(671b8f4), and a second clone of 671b8f4 ran it again in an hour, beside
the first clone's release run. Its routed DEF and its figures equal the
first clone's::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 257 s
    PASS  faults       14 of 14 items passed, 181 s
    SIGNOFF PASS txeq_g125_lp: 31 passed; not applicable: antenna, levels, record
    lockstep_chip: 24 passed, 0 failed, 26 s
    lockstep_netlist: PASS
    g125-lp-check: every project check passed on the release 3.2 layout
    signoff: every step passed

``signoff/pending`` was empty. The project's checks gave the insertion and
skew in the table above, ``idle_ratio: standard-cell power at TT: workload
62.714 mW, idle 1.207 mW, ratio 1.9%``, the spare list with 726 of 726 of
3.0's spares present and free, the RELEASE bench at 0x04E2_0302 on the RTL
and the routed netlist, and the SDC views within 0.06 ps of the
constraints.

The release run (``signoff run signoff/txeq_g125_lp.toml --release``) in
the first clone, whose layout is the second's, planted all 15 faults, the
idle power one and the DAC tail one among them, and compared the figures
with the rows that ``--record`` had written::

    PASS  faults       15 of 15 items passed, 243 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS txeq_g125_lp: 32 passed; not applicable: antenna, levels

After the release run, ``make signoff-3.1`` in the first clone rebuilt
3.1's ECO layout and views and gave ``SIGNOFF PASS txeq_g125_eco: 31
passed`` and ``signoff-3.1: every step passed``, with 98.30 mW and every
row that ``--record`` wrote equal to the committed ones. The mend changes
no file that the earlier releases' sign-offs use.

Design rules
------------

The sign-off's own draw (seed 0, the same in both clones and the release
run) and seven seeded draws (188604, 348372 and 1 to 5, each with its own
output folder) ran the deck on the new GDS of the working tree, whose DEF
is the clones'::

    drc_windows: txeq_g125_lp: pass, 52 windows, 52 not checked before, 0 violations, 42849 markers of rules that stock blocks break
    drc_windows: lp_drc_188604: pass, 52 windows, 49 not checked before, 0 violations, 42164 markers of rules that stock blocks break
    drc_windows: lp_drc_5: pass, 52 windows, 6 not checked before, 0 violations, 41835 markers of rules that stock blocks break
    drc_windows: 191 distinct windows in 10 runs (520 window runs)

New windows came at 52, 49, 31, 25, 8, 12, 8 and 6 a draw. 69 windows, the
sparse ones, remain unchecked.

CI
--

``.ci/run`` with an empty home passed 46 of 46 steps (the DAC tail runs
among them) on clean clones of b8a6fa8 (about 51 minutes) and c98fa17
(38 minutes), each on a machine that was running a sign-off beside it, over
the aim of 20 minutes.

What failed or went unchecked
-----------------------------

- The first clean ``make signoff`` failed its netlist lockstep for want of
  3.1's routed netlist, as above.
- Hold at FF fell by 2.5 ps with the new layout. The worst register to
  register hold is +7.8 ps, which covers the 4 to 6 ps that flat timing at a
  top can take off a block's hold.
- The bound on lost words rests on simulation at five dac_clk phases and on
  counting synchronizer edges; a third edge was not simulated.
- 69 of the 260 design rule windows of the new layout are unchecked.
