txeq integration notes
======================

txeq is a flat hard block of 192.618 x 120.420 um with 11 SRAM macros inside.
You place four copies in the modem, one per transmit chain. Each copy takes
samples on dsp_clk from the west edge, drives the DAC PHY on dac_clk from the
east edge, and is programmed over APB from the north edge. This page gives
what the top level must provide and what it receives. It describes release
3.2, which has 3.1's function, ports, pins, outline and register map with
less power at full load (see Release 3.2). Release 3.1 is release 3.0 with a
read-only RELEASE register added in the metal layers alone (see Release
3.1). Release 3.0 is the 1.25 GHz speed grade
of release 2.0: dsp_clk and dac_clk at 800 ps in every mode, with the
function, ports, modes, register map, STATUS bits, die and pin places of 2.0,
and spare cells for a later metal-only change. Release 2.0 is the compact
derivative of release 1.1 on a die of 23,195 um2 in place of 28,119.7 um2.
Clock, power and timing figures were measured on the release 3.0 layout in
run 18 (its sign-off), unless a row names another run; the Release 3.2
section gives 3.2's.

Hand-off views
--------------

``make VARIANT=g125_lp views VIEW_VARIANT=g125_lp`` builds every view from
the release 3.2 layout, under ``build/views``. The LEF, the Liberty models
and the spare list are also committed in ``views/``, and the sign-off
compares them with a fresh build. Releases 3.2 and 3.1 drop into 3.0's place
with the same outline and pins, and their LEFs are checked against 3.0's.
Release 3.1's views are in ``views/release-3.1``. Release 3.0 dropped into 2.0's place: its
outline is 2.0's, and ``make views`` checked that every one of 2.0's 174 pins
is kept in the same shape, layer and place. A top built on 2.0 takes the new LEF unchanged and must time the
block again at 800 ps with the new models. Release 2.0 was a new hard block
against 1.x: its outline and pin positions differ from those of 1.x, while
each pin keeps its edge, layer and order. The release 3.0 views stay in
``views/release-3.0``, the release 2.0 views in ``views/release-2.0``, the
release 1.1 views in ``views/release-1.1`` and the release 1.0 views in
``views/release-1.0``.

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
   * - spare cells
     - ``views/txeq_spares.csv``
     - every spare cell with its master and place (see Spare cells); release
       3.1's list in ``views/release-3.1`` also says which spares it uses and
       for what

The SDC views give every port delay as a plain number, counted from the
clock arrival at the register nearest the mean arrival, which a comment above
each group names with its early and late values at SS. They source no file,
and each is read back in a fresh OpenROAD session when it is built. The
numbers hold for SS. The clock arrivals behind them are measured in OpenROAD,
the sign-off's timer. ``make views-sdc-compare`` times every port under the
view and under the project's constraints. On the 3.1 views, input slacks
agree within 0.04 ps, and output slacks read 31 to 47 ps lower, since a plain
number counts from the reference register's early arrival and the check
takes its late one. The 3.0 views are compared the same way in ``make
g125-check``. Views of 3.0 built before 3.1 had their arrivals measured in
the router's timer, and their input budgets read up to 2.8 ps optimistic.

The Liberty models are written from constraints without the input driver, so
that the driver of your own netlist is not counted twice. Their clock pins
carry the insertion delay of the block as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. Keep the following in mind when you use them.

- The clock tree and clock-to-output arcs carry no derate, while the setup
  and hold arcs already include the block's. Apply the block's derates of
  0.95 early and 1.05 late on cell delays to the model's instances, or the
  outputs read about 5% early (about 20 ps at SS).
- At the outputs the model cannot take the clock reconvergence credit that
  the flat block takes, so it is pessimistic there by up to 31 ps at SS.
- The reset ports, and ``scan_in`` outside shift, are bounded by
  ``set_max_delay -ignore_clock_latency``, which a model cannot hold. Their
  arcs contain the clock insertion, so under the same bound they read up to
  246 ps optimistic at SS. Time these ports flat, from the netlist and SPEF.
- Each model holds one mode's case values, so ``scan_out``, ``test_mode`` and
  ``scan_en`` have no arcs in the func models.

