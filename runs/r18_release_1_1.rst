r18_release_1_1
===============

Release 1.1, from a clean checkout of commit 3843de5 beside the locked
limits, with nothing built before: ``make signoff`` (48 minutes at 8
threads), which builds release 1.0 from the RTL and release 1.1 by its ECO,
runs the own checks on both layouts and the whole sign-off of each, then
``make eco-handoff`` on the same build (5 minutes).

Both layouts are byte for byte those of the working builds: the 1.0 DEF is
the one of r14, and the 1.1 DEF the one that r16 judged.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN colobus_spg (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN colobus_spg_sat (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

   colobus_spg_sat:
   PASS  frozen       5 of 5 items passed, 116 s
   PASS  goals        8 of 8 items passed, 0 s
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   figures: synth_cells=35745 cell_area_um2=6.5078e+05 wire_length_um=2.3583e+06 power_mw=78.527
            setup_slack_ns=0.5573 hold_slack_ns=0.059217 cells_added=89 cells_removed=2 cells_resized=0
            cells_moved=0 nets_rerouted=216 ir_drop_pct=0.42 (5.04 mV) clock_skew_ns=0.484 clock_slew_ps=114.5

The survivors of both configurations are release 1.0's (signoff/pending).
Lines 100% and branches 99.6% are covered on the 1.1 sources.

A first clean run, at commit 428d196, ended the same but for the ECO's
record check, since runs/signoff.csv held no figures of colobus_spg_sat:

.. code-block:: text

   SIGNOFF FAIL colobus_spg_sat (not signed off): 29 passed; failed: record; open: mutants

The sign-off's ``--record`` on that build wrote them (commit 3843de5), and
this run repeated the whole of ``make signoff``.

Own checks
----------

.. code-block:: text

   release 1.0
   clock_report: clk      insertion 2.220 ns, skew 0.527 ns
   trunk_report: trunk Metal5   21 wires, least 0.420 um against 0.420 required, 1.00 times
   trunk_report: PASS ... 2.0 times the width and 2.0 times the spacing ...
   scan_shift: chain 3 on clk, 573 flip-flops, 96 of 96 bits back after 573 edges
   idle_power: PASS in 115 s, 3.2% by the layout tool's power analysis ...

   release 1.1
   clock_report: clk      insertion 2.221 ns, skew 0.522 ns
   trunk_report: trunk Metal5   21 wires, least 0.420 um against 0.420 required, 1.00 times
   equiv: PASS in 6 s
   equiv-routed-selftest: PASS, the proof fails on the damaged netlist
   scan_shift: chain 3 on clk, 584 flip-flops, 96 of 96 bits back after 584 edges
   reset_outputs: PASS in 0 s, ... ring_out known after reset ...
   idle_power: PASS in 115 s, 3.2% by the layout tool's power analysis ...

Every own check and self-test of both layouts passed, the layout targets
(on the 1.0 placement) among them.

Hand-off views of release 1.1
-----------------------------

``make eco-handoff`` wrote the views from the ECO database (scan
description with 9 chains and 4,654 flip-flops, trunk table with spacing,
idle-power figure) and checked them:

.. code-block:: text

   view_check: timing slow_1p08V_125C: 2031 values of three copies compared, worst difference 2.94 ps, 0 faults
   view_check: timing fast_1p32V_m40C: 2031 values of three copies compared, worst difference 1.58 ps, 0 faults
   view_check: selftest: PASS, both damaged inputs failed, in 2 s

Not run: ``signoff run --release`` for release 1.1, which would end SIGNOFF
FAIL on mutants as release 1.0's did (r14).
