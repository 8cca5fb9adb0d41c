Run 08: release 1.1, the DAC FIFO slip status as a functional ECO
==================================================================

Release 1.1 adds STATUS bits 4 and 5 (FIFO_OVERFLOW, FIFO_UNDERFLOW) to the
routed release 1.0 layout. Run 08 is the sign-off of the ECO layout: the 1.0
layout and the ECO were rebuilt in the working tree from the inputs of commit
4e4639e, then ``signoff run signoff/txeq_eco.toml -j 10 --record`` and
``make eco-check`` ran side by side. It was not ``make signoff`` from a clean
checkout, and the release run was not made.

The ECO stage
-------------

The patched copy synthesizes to 75,584 cells. The cone script finds 36 new
registers and two released registers whose cones changed
(``apb_prdata[4]`` and ``[5]``). Their cones hold 182 gates, of which 24
already stand in the 1.0 layout on the same nets and are reused.

::

    eco_cones: 36 new registers, 52 released registers that the layout removed as unloaded
    eco_cones: 2 released registers with new cones: u_regs.u_regs_apb.prdata[4], u_regs.u_regs_apb.prdata[5]
    eco_cones: 24 gates of the cones already stand in the released layout and are reused
    eco_cones: 158 gates to copy, 105 source nets
    eco_cones: 26 released nets get a buffer in front of their new loads
    eco: 220 cells added, 2 register inputs rewired
    eco: 8 cells swept
    eco: dsp_clk chains 960 to 976 long
    eco: placed 220 cells on 357 fillers, 111 fillers added
    eco: func before repair: setup WNS 27.9 ps at slow, hold WNS 6.9 ps at fast
    eco: func meets the 3 ps hold margin, nothing to repair

Three trial sign-offs found three faults of the first ECO script, each fixed
at its cause (commit e7e5883):

- New registers and nets took unescaped names such as
  ``u_dfifo.mem[0][24]$_DFFE_PP_``, where the released ones are escaped. The
  sign-off's readers then missed their pins, so 72 nets read as open and
  power and IR could not run.
- A reused released inverter, resized to INVxp33 for its three 1.0 loads,
  took 19 new loads and broke the 320 ps slew limit (419 ps). Each released
  net that feeds two or more new gates now gets a buffer of its own (26
  buffers), so a released driver sees one new load.
- ``u_dfifo.wr_cont`` has a synchronous dsp reset, which reaches it through
  the dsp reset bypass cell like the other flops already listed. It joins
  that entry's targets.

The frozen check does not compare fillers, so listing the 357 removed fillers
under except failed the check, and they are left out of the table. The
repair step was exercised once with a margin of 8 ps on an earlier ECO
layout: it padded 4 endpoints with 4 buffers on fillers and routed clean.

Sign-off
--------

The sign-off gave SIGNOFF PASS with ``signoff/pending`` empty, in about 32
minutes, and wrote its figures to ``runs/signoff.csv``:

::

    PASS  frozen       7 of 7 items passed, 438 s
    PASS  equiv        6 of 6 items passed, 450 s
    PASS  crossings    20 of 20 items passed, 491 s
    PASS  bench        17 of 17 items passed, 495 s
    PASS  slack        63 of 63 items passed, 598 s
    PASS  gatesim      22 of 22 items passed, 1553 s
    PASS  drc          3 of 3 items passed, 1587 s
    PASS  mutants      2 of 2 items passed, 1745 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 180 s
    figures: bench_latency_cycles=177 synth_cells=75584 power_mw=97.239 setup_slack_ns=0.034586 hold_slack_ns=0.005048
    SIGNOFF PASS txeq_eco: 31 passed; not applicable: antenna, levels, record