The model check times each model in a one-instance wrapper with the block's
port budgets and compares it with the flat block at the same corner
(``views/model_check.txt``). On the sample, APB and DAC ports of the seven
models the two agree within 0.6 ps once the reconvergence credit is added
back.

Figures that depend on the SRAMs are estimates. The macros have typical
Liberty only, derated by 10% at SS and FF. The sign-off counts each macro's
power twice over, its Liberty power and the figure that the limits give for
it (2.222, 1.333 and 0.889 mW at 800 ps), so the power total and the IR drop
are pessimistic. In 3.0's figure of 98.3 mW the timer's instances give 82.7
mW and the added macro figures 15.6 mW. This covers every path into or out
of a macro, the power figures and the IR drop.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north edge.
The south edge has no pins. The supply pins are 35 straps each of VDD and VSS
on M7 across the full height.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Layer
   * - west, y = 55.0 to 65.4 um
     - ``s_axis_tvalid`` at the bottom, then ``s_axis_tdata[0]`` up to
       ``s_axis_tdata[23]``
     - M4
   * - east, y = 107.2 to 118.4 um
     - from the top: ``dac_clk``, ``dac_valid``, ``dac_i[0]`` to ``dac_i[11]``,
       ``dac_q[0]`` to ``dac_q[11]``, ``dac_rst_n``
     - M4
   * - north, x = 6.7 to 56.0 um
     - from the west: ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``,
       ``apb_presetn``, ``scan_out[1]``, ``pclk``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0:11]``,
       ``apb_pwdata[0:31]`` with the pairs of chains 2 and 15 among them,
       ``apb_prdata[0:31]`` with chain 3 among them, ``apb_pready``,
       ``apb_pslverr``
     - M5
   * - north, x = 61.7 to 187.6 um
     - scan pairs 4, 5 and 6, then ``test_mode``, ``dsp_rst_n``,
       ``scan_clk``, ``dsp_clk`` and ``scan_en`` at x = 94.9 to 97.3 um,
       then scan pairs 7 to 14
     - M5

The LEF gives every pin's exact position.

Orientation
-----------

Copies can be placed R0 or mirrored. A mirrored copy moves its pins with it:
MY puts the samples on the east edge and the DAC port on the west, and MX puts
APB and scan on the south edge. The pins must still land on the top's routing
tracks. Relative to the offset of an R0 copy on the top's grid, an MY copy
needs its x offset shifted by 30 nm modulo 48 nm, which puts its north pins
on M5 tracks, and an MX copy needs its y offset shifted by 36 nm modulo 48 nm,
which puts its west and east pins on M4 tracks. Neither mirror keeps every
layer from M1 to M7 on track at once, which does not matter because the block
is obstructed on M1 to M7 and the top reaches it only at its pins.
Place mirrored copies with ``place_macro`` at the computed offset.

Clocks
------

dsp_clk and dac_clk run at 1.25 GHz (800 ps) in every mode, including the test modes,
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
     - 223.4 to 257.9
     - 34.5
     - 132.5 to 159.1
     - 26.6
   * - func, capture
     - dac_clk
     - 216.4 to 219.8
     - 3.5
     - 130.9 to 133.4
     - 2.5
   * - func
     - pclk
     - 219.5 to 225.5
     - 6.0
     - 130.1 to 136.2
     - 6.1
   * - shift
     - scan_clk
     - 231.7 to 284.7
     - 53.1
     - 139.7 to 169.1
     - 29.4
   * - shift
     - dsp_clk (controller and synchronizers)
     - 254.5 to 254.7
     - 0.2
     - 158.8 to 159.1
     - 0.3
   * - shift
     - dac_clk (controller and synchronizers)
     - 216.4 to 216.6
     - 0.2
     - 133.1 to 133.4
     - 0.2
   * - capture
     - scan_clk (pclk flops)
     - 231.7 to 237.7
     - 6.0
     - 139.7 to 145.9
     - 6.1

These figures come from the mode checks of ``make g125-check`` (run 18).
3.0 keeps 2.0's clock plan on 2.0's die; the dsp_clk tree at SS is 6.7 ps
faster than 2.0's (257.9 against 264.6 ps), and scan_clk in shift 5.9 ps
faster. The specification allows 350 ps of insertion and 80 ps
of skew at SS in each fast domain. The Liberty models carry the same
insertion at their corners, with func at TT as well.

