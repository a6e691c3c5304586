r14_release
===========

Release 1.0, from a clean checkout of commit fa24c3a beside the locked
limits, with nothing built before: ``make signoff`` (20 minutes at 8
threads), then ``signoff run signoff/colobus_spg.toml --release`` (11
minutes), then ``make handoff``, ``make view-check`` and ``make
view-check-selftest`` on the database that both judged (5 minutes). The
layout is the one of r08 and r13.

Sign-off
--------

``make signoff`` ends SIGNOFF OPEN with 29 checks passed, the lock check
among them, and mutants open on its pending row. The release bars allow
nothing open, so the release run ends SIGNOFF FAIL on mutants alone. Its DRC
leaves out the kit's extra rules, which the command skips at a release of
over 10,000 cells.

.. code-block:: text

   make signoff:
   SIGNOFF OPEN colobus_spg (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   figures: bench_burst_cycles=77873 synth_cells=35293 die_area_um2=2.3875e+06 core_area_um2=2.2832e+06
            cell_area_um2=6.4926e+05 power_mw=78.49 setup_slack_ns=0.55731 hold_slack_ns=0.058987

   --release:
   FAIL  mutants      1 of 2 items passed, 552 s
   SIGNOFF FAIL colobus_spg (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The project's own checks, from ``make signoff``:

.. code-block:: text

   clock_report: clk      insertion 2.220 ns at u_bin_buffer.row[192]$_DFF_PP0_/CLK
   clock_report: clk      skew      0.527 ns (latest less earliest late arrival)
   trunk_report: PASS (every trunk wire on Metal4 or Metal5 at 2.0 times the width, but pin access within 10.0 um)
   layout_targets: utilization 51.7% at the start of placement
   layout_targets: PASS
   damage_placed_def: PASS, the layout targets caught all 3 damaged copies
   scan_shift: PASS in 1 s, every chain gives its pattern back after its own length
   scan-shift-selftest: PASS, the shift fails on the cut chain
   reset_outputs: PASS in 0 s, resp_ready, sol_valid, sol_bin, sol_index, scan_out and ring_out known after reset, sol_data with sol_valid
   derate_check: PASS in 3 s, 6 sessions
   idle_power: PASS in 103 s, 3.2% by the layout tool's power analysis, within the limit of 15%, and 3.2% by OpenROAD's as the cross-check
   idle-power-selftest: PASS, the check fails with the clock gates held open

The activity check and its self-test run in ``make ci``; the CI trial of the
same commit passed them (12 of 12 runs, and the self-test failing the
workload run with the loader's gate held open).

Hand-off views
--------------

``make handoff`` wrote the GDS, the abstract, the netlist with the scan
chains, the scan description (9 chains, 4,640 flip-flops), the pin table,
the SPEF and the late and early timing views of the three corners, six
resolved SDCs, the trunk table and the idle-power figure, with a SHA256SUMS
file. The view check read the abstract and the slow and fast views into a
harness of three copies:

.. code-block:: text

   view_check: pins: 118 signal pins and 45 supply straps in the abstract, 141 obstructions, 0 faults
   view_check: timing slow_1p08V_125C: 2031 values of three copies compared, worst difference 2.96 ps, 0 faults
   view_check: timing fast_1p32V_m40C: 2031 values of three copies compared, worst difference 1.59 ps, 0 faults
   view_check: scan: 9 chains of 4640 flip-flops traced in the netlist, 0 faults
   view_check: gds: one top cell, 59 of 59 placed masters with their layout, 1735.20 x 1375.92 um
   view_check: PASS in 41 s, tolerance 5 ps
   view_check: selftest: abstract with resp_data[3] and resp_data[4] swapped gives 3 faults
   view_check: selftest: slow views handed in as the fast ones give 2031 faults
   view_check: selftest: PASS, both damaged inputs failed, in 2 s

Worst difference of the abstract from flat routed timing, by corner, mode
and kind of value, over the three copies (clock to output at 0.020 and
0.035 pF):

.. list-table::
   :header-rows: 1

   * - corner
     - mode
     - setup
     - hold
     - clock to output, late
     - clock to output, early
   * - slow_1p08V_125C
     - func (resp\_, sol\_)
     - 0.01 ps
     - 0.00 ps
     - 0.48 ps (resp_ready)
     - 0.46 ps (sol_data[19])
   * - slow_1p08V_125C
     - shift (ring\_, scan\_)
     - 0.01 ps
     - 0.00 ps
     - 2.96 ps (scan_out[4])
     - 2.59 ps (scan_out[4])
   * - fast_1p32V_m40C
     - func (resp\_, sol\_)
     - 0.01 ps
     - 0.00 ps
     - 0.38 ps (resp_ready)
     - 0.35 ps (resp_ready)
   * - fast_1p32V_m40C
     - shift (ring\_, scan\_)
     - 0.01 ps
     - 0.00 ps
     - 1.59 ps (scan_out[4])
     - 1.44 ps (scan_out[4])

Not checked
-----------

The typical corner's views were written but not compared with flat timing.
No chip-level run has read the views, and nothing has routed to the abstract
or run DRC on it. Metal density was not checked, and DRC and LVS treat the
SRAMs as black boxes. The mutation check stays open as recorded in r09.