The testbench reaches 98.9% of the patched RTL's lines. The mutant draw has
the same five survivors as release 1.0 (19, 90, 91, 102 and 103, argued
equivalent in the specification's Verification section), and none of the
drawn mutants lies in the new logic. The crossing of the lap compare is
listed as scheme other and is taken on its reason. The worst setup path is
still the u_ifft stage 3 rotator at +34.6 ps, and the worst hold is +5.0 ps
at FF.

Frozen figures against the 1.0 routed layout: cells_added 220 (goal 300),
cells_removed 8, cells_resized 0, cells_moved 0, nets_rerouted 371.

Before and after
----------------

Slacks are the sign-off's; insertion and skew are the mode checks of the
flow at SS (late arrivals, derates included).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 06)
     - Release 1.1 (run 08)
   * - Placed cells (flow count, fillers aside)
     - 80,625
     - 80,837
   * - Setup slack at SS, func and capture
     - +34.6 ps
     - +34.6 ps
   * - Hold slack at FF, worst mode
     - +4.4 ps (capture)
     - +5.0 ps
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
   * - scan_clk insertion and skew, shift
     - 304.5, 57.0 ps
     - 305.4, 57.6 ps
   * - Power at the workload, TT
     - 97.14 mW
     - 97.24 mW
   * - Static IR drop
     - 0.98%
     - 0.98% (6.9 mV)
   * - Idle ratio (muted against workload, standard cells, TT)
     - 2.1% (1.395 against 65.882 mW)
     - 2.2% (1.446 against 65.897 mW)
   * - Utilization
     - 54.25%
     - 54.35%
   * - Scan chains
     - dsp_clk 960 or 961, dac_clk 30, pclk 281
     - dsp_clk 960 to 976, dac_clk 37, pclk 285

The setup worst path is unchanged (u_ifft stage 3 rotator), since the ECO
touched no path of the datapath. The new clock sinks hang on existing leaf
nets, which raised the skew of dac_clk by 3.2 ps and of pclk by 1.9 ps.

Project checks
--------------

``make eco-check`` passed every check on the ECO layout:

::

    check_floorplan: floorplan and scan targets met
    check_layout: utilization 54.35%, die aspect 1.600, core aspect 1.620, SLVT 5.1%: targets met
    check_density: M5: 240 windows of 20 um, 15.5% to 37.4% (limits 15% to 90%), 0 under, 0 over: pass
    idle_ratio: standard-cell power at TT: workload 65.897 mW, idle 1.446 mW, ratio 2.2% (limit 15%)
    clkctl-net-sim: BENCH PASS on the synthesized and the layout netlist
    scan_shift: chain 12 dsp_clk  report  976, netlist  976, measured  976 true: pass
    scan_shift: chain 14 dac_clk  report   37, netlist   37, measured   37 inverted: pass
    scan_shift: chain 15 pclk     report  285, netlist  285, measured  285 inverted: pass
    reset-x-sim: no control output unknown after reset on the RTL and the netlist
    clkctl_sim: both simulators report BENCH PASS

Design rules
------------

The deck runs on a draw of 62 of the die's 308 windows. On the 1.1 layout it
ran under seeds 1 to 5, each with its own ``--out``, and
``scripts/drc_windows.py`` counted the distinct windows:

::

    drc_windows: drc_seed1: pass, 62 windows, 62 not checked before, 0 violations, 49917 markers of rules that stock blocks break
    drc_windows: drc_seed2: pass, 62 windows, 43 not checked before, 0 violations, 50550 markers of rules that stock blocks break
    drc_windows: drc_seed3: pass, 62 windows, 39 not checked before, 0 violations, 49005 markers of rules that stock blocks break
    drc_windows: drc_seed4: pass, 62 windows, 26 not checked before, 0 violations, 50975 markers of rules that stock blocks break
    drc_windows: drc_seed5: pass, 62 windows, 22 not checked before, 0 violations, 51101 markers of rules that stock blocks break
    drc_windows: 192 distinct windows in 5 runs (310 window runs)

No violation was found, so nothing needed a fix. The markers are of the rules
that stock blocks break too, which the sign-off does not judge. The default
draw of run 08 is not counted in the 192. The seeded runs read the layout of
commit e7e5883, which the later commits left unchanged (the tests change no
cell). The script identifies a window by the median centre of its layers'
extents, because the clips keep whole shapes that cross them.

Not checked
-----------

- ``make signoff`` from a clean checkout, and ``signoff run --release``.
- ``make signoff-1.0`` end to end.
- 116 of the 308 windows under the design rule deck.
- New mutants in the changed modules: the default draw put none there.
