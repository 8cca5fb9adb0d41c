Run 11: release 1.1 signed off from a clean checkout
====================================================

Run 11 is ``make signoff`` in a fresh clone of commit 0dd55be, with
``build/`` linked to an empty folder under /var/cache, an empty home, a
cleared environment, 8 layout threads and the sign-off command at version
1.6d. It rebuilt release 1.0 to GDS, ran the ECO, rebuilt the views and
signed off the ECO layout with every project check, in 39 minutes. The clone
stood beside the locked limits, so the lock check compared them this time.
In the same clone, ``make signoff-1.0`` then signed off release 1.0 alone.

Commit 0dd55be differs from commit 7d96e2a of run 09 in the testbench of the
patch (the runs ``fifo_single`` and ``apb_rules``, see run 10), in the
source commit that the committed views name (412aa4e, the last commit that
changed their layout's inputs), and in documents.

Release 1.1
-----------

The sign-off gave SIGNOFF PASS with ``signoff/pending`` empty, and
``make eco-check`` passed every project check. ``--record`` left
``runs/signoff.csv`` unchanged, so the layout and every figure repeat runs 08
and 09 exactly.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 287 s
    PASS  crossings    20 of 20 items passed, 310 s
    PASS  slack        63 of 63 items passed, 437 s
    PASS  bench        18 of 18 items passed, 703 s
    PASS  coverage     67 of 67 items passed, 954 s
    PASS  ir           2 of 2 items passed, 1443 s
    PASS  drc          3 of 3 items passed, 1479 s
    PASS  gatesim      24 of 24 items passed, 1495 s
    PASS  mutants      2 of 2 items passed, 1659 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 97 s
    figures: bench_latency_cycles=177 ... power_mw=97.239 period_ns=0.8889 setup_slack_ns=0.034586 hold_slack_ns=0.005048
    SIGNOFF PASS txeq_eco: 31 passed; not applicable: antenna, levels, record
    eco-check: every project check passed on the ECO layout
    signoff: every step passed

The bench now has 18 items (12 runs), and the mutant draw of the sign-off
gives 96.7% of all mutants (29 of 30) and 80% of control mutants (16 of 20),
against 96.7% and 70% with the testbench of run 09. The testbench reaches
98.9% of the patched RTL's lines and 98.8% of its branches.

Frozen figures against the 1.0 routed layout: cells_added 220 (goal 300),
cells_removed 8, cells_resized 0, cells_moved 0, nets_rerouted 371. Ports,
pins, pin order, outline, placement and clock tree show no change beyond the
listed flops and swept cells.

Before and after
----------------

Slacks are the sign-off's; insertion and skew are the mode checks of the
flow at SS (late arrivals, derates included).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 06)
     - Release 1.1 (run 11)
   * - Placed cells (flow count, fillers aside)
     - 80,625
     - 80,837
   * - Setup slack at SS, func and capture
     - +34.6 ps
     - +34.6 ps
   * - Hold slack at FF, worst mode
     - +4.4 ps (capture)
     - +5.0 ps (capture)
   * - Flow setup WNS in shift at SS
     - 107.2 ps
     - 95.4 ps
   * - dsp_clk insertion and skew, func
     - 274.0, 41.6 ps
     - 274.8, 42.0 ps
   * - dac_clk insertion and skew, func
     - 230.3, 2.7 ps
     - 233.6, 5.9 ps
   * - pclk insertion and skew, func
     - 242.8, 7.5 ps
     - 244.9, 9.4 ps
   * - Power at the workload, TT
     - 97.14 mW
     - 97.24 mW
   * - Static IR drop
     - 0.98%
     - 0.985% (6.9 mV, VSS)
   * - Idle ratio (muted against workload, standard cells, TT)
     - 2.1% (1.395 against 65.882 mW)
     - 2.2% (1.446 against 65.897 mW)
   * - Utilization
     - 54.25%
     - 54.35%
   * - Scan chains
     - dsp_clk 960 or 961, dac_clk 30, pclk 281
     - dsp_clk 960 to 976, dac_clk 37, pclk 285

Worst paths
-----------

The setup worst path is still the u_ifft stage 3 rotator (+34.6 ps at SS,
func and capture), and the worst hold is still ``apb_pwdata[11]`` into
``u_regs.u_regs_apb.hold_tap_data[11]`` (+5.0 ps, capture at FF). The ECO
brings one new worst path: hold in shift at FF is now from the new flop
``u_dfifo.mem[3][25]`` (the ``cont`` bit of entry 3) to the scan input of
the u_ifft stage 3 register that follows it on its chain, at +7.9 ps.

Project checks
--------------

::

    check_floorplan: core 207.792 x 128.250 um, aspect 1.620, utilization 54.4%
    check_floorplan: 13784 flops in chains, 54 clock control and synchronizer flops left out
    check_layout: utilization 54.35%, die aspect 1.600, core aspect 1.620, SLVT 5.1%: targets met
    check_density: M5: 240 windows of 20 um, 15.5% to 37.4% (limits 15% to 90%), 0 under, 0 over: pass
    idle_ratio: standard-cell power at TT: workload 65.897 mW, idle 1.446 mW, ratio 2.2% (limit 15%)
    scan_shift: chain 12 dsp_clk  report  976, netlist  976, measured  976 true: pass
    scan_shift: chain 14 dac_clk  report   37, netlist   37, measured   37 inverted: pass
    scan_shift: chain 15 pclk     report  285, netlist  285, measured  285 inverted: pass
    scan_shift: 13784 of 13784 scan flops are on the chains
    reset-x-sim: no control output unknown after reset on the RTL and the netlist
    clkctl-net-sim: BENCH PASS on the synthesized and the layout netlist
    clkctl_sim: both simulators report BENCH PASS
    modes: every fast clock within 350 ps insertion and 80 ps skew

The floorplan check now reads the ECO's routed DEF (commit e400298), so its
54.4% is the ECO layout's own figure.

Release 1.0
-----------

``make signoff-1.0`` ran end to end in the same clone, in 29 minutes, after
run 11's own sign-off and before the release run had ended. It rebuilt the
1.0 views into ``build/views-1.0`` with the source commit 71fea8d, which now
equal the committed ones, gave SIGNOFF PASS and passed every project check.
Its figures equal those of runs 06 and 09.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=97.138 period_ns=0.8889 setup_slack_ns=0.034602 hold_slack_ns=0.00441
    SIGNOFF PASS txeq: 31 passed; not applicable: frozen, antenna, levels
    check_layout: utilization 54.25%, die aspect 1.600, core aspect 1.620, SLVT 5.1%: targets met
    check_density: M5: 240 windows of 20 um, 15.7% to 39.6% (limits 15% to 90%), 0 under, 0 over: pass
    idle_ratio: standard-cell power at TT: workload 65.882 mW, idle 1.395 mW, ratio 2.1% (limit 15%)
    scan_shift: chain 15 pclk     report  281, netlist  281, measured  281 inverted: pass
    signoff-1.0: every step passed

Not checked
-----------

- The layout was not drawn again, since runs 08 and 09 gave the same layout
  and the change does not show at the README picture's scale.
