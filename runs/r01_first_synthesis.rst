r01: first synthesis and the lane count
=======================================

The first synthesis of the whole RTL, at the slow corner with the SRAM views,
sets LANES. The specification asks for about 31,000 standard cells as placed
and allows 8 to 10 lanes. Synthesis counts, with registers kept and before
scan replacement (``make synth-counts``):

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - without buffers and ties
     - cell area, um2
     - burst cycles (K = 16, A = 8)
   * - 8
     - 35,425
     - 32,428
     - 520,881
     - 77,873
   * - 9
     - 39,561
     - 35,758
     - 571,519
     - 73,770
   * - 10
     - 42,782
     - 38,938
     - 613,420
     - 69,799

The very first run, on the RTL as first completed, gave 36,318 cells
(33,178 without buffers and ties) at LANES = 8. Eight lanes come nearest
31,000, and every count is above it, so LANES = 8. The lanes take about three
quarters of the cells, as planned. Eight lanes still meet the throughput
target (77,873 of 81,000 cycles, from the testbench's workload run).

Placement then adds scan flip-flops, the scan-enable and reset buffer trees,
tie cells for the SRAMs' constant pins and repair buffers, so the count as
placed is well above 31,000 (see r07). The design is neither shrunk nor
padded to meet the figure.
