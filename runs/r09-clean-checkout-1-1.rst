Run 09: release 1.1 from a clean checkout, and release 1.0 on its own
=====================================================================

Run 09 is ``make signoff`` from a clean clone of commit 7d96e2a, with
``build/`` linked to an empty folder under /var/cache, an empty home and 8
layout threads. It rebuilt release 1.0 to GDS, ran the ECO, rebuilt the views
and signed off the ECO layout with every project check, in 58 minutes. In the
same clone, ``make signoff-1.0`` then signed off release 1.0 alone.

Release 1.1
-----------

The sign-off gave SIGNOFF PASS with ``signoff/pending`` empty, and
``make eco-check`` passed every project check. The figures that ``--record``
wrote left ``runs/signoff.csv`` unchanged, so the clean build repeats run 08
exactly.

::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 392 s
    PASS  slack        63 of 63 items passed, 623 s
    PASS  mutants      2 of 2 items passed, 2309 s
    figures: ... power_mw=97.239 period_ns=0.8889 setup_slack_ns=0.034586 hold_slack_ns=0.005048
    SIGNOFF PASS txeq_eco: 30 passed; not applicable: lock, antenna, levels, record
    signoff: every step passed

The clone has no locked limits beside it, so the lock check had nothing to
compare. Every other check is the same as in run 08.

A fault in eco-check
--------------------

The log shows that ``make eco-check`` placed the 1.0 floorplan again after the
sign-off. It passes the ECO's synthesis folder to every check, and the rule of
the released placed DEF, which check-floorplan reads, then saw a new netlist.
So the floorplan check of runs 08 and 09 judged a fresh placement of the ECO
netlist (dsp_clk chains of 961 and 962) and not the ECO layout, and the
released placement in ``build/`` was overwritten. Commit e400298 fixes it at
its cause. check-floorplan reads ``FLOORPLAN_CHECK_DEF`` as it stands when it
is given, with no rule behind it, and eco-check gives it the ECO's routed
DEF. The check leaves fill and decap out of utilization, so a routed DEF reads
54.4% and the 1.0 placed DEF 53.0% as before. On the ECO layout of this run:

::

    check_floorplan: core 207.792 x 128.250 um, aspect 1.620, utilization 54.4%
    check_floorplan: chain 12 dsp_clk    976 flops
    check_floorplan: 13784 flops in chains, 54 clock control and synchronizer flops left out
    check_floorplan: floorplan and scan targets met

Release 1.0
-----------

``make signoff-1.0`` passed every project check and 29 sign-off checks, and
failed the rebuilt check on one line. The committed 1.0 views name source
commit 71fea8d, the last commit that changed their layout's inputs, and the
target wrote 480e7ba into the LEF and the model check. Commit abd46d3 names
71fea8d. The views were then rebuilt with it and the rebuilt check passed
alone (9 of 9 items). The figures equal those of run 06.

::

    figures: ... power_mw=97.138 period_ns=0.8889 setup_slack_ns=0.034602 hold_slack_ns=0.00441
    SIGNOFF FAIL txeq (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels
    check_layout: utilization 54.25%, die aspect 1.600, core aspect 1.620, SLVT 5.1%: targets met
    check_density: M5: 240 windows of 20 um, 15.7% to 39.6% (limits 15% to 90%), 0 under, 0 over: pass
    idle_ratio: standard-cell power at TT: workload 65.882 mW, idle 1.395 mW, ratio 2.1% (limit 15%)
    scan_shift: chain 15 pclk     report  281, netlist  281, measured  281 inverted: pass
    PASS  rebuilt      9 of 9 items passed, 2 s

Not checked
-----------

- ``make signoff-1.0`` was not run again end to end after the fix, only its
  rebuilt check.
- The mutants of run 09 are the default draw, none of them in the new logic.
  A draw limited to the changed modules follows in run 10.
