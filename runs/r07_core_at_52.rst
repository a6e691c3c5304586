r07: the core back at 52% starting utilization
==============================================

r04 had routed only after growing the core to 2.404 mm2 (46.7% at the start
of placement), against the plan's 52%. This run sized the core at 52% again
and found what overflowed there. Every attempt ran the flow to global route
at 8 threads, about a minute each; the decided state is commit 29adcc5.

Starting point, the r06 flow on a 52% core (1687.20 x 1353.24 um):

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 16194 tracks on 9769 gcell edges
   Total          1194700        339704           28.43%             2 /  2 / 12
   place_finish: worst slow_setup slack -0.719 ns

Diagnosis, from the congestion map and per-gcell net dumps of the first
routes:

* The ten SRAMs' constant pins had a tie cell each, about 2,000 in the rows
  beside the pin edges, where the read capture registers are fixed too.
* The lane band was 79% full with the transform inside it, and about 220 nets
  that come up the channel between bin 2 and bin 3 turn east and west at its
  mouth, where placed cells had piled up.
* The rail via stacks under each TopMetal1 strap were as wide as the strap,
  closing five tracks of Metal2 and Metal4 under every strap.
* Fanout trees grouped loads on both sides of a macro row and put the buffer
  in the channel between.

Fixes, all in the floorplan and placement scripts, none in the RTL:

* neighbouring SRAM pins of one value share a tie cell (up to 8, within
  60 um), and each tie joins the region of its pins;
* the transform, from the read sequencer to the fold, joins the loader
  region, which now takes in the channel below raw row 2;
* a 160 um band at 40% density at the mouth of the channel into the lane
  band, with the Metal2 region adjustments split around it;
* rail via stacks two cuts wide (add_pdn_connect -max_columns 2);
* fanout trees split at macro rows;
* Metal3 held back 20% and Metal4 and Metal5 5%, since no pin lies on them;
  padding on the first-level operand muxes (a22oi);
* CTS_MAX_SKEW 0.2 ns, which brought the routed skew by the project's clock
  report to 0.527 ns.

Attempts that made it worse and were dropped: lane stripes as regions of
their own (744 and 621 tracks of overflow), the transform south of bin row 4
(setup -2.116 ns at placement).

After, same core:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 4871 tracks on 3907 gcell edges
   Total overflow after the extra iterations: 0 on Metal2 to Metal5
   [INFO DRT-0199]   Number of violations = 0.
   layout_targets: utilization 51.7% at the start of placement
   figures: die_area_um2=2.3875e+06 core_area_um2=2.2832e+06 setup_slack_ns=0.55731
            hold_slack_ns=0.058987 power_mw=78.49
   clock_report: clk insertion 2.220 ns, skew 0.527 ns, transition 0.183 ns
   trunk_report: PASS

Placed timing at the slow corner, aged, with scan, clock gates, OCV and
uncertainty, before the tree (the flow's 3_place_slow_setup report):

.. code-block:: text

   Startpoint: u_lane_array.term_first$_DFF_PP0_
   Endpoint: u_lane_array.g_lane[0].u_lane.acc_imag[27]$_DFF_PP0_
   Path Group: clk   Corner: slow
                           -0.250    8.083   clock uncertainty
                           -0.366    7.717   library setup time
                                     7.717   data required time
                                    -8.094   data arrival time
                                    -0.377   slack (VIOLATED)
   place_finish: worst raw_read slack 0.59 ns
   place_finish: worst reorder_read slack 0.63 ns

The placed slack before the tree was -0.377 ns, TNS -1.540 ns (within 5% of
the period);
after the tree and repair at global route it is +0.669 ns, and +0.557 ns in
sign-off's routed timing. The outline is fixed here: die 1735.20 x 1375.92 um
(die_area_um2 2,387,500), core 2.283 mm2. The power sources were regenerated
for it, and IR drop reads 0.42% (limit 2.5%).

Cells: 40,167 standard cells at detailed placement (4,527 of them scan
flip-flops), 42,757 routed without fill, against the specification's about
31,000 as placed; r06 counted 45,154. Sharing the SRAM ties took 1,767 tie
cells out (2,065 ties became 298). Synthesis of the frozen RTL
gives 35,303 cells (32,376 without buffers and ties).
