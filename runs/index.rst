Runs
====

Every run that decided something, with its record. Timing is at SS (0.63 V,
100 C) against 888.9 ps (800 ps from run 17, release 3.0) with 25 ps
uncertainty and 5% derates. Before the
clock tree, clocks are ideal and hold is not judged.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Core area (um2)
     - Record
   * - 01
     - 9f308e5
     - synthesis, 128 and 64 points
     - -216 (no wires, no repair)
     -
     -
     -
     -
     - 92,177 and 75,834
     -
     - first synthesis and the FFT size
   * - 02a
     - before dd03262
     - placement, 128 points
     - -1.7
     - -1.7
     - not judged
     - 0 congested cells
     - not routed
     - 95,237
     - 31,200
     - first placements
   * - 02b
     - 6969c02, in part
     - placement, 64 points
     - -15.3
     - -15.3
     - not judged
     - 0 congested cells
     - not routed
     - 77,790
     - 25,862
     - first placements
   * - 02c
     - cf9bd81
     - placement, 64 points
     - 0.0
     - 0.0
     - not judged
     - 0 congested cells
     - not routed
     - 77,290
     - 25,793
     - first placements
   * - 03
     - 3d02ab8
     - GDS
     - +18.3 (func), +161 (shift)
     - 0.0
     - +5.7 at FF (capture)
     - 0
     - 0 router violations
     - 80,070
     - 25,793
     - clock tree, routing and GDS
   * - 04a
     - 3d02ab8
     - whole sign-off
     - +21.3
     - 0.0
     - +6.2
     - 0
     - 0 router violations, DRC deck clean
     - 80,070
     - 25,793
     - first whole sign-off runs
   * - 04b
     - e94ebfa
     - whole sign-off, OPEN
     - +35.3
     - 0.0
     - +5.5
     - 0
     - 0 router violations, DRC deck clean
     - 88,359
     - 26,671
     - first whole sign-off runs
   * - 05a
     - f37156b
     - whole sign-off, routed hold repair, no fill
     - +46.2
     - 0.0
     - +6.2
     - 0
     - 0 router violations, DRC deck clean
     - 80,483
     - 26,671
     - routed hold repair, M5 fill and make signoff
   * - 05b
     - 89e6ee1
     - make signoff from a clean checkout, FAIL (bench race)
     - +46.2
     - 0.0
     - +6.2
     - 0
     - 0 router violations, DRC deck clean
     - 80,483
     - 26,671
     - routed hold repair, M5 fill and make signoff
   * - 05c
     - 0760e48
     - make signoff from a clean checkout, OPEN
     - +46.2
     - 0.0
     - +6.2
     - 0
     - 0 router violations, DRC deck clean
     - 80,483
     - 26,671
     - routed hold repair, M5 fill and make signoff
   * - 06
     - 480e7ba
     - make signoff from a clean checkout, PASS
     - +34.6
     - 0.0
     - +4.4
     - 0
     - 0 router violations, DRC deck clean
     - 80,625
     - 26,649
     - scan_en budget, the 1.6:1 die and the closing sign-off
   * - 07
     - 9345522
     - release run (--release), PASS
     - +34.6
     - 0.0
     - +4.4
     - 0
     - 0 router violations, DRC deck clean
     - 80,625
     - 26,649
     - release 1.0
   * - 08
     - 4e4639e
     - release 1.1 ECO on the 1.0 layout, sign-off in the working tree, PASS
     - +34.6
     - 0.0
     - +5.0
     - 0
     - 0 router violations, DRC deck clean (default draw and seeds 1 to 5)
     - 80,837
     - 26,649
     - release 1.1 ECO
   * - 09
     - 7d96e2a
     - make signoff from a clean checkout, PASS; make signoff-1.0, PASS but
       for the views' source line
     - +34.6
     - 0.0
     - +5.0
     - 0
     - 0 router violations, DRC deck clean
     - 80,837
     - 26,649
     - release 1.1 from a clean checkout
   * - 10
     - 156f4d6
     - mutants in the changed modules, five draws, all pass with the new runs
     -
     -
     -
     -
     -
     -
     -
     - release 1.1 mutants
   * - 11
     - 0dd55be
     - make signoff from a fresh clone, PASS with every project check;
       make signoff-1.0 in the same clone, PASS
     - +34.6
     - 0.0
     - +5.0
     - 0
     - 0 router violations, DRC deck clean
     - 80,837
     - 26,649
     - release 1.1 signed off from a clean checkout
   * - 12
     - 0dd55be
     - release run of release 1.1 on the build of run 11, PASS
     - +34.6
     - 0.0
     - +5.0
     - 0
     - 0 router violations, DRC deck clean
     - 80,837
     - 26,649
     - the release run of release 1.1
   * - 13
     - a2e78cf
     - trial synthesis of each 2.0 unit and lever, and of the whole 2.0 design
     - -127.6 (no wires, no repair)
     -
     -
     -
     -
     - 62,433 (synthesis)
     -
     - release 2.0 area levers
   * - 14
     - a102f4c
     - 2.0 layout passes A to C to GDS, sign-off in the working tree PASS but
       for the record
     - +25.3
     - 0.0
     - +6.3
     - 0
     - 0 router violations, DRC deck clean on the windows drawn
     - 65,638
     - 21,861
     - release 2.0 outline and layout
   * - 15
     - c9e064f
     - make signoff from a fresh clone, PASS with every project check;
       make signoff-1.1 and make signoff-1.0 in the same clone, PASS
     - +25.3
     - 0.0
     - +6.3
     - 0
     - 0 router violations, DRC deck clean on the windows drawn
     - 65,638
     - 21,861
     - release 2.0 signed off from a clean checkout
   * - 16
     - 5ab82f1
     - release run of release 2.0 on the build of run 15, PASS
     - +25.3
     - 0.0
     - +6.3
     - 0
     - 0 router violations, DRC deck clean on the windows drawn
     - 65,638
     - 21,861
     - the release run of release 2.0
   * - 17
     - 9cf1651 to a179d7a
     - release 3.0 at 800 ps: 2.0's netlist placed and routed, the shift-mode
       reset repair, spares and the chain reorder; whole sign-off in the
       working tree, FAIL on power, ir (workload name) and record only
     - +15.3
     - 0.0
     - +6.3
     - 0
     - 0 router violations, DRC deck clean on the windows drawn
     - 67,964
     - 21,861
     - release 3.0 at 800 ps: the levers and the layout
   * - 18
     - 5a08d83
     - make signoff of release 3.0 from a fresh clone, PASS with every
       project check; make signoff-2.0, make signoff-1.1 and make signoff-1.0
       in a fresh clone of 1b0f4ff, PASS; release run of 3.0, PASS
     - +15.3
     - 0.0
     - +6.3
     - 0
     - 0 router violations, DRC deck clean on the windows drawn
     - 67,964
     - 21,861
     - release 3.0 signed off from a clean checkout
   * - 19
     - 7c5d45b to 5ebc9bb
     - release 3.1 in the working tree: the spare mapping, timing with
       estimated wires, the held-wire route, the first sign-off of the ECO
       layout (slew and port-buffer misses, fixed), the masks, the hand-off
       debts of 3.0
     - +15.3
     - 0.0
     - +6.2
     - 0
     - 0 router violations
     - 68,235
     - 21,861
     - release 3.1: the RELEASE register on 3.0's spare cells
   * - 20
     - 9aa6c6d
     - make signoff of release 3.1 from a fresh clone, PASS with every
       project check; release run of 3.1; make signoff-3.0, -2.0, -1.1 and
       -1.0 in the same clone (see the record); DRC on all 260 windows
     - +15.3
     - 0.0
     - +6.2
     - 0
     - 0 violations on 260 of 260 windows
     - 68,235
     - 21,861
     - release 3.1 signed off from a clean checkout
   * - 21
     - fd33b83 to 6b94817
     - release 3.2 in the working tree: 3.1 measured in the full-load
       window, the macro and bank clock gates, the gates on the tree (the
       first trial's 366 ps insertion fixed), RVT flops, threshold moves at
       global route kept for area
     - +27.3
     - 0.0
     - +7.9
     - 0
     - 0 violations in the default draw
     - 68,336
     - 21,861
     - release 3.2: 126.8 mW at full load against 3.1's 140.2 mW
   * - 22
     - 282af78
     - make signoff of release 3.2 from a fresh clone, PASS with every
       project check; release run of 3.2; make signoff-3.1, -3.0, -2.0, -1.1
       and -1.0 in the same clone (see the record)
     - +27.3
     - 0.0
     - +7.9
     - 0
     - see the record
     - 68,336
     - 21,861
     - release 3.2 signed off from a clean checkout
   * - 23
     - c0541b8 to 671b8f4
     - release 3.2 with the DAC FIFO's short tail discarded: the DAC tail
       bench, a new layout from the resynthesized netlist, make signoff and
       the release run from fresh clones
     - +18.1
     - 0.0
     - +5.4
     - 0
     - 0 violations in 191 of 260 windows
     - 68,888
     - 21,861
     - release 3.2 with the mended FIFO, 126.4 mW at full load
