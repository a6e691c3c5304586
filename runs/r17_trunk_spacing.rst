r17_trunk_spacing
=================

Commits 9437dca and 91fba23, on the routed 1.0 layout (commit 29adcc5, as in
r13 and r14) and on the release 1.1 ECO layout of r16. The clock trunks carry
a non-default rule of double width and double spacing, but the sign-off's
routing check holds such nets to the LEF's spacing only:

.. code-block:: text

   note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

and the trunk report checked width alone. It now measures, for every wire
of every trunk segment and of every hop from a root-level gate to its strong
buffer, the width and the edge-to-edge distance to the nearest other shape on
the same layer: other nets' wires and vias, the supply grid, cell and macro
pins and obstructions, blockages and fill. Double-width trunk wires on
Metal4 and Metal5 must clear twice the layer's spacing (or the width table's
value, if larger). Pin-access tapers within 10 um of a pin, and wires off
Metal4 and Metal5, need the single spacing and are listed but not failed.
The hand-off trunk table gains the least distance and the required one for
each layer and width, and a row for each hop.

On the 1.0 layout, 152 wires were measured in 0.7 s:

.. code-block:: text

   trunk_report: trunk Metal4   23 wires, least 0.495 um against 0.420 required, 1.18 times (clock_transform_trunk to clknet_6_4_0_clock_lanes_east_leaves)
   trunk_report: trunk Metal5   21 wires, least 0.420 um against 0.420 required, 1.00 times (clock_loader_trunk to VSS special)
   trunk_report: pin   Metal4    9 wires, least 0.660 um against 0.240 required, 2.75 times (clock_root_trunk to _10917_)
   trunk_report: off   Metal3    7 wires, least 0.215 um against 0.210 required, 1.02 times (u_cg_output.gclk to net4239)
   trunk_report: PASS (every trunk wire on Metal4 or Metal5 at 2.0 times the width and 2.0 times the spacing, but pin access within 10.0 um)

The tightest trunk wire is a Metal5 piece of the loader's trunk, whose
corner is 0.4201 um from the corner of a VSS via stack's Metal5 (0.26 um
across and 0.33 um up), so it meets twice the spacing with nothing to
spare, measured corner to corner. Each hop from a root-level gate to its
strong buffer runs 14.6 um (17.4 um for the free branch's stand-in) on
Metal3 at 0.20 um with a Metal2 drop of 1.04 um, at the single spacing. The
plan sets the double rule on the trunks, not on these hops, so they are
reported with layer, width and length and not failed.

The self-test (``make trunk-report-selftest``, in ``make own-routed`` and
``make eco-own-routed``) adds a 2 um wire of a signal net on Metal4 at
0.21 um from the longest trunk wire, away from any pin, and passes only when
the report fails on that wire alone:

.. code-block:: text

   trunk_report: FAIL root clock_root: spacing of clock_root_trunk on Metal4 at (863.800 12.820) (864.200 549.980), 0.400 um wide, 0.210 um from _00001_, 0.420 um required
   trunk-report-selftest: PASS, the report fails on the damaged trunk wire alone

The report passes on the ECO layout of r16 with the same least distances.
Not checked: the trunk vias' own metal, end-of-line and cut-layer rules, and
shapes farther than 5 um from a wire (none is needed at twice 0.21 um).
