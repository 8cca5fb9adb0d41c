Run 12: the release run of release 1.1
======================================

Run 12 is ``signoff run signoff/txeq_eco.toml --release -j 7 --out
build/signoff/release_1_1`` on the build of run 11 (commit 0dd55be, fresh
clone, empty home, cleared environment). It started once run 11 had built
the views, ran beside run 11's own sign-off on separate cores, and took 34
minutes.

The release bars add the record check, which compares the figures with
``runs/signoff.csv``, and the planted fault that holds every unit clock gate
open, which the idle ratio check must catch. Nothing may be open.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 292 s
    PASS  crossings    20 of 20 items passed, 301 s
    PASS  slack        63 of 63 items passed, 388 s
    PASS  bench        18 of 18 items passed, 1128 s
    PASS  drc          3 of 3 items passed, 1606 s
    PASS  gatesim      24 of 24 items passed, 1619 s
    PASS  mutants      2 of 2 items passed, 1771 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 229 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=177 ... power_mw=97.239 period_ns=0.8889 setup_slack_ns=0.034586 hold_slack_ns=0.005048
    SIGNOFF PASS txeq_eco: 32 passed; not applicable: antenna, levels

Every figure equals run 11's, and every recorded figure is within its
tolerance of ``runs/signoff.csv``. The ninth fault (``unit_gates_held_open``)
was caught: ``idle_ratio: FAIL: idle ratio``. The antenna check does not apply
("the kit has no antenna rules"), nor the levels check ("no macro is a
hardened block with a gds and no netlist").

Not checked
-----------

- The release run repeats the checks of run 11 on the same build, so it
  adds no independent rebuild of the layout.
- The design rule deck drew its default 62 windows; the five seeded draws on
  this layout are those of the commit that counted them (192 of 308 windows
  in all).
