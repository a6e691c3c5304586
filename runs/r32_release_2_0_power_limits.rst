r32: what is left of release 2.0's power to take back
=====================================================

An analysis of release 2.0 as built (r29, layout of 40041dc), run to decide
whether a fourth layout attempt at the own full-load goal (40.2 mW, 0.83 mW
below the 41.029 mW read) has a cause that can pay for it. No layout was
made. Inputs: the own idle-power check's per-instance power at full load
(41.030 mW in standard cells, the r29 figure), the routed database, and a
hold report at the fast corner (fast Liberty, the flow's constraints and
the routed parasitics; not the sign-off's run, so without its derates).
The trace of the hold cells and the hold report were scratch scripts on the
routed database, not make targets.

Power by the names of the flow's cells, own analysis, full load:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - internal, mW
     - switching of the nets they drive, mW
     - total, mW
   * - timing repair (rebuffer*)
     - 4,982
     - 0.791
     - 5.830
     - 6.623
   * - clock tree (clkbuf*)
     - 1,002
     - 2.063
     - 4.181
     - 6.244
   * - hold repair (hold*)
     - 1,367
     - 0.675
     - 0.180
     - 0.855
   * - fanout buffers
     - 676
     - 0.069
     - 0.289
     - 0.358

The switching power of a net counts to its driver. Of the timing-repair
cells' 6.623 mW, 5.830 mW switch the wires and pins that they drive; most
of it is the bin buffer's 320-bit row on its way to every lane, which the
wires would take without the buffers. What buffering itself costs is at
most their internal power, 0.791 mW, and part of that buys the 0.8 ns
transition limit on those wires.

The hold cells, traced through buffers to the pins that they feed:

.. list-table::
   :header-rows: 1

   * - endpoint
     - cells
     - mW
   * - the bin SRAMs' data inputs (the transform's row)
     - 731
     - 0.745
   * - scan inputs of flip-flops (shift paths)
     - 312
     - 0.079
   * - other SRAM pins (raw store, reorder, addresses and enables)
     - 257
     - 0.028
   * - flip-flop data inputs and logic
     - 67
     - 0.003

The bin SRAMs' hold time is 0.387 ns at the fast corner. Their clock
reaches them with the transform's row (0.642 against 0.620 ns on one
path), the row's flip-flop gives 0.205 ns and its wire about 0.08 ns, so
each bit needs about 0.25 ns more with the repair's margin of 0.1 ns,
about 2.3 delay cells. Clocking the bin SRAMs earlier spares them only as
far as the clock's skew bound allows: the earliest sink is 1.356 ns
against the latest 1.772 ns at the slow corner (r29 clock report, bound
0.6 ns), so the bin SRAMs (1.52 to 1.55 ns) can come about 0.35 ns earlier
at the slow corner and, at about half that, 0.19 ns at the fast one. That
leaves about 0.07 ns a bit to pad, about half the cells: some 0.4 mW.
r28's trials h2 and h3 moved the branches two and three levels and did not
change the count.

Decision. Even all 731 cells (0.745 mW) are less than the 0.83 mW
missing, and the other causes that remain (the repair buffers' internal
power, the tree's leaves at the library's fanout limit of 8) are either
bought by the transition limit or bound by the library. No fourth layout
attempt was made in release 2.0; the goal stays in signoff/pending with
these figures. The cause that would pay is the floorplan's distance from
the bin buffer to the lanes, which release 2.0 keeps with release 1.4's
outline and macro placement.