The DAC FIFO absorbs any phase between dsp_clk and dac_clk, but not a
difference in frequency. The two PLLs must share a reference, so that the
clocks run at exactly the same rate. The FIFO primes at four of its eight
words. With dac_clk 0.1% slower the testbench sees 8 words lost after about
2,750, and with dac_clk 0.1% faster the FIFO runs dry and primes again, which
drops ``dac_valid`` for a few cycles. From release 1.1 firmware can see this:
STATUS bit 4 FIFO_OVERFLOW is set when a word is overwritten unread (dac_clk
slow), and bit 5 FIFO_UNDERFLOW when ``dac_valid`` falls inside a stream
(dac_clk fast, or a sustained overflow). Both are sticky and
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
     - at most 800 from launch
     - at most 800 to capture
   * - every mode
     - ``dsp_rst_n``, ``dac_rst_n``, ``apb_presetn``
     - none
     - at most 800 from launch
     -

In functional mode ``scan_out`` is held at 0, because each chain end is gated
with ``test_mode``. In shift mode ``scan_en`` also enters the two clock
controllers through their synchronizers, a path bounded at 5,800 ps, which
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
   * - ``make clkctl-sim VARIANT=g125``, the 800 ps bench (run 18)
     - RTL
     - exactly 2 on every gate, full width
     - none
   * - ``make clkctl-net-sim``, the 800 ps bench (run 18)
     - synthesized
     - exactly 2 on every gate, full width
     - none
   * - ``make clkctl-net-sim``, the 800 ps bench (run 18)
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
throughout. The constraints bound these ports in every mode to one fast
period (800 ps) from the port to the flops, as in 2.0, so no tester timing
changes; in 3.0 the bound holds with +220 ps in shift and capture (run 18).

Power
-----

The workload run of the bench spends about a third of its time configuring,
so its average understates what a streaming chain draws. Full load is the
window from 5,500 to 13,500 ns of that run, where every unit works. Plan the
supply and the heat for the full-load figure.

.. list-table::
   :header-rows: 1

   * - Figure, TT, 800 ps
     - 3.0 and 3.1
     - 3.2
     - Source
   * - Power at full load
     - 140.2 mW
     - 126.4 mW
     - sign-off in the window, runs 21 and 23
   * - Power, workload run average
     - 98.3 mW
     - 88.1 mW
     - sign-off over the whole run, runs 18, 20 and 23
   * - Standard-cell power, muted with clocks running
     - 1.67 mW, 2.7% of the workload
     - 1.21 mW, 1.9% of the workload (limit 15%)
     - ``make idle-ratio``, runs 18 and 23
   * - Static IR drop of the block at full load, each rail
     - 1.43% of 0.7 V
     - 1.43% of 0.7 V
     - sign-off in the window, runs 21 and 23
   * - Share of the 2.5% left to the top at full load
     - 1.07%
     - 1.07%
     - 2.5% less the block's drop
   * - Static IR drop of the block, workload run average
     - 1.03%
     - 1.01%
     - sign-off over the whole run

The power figures hold the limits' macro figures on top of each macro's
Liberty power (2.222, 1.333 and 0.889 mW), 15.6 mW in all, so they are
pessimistic. Glitches are not counted. The IR drop is the block's own, with
each rail fed over the full length of its 35 M7 straps. The specification
gives 2.5% for each rail in all, and in a hierarchy the drops add, so the
top's grid must deliver every copy's M7 straps within the share above.
Earlier notes gave the top 1.5%, taken from the run average; at full load
that would have summed to about 2.9% on 3.1.

Spare cells
-----------

Release 3.0 carries 66 clusters of spare cells on a grid of 11 columns and 6
rows over the core, so that a later fix can be made in the metal layers
alone. Each cluster has two INVx2, a BUFx2, NAND2x1, NOR2x1, AOI21x1,
OAI21x1, XOR2x1, AO22x1 (in place of a MUX2, which the library lacks) and a
DFFHQNx1, all RVT, with every input on the cluster's own TIELOx1 and every
output open: 726 cells, 81.8 um2. The spare flops are clocked by the root
gate that clocks their neighbours and are on no scan chain. The cell names
are ``spare_ROW_COLUMN_KIND_N``, and the spare list gives each with its
master and place in um from the die's lower left corner. Release 3.0's list
is ``views/release-3.0/txeq_spares.csv``. Release 3.1's list
(``views/release-3.1/txeq_spares.csv``) also marks the spares that its change
uses and what each one does. Release 3.2 is a new layout with the same grid
of 726 spares, all free (``views/txeq_spares.csv``).

