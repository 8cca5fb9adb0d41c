Run 02: first placements at 128 and 64 points
=============================================

The flow through detailed placement (floorplan, scan swap, global placement,
stitching, detailed placement) ran on the synthesized netlist at both sizes,
at SS with the func constraints, ideal clocks and placement parasitics. No
timing repair runs after placement, only design-rule repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Core (um)
     - Placed cells
     - Utilization
     - WNS (ps)
     - Result
   * - 02a
     - 128 points, RTL before commit dd03262
     - 223.5 x 139.6
     - 95,237
     - 55.0%
     - -1.7
     - check failed, 16 unconstrained endpoints
   * - 02b
     - 64 points, commit 6969c02 without its synchronizer change
     - 203.4 x 127.2
     - 77,790
     - 54.7%
     - -15.3
     - macro script stopped, then check failed as in 02a
   * - 02c
     - 64 points, commit cf9bd81
     - 203.3 x 126.9
     - 77,290
     - 54.7%
     - 0.0
     - all checks passed

Macro gap at 64 points
----------------------

The smaller core moved the forward transform's delay memories, placed at 21% of
the core width, to within 15.6 um of the tap memories on the south edge::

   Error: macro_place.tcl, 6 macros: gap of 15.64 um on the south edge at x = 50.95

Rows shorter than 14 um beside a macro get no taps, and with the 2 um row halo
on both sides the gap must be 18 um. The pair now sits at 19% of the width,
which leaves 24 um to the block builder memories and 19.8 um to the taps.

Scan inputs seen as unconstrained
---------------------------------

``check_setup -unconstrained_endpoints`` listed the 16 scan inputs (SI) of the
first flop of each chain, whose only path starts at a scan_in port bounded by
``set_max_delay`` in func mode. Timing one of them alone shows the bound::

   u_fft.stage[3].multiply.digits_im[14]$_DFF_P_/SI  868.97  0.90  868.07 (MET)

The placement check now times every listed pin and fails only where no bound
reaches it. With the scan_in bounds taken out of a copy of the constraints it
failed on all 16 pins, as it should.

Not checked here
----------------

Hold, the test modes, congestion beyond the global router's estimate (0
congested cells in every run) and clock insertion are not judged at this
stage. The worst paths at 128 points were the forward transform's stage 3 and
4 multipliers (-1.7 to -6.3 ps). Run 02c met timing everywhere at SS.
