txeq specification
==================

txeq is the transmit pre-emphasis and peak limiter of one transmit chain of the
gateway modem. It takes complex samples at 1.125 GS/s, multiplies their spectrum
by a tap set that inverts the DAC and driver response, limits the peak magnitude
of the result, and hands 12-bit I and Q samples to the DAC PHY. The modem
instantiates it four times. It is built on ASAP7 as one flat level, top module
``txeq``, at a dsp_clk period of 888.9 ps.

The ports and registers that you program and verify against are in the
interface specification. This document gives the arithmetic, the timing of the
pipeline, the clocking, resets and mute, the floorplan and the budgets.

Block diagram
-------------

Samples flow west to east through one pipeline on dsp_clk. Inside it two
points move every cycle.

.. code-block:: text

   s_axis --> u_blk --> u_fft --> u_eq --> u_ifft --> u_rbuf --> u_clip --> u_dfifo --> dac_*
              2 RF      2 RF     4 RAM     2 RF       1 RF        |  ^        (dac_clk)
              64x64     32x46    64x28     32x46      64x64       v  | T
                                                                 u_rchk
   APB --> u_regs (pclk) ==== request/acknowledge ====> dsp-side copies, taps, swap
   u_clkctl: clock muxes, root gates, controllers and reset synchronizers

The FFT size ``FFT_POINTS`` (N) is a parameter of the RTL. It is 64 in this
design, so a frame and a block output are 32 samples. The RTL also builds at
128, and any other value stops elaboration, because 256 cannot meet the
latency limit (see `Latency`_). 64 was chosen at the first synthesis because it
comes nearest the planned 52,000 placed cells (see `Size`_). Below, H = N/2 is
the half-block length. The rules are written for any N, and the widths and
memory sizes are given for N = 64.

Number formats
--------------

All arithmetic is two's complement integer. ``rnd(v, s)`` is ``(v + 2**(s-1))
>> s`` with an arithmetic shift, so halves round up. ``satW(v)`` clamps v to a
W-bit signed range. The reference model implements
every rule below bit for bit.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Scale
   * - input sample x
     - 12-bit I and Q
     - integer
   * - FFT input a
     - 16 bits
     - x * 16
   * - FFT output X
     - 24 bits
     - 16 * DFT(x), no overflow possible
   * - taps H
     - 14-bit I and Q
     - 4096 = 1.0
   * - equalizer output Y
     - 24 bits
     - saturated
   * - IFFT output y
     - 24 bits
     - 16 * (x filtered), after 1/N
   * - rate-buffer point
     - 16-bit I and Q
     - 4 * (x filtered), saturated
   * - DAC word
     - 12-bit I and Q
     - x filtered and clipped, saturated

Framing
-------

The block builder (u_blk) cuts the sample stream into frames of H cycles. The
first sample accepted after the datapath starts (end of the dsp_clk reset, or
unmute) opens frame 0 at point 0. Frames then follow every H dsp_clk cycles,
back to back, whether samples arrive or not. A sample accepted at offset k of
frame f becomes point k of half f. A cycle of a frame with ``s_axis_tvalid``
low stores zero, so a burst that ends inside a frame still leaves on time and
its last frame is padded with zeros.

A frame with at least one accepted sample is active, and only active frames are
processed. Block f is the pair of halves f-1 (points 0 to H-1, old) and f
(points H to N-1, new). When frame f-1 was not active, or for the first block
after the start, the old half reads as zeros. Each processed block gives H
output samples, one for every point of its new half, and every one leaves with
``dac_valid`` high. A frame with no accepted sample gives no output, so the DAC
sees a gap.

Every point leaves the DAC port a fixed number of dsp_clk cycles after the cycle
in which it was accepted, or would have been for a padded point. That number is
the latency L, and it is the same for every sample.

Storage uses two fakeregfile_64x64. Half f is written to macro f mod 2, slot
(f >> 1) mod 2 (H/2 words each, so 16 of each 32-word slot are used). A word holds two consecutive samples (sample 2i
in bits 23:0, sample 2i+1 in bits 55:32), so one word is written every two
cycles. Block f is read in bit-reversed order, two points a cycle: at cycle m
(0 to H-1) with j the bit reversal of m over log2(H) bits, word j >> 1 is read
from both macros and the pair (x[j], x[j+H]) goes to the FFT. The read of
block f overlaps the write of half f+1, which lands in the other slot of the
macro that holds half f-1.

Forward FFT
-----------

u_fft computes the radix-2 decimation-in-time flow graph on the bit-reversed
input, two lanes a cycle, in a feedforward pipeline. Input lane 0 at cycle m is
a[2m] = x[j] and lane 1 is a[2m+1] = x[j+H], each shifted left by 4.

The twiddle W^k is ``(round(16384 cos(2 pi k/N)), round(-16384 sin(2 pi k/N)))``,
16 bits signed. Stage s (1 to log2 N) uses span m = 2^s and half span hm = m/2.
For each group start k0 (step m) and j from 0 to hm-1, with w = W^(j N/m):

.. code-block:: text

   t.re = rnd(v.re*w.re - v.im*w.im, 14)     v = a[k0+j+hm], u = a[k0+j]
   t.im = rnd(v.re*w.im + v.im*w.re, 14)
   a[k0+j]    = u + t
   a[k0+j+hm] = u - t

For w = 1 and w = -j the rule is exact, so those butterflies have no
multiplier. The output at cycle p is (X[p], X[p+H]) in natural order. The width
after stage s is 17+s bits, and the output is carried in 24 bits. The bound
sum(\|x\|) * 16 * 2^s stays inside each width even for full-scale complex input,
so no stage saturates.

The commutator delays are 1, 2, 4 and 8 in flops, and H/2 = 16 in the two
fakeregfile_32x46 (one per lane, 23-bit I and Q a word, 16 of the 32 words
used).

Equalizer
---------

u_eq multiplies both lanes by their taps. Bins 0 to H-1 sit in the low macro
and bins H to N-1 in the high macro of a set, so both are read at address p
every cycle. There are two sets (A and B), four fakeram7_64x28 in all, with the
real part in bits 13:0 and the imaginary part in bits 27:14.

.. code-block:: text

   Y.re = sat24(rnd(X.re*H.re - X.im*H.im, 12))
   Y.im = sat24(rnd(X.re*H.im + X.im*H.re, 12))

In bypass Y = X. u_eq takes the tap set and the bypass bit at the first point
of each block and holds them to its end, so a block is either wholly bypassed
or wholly equalized, and always uses one set.

Inverse FFT
-----------

u_ifft computes the radix-2 decimation-in-frequency flow graph with the
conjugate twiddles ``(round(16384 cos(2 pi k/N)), round(16384 sin(2 pi k/N)))``.
Stage s uses span m = N >> (s-1). For each group and j from 0 to hm-1, with the
shift sh = 2 at the first stage, 0 at the last and 1 in between:

.. code-block:: text

   sum = u + v                         u = b[k0+j], v = b[k0+j+hm]
   d   = u - v
   b[k0+j]    = rnd(sum, sh)                                (sum when sh = 0)
   b[k0+j+hm] = rnd(d.re*w.re - d.im*w.im, 14+sh), rnd(d.re*w.im + d.im*w.re, 14+sh)

Every stage but the last saturates its outputs to 23 bits, and the last stage
(w = 1, no shift) gives 24 bits. The shifts add up to the 1/N of the inverse
transform (1/4 and log2(N)-2 times 1/2). The H/2-deep delay holds the first
stage's outputs in the two fakeregfile_32x46, then H/4 down to 1 in flops.
The output at cycle m is (y[j], y[j+H]) with j the bit reversal of m.

Rate buffer
-----------

u_rbuf keeps lane 1 (y[H] to y[N-1], the valid points of overlap-save) and
drops lane 0. Each point is converted to ``sat16(rnd(y, 2))`` and written at
its natural position with the bit mask of one fakeregfile_64x64 (two points a
word, real part in the low 16 bits of each half). The macro holds two banks,
one a block. Reads take one word every two cycles and give one point a
cycle in natural order. They start as soon as the bit-reversed write order
allows, so a block is read while the next one is written to the other bank.

Clip
----

u_clip limits the magnitude of each point to the threshold T of its block and
keeps the phase. T is taken at the block's first point.

.. code-block:: text

   p = re*re + im*im                               (up to 2^31)
   if p <= T*T: pass the point unchanged
   k = position of the leading one of p, e = k >> 1
   u = (p << (30 - 2e)) >> 24                      (64 to 255)
   g = min(65535, (T * R[u]) >> e)                 R[u] = round(2^19 / sqrt(u + 0.5))
   re = rnd(re * g, 16), im = rnd(im * g, 16)

The table R has 192 entries of 16 bits. The gain is within 0.4% of 2^16 T/\|y\|,
less up to one unit of g that the shift by e truncates.
The DAC words are ``sat12(rnd(re, 2))`` and ``sat12(rnd(im, 2))``.

Recheck and threshold
---------------------

u_rchk models the driver with a 4-tap real FIR on the clipped points (z = sum
of c_k y[n-k], coefficients 12-bit signed with 1024 = 1.0, rounded by 10 bits
and saturated to 16 bits). The history shifts only on valid points and is
cleared when the datapath restarts. For each point it forms q = (z.re^2 +
z.im^2) >> 16, and keeps the largest q of the block as the block peak P.

After block b the Lagrange multiplier is updated in one register update, in one
cycle, accumulate and clamp together:

.. code-block:: text

   lambda_b = clamp(lambda_(b-1) + ((P_b - PEAK_LIMIT) >>> MU_SHIFT), 0, LAMBDA_MAX)
   T_(b+2)  = max(CLIP_BASE - lambda_b, 0)

lambda starts at 0, so blocks 0 and 1 use CLIP_BASE. A two-entry queue holds
lambda: each update pushes one value, and each block's first point at the clip
takes one and forms T from the CLIP_BASE of that moment. The queue gives
block b+2 the multiplier of block b whether block b+1 has been updated before
block b+2 starts (after a gap) or not (back-to-back blocks), and a new
CLIP_BASE reaches every block that starts after it arrives.

