Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added the cases R2-1 to R2-6. Each row gives the failing case, its
severity, the fix, the test or run that covers it and its state. Every fix was
in the specification and the RTL from the start. The states below are those of
commit 424540f at 64 points, and of run 06 for DR-5, DR-6, DR-7, DR-9 and
R2-1. DR-10 to DR-15 are findings on the plan of release 1.1, the DAC FIFO
slip status, and their states are those of run 08. DR-16 to DR-20 are
findings on the plan of release 2.0, the compact derivative, and their
states are those of runs 13 to 15. DR-21 to DR-25 are findings on the plan of
release 3.0, the 1.25 GHz speed grade, and their states are those of runs 17
and 18. DR-26 to DR-29 are findings on the plan of release 3.1, the RELEASE
register as a metal-only ECO, and their states are those of runs 19 and 20.
DR-30 to DR-34 are findings on the plan of release 3.2, the power recovery
at 1.25 GHz, and their states are those of runs 21 to 23. Bench runs go through ``signoff run --only design,bench``, the
controller simulation through ``tools/clkctl_sim.sh`` and ``make
clkctl-net-sim``, and the layout checks through ``make check-floorplan`` and
``make check-layout``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-1
     - On a muted chain every root gate is closed, so a tap write waits for a
       macro clock that never comes and hangs the APB bus. A swap waits for a
       block that never comes, and with dsp_rst_n held every tap write waits as
       long as the reset.
     - blocker
     - An always-clocked part in each fast domain (controller, synchronizers,
       receivers, swap logic, tap port). The eq gate opens while a tap write is
       pending. A swap on a muted chain is immediate. During a dsp_clk reset
       tap writes and swaps end with PSLVERR within 4 pclk cycles.
     - bench run ``test=dr1``
     - passes: every muted tap write and the swap end within the bound, PSLVERR with dsp_rst_n held, first blocks match the new taps. The idle-power run with a tap load is not run yet
   * - DR-2
     - A swap request followed at once by a tap write lets the write land in
       the set being made active, for about two thirds of the offsets to the
       block boundary.
     - major
     - The swap write holds ``apb_pready`` until the swap has taken effect, so
       no tap write is pending across a swap.
     - bench run ``test=dr2`` (all 64 offsets)
     - passes: 64 swaps cover each of the 32 offsets twice, every block after a swap uses exactly the new set
   * - DR-3
     - Mute or a dsp_clk reset returns the active-set bit and the control words
       to reset values on the dsp side only, so the chain runs on a half-loaded
       set, or unmutes on its own.
     - major
     - u_regs holds the authoritative copies. Mute resets neither copy. The dsp
       side leaves reset muted and is reloaded before it follows MUTE.
       DSP_RESET_SEEN records the reset.
     - bench run ``test=dr3``
     - passes: output and readback match after mute, dsp_rst_n alone and apb_presetn alone
   * - DR-4
     - A reset of one side of the DAC FIFO clears one pointer in a cycle, so
       the other side reads stale words, or replays old ones out of order.
     - major
     - Each fast reset is synchronized into the other domain, and a clear
       handshake in u_dfifo restarts both sides and primes afresh.
     - bench run ``test=dr4`` (16 pointer phases, two offsets)
     - passes: no word with dac_valid high is stale, repeated or seen during a reset
   * - DR-5
     - With a 5 ns budget ``scan_en`` can switch the scan mux while scan_clk is
       high, which gives a runt or an extra edge at every fast flop.
     - major
     - ``scan_en`` changes only while scan_clk is low. The capture pulses come
       from the root gate enables, and the mux switches only with the gates
       closed (see R2-1).
     - controller simulation on the RTL and on the synthesized and routed
       netlists (``make clkctl-net-sim``), bench run ``test=scan`` on every
       netlist, and its shift part ``test=scan +shift_pulses`` on the RTL
     - passes at every in-protocol placement on the RTL and both netlists (run 06), out-of-protocol ones are reported (a last shift pulse cut to 3.2 to 4.0 ns at 0.1 ns, and on the netlist a 1.3 ns runt or a lost pulse with scan_clk running at 7.5 ns); a netlist copy with one gate enable tied high and one with an inverted mux select both fail
   * - DR-6
     - Pulse gate, mux and root gate in series with the trunk and unit trees come
       to 305 to 451 ps against the 350 ps insertion cap.
     - major
     - Two cells before the tree, SLVT clock path, trunk on M6 and M7 with a
       double-width, double-spacing rule, and a stage budget of 80, 100, 140
       and 30 ps.
     - insertion and skew script at SS on the first routed layout
     - passes on run 06: at SS dsp_clk reaches 274.0 ps with 41.6 ps of skew in func and capture, dac_clk 230.3 ps, and scan_clk 304.5 ps with 57.0 ps in shift; the mux and root gate take 82.8 to 88.3 ps (118.7 ps at most from scan_clk in shift) against their 80 ps share, and the trunk and unit trees 189.9 ps at most against 240 ps
   * - DR-7
     - With scan_clk on the north edge and the dsp_clk controller on the south
       edge, shift mode adds about 100 um of trunk to every dsp_clk sink.
     - major
     - dsp_clk and scan_clk side by side at the middle of the north edge, the
       controller beside them, dac_clk at the north end of the east edge.
     - floorplan check in CI (clock pin positions), then insertion in shift
     - passes: floorplan check (dsp_clk and scan_clk mid-north, dac_clk at the north end of the east edge), and in shift every sink is within 304.5 ps of scan_clk at SS (run 06)
   * - DR-8
     - FFT_POINTS = 256 needs about 600 cycles of latency against 360.
     - minor
     - FFT_POINTS is 64 or 128, and other values stop elaboration.
     - elaboration at 256 (CI), ``FIGURE latency_cycles`` at 128
     - passes: ``make check-size`` refuses 256 at elaboration; 64 points chosen, latency 177 cycles
   * - DR-9
     - The first outline (155 x 97 um) was about 25% too small for the cells.
     - minor
     - Start from about 174 x 109 um and size the outline from the cell area
       per unit at the first synthesis.
     - cell area per unit at the first synthesis, floorplan check at 54%
     - passes: cell area per unit recorded (run 01), floorplan check at 54.7% and 1.60:1, routed layout at 54.25% with the die at 1.600:1 and the core at 1.620:1 (run 06)
   * - R2-1
     - When scan_en changes, the mux and the root gates switch together, so two
       or three extra dsp_clk pulses or a cut pulse reach the flops.
     - major
     - The mux select is a register in the controller. In both directions the
       gates close first, the mux switches while they are closed, then they
       open.
     - controller simulation at several scan_en offsets, on the RTL and on the
       synthesized and routed netlists
     - passes: no mux switch with a gate open at 16 phases and six offsets; on both netlists the last gate closes at least 1.33 ns before the switch and the first opens 0.44 ns after it (run 06); a broken controller copy fails
   * - R2-2
     - A swap requested while the stream has stopped waits for a block that never
       comes and holds the APB bus.
     - major
     - A swap takes effect in any cycle in which u_eq is not processing a block,
       and otherwise at the next block's first point.
     - bench run ``test=framing`` (swap with the stream stopped)
     - passes: swaps with the stream stopped end in about 5 pclk cycles
   * - R2-3
     - The last samples of a burst that is not a multiple of 64 stay in the
       block builder until the next burst.
     - major
     - Frames run on a grid from the first sample, and a cycle without a sample
       inside a frame stores zero, so every frame completes on time.
     - bench run ``test=framing`` (bursts of 100 samples)
     - passes: bursts of 100 samples leave on time with the padded frame
   * - R2-4
     - A tap write just after a dsp_clk reset is accepted before the active-set
       bit has been reloaded, so it lands in the set that then goes active.
     - major
     - DSP_READY rises only after the reload of every control word and the
       active-set bit. Until then tap writes and swaps are refused.
     - bench run ``test=framing`` (tap write right after a dsp_clk reset)
     - passes: a tap write right after the dsp_clk reset ends with PSLVERR until DSP_READY
   * - R2-5
     - An APB reset alone leaves the two copies of the active-set bit and the
       control words different.
     - major
     - After an APB reset u_regs reloads the dsp side, which is muted by the
       reset values, and refuses tap writes and swaps until DSP_READY.
     - bench run ``test=dr3`` (apb_presetn alone)
     - passes: the APB reset alone reloads the dsp side
   * - R2-6
     - A bypass change during traffic applies in the middle of a block, which
       then matches neither response.
     - major
     - u_eq takes the bypass bit at each block's first point.
     - bench run ``test=framing`` (bypass changed during traffic)
     - passes: every block is wholly bypassed or wholly equalized
   * - DR-10
     - Release 1.1. If ``cont`` is only "a word was written in the previous
       cycle", a dac_clk reset alone raises ``wr_clear`` while the datapath
       runs on, so the first word after the clear carries cont = 1 and the
       primed read side flags an underflow that never happened.
     - major
     - ``cont`` is the previous cycle's committed write (``w_valid`` with
       ``wr_clear`` low), so every clear cause zeroes it.
     - bench run ``test=fifo_equal`` (dac reset alone, dsp reset alone and
       mute, each at read-pointer phases 0, 5, 10 and 15, at two offsets)
     - passes: neither bit is set in any case (run 08); a copy whose cont bit
       ignores the flush fails it
   * - DR-11
     - Release 1.1. With dac_clk 0.1% slow, the read of an entry meets its
       overwrite for tens of reads, so the lap compare samples a changing bit
       on a path that no listed crossing covers.
     - major
     - The compare goes into ``lap_mismatch`` and then ``lap_mismatch_late``
       before it raises the request. The path is listed as its own crossing
       (scheme other), and the qualified entry of ``u_dfifo.mem`` gains the
       underflow targets.
     - sign-off crossing check on the ECO netlist; bench run
       ``test=fifo_slip`` (dac_clk 0.1% slow)
     - passes: crossings 20 of 20 (run 08); FIFO_OVERFLOW reads set within
       10 pclk cycles of the first skip at the DAC port, after word 2753
   * - DR-12
     - Release 1.1. The new STATUS bits enter the read cones of
       ``apb_prdata[5:4]``, so the old gates of those cones lose their loads
       and are swept, which the frozen placement check counts.
     - major
     - The frozen table keeps ports, pins, pin order, outline, placement and
       clock tree, and lists the new registers and the swept cells under
       except with their reason.
     - sign-off frozen check of the ECO layout, with its figures in the run
       record
     - passes: 220 cells added, 8 removed (the swept cells), 0 resized and 0
       moved (run 08)
   * - DR-13
     - Release 1.1. With dac_clk 0.1% fast, a first dip in the last words of
       a burst is missed if the underflow is seen only when a word is read,
       because those words never reach the prime level.
     - major
     - The underflow counts once per dip as soon as a continuation word is
       visible at the read pointer with ``dac_valid`` low.
     - bench run ``test=fifo_slip`` (a burst whose first dip falls at word
       3006 of 3008)
     - passes: FIFO_UNDERFLOW is set although the last two words never reach
       the DAC (run 08); a copy that looks only at primed reads fails it
   * - DR-14
     - Release 1.1. A sustained overflow lets the write side run 16 words
       ahead, so the read side sees an empty FIFO and FIFO_UNDERFLOW follows.
     - minor
     - None in logic. The register table says that FIFO_UNDERFLOW can follow
       FIFO_OVERFLOW and that only FIFO_OVERFLOW gives the direction.
     - bench run ``test=fifo_slip`` past the wrap
     - passes: the dip came 8.0 us after the first overwrite, FIFO_UNDERFLOW
       was set after FIFO_OVERFLOW (run 08)
   * - DR-15
     - Release 1.1. If every new flop became a scan flop, the eight new
       synchronizer flops would join the chains, and a chain that ends on a
       first stage fails the crossing check.
     - major
     - Only the 28 new functional flops are stitched, each behind a register
       of its own clock. The synchronizer flops stay out.
     - scan shift simulation on the ECO netlist with the new chain lengths,
       and the crossing check
     - passes: 16 chains shift, dsp_clk chains 960 to 976 (1.6% apart), 37 on
       dac_clk and 285 on pclk (run 08); crossings 20 of 20
   * - DR-16
     - Release 2.0. The equivalence and rtl checks compare 2.0's layout with
       2.0's own netlist and RTL, and the locked cases never saturate the
       recheck accumulator, so a 2.0 recheck without its saturation would
       pass every locked run.
     - major
     - Each rewritten unit is proved equal to its 1.1 unit where the
       equivalence checker finishes, and otherwise compared with it in
       lockstep runs and unit benches from the model over the full legal
       ranges. Four extreme cases from the model run on 1.1 and on 2.0, also
       as an extra bench of the 2.0 sign-off.
     - unit equivalence (``tools/unit_equiv.sh``), ``tests/unit/lockstep``,
       the unit benches with ``UNIT_EXTREME=1``, ``make extreme-sim`` on both
       releases, and the planted faults ``recheck_wraps`` and
       ``eighth_turn_scale``
     - passes: u_clip proved, the other units without a proof; every
       lockstep run, unit bench and extreme case passes on 1.1 and 2.0, and a
       wrapping recheck fails two extreme cases and the datapath lockstep
       runs (run 13)
   * - DR-17
     - Release 2.0. An outline derived from 2.0's own area and taken as its
       goal would pass with the bar missed.
     - major
     - ``die_area_um2`` at most 23,900 is a goal of ``signoff/txeq_r2.toml``
       from its first commit, and the frozen outline's area is a second goal.
     - the goals check of every 2.0 sign-off run
     - passes: 23,195.1 um2 against both (run 15)
   * - DR-18
     - Release 2.0. Half of the planned levers were already in 1.x, so the
       bar would have rested on unmeasured levers.
     - major
     - The levers are measured per unit by trial synthesis: registers first,
       then three-multiply products, constant multipliers and narrow rows,
       and the layout's buffers per class and stage.
     - trial synthesis of each unit and lever, recorded with cells and area
       before and after; cells by class at each layout stage
     - passes: standard-cell area 20.8% under 1.1 in synthesis (run 13);
       lower hold margins saved 6 um2 and were not kept (run 14)
   * - DR-19
     - Release 2.0. Dropping the keep policy makes synthesis tie off constant
       registers, which the structure and rtl checks cannot follow.
     - major
     - Registers that are constant or equal by construction are taken out in
       the RTL, and synthesis keeps every register that remains.
     - the placed-netlist equivalence in CI, and the structure and rtl checks
       of the 2.0 sign-off
     - passes: every register pairs, and the 67 that a trial without the
       keep policy still joins are listed with their reasons (run 13)
   * - DR-20
     - Release 2.0. With 2.0's views in ``views/``, ``make signoff-1.1``
       would compare another die with a fresh 1.1 build and fail.
     - minor
     - 1.1's views move to ``views/release-1.1`` and ``build/views-1.1``, and
       ``signoff/txeq_eco.toml`` follows them.
     - ``make signoff-1.1`` after 2.0's views land
     - passes: SIGNOFF PASS for 1.1 with its rebuilt check, in a clean clone
       (run 15)
   * - DR-21
     - Release 3.0. With the chains stitched only after the clock tree, the
       placed design has no chain, so CI's floorplan check and scan shift on
       the placed DEF fail on every landing.
     - major
     - The chains are still stitched by location after global placement.
       After the tree, the flops of each chain are reordered by clock leaf,
       each chain keeping its members, domain and length
       (``flow/scan_reorder.tcl``), and the chain checks run again on the
       final DEF.
     - CI's floorplan check, spare list and scan shift on the placed g125
       DEF; ``make g125-check`` (floorplan and scan shift on the routed
       netlist); hold buffers counted by cause with
       ``scripts/hold_causes.py``
     - passes: CI steps on the placed design, and 16 of 16 chains shift on
       the routed netlist (run 18). Hold buffers fell from 1,719 before the
       reorder to 1,017 after it, and scan-link buffers from 873 to 174
       (2.0: 783 of 1,653) (run 17)
   * - DR-22
     - Release 3.0. The locked pending row ``*`` lets ``signoff/pending``
       list any item, so a row for ``txeq_r2`` would let ``make
       signoff-2.0`` end SIGNOFF OPEN, which returns success, and hide a
       regression of 2.0 that a shared script caused.
     - major
     - ``signoff/pending`` holds rows of ``txeq_g125`` only. ``make
       signoff-2.0``, ``make signoff-1.1`` and ``make signoff-1.0`` pass the
       sign-off's output through ``scripts/require_pass.sh``, which fails on
       any verdict but SIGNOFF PASS.
     - ``tests/unit/require_pass`` (every verdict, in CI); each release target
       once with a planted pending row of its configuration
     - passes: ``tests/unit/require_pass`` in CI. With a planted pending row
       and a planted die goal of its configuration, ``make signoff-2.0``,
       ``make signoff-1.1`` and ``make signoff-1.0`` each ended SIGNOFF OPEN,
       which the sign-off returns as success, and each target failed; without
       them each passed in a fresh clone (run 18). The gate also failed a
       target whose sign-off had been cut off, on a last line that was no
       verdict
   * - DR-23
     - Release 3.0. The threshold-schedule margin was defined wrongly, and a
       lockstep of u_rchk alone against 2.0's delayed outputs would mismatch
       on a correct design or, with the block start delayed too, hide a late
       push of the multiplier.
     - major
     - The margin is 2H less the cycles from the threshold take at u_clip's
       input to the push of lambda, stated for 2.0 and 3.0. u_clip and u_rchk
       run as one unit against 2.0's pair (``tests/unit/clip_pair``): the
       data output delayed by the added depth, the threshold taken at each
       block start compared block by block, undelayed, with back-to-back
       blocks and a moving multiplier.
     - the pair bench at 64 and 128 points in both simulators, in CI and in
       ``make g125-check``; the planted fault
       ``lambda_one_block_late.patch`` among the sign-off's faults
     - passes: 0 differences over 300,000 cycles per run; the margin is 15
       cycles at H = 32 and 47 at H = 64, equal in 2.0 and 3.0, since 3.0
       adds no stage; the planted fault fails the bench (run 17, and the
       faults check of run 18)
   * - DR-24
     - Release 3.0. The draft limits left out the die-area goal and put the
       25,500 um2 bar only in the project's configuration, so no locked limit
       bounded 3.0's die.
     - major
     - The locked limits hold ``die_area_um2`` at most 25,500 as a goal, and
       ``signoff/txeq_g125.toml`` adds the frozen outline's 23,196 um2.
     - the goals check of every 3.0 sign-off run
     - passes: the goals check of runs 17 and 18 found the die of 23,195.1
       um2 under the locked 25,500 um2 and the frozen 23,196 um2
   * - DR-25
     - Release 3.0. The test-mode reset bound (one fast period from
       ``apb_presetn``, ``dsp_rst_n`` and ``dac_rst_n``) had +89.4 ps at
       888.9 ps, so about 0 ps at 800 ps.
     - major
     - Measured by mode at placement first. The bound stays one fast period,
       so no tester timing changes. A shift-mode setup repair in the
       clock-tree step (``SHIFT_SETUP_SLACK_MARGIN = 20``) sizes and buffers
       the reset distribution, and may only grow cells or add buffers, so
       that it cannot disturb the functional repair.
     - the shift and capture slack of the reset bounds in every 3.0 sign-off
       run, and ``make place-slack``
     - passes: the reset bound has +220.2 ps in shift and capture in run 18.
       Before the repair it missed by 20.1 ps at placement and by 27.9 ps
       routed, on three read-data flops of u_regs.u_regs_apb behind a
       fan-out of 28 and the APB read multiplexer (run 17)
   * - DR-26
     - Release 3.1. The draft put RELEASE at 0x040, which the locked undefined
       address check of release 1.1's bench patch probes (every undefined
       word below 0x100), so the locked bench would stop on it.
     - blocking
     - RELEASE is at 0x140 (word 80), which neither that check (undefined
       words below 64, one-bit neighbours of defined words, at 64 and 128
       points) nor the framing run's list probes.
     - the locked bench (apb_rules and framing among its runs) on the 3.1 RTL
       in the bench check and on the ECO netlist in the gate simulation; the
       RELEASE bench ``tests/unit/release/run.sh`` (its neighbours test reads
       0x100, 0x13C and 0x144) on the RTL and on the routed ECO netlist
     - passes: the locked bench passes on the 3.1 RTL (18 of 18 bench items)
       and the RELEASE bench passes its six tests on the RTL and on the ECO
       netlist; on 3.0's RTL and routed netlist its four RELEASE tests fail
       as they should (runs 19 and 20)
   * - DR-27
     - Release 3.1. A plain incremental detailed route also moves
       neighbouring nets and the clock trunks, which the frozen clock_tree
       item does not see, and the draft's frozen table held no layer.
     - major
     - The changed nets are routed on M2 to M5 in a scratch session in which
       every other net is special wiring, and their wiring is spliced into
       the edited database (``flow/eco_splice_route.tcl``). A changed net
       with wires on M6 or M7 keeps them and gains a branch. The frozen table
       holds M6, M7, V5, V6 and V7.
     - ``scripts/eco_splice_check.py`` in the route step (every unchanged
       net's wiring, the special nets and the M6 and M7 fill identical); the
       frozen check with its layers; ``scripts/gds_layer_diff.py`` against
       3.0's GDS; fast-domain slack of 3.0 against 3.1 per mode
     - passes: 74,684 unchanged nets identical, the frozen check passes with
       its layers (11 of 11 items), and M6, M7, V5, V6 and V7 have no changed
       shape; fast-domain setup stays +15.3 ps and hold +6.2 ps against
       3.0's +6.3 ps (runs 19 and 20)
   * - DR-28
     - Release 3.1. Committing 3.1's spare list in place of 3.0's, with 3.0's
       views moved and its configuration not following them, breaks the
       rebuilt check of ``make signoff-3.0``.
     - major
     - 3.0's views and spare list move to ``views/release-3.0``, and
       ``signoff/txeq_g125.toml`` and ``make signoff-3.0`` (views into
       ``build/views-3.0``, spare list with ``SPARE_RELEASE=3.0``) point
       there. 3.1's list has its own rebuilt entry.
     - ``make signoff-3.0`` in the clean clone of the 3.1 release
     - passes: in run 20's clone ``make signoff-3.0`` gave SIGNOFF PASS (30
       passed, the rebuilt check on ``views/release-3.0`` among them) with
       every project check, and figures equal to run 18's
   * - DR-29
     - Release 3.1. The 800 ps test-mode reset bound into the pclk registers
       was met in 3.0 only after sizing and buffering, and spare gates cannot
       be sized or buffered.
     - major
     - The new terms join each read-data flop ahead of the reset gating where
       the netlist allows it (bits 17, 21, 22, 23 and 26), or replace the
       last inverter ahead of D with a gate that takes the reset from the
       existing tree (bits 0 and 8, PSLVERR), so the reset path keeps its
       depth; bit 9 alone gains one stage. Each gate sits in the free
       cluster nearest what it drives, and the reset bound and the APB
       endpoints are timed with estimated wires before routing.
     - ``make g125-eco-layout`` stops unless the timing of the mapped
       netlist passes (``scripts/eco_spare_timing.py``); shift and capture
       slack of the reset bound in the 3.1 sign-off beside 3.0's
     - passes: with estimated wires the shift and capture reset bound goes
       from +214.4 to +175.3 ps (prdata[9], run 19); routed, the sign-off
       gives +171.0 ps against 3.0's +220.2 ps, and the APB setup of the
       changed flops stays above 4 ns (run 20)
   * - DR-30
     - Release 3.2. One gate per macro, open in any cycle with a read or a
       write, idles only on the shadow tap set at full load (about 7 mW),
       and leaves the rest of the 128 mW bar to levers worth a few mW each.
     - major
     - Each macro clock pin gets its own gate, rclk and wclk apart, opened by
       the read, write or select enable flop that already drives the macro.
     - the project's window power run (``scripts/window_power.py``) per
       macro clock pin on 3.1 and on 3.2, and the sign-off's power check in
       the window
     - passes: in the window u_blk's write clocks rise 0.25 times a cycle,
       u_rbuf's read clock 0.5 and the shadow set's clocks never; macro
       Liberty power falls from 62.16 to 48.70 mW, 13.47 mW (run 21)
   * - DR-31
     - Release 3.2. A bank behind a clock gate opened by its load enable
       alone misses its synchronous reset, so a mute leaves u_rchk's lambda
       and queue stale and apb_presetn leaves the firmware's CLIP_BASE,
       PEAK_LIMIT and FIR_COEF0.
     - major
     - Synthesis builds each gate's enable from every term that loads the
       bank, the synchronous reset included (u_rchk's nine gates take dp_rst,
       u_dfifo's write pointer its clear); each gated unit is proved against
       its RTL with the reset in.
     - the locked resets run and reset-X bench, the whole-chip lockstep
       against 3.1 (a mute right after clipped blocks, apb_presetn alone,
       each reset mid-stream), the unit proofs of ``tests/unit/lp_units``
       and its planted gate without its reset
     - passes: lockstep 23 of 23 (24 of 24 with the DAC tail run in run
       23), unit proofs of seven gated units exit 0, and the planted u_rchk
       gate without dp_rst is disproved; the proof of the whole netlist stays
       undecided (runs 21 to 23)
   * - DR-32
     - Release 3.2. The new gate level has no share of the clock budget: the
       tree builder pads the plain leaves to the gated ones, and 3.0's tree
       repair would hang each macro pin behind its gate on a leaf buffer of
       its own.
     - major
     - Each macro gate stands beside its pin and hangs on the leaf net of its
       unit's tree that brings the macro pin to its registers' mean arrival,
       in the place of a leaf buffer (``flow/cts_prepare_lp.tcl``,
       ``flow/cts_repair_lp.tcl``). The bank gates sit at the leaves, which
       the tree builder balances against the plain ones.
     - insertion and skew per fast domain after the tree on the first trial
       placement and on the routed layout in every mode, and the hold
       buffer count by cause (``scripts/hold_causes.py``)
     - passes after one fix: the first trial, with the gates left where
       placement put them, gave 366 ps and 140 ps skew and 3,816 hold
       buffers; the release layout with the mended DAC FIFO gives dsp_clk
       279.0 ps and 57.0 ps in func and capture and scan_clk 301.9 ps and
       59.8 ps in shift, with 1,362 hold buffers (run 23; 1,017 in run 21)
   * - DR-33
     - Release 3.2. The integration notes give the block's IR drop at the
       run average and leave the top 1.5%, so at full load a top built to
       them would sum to about 2.8% against 2.5%.
     - major
     - The notes give each release's drop in the window and the top's share
       as 2.5% less that figure.
     - the sign-off IR check in the window on 3.0, 3.1 and 3.2
     - passes: 3.0 and 3.1 drop 1.43% at full load, which leaves the top
       1.07%; 3.2's figure is in run 23 and the notes
   * - DR-34
     - Release 3.2. Circular delay lines need about 200 um2 of read
       multiplexers and word gates, and 3.1 already places at 54.97% of a
       fixed core against 54% within 1.5 points.
     - major
     - Each lever is judged on area at placement. The bank gates take out
       recirculating multiplexers, and the lines were not built.
     - the layout check (utilization) on each trial
     - passes: the release layout stands at 55.36% (run 23); two trials
       without threshold moves in repair reached 55.65% and 56.12% and were
       dropped, and the delay lines were left out (run 21)