Release 3.1
-----------

Release 3.1 adds the read-only RELEASE register at APB byte address 0x140,
which reads 0x04E2_0301: the dsp_clk rate of 1250 MHz at which the block is
signed off, and the release number 3.1. Firmware reads it to tell 3.1 from
earlier releases, which refuse the address. The interface specification
gives its fields, its transfers and the rule for telling releases apart.
Every other address behaves as in release 3.0.

The change is made in the metal alone. Release 3.1 keeps 3.0's cells in the
same places, fill included, and 3.0's ports, pins, outline, clocks, modes,
scan chains, latency and datapath function. A top built on 3.0 therefore
places 3.1 in the same way and takes its views in place of 3.0's.

The new logic stands on 22 of 3.0's 726 spare cells, in 6 of its 66
clusters, which leaves 704 spares free and 60 clusters untouched for a later
change. It adds the RELEASE terms to the read-data flops of bits 0, 8, 9, 17,
21, 22, 23 and 26 and to the PSLVERR flop. The spare list of 3.1 names each
spare that is used and its purpose.

The paths into these flops, the apb_presetn bound of shift and capture among
them, are timed again on the routed 3.1 layout. The bound keeps +171.0 ps at
SS (prdata[9], against 3.0's +220.2 ps at prdata[1]), the APB setup of the
changed flops stays above 4 ns in func, and the block's worst setup (+15.3
ps) and hold (+6.2 ps) are those of 3.0 within 0.1 ps.

The clock, reset and power figures of this page are those of the 3.0 layout.
On the 3.1 layout the insertion and skew are the same, the power at the
workload (TT, 800 ps) is 98.3 mW as in 3.0, and the muted standard-cell power
is 2.7% of the workload's.

Only the metal and via layers M1 to M5 and V1 to V4 may change. M6, M7 and
their vias, which carry the supply straps and the clock trunks, are those of
3.0. A respin of 3.0 to 3.1 needs eight new masks: V1, M2, V2, M3, V3, M4, V4
and M5. M1's shapes are cut differently at the changed pins but draw the same
metal.

Release 3.2
-----------

Release 3.2 gives 3.1's function at every port, cycle for cycle and from
every reset, with the same latency of 177 cycles, except that its DAC FIFO
discards a tail of fewer than four words left after a dac_rst_n pulse, which
3.1 sends late, ahead of the next burst (the interface specification, DAC
output). RELEASE reads 0x04E2_0302.
Its outline, pins, pin order, clocks, modes, scan chains and register map are
those of 3.1, so a top built on 3.1 places 3.2 in the same way and takes its
views in place of 3.1's. It is a new layout from RTL, so every mask changes.

Each macro clock pin has its own clock gate, opened only in a cycle that
reads or writes, and register banks that load under an enable sit behind
clock gates. At full load the block draws 126.4 mW against 3.1's 140.2 mW.
Every gate's test enable is on scan_en, so shift clocks every flop and macro
as before and capture runs the functional enables at speed. The gates count
in the clock figures of their domain.

.. list-table::
   :header-rows: 1

   * - Figure, 3.2
     - Value
   * - Insertion and skew at SS, func and capture
     - dsp_clk 279.0 and 57.0 ps, dac_clk 219.8 and 5.2 ps, pclk 251.0 and
       13.2 ps
   * - Insertion and skew at SS, shift
     - scan_clk 301.9 and 59.8 ps
   * - Worst setup at SS, func and capture
     - +18.1 ps
   * - Worst hold at FF, every mode
     - +5.4 ps at the APB inputs, +7.8 ps between registers
   * - SLVT share of cells
     - 13.8%
   * - Utilization of the core
     - 55.36%

The Liberty models of 3.2 replace 3.1's: timing at the ports moves with the
new tree, so a top built on 3.1 must be timed again with them.
