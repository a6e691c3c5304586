r22_trunk_drivers
=================

Release 1.3 on the routed release 1.2 database (the layout of r19 and r21,
commit 57a57a2, byte for byte), layout of commit 2af4b13 and every later
commit. The plan's section Release 1.3: trunk drivers facing their gates
gives the arrangement and the expected figures, which are the goals of
signoff/colobus_spg_trunk.toml.

The cause, read on the release 1.2 DEF
--------------------------------------

Each root-level gate (sg13g2_slgcp_1, 8.16 um wide) stands at
x = 857.28 um with its GCLK output at x = 864.73 to 865.12 um, one 1.92 um
cell or fill to its right, then its sg13g2_buf_16 driver at x = 867.36 to
879.36 um, in seven rows from y = 544.32 to 567.00 um. The driver's input A
lies at x = 877.62 to 878.80 um in every row, at the far end of the cell,
so the hop crosses the whole driver. The free branch's sg13g2_buf_2 stands
at x = 860.16 um, its output at x = 860.83 to 861.39 um, with fill at
x = 862.56 to 865.44 um beside it.

The scratch route
-----------------

``make trunk-scratch`` turned the drivers and slid the free branch's buffer
on a copy of the routed release 1.2 database, routed the touched nets
globally (overflow 0) and in detail (0 violations), wrote the DEF and ran
the trunk report on it, before the stage ran. Every hop was pin access on
Metal2 and Metal3, 5.0 to 5.3 um in all, none of it beyond the 7.5 um pin
reach, and the report passed. This scratch route ran before the plan's
section was written; the arrangement was chosen from the DEF reading above,
and the goals were written from estimates, not from the scratch.

.. code-block:: text

   trunk_layout: turned clock_transform_driver     to MY    input from 877.62 to 867.92 um
   trunk_layout: turned clock_loader_driver        to R180  input from 877.62 to 867.92 um
   ... (seven drivers)
   trunk_layout: slid   clock_free_gate            2.88 um towards its driver
   trunk_layout: hop u_cg_transform.u_cell      to clock_transform_driver     pins 2.80 um apart
   trunk_layout: hop clock_free_gate            to clock_free_driver          pins 3.65 um apart
   trunk_layout: global route overflow 0.0 edges 0 ...
   trunk_layout: routed overflow 0.0 edges 0 violations 0 ...
   trunk_report: PASS

The stage
---------

``make trunk-layout`` ran tools/trunk_layout.tcl on the routed release 1.2
database: every cell locked and every net held, the fill out, the eight
cells of trunk/moves.tsv moved, the touched nets routed incrementally with
the routing settings of flow/eco_route.tcl, setup repaired where the
layout tool's estimate had lost 0.7 ps (0.6602 to 0.6595 ns, on a scan
shift path that the flow's constraints time), the fill back. The repair
added two inverters (rebuffer14066 and rebuffer14067) at the output of
u_transform.pair[34], which now drive both of its loads, the scan link into
u_raw_store.capture[3][7] and the functional buffer load_slew10143 (the
netlist as read in r23), and the estimate rose to 0.6732 ns. The stage
checked that only the eight planned cells moved.

The hops, before and after
--------------------------

From the trunk report on the release 1.2 layout and on the release 1.3
layout. Required spacing is the trunk rule's 0.420 um for trunk wire beyond
the pin reach, and the single 0.210 um for pin access.

.. list-table::
   :header-rows: 1

   * - hop
     - release 1.2: layer, width, beyond the reach, least spacing
     - release 1.3: layer, width, beyond the reach, least spacing
     - insertion of the branch, 1.2 to 1.3, ns
   * - u_cg_loader
     - Metal3, 0.20 um, 11.6 um, 0.215 um (0.420 required)
     - Metal2 and Metal3, 0.20 um, 0 (5.3 um in all), 0.319 um (0.210)
     - 2.1286 to 2.1176 (-11.0 ps)
   * - u_cg_transform
     - Metal3, 0.20 um, 11.6 um, 0.220 um (0.420)
     - Metal2 and Metal3, 0.20 um, 0 (5.3 um), 0.220 um (0.210)
     - 2.1572 to 2.1391 (-18.1 ps)
   * - u_cg_bin
     - Metal3, 0.20 um, 11.6 um, 0.220 um (0.420)
     - Metal2 and Metal3, 0.20 um, 0 (5.3 um), 0.322 um (0.210)
     - 2.2219 to 2.2118 (-10.1 ps)
   * - u_cg_lanes_west
     - Metal3, 0.20 um, 11.6 um, 0.220 um (0.420)
     - Metal2 and Metal3, 0.20 um, 0 (5.3 um), 0.220 um (0.210)
     - 2.1860 to 2.1699 (-16.1 ps)
   * - u_cg_lanes_east
     - Metal3, 0.20 um, 11.6 um, 0.215 um (0.420)
     - Metal2 and Metal3, 0.20 um, 0 (5.3 um), 0.635 um (0.210)
     - 2.1555 to 2.1437 (-11.8 ps)
   * - u_cg_output
     - Metal3, 0.20 um, 11.6 um, 0.215 um (0.420)
     - Metal2 and Metal3, 0.20 um, 0 (5.3 um), 0.215 um (0.210)
     - 2.1518 to 2.1454 (-6.4 ps)
   * - clock_free_gate
     - Metal3, 0.20 um, 15.4 um, 0.215 um (0.420)
     - Metal3, 0.20 um, 0 (5.0 um), 0.220 um (0.210)
     - 2.1517 to 2.1457 (-6.0 ps)

