Run 13: release 2.0 area levers
===============================

Release 2.0 must fit the function of 1.1 into a die of at most 23,900 um2,
15% under release 1.0, which needs about 17.6% less standard-cell area. Each
lever was tried by trial synthesis of its unit (``tools/unit_synth.tcl``,
registers kept, slow corner, 64 points) and kept only where it paid and left
every output bit unchanged. The rewritten units are in ``r2/rtl`` at commit
a2e78cf, and the figures below are area in um2 and the synthesis estimate of
the worst setup slack in ps, before layout.

Levers per unit
---------------

Rows add to the row above, except the rows marked alone, which change one
lever against 1.1.

.. list-table::
   :header-rows: 1

   * - Unit and step
     - Cells
     - Registers
     - Area
     - Slack
   * - u_fft, 1.1
     - 19,554
     - 3,824
     - 3,156.1
     - -77.6
   * - u_fft, registers constant or equal by construction
     - 18,009
     - 3,718
     - 2,862.2
     - -47.2
   * - u_fft, three multiplies in the rotators of stages 4 to 6
     - 16,392
     - 3,303
     - 2,586.9
     - -35.0
   * - u_fft, stage 3 scaled by 11585 (final)
     - 15,846
     - 3,211
     - 2,494.9
     - -45.1
   * - u_ifft, 1.1
     - 25,245
     - 4,952
     - 3,996.3
     - -132.6
   * - u_ifft, registers
     - 22,827
     - 4,853
     - 3,579.3
     - -126.5
   * - u_ifft, three multiplies
     - 20,826
     - 4,387
     - 3,257.0
     - -143.1
   * - u_ifft, stage 4 scaled by 11585 (final)
     - 20,230
     - 4,255
     - 3,153.9
     - -128.0
   * - u_eq, 1.1
     - 10,162
     - 1,727
     - 1,859.6
     - -104.3
   * - u_eq, registers alone
     - 9,745
     - 1,677
     - 1,755.5
     - -126.3
   * - u_eq, narrow Booth rows alone
     - 9,715
     - 1,715
     - 1,756.0
     - -37.1
   * - u_eq, registers, three multiplies and narrow rows
     - 8,231
     - 1,477
     - 1,544.9
     - -19.3
   * - u_eq, tap operands registered before the recoders (final)
     - 8,153
     - 1,405
     - 1,512.7
     - -33.1
   * - u_clip, 1.1
     - 5,958
     - 950
     - 866.8
     - -164.8
   * - u_clip, registers and narrow rows, threshold compare one stage early
     - 5,681
     - 847
     - 804.1
     - -5.6
   * - u_clip, column arrays for the squares (final)
     - 4,953
     - 786
     - 696.9
     - -36.2
   * - u_rchk, 1.1
     - 8,194
     - 1,175
     - 1,244.1
     - -200.1
   * - u_rchk, registers alone
     - 7,362
     - 1,105
     - 1,097.4
     - -169.9
   * - u_rchk, narrow rows alone
     - 7,439
     - 1,151
     - 1,101.2
     - -50.1
   * - u_rchk, both, four products added in one stage
     - 6,801
     - 929
     - 1,007.0
     - -32.8
   * - u_rchk, column array for the square, coefficients registered before
       the recoders (final)
     - 6,206
     - 835
     - 915.5
     - -22.1
   * - u_rbuf, 1.1
     - 803
     - 263
     - 345.9
     - 100.4
   * - u_rbuf, one set of write flops, eight mask flops (final)
     - 624
     - 173
     - 315.6
     - 225.0

The register lever paid far more than the flops it removed, because the
constant Booth digits of a stage with few twiddles or of a narrow operand let
synthesis simplify the product array behind them. u_blk was left alone: a
trial without the keep policy takes out 8 flops and 3 um2 there.

Whole design
------------

.. list-table::
   :header-rows: 1

   * - Synthesis of the whole design
     - 1.1
     - 2.0
   * - Cells
     - 75,584
     - 62,433
   * - Registers
     - 13,890
     - 11,664
   * - Area with the macros (um2)
     - 12,705.1
     - 10,370.8
   * - Standard-cell area (um2)
     - 11,243.2
     - 8,908.9
   * - Worst slack (ps)
     - -204.4
     - -127.6

The standard-cell area is 20.8% under 1.1. By unit the 2.0 synthesis gives
u_fft 16,787 cells, u_ifft 21,711, u_eq 8,672, u_rchk 6,406, u_clip 4,965,
u_blk 672, u_rbuf 613 and the rest 2,607.

Registers
---------

A trial of 1.1 without the keep policy removed 439 registers and merged
126, and took 7.3% of the cells. The rewrites take out in the RTL those that
are so by construction, so the 2.0 synthesis keeps every register and the
sign-off's rtl and structure checks pair each one with the RTL. The same
trial on 2.0 still removes or merges 67 registers (116 um2 with the logic
behind them). They stay, because they are not worth a rewrite or are not
equal from every power-up:

- the Gray pointer's top bit of the DAC FIFO, equal to the binary pointer's,
  which is a crossing source;
- the read addresses of u_blk, equal to each other and partly constant from
  reset on, in a unit that 2.0 leaves unchanged;
- in each three-multiply rotator, one constant carry bit, two unused sum
  bits and one sign bit equal to its neighbour.

The read addresses of the transform delay memories are also equal to write
address bits from reset on. The equivalence checker found a difference after
a power-up without reset when they were shared, so they stayed.

Exactness
---------

The equivalence checker (``tools/unit_equiv.sh``, mode settled, 4 threads,
1,200 s) proved u_clip equal to its 1.1 unit in 472 s. For the other units it
gave no answer, either because their unreset registers differ from some
power-up (u_eq, u_rbuf, u_ifft) or because it found no relation between the
registers of the two product arrays (u_fft, u_rchk), each well inside the
wall. Those units rest on benches:

- ``tests/unit/lockstep/run.sh`` builds the 1.1 unit under another name
  beside the 2.0 unit and compares every output bit on every cycle: 200,000
  cycles for each transform and 1,000,000 for the equalizer, clip, recheck
  and rate buffer, at 64 and 128 points, with full-scale, near-zero and
  random data, gaps, stray frame starts and resets. All eight runs showed no
  difference. With 11586 in place of 11585 in the FFT it reports 79,939
  mismatches, and with the recheck's saturation removed 788,429.
- The unit benches (``tests/unit/fft/run.sh`` and ``tests/unit/dp/run.sh``
  with ``UNIT_RTL=r2/rtl UNIT_EXTREME=1``) passed 32 and 63 steps, with the
  model's vectors and its full-scale vectors: every point at the limits,
  taps at their limits, each FIR coefficient at both extremes, CLIP_BASE
  32767 and the saturation of each saturating stage.
- The four extreme top-level cases pass in the testbench on 1.1 and on 2.0
  (``make extreme-sim``). A recheck that wraps fails two of them and passes
  every locked run.

Left unchecked: trial synthesis at 128 points for the transforms, and any
proof of u_fft, u_ifft, u_eq, u_rchk and u_rbuf.
