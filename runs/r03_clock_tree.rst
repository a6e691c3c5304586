r03: clock tree built per leaf net against the whole clock
==========================================================

The clock script builds the root buffer beside the clk pin, gathers the six
root-level gates at the centre of the lane band, and puts a strong buffer
beside each gate to drive its double-width trunk to the unit's centroid.

The first build handed the tree builder the 17 leaf nets (seven units and ten
SRAM branches) one by one. Each was balanced on its own, so the branches
ended far apart:

.. code-block:: text

   CTS-0901 clock_output_leaves  Latency 407.8 - 480.3 ps
   CTS-0901 clock_free_leaves    Latency 1279.4 - 1360.6 ps
   report_clock_latency: 0.484 to 3.711 ns, skew 3.227 ns; hold at SRAM inputs -2.634 ns

The second build kept the same trunk cells (dont_touch) and ran the tree
builder on the whole clock with a skew bound of 0.3 ns, so it balanced across
the trunks:

.. list-table::
   :header-rows: 1

   * -
     - leaf nets one by one
     - whole clock
   * - latency range at placement
     - 0.48 to 3.71 ns
     - 1.67 to 1.98 ns
   * - hold buffers after the tree
     - 2,705
     - 1,026

The whole-clock build is kept. The builder gives each SRAM clock pin a short
path of its own, so the 512-word macros are clocked 0.23 to 0.31 ns before
their capture registers. That lead is kept on purpose: the reads gain it and
the writes into the SRAMs have room to lose it. A trial that took each SRAM
clock straight from its branch buffer raised the lead to 0.46 ns and the skew
to 0.605 ns, over the 0.6 ns target, and was taken back. The clock report
fails any capture more than 0.15 ns early or a lead over 0.4 ns.