DAC FIFO
--------

u_dfifo carries the DAC words from dsp_clk to dac_clk. It has 8 entries of 24
bits in flops, 4-bit Gray pointers and two-flop synchronizers. ``dac_valid``
rises once the synchronized level reaches 4. One word is then read every
dac_clk cycle until the FIFO runs empty, when ``dac_valid`` falls and the FIFO
primes again. While ``dac_valid`` is low, ``dac_i`` and ``dac_q`` are zero. The
three outputs are registers on dac_clk.

Resets and flushes go through a handshake, so that neither side ever works from
a pointer that the other has dropped. The write side flushes on a dsp_clk
reset, on mute, and on the dac_clk reset synchronized into dsp_clk. It raises
``wr_clear``, discards samples, and clears its pointer only once the read side
reports ``rd_cleared``. The read side, in reset or while it sees ``wr_clear``,
drives zeros with ``dac_valid`` low, clears its pointer and raises
``rd_cleared``. Both return to normal once neither cause remains, and the FIFO
primes afresh.

Slip status
~~~~~~~~~~~

From release 1.1 the FIFO reports a slip between dsp_clk and dac_clk in
STATUS (FIFO_OVERFLOW and FIFO_UNDERFLOW, see the interface specification).
The detection is exact and compares no pointers across the synchronizers'
lag. Each entry holds two more bits, written on dsp_clk with the word.

.. list-table::
   :header-rows: 1

   * - Bit
     - Written with the word
   * - ``lap`` (bit 24)
     - bit 3 of the write pointer
   * - ``cont`` (bit 25)
     - 1 if the previous dsp_clk cycle committed a write (``w_valid`` high
       with ``wr_clear`` low)

``cont`` is therefore 0 for the first word after every clear, whatever its
cause (dsp_clk reset, mute or dac_clk reset).

An overflow is a read of an entry whose ``lap`` differs from bit 3 of the read
pointer, because the entry was written again before it was read. The first
such read can meet the overwrite in the same cycle, so the compare is taken by
a dac_clk flop and a second one before it counts. A read that misses the
change does no harm, because every later read of an overwritten entry repeats
the mismatch. Laps of 16 words or more would alias, but the first overwritten
word is read long before.

An underflow is seen while ``dac_valid`` is low, the synchronized level is not
0 and the entry at the read pointer has ``cont`` set. It counts once per dip,
as soon as the continuation word is visible and not when it is read, so a dip
in the last words of a burst, which never reach the prime level, is flagged
too. Both rules read only entries that the level shows written, so stale
entries after a clear are never used.

Each event sets a request level on dac_clk that is held until the pclk side
acknowledges it, in the four-phase style of the register crossing, with a
two-flop synchronizer each way. An event that arrives during a handshake is
kept and sent after it, so no event is lost while its STATUS bit is clear.
The pclk side sets the bit on the rise of the synchronized request. A dac_clk
reset drops a pending event, and neither a reset, a flush nor priming raises
one.

Latency
-------

The latency runs from the cycle a sample is taken on ``s_axis`` to the cycle
its word is first on the DAC port, in dsp_clk cycles. The limit is 360.

.. list-table::
   :header-rows: 1

   * - Unit
     - Budget at 128 points
     - Built at 64 points
   * - u_blk, to the block's first pair
     - 66
     - 33
   * - u_fft
     - 98
     - 45
   * - u_eq
     - 8
     - 7
   * - u_ifft
     - 98
     - 50
   * - u_rbuf
     - 56
     - 27
   * - u_clip
     - 8
     - 9
   * - u_dfifo and output registers
     - 10
     - 6
   * - total
     - 344
     - 177 at any dac_clk phase (176 plus the phase)

The unit figures at 64 points are those of the unit benches. The total is the
figure ``bench_latency_cycles`` of the bench's workload run (176.87 cycles,
rounded up), which includes the phase of dac_clk. u_blk and u_rbuf each wait
for a bit reversal, about 50 cycles at 128 points and 25 at 64. At N = 256 the
half-block fill (128), the two commutator chains (127 each) and the reorder
(106) alone come to 488 cycles, so 256 is not offered.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - dsp and dac flops
     - pclk flops
   * - func
     - 0
     - 0
     - dsp_clk, dac_clk
     - pclk
   * - shift
     - 1
     - 1
     - scan_clk
     - scan_clk
   * - capture
     - 1
     - 0
     - two dsp_clk or dac_clk pulses
     - scan_clk

All four clocks are asynchronous to each other. dsp_clk and dac_clk meet only
at the DAC FIFO, and pclk meets dsp_clk only at the register crossing.

Each fast domain has a clock controller in u_clkctl, clocked by its own port
clock, which always runs. The clock path is port, scan mux, root gate, tree.
The mux select is a register in the controller, and the root gates (kit
integrated clock gates) sit right after the mux, one for each main unit. So
only two cells stand before the tree. The dsp_clk gates are aon (swap logic,
register receivers, FIFO write side, mute control), blk, fft, eq (which also
opens while a tap write is pending), ifft, rbuf and clip (clip and recheck).
dac_clk has one gate. pclk flops take scan_clk through a mux selected by
``test_mode``, with no gate.

In func the mux passes the port clock, the aon gate is open and the unit gates
are open unless the chain is muted. In test mode the controller follows
``scan_en`` synchronized into its port clock. When scan_en falls it closes
every gate, switches the mux to the functional clock while the gates are
closed, opens every gate for exactly two cycles and closes them again. When
scan_en rises it switches the mux to scan_clk while the gates are closed and
then opens them. A mux never switches with a gate open, so no cut or extra
pulse reaches a flop whatever the phase of dsp_clk. The tester must change
``scan_en`` only while scan_clk is low, at least 20 ns before the next scan_clk
rising edge. The integration notes give this timing.

Resets
------

Each domain has its own asynchronous, active-low reset port, synchronized into
its own clock by two flops with an asynchronous clear (clocked by the port
clock). dsp_rst_n and dac_rst_n are also synchronized into each other's domain
for the FIFO. In test mode the synchronizers are bypassed and the port drives
the reset. Functional flops have synchronous resets or none, because no ASAP7
scan flop has an asynchronous reset.

The minimum length of every reset is 100 ns. That covers three pclk cycles and
two passes through every two-flop synchronizer of both fast clocks.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - dsp_rst_n
     - The datapath, the dsp-side control copies and the active-set bit return to
       reset values, and the dsp side is muted. The FIFO flushes and the DAC
       sees zeros with ``dac_valid`` low. u_regs sees the dsp side go down, sets
       DSP_RESET_SEEN, refuses tap writes and swaps, and reloads every control
       word and the active-set bit once the dsp side is back. Only then does
       DSP_READY rise and the dsp side follow the firmware's mute bit.
   * - dac_rst_n
     - The read side drives zeros with ``dac_valid`` low and clears its pointer.
       The write side discards samples until the read side is back, then both
       restart and the FIFO primes afresh. The datapath runs on.
   * - apb_presetn
     - Every register returns to its reset value (muted, bypass, active set A).
       The crossing drops its request, and the dsp side drops its acknowledge.
       u_regs then reloads the dsp side with these values, as after a dsp_clk
       reset, so the two copies of the active-set bit and the control words
       agree again. Tap writes and swaps are refused until DSP_READY rises.

No port accepts a transfer while the logic behind it is in reset. During
``apb_presetn`` ``apb_pready`` stays low, and samples offered during the
dsp_clk reset are dropped.

Mute
----

The MUTE bit reaches the dsp side through the crossing. When it is set, the
FIFO flushes at once (zeros with ``dac_valid`` low), the datapath reset is
asserted, and four cycles later the datapath root gates close. When it is
cleared, the gates open, the datapath reset is released two cycles later, and
the FIFO flush ends once the read side has reported it. The pipeline then
starts from the first-block state. Mute changes neither the active-set bit nor
the dsp-side control copies. The always-on logic keeps running, so tap writes
and swaps work on a muted chain. The standard-cell power of a muted chain with
its clocks running must be at most 15% of the sustained workload's.

Taps and swap
-------------

Firmware always writes taps into the shadow set, which u_eq never reads. A tap
write keeps ``apb_pready`` low until the dsp side has written the macro (the eq
root gate opens for it even on a muted chain). A swap request keeps
``apb_pready`` low until the swap has taken effect on both sides, so no tap
write can be pending across a swap and none can land in the set being made
active.

A swap takes effect in any cycle in which u_eq is not processing a block, and
otherwise at the first point of the next block. So a swap on a muted chain,
before the first block, or while the sample stream has stopped ends within a
few pclk cycles. During traffic it waits at most one block (28 ns at 64 points) plus the
synchronizers, at most 8 wait states at 64 points and 11 at 128.

Crossing
--------

One four-phase request and acknowledge pair joins u_regs and the dsp side, each
through a two-flop synchronizer. The command (load, tap write or swap), every
control word, the active-set bit and the tap address and data are held stable
from the request until the acknowledge is seen, so the dsp side takes them as
qualified data. A load copies every control word and the active-set bit.
From release 1.1 the DAC FIFO's two slip requests cross from dac_clk to pclk,
and their acknowledges back, in the same four-phase style (see DAC FIFO). The
pclk side has three states: down (the dsp side is in reset), reload (a load
after the dsp side came up, or after an APB reset) and ready. DSP_READY is 1
only in ready.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - Macro
     - Count
     - Contents
   * - u_blk
     - fakeregfile_64x64
     - 2
     - four half-block slots, two samples a word
   * - u_fft
     - fakeregfile_32x46
     - 2
     - the H/2-deep commutator, one lane each
   * - u_eq
     - fakeram7_64x28
     - 4
     - sets A and B, low and high bins
   * - u_ifft
     - fakeregfile_32x46
     - 2
     - the H/2-deep commutator, one lane each
   * - u_rbuf
     - fakeregfile_64x64
     - 1
     - two banks, two points a word

