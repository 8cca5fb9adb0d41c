Run 22: release 3.2 signed off from a clean checkout
====================================================

The clone was made at a411ec7 under ``/var/cache``, with ``build/`` linked to
an empty folder beside it, an empty home, a cleared environment (``PATH``,
``HOME``, ``PYTHON_EXE`` and ``PDK_ROOT`` only) and the locked limits beside
the clone. ``make signoff-3.0`` and ``make signoff-2.0`` ran there first, two
at a time with 6 layout threads each. The clone was then moved forward to
1d72ae8 for ``make signoff-1.1``, and to 282af78, which changes only
documents after 1d72ae8, for ``make signoff`` (8 layout threads) and the
targets after it. The commits between a411ec7 and 282af78 change no input of
release 3.0 or 2.0.

``make signoff`` rebuilt release 3.0 to GDS, synthesized
``g125_lp/design.json``, ran the flow variant ``g125_lp`` to GDS, built the
3.2 views and spare list, ran the sign-off of ``signoff/txeq_g125_lp.toml``
with ``--record`` and the project's checks, in 45 minutes:

::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 173 s
    PASS  faults       13 of 13 items passed, 162 s
    SIGNOFF PASS txeq_g125_lp: 31 passed; not applicable: antenna, levels, record
    g125-lp-check: every project check passed on the release 3.2 layout
    signoff: every step passed

``signoff/pending`` was empty. The lock check compared the project with the
locked limits, among them the window and the goal of 128.0 mW, which the
goals check found met (126.83 mW). The rebuilt check found the committed
views and spare list equal to the fresh build. The frozen check held the
ports, pins, pin order and outline of 3.0's routed DEF. The layout's figures
equal those of the working tree's layout in run 21 (68,336 cells, 17.8%
SLVT, 55.26% of the core, setup +12.6 ps and hold +6.4 ps on the router's
SPEF), and the sign-off's equal run 21's full sign-off of that layout in the
working tree, which failed only its record check before ``--record``.

