Run 19: release 3.1, the RELEASE register on 3.0's spare cells
==============================================================

Release 3.1 adds a read-only RELEASE register at 0x140 (0x04E2_0301) to
release 3.0 without touching its base layers. The RTL change is
``eco/release_3_1.patch`` on a copy of 3.0's sources, and its synthesis at
800 ps is the reference of the ECO netlist. The layout was built in the
working tree on 3.0's routed database, which ``make signoff-3.0``'s flow had
rebuilt from committed files (the same figures as run 18). The figures below
are from commits 7c5d45b to 5ebc9bb. Run 20 is the clean sign-off.

The logic
---------

Synthesis merged the reset into the read multiplexer of bits 0, 8 and 9 and
of PSLVERR, so a term cannot join those flops ahead of the reset everywhere.
Each changed flop therefore takes the form its netlist allows:

.. list-table::
   :header-rows: 1

   * - Flops
     - 3.0's last stage
     - 3.1
     - Reset path
   * - prdata 17, 21, 22, 23, 26
     - AND3 of reset, bit and hold
     - AO22 (bit and hold, or the strobe) on both data pins of the AND3
     - unchanged, the reset pin keeps its net
   * - prdata 0, 8
     - inverter ahead of D
     - OAI21 of the reset, the inverted strobe and the inverter's input
     - same depth, one spare on the path
   * - PSLVERR
     - inverter ahead of D
     - NOR2 of the AO221 output and the read or write strobe
     - same depth, one spare on the path
   * - prdata 9
     - OAI21 ahead of D
     - AO22 behind it (D, or the reset-gated strobe)
     - one stage more

The strobe is the decode of word 80 (ten address bits), AND psel in the idle
state, AND NOT pwrite for the read data. It reuses three nets of 3.0
(``_1015_`` for paddr[11:10] = 0, ``_1020_`` for paddr[3:2] nonzero and
``_1041_`` for psel in the idle state). ``scripts/spare_eco.py`` places each
of the 22 gates on the free spare nearest the mean place of what it drives,
loads first, and a NOR2 or NAND2 may stand on an AOI21 or OAI21 with two
pins joined. 22 of the 726 spares are used, in 6 of the 66 clusters:

::

    spare_eco: bit0   OAI21 on spare_5_3_oai21_0        5.8 um from its loads
    spare_eco: bit8   OAI21 on spare_5_4_oai21_0       10.9 um from its loads
    spare_eco: error  NOR2  on spare_5_3_aoi21_0        1.7 um from its loads
    spare_eco: bit9   AO22  on spare_5_3_ao22_0         6.4 um from its loads
    spare_eco: bit21  AO22  on spare_5_1_ao22_0        28.2 um from its loads
    spare_eco: bit26  AO22  on spare_4_3_ao22_0        37.9 um from its loads
    spare_eco: teast  BUF   on spare_5_4_buf_0         15.8 um from its loads
    spare_eco: 22 gates on 6 clusters: spare_4_2 spare_4_3 spare_5_1 spare_5_2 spare_5_3 spare_5_4

The whole table, with each spare's place and use, is ``views/txeq_spares.csv``.
The edited netlist was proved equal to the 3.1 RTL before routing (the
equivalence job of ``make equiv`` on ``5_5_spare_edit.v``: EQUIVALENT, 35 s).

Timing before routing
---------------------

With estimated wires, the ECO's endpoints and the reset bound were timed in
every mode on 3.0's layout and on the edited one (``make g125-eco-layout``
stops if this fails):

.. list-table::
   :header-rows: 1

   * - Mode
     - Reset bound, 3.0
     - Reset bound, edited
     - Worst endpoint
   * - shift
     - +214.4 ps (prdata[1])
     - +175.3 ps
     - prdata[9]
   * - capture
     - +214.4 ps
     - +175.3 ps
     - prdata[9]
   * - func
     - +390.5 ps
     - +390.5 ps
     - not an ECO endpoint

Bits 0 and 8 fall from +217.1 and +224.4 ps to +177.0 and +179.4 ps. The APB
setup slack of the changed flops stays above 4.1 ns in func, and no pin
exceeds its slew limit under the estimate. That estimate missed one slew
violation, below.

Routing and the first sign-off
------------------------------

``flow/eco_splice_route.tcl`` routes the 53 changed nets on M2 to M5 in a
scratch session in which every other net is special wiring, and splices
their wiring into the edited database. net374 (paddr[5]), which runs on M6
and M7, keeps its wires and gains a branch. The M5 fill within 0.48 um of a
new wire is removed. The check of the stage reads:

::

    check: unchanged nets: 74684 of 74684 identical, 0 differ
    check: changed nets: 53, none with other pins or other shapes on M6 M7 V5 V6 V7
    check: special nets, components, pins and vias: 270760 lines identical
    check: fill removed: M5 204; fill kept: M5 11350
    check: PASS, 0 differences

