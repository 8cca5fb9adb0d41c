txeq interface
==============

This is what you see at the ports and registers of txeq. The arithmetic behind
the samples is in the txeq specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - dsp_clk
     - in
     - 1
     -
     - datapath clock, 888.9 ps (releases 1.0 to 2.0) or 800 ps (3.0 to 3.2), from the system PLL
   * - dac_clk
     - in
     - 1
     -
     - DAC PHY clock, at the period of dsp_clk, any phase to it
   * - pclk
     - in
     - 1
     -
     - APB clock, 10 ns
   * - scan_clk
     - in
     - 1
     -
     - tester clock, 10 ns, test modes only, ignored in functional mode
   * - dsp_rst_n
     - in
     - 1
     - async
     - dsp_clk domain reset, active low
   * - dac_rst_n
     - in
     - 1
     - async
     - dac_clk domain reset, active low
   * - apb_presetn
     - in
     - 1
     - async
     - pclk domain reset, active low
   * - s_axis_tdata
     - in
     - 24
     - dsp_clk
     - sample, I in bits 11:0 and Q in bits 23:12, two's complement
   * - s_axis_tvalid
     - in
     - 1
     - dsp_clk
     - sample valid, no backpressure
   * - dac_i, dac_q
     - out
     - 12
     - dac_clk
     - DAC words, registered, zero while dac_valid is low
   * - dac_valid
     - out
     - 1
     - dac_clk
     - DAC word valid, registered
   * - apb_paddr
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - pclk
     - APB3 control
   * - apb_pwdata
     - in
     - 32
     - pclk
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - read data, valid with apb_pready, 0 while apb_pready is low
   * - apb_pready
     - out
     - 1
     - pclk
     - transfer end
   * - apb_pslverr
     - out
     - 1
     - pclk
     - transfer error, valid with apb_pready, 0 while apb_pready is low
   * - test_mode
     - in
     - 1
     - static
     - 1 in shift and capture
   * - scan_en
     - in
     - 1
     - scan_clk
     - 1 in shift
   * - scan_in
     - in
     - 16
     - scan_clk
     - chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - chain outputs, 0 in RTL (chains are stitched in layout)

Sample input
------------

A sample is taken in every dsp_clk cycle with ``s_axis_tvalid`` high. There is
no ``tready``, and txeq never stalls the modulator. Samples offered while the
chain is muted, or while the dsp_clk domain is in reset, are dropped. The
datapath starts during the CTRL write that clears MUTE. A sample offered during
that write may or may not be taken, and every sample offered after it ends is
taken.

Frames of 32 cycles (half the FFT size) start at the first sample taken after the datapath starts
(reset end or unmute) and follow back to back. Inside a frame that has begun, a
cycle with ``s_axis_tvalid`` low counts as a zero sample, so the tail of a burst
leaves on time. A frame in which no sample was taken is skipped.

DAC output
----------

``dac_valid`` rises once the DAC FIFO holds four words, and then stays high
without a gap for as long as processed frames follow each other. Each sample
leaves the DAC port a fixed number of dsp_clk cycles after it was taken (the
latency, at most 360). Between bursts, after mute, and while either fast domain
is in reset, ``dac_valid`` is low and ``dac_i`` and ``dac_q`` are zero. Every
word with ``dac_valid`` high is the next output sample of the stream, and none
is repeated or reordered, including around a reset of either side.
``dac_valid`` is low by the end of the CTRL write that sets MUTE, and from the
first dac_clk rising edge after dsp_rst_n or dac_rst_n falls.

A dac_rst_n pulse in traffic loses the words due at the DAC port while it is
low and up to 8 dsp_clk cycles after it rises. By the dac_clk phase and the
way its synchronizers resolve, the words due 9 and 10 cycles after the rise
can be lost as well. The FIFO then primes afresh on the words that follow,
and they leave at the latency. If fewer than four words of the burst are left
to it, it does not prime, and it discards them when the burst ends, so the
next burst starts with its own first word. No restart of the FIFO, whatever
its cause, leaves a word for a later burst. Releases 1.0 to 3.1 keep such a
tail and send it, with ``dac_valid`` high, in the cycles just before the next
burst's first word.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x000
     - CTRL
     - rw
     - 0 MUTE, 1 EQ_BYPASS
     - 0x3
     - mute the chain, bypass the equalizer (H = 1)
   * - 0x004
     - SWAP
     - w
     - 0 REQUEST
     - 0
     - writing 1 swaps the active and shadow tap sets, reads 0
   * - 0x008
     - STATUS
     - r, w1c
     - 0 ACTIVE_SET, 1 DSP_READY, 2 DSP_RESET_SEEN, 3 MUTED,
       4 FIFO_OVERFLOW, 5 FIFO_UNDERFLOW
     - 0x0
     - active set (0 = A), dsp side loaded and ready, a dsp_clk reset has
       happened (write 1 to clear), dsp side muted, the DAC FIFO has
       overwritten an unread word (write 1 to clear), the DAC FIFO has run dry
       inside a stream (write 1 to clear)
   * - 0x010
     - CLIP_BASE
     - rw
     - 14:0
     - 8191
     - clip threshold with lambda = 0, in rate-buffer units (4 per DAC LSB)
   * - 0x014
     - LAMBDA_MAX
     - rw
     - 14:0
     - 0
     - upper clamp of the Lagrange multiplier
   * - 0x018
     - PEAK_LIMIT
     - rw
     - 15:0
     - 65535
     - target peak of the recheck output, in units of 2^16 squared rate-buffer LSBs
   * - 0x01C
     - MU_SHIFT
     - rw
     - 3:0
     - 4
     - step size of the multiplier update, as a right shift
   * - 0x020 to 0x02C
     - FIR_COEF0 to FIR_COEF3
     - rw
     - 11:0
     - 1024, 0, 0, 0
     - recheck FIR coefficients, signed, 1024 = 1.0
   * - 0x140
     - RELEASE
     - r
     - 31:16 RATE_MHZ, 15:8 MAJOR, 7:0 MINOR
     - 0x04E2_0302
     - dsp_clk rate in MHz at which the block is signed off (1250), major
       (3) and minor (2) release number; new in release 3.1, which reads
       0x04E2_0301
   * - 0x400 to 0x4FC
     - TAP[k]
     - w
     - 13:0 real, 29:16 imaginary
     -
     - tap of bin k = (address - 0x400) / 4, k from 0 to 63, written to the
       shadow set, reads 0