The project's checks: insertion and skew within 350 and 80 ps in every mode,
the floorplan, layout and M5 density checks, the muted power (``idle_ratio:
standard-cell power at TT: workload 63.115 mW, idle 1.212 mW, ratio 1.9%``,
against 3.1's 1.674 mW), the controller benches on the netlists and the RTL,
scan shift and the four-state reset check on the routed netlist, the clip
and recheck pair, the spare list (726 of 726 of 3.0's spares present and
free), the RELEASE bench at 0x04E2_0302 on the RTL and the routed netlist,
the lockstep against 3.1's RTL (``lockstep_chip: 23 passed, 0 failed``) and
the SDC views against the constraints (``views_sdc_compare: PASS, inputs
agree within 0.06 ps and no output slack is higher under the views``).

The release run (``signoff run signoff/txeq_g125_lp.toml --release``) on the
same build and clone, with the rows that ``--record`` had written:

::

    PASS  faults       14 of 14 items passed, 171 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS txeq_g125_lp: 32 passed; not applicable: antenna, levels

It planted the release-only fault (unit gates held open) with the thirteen
others, among them a wrong minor number in the RELEASE word, and the record
check found every figure equal to the rows written by the run above.

Release 3.1 against release 3.2
-------------------------------

Power in the window from 5,500 to 13,500 ns of the workload run at TT, by the
sign-off (3.1 from run 21's window check), and the layout figures of the two
sign-offs.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1 (run 20, window in run 21)
     - 3.2 (this run)
   * - Power at full load
     - 140.21 mW
     - 126.83 mW
   * - Macros (Liberty and the limits' 15.55 mW)
     - 77.71 mW
     - 64.24 mW
   * - Sequential
     - 28.17 mW
     - 27.23 mW
   * - Combinational
     - 26.15 mW
     - 27.09 mW
   * - Clock tree and gates
     - 8.19 mW
     - 8.27 mW
   * - Leakage, inside the classes above
     - 1.54 mW
     - 1.54 mW
   * - Power, whole workload run
     - 98.30 mW
     - 88.34 mW
   * - IR drop at full load / run average
     - 1.43% / 1.03%
     - 1.43% / 1.01%
   * - Flops
     - 11,560 scan flops, 9,623 of the x1 RVT
     - 11,560 scan flops, all RVT
   * - Clock gates outside the controllers
     - none
     - 18 on macro pins, 51 on banks over 712 registers
   * - Clock buffers
     - 478
     - 571
   * - Cells, synthesized / routed
     - 64,324 / 68,235
     - 64,745 / 68,608
   * - Cell area / utilization
     - not recorded / 54.97%
     - 10,536 um2 / 55.26%
   * - Setup at SS: func and capture / shift
     - +15.3 / +171.0 ps
     - +27.3 / +254.7 ps
   * - Hold at FF: func / shift / capture
     - +6.8 / +8.1 / +6.2 ps
     - +8.5 / +9.4 / +7.9 ps
   * - dsp_clk insertion and skew, SS, func and capture
     - 257.9 / 34.5 ps
     - 263.1 / 49.1 ps
   * - dac_clk insertion and skew, SS
     - 219.8 / 3.5 ps
     - 209.8 / 1.7 ps
   * - scan_clk insertion and skew, SS, shift
     - 284.7 / 53.1 ps
     - 287.9 / 51.9 ps
   * - Muted standard-cell power
     - 1.674 mW, 2.7%
     - 1.212 mW, 1.9%
   * - SLVT share
     - 15.6%
     - 17.8%
   * - Design rule windows
     - 260 of 260 (11 draws)
     - 193 of 260 (8 draws), 0 violations

Power by unit in the window, from the project's run on the router's SPEF
(``scripts/window_power.py``, about 0.9 mW above the sign-off), with each
macro's share of the limits' figure:

.. list-table::
   :header-rows: 1

   * - Unit
     - 3.1 (mW)
     - 3.2 (mW)
   * - u_blk
     - 19.02
     - 13.99
   * - u_fft
     - 32.49
     - 32.49
   * - u_eq
     - 24.54
     - 17.99
   * - u_ifft
     - 36.59
     - 36.70
   * - u_rbuf
     - 9.69
     - 8.01
   * - u_clip
     - 3.34
     - 3.39
   * - u_rchk
     - 3.71
     - 3.68
   * - u_dfifo
     - 0.50
     - 0.26
   * - u_regs
     - 0.27
     - 0.19
   * - u_clkctl
     - 0.12
     - 0.12
   * - clock tree and the rest at the top
     - 10.81
     - 10.89
   * - all
     - 141.07
     - 127.71

The worst setup path of 3.2 at SS runs inside u_ifft's fourth stage
(``pick_im[1]`` to ``turn_im[21]``), and the worst hold at FF is
``apb_pwdata[15]`` into ``peak_limit[15]`` (capture), as in the earlier
releases. Shift's worst setup is the dsp_clk controller's scan select, so
the test-mode reset bound has more than +254.7 ps.

Macro clock pins in the window (the project's run on the router's SPEF):
each pin draws 3.36 mW at one rise a cycle. u_blk's write clocks rise 0.25
times a cycle, u_rbuf's read clock 0.5, the shadow tap set's clocks never, and
the other eleven pins once a cycle, as in 3.1.

Design rules
------------

The sign-off's own draw (seed 0) and seven more seeds (188604, 348372 and 1
to 5), each with its own output folder, ran the deck on the 3.2 GDS of the
working tree, whose layout is the clean clone's (same figures and the same
rebuilt views):

::

    drc_windows: lp_full: pass, 52 windows, 52 not checked before, 0 violations, 42194 markers of rules that stock blocks break
    drc_windows: lp_drc_188604: pass, 52 windows, 48 not checked before, 0 violations, 40961 markers of rules that stock blocks break
    drc_windows: lp_drc_5: pass, 52 windows, 4 not checked before, 0 violations, 42429 markers of rules that stock blocks break
    drc_windows: 193 distinct windows in 8 runs (416 window runs)

Each draw weighs the windows by their wiring, so new windows came more
slowly with each seed (52, 48, 34, 26, 12, 8, 9, 4). 67 windows, the sparse
ones, remain unchecked. For 3.1 the seeds that cover them were chosen by
predicting each seed's draw, which was not repeated for 3.2's wiring.

Releases 3.1, 3.0, 2.0, 1.1 and 1.0
-----------------------------------

Each target ran in the same clone, two at a time, and ended with
``every step passed``:

.. list-table::
   :header-rows: 1

   * - Target
     - Commit of the clone
     - Verdict
     - Figures
   * - ``make signoff-3.0``
     - a411ec7
     - SIGNOFF PASS, 30 passed; ``g125-check`` passed
     - 98.30 mW, as run 18
   * - ``make signoff-2.0``
     - a411ec7
     - SIGNOFF PASS, 30 passed; ``r2-check`` passed
     - 89.99 mW, as run 15
   * - ``make signoff-1.1``
     - 1d72ae8
     - SIGNOFF PASS, 32 passed; ``eco-check`` passed
     - 97.24 mW, as run 11
   * - ``make signoff-1.0``
     - 282af78
     - SIGNOFF PASS, 31 passed; its project checks passed
     - 97.14 mW, as run 06
   * - ``make signoff-3.1``
     - 282af78
     - SIGNOFF PASS, 31 passed; ``g125-eco-check`` passed
     - 98.30 mW, rows equal to run 20's

``make signoff-3.1`` built 3.1's views into ``build/views-3.1``, and its
rebuilt check found them equal to those committed in ``views/release-3.1``.

Routed netlists in lockstep
---------------------------

After the clean run, ``tests/unit/lockstep_chip/netlist.sh`` ran the routed
3.2 netlist beside 3.1's in the whole-chip lockstep bench (cells mapped to
the kit's RVT models, without delays), on the layouts of the working tree,
which equal the clone's. It joined ``make g125-lp-check`` afterwards, so run
22's check did not include it:

::

    lockstep_netlist: PASS case_workload (5 s) ... dac_words=10752 ... mismatches=0
    lockstep_netlist: PASS case_dr2 (8 s) ... dac_words=23104 ... mismatches=0
    lockstep_netlist: PASS case_resets (3 s) ... mismatches=0
    lockstep_netlist: PASS mute_clip (5 s) ... disturbances=24 mismatches=0
    lockstep_netlist: PASS apb_reset (21 s) ... disturbances=19 mismatches=0

With u_blk's first write-clock gate enable tied low in a copy of the 3.2
netlist (``tests/cases/faults/rewire.py``), the workload case fails at
5,550.691 ns on dac_i.

What failed or went unchecked
-----------------------------

- The power aim of 122 mW is not met (126.83 mW).
- The proof of the whole netlist against the RTL through the bank gates
  ended undecided in five jobs; the sign-off's own equivalence and rtl
  checks pass, and each gated unit is proved alone.
- 67 of the 260 design rule windows of 3.2 are unchecked.
- The clock tree's power was not reported level by level, and no leaf
  fanout or buffer size was tried for power beyond the tree builder's own
  choice.
- CI (``.ci/run`` with an empty home) passed 45 of 45 steps on clean
  clones of 1d72ae8 (about 35 minutes on a loaded machine) and 0b1b3ed (29
  minutes), over its aim of 20.
