Run 14: release 2.0 outline and layout
======================================

The 2.0 netlist of run 13 was taken through the release 1.0 flow as layout
variant ``r2`` (``make gds VARIANT=r2``, 6 threads), with the 1.0 clock plan,
repair settings and constraints. The first passes found the outline, the
macro placement and two faults of the project's own scripts. The figures are
the flow's own reports at SS and FF unless a line names sign-off.

Outline
-------

The floorplan script gave 9,052.2 um2 of cells, 846.4 um2 more for the scan
flops, 74 um2 of taps and 1,461.9 um2 of macros, 11,435 um2 in all. At 54%
and a die of 1.6:1 that is a core of 185.382 x 114.210 um and a die of
22,485 um2 (pass A). Its routed layout reached 55.77%, which the project's
layout check fails (54% within 1.5 points):

::

    check_layout: die 189.702 x 118.530 um, aspect 1.600
    check_layout: utilization 55.77% of 21172.5 um2 (cells, taps and macros)
    check_layout: FAIL utilization 55.77%, wanted 54.0% within 1.5 points

The layout added 3.3% to the area after the scan swap: 1,639 hold buffers,
the clock trees (530 cells) and sizing by timing repair. Lower hold margins
(6 ps in functional mode and 5 ps in shift mode in place of 10 ps) took out
only 80 of the hold buffers and 6 um2 (pass B, utilization 55.74%), because
most of them pad scan links of adjacent flops that sit on different leaves
of the tree. The margins went back to 10 ps, and the core was sized for 54%
of pass A's routed area, as release 1.0's was: 188.298 x 116.100 um in a die
of 192.618 x 120.420 um, 23,195 um2 (pass C). It routed at 53.75%.

Macros
------

The 1.0 macro script places the south-edge macros at fixed fractions of the
core width. On the smaller die the FFT memories came 15.95 um from the tap
memories, under the script's own 18 um gap rule, and the script stopped. The
2.0 script places each south-edge macro at its 1.0 fraction or as far east as
the gap after its western neighbour asks, and moves tap set A east where
needed (3 um at the frozen outline). The hold-buffer strips beside the tap
memories then covered a column of well taps, and detailed placement stopped
on the fixed taps under a blockage (DPL-0033 for 12 taps); the strips are now
split around the tap columns, which stand 24.948 um apart from the core's
west edge.

Scan check
----------

On pass A the floorplan check reported chain 11 broken after 696 flops. The
chain ran through ``u_ifft.stage[3].multiply.rotator.code_held[23]``, whose
inverter repair had sized to a CKINVDCx16, and the check followed only BUF,
HB and INV cells. The check now follows clock inverters too, and the scan
shift simulation shifts all 16 chains.

Passes
------

.. list-table::
   :header-rows: 1

   * - Pass
     - Die (um2)
     - Cells
     - Hold buffers
     - SLVT
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Utilization
   * - A, outline from synthesis
     - 22,485
     - 66,206
     - 1,639
     - 13.4%
     - 27.3
     - 8.1
     - 55.77%
   * - B, lower hold margins
     - 22,485
     - 66,126
     - 1,559
     - 13.4%
     - 34.6
     - 8.0
     - 55.74%
   * - C, frozen outline
     - 23,195
     - 65,638
     - 1,653
     - 6.4%
     - 18.5
     - 3.8
     - 53.75%

Cells by class at each stage of pass C, as ``scripts/cell_classes.py``
counts them (adders are FA, HA, MAJ, XOR and XNOR cells; buffers include
inverters; clock is the tree, its delays and the clock gates):

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Adders
     - Other logic
     - Buffers
     - Clock
     - Area (um2)
   * - synthesis
     - 11,664
     - 14,119
     - 22,364
     - 14,267
     - 8
     - 9,052.2
   * - placement (scan flops, repair)
     - 11,614
     - 14,062
     - 22,519
     - 15,316
     - 8
     - 9,982.9
   * - routed
     - 11,614
     - 14,062
     - 22,519
     - 17,003
     - 440
     - 10,207.0

Placement drops 50 registers that drive nothing (the IFFT's last lane-0
words and the eighth tap-address bit), as it does in 1.x. After placement
only buffers and the clock trees are added: 1,653 hold buffers, 33 more
repair buffers and the trees. Pass C then passed every project check
(``make r2-check``) and the whole sign-off but the record, which had no 2.0
row yet: setup +25.3 ps and hold +6.3 ps at sign-off, 90.0 mW at the
workload, IR drop 0.95%.