DSP_RESET_SEEN, FIFO_OVERFLOW and FIFO_UNDERFLOW are sticky. Writing 1 to a
bit clears it, writing 0 leaves it, and an event that sets a bit in the same
pclk cycle as a clearing write leaves it set. FIFO_OVERFLOW and FIFO_UNDERFLOW
are new in release 1.1 and read 0 in release 1.0.

DSP_RESET_SEEN is set when the dsp side is seen to go down while apb_presetn
is high. A dsp reset that begins at least one pclk cycle before apb_presetn
rises does not set it, so it reads 0 after a power-up reset. One that begins
more than two pclk cycles after the rise sets it, and one in between may or
may not. A clear written while dsp_rst_n is still low holds.

DSP_READY falls within 3 pclk cycles of a dsp_rst_n fall, and MUTED follows
the dsp side within 3 pclk cycles. DSP_READY rises within 9 pclk cycles of the
end of the last reset, and a control write before it rises adds one more
reload.

Unused bits read 0 and are ignored on write. Any other address ends with
``apb_pslverr`` high, reads 0 and changes nothing. This includes the tap
addresses 0x500 to 0x5FC in every release, and 0x140 in releases 1.0 to 3.0,
which have no RELEASE register. In releases 3.1 and 3.2 the addresses 0x100,
0x13C and 0x144 near RELEASE are still undefined. The RTL built at 128 points takes
TAP[k] up to 0x5FC.

Release register
----------------

RELEASE is not a stored register but a constant on the read path. A read
ends with no wait state and ``apb_pslverr`` low whatever state the dsp and
dac sides are in, during their resets and with DSP_READY at 0 as well. A
write ends the same way and changes nothing. As for every register, the byte
offset is ignored (0x141 to 0x143 address RELEASE), and during apb_presetn
RELEASE behaves as every other register does.

To tell the releases apart, read 0x140. Release 3.2 returns 0x04E2_0302 and
release 3.1 returns 0x04E2_0301, both with ``apb_pslverr`` low. The two
behave alike at every port but RELEASE, except for the short DAC tail after a
dac_rst_n pulse that only 3.1 keeps, and they differ in power at full load.
Releases 1.0, 1.1, 2.0 and 3.0 end the read with ``apb_pslverr`` high and
data 0. Releases 2.0 (1.125 GHz) and 3.0 (1.25 GHz)
share one register map, so no register tells these two speed grades apart,
and you must not program a 3.0 rate into a 2.0 part. A part that refuses
0x140 is therefore not proven by this register to run at 1.25 GHz. Before
you run such a part at the 3.0 rate, another source, such as the board's
part number, must show that it is a 3.0 part.

Transfer timing
---------------

.. list-table::
   :header-rows: 1

   * - Access
     - DSP_READY = 1
     - DSP_READY = 0
   * - read, any register
     - no wait state
     - no wait state
   * - write STATUS, RELEASE, SWAP with REQUEST = 0
     - no wait state
     - no wait state
   * - write CTRL, CLIP_BASE to FIR_COEF3
     - ``apb_pready`` stays low until the dsp side holds the new words (at
       most 8 wait states)
     - no wait state, only the pclk copy changes and the reload carries it
   * - write TAP[k]
     - ``apb_pready`` stays low until the shadow set has been written (at most
       8 wait states, muted or not)
     - ends with ``apb_pslverr`` and no wait state, nothing written
   * - write SWAP with REQUEST = 1
     - ``apb_pready`` stays low until the swap has taken effect (at most 8
       wait states at 64 points and 11 at 128 during traffic, about 5 pclk
       cycles when idle or muted)
     - ends with ``apb_pslverr`` and no wait state, no swap