The first sign-off of the ECO layout (working tree, one strobe gate and
paddr[5] taken at its port) failed electrical on two counts:

::

    fail slew/func/SS: 13 pins over; worst spare_4_2_ao22_0/B2 0.357 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_paddr[5]

One x1 NOR2 drove twelve AO22 pins up to 38 um away. The strobe now reaches
the far clusters through two spare BUFx2 (``twest``, ``teast``), and paddr[5]
comes from its buffered net with a routed branch. ``electrical`` and
``slack`` then passed (19 of 19, 63 of 63), and the estimate before routing
now counts slew violations too.

Masks
-----

``scripts/gds_layer_diff.py`` compares 3.0's GDS with 3.1's, layer by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes removed
     - Shapes added
     - XOR area (um2)
   * - M1
     - 87
     - 106
     - 0
   * - V1
     - 87
     - 106
     - 1.0
   * - M2
     - 340
     - 387
     - 14.6
   * - V2
     - 102
     - 149
     - 1.3
   * - M3
     - 238
     - 520
     - 13.0
   * - V3
     - 32
     - 158
     - 1.3
   * - M4
     - 82
     - 728
     - 263.6
   * - V4
     - 19
     - 295
     - 2.9
   * - M5
     - 233
     - 449
     - 847.3
   * - V5, M6, V6, M7
     - 0
     - 0
     - 0

M1's shapes are cut differently at the pins that changed nets but draw the
same metal (zero XOR area), so a respin needs eight new masks: V1, M2, V2,
M3, V3, M4, V4 and M5. M5 includes the 204 fill shapes taken out beside new
wires. The supply straps and clock trunks on M6 and M7 are untouched.

Hand-off debts of 3.0
---------------------

SDC views. ``make views-sdc-compare`` times every port at SS in OpenROAD
under the project's constraints and under the SDC view. On 3.0's views (built
at a179d7a) inputs read up to 2.76 ps optimistic (429 findings at a tolerance
of 0.06 ps). The cause was the timer: the arrivals behind the views were
measured in the router's timer, which finds other clock arrivals on the same
layout (pclk at ``prdata[13]``: 222.9 against 225.3 ps late). They are now
measured in OpenROAD. 3.1's views then compare within 0.04 ps on inputs,
and outputs read 31 to 47 ps pessimistic, never optimistic:

::

    func     input  setup    87      164.950      164.988     +0.038
    shift    input  setup    88      164.087      164.087     +0.000
    capture  output setup    75      141.055      110.165    -30.890
    views_sdc_compare: PASS, inputs agree within 0.06 ps and no output slack is higher under the views

The outputs lose the reference register's early-to-late spread, not
reconvergence credit as the integration notes of 1.1 said. 3.0's views,
rebuilt with the fix, are compared in ``make g125-check`` (run 20).

Mutants. The six survivors of runs 15 and 18 have tests in
``tests/unit/mutants``. u_rchk's square bit (27) now fails a unit test over
the 1,472 squares beside a carry (4 errors on the mutant). The other five
are equivalent at the ports: the written argument for each is in that
folder's README, and a random lockstep of the whole chip, design against
mutant, saw no port difference in 2 ms at four seeds. The draw in the
changed module (``signoff/txeq_g125_eco_mutants.toml``) caught 93.3% of 30
and 85.0% of 20 in control logic, with five survivors, none in the RELEASE
logic. Two are now killed at the interface clocks (``tests/unit/mutants_31``:
a flush held off, 65 DAC words for 64, and a request left out of reset, 237
words while muted). The held CLIP_BASE toggle is equivalent at the interface
clocks. The early acknowledge of a back-to-back reload moves only the cycle
in which DSP_READY rises, which nothing specifies, so no test of specified
behaviour fails on it. Both fail benches with a dsp_clk of 6 and 40 ns,
outside the interface rules.

Power report. The sign-off's instance table of 3.0 sums to 82.7 mW against
the 98.3 mW total. The difference, 15.554 mW, is the limits' macro powers
(3 x 2.222 + 4 x 1.333 + 4 x 0.889 mW), which the sign-off adds to each
macro after writing the table. An OpenROAD session on the sign-off's own
inputs gives 82.743 mW, the table's sum, so nothing is unassigned. The
macros thus count twice, their Liberty power (41.6 mW) and the added figure,
which is pessimistic for the total and for IR. Release 1.0's gap (14.0 mW)
has the same cause.

Documents. The specification had six reStructuredText messages (a short
table row, two undefined substitutions, a duplicate target, two short
title rules). ``scripts/check_docs.py`` builds every committed document in
CI and fails on any warning; a planted undefined substitution fails it.

Not done here
-------------

The design rule deck and the clean sign-off of 3.1 and of the earlier
releases are run 20. No metal-only change beyond this one has been tried,
and the spares left free were not timed for any other use.