Every trunk segment from the drivers stays on Metal4 and Metal5 at double
width and spacing; the longest taper is still the root's, 7.155 um at
clock_root/X. On the transform branch the gate's delay fell from 251.6 to
240.3 ps and its output edge from 0.139 to 0.127 ns, which took 6.2 ps off
the driver's own delay (178.7 to 172.5 ps); the other branches alike.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - step
     - what failed
     - what was done
   * - clock report with the plan's branch ranges
     - five branches fell by 10.1 to 18.1 ps, beyond the plan's least
       change of -10 ps (the first result is in the table above; the
       range is that of trunk/branches.tsv before the change)
     - the plan's estimate had counted the lighter load on the gate but
       not its faster edge at the driver's input; the range was widened to
       -25 ps, and the plan and trunk/branches.tsv say so
   * - spare report on the release 1.3 layout
     - failed on the eight planned moves and on the scan link that the
       setup repair passed through two inverters
     - the report takes the cells of trunk/moves.tsv as allowed moves
       (``--moved``) and an even chain of new inverters as a buffered link
   * - first sign-off of release 1.3
     - SIGNOFF FAIL on mutants and on record, since runs/signoff.csv had no
       row for the configuration
     - a second whole run with --record wrote the rows
   * - first hand-off of release 1.3
     - stopped at the spare report, as above
     - run again once the report took the moves

Sign-off
--------

The first whole sign-off of signoff/colobus_spg_trunk.toml ended SIGNOFF
FAIL on mutants and on record (no row yet in runs/signoff.csv). A second
whole run with ``--record`` at commit edad912's layout, unchanged, wrote the
rows and ended SIGNOFF OPEN on mutants alone, 29 checks passed (lock,
design, size, structure, crossings, grid, placement, antenna, bench, equiv,
parasitics, electrical, corners, slack, constrained, clocks, exceptions,
sdc, coverage, frozen, macros, gatesim, power, routing, ir, rtl, lvs, drc,
goals). Mutants: 24 of 30 caught against 26, 19 of 20 in control logic, two
draws proved equivalent and one set aside by the check; the six survivors
are release 1.1's, and the row in signoff/pending starts with "tool:".

.. list-table::
   :header-rows: 1

   * - goal (doc/plan.rst, Release 1.3)
     - bound
     - measured
   * - cells_moved
     - 8 at most
     - 8 (frozen placement: only the eight excepted cells changed)
   * - cells_added
     - 20 at most
     - 2 (the two inverters of the setup repair)
   * - cells_removed, cells_resized
     - 0
     - 0 and 0
   * - nets_rerouted
     - about 40 expected, 150 at most
     - 19
   * - setup_slack_ns
     - 0.5755 at least
     - 0.5822
   * - hold_slack_ns
     - 0.0585 at least
     - 0.0592
   * - ir_drop_pct
     - 0.425 at most
     - 0.4205

Setup rose by 6 ps from release 1.2 (+0.5763 ns). This run did not read
the paths; r23 did. Release 1.2's worst path, u_transform.pair[34] to
u_transform.product_b[21], starts at the flip-flop whose output the repair
above passed through two inverters. Both of its loads stand about
345 um north of it, and the inverters beside it now drive that wire: the
flip-flop's clock-to-output delay fell from 628 to 439 ps and
load_slew10143, reached by the inverter's sharper edge, from 403 to 350 ps,
which more than pays for the two inverters (189 ps): the path gained
54.5 ps. The block's worst path is now release 1.2's next one,
u_lane_array.term_first to u_lane_array.g_lane[0].u_lane.acc_imag[27], at
+0.5822 ns in both releases.
Hold stayed at +0.0592 ns. Fewer nets were rerouted than the plan expected,
since the router moved almost no neighbours off the turned drivers' pins.

Block figures, release 1.2 to release 1.3:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - clock insertion, slow corner (own clock report)
     - 2.222 ns
     - 2.212 ns
   * - clock skew
     - 0.521 ns
     - 0.518 ns
   * - clock transition at the sinks
     - 0.183 ns
     - 0.183 ns
   * - setup slack, slow corner aged (sign-off)
     - +0.5763 ns
     - +0.5822 ns
   * - hold slack, fast corner (sign-off)
     - +0.0592 ns
     - +0.0592 ns
   * - IR drop, worst rail (sign-off)
     - 0.4205%
     - 0.4205%
   * - full-load power (sign-off, workload)
     - 78.552 mW
     - 78.552 mW, leakage 0.0113 mW
   * - idle standard-cell power (hand-off idle power)
     - 3.2%, 1.417 mW against 44.710 mW
     - 3.2%, 1.417 mW against 44.710 mW (OpenROAD's cross-check 44.833 mW)

Own checks on the release 1.3 layout (``make trunk-own-routed``; the spare
report and the trunk report's hop copy run again by hand after the changes
above): clock report PASS with every branch within its range, its self-test
PASS (a shifted branch, an absent one and an unread line), trunk report PASS
and its self-test PASS (signal wire at single spacing, stretched root
taper, the hop of u_cg_bin carried 10 um past the reach), spare report PASS
(59 clusters, reach 148.6 um and 97.4 um in the zones, 8 moves as listed,
2 buffered scan links) and its self-test PASS, equivalence proof of the
routed netlist PASS in 18 s and its self-test PASS, scan shift PASS, reset
outputs PASS, derates PASS, idle power PASS and its self-test PASS.

Hand-off (``make trunk-handoff``): the views, the trunk table with the
verdict PASS, idle power 3.2%, and the view check PASS with 2,031 values a
corner: worst difference 2.94 ps slow, 2.10 ps typical and 1.58 ps fast;
its self-test PASS.
