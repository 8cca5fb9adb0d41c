Run 17: release 3.0 at 800 ps, the levers and the layout
========================================================

Release 3.0 runs 2.0's function at 800 ps on dsp_clk and dac_clk in every
mode. The runs below were made in the working tree with 8 layout threads,
flow variant ``g125`` (``make VARIANT=g125 gds``), from commit 9cf1651 (the
variant) to commit a179d7a (spares, chain reorder and the shift-mode repair),
and are the measurements behind the specification's Release 3.0 section.
Run 18 repeats the last layout from a clean checkout.

Lever 1: 2.0's netlist at 800 ps
--------------------------------

Synthesis of ``g125/design.json`` at 800 ps (2.0's sources, constraints in
``constraints/g125``) took 13 s: 64,545 cells (2.0 at 888.9 ps: 62,433), worst
-117.6 ps by ideal clocks and fan-out wires before any repair, on IFFT stage
2's rotator, IFFT stage 4's eighth turn and FFT stage 4's rotator.

At placement on 2.0's outline, after the flow's repair (``make place-slack``
on commit 9cf1651's layout; the func list holds every path within 150 ps,
the shift and capture lists the paths nearest failing):

::

    mode    check  unit      class                    ends  failing  worst ps
    func    setup  u_rchk    register to register      382        0       6.2
    func    setup  u_ifft    register to register      707        0      16.2
    func    setup  u_fft     register to register      666        0      18.8
    func    setup  u_clip    register to register      284        0      21.5
    func    setup  u_eq      register to register      491        0      28.5
    func    setup  u_rbuf    register to register       11        0     116.3
    shift   setup  u_regs    reset port                  8        3     -20.1
    capture setup  u_regs    reset port                  8        3     -20.1

No functional endpoint failed, and no macro read or write, port or crossing
came within 150 ps. The only failures were the test-mode reset bound (one
fast period) from apb_presetn into three read-data flops of
u_regs.u_regs_apb. SLVT was 15.4% of cells and utilization 53.8%.

Routed without spares (commit 9cf1651), the sign-off's slack check alone
(``signoff run signoff/txeq_g125.toml --only slack``, own output folder)
gave functional setup +14.7 ps at SS on IFFT stage 4's eighth turn and hold
+8.3 ps at FF, and missed the reset bound in shift and capture by 27.9 ps on
the same three endpoints: the reset passes an AO21 bypass, rebuffers, an
INVx3 with a fan-out of 28 and five levels of the APB read multiplexer.

Levers 2 to 4
-------------

- RTL cuts (lever 2): not tried. No functional endpoint failed at
  placement, so a cut would buy nothing that the layout needs, while each
  would deepen a unit and lengthen the latency, and a stage in u_clip after
  the threshold take or in u_rchk would take a cycle off the threshold
  margin.
- Vt (lever 3): the flow's repair alone, which left 15.4% SLVT at placement
  and 15.6% routed, under the 35% limit; the muted ratio is 2.7%.
- Tap sets beside u_eq (lever 4): not tried. No path through a tap memory
  came within 150 ps at placement, so moving them has no timing gain to
  show.

Lever 6: the test-mode reset bound
----------------------------------

The bound stays one fast period. The clock-tree step now repairs setup in
shift mode after the functional repair (``flow/eco_shift.tcl``,
``SHIFT_SETUP_SLACK_MARGIN = 20``, commit 4b414c4). A free repair there
swapped the Vt of 21,047 cells and broke functional timing, and a repair
limited to few cells reached only -9.5 ps, so the repair may only size up
and buffer (no Vt swap, no size-down, no buffer removal, no pin swap). In
the flow's figures shift setup went from -27.9 ps to +216.4 ps, with
functional setup +8.7 ps.

Lever 5: spare cells and the chain reorder
------------------------------------------

66 spare clusters (726 cells, 81.8 um2) are placed after global placement
and chain stitching, and the chains are reordered by clock leaf after the
tree (commit 58c3588). At placement (``make place-slack``, commit a179d7a's
layout):

