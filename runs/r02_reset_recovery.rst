r02: reset release missed recovery at placement
===============================================

The first placements met setup on every data path, but the reset release
failed its recovery check by 1.43 ns at the slow corner:

.. code-block:: text

   u_rst_sync.u_sync_release.stage2 -> _31413_ (mux2) -> rebuffer8102 ... rebuffer10777
       -> u_bin_buffer.row[128]/RESET_B
   9.263 data arrival, 7.831 required, -1.432 slack (VIOLATED)

The test-mode mux behind the clk reset synchronizer drives 4,592 RESET_B
pins. Timing-driven global placement had buffered that net as a chain of
about 60 small buffers, with one slew of 0.895 ns. A CI placement of the same
netlist read -2.79 ns on the same path.

Fix: ``flow/reset_tree.tcl`` runs after global placement, removes the buffers
behind every reset net with more than 64 loads, and rebuilds the net as a
balanced tree (buf_4, fanout 8), as the scan-enable net already was. 991
buffers were removed and 1,154 placed in four levels.

.. list-table::
   :header-rows: 1

   * -
     - before
     - after
   * - placement WNS, slow corner aged, ideal clocks
     - -1.432 ns (recovery)
     - +0.407 ns
   * - worst recovery after routing, sign-off
     - not routed
     - +2.80 ns
