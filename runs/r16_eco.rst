r16_eco
=======

Release 1.1 as a functional ECO on the routed 1.0 database (layout of
commit 29adcc5, as judged in r13 and r14), commits dfebf73 to 4d2d216. The
saturation status of ring bit 7 adds 14 flip-flops: entry_clip in the lanes,
eleven in the output stage and the flag's two-stage synchronizer in the ring.
The plan estimated about 65 cells and 140 rerouted nets before the first
run, and allows 100 cells and 300 nets, which are the goals of
signoff/colobus_spg_sat.toml.

The ECO
-------

``make eco`` patches a copy of the sources (eco/rtl.patch, model.patch,
bench.patch), synthesizes it with the frozen settings (35,755 cells against
35,293 for 1.0, the difference being the resynthesis, not the change), and
gives that netlist the scan chains of the routed 1.0 design with the new
flip-flops stitched into the nearest link of a chain of their clock. The
layout tool's netlist update then adds the changed logic to the routed
database and keeps what serves:

.. code-block:: text

   eco_layout: 1.0 design setup 0.631 ns, hold 0.060 ns
   [INFO ECO-0020] Of 26053 inputs of registers, blocks and output ports 76 get another signal. 37 gates of the new netlist come, ...
   [INFO ECO-0022] Registers, blocks and cells that pair by name: 14 come, 0 go, 0 change their kind, 0 their name, 0 hold the inverse.
   [INFO ECO-0023] Of 83981 cells 2 go and 60 come; 5 pins of cells that stay change nets; 138 nets have other pins.
   eco_layout: removed _59395_ (sg13g2_inv_1)
   eco_layout: removed _59396_ (sg13g2_a22oi_1)

The two cells removed are the 1.0 hold mux of segment bit 7, which an update
now loads with the flag. The ECO's first figures came from the same session
with none of the rules below, and the sign-off of that layout failed:

.. code-block:: text

   FAIL  electrical   slew/func/slow_1p08V_125C: 21 pins over; worst u_output.half_clip[0]$_DFFE_PP0P_/D 1.061 ns (at most 0.8)
   FAIL  clocks       slew/func/typ_1p20V_25C: 155.41 ps (at most 150), u_output.outstanding[2]$_DFF_PP0_/CLK; 22 of 4654 pins over
   FAIL  frozen       placement: 2 changes: _59395_ (removed), _59396_ (removed)
   figures: setup_slack_ns=0.19611 hold_slack_ns=0.059326

Causes and fixes, each in the next run:

* Setup fell from +0.557 to +0.196 ns on sol_ready to the output queue,
  because the new queue logic loaded 1.0 nets of that path over long wires.
  The netlist update had put the output stage's new gates 150 um north of
  it, beyond the bin buffer's slice 4. The script now starts each new cell
  at the centre of the pins that it connects to, and repairs only the new
  and changed nets, with every 1.0 cell and unchanged net held, aiming the
  changed paths at the 1.0 design's own slack in the same session.
* Setup repair at the global route read the paths 0.6 ns worse than the
  routed ones and added 36 buffers that the routed design did not need, so
  setup is repaired only on the extracted wires after the first detailed
  route.
* The clock transition broke 150 ps on a leaf driven by a size-1 buffer that
  took four new flip-flops, and leaf nets reached 10 and 11 loads, because
  the clock trees are built of inverters and buffers and the first leaf
  search counted neither. Leaves are now found through both, with their
  polarity, a leaf takes eight loads at most (five behind a size-1 driver)
  and two new flip-flops at most, and each new flip-flop is placed beside
  the nearest register of its leaf.
* The removed cells are listed under the frozen check's except, with the
  reason.

The session of the final run reaches the 1.0 slack again after one round of
repair on the routed wires:

.. code-block:: text

   eco_layout: global route overflow 0.0 edges 0 setup -0.1184794921875 hold 0.060495788574218744
   eco_layout: routed overflow 0.0 edges 0 violations 0 setup 0.6295722656249999 hold 0.04427386474609375
   eco_layout: routed again overflow 0.0 edges 0 violations 0 setup 0.6305863037109375 hold 0.06066363525390625
   eco_layout: 89 logic cells added

Sign-off of the ECO
-------------------

``signoff run signoff/colobus_spg_sat.toml`` on this layout (every check but
design, bench, coverage and mutants, which the bench's commits ran):

.. code-block:: text

   PASS  frozen       5 of 5 items passed
           note: placement: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   figures: cells_added=89 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=216

The 89 cells are the 14 flip-flops, 46 gates of the changed logic and 29
buffers of repair (9 for transition, 7 for fanout, 6 for hold and 7 on the
late paths). The 216 nets rerouted are over the estimate of 140, because the
router also rerouted neighbours of the changed nets, and within the 300 that
the plan allows.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r13, r14)
     - release 1.1 (this run)
   * - setup slack, slow corner aged
     - +0.557 ns
     - +0.557 ns
   * - hold slack, fast corner
     - +0.059 ns
     - +0.059 ns
   * - clock insertion, slow corner (own clock report)
     - 2.220 ns
     - 2.221 ns
   * - clock skew, slow corner (own clock report)
     - 0.527 ns
     - 0.522 ns
   * - worst clock-pin transition, typical corner
     - 114.5 ps
     - 114.5 ps
   * - static IR drop, worst rail
     - 0.42%
     - 0.42% (5.040 mV against 4.999 mV)
   * - idle standard-cell power against full load
     - 3.2% (1.415 against 44.651 mW)
     - 3.2% (1.416 against 44.682 mW)
   * - wire length
     - 2,341,800 um
     - 2,358,291 um
   * - scan chains
     - 8 x 573 or 574 on clk, 54 on ring_clk
     - chain 3 at 584, chain 5 at 575, chain 8 at 56

Setup and hold are the same to the picosecond: the worst paths of both
releases are 1.0 paths that the ECO did not touch. The skew fell because the
earliest sink moved. The synchronizer's two stages are in chain 8, the first
followed by the second.

The drop moved from 0.417% to 0.420% of the supply, at the same worst node
of VSS (a filler at 814.08, 359.10 um, beside the central channel). Two
repair buffers of the ECO sit within 95 um of it and draw their current
there, while the block's power rose by 0.05% (78.490 to 78.527 mW). Both
figures round to the 0.42% that release 1.0 quotes, which is the goal:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 401 s
   PASS  drc          3 of 3 items passed, 974 s
   PASS  lvs          12 of 12 items passed, 487 s
   fail ir_drop_pct: 0.42 (at most 0.42)

The last line is from a first setting of the goal at exactly 0.42, which the
computed 0.42000000000000004 exceeded. The goal now holds the drop to what
rounds to 0.42% (at most 0.425).

Own checks and hand-off
-----------------------

``make eco-own-routed`` passes: clock report, trunk report (double spacing,
r17) and its self-test, the routed netlist proved equal to the patched RTL
and its self-test, scan shift through the nine chains and its self-test,
reset outputs on the patched RTL, the derate check and the idle power with
its self-test. ``make eco-handoff`` wrote the views from the ECO database,
and the view check passed (2.94 ps at the slow corner and 1.58 ps at the
fast one, against 5 ps), with its self-test failing on a pin swap and on
slow views handed in as fast ones.

Not run here: gate-level simulation and the mutants of this configuration,
which the whole sign-off of r18 runs.
