r29: release 2.0 as built, its sign-off, own checks and hand-off views
=======================================================================

Commits 40041dc (layout) to 29e7894 (the sign-off's record). ``make r20-layout``
on 8 threads, then ``signoff run signoff/colobus_spg_2.toml --record -j 8``,
``make r20-own-routed`` and ``make r20-handoff`` on the same layout. The final
DEF is byte for byte the one of the trial build that found it (MD5 fb328066...).

Two own checks failed on r28's layout, and r29 mends both in the flow:

* Trunk report: the router joined the root buffer's output to the root trunk
  by a 9.08 um Metal3 jog, over the 7.5 um pin reach (the longest taper of
  releases 1.0 and 1.1 was 7.155 um). flow/r20/clock_tree.tcl slides the
  root buffer 8.16 um west, in its row, so that the left end of its output
  pin lies under the root-level gates' clock inputs (863.02 um). The longest
  taper is now 3.30 um and the report passes.
* Spare report: release 2.0's placement moves the dense zones of control and
  the register ring, which reach into the central channel and the band above
  bin 4, up to 115 um from the nearest spare of some kinds against the dense
  reach of 100 um. Four clusters move off release 1.2's sites by whole sites
  and even rows (r20/spare_moves.tsv, with the reason of each): c54 first,
  then c04, c08 and c25, each time after the report named the next site
  over. Moving c00 north instead left the south edge out of reach (159 um)
  and was taken back. The report now reads 148.6 um of 150 and 97.4 um of
  100 in the dense zones. It compares the layout with a copy of itself
  without spares (scripts/strip_spares.py), since release 2.0 has no earlier
  layout without them.

Three own checks needed mending for spares placed inside the flow, each
seen to fail on a bad input: the layout targets count spare flip-flops off
the chains and fail when one joins a chain (damaged copy spare_on_chain);
they take release 2.0's starting utilization, 50.3% on release 1.4's
outline (50.2% measured); and the idle-power self-test holds only the six
root-level gates open, since holding the 30 bank gates open changed the
function and the workload run failed (with the six open the check fails at
38.5% idle).

.. code-block:: text

   clock_tree: root buffer from 870.24 to 862.08 um, output from 862.85 um, gate clock inputs at 863.02 um
   [INFO CTS-0018]     Created 991 clock buffers.
   [INFO CTS-0901]  Latency 1257.4 - 1550.2 ps, skew 292.8 ps, largest slew at a register 204.2 ps, wire 126968 um
   SIGNOFF OPEN colobus_spg_2 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   figures: synth_cells=33150 cell_area_um2=6.5022e+05 wire_length_um=2.3805e+06 power_mw=73.633
            setup_slack_ns=0.51866 hold_slack_ns=0.061215 standard_cell_power_mw=44.988
   clock_report: clk insertion 1.772 ns, earliest 1.356 ns, skew 0.415 ns, transition 0.199 ns
   trunk_report: PASS, longest taper 3.295 um, on clock_root_trunk at clock_free_gate/A
   spare_report: PASS, reach 148.62 um (150), dense zones 97.38 um (100)
   layout_targets: PASS; the self-test caught all 4 damaged copies
   equiv: PASS, routed netlist against release 2.0's RTL; the self-test fails on the damaged netlist
   scan_shift: PASS, every chain gives its pattern back after its own length
   reset_outputs: PASS; derate_check: PASS, 6 sessions
   idle_power: layout burst: 41.029 mW in standard cells (sequential 16.978, combinational 17.254, clock 6.798)
   idle_power: PASS, 3.1% (1.290 mW against 41.029 mW); self-test with the root-level gates open fails at 38.5%
   view_check: worst difference 1.02 ps slow, 0.90 ps typical, 0.77 ps fast (5 ps); self-test PASS

The sign-off's mutants check drew release 1.4's 30 mutants and caught 23,
with release 1.4's seven survivors, and was open on its row in
signoff/pending. The record check was not applicable in this run, which
wrote the record; later runs compare with it.

Before and after, against release 1.4 (r24, r25; its power by role from
r26, where the sign-off's analysis counts the scan flip-flops' clock pins
about twice, so the roles are given in the own analysis for release 2.0 and
in the sign-off's for release 1.4, with both totals):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 2.0
   * - standard-cell power, own analysis (sequential, combinational, clock)
     - 44.712 mW (19.507, 17.148, 8.057)
     - 41.029 mW (16.978, 17.254, 6.798)
   * - standard-cell power, sign-off
     - 49.911 mW
     - 44.988 mW
   * - flip-flops, clock tree, timing repair, hold and delay, fanout and slew, logic
     - sign-off: 26.290, 7.459, 6.109, 0.942, 0.538, 8.531 mW
     - own: 16.978, 6.711, 6.820, 0.855, 0.558, 9.065 mW
   * - cells without fill: synthesized, timing repair, clock tree, hold, reset and scan-enable trees, fanout and slew
     - 31,833, 5,322, 1,215, 1,719, 1,320, 947
     - 29,787, 5,465, 1,028, 1,367, 1,495, 950
   * - all cells without fill, spares and ties included
     - 43,878
     - 41,628
   * - cell area (sign-off)
     - 667,717 um2
     - 650,220 um2
   * - setup slack, slow corner aged, worst path
     - +0.582 ns
     - +0.519 ns, u_transform.pair[33] to u_transform.product_c[20]
   * - hold slack, fast corner, worst path
     - +0.059 ns
     - +0.061 ns, u_bin_buffer.port_addr[3] to bin 3's A_ADDR[3]; +0.152 ns typical, +0.231 ns slow
   * - clock insertion and skew, slow corner
     - 2.212 and 0.518 ns
     - 1.772 and 0.415 ns
   * - static IR drop, worst rail
     - 0.42%
     - 0.35% (VSS), 0.23% (VDD)
   * - idle share
     - 3.2%
     - 3.1%
   * - wire length
     - 2,379,900 um
     - 2,380,500 um

Which causes of the plan paid. The clock gates on the banks that hold paid
as expected on the flip-flops (-2.53 mW own, about -2.4 expected) and,
with the spaced tree, on the clock network (-1.26 mW own against -1.3
expected for the gated leaves). No cells kept from global placement was
dropped in r27: without them repair packed the loader band. The wider skew
bound did not pay and was dropped in r28. Keeping 0.25 ns of setup at
repair cost 0.66 mW for no routed slack and was dropped in r28; the margin
stands as the sign-off's goal instead, met at +0.519 ns. Together the own
figure is 3.68 mW (8.2%) below release 1.4, 0.83 mW short of its goal; the
sign-off's figure is 4.92 mW below and within its limit. The root buffer
and spare moves of this run cost 0.41 mW against r28's 40.616 mW, almost
all in the routed clock network (6.798 against 6.484 mW), while the tree
step read the same tree (991 against 985 cells).