No address is read and written in the same cycle, and a delay line reads one
cycle ahead of its write. Every macro output is registered before any logic,
and address and control come straight from flops. Each macro sits behind a
wrapper, and the project has its own behavioural model of each (the kit ships
none that matches the pins). The macros have typical-corner Liberty only, so
their timing is an estimate and is derated by 10%.

Scan
----

There are 16 chains: 14 on dsp_clk, 1 on dac_clk and 1 on pclk. No chain
crosses a domain, and the dsp_clk chains are within 5% of each other in length.
Flops are swapped for scan flops after the floorplan and stitched by location
after global placement. Controller and synchronizer flops stay out of the
chains. ``scan_en`` is buffered as a tree.

Size
----

The first synthesis counted the cells of each unit at both sizes, against the
plan's estimates (run 01 in the run records).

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
   * - the rest
     - 4,000
     - 3,996
     - 4,000
   * - total
     - 52,000
     - 92,177
     - 75,834

64 points comes nearest the first estimate and meets the latency limit with
room, so the design is built at 64. Both sizes are well over the estimate,
because every product is a Booth-coded carry-save array whose sum and carry
words are registered before the final add, which 888.9 ps at SS needs, and
every register is kept for the equivalence checks. The estimate assumed
compact multipliers without those registers.

The plan is therefore corrected to the 64-point design, unit by unit, from
the synthesized netlist and the cells that the layout adds (run 06).

.. list-table::
   :header-rows: 1

   * - Unit
     - First estimate
     - Plan at 64 points
     - Cause
   * - u_fft
     - 18,000
     - 20,500
     - rotators in stages 3 to 6, each a registered carry-save array, and
       the commutator delays of 1 to 8 in flops
   * - u_ifft
     - 18,000
     - 26,000
     - rotators in stages 1 to 4 on 23 or 24 bits, saturation in every
       stage, and the delays of 8 down to 1 in 23-bit flops
   * - u_eq
     - 6,000
     - 10,500
     - two complex tap products a cycle, eight real carry-save arrays
   * - u_clip and u_rchk
     - 6,000
     - 15,000
     - magnitude and limit on both lanes, the recheck filter's eight real
       products, the squares for the power and the multiplier update
   * - the rest
     - 4,000
     - 4,000
     - block builder, rate buffer, DAC FIFO, registers and clock control
   * - added in layout
     - none
     - 5,000
     - clock trees, the scan_en tree, hold buffers and timing repair
   * - total
     - 52,000
     - 81,000
     - registered carry-save products in every unit, and the cells that the
       layout adds

The ceiling in the specification's limits stays at 104,000 placed cells.

Floorplan
---------

The die is a 1.6:1 rectangle, and the core inside it is at 54% utilization
(cells, taps and macros over the core). Samples enter on the west edge, the DAC port and dac_clk sit on the east
edge (north half), and APB and scan on the north edge. dsp_clk and scan_clk sit
side by side at the middle of the north edge, with the dsp_clk controller right
below them, because in shift mode every dsp_clk sink is clocked from the
scan_clk pin and the insertion cap holds in all three modes.

Data flows west to east: u_blk at the west edge, then u_fft, u_eq in the
middle, u_ifft, u_rbuf, u_clip and u_rchk, and u_dfifo at the east edge by the
DAC pins. u_regs sits under the north edge. Macros are flush with the core edge
with their pins facing the logic that uses them. Routing and supply use M1 to
M7, with power pins on M7.

The floorplan script computes an outline from the synthesized cell area with
scan flops, taps and the 1,462 um2 of macros, and then takes the frozen core
(see `RTL freeze`_) in its place.

Insertion and skew
------------------

At SS, in every mode, the clock must reach every sink (macro clock pins
included) within 350 ps of its port, with at most 80 ps of skew. The budget is
80 ps for the mux and root gate, 100 ps for the trunk, 140 ps for the unit
trees and 30 ps of margin. Clock-path cells are SLVT (counted in the 35% SLVT
cap), and the trunk runs on M6 and M7 with a non-default rule of double
spacing. Double width is not legal there, because M6 and M7 take widths of
0.032, 0.16 and 0.288 um and up, so the trunk rule uses 0.16 um.

The macro clock pins hang on the register tree, each from a buffer of its own
placed beside the pins, so that they are clocked with the registers that feed
and read them. The mux drives the seven dsp_clk root gates directly. The mode
checks split each clock's insertion at SS by root gate
(``6_MODE_stages.rpt``). In run 06 the dsp_clk gate outputs come 82.8 to
88.3 ps after the port, a little over the 80 ps share, and in shift mode they
come 113.3 to 118.7 ps after scan_clk, whose input buffer and mux leg are
longer. The trunk and unit trees take 148.3 to 189.9 ps against their 240 ps,
so every clock stays within the 350 ps cap. The dac_clk gate output comes at
49.9 ps.

RTL freeze
----------

The RTL is frozen at commit 6969c02, the last commit that changed ``rtl/``.
From there on a change to the design goes in as an ECO: a script on the routed
database, with any RTL or test change as a patch in ``eco/`` that make applies
to a copy, under a sign-off configuration of its own with a ``[frozen]``
table. Coverage (90% of lines and branches) runs in CI from the freeze on.

The outline is frozen from the first full pass (run 03). Its routed layout held
14,413 um2 of cells, taps and macros, of which 1,462 um2 are the 11 macros, so
54% utilization needs about 26,670 um2 of core. Run 05 confirmed the area: its
routed layout held 14,445 um2 (80,483 cells), 54.2% of the frozen core.

The die is what chip integration places, so the 1.6:1 of the outline applies
to the die and not to the core. Until run 05 the core was 1.6:1 (206.658 x
129.060 um), which made the die 210.978 x 133.380 um, or 1.582:1, because the
core sits 2.16 um inside each die edge to leave the pin rows free. From run 06
the core is 207.792 x 128.250 um (3,848 sites by 475 rows) and the die
212.112 x 132.570 um, which is 1.600:1 and 28,119.7 um2. The core area is
0.08% smaller than before, so utilization stays at 54%, and the core's own
aspect comes to 1.620. The floorplan takes the core as given
(``CORE_FROZEN``), and the macros, pins and clock controllers are placed by
their queries against it. The layout checks hold the die to 1.6:1 within 0.5%
and the core within 1.5%, and the sign-off holds the die area to the goal of
28,150 um2 in the specification's limits.

Hold repair
-----------

Hold is repaired at FF with a 10 ps margin in the functional mode after the
clock tree, and in shift mode in a session of its own with the shift
constraints. Nearly every scan link (a flop's QN straight into the next SI)
lies within 25 ps of its hold limit, because the SI pin's hold time (9.3 ps at
FF) and the 8 ps hold uncertainty take most of the clock-to-output delay. A
wider shift margin therefore buffers every link: 25 ps took 8,200 buffers and
56.2% utilization in run 04, against 335 buffers at 10 ps in run 05.

The routed wires then move the scan_clk skew enough to push a few links below
zero (-5.9 ps at FF in runs 04a and 05). A hold stage on the routed layout
mends them. It extracts the wires, reads each mode's constraints in turn
(shift, func, capture), pads every end below a 3 ps margin, routes the touched
nets again and puts the fillers back. In run 05 it found 12 ends in shift mode
and left shift hold at +9.8 ps with 135 buffers, and found nothing to do in
func and capture.

Fill
----

Every row is filled with filler cells. The technology LEF asks for 15% to 90%
of M5 in each 20 um window, and the routed layout holds only 8 to 20%, mostly
from the supply straps, so M5 gets metal fill after routing. The fill shapes
keep the kit's M5 widths (odd multiples of 24 nm), stay 0.48 um from every
wire and 0.072 um from each other, and raise the thinnest window to 16%
(``make check-density``). The kit states no density rule for the other
layers, and its KLayout deck checks none, so they get no fill.

Verification
------------

The top-level testbench drives the ports from cases that the reference model
writes (``tests/gen_cases.py``) and compares every DAC word with the model,
bit for bit. Each run is one ``+test`` name.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - sustained traffic through every tap set, latency and throughput figures
   * - ``dr1`` to ``dr4``
     - the design review cases DR-1 to DR-4 (muted tap writes, swap against
       tap write, mute and resets against the control words, DAC FIFO resets)
   * - ``resets``
     - every reset alone and in pairs, at random start states
   * - ``framing``
     - bursts that are not a multiple of 64, swaps with the stream stopped,
       tap writes after a dsp_clk reset, bypass changes in traffic
   * - ``scan``
     - test_mode and scan_en on the ports, and the capture pulses, on the RTL
       and on every netlist
   * - ``fifo_equal`` (release 1.1)
     - the slip status at equal rates at six dac_clk offsets, with bursts,
       gaps and back-to-back frames, and after a dac reset, a dsp reset and
       a mute alone at four read-pointer phases: neither bit is set
   * - ``fifo_slip`` (release 1.1)
     - dac_clk 0.1% slow (FIFO_OVERFLOW within 10 pclk cycles of the first
       skipped word, then FIFO_UNDERFLOW after the wrap) and 0.1% fast
       (FIFO_UNDERFLOW at the first dip, also for a dip in the last words of
       a burst)
   * - ``fifo_status`` (release 1.1)
     - apb_presetn alone, a clearing write at every pclk cycle around the
       set, events during the handshake, writes of 0 and of other bits
   * - ``fifo_single`` (release 1.1, run at the end of ``fifo_slip``)
     - a burst at 0.1% slow that ends with the word that overwrites the first
       lost one, so exactly one word is lost: FIFO_OVERFLOW within 10 pclk
       cycles at two pclk phases, and clear for good once cleared. Then one
       frame at 20% slow, with the bit cleared 1, 2 and 3 pclk cycles after it
       is set while later overwrites still cross: it must be set again
   * - ``apb_rules`` (release 1.1)
     - idle cycles with undefined addresses, each read-write register written
       alone and all read back, 92 undefined addresses and one-bit neighbours
       of the defined ones (PSLVERR, read 0, nothing changed), a tap write and
       a swap hit by dsp_rst_n in their setup phase (PSLVERR), the last
       control write before a stream, and a CTRL write on each pclk edge 2 to
       12 after a dsp reset and after an APB reset (read back, DSP_READY, mute
       followed, tap writes served, one frame checked against the model)

