Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added the cases R2-1 to R2-6. Each row gives the failing case, its
severity, the fix, the test or run that covers it and its state. Every fix was
in the specification and the RTL from the start. The states below are those of
commit 424540f at 64 points, and of run 06 for DR-5, DR-6, DR-7, DR-9 and
R2-1. Bench runs go through ``signoff run --only design,bench``, the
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
