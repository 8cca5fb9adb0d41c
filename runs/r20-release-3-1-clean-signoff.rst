Run 20: release 3.1 signed off from a clean checkout
====================================================

``make signoff`` ran in a fresh clone of commit 7ed68ec, with ``build/``
linked to an empty folder under ``/var/cache``, an empty home, a cleared
environment (``PATH``, ``HOME``, ``PYTHON_EXE`` and ``PDK_ROOT`` only), 8
layout threads and the locked limits beside the clone. It rebuilt release
3.0 to GDS, synthesized 3.1's patched copy, applied the ECO to 3.0's routed
database, built the 3.1 views and spare list, and ran the sign-off of
``signoff/txeq_g125_eco.toml``. That first sign-off failed on three planted
faults whose commands still named 3.0's layout (the SLVT share, the M5 fill,
the held-open unit gates) and on the RELEASE fault's expected line. They were
corrected in 9aa6c6d, which changes that configuration alone. The clone was
moved forward to 9aa6c6d and ``make signoff`` run again in it. It rebuilt
nothing, since no input of a stage had changed, and ran the sign-off with
``--record`` and the project's checks, in 40 minutes:

::

    PASS  frozen       11 of 11 items passed, 170 s
    PASS  faults       14 of 14 items passed, 199 s
    SIGNOFF PASS txeq_g125_eco: 31 passed; not applicable: antenna, levels, record
    g125-eco-check: every project check passed on the release 3.1 layout
    signoff: every step passed

A second attempt of that rerun ended when the disk filled (the machine held
the build folders of earlier clones and the copies that stopped sign-off
runs leave in ``/var/tmp``); its errors were those of missing space, and the
folders were cleared before the run above. ``signoff/pending`` was empty. The
lock check compared the project with the locked limits. The rebuilt check
found the committed views and 3.1's spare list equal to the fresh build. The
frozen check held ports, pins, pin order, outline, base layers and clock tree
of 3.0's routed DEF, and M6, M7, V5, V6 and V7: ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` are 0, and
``nets_rerouted`` is 54, against the 53 nets that the ECO's own list names
as changed. The extra net was not traced.

The release run (``signoff run signoff/txeq_g125_eco.toml --release``) on the
same build and clone, with the rows that ``--record`` had written:

::

    PASS  faults       15 of 15 items passed, 245 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS txeq_g125_eco: 32 passed; not applicable: antenna, levels

It planted the release-only fault (unit gates held open) with the fourteen
others, among them a used spare left on its tie and a wrong minor number in
the RELEASE word, and the record check found every figure equal to the rows
written by the run above

Release 3.0 against release 3.1
-------------------------------

Sign-off figures of runs 18 and 20.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 (run 18)
     - 3.1 (run 20)
   * - Spare cells used
     - 0 of 726
     - 22 of 726 in 6 clusters (``views/txeq_spares.csv``), 0.2 to 37.9 um
       from what they drive
   * - Cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0
   * - Nets rerouted
     - none
     - 54
   * - Masks that differ from 3.0
     - none
     - V1, M2, V2, M3, V3, M4, V4, M5 (run 19); M1 draws the same metal
   * - Setup, func and capture, SS
     - +15.3 ps
     - +15.3 ps, the same path in u_ifft
   * - Setup, shift, SS (the reset bound)
     - +220.2 ps (prdata[1])
     - +171.0 ps (apb_presetn to prdata[9], through the AO22 behind its
       OAI21); capture's reset bound is the same
   * - Hold, FF
     - +6.9 func, +8.1 shift, +6.3 capture ps
     - +6.8 func, +8.1 shift, +6.2 capture ps
   * - Insertion and skew, SS
     - dsp_clk 257.9 and 34.5 ps, dac_clk 219.8 and 3.5 ps
     - the same (``make g125-eco-modes``)
   * - Power at the workload, TT
     - 98.3 mW
     - 98.3 mW (98.2986 against 98.2968)
   * - Static IR drop
     - 1.03%
     - 1.03% (7.2 mV)
   * - Muted standard-cell power
     - 2.7%
     - 2.7% (1.674 against 63.027 mW at TT)
   * - Design rule windows
     - at least 213 of 260
     - 260 of 260, 0 violations
   * - Register map read back
     - 0x140 refused
     - RELEASE reads 0x04E2_0301; the RELEASE bench reads every register of
       3.0's map back unchanged after writes to RELEASE, on the RTL and the
       routed netlist
   * - Wire length
     - 266,282 um
     - 267,015 um

Design rules
------------

The deck checks 52 of the 260 windows of 10 um in a draw, picked by a hash of
the seed that weighs each window by its wiring, so sparse windows turn up in
under 1% of draws. The windows of a seed were predicted from the sign-off's
own window code (every prediction matched the real draw), and 11 seeds
that cover all 260 were chosen from 0 to 3,000,000. Each ran to the end on
the 3.1 GDS of the working tree, whose shapes equal the clean clone's on every
layer (``scripts/gds_layer_diff.py``: no layer changed), each with its own
output folder:

::

    drc_windows: g125_eco_drc_0: pass, 52 windows, 52 not checked before, 0 violations, 42406 markers of rules that stock blocks break
    drc_windows: g125_eco_drc_188604: pass, 52 windows, 50 not checked before, 0 violations, 41654 markers of rules that stock blocks break
    drc_windows: g125_eco_drc_348372: pass, 52 windows, 6 not checked before, 0 violations, 39728 markers of rules that stock blocks break
    drc_windows: 260 distinct windows in 11 runs (572 window runs)

The count uses ``--extents``, since two sparse windows beside a macro share a
centre. No draw found a violation of a rule that stock blocks keep. The clean
sign-off's own draw (seed 0) passed too.

Releases 3.0, 2.0, 1.1 and 1.0
------------------------------

In the same clone, after 3.1's sign-off, ``make signoff-3.0`` rebuilt 3.0's
views into ``build/views-3.0`` and gave SIGNOFF PASS for
``signoff/txeq_g125.toml`` (30 passed), with ``make g125-check`` passing, the
SDC views of 3.0 (now measured by the sign-off timer) among its checks. Its
figures equal run 18's (setup +15.3 ps, shift +220.2 ps, hold +6.3 ps, 98.30
mW, IR 1.03%, 64,534 synthesized cells).

``make signoff-2.0`` and ``make signoff-1.1`` were started in the same clone
after 3.0's, with 4 layout threads each, and ``make signoff-1.0`` was left
for after 1.1, since it reuses 1.1's release 1.0 layout.

- ``make signoff-1.1`` gave SIGNOFF PASS for ``signoff/txeq_eco.toml`` (32
  passed) and ``make eco-check`` passed: ``signoff-1.1: every step passed``.
- ``make signoff-2.0`` gave SIGNOFF PASS for ``signoff/txeq_r2.toml`` (30
  passed, faults 10 of 10) and ``make r2-check`` passed: ``signoff-2.0:
  every step passed``.
- ``make signoff-1.0`` was not run in this clone for want of time. Its
  sources, constraints and configuration are unchanged since run 18, where it
  passed in a fresh clone of 1b0f4ff; the Makefile's stage digest changed
  since (b8966a2).

What failed or went unchecked
-----------------------------

- The first sign-off in the clone failed on the three faults above, which
  pointed at 3.0's layout; before the fix they would have passed on 3.0's
  files whatever the ECO layout held.
- Runs in one clone first raced on a shared stage stamp (fixed in b8966a2),
  and one rerun ran out of disk; both are repeated above.
- The RELEASE bench runs on the routed netlist without delays; the timing of
  the changed flops rests on the sign-off's timing checks.