Every run also checks that ``apb_prdata`` and ``apb_pslverr`` are 0 in each
pclk cycle with ``apb_pready`` low, once apb_presetn has acted (paused in
test mode).

The sign-off runs the testbench on the RTL, and on the synthesized and routed
netlists from three random start states and from all ones. The project's own
benches add the clock controllers (on the RTL and on the synthesized and
routed netlists), the scan shift through all 16 chains and a four-state reset
check on the routed netlist, and the muted power against the workload. Each
of them is planted with a fault in the sign-off configuration and seen to
fail on it.

In run 06 the testbench reaches 98.8% of the RTL's lines and 98.7% of its
branches. Of the 30 mutants drawn over all modules, 29 are caught and one is
proved equivalent by the sign-off. Of the 20 drawn in control logic, 16 are
caught. The five survivors were traced through the RTL. A scratch bench,
which is not kept in the repository, then ran each mutated netlist with random
traffic, 120 random mutes, resets, control and tap writes and swaps, and 160
MU_SHIFT writes swept across the block phase, at two seeds. It saw the same
DAC words and STATUS reads as from the design every time. The survivors are
equivalent at the ports for the reasons below, so no test can kill them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Module
     - Change
     - Outcome
   * - 19
     - txeq_regfile_32x46 (u_ifft commutator 1, bottom delay)
     - write clock inverted
     - equivalent. Enable, address and data come from flops on the same gated
       clock, so the falling edge writes exactly what the next rising edge
       would. Reads go to the write address plus 3, so no read sees the half
       cycle that the write moved.
   * - 90
     - txeq_rbuf
     - ``read_done`` stuck at 1
     - equivalent. The macro holds its read data until the next read, so the
       output register takes the same words. It differs only after a read cut
       off by a datapath reset, while ``out_valid`` is low, and only valid
       points move on.
   * - 91
     - txeq_regs_apb
     - load condition of the held MU_SHIFT stuck at 1
     - equivalent. The dsp side takes the held words within 3 dsp_clk cycles
       of the request, and MU_SHIFT cannot change before the next pclk edge,
       because no write is taken while a request waits.
   * - 102
     - txeq_regs_dsp
     - idle-state match stuck at 1 for ``mu_shift``
     - equivalent. The mutant also reloads ``mu_shift`` in the tap, swap and
       acknowledge states, but the held words do not change while a request
       is pending, so it reloads the value that it already holds.
   * - 103
     - txeq_blk
     - reset value of the macro read enable inverted
     - equivalent. The block memories are read during a datapath reset, and
       ``out_valid`` stays low until the first block after the restart has
       read its half afresh, so no output uses those reads.

Release 1.1 changes two modules, so their mutants were drawn apart from the
rest. ``signoff/txeq_eco_mutants.toml`` includes the ECO configuration and
keeps every unit that the patch leaves alone out of the draw, so that each draw
of 50 falls in ``txeq_dfifo``, ``txeq_regs_apb`` and the top's wiring. Under
the default seed and seeds 1 to 4 (run 10), the benches of run 08 missed the
bars in three of the five draws. Most survivors were single overwrites and
overflow events during the handshake, which the long overwrite runs of
``fifo_slip`` hide, and register rules that no run checked. The runs
``fifo_single`` and ``apb_rules`` and the check of ``apb_prdata`` and
``apb_pslverr`` outside transfers were then written against this
specification, and every draw passes.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, before and after
     - Control logic, before and after
   * - default
     - 96.7%, 100%
     - 70%, 90%
   * - seed 1
     - 90.0%, 96.7%
     - 90%, 95%
   * - seed 2
     - 76.7%, 86.7%
     - 70%, 85%
   * - seed 3
     - 83.3%, 90.0%
     - 90%, 95%
   * - seed 4
     - 80.0%, 96.7%
     - 90%, 90%

These survivors are left, with the reason why no test of this specification
can tell them from the design:

.. list-table::
   :header-rows: 1

   * - Mutants (draw and number)
     - Change
     - Reason
   * - default 91, seed 1 102, seed 2 4, 15 and 99, seed 3 17, 22 and 106
     - load condition of a held control word stuck at 1 or inverted, or a
       held bit's feedback stuck or inverted
     - as for 91 of release 1.0. The dsp side takes the held words within 3
       dsp_clk cycles (2.7 ns) of the request and not again before the next
       request reloads them. A held bit that changes does so at the next pclk
       edge, 10 ns later, and a register written during a reload is marked
       for another reload. The held tap data is the write data of the
       transfer's own setup edge, which APB keeps stable.
   * - default 101, seed 3 10
     - the handshake is taken for idle without the returned acknowledge
     - only a reload that follows a reload can start within the two pclk
       edges in which the old acknowledge is still high. The dsp side is idle
       again 3.6 ns after the request falls and takes the new words 2.7 ns
       after it rises, so it holds them before the early end.
   * - seed 4 100
     - the handshake is taken as done at the request
     - transfers end one pclk cycle early, but the dsp side completes each
       command before another can reach it (a tap write in 6 ns, a swap in
       31 ns against 40 ns). The early ``apb_pready`` of a swap cannot be seen
       at the ports, because the specification gives the swap's effect only at
       the next block.
   * - seed 2 103
     - a bus request starts without DSP_READY
     - the bus waits only when DSP_READY was 1, and the edge on which the
       dsp side is seen down ends the wait before a request can go out.
   * - seed 1 22
     - dsp_clk inverted at the clock controller
     - every dsp_clk register moves by half a cycle, which a simulation
       without delays cannot show when the testbench drives and samples on
       rising edges. A bench that drives ``s_axis_tdata`` valid only near the
       rising edge could catch it. Timing sign-off of a netlist would.
   * - seed 2 16
     - the pclk synchronizer of the slip requests on the falling edge
     - the bit is set up to one pclk cycle earlier, still after the slip and
       within 10 pclk cycles, and the handshake still loses no event.
   * - seed 2 20 and 107
     - the FIFO clear does not wait for the read side's report
     - the clear and the pointer cross on the same dac_clk through two-flop
       synchronizers, so the read side sees them in order in a simulation,
       which does not model synchronizers that resolve differently.
   * - seed 4 0
     - a dac reset keeps a pending underflow event
     - the interface specification lets such a reset drop the event or keep
       it, and a kept event stands for a real slip.
   * - seed 4 106
     - ``wr_clear`` released as soon as its cause ends
     - equivalent for every reset and mute that the specification allows.
       The write side waits for ``wptr_zeroed`` only if its cause ends before
       the read side's report has come back, at most about 9 cycles (8 ns at
       equal rates) after the cause begins. Every reset lasts at least
       100 ns (see Resets), and a mute lasts at least the two APB transfers
       that set and clear it, so the pointer is always zeroed first. A probe with dac_rst_n pulses of
       100 ps, outside that minimum, failed on the design and on the mutant
       alike (see Release 1.1), so it was not kept as a test.

These benches leave the following untested:

- MU_SHIFT, PEAK_LIMIT, LAMBDA_MAX and the FIR coefficients are never written
  during traffic. The case generator builds both allowed outputs of a control
  change only with LAMBDA_MAX at 0.
- dsp_clk always runs at 888.9 ps and pclk at 10 ns. dac_clk runs at the
  same period at six offsets, and 0.1% and 20% off it only in the slip runs.
- The netlist benches run without delays.
- scan_en changes outside the tester rule of the interface specification are
  reported but not judged (a cut or extra pulse is expected there).
- The slip runs do not show that a dac_clk reset drops a pending slip event,
  that an underflow counts once per dip, or an event that arrives while the
  acknowledge returns. Their 10 pclk bound is taken from the skip or dip at
  the DAC port, which trails the overwrite by about 3 ns.
- The same-cycle clearing test assumes that an APB read and write act at the
  same phase of a transfer, which holds in this RTL.
- The testbench takes every fall of apb_presetn as a restart of the
  datapath. That holds only when no unmuting CTRL write reaches the dsp side
  before the reload, which the runs avoid by muting first.
- The equivalence of the RTL and the synthesized netlist rests on 20,000
  random cycles for 51 of 42,374 compare points in the FFT rotators, where the
  proof did not finish (run 06).

Sign-off
--------

The design is one flat level, so there is no timing across a hierarchy to
check. Sign-off covers the three modes at the SS, TT and FF corners.

Release 1.0
-----------

Release 1.0 is commit 9345522, whose RTL, constraints, flow and views are
those of commit 480e7ba. ``make signoff`` from a clean checkout of commit
480e7ba (run 06) gave SIGNOFF PASS with nothing pending, and every project
check passed. The release run on commit 9345522 (run 07, ``signoff run``
with ``--release``) judged the same layout against the release bars and gave
SIGNOFF PASS. The integration notes describe the views and what the top
level must supply.

The following is known and left open in 1.0:

- The SRAM macros have typical Liberty only, derated by 10% at SS and FF, and
  their power is the figure stated for each macro, so timing through them, the
  power and the IR drop are estimates.
- The design rule deck runs on a sample of the die's windows (62 of 308 in
  run 06), not on the whole die.
- ASAP7 has no LVS deck. The GDS is traced from metal and vias to the cell
  pins, and no device is extracted.
- The three SPEF corners are one extraction, because the kit has one set of
  extraction rules.
- The netlist simulations run without delays.
- The block places 80,625 cells against a first estimate of 52,000. The plan
  is corrected to 81,000 at 64 points (see Size).

Release 1.1
-----------

