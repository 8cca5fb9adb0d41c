txeq integration notes
======================

txeq is a flat hard block of 212.112 x 132.570 um with 11 SRAM macros inside.
You place four copies in the modem, one per transmit chain. Each copy takes
samples on dsp_clk from the west edge, drives the DAC PHY on dac_clk from the
east edge, and is programmed over APB from the north edge. This page gives
what the top level must provide and what it receives. It describes release
1.1, the functional ECO that adds the DAC FIFO slip status to release 1.0.
Clock, power and timing figures come from run 08 (the sign-off of the ECO
layout), unless a row names another run.

Hand-off views
--------------

``make views`` builds every view from the ECO layout that ``make eco``
leaves, under ``build/views``. The LEF and the Liberty models are also
committed in ``views/``, and the sign-off compares them with a fresh build.
The LEF keeps every pin of release 1.0 in the same shape and place, so a top
built on release 1.0 takes release 1.1 without change. The release 1.0 views
stay in ``views/release-1.0``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - GDS
     - ``txeq.gds``
     - merged with the kit cells, the macros' layouts and the M5 fill
   * - LEF
     - ``txeq.lef``
     - abstract with the pins as placed, obstructions on M1 to M7 and
       supply pins on M7, checked against the final DEF for outline and pin
       order
   * - Liberty
     - ``txeq_MODE_CORNER.lib``
     - func at SS, TT and FF, shift and capture at SS and FF, each written
       in a session with only its corner loaded
   * - netlist
     - ``txeq.v``, ``txeq_pg.v``
     - routed Verilog with scan, and the same with supply pins and the
       physical cells for LVS
   * - SPEF
     - ``txeq_ss.spef``, ``txeq_tt.spef``, ``txeq_ff.spef``
     - one per extraction corner; ASAP7 has one set of extraction rules, so
       the three are the same extraction
   * - SDC
     - ``sdc/txeq_func.sdc``, ``sdc/txeq_shift.sdc``, ``sdc/txeq_capture.sdc``
     - the constraints the block is signed off with, self-contained

The SDC views give every port delay as a plain number, counted from the
clock arrival at the register nearest the mean arrival, which a comment above
each group names with its early and late values at SS. They source no file,
and each is read back in a fresh OpenROAD session when it is built. The
numbers hold for SS. Against the project's own constraints, input slacks
agree within 0.05 ps, and output slacks read 4 to 34 ps lower, because a
plain number carries no reconvergence credit.

The Liberty models are written from constraints without the input driver, so
that the driver of your own netlist is not counted twice. Their clock pins
carry the insertion delay of the block as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. Keep the following in mind when you use them.

- The clock tree and clock-to-output arcs carry no derate, while the setup
  and hold arcs already include the block's. Apply the block's derates of
  0.95 early and 1.05 late on cell delays to the model's instances, or the
  outputs read about 5% early (about 20 ps at SS).
- At the outputs the model cannot take the clock reconvergence credit that
  the flat block takes, so it is pessimistic there by up to 30 ps at SS.
- The reset ports, and ``scan_in`` outside shift, are bounded by
  ``set_max_delay -ignore_clock_latency``, which a model cannot hold. Their
  arcs contain the clock insertion, so under the same bound they read up to
  251 ps optimistic at SS. Time these ports flat, from the netlist and SPEF.
- Each model holds one mode's case values, so ``scan_out``, ``test_mode`` and
  ``scan_en`` have no arcs in the func models.

The model check times each model in a one-instance wrapper with the block's
port budgets and compares it with the flat block at the same corner
(``views/model_check.txt``). On the sample, APB and DAC ports of the seven
models the two agree within 0.7 ps once the reconvergence credit is added
back.

Figures that depend on the SRAMs are estimates. The macros have typical
Liberty only, derated by 10% at SS and FF, and their power is the figure that
the specification gives for each macro. This covers every path into or out of
a macro, the power figures and the IR drop.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north edge.
The south edge has no pins. The supply pins are 39 straps each of VDD and VSS
on M7 across the full height.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Layer
   * - west, y = 61.1 to 71.5 um
     - ``s_axis_tvalid`` at the bottom, then ``s_axis_tdata[0]`` up to
       ``s_axis_tdata[23]``
     - M4
   * - east, y = 119.3 to 130.6 um
     - from the top: ``dac_clk``, ``dac_valid``, ``dac_i[0]`` to ``dac_i[11]``,
       ``dac_q[0]`` to ``dac_q[11]``, ``dac_rst_n``
     - M4
   * - north, x = 7.4 to 60.0 um
     - from the west: ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``,
       ``scan_out[1]``, ``apb_presetn``, ``pclk``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0:11]``,
       ``apb_pwdata[0:31]`` with the pairs of chains 2 and 15 among them,
       ``apb_prdata[0:31]`` with chain 3 among them, ``apb_pready``,
       ``apb_pslverr``
     - M5
   * - north, x = 68.0 to 207.1 um
     - scan pairs 4, 5 and 6, then ``test_mode``, ``dsp_rst_n``,
       ``scan_clk``, ``dsp_clk`` and ``scan_en`` at x = 104.6 to 107.1 um,
       then scan pairs 7 to 14
     - M5