When requests meet on one resource, the outcome is as follows.

- Tap write against swap. They cannot overlap, because each holds the bus until
  it is done. A tap write issued right after a swap goes to the new shadow set.
- Swap while muted, before the first block, or with the stream stopped. It takes
  effect at once.
- Swap during traffic. It takes effect at the first point of the next block, and
  every block uses exactly one set.
- Bypass change during traffic. It applies from the next block on, so every
  block is wholly bypassed or wholly equalized.
- Tap write or swap in flight when dsp_rst_n falls. It ends by the fourth pclk
  rising edge after the fall. If the dsp side had already completed it, it ends
  without ``apb_pslverr`` and has taken effect. Otherwise it ends with
  ``apb_pslverr`` and may or may not have taken effect, so you must reload the
  taps after a dsp_clk reset.
- Control write in flight when dsp_rst_n falls. It ends without
  ``apb_pslverr`` by the fourth pclk edge after the fall, and the reload
  carries the new value.
- Tap write or swap while the dsp_clk domain is in reset, or after its reset
  until DSP_READY rises. It ends with ``apb_pslverr`` and no wait state, and
  has no effect.
- Access during apb_presetn. No transfer is accepted and ``apb_pready`` is low.
  The reset is released inside the block through a two-flop synchronizer, two
  to three pclk edges after apb_presetn rises, and an access that starts
  earlier waits with ``apb_pready`` low until then (at most 4 pclk cycles in
  all). Later accesses are served normally, except that tap writes and swaps
  are refused until the reload has set DSP_READY.
- Control words after a dsp_clk reset or an APB reset. After a dsp_clk reset
  the dsp side stays muted until it is loaded from the registers. After an APB
  reset alone it runs on its own copies until the reload brings the registers'
  values, and a load already on its way when apb_presetn falls can arrive
  first. A CTRL write that clears MUTE before DSP_READY rises reaches the dsp
  side with a reload, and a running datapath then either runs on (frame grid,
  lambda and recheck history kept) or stops and restarts from the first-block
  state.

DAC FIFO status
---------------

The DAC FIFO carries the words from dsp_clk to dac_clk, and it relies on the
two clocks sharing a reference. When they do not, STATUS shows the slip.

- FIFO_OVERFLOW is set when a word is written over one that the DAC side has
  not read, which happens when dac_clk is slower than dsp_clk. The overwritten
  words are lost.
- FIFO_UNDERFLOW is set when ``dac_valid`` falls between two words that were
  written in consecutive dsp_clk cycles, which happens when dac_clk is faster.
  The DAC then sees zeros with ``dac_valid`` low inside a stream, until the
  FIFO has primed again.

Each bit is set within 10 pclk cycles of the slip, by its first occurrence
already. Neither is ever set with equal clock rates, whatever their phase, at
the end of a burst or a gap in the stream, while the FIFO primes, by mute and
unmute, or by a reset of any one clock domain (dsp_rst_n, dac_rst_n or
apb_presetn alone). A reset of the FIFO side that saw the slip can drop an
event that has not reached STATUS yet.

In a sustained overflow the write side runs 16 words ahead of the read side
about 9,000 dsp_clk cycles (7.2 us at 800 ps) after the first overwrite (at
0.1%), which the read side cannot tell from an empty FIFO, so ``dac_valid``
falls and FIFO_UNDERFLOW follows FIFO_OVERFLOW. Only FIFO_OVERFLOW therefore
tells the direction of the slip: with FIFO_OVERFLOW set, dac_clk is slow, and
with FIFO_UNDERFLOW alone it is fast. Either bit means that the clock relation
breaks the rule of a shared reference, so you must correct the clocks and
then clear both bits.

Programming sequence
--------------------

Out of reset the chain is muted and bypassed with set A active. To start it:

1. Wait for STATUS.DSP_READY.
2. Write the 64 taps (they go to set B, the shadow set).
3. Write SWAP with 1, so set B becomes active.
4. Write the clip and recheck settings.
5. Clear EQ_BYPASS and MUTE, in one CTRL write.

To change the taps later, write the new set to the shadow set and swap. After a
dsp_clk reset (DSP_RESET_SEEN set), load both sets again, because a reset of the
dsp side does not clear the macros but a write in flight may have been lost.

Test ports
----------

In shift and capture mode ``test_mode`` is 1. ``scan_en`` may change only while
scan_clk is low and at least 20 ns before the next scan_clk rising edge, so
that each clock controller can close its gates, switch its mux and open them
again. The shift constraints time ``scan_en`` like the other scan inputs, from
0 to 5 ns after a scan_clk rising edge against the next rising edge. Every
change that this rule allows comes later after one edge and earlier before the
next, so the constraints bound it. A capture gives every dsp_clk and dac_clk
flop exactly two pulses at the functional rate, and pclk flops one scan_clk
pulse.

In functional mode ``scan_en`` must be held at 0 as well as ``test_mode``. The
scan flops that the layout adds select their scan input whenever ``scan_en`` is
1, whatever ``test_mode`` is, so a high ``scan_en`` in functional mode shifts
the chains on the functional clocks.
