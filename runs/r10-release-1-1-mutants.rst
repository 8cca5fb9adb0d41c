Run 10: mutants in the modules that release 1.1 changes
=======================================================

The default mutant draw of runs 08 and 09 put no mutant in the new logic, so
run 10 draws them there. ``signoff/txeq_eco_mutants.toml`` includes the ECO
configuration and keeps every unit that the patch leaves alone out of the
draw, and each draw of 50 then falls in ``txeq_dfifo``, ``txeq_regs_apb`` and
the top. Each draw ran as
``signoff run signoff/txeq_eco_mutants.toml --only mutants --seed N -j 6``
with its own ``--out``, in about 4 minutes, under the default seed and seeds
1 to 4. It is a review run and no sign-off.

Before
------

With the testbench of commit 7d96e2a, three of the five draws missed the
bars (85% of 30 over all modules, 70% of 20 in control logic):

::

    default  all 96.7%  control 70%
    seed 1   all 90.0%  control 90%
    seed 2   all 76.7%  control 70%
    seed 3   all 83.3%  control 90%   (fails all)
    seed 4   all 80.0%  control 90%   (fails all)

The 40 survivors fell into a few groups. In the FIFO, every overflow run lost
a long stretch of words, so each read repeated the lap mismatch and even a
request of one dac_clk cycle, or a lost pending event, still set the bit. In
the register unit, no run checked ``apb_prdata`` and ``apb_pslverr`` outside a
transfer, PSLVERR for a tap write that dsp_rst_n meets before the dsp side
has seen it, each register read back alone, undefined addresses next to
CLIP_BASE, or a control write during the reload after a reset.

Fix
---

The port table of the interface specification now states that
``apb_prdata`` and ``apb_pslverr`` are 0 while ``apb_pready`` is low, which
the RTL already did. Two runs were added to the patch's testbench, written
from the specification by an engineer who had not written the RTL
(commit 156f4d6):

- ``fifo_single`` finds the first overwrite of an endless 0.1% slow stream,
  then shortens and shifts the burst so that it ends with the word that
  overwrites the first lost one. Exactly one word (2935) is lost, and
  FIFO_OVERFLOW must be read set within 10 pclk cycles at two pclk phases
  (44.4 and 49.4 ns after the skip) and stay clear once cleared. One frame
  at 20% slow then loses words 12 to 23, and the bit, cleared 1, 2 and 3 pclk
  cycles after it is set, must be set again.
- The sign-off allows at most 12 bench runs, so ``fifo_slip`` runs the
  ``fifo_single`` cases after its own (commit 412aa4e), and ``fifo_single``
  stays a test name for work on the bench alone.
- ``apb_rules`` holds the rules of the register map and transfer timing (see
  the specification's verification section), and a monitor in every run
  checks ``apb_prdata`` and ``apb_pslverr`` in each cycle with
  ``apb_pready`` low.

After
-----

::

    default  all 100%   control 90%
    seed 1   all 96.7%  control 95%
    seed 2   all 86.7%  control 85%
    seed 3   all 90.0%  control 95%
    seed 4   all 96.7%  control 90%

22 of the 40 survivors are caught, and every draw passes. The 18 left are
listed with their reasons in the specification's verification section. One
of them, seed 4 number 106 (``wr_clear`` released as soon as its cause ends),
was not explained at this run. It was explained afterwards as equivalent for
resets and mutes of the specified length (see the specification's
verification section, commit b912db5). The sign-off's own bench and gate-level
runs passed with the new testbench (``--only bench,gatesim``), and the
simulator of the tool flow passes both new runs on the patched RTL.

Not checked
-----------

- Draws under other seeds than these five.
- A mutant that only differs while synchronizers resolve differently (the
  FIFO clear handshake), which no simulation here models.