::

    mode    check  unit      class                    ends  failing  worst ps
    func    setup  u_rchk    register to register      384        0       4.2
    func    setup  u_ifft    register to register      707        0      17.0
    func    setup  u_fft     register to register      665        0      18.6
    func    setup  u_clip    register to register      286        0      24.6
    func    setup  u_eq      register to register      495        0      29.3
    func    setup  u_rbuf    register to register       11        0     115.3
    func    setup  port      output port                 1        0     148.9
    shift   setup  u_regs    reset port                 11        3     -29.3
    capture setup  u_regs    reset port                 11        3     -29.3

The reset bound is repaired in the tree step as above. Leaf changes along
the chains fell from 4,770 to 650 with the reorder. Hold buffers by cause on
the routed layouts (``scripts/hold_causes.py``):

::

    cause            2.0 (run 15)   3.0 without reorder   3.0 (this run)
    scan link                 783                   873              174
    functional data           456                     -              494
    macro input               328                     -              255
    port                       86                     -               94
    total                   1,653                 1,719            1,017

In 2.0, 714 of the 783 scan-link buffers sat between different leaves; in
3.0, 91 of the 174 do, 57 follow a scan port and 26 are on one leaf. The
run without the reorder was counted by total and scan links only.

Routed layout and sign-off
--------------------------

The flow's final figures: 67,964 cells, 10,650 SLVT (15.7% of instances,
15.6% of cells by the layout check), setup +9.5 ps at SS and hold +7.0 ps at
FF in the functional mode, utilization 54.97% on 2.0's outline (2.0:
53.75%), inside the aim of 54% within 1.5 points. The LEF abstract keeps
every one of 2.0's 174 pins in the same shape.

The whole sign-off of ``signoff/txeq_g125.toml`` on this layout, with the
views built from it:

::

    SIGNOFF FAIL txeq_g125 (not signed off): 28 passed; failed: power, ir, record; not applicable: frozen, antenna, levels

power and ir did not run: ``[power] workload`` named ``test=workload``,
while every run of 3.0's bench carries ``period_ns=0.8``, so the sign-off
found no such run. It now names ``test=workload,period_ns=0.8``, which also
makes the power run take 800 ps clocks. The record check found no row of
``txeq_g125`` in ``runs/signoff.csv``; run 18 writes them with ``--record``.
Every other check passed, among them slack (63 items), clocks, crossings,
goals (die 23,195 um2 under 25,500 and 23,196), mutants, gatesim and all
eleven planted faults. The figures:

::

    bench_latency_cycles=177 bench_samples_per_cycle=1 synth_cells=64534 die_area_um2=23195
    core_area_um2=21861 cell_area_um2=10474 wire_length_um=2.6628e+05 period_ns=0.8
    setup_slack_ns=0.015266 hold_slack_ns=0.00626 timed_endpoints=83714 exceptions=43

Slack by mode (sign-off, SS for setup, FF for hold):

::

    setup/func/SS     +15.3 ps  u_ifft.stage[4].multiply.eighth.pick_im[0] to ...turn_im[17]
    setup/shift/SS   +220.2 ps  apb_presetn to u_regs.u_regs_apb.prdata[1]
    setup/capture/SS  +15.3 ps  u_ifft.stage[4].multiply.eighth.pick_im[0] to ...turn_im[17]
    hold/func/FF       +6.9 ps  apb_paddr[3] to u_regs.u_regs_apb.hold_tap_addr[1]
    hold/shift/FF      +8.1 ps  u_fft.stage[4].multiply.rotator.im_carry[14] to u_fft.first_delay[12]/SI
    hold/capture/FF    +6.3 ps  apb_paddr[3] to u_regs.u_regs_apb.hold_tap_addr[1]

The reset bound in capture has the same +220.2 ps as in shift.

``make g125-check`` passed on the same layout: every fast clock within 350
and 80 ps in every mode (dsp_clk 257.9 and 34.5 ps, dac_clk 219.8 and 3.5
ps, scan_clk in shift 284.7 and 53.1 ps at SS; the root gates take 82 to
88 ps from the port against the 80 ps share for mux and gate, within the
total), floorplan, layout, density, the idle ratio at 800 ps (2.7%: 1.674 mW
muted against 63.024 mW at the workload, TT), the 800 ps controller benches
on the RTL and the synthesized and routed netlists, scan shift of all 16
chains with the 800 ps bench, the four-state reset, the pair bench at 64 and
128 points in both simulators, and the spare list.
