Run 07: release 1.0
===================

Run 07 is ``signoff run signoff/txeq.toml --release -j 8`` on commit 9345522,
in the clean checkout of run 06 with its build, which ``make gds views``
found up to date. Commit 9345522 adds the record of run 06 and its figures in
runs/signoff.csv to the design of commit 480e7ba. The release bars count
coverage and mutants on the design's own testbench alone, plant the slow
fault as well (the idle ratio with the unit clock gates held open), and
compare the figures with runs/signoff.csv. The run took 45 minutes and gave
SIGNOFF PASS:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  slack        63 of 63 items passed, 864 s
   PASS  coverage     67 of 67 items passed, 1387 s
   PASS  gatesim      16 of 16 items passed, 1936 s
   PASS  drc          3 of 3 items passed, 2132 s
   PASS  mutants      2 of 2 items passed, 2311 s
   PASS  faults       8 of 8 items passed, 386 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS txeq: 31 passed; not applicable: frozen, antenna, levels

Its figures equal those of run 06: setup +34.6 ps at SS, hold +4.4 ps at FF,
97.1 mW at TT, 28,119.7 um2 of die. ``signoff/pending`` is empty.

CI (``.ci/run`` on a clean checkout of commit 9345522 with an empty home
folder) passed all 11 steps in 14 minutes, while run 07 shared the machine.

Not checked: as in run 06, the macros' timing and power rest on typical
views, the design rule deck ran on 62 of 308 windows, and no device was
extracted for LVS.