Release 1.1 adds the DAC FIFO slip status (see DAC FIFO) as a functional ECO
on the routed release 1.0 layout. The 1.0 RTL, constraints, scripts and
tests are unchanged, and ``make`` still rebuilds the 1.0 database from them.
``eco/release_1_1.patch`` changes the RTL and the testbench of a copy in
``build/eco/src``, which is synthesized with the same script. ``make eco``
then copies the fan-in cones of the 36 new registers and of
``apb_prdata[5:4]`` into the routed 1.0 database, reuses 24 gates that already
stand there on the same nets, buffers each released net that feeds two or
more new gates, and sweeps the 8 gates of the old read cones. The 28 new
functional flops are scan flops stitched behind a register of their own
clock, and the 8 new synchronizer flops stay out of the chains. Every new cell
goes on a run of fillers near its loads, so no released cell moves, and the
changed nets are routed incrementally. Each mode met the 3 ps hold margin on
the extracted wires, so the repair step added nothing, and the stock finish
filled M5 and merged the GDS. The stage takes about 4 minutes on 8 threads.

The sign-off configuration ``signoff/txeq_eco.toml`` includes the same locked
limits and a frozen table against the 1.0 routed layout, which keeps its
ports, pins, pin order, outline, placement and clock tree, with the new
registers and the swept cells listed. Fillers are not compared by that check,
so the 357 fillers under the new cells are counted in the run record only.
Its goal is at most 300 added cells.

Release 1.1 is commit 0dd55be. Run 08 first signed off the ECO layout in
the working tree, and run 09 repeated it with ``make signoff`` from a clean
checkout of commit 7d96e2a. Run 10 drew mutants in the changed modules and
led to the runs ``fifo_single`` and ``apb_rules``. Run 11 is ``make signoff``
in a fresh clone of commit 0dd55be: SIGNOFF PASS for the ECO layout with an
empty pending list and the frozen table passing, every project check passed,
and the figures of run 08 repeated exactly. Run 12 is the release run
(``signoff run signoff/txeq_eco.toml --release``) on that build, which also
passed. In the same clone ``make signoff-1.0`` ran end to end and passed, so
release 1.0 is still rebuilt and signed off from its own sources. CI passed
14 of 14 steps on a clean checkout of commit 412aa4e, whose sources differ
from those of 0dd55be only in the header lines of the committed views.

The following is known and left open in 1.1, besides what release 1.0 lists:

- The design rule deck ran on five more draws of 62 windows on the 1.1
  layout, 192 of the 308 windows in all, with no violation. 116 windows are
  still unchecked.
- The slip status is tested on the RTL and, through the sign-off's
  gate-level runs, on the synthesized and routed netlists without delays.
  The crossing of the lap compare (scheme other) is taken on its reason.
- Mutants drawn in the changed modules under five seeds pass the bars, and
  18 survivors are left with their reasons in the verification section.
- A probe gave dac_rst_n pulses of 100 ps, a thousandth of the minimum
  length, 150 ps before a dsp_clk edge, in the ``fifo_equal`` run. The read
  side then leaves its clear for one dac_clk cycle, between the end of its
  own reset and the arrival of the write side's clear, and sends a stale word
  with ``dac_valid`` high (seen with dac_clk in phase with dsp_clk). A reset
  pulse that spans a dac_clk rising edge leaves no such gap. The
  specification's minimum of 100 ns stands, and the probe was not kept as a
  test.

Release 2.0
-----------

Release 2.0 is a compact derivative with the function of release 1.1 on a
smaller die, for the four copies that the modem places. Every unit, all 11
macros, the three modes, the 16 scan chains, the STATUS bits and the register
map stay. The ports, clocks, modes, figures and the locked limits are those of
1.1, and for settings held still the DAC stream is that of 1.1 word for word.
The release 1.1 model stays the reference.

Design changes
~~~~~~~~~~~~~~

The sources are the patched 1.1 copy with seven modules rewritten as whole
files in ``r2/rtl``, which ``r2/design.json`` names in place of the copy's
files. Each rewritten module keeps the ports and the pipeline depth of its
1.1 module. The changes are exact for every legal input and setting for
these reasons.

- Registers that are constant, equal or complementary by construction are
  taken out: Booth digit bits that do not vary over a stage's twiddles or
  over a narrow operand, carry-save bits that the compressor tree leaves
  constant, sum bits that cannot carry into a used bit, the lowest bit of a
  butterfly difference (equal to that of the sum), the top tap address bit
  at 64 points, and duplicated write data and mask flops of the rate buffer.
  Each removed bit has the same value in every state that a reset reaches.
- The FFT rotators of stages 4 to 6, the IFFT rotators of stages 1 to 3 and
  the equalizer's tap products form a complex product with three real
  multiplies. For data a + jb and twiddle or tap c + jd, the real part is
  c(a + b) - b(c + d) and the imaginary part c(a + b) + a(d - c). The
  specification rounds once, after the sum of the products, and the sums are
  formed modulo a width that holds the full result, so the rounded bits are
  those of 1.1. The pre-added data a + b is one bit wider than the data (26
  bits in the IFFT's first rotator, 25 in the equalizer), and the twiddle
  sums stay within 23,170, so they fit the 16-bit digit set. The equalizer
  forms its tap sums after the tap read, so the tap macros stay 64 x 28.
- The FFT's stage 3 and the IFFT's matching stage (stage 4 at 64 points) have
  the twiddles 16384, 11585 - j11585, -j16384 and -11585 - j11585 (or their
  conjugates). They select a, b, a + b, b - a or their negatives and scale by
  the constant 11585 or by 2^14, in place of a Booth array.
- ``txeq_mul_cs`` forms each Booth row at the operand width plus two bits with
  an inverted sign bit, and one correction row holds the constant and the
  negate bits, as the FFT's rows already did. Its sum and carry words differ
  from 1.1's, but their sum modulo 2^W is the product, and no unit reads
  either word alone.
- u_clip and u_rchk form each sum of squares from one column-stacked array of
  partial products, u_clip compares the power with the squared threshold one
  stage earlier and delays only the result, and u_clip forms the DAC word as
  ((v + 2^15) >> 16 + 2) >> 2, which equals (v + 2^15 + 2^17) >> 18.
- u_eq and u_rchk register only the bits of each rounded sum that reach the
  result, since (v + 2^11) >> 12 equals ((v >> 11) + 1) >> 1.

The pipeline delay is unchanged: 177 cycles from a sample to the DAC port at
64 points, one sample a cycle, as the testbench's workload run measures. A
control write or tap swap therefore takes effect on the same block as in 1.1.

Size of release 2.0
~~~~~~~~~~~~~~~~~~~

Synthesis of the 2.0 design gives 62,433 cells and 8,908.9 um2 of standard
cells, 20.8% under 1.1's 11,243.2 um2 (run 13). By unit, u_fft has 16,787
cells, u_ifft 21,711, u_eq 8,672, u_rchk 6,406, u_clip 4,965, u_blk 672, u_rbuf
613 and the rest 2,607.

Floorplan of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

The outline is derived from 2.0's synthesized area as for 1.0: 9,052.2 um2 of
cells, 846.4 um2 more for the scan flops, 74 um2 of taps and 1,461.9 um2 of
macros come to 11,435 um2, a core of 185.382 x 114.210 um at 54% in a die of
1.6:1. That outline's first full pass routed at 55.8%, after the clock trees,
1,639 hold buffers and timing repair had added 3.3%, so the frozen core is
sized for 54% of the routed area: 188.298 x 116.100 um, 2.16 um inside each
edge of a die of 192.618 x 120.420 um (23,195 um2, 17.5% under 1.0's
28,119.7 um2). The routed layout holds 53.75%.

The macros are placed again for the smaller die, flush with the core edges
and in the order of the data flow: u_blk's two memories on the west edge, the
FFT delay memories on the south edge beside their commutator, the tap memories
of set A on the south edge and of set B on the north edge beside the dsp_clk
controller, the IFFT delay memories on the south edge, and u_rbuf on the south
edge between u_ifft and u_clip. Rows shorter than 14 um beside a macro get no
well tap, so each gap along the south edge is at least 18 um. On the smaller
die the gap after the FFT memories pushes tap set A 3 um east of set B. The
pins keep their edges, at positions that follow the new die (the
integration notes list them). The clock plan is that of 1.0, with its
budgets, and the shorter trunk is margin: insertion at SS is 264.6 ps for
dsp_clk and 290.6 ps for scan_clk in shift, 10 to 18 ps below 1.1.

What limits the die
~~~~~~~~~~~~~~~~~~~

The aim of about 19,500 um2 would need about 16% less routed area again.
After the rewrites, the FFT and IFFT hold 38,000 of the 62,000 cells, and
most of their area is the commutator delay lines in flops (1 to 8 words deep
in each transform), the registered carry-save words of each product, and the
saturation of every IFFT stage, all of which the function or the 888.9 ps
clock needs. The register trial finds 67 more registers that synthesis could
join, worth 116 um2 (run 13). The layout adds 3.3% after the scan swap, most
of it hold buffers on scan links (run 14).

Verification against 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's equivalence and rtl checks compare the 2.0 layout with the 2.0
netlist and RTL, so the claim that 2.0 computes what 1.1 does rests on these
runs.

.. list-table::
   :header-rows: 1

   * - Run
     - What it compares
     - Result
   * - unit equivalence (``tools/unit_equiv.sh``)
     - each rewritten unit's netlist with its 1.1 unit, mode settled
     - u_clip proved in 472 s; no answer for the other units, whose unreset
       registers differ from some power-up or whose product arrays have no
       register relation the checker finds
   * - ``tests/unit/lockstep/run.sh``
     - the 1.1 and 2.0 units side by side, every output bit on every cycle,
       at 64 and 128 points: 200,000 cycles for each transform and 1,000,000
       for the equalizer, clip, recheck and rate buffer, with full-scale and
       random data, taps and coefficients at their limits, gaps, stray frame
       starts and resets
     - no difference
   * - ``tests/unit/fft/run.sh``, ``tests/unit/dp/run.sh`` with
       ``UNIT_RTL=r2/rtl UNIT_EXTREME=1``
     - the 2.0 units against the model's vectors and its full-scale vectors
       (every point at the limits, taps at their limits, each FIR coefficient
       at both extremes, CLIP_BASE 32767, saturation of each saturating stage)
     - 32 and 63 steps pass
   * - ``make extreme-sim`` on 1.1 and 2.0, and the extra bench of the 2.0
       sign-off
     - four top-level cases from the model in the locked testbench
       (``tests/cases/extremes.rst``), among them the largest FIR set with
       CLIP_BASE 32767, which saturates the recheck accumulator 778 times
     - every case passes on 1.1 and on 2.0, so no 1.1 fault was found
   * - planted faults ``recheck_wraps`` and ``eighth_turn_scale``
     - a 2.0 recheck that wraps, and the FFT's eighth-turn scale at 11586
     - the first fails two extreme cases (182 and 123 blocks differ) and the
       datapath lockstep runs, the second fails the transform lockstep runs

The inner stages of the IFFT cannot saturate from the ports, so only the
unit benches reach their saturation.

Mutants drawn in the rewritten modules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/txeq_r2_mutants.toml`` keeps the modules that 2.0 takes unchanged
out of the draw, so that each draw falls in the seven rewritten modules and
the top. Before the extreme cases ran as an extra bench, a draw under seed 1
left the recheck's positive saturation (``value > 20'sd32767`` stuck at 0) as
a survivor. With the extra bench, five draws (seeds 1 to 5) passed the bars,
as did the default draw over the whole design with the main bench alone,
which is what binds at a release:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
   * - default, whole design (``signoff/txeq_r2.toml``)
     - 93.3% (28 of 30)
     - 80% (16 of 20)
   * - seed 1
     - 96.7% (29 of 30)
     - 80% (16 of 20)
   * - seed 2
     - 96.7% (29 of 30)
     - 90% (18 of 20)
   * - seed 3
     - 90.0% (27 of 30)
     - 75% (15 of 20)
   * - seed 4
     - 90.0% (27 of 30)
     - 90% (18 of 20)
   * - seed 5
     - 93.3% (28 of 30)
     - 90% (18 of 20)

