r08: whole sign-off of the 52% layout
=====================================

The layout of r07 (commit 29adcc5, rebuilt byte for byte by ``make gds`` at 8
threads) went through a whole ``signoff run signoff/colobus_spg.toml --record
-j 8`` in 19 minutes; DRC, which runs beside the other checks, took all
but a few seconds of that. It wrote
runs/signoff.csv, which later whole runs are held to.

.. code-block:: text

   PASS  lock, design, size, structure, bench 16 of 16, placement, antenna, grid,
         crossings 5 of 5, equiv 6 of 6, parasitics, electrical 19 of 19,
         corners 12 of 12, slack 39 of 39, coverage 3 of 3, clocks 16 of 16,
         constrained 19 of 19, sdc 23 of 23, exceptions, macros 15 of 15, power,
         gatesim 24 of 24, routing 6 of 6, ir 2 of 2, lvs 12 of 12, rtl 7 of 7,
         drc 3 of 3, goals
   OPEN  mutants      23 of 30 caught (at least 26), 1 proved equivalent, 1 set aside
   N/A   frozen, rebuilt, levels, faults; record (17 figures written, not compared)
   figures: bench_burst_cycles=77873 synth_cells=35293 die_area_um2=2.3875e+06
            core_area_um2=2.2832e+06 cell_area_um2=6.4926e+05 power_mw=78.49
            setup_slack_ns=0.55731 hold_slack_ns=0.058987 timed_endpoints=29209
   SIGNOFF OPEN colobus_spg (not signed off): 28 passed; open: mutants

IR drop, from the ir-only run on the same layout: 0.42% (4.999 mV) with the
sources at the TopMetal2 crossings, limit 2.5%.

Notes that the run printed and that stay open:

* rtl: 584 of 16,673 compare points, all in the lanes' product registers,
  rest on 20,000 random cycles rather than a proof.
* drc: density was not checked; the SRAMs are black boxes to DRC and LVS.
* power: activity from a zero-delay run, so glitch power is left out.
* routing: nets with a non-default rule were held to the LEF's spacing, not to
  the rule's double spacing; the trunk report checks their width and layer.

Before (r06, enlarged 2.404 mm2 core): FAIL on crossings and record, setup
+0.533 ns, hold +0.061 ns. After: crossings pass with the ring's entries, the
record is written, setup +0.557 ns, hold +0.059 ns, on the 2.283 mm2 core.

The project's own checks on the same routed DEF (``make own-routed``):

.. code-block:: text

   clock_report: clk insertion 2.220 ns, skew 0.527 ns, transition 0.183 ns; PASS
   trunk_report: PASS (every trunk wire on Metal4 or Metal5 at 2.0 times the width)
   layout_targets: utilization 51.7% at the start of placement; PASS
   scan_shift: PASS, every chain gives its pattern back after its own length
   reset_outputs: PASS
   derate_check: PASS, 6 sessions
   idle_power: PASS, idle 1.179 mW against full load 34.107 mW, 3.5% (limit 15%)

The same idle-power check run with OpenROAD's power report in place of the
layout tool's read 1.817 against 41.726 mW, 4.4%: the two differ by about 30%
on sequential power. Both are under the limit; the difference is not
explained and stays an open item.
