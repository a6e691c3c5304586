r13_closure
===========

``make signoff`` on a clean checkout of commit 9933f67, with nothing built
before, in 20 minutes at 8 threads. The layout is the one of r08 (commit
29adcc5): the pin order now comes from a committed file, and the routed DEF
that the flow writes is byte for byte the same as before that change. The
checkout had no copy of the locked limits beside it, so the lock check had
nothing to compare there; in the working repository it passes (2 of 2).

.. code-block:: text

   PASS  slack        39 of 39 items passed, 102 s
   PASS  electrical   19 of 19 items passed, 96 s
   PASS  ir           2 of 2 items passed, 445 s
   PASS  lvs          12 of 12 items passed, 467 s
   PASS  drc          3 of 3 items passed, 913 s
   OPEN  mutants      1 of 2 items passed, 623 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN colobus_spg (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

The project's own checks on the same routed design, from the same target:

.. code-block:: text

   clock_report: clk      insertion 2.220 ns at u_bin_buffer.row[192]$_DFF_PP0_/CLK
   clock_report: clk      skew      0.527 ns (latest less earliest late arrival)
   trunk_report: PASS (every trunk wire on Metal4 or Metal5 at 2.0 times the width, but pin access within 10.0 um)
   layout_targets: PASS
   damage_placed_def: PASS, the layout targets caught all 3 damaged copies
   scan_shift: PASS in 1 s, every chain gives its pattern back after its own length
   scan-shift-selftest: PASS, the shift fails on the cut chain
   reset_outputs: PASS in 0 s
   derate_check: PASS in 3 s, 6 sessions
   idle_power: PASS in 104 s, 3.2% by the layout tool's power analysis, within the limit of 15%, and 3.2% by OpenROAD's as the cross-check
   idle-power-selftest: PASS, the check fails with the clock gates held open

Every margin of r08 holds, since the layout did not change:

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r13
   * - setup slack, slow corner aged
     - +0.557 ns
     - +0.557 ns
   * - hold slack, fast corner
     - +0.059 ns
     - +0.059 ns
   * - clock skew, slow corner
     - 0.527 ns
     - 0.527 ns
   * - clock insertion, slow corner
     - 2.220 ns
     - 2.220 ns
   * - IR drop, worst rail
     - 0.42%
     - 0.42% (VSS; VDD 0.25%)
   * - idle standard-cell power
     - 3.5% (4.4% by OpenROAD)
     - 3.2% by both, with parasitics (r11)
   * - mutants caught
     - 23 of 30
     - 23 of 30, control logic 18 of 20

The one open class is mutants, held open as a limit of the check (r09,
signoff/pending). No timing or DRC fix was needed, so there is no ECO stage
in this run. The figures that sign-off records did not move, so
runs/signoff.csv stays as r08 wrote it.
