Run 01: first synthesis and the FFT size
========================================

The whole RTL was synthesized at both FFT sizes at SS (0.63 V, 100 C), LVT
flops, registers kept, 888.9 ps, with the synthesis script of commit 9f308e5 on
the RTL as it stood at that commit. The counts are cells of the flat netlist, which
has no scan flops, clock tree or repair buffers yet.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - 128 points
     - 64 points
   * - u_fft
     - 18,000
     - 28,354
     - 20,389
   * - u_ifft
     - 18,000
     - 34,508
     - 26,162
   * - u_eq
     - 6,000
     - 10,368
     - 10,361
   * - u_clip and u_rchk
     - 6,000
     - 14,951
     - 14,922
   * - u_blk, u_rbuf and control
     - 4,000
     - 3,996
     - 4,000
   * - total
     - 52,000
     - 92,177
     - 75,834

The placed count follows the synthesized one closely here (95,237 placed cells
at 128 points, 3% more, because scan swaps flops one for one and placement
only repairs design rules). So 64 points comes nearest the planned 52,000
placed cells, and FFT_POINTS is set to 64. Both sizes meet the 360-cycle
latency limit, and the 104,000-cell ceiling holds either way.

Cause of the excess
-------------------

Every multiplier is a Booth carry-save array whose sum and carry words are
registered before the final add. That was needed to meet 888.9 ps at SS (a
plain product in one stage missed by 200 to 340 ps), and it doubles the
pipeline registers of every product. Keeping every register for the
equivalence and RTL checks costs another 18% (77,826 cells at 128 points
without it). The transform pipelines hold about 6,200 and 7,500 flops at 128
points, of which the flop commutators are 2,600 and 2,900.

Not done
--------

The area was not reduced before the choice. A three-multiplier complex
product, constant multipliers for the stages whose only twiddle is 11585, and
table-held Booth codes for the twiddles are the next candidates, and each must
keep the flow graph of the specification bit for bit.
