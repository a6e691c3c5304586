r10: hand-off views and their check
===================================

The hand-off views were built from a copy of the routed design that
``make gds`` made at commit 3e1bd0e, with the scripts of commit a3ef97d, and
checked as the chip team reads them. All three targets passed.

.. code-block:: text

   make handoff DESIGN_OUT=<copy of build/colobus_spg> HANDOFF_DIR=build/colobus_spg/handoff
   make view-check DESIGN_OUT=<same copy> HANDOFF_DIR=build/colobus_spg/handoff
   make view-check-selftest DESIGN_OUT=<same copy> HANDOFF_DIR=build/colobus_spg/handoff

The three took 4 min 54 s together, on at most four threads: the three
corners' timing sessions side by side on one thread each, then the idle-power
check on four.

Cause and fix
-------------

The first views came from ``write_timing_model``. Its setup value for
resp_data[0] at the slow corner was -0.985 ns whether the sign-off derates and
uncertainty were set or not, which is the underated figure. The flat routed
timing with the derates gives -0.859 ns. The model leaves the derates out,
and a setup or hold value mixes late and early paths, so no derate that the
chip applies afterwards can restore it. The timing views are now measured on
the flat routed design with the sign-off derates of each corner and written
as two files a corner: setup, recovery and hold against the clock pin in
both, clock to output as late arrivals in one and early arrivals in the
other.

Three faults met on the way were mended before the recorded run:

* ``write_sdc`` leaves out ``set_timing_derate``, so the resolved SDCs had no
  derates. Each derate is now recorded as the constraints set it and added.
* After ``set_load`` the timer kept the output nets' reduced models, so the
  clock to output tables gave one value for every load up to 0.02 pF. The
  SPEF is now read again after each load.
* Reading an arrival before any search crashed OpenROAD (signal 11 in
  ``Graph::pinVertices``) in the flat sessions of the check. A first search
  now builds the graph.

Results
-------

.. code-block:: text

   handoff: abstract with 120 pins and 136 TopMetal1 obstructions between the straps
   handoff: 9 scan chains with 4640 flip-flops
   handoff: slow_1p08V_125C parasitics and late and early views written, RC scaled by 1.12,
            59 inputs and 57 outputs, no hold arc for rst_n, ring_rst_n
   trunk_report: 29 rows written to build/colobus_spg/handoff/colobus_spg_trunks.csv
   trunk_report: PASS (every trunk wire on Metal4 or Metal5 at 2.0 times the width, ...)
   idle_power: PASS in 114 s, 3.2% by the layout tool's power analysis, within the limit
               of 15%, and 3.2% by OpenROAD's as the cross-check
   view_check: pins: 118 signal pins and 45 supply straps in the abstract, 141 obstructions, 0 faults
   view_check: timing slow_1p08V_125C: 2031 values of three copies compared, worst difference 2.96 ps, 0 faults
   view_check: timing fast_1p32V_m40C: 2031 values of three copies compared, worst difference 1.59 ps, 0 faults
   view_check: scan: 9 chains of 4640 flip-flops traced in the netlist, 0 faults
   view_check: gds: one top cell, 59 of 59 placed masters with their layout, 1735.20 x 1375.92 um
   view_check: PASS in 41 s, tolerance 5 ps
   view_check: selftest: PASS, both damaged inputs failed, in 2 s

The largest difference between the harness and the flat timing, by corner,
mode and kind, over the three copies (view less flat, ps):

.. list-table::
   :header-rows: 1

   * - corner
     - mode
     - setup
     - hold
     - clock to output, 0.020 pF
     - clock to output, 0.035 pF
   * - slow_1p08V_125C
     - func (resp\_, sol\_)
     - 0.01
     - 0.00
     - +0.47 (sol_data[19])
     - -0.48 (resp_ready)
   * - slow_1p08V_125C
     - shift (ring\_, scan\_)
     - 0.01
     - 0.00
     - -0.40 (scan_out[5])
     - -2.96 (scan_out[4])
   * - fast_1p32V_m40C
     - func (resp\_, sol\_)
     - 0.01
     - 0.00
     - +0.03 (resp_ready)
     - -0.38 (resp_ready)
   * - fast_1p32V_m40C
     - shift (ring\_, scan\_)
     - 0.01
     - 0.00
     - +0.03 (scan_out[8])
     - -1.59 (scan_out[4])

Setup and hold agree to the written rounding. At 0.020 pF, a point of the
load table, clock to output agrees within 0.5 ps; at 0.035 pF the linear
interpolation of the table gives up to 3.0 ps. scan_en is held by case
analysis in the shift mode, so it is not compared there, and test_mode lies
outside the compared ports.

The self-test swapped the shapes of resp_data[3] and resp_data[4] in a copy of
the abstract, which gave three faults (both pins away from the DEF's place,
and the west edge out of order at position 7), and handed in the slow views
as the fast ones, which gave 2031 faults (resp_ready late at 0.020 pF, for
one, 3.505 ns in the view against 1.331 ns flat).

Not checked
-----------

* The typical views are written but not compared with flat timing. The
  check covers the slow and fast corners only.
* The resolved SDCs were read by the check with their port delays,
  drivers, uncertainty and exceptions set aside. Their slack was not
  compared with sign-off's report.
* The abstract's arcs count from an ideal clock edge at the clock pin. How
  the block's latency changes with the slew of the chip's clock driver is
  not in the views, and the views give no clock latency of their own for
  the chip's tree.
* Interpolation at loads other than 0.035 pF was not measured.
* The three copies were placed in the harness but not routed. No router or
  DRC has read the abstract, and its antenna data were not checked.
* The hand-off GDS was checked for its top cell, outline and placed masters
  only. It went through no DRC or LVS beyond those of sign-off on the same
  layout (r08).
* The scan description was compared with the netlist's chains. A shift
  through them is the separate scan-shift check, which was not run here.
* The views have not been read by a chip-level run.