The survivors fall into two groups. Those of the first group are equivalent
at the ports for the reasons given. Those of the second were not shown
equivalent and no test of the project kills them in the sign-off's draw, so
they stand as misses of the benches.

.. list-table::
   :header-rows: 1

   * - Mutants (seed and number)
     - Change
     - Outcome
   * - default: 19, 90, 91, 102 and 103
     - the IFFT delay memory's write clock, u_rbuf's ``read_done``, the load
       condition of a held control word, the idle-state reload of
       ``mu_shift`` and the block builder's read enable
     - equivalent, for the reasons given above for the same changes in the
       draws of releases 1.0 and 1.1
   * - 4: 8
     - ``apb_paddr[1]`` stuck at 0 at u_regs
     - equivalent. Registers are word aligned, and the byte offset is an
       unread input.
   * - 1: 95, 3: 99
     - u_rbuf ``read_done`` stuck at 1, or its reset value inverted
     - equivalent, as mutant 90 of release 1.0. The macro holds its read data
       until the next read.
   * - 2: 97, 4: 101
     - reset value of u_eq's ``set_q`` inverted
     - equivalent. ``set_q`` is read only between frame starts, and the first
       beat after a reset is a frame start, which loads it.
   * - 4: 96
     - ``in_valid`` stuck at 1 in u_eq's ``boundary``
     - equivalent in the design. The FFT raises ``out_first`` only with
       ``out_valid``.
   * - 1: 90
     - u_eq's pipeline valid and first flags not cleared by the reset
     - equivalent for resets of the specified length. The flags shift in
       ``in_valid``, which is low while the datapath is in reset, and are
       clear after seven cycles, far inside the 100 ns minimum.
   * - 5: 94
     - IFFT delay memory enable stuck at 1
     - equivalent, as mutant 103 of release 1.0. The memory is read and
       written during a reset, and ``out_valid`` stays low until the first
       block after the restart has passed the delay afresh.
   * - 2: 100, 3: 108
     - the recheck filter's history not cleared by the reset
     - miss. After a restart the first three filter outputs use the samples
       of the last stream. The locked reset runs do not end a stream with
       values that move a threshold through the recheck.
   * - 1: 102, 3: 95, 100 and 106, 5: 101
     - the recheck's lambda queue: the push during a block start with two
       entries, and the reset value of an entry
     - miss. The branch runs only when a push meets a block start, and an
       entry's reset value moves the first two thresholds by one LSB, which
       no run puts on a sample's magnitude.
   * - 1: 2, 3: 29, 4: 22 and 28, 5: 5 and 23
     - one partial-product or compressor bit of a recheck product, or a
       row of its carry words
     - miss. Each moves the recheck FIR output by a power of two in some
       cycles, which changes a threshold only when it moves a peak decision.
       The datapath lockstep runs compare the recheck accumulators with 1.1
       on every cycle, but the sign-off's draw does not run them.
   * - 3: 12 and 24, 2: 20, default: 27
     - a carry bit of an IFFT or FFT rotator's words below the rounding, or
       one partial-product bit of u_clip's or u_rchk's square
     - miss. Each moves a sum by a few LSBs below the rounded bits, which
       changes the result only near a rounding boundary or at rare operands.

Sign-off of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/txeq_r2.toml`` includes the locked limits and holds two goals on
the die area: the bar of 23,900 um2 and the frozen outline's 23,196 um2. Run
15 is ``make signoff`` in a fresh clone of commit c9e064f: SIGNOFF PASS for
release 2.0 with an empty pending list, every project check passed, and the
figures of run 14 repeated exactly. In the same clone ``make signoff-1.1``
and ``make signoff-1.0`` passed, so releases 1.1 and 1.0 still rebuild and
sign off from their own sources. Run 16 is the release run (``signoff run
signoff/txeq_r2.toml --release``) on that build, which also passed, with the
record check and all eleven planted faults. Release 2.0 is commit c9e064f.

The following is known and left open in 2.0, besides what releases 1.0 and
1.1 list:

- The die is 23,195 um2, under the bar, but not near the aim of 19,500 um2
  (see What limits the die).
- Only u_clip is proved equal to its 1.1 unit. u_fft, u_ifft, u_eq, u_rchk
  and u_rbuf rest on the lockstep runs, the unit benches and the extreme
  cases, which are simulations.
- The transforms' trial synthesis ran at 64 points only. At 128 points the
  rewritten units are covered by lint, the unit benches and the lockstep
  runs.
- Of the mutants drawn in the rewritten modules, 17 are misses of the
  benches (the recheck's history and queue, single bits of the recheck
  products and of the squares, and carries below the rounding), listed in
  Mutants drawn in the rewritten modules.
- The register trial still finds 67 registers that synthesis could join
  (116 um2), which stay.
- The design rule deck checked at least 230 of the die's 260 windows of
  10 um in 19 draws, with no violation. At most 30 windows are unchecked.
- The hand-off SDC views were not compared with the project's constraints
  as they were for 1.1.

Release 3.0
-----------

Release 3.0 is the 1.25 GHz speed grade of release 2.0: dsp_clk and dac_clk
run at 800 ps in func, shift and capture, on 2.0's ports, edges, register
map, 11 macros, modes and 16 scan chains. It is also the first base with
spare cells, so that a later fix can be made in metal alone. The
configuration is ``signoff/txeq_g125.toml`` with the locked
``signoff/txeq_g125.limits.toml``, and the flow variant is ``g125``.

What changed
~~~~~~~~~~~~

- Constraints: ``constraints/g125`` holds the three mode files of 2.0 with
  one setting, ``fast_period`` = 800 ps, from which every fast-clock period
  and every bound of one fast period is derived; the scan and APB budgets
  come from ``scan_budget`` = 5,000 ps, so scan_en into the controllers is
  bounded at 5,800 ps (max_delay_ns 5.8). The port budgets keep their
  nanoseconds: samples 355 ps, DAC 400 ps on dac_clk, APB and scan 5 ns.
- RTL: none. ``g125/design.json`` names 2.0's files, and every run of the
  main bench takes ``+period_ns=0.8``. The first measurement (lever 1 below)
  found no failing functional endpoint at placement, so no stage was added:
  the latency stays 177 cycles, the threshold-schedule margin stays that of
  2.0, and the lockstep and retiming proofs that a rewritten unit would need
  have nothing to compare. ``g125/rtl`` does not exist.
- Layout: 2.0's frozen outline (192.618 x 120.420 um) with 2.0's pins and
  macro places, 66 spare-cell clusters, the scan chains reordered by clock
  leaf after the tree, and a setup repair in shift mode after the functional
  one.
