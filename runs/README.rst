Runs
====

Each row is a run at LANES = 8 that decided something, with a record of its
own beside this page. Setup figures are at slow_1p08V_125C with the
5% OCV and the aging derate (late cell derate 1.113), hold at
fast_1p32V_m40C. Area is the core area, and utilization the starting one.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS, ns
     - TNS, ns
     - hold, ns
     - overflow
     - DRC
     - core, mm2 (utilization)
   * - r01_first_synthesis
     - 13b0bd0
     - synthesis
     -
     -
     -
     -
     -
     - 520,881 um2 of cells
   * - r02_reset_recovery
     - 9a8cc07
     - detailed placement
     - -1.432, then +0.407
     -
     -
     -
     -
     - 2.284 (52%)
   * - r03_clock_tree
     - 9a8cc07
     - clock tree
     -
     -
     - -2.634 before repair
     -
     -
     - 2.404 (46.7%)
   * - r04_congestion
     - 9a8cc07
     - global route
     -
     -
     -
     - 31,007, then 2
     -
     - 2.284, then 2.404
   * - r05_routed_slews
     - 9a8cc07
     - detailed route
     - +0.533
     - 0
     - +0.061
     - 2
     - 0
     - 2.404 (46.7%)
   * - r06_first_signoff
     - 9a8cc07
     - whole sign-off
     - +0.533
     - 0
     - +0.061
     - 2
     - 0
     - 2.404 (46.7%)
   * - r07_core_at_52
     - 29adcc5
     - detailed route
     - -0.377 placed, +0.669 at global route
     - -1.540 placed, 0 routed
     - +0.059
     - 12, then 0
     - 0
     - 2.283 (51.7%)
   * - r08_signoff_at_52
     - 29adcc5
     - whole sign-off
     - +0.557
     - 0
     - +0.059
     - 0
     - 0
     - 2.283 (51.7%)
   * - r09_mutants
     - 3a9c20e
     - RTL, testbench and mutation check
     -
     -
     -
     -
     -
     -
   * - r10_handoff_views
     - a3ef97d
     - hand-off views of the r08 layout and their check in a three-copy
       harness
     -
     -
     -
     -
     -
     - 2.283 (51.7%)
   * - r11_idle_power
     - 3bdaabc
     - own idle-power check on the r08 layout
     -
     -
     -
     -
     -
     - 2.283 (51.7%)
   * - r12_size
     - 51eeb6a
     - synthesis by unit, cell census of the r07 and r08 layout
     -
     -
     -
     -
     -
     - 2.283 (51.7%)
   * - r13_closure
     - 9933f67
     - whole sign-off and own checks from a clean checkout
     - +0.557
     - 0
     - +0.059
     - 0
     - 0
     - 2.283 (51.7%)
   * - r14_release
     - fa24c3a
     - release 1.0: whole sign-off, release bars, hand-off views and their
       check from a clean checkout
     - +0.557
     - 0
     - +0.059
     - 0
     - 0
     - 2.283 (51.7%)
   * - r15_equiv_routed
     - 1f95983
     - equivalence proof of the routed netlist
     -
     -
     -
     -
     -
     - 2.283 (51.7%)
   * - r16_eco
     - 4d2d216
     - release 1.1 ECO on the routed 1.0 database, its sign-off but the
       bench classes, own checks and hand-off views
     - +0.557
     - 0
     - +0.059
     - 0
     - 0
     - 2.283 (51.7%)
   * - r17_trunk_spacing
     - 91fba23
     - trunk spacing against twice the layer spacing on both layouts
     -
     -
     -
     -
     -
     - 2.283 (51.7%)
   * - r18_release_1_1
     - 3843de5
     - release 1.1: make signoff of both releases and the ECO's hand-off
       views from a clean checkout
     - +0.557
     - 0
     - +0.059
     - 0
     - 0
     - 2.283 (51.7%)
   * - r19_spares
     - 9fae9cf
     - release 1.2: spare clusters on the routed release 1.1 database, its
       sign-off, own checks and hand-off views; the trunk hops tried four
       ways
     - +0.576
     - 0
     - +0.059
     - 0
     - 0
     - 2.283 (51.7%)
   * - r20_output_timing
     - 3c3fe99
     - output timing in the specification and the benches, mutants of
       releases 1.0 and 1.1
     -
     -
     -
     -
     -
     -
   * - r21_release_1_2
     - 57a57a2
     - release 1.2: make signoff of the three releases from a clean
       checkout, each open on mutants alone
     - +0.576
     - 0
     - +0.059
     - 0
     - 0
     - 2.283 (51.7%)
   * - r22_trunk_drivers
     - 2af4b13
     - release 1.3: the seven trunk drivers turned on the routed release
       1.2 database, every hop within the pin reach, sign-off open on
       mutants alone
     - +0.582
     - 0
     - +0.059
     - 0
     - 0
     - 2.283 (51.7%)
   * - r23_release_1_3
     - 6e5415c
     - release 1.3: make signoff of the four releases from a clean
       checkout, each open on mutants alone, the trunk report passing on
       release 1.3 alone; the hand-off views of release 1.3 and their check
     - +0.582
     - 0
     - +0.059
     - 0
     - 0
     - 2.283 (51.7%)
   * - r24_discards_fix
     - dd80c12
     - release 1.4: DISCARDS stops at 15 as a metal-only fix on four spares
       of cluster c08 of the routed release 1.3 database, base layers
       frozen, eight metal and via masks changed
     - +0.582
     - 0
     - +0.059
     - 0
     - 0
     - 2.283 (51.7%)
   * - r25_release_1_4
     - efb9592
     - release 1.4: make signoff of the five releases from a clean
       checkout, the five layouts byte for byte, every own check passing on
       releases 1.3 and 1.4; release 1.4's sign-off open on mutants alone
     - +0.582
     - 0
     - +0.059
     - 0
     - 0
     - 2.283 (51.7%)
   * - r26_power_by_role
     - f124f11
     - release 1.4's standard-cell power by role, unit, repaired net and
       register bank, from the r25 sign-off's instance table; the causes of
       release 2.0's plan
     -
     -
     -
     -
     -
     -
   * - r27_release_2_0_first_layout
     - 4bf111f
     - release 2.0's first complete layout from RTL, clock gates on the banks
       that hold and spares on release 1.2's sites; own full-load power
       42.037 mW against the goal of 40.2, one transition over the limit;
       its outline was not release 1.4's (found in r28)
     - +0.585
     - 0
     - +0.066
     -
     - 4 (TopVia1)
     - 2.249 (51.8%)
   * - r28_release_2_0_tree_and_margin
     - 01c8da6
     - release 2.0 on release 1.4's outline; tree cells 300 um apart, no
       setup kept at repair; own full-load power 40.616 mW, sign-off
       standard-cell power 44.584 mW
     - +0.552
     - 0
     - +0.056
     - 0
     - 0
     - 2.283 (50.3%)
   * - r29_release_2_0
     - 40041dc, 29e7894
     - release 2.0 as built: root buffer under the gates' clock inputs and
       four spare clusters moved, so the own trunk and spare reports pass;
       sign-off OPEN on mutants alone with its record; every own check and
       the hand-off views passing; own full-load power 41.029 mW
     - +0.519
     - 0
     - +0.061
     - 0
     - 0
     - 2.283 (50.3%)
   * - r30_make_signoff_six
     - 29e7894
     - clean make signoff of the six releases (138 min): releases 1.0 to
       1.4 byte for byte and as in r25, release 2.0 as in r29, each
       sign-off open on mutants alone, own checks failing only on the
       trunk report of releases 1.0 to 1.2; CI trials 20 min 17 s and,
       without release 1.0's placement flow, 15 min 55 s
     - +0.519
     - 0
     - +0.061
     - 0
     - 0
     - 2.283 (50.3%)
   * - r31_release_2_0_activity
     - b299b36
     - RTL: the activity check on release 2.0's RTL passes (12 runs, the six
       root-level gates, each bank gate open on 0.19% to 6.65% of its
       clock's edges in the workload) and fails on both damaged copies
     -
     -
     -
     -
     -
     -
   * - r32_release_2_0_power_limits
     - 40041dc
     - analysis of release 2.0 as built: of the 0.83 mW missing from the
       own power goal, the bin SRAMs' hold cells take 0.745 mW and the
       repair buffers' own internal power 0.791 mW; no fourth layout
       attempt
     -
     -
     -
     -
     -
     -
   * - r33_release_2_0_glitch_power
     - 88e9b28
     - glitch power of release 2.0 over one bin period at full load: 43.188
       mW of standard cells at zero delay, 55.015 to 59.644 mW with the
       typical delays (+27% to +38%)
     -
     -
     -
     -
     -
     -
   * - r34_release_2_0_config_reset
     - b78a8d8, 24c8266
     - release 2.0 with r20/ring.patch, laid out once: a configuration
       written while rst_n is low is used by the first burst (the new bench
       passes, and fails without the patch); sign-off OPEN on mutants alone,
       now drawn on release 2.0's RTL; every own check passing, the
       utilization miss listed; own full-load power 41.252 mW
     - +0.439
     - 0
     - +0.081
     - 0
     - 0
     - 2.283 (50.2%)
   * - r35_make_signoff_six
     - d8d022a
     - clean make signoff of the six releases (74 min): releases 1.0 to 1.4
       byte for byte as in r25 and r30, release 2.0 as in r34; every
       sign-off open on mutants alone (release 1.4 now 24 of 30); own checks
       failing only on the trunk report of releases 1.0 to 1.2
     -
     -
     -
     -
     -
     -
   * - r36_release_2_0_mend_eco
     - d7780d3, 85efdc6, 5d5759c
     - release 2.0 as r29's layout with the configuration reset mend as an
       ECO (new registers linked inside the register ring) and 235 delay
       cells made smaller where hold keeps 0.1 ns: own full-load power
       40.997 mW against r34's 41.252; sign-off OPEN on mutants alone (24
       of 30); every own check passing; the idle-power check now holds the
       listed figure and fails on r34's layout
     - +0.519
     - 0
     - +0.061
     - 0
     - 0
     - 2.283 (50.2%)
   * - r37_make_signoff_six
     - 0e701a4
     - clean make signoff of the six releases (69 min): releases 1.0 to 1.4
       byte for byte as in r25 and r30, release 2.0 as in r36; every
       sign-off open on mutants alone (release 2.0 23 of 30 under the load,
       24 in r36); own checks failing only on the trunk report of releases
       1.0 to 1.2
     -
     -
     -
     -
     -
     -