The LEF gives every pin's exact position.

Orientation
-----------

Copies can be placed R0 or mirrored. A mirrored copy moves its pins with it:
MY puts the samples on the east edge and the DAC port on the west, and MX puts
APB and scan on the south edge. The pins must still land on the top's routing
tracks. Relative to the offset of an R0 copy on the top's grid, an MY copy
needs its x offset shifted by 24 nm modulo 48 nm, which puts its north pins
on M5 tracks, and an MX copy needs its y offset shifted by 30 nm modulo 48 nm,
which puts its west and east pins on M4 tracks. Neither mirror keeps every
layer from M1 to M7 on track at once, which does not matter because the block
is obstructed on M1 to M7 and the top reaches it only at its pins.
Place mirrored copies with ``place_macro`` at the computed offset.

Clocks
------

dsp_clk and dac_clk run at 1.125 GHz in every mode, including the test modes,
because each clock controller runs on its port clock. They are asynchronous to
each other and to pclk. Balance the modulator and the DAC PHY against the
insertion below, which counts from the port to the register and macro clock
pins, mux and root gates included (late arrivals, derates included).

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - func, capture
     - dsp_clk
     - 232.8 to 274.8
     - 42.0
     - 141.3 to 165.6
     - 24.3
   * - func, capture
     - dac_clk
     - 227.7 to 233.6
     - 5.9
     - 138.0 to 140.9
     - 3.0
   * - func
     - pclk
     - 235.6 to 244.9
     - 9.4
     - 141.9 to 147.6
     - 5.7
   * - shift
     - scan_clk
     - 247.8 to 305.4
     - 57.6
     - 152.0 to 183.4
     - 31.4
   * - shift
     - dsp_clk (controller and synchronizers)
     - 257.5 to 257.9
     - 0.4
     - 161.9 to 162.3
     - 0.4
   * - shift
     - dac_clk (controller and synchronizers)
     - 227.7 to 228.2
     - 0.5
     - 139.9 to 140.2
     - 0.3
   * - capture
     - scan_clk (pclk flops)
     - 247.8 to 257.2
     - 9.4
     - 152.0 to 157.7
     - 5.7

These figures come from the mode checks of ``make eco`` (run 08). The ECO's
new flops hang on existing leaf nets, which moved dac_clk's skew at SS from
2.7 to 5.9 ps and pclk's from 7.5 to 9.4 ps. The specification allows 350 ps
of insertion and 80 ps of skew at SS in each fast domain. The Liberty models carry the same insertion at their corners,
with func at TT as well.

The DAC FIFO absorbs any phase between dsp_clk and dac_clk, but not a
difference in frequency. The two PLLs must share a reference, so that the
clocks run at exactly the same rate. The FIFO primes at four of its eight
words. With dac_clk 0.1% slower the testbench sees 8 words lost after about
2,750, and with dac_clk 0.1% faster the FIFO runs dry and primes again, which
drops ``dac_valid`` for a few cycles. From release 1.1 firmware can see this:
STATUS bit 4 FIFO_OVERFLOW is set when a word is overwritten unread (dac_clk
slow), and bit 5 FIFO_UNDERFLOW when ``dac_valid`` falls inside a stream
(dac_clk fast, or a sustained overflow after about 8 us). Both are sticky and
cleared by writing 1. Either bit means that the clocks break the rule of a
shared reference. The interface specification gives the rules.

Port budgets and loads
----------------------

Every budget is measured from the mean clock arrival at the block's
registers, so your side of each port gets what the table leaves. Every input
is timed with a BUFx4_ASAP7_75t_L driver and every output with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - func, capture
     - ``s_axis_tdata``, ``s_axis_tvalid``
     - dsp_clk
     - 0 to 355
     -
   * - func, capture
     - ``dac_i``, ``dac_q``, ``dac_valid``
     - dac_clk
     -
     - 0 to 400
   * - func
     - APB
     - pclk
     - 0 to 5,000
     - 0 to 5,000
   * - capture
     - APB and ``pclk``
     - scan_clk
     - 0 to 5,000
     - 0 to 5,000
   * - shift
     - every data port, ``pclk`` and ``scan_en``
     - scan_clk
     - 0 to 5,000
     - 0 to 5,000
   * - func, capture
     - ``scan_in``, ``scan_out``
     - none
     - at most 888.9 from launch
     - at most 888.9 to capture
   * - every mode
     - ``dsp_rst_n``, ``dac_rst_n``, ``apb_presetn``
     - none
     - at most 888.9 from launch
     -

