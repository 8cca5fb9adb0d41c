Run 16: release 2.0 release run
===============================

``signoff run signoff/txeq_r2.toml --release`` ran on the build of run 15,
in the same clone at commit 5ab82f1, whose sources and layout are those of
c9e064f and whose ``runs/signoff.csv`` holds the rows that run 15 recorded.
A release run holds the release bars: nothing may be open, mutants and
coverage count the main testbench alone, and every planted fault is planted,
the idle-power fault included. It took 39 minutes on 6 threads:

::

    PASS  mutants      2 of 2 items passed, 2106 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 235 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS txeq_r2: 31 passed; not applicable: frozen, antenna, levels

The record check found every main figure equal to run 15's. The eleven
faults are the nine of release 1.1, moved to the 2.0 layout, and the two of
release 2.0 (a recheck that wraps and the eighth-turn scale at 11586). The
mutants of the main testbench alone met the bars: 93.3% of all mutants and
80% of the control mutants. The frozen check does not apply to a new
layout, the antenna check does not apply because the kit has no antenna
rules, and the levels check does not apply because no macro is a hardened
block with a GDS and no netlist.