- Benches: the controller, netlist controller, idle, reset and scan-shift
  benches have 800 ps copies beside them (``tb/*_800.sv``), which
  ``VARIANT=g125`` selects; the 888.9 ps benches still run for the earlier
  releases.

Where the time goes
~~~~~~~~~~~~~~~~~~~

Each lever was judged at placement at 800 ps, with scan flops, clock gates,
OCV and uncertainty in, by ``make place-slack`` (each mode's paths within
150 ps, ideal clocks as placement sees them, counted by unit and path class
with ``scripts/slack_by_unit.py``). The figures are those of run 17.

.. list-table::
   :header-rows: 1

   * - Lever
     - Kept
     - Failing endpoints at placement
     - Worst slack at placement (ps)
   * - 1. 2.0's netlist at 800 ps, as it is (synthesis: 64,545 cells,
       worst -117.6 ps by ideal clocks and fan-out wires, before repair)
     - measure
     - func 0; shift and capture 3 each, all on the reset bound from
       apb_presetn to u_regs.u_regs_apb.prdata
     - func +6.2 (u_rchk squares); shift and capture -20.1 (reset bound)
   * - 2. RTL cuts
     - not tried
     - no functional endpoint fails, so a cut has nothing to gain; each
       stage in u_clip or u_rchk would take a cycle off the threshold margin
     - n/a
   * - 3. Vt
     - the flow's repair alone
     - as lever 1; SLVT at 15.4% of cells at placement, 15.6% routed
     - as lever 1
   * - 4. Tap sets beside u_eq
     - not tried
     - no path through a tap memory came within 150 ps at placement, so the
       move has no timing gain to show
     - n/a
   * - 5. Spare cells, and the chain reorder after the tree
     - kept
     - func 0; shift and capture 3 each, the reset bound
     - func +4.2 (u_rchk squares); shift and capture -29.3 (reset bound)
   * - 6. Test-mode resets: setup repair in shift mode after the tree,
       bound kept at one fast period
     - kept
     - none in the routed sign-off (run 18)
     - shift and capture +220.2 in the sign-off (run 18)

At placement, with spares (run 17), the endpoints within 150 ps of a
functional setup failure are in u_rchk (384, worst +4.2 ps), u_ifft (707,
+17.0 ps), u_fft (665, +18.6 ps), u_clip (286, +24.6 ps), u_eq (495,
+29.3 ps) and u_rbuf (11, +115.3 ps), all register to register; no macro
read or write and no port comes within 148 ps. Routed, the worst functional
setup path is IFFT stage 4's eighth turn (pick_im to turn_im).

Lever 4 moves no macro and lever 2 changes no unit, so their cost (a new
floorplan; deeper units, a longer latency and a smaller threshold margin)
buys nothing that the routed slack needs. They stay available for a later
grade.

Threshold-schedule margin
~~~~~~~~~~~~~~~~~~~~~~~~~

The margin is 2H less the cycles from the threshold take of block b at
u_clip's input to the push of lambda_b, so that lambda_b is in the queue
before block b+2 takes its threshold. The clip and recheck pair bench
(``tests/unit/clip_pair``) measures it over back-to-back blocks and a moving
multiplier: 49 cycles from take to push at 64 points (H = 32) leave 15
cycles, and 81 cycles at 128 points (H = 64) leave 47. 3.0 runs 2.0's u_clip
and u_rchk, so both releases have these margins, and the bench finds no
difference in data or threshold between them. A stage added in u_clip after
the take, or in u_rchk, would take a cycle off; a stage in front of u_clip
would change nothing.

Floorplan, spares and the chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

3.0 keeps 2.0's die, core, macro places and pins: ``make views`` checks the
LEF abstract against 2.0's committed one, and every one of its 174 pins is
kept in the same shapes. Routed, 3.0 holds 54.97% of the core (2.0: 53.75%),
inside the aim of 54% within 1.5 points, so 2.0's outline is frozen for 3.0
and its 23,196 um2 is the second die goal of ``signoff/txeq_g125.toml``.

Spare cells: 66 clusters on a grid of 11 columns and 6 rows over the core,
moved off the macros and their 3 um keep-outs (``flow/spares.tcl``). Each
cluster has two INVx2, a BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1,
AO22x1 and a DFFHQNx1, with its own TIELOx1 on every input: 726 cells and
81.8 um2, 1.1% of the cells, counted in the area and the utilization. The
library has no MUX2, so AO22 stands in for it. The gates and the tie are
dont_touch. The flops are clocked by the root gate that clocks most of the
16 nearest flops, so they sit on the tree like their neighbours, and stay
off the chains. ``scripts/spare_list.py`` writes the committed list with
each cell's place (``views/txeq_spares.csv``) and checks that every input
is tied, every output open, every flop clocked and off the chains, and that
each spare of the list is still there.

The chains are stitched by location after global placement, as in 2.0, so
the placed design carries them for CI's checks. After the tree is built,
``flow/scan_reorder.tcl`` reorders the flops inside each chain by clock
leaf, keeping each chain's members, domain and length, and writes the chain
report again, which the final scan shift reads. Hold buffers by cause
(``scripts/hold_causes.py`` on the routed layouts):

.. list-table::
   :header-rows: 1

   * - Cause
     - 2.0 (run 15)
     - 3.0 (run 17)
   * - scan link
     - 783 (714 between leaves)
     - 174 (91 between leaves, 57 from a port, 26 on one leaf)
   * - functional data
     - 456
     - 494
   * - macro input
     - 328
     - 255
   * - port
     - 86
     - 94
   * - total
     - 1,653
     - 1,017

Without the reorder the same 800 ps layout took 1,719 hold buffers, 873 of
them on scan links.

Test-mode resets
~~~~~~~~~~~~~~~~

In shift and capture the reset ports drive the flops directly under a bound
of one fast period. At 800 ps the bound from apb_presetn to three of
u_regs.u_regs_apb's read-data flops failed at placement by 20 to 29 ps: the
reset reaches them through a fan-out of 28 and the APB read multiplexer.
The functional repair never sees these paths, so the clock-tree step repairs
setup in shift mode as well (``flow/eco_shift.tcl``, margin 20 ps). That
repair may only size cells up and add buffers: a free repair swapped the Vt
of 21,047 cells and broke functional timing. The bound stays one fast
period, so the tester timing of 2.0 stands and the integration notes change
only in the figure.

Benches at 800 ps
~~~~~~~~~~~~~~~~~

3.0's design file passes ``+period_ns=0.8`` to every run of the main bench,
the extreme cases and the workload run that gives power included; the
sign-off's power check states that the workload ran dsp_clk and dac_clk at
0.8 ns. The controller, netlist controller, idle, reset and scan-shift
benches fix 888.9 ps in their parameters and still run for 1.x and 2.0.
Their copies at 800 ps (``tb/clkctl_tb_800.sv``,
``tb/clkctl_net_tb_800.sv``, ``tb/idle_tb_800.sv``, ``tb/reset_x_tb_800.sv``,
``tb/scan_shift_tb_800.sv``) change only the half-periods and, in the
controller benches, the phase step of the ``scan_en`` change (a sixteenth of
the period; the netlist copy adds 1 fs, since at exactly 50 ps some scan_clk
rises land on port clock rises and the pulse check takes the port clock
pulse that the mux passes). ``VARIANT=g125`` selects them for the capture
pulses on the RTL and the netlists, the idle ratio, the four-state reset and
the scan shift.

Sign-off of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/txeq_g125.toml`` includes the locked limits, whose die goal is the
bar of 25,500 um2, and adds the frozen outline's 23,196 um2 as a second goal.
``signoff/pending`` holds rows of ``txeq_g125`` only and is empty. Run 18 is
``make signoff`` in a fresh clone of commit 5a08d83: SIGNOFF PASS for release
3.0 with every project check passed (``make g125-check``), and the figures of
run 17's last layout repeated exactly. The release run (``signoff run
signoff/txeq_g125.toml --release``) on that build passed with the record check
and all thirteen planted faults. The table of 2.0 against 3.0 is in the record
of run 18.

``make signoff-2.0``, ``make signoff-1.1`` and ``make signoff-1.0`` passed in a
fresh clone of commit 1b0f4ff, and each failed, as it should, on SIGNOFF OPEN
with a planted pending row and goal of its configuration (run 18).

The following is known and left open in 3.0, besides what releases 1.0, 1.1
and 2.0 list:

- The functional setup slack is +15.3 ps at SS, on IFFT stage 4's eighth
  turn, with u_rchk's squares, the rotators and u_clip a few ps behind at
  placement. A later grade would start with the RTL cuts of lever 2.
- 3.0 runs 2.0's RTL unchanged, so no unit of 3.0 has a lockstep run or a
  proof of its own; its function rests on 2.0's verification and on the
  locked bench at 800 ps. The mutants check drew its mutants over all
  modules, as for 2.0's configuration, since no module was rewritten, and
  the same six mutants survive as in 2.0's sign-off (listed in the record
  of run 18); no better test was written for them.
- The spare cells are placed (PLACED, not FIXED) and RVT only; no
  metal-only change has been tried on them.
- The design rule deck checked at least 213 of the die's 260 windows in 11
  draws, with no violation; at most 47 windows are unchecked (run 18).
- The hand-off SDC views were not compared with the project's constraints
  as they were for 1.1.

Release 3.1
-----------

Release 3.1 is release 3.0 with one read-only register, RELEASE, that lets
firmware tell the release and the speed grade from the part. It is made as a
metal-only change on 3.0's routed layout, on 3.0's spare cells. The
configuration is ``signoff/txeq_g125_eco.toml``, the design file
``g125_eco/design.json``.

What changed
~~~~~~~~~~~~

- RTL: ``eco/release_3_1.patch`` changes ``txeq_regs_apb.sv`` alone, in a copy
  of 3.0's sources at ``build/g125_eco/src``. Synthesis of that copy at
  800 ps (``build/g125_eco/syn/txeq.v``) is the reference of the ECO netlist.
- Layout: 3.0's cells stay in the same places, fill included, with the same
  ports, pins, outline, clocks, modes, scan chains, latency and datapath
  function. Only the metal and via layers M1 to M5 and V1 to V4 may change.
  M6, M7 and their vias, which carry the supply straps and the clock trunks,
  stay as 3.0 has them.
- Views: the spare list of 3.1 (``views/txeq_spares.csv``) says which spares
  are used and for what, and 3.0's list moves to
  ``views/release-3.0/txeq_spares.csv``.

Function
~~~~~~~~

RELEASE is at APB byte address 0x140 (word 80) and reads the constant
0x04E2_0301: RATE_MHZ = 1250 in bits 31:16, the dsp_clk rate in MHz at which
the block is signed off, MAJOR = 3 in bits 15:8 and MINOR = 1 in bits 7:0.
Its reset value is the same constant, since nothing is stored. A read
completes with no wait state and ``apb_pslverr`` low in every state of the
dsp and dac sides, their resets and DSP_READY = 0 included, and during
apb_presetn RELEASE behaves as every register does. A write completes the
same way and changes nothing. Byte offsets are ignored as for every register,
so 0x141 to 0x143 address RELEASE. Every other address behaves as in 3.0,
and 0x100, 0x13C and 0x144 are still undefined. The interface specification
gives the rule by which firmware tells 3.1 from the earlier releases.

ECO on the spare cells
~~~~~~~~~~~~~~~~~~~~~~

The new logic is written as gates on 3.0's netlist
(``eco/release_3_1_gates.txt``). The read-data flops of bits 0, 8, 9, 17, 21,
22, 23 and 26 and the PSLVERR flop take the new terms.
``make g125-eco-layout`` maps the gates onto the
free spares nearest their loads and connects them in a copy of 3.0's routed
database. It then times the changed endpoints and the reset bound in every
mode beside 3.0 with estimated wires, and goes on only when they pass. The
changed nets are routed with every other wire held, their wiring is spliced
into the edited database, and 3.0's fill is kept except the M5 fill shapes
within 0.48 um of a new wire. The change uses 22 of the 726 spares, in 6 of
the 66 clusters: 20 gates and two BUFx2 that carry the read strobe to the far
clusters, since a single x1 gate over all of them broke the slew limit.

The terms join each flop where its netlist allows. Bits 17, 21, 22, 23 and
26 take an AO22 on both data pins of the AND3 whose third pin is the reset,
so their reset path is 3.0's. Bits 0 and 8 and PSLVERR take an OAI21 or
NOR2 in place of the inverter ahead of D, so the reset path keeps its depth.
Bit 9 gains an AO22 behind its OAI21, one stage on the reset path. The
apb_presetn bound of shift and capture falls from +214.4 to +175.3 ps under
estimated wires (prdata[9]).

The frozen table of the configuration holds 3.0's routed layout: its ports,
pins, pin order, outline, cells and clock tree, and every wire and via on M6
and M7.

Verification of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RELEASE bench (``tests/unit/release/run.sh``, ``tb/release_tb.sv``)
reads and writes RELEASE at every byte offset with no traffic, with either
fast side in reset and on each pclk edge through the reload, around tap
writes and swaps muted and in traffic, and during and after apb_presetn. It
also checks that the addresses around RELEASE stay refused and that writes to
RELEASE leave the register map and both tap sets as they were.
``make g125-eco-check`` runs it on the RTL of ``g125_eco/design.json`` and on
the routed netlist (``run.sh`` with the path of ``6_final.v``). With
``RELEASE_EXPECT=3.0`` the RELEASE tests must fail and the others pass, which
is how the bench is seen to fail on 3.0. The main bench runs on 3.1 as on 3.0,
at 800 ps.

Known and left open
~~~~~~~~~~~~~~~~~~~

- A part that refuses 0x140 may be a 2.0 or a 3.0 part, since the two share
  one register map. The firmware needs another source, such as the board's
  part number, before it runs a 3.0 part at 1.25 GHz.
- The RELEASE bench runs on the routed netlist without delays, as the other
  netlist benches do, so the timing of the changed flops rests on the timing
  checks of the layout.
- A respin needs eight new masks (V1, M2, V2, M3, V3, M4, V4 and M5). M1's
  shapes are cut differently at changed pins but draw the same metal, and
  V5, M6, V6 and M7 are unchanged.
- Of the five mutants that survive the draw in txeq_regs_apb, two are killed
  by new benches at the interface clocks, one is equivalent there, and the
  early acknowledge of a back-to-back reload only moves the cycle in which
  DSP_READY rises. The last two fail benches with dsp_clk outside the
  interface rules.
- The spares left free were not timed for any other use, and no second
  metal-only change has been tried.
- In run 20's clone, ``make signoff-3.0``, ``make signoff-2.0`` and ``make
  signoff-1.1`` passed; ``make signoff-1.0`` was not run there for want of
  time.

Run 19 gives the mapping, the timing before routing and the masks, and run
20 the clean sign-off of 3.1 and of the earlier releases.

Release 3.2
-----------

Release 3.2 is 3.1's function rebuilt from RTL at 800 ps with the power at
full load cut, on 3.0's outline and pins, so that it drops into 3.1's place.
Earlier figures were the average of a workload run that spends 36% of its
time configuring. With the pipeline full, in the window from 5,500 to
13,500 ns of that run, 3.1 draws 140.2 mW at TT, and four chains at that
figure run hot in the outdoor unit. The configuration is
``signoff/txeq_g125_lp.toml``, the design file ``g125_lp/design.json`` and
the flow variant ``g125_lp``.

What changed
~~~~~~~~~~~~

- RTL: the three macro wrappers and ``txeq_regs_apb.sv`` are rewritten as
  whole files in ``g125_lp/rtl``. Each macro clock pin, rclk and wclk apart,
  has an integrated clock gate opened by the read, write or select enable
  flop that drives the macro. RELEASE reads 0x04E2_0302 (MINOR 2).
- RTL: the DAC FIFO is 3.2's own copy (``g125_lp/rtl/txeq_dfifo.sv``). Its
  write side notes whether four words, the prime level, have been written
  since the last restart, and a burst that ends before that starts a flush,
  so that a short tail after a restart is discarded and never pushed out
  ahead of the next burst.
- Synthesis (``make g125-lp-synth``) turns every bank of at least 8 bits that
  loads under an enable into a bank behind a clock gate, in place of its
  recirculating multiplexer: 51 gates over 712 registers. A gate's enable
  is every term that loads the bank, its synchronous reset (dp_rst, the dsp
  reset or the APB reset) included, so a mute and apb_presetn still clear
  it. The flops are RVT, and repair moves those on tight paths.
- Layout: every new gate's SE pin joins the scan_en tree, so shift clocks
  every flop and macro and capture runs the functional enables at speed. Each
  macro gate stands beside its pin at four-strength and hangs on the leaf net
  of its unit's tree that brings the pin closest to its registers' mean
  arrival, in the place of a leaf buffer. The bank gates sit at the leaves,
  balanced against the plain leaves by the tree builder. Spare flops take
  the clock ahead of any bank gate.
- Limits: ``signoff/txeq_g125_lp.limits.toml`` is 3.1's with power and IR
  judged in the window and a goal of at most 128.0 mW.

Every port gives what 3.1 gives, cycle for cycle, from every reset, with the
same latency of 177 cycles, whatever the settings, reloads, swaps, mutes and
resets, with two exceptions. RELEASE's minor number differs, and after a
dac_rst_n pulse that leaves fewer than four words of a burst to the
restarted FIFO, 3.1 sends those words late, just ahead of the next burst,
where 3.2 sends nothing.

Verification of release 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The locked benches, among them the 800 ps controller, controller-netlist,
  idle, reset and scan-shift benches, run on 3.2 unchanged.
- ``tests/unit/lockstep_chip/run.sh`` runs 3.2's RTL beside 3.1's and
  compares every output port after every edge: the locked and extreme cases,
  random APB traffic with reloads and swaps during streaming at six seeds, a
  mute right after clipped blocks, apb_presetn alone, each reset alone and
  overlapping mid-stream at two dac_clk phases, and scan_en moved in
  functional mode. Only a read of RELEASE may differ, by its minor number.
  A 24th run pulses dac_rst_n 10 cycles before a burst's last word is due,
  and passes only if 3.1 sends the kept tail late and 3.2 sends nothing in
  its place. 24 runs pass, and two planted faults fail all of them.
- ``g125_lp/tb/txeq_dac_tail_tb.sv`` releases dac_rst_n in each of the last
  14 cycles of a one-frame burst, and checks that every word of that burst
  leaves at its due cycle with the value of a pass without the reset or not
  at all, and that the next burst starts with its own first word.
  ``tests/unit/dac_tail/run.sh`` runs it at 64 points at four dac_clk phases
  and at 128 points at two, and the sign-off at 64 points at two. With
  3.1's FIFO planted every run fails.
- ``tests/unit/lp_units/run.sh`` runs each wrapper beside 3.1's over every
  address, mask and enable pattern, with read data checked unchanged across
  cycles whose gate stays shut, and proves each wrapper equal to 3.1's at
  its ports with the macro model inside. It proves ``txeq_regs_apb`` equal
  to 3.1's with the minor number set alike, and each unit synthesized with
  3.2's bank gates equal to its RTL, resets included.
- The RELEASE bench runs at 0x04E2_0302 on the RTL and the routed netlist.
- ``tests/unit/lockstep_chip/netlist.sh`` runs the routed 3.2 netlist beside
  3.1's in the same bench on the workload and four more cases, without
  delays.
- Mutants drawn in the changed modules and the units that hold them
  (``signoff/txeq_g125_lp_mutants.toml``) caught 29 of 30 and 16 of 20 in
  control logic, before and after the FIFO was mended; each survivor has a
  test in ``tests/unit/mutants_32``.

Known and left open
~~~~~~~~~~~~~~~~~~~

- The power aim of 122 mW is not met. The circular delay lines of the FFT and
  IFFT were not built, since the layout stands 0.24 points below the
  utilization limit and the lines would need about 200 um2.
- The proof of the whole netlist against the RTL through the bank gates is
  undecided; each unit with the same gating is proved.
- Two survivors of the draw differ only in power (a macro read gate held
  open during a datapath reset, a bank gate held open in reset), which no
  port shows. The first is measured by a bench that counts macro clock
  edges.
- The design rule deck has checked only the windows of the draws listed in
  run 23, not every window of the 3.2 layout.
- The netlist benches run without delays, as for the earlier releases.
- The clock tree's power was not reported level by level, and leaf fanout
  and buffer sizes were left to the tree builder.

Release 3.1's open items
~~~~~~~~~~~~~~~~~~~~~~~~

- The 54th rerouted net of 3.1 is not a signal net. The frozen check counts
  the DEF's fill as one net, and the ECO removed 204 of the 11,554 M5 fill
  shapes beside its new wires; exactly the 53 nets of the ECO's list differ
  between 3.0's and 3.1's routed DEFs (``scripts/rerouted_nets.py``).
- The five mutants of 2.0 and 3.0 that were shown equivalent by argument and
  random lockstep were put to the equivalence checker, design against
  mutant (``tests/unit/mutant_proofs``). None is proved. Two (the held
  MU_SHIFT word and its reload on the dsp side) are disproved by traces in
  which pclk and dsp_clk tick together or the dsp reset lasts one cycle,
  which the interface rules exclude and the checker cannot express. Two (the
  rbuf read-done flag and u_blk's read enable in reset) ended undecided, and
  the IFFT write-clock mutant was not run. The written arguments and the
  lockstep runs stand for these five.
- Full-load power and IR drop of 3.0, 3.1 and 3.2 are in the integration
  notes, with the top's share of the IR budget.
- ``make signoff-1.0`` passed in run 22's clone.

Runs 21 and 22 give the measurements, and run 23 those of the layout with
the mended FIFO.