In functional mode ``scan_out`` is held at 0, because each chain end is gated
with ``test_mode``. In shift mode ``scan_en`` also enters the two clock
controllers through their synchronizers, a path bounded at 5,888.9 ps, which
is its 5 ns budget plus one fast period.

Modes
-----

The SDC of each mode sets these case values, and the top must hold them.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks the top supplies
   * - func
     - 0
     - 0
     - dsp_clk, dac_clk, pclk
   * - shift
     - 1
     - 1
     - dsp_clk, dac_clk and scan_clk; pclk is not used
   * - capture
     - 1
     - 0
     - dsp_clk, dac_clk and scan_clk; pclk is not used

``scan_en`` must be 0 in functional mode. The scan flops take their scan input
whenever ``scan_en`` is 1, whatever ``test_mode`` is.

Tester sequence
---------------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - scan_clk period
     - 10 ns
   * - scan_en change
     - only while scan_clk is low
   * - scan_en change to the next scan_clk rising edge
     - at least 20 ns
   * - test_mode
     - static through shift and capture
   * - dsp_rst_n and dac_rst_n in shift and capture
     - held high

A pattern shifts with ``scan_en`` high, lowers ``scan_en`` while scan_clk is
low, waits at least 20 ns, and gives one scan_clk pulse, which clocks the pclk
flops. Meanwhile each controller closes its root gates, switches its mux to the
functional clock, gives exactly two functional pulses and closes the gates
again, all within about 10 dsp_clk cycles of the ``scan_en`` change. The
pattern then raises ``scan_en``, waits at least 20 ns and shifts out. After
``scan_en`` rises each controller switches back to scan_clk with the gates
closed and opens them.

The shift constraints time ``scan_en`` like the other scan inputs, from 0 to
5 ns after a scan_clk rising edge against the next one. A change that keeps
to the table comes later after one edge and earlier before the next, so the
constraints bound it. A change while scan_clk is high is outside the
sequence: the controller simulation shows that a fall early in a high phase
cuts that scan_clk pulse to 3.2 to 4.0 ns, because a gate takes its closing
enable only once its clock is low, and that on the netlists the mux then
switches with the gates still open.

In test mode the reset ports also reset the clock controllers, which clears
the mux select and the gate enables on the same edge. A reset pulse during
shift or capture can therefore cut a pulse, so the tester must hold dsp_rst_n
and dac_rst_n high from the first shift to the last capture. The controller
simulation shows a shift pulse cut to 1.78 ns and one capture pulse lost when
this is broken.

The controller simulation runs the ``scan_en`` change at 16 phases against
dsp_clk and dac_clk and six offsets after a scan_clk rise, with scan_clk
paused and running, and judges every placement that keeps to the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Pulses per capture
     - Functional pulses during shift
   * - ``tools/clkctl_sim.sh`` (run 08)
     - RTL
     - exactly 2 on every gate, full width
     - none
   * - ``make clkctl-net-sim`` (run 08)
     - synthesized
     - exactly 2 on every gate, full width
     - none
   * - ``make clkctl-net-sim`` (run 08)
     - routed
     - exactly 2 on every gate, full width
     - none

Resets
------

Each reset port is asynchronous and active low, and must be held low for at
least 100 ns, which covers three pclk cycles and two passes through every
synchronizer of both fast clocks. You can reset any domain alone, and the
interface specification gives the effect of each. In shift and capture the
reset ports bypass the synchronizers and drive the flops and the clock
controllers directly, so dsp_rst_n, dac_rst_n and apb_presetn must stay high
throughout.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Power at the workload, TT
     - 97.2 mW
     - sign-off, run 08
   * - Standard-cell power, sustained workload, TT
     - 65.9 mW
     - ``make idle-ratio``, run 08
   * - Standard-cell power, muted with clocks running, TT
     - 1.45 mW, 2.2% of the workload (limit 15%)
     - ``make idle-ratio``, run 08
   * - Static IR drop of the block, each rail
     - 0.98% of 0.7 V (6.9 mV)
     - sign-off, run 08

The sign-off's power covers the whole workload run, its start-up included,
and the idle ratio compares windows with the pipeline full and muted. The IR
drop is the block's own, with each rail fed over the full length of its 39 M7
straps. The specification gives 2.5% for each rail in all, and in a hierarchy
the drops add, so the top's grid must deliver every copy's M7 straps within
1.5% of the supply.
