r28: release 2.0, outline, clock tree spacing and repair margin
=================================================================

Commits 7a8f699 (outline) and 01c8da6 (settings). Trial builds of release 2.0
in build folders of their own (``make r20-cts-power R20_BUILD=... R20_FLOW_CONFIG=...``,
then ``make idle-power`` on the routed ones), each a copy of flow/r20/config.mk
with one or two settings changed, judged by the own idle-power check after
the tree step and, for the chosen one, on the routed layout and by
``signoff run signoff/colobus_spg_2.toml --only slack,electrical,clocks,frozen``
and ``--only power``.

The outline. r27's layout was not on release 1.4's outline. The base script
sizes the core from the netlist, and release 2.0's netlist is smaller (no
hold multiplexers): it gave a die of 1723.68 x 1364.58 um against release
1.4's 1735.20 x 1375.92 um. On that outline the top grid stripe met the top
row's rail, and the router left four TopVia1 shorts at (831, 1353) and
(907, 1353) um, which the r27 record did not see because its partial
sign-off left out drc and frozen. flow/r20/core_size.tcl now keeps release
1.4's outline (starting utilization 50.3%); every trial below is on it, and
the frozen check passes (3 of 3 items: pins, pin order, outline).

Trials after the tree step (own full-load standard-cell power, placement
parasitics; these read about 2 mW below the routed figure):

.. list-table::
   :header-rows: 1

   * - trial
     - settings against r27's
     - mW (sequential, combinational, clock)
     - timing repair, hold, clock cells
   * - base
     - none (tree cells 150 um apart, skew bound 0.35 ns, 0.25 ns of setup kept)
     - 39.530 (17.250, 17.079, 5.201)
     - 5,881, 1,507, 1,460
   * - a
     - no setup kept at repair
     - 38.871 (17.254, 16.710, 4.907)
     - 5,683, 1,292, 1,328
   * - b
     - a, skew bound 0.2 ns
     - 39.244 (17.259, 16.838, 5.147)
     - 5,458, 1,563, 1,437
   * - c
     - b, tree cells 300 um apart
     - 38.295 (17.279, 16.567, 4.448)
     - 5,498, 1,092, 996
   * - d
     - a, no cells kept from global placement
     - 39.210 (17.599, 16.771, 4.841)
     - 3,726, 902, 1,368, and 3,319 fanout buffers
   * - e
     - b, tree cells 450 um apart
     - 38.697 (17.274, 16.575, 4.848)
     - 5,624, 1,073, 948
   * - f
     - a, tree cells 300 um apart (skew bound 0.35 ns)
     - 38.757 (17.276, 16.541, 4.941)
     - 5,564, 1,057, 950
   * - g
     - c, tree built from inverters and the two largest buffers (-buf_list)
     - 40.935 (17.262, 16.639, 7.033)
     - 1,058 tree cells, skew 395 ps
   * - h2, h3
     - c, each bin SRAM's branch moved two or three levels up its tree
       before repair, to spare the hold cells on the transform's row
     - stopped at the tree step: hold repair added 1,090 and 1,101 cells
       (c: 1,092)
     -

A tree built from inverters alone did not reach its root (CTS-0900). A
power-recovery pass after the tree (repair_timing -recover_power 100 with
0.4 ns of setup kept) changed no cell and was dropped.

Trial c became release 2.0's settings (flow/r20/config.mk): tree cells 300 um
apart, the skew bound back at release 1.0's 0.2 ns, no setup kept at repair.
The build from the committed settings (``make r20-layout``, 8 threads) gave
the same final DEF as trial c (MD5 e3b4e579...). The margin for later
metal-only fixes stays the sign-off's goal of 0.25 ns of setup.

.. code-block:: text

   core_size: release 1.4's outline kept, core 1687.20 x 1353.24 um, die 1735.20 x 1375.92 um, starting utilization 50.3%
   [INFO CTS-0018]     Created 985 clock buffers.
   [INFO CTS-0901]  Latency 1261.1 - 1545.9 ps, skew 284.8 ps, largest slew at a register 198.6 ps, wire 127569 um
   [INFO DRT-0199]   Number of violations = 0.
   idle_power: layout burst: 40.616 mW in standard cells (sequential 16.963, combinational 17.170, clock 6.484)
   PASS  frozen       3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=8.333 setup_slack_ns=0.55203 hold_slack_ns=0.056479
   PASS  power        4 of 4 items passed
   figures: power_mw=73.228   (macro_power_mw 28.644, so 44.584 mW of standard cells)

Routed standard-cell power by role, own analysis at full load
(scripts/power_roles.py on the own check's per-instance power; release 1.4's
column is the sign-off's, r26, and counts the flip-flops' clock pins about
twice):

.. list-table::
   :header-rows: 1

   * - role
     - release 1.4 (sign-off, r26)
     - r27 (own)
     - r28 (own)
   * - flip-flops
     - 4,654, 26.290 mW
     - 4,654, 17.028 mW
     - 4,654, 16.962 mW
   * - clock tree
     - 1,215, 7.459
     - 1,508, 7.133
     - 1,022, 6.397
   * - timing repair
     - 5,332, 6.109
     - 6,116, 7.323
     - 5,498, 6.736
   * - hold and delay cells
     - 1,727, 0.942
     - 2,185, 1.098
     - 1,262, 0.853
   * - fanout and slew buffers
     - 947, 0.538
     - 901, 0.497
     - 918, 0.546
   * - logic
     - 27,231, 8.531
     - 24,881, 8.914
     - 25,164, 9.079
   * - root-level gates, ports, spares and ties, reset and scan-enable trees
     - 0.042
     - 0.042
     - 0.042
   * - total
     - 49.911 (sign-off)
     - 42.037 (own)
     - 40.616 (own); sign-off 44.584

What paid. Spacing the tree's cells took 464 cells out of the tree and,
with fewer late branches, 471 hold cells at the tree step (b to c); the clock network fell by
0.74 mW routed. Keeping no setup at repair took out 618 timing repair cells
against r27. Together with the outline, r28 is 1.42 mW below r27 and
4.10 mW below release 1.4 in the own analysis; the sign-off's figure is
5.33 mW below release 1.4's and meets its limit of 45.4 mW.

What did not. The own goal of 40.2 mW is missed by 0.42 mW. Of what is
left, the bin buffer's row to the lanes takes 1,082 repair buffers and
3.55 mW on wires that the floorplan sets; the tree's 648 leaves take
3.34 mW at up to 8 registers each, the library's fanout limit; the
transform's row takes 802 delay cells (0.80 mW) against the bin SRAMs'
0.385 ns hold time at the fast corner, and moving the SRAM branches up
their tree did not reduce them. The goal stays in signoff/pending with its
figure and these causes.
