r05: transitions after routing
==============================

The first whole-layout timing check (``signoff run --only
slack,clocks,electrical``) failed on a few slews and one port buffer:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 6 pins over; worst load_slew14544/A 0.8938 ns (at most 0.8)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]

scan_in[7] was buffered before the chains existed, when it drove nothing, so
the stitch script now puts a buffer at every scan_in pin. The slews come from
the crowded bands: a 232 um net in the loader band went from 0.48 ns at the
global-route estimate to 0.81 ns extracted and 0.90 ns at sign-off's maximum
RC, because the estimate misses the coupling. A 15% slew and load margin went
into the placement and global-route repairs, and ``flow/route_repair.tcl``
extracts the routed design, repairs with the same margin and routes the
changes again. A 25% margin, tried once, left 8 pins over.

.. list-table::
   :header-rows: 1

   * - run
     - slew pins over 0.8 ns, slow
     - setup WNS
     - hold WNS
   * - first layout
     - 6, worst 0.894 ns
     - +0.779 ns
     - +0.049 ns
   * - side margins closed by obstructions
     - 27, worst 1.230 ns
     - +0.331 ns
     - +0.041 ns
   * - 15% margin, port buffers at pins
     - 2, worst 0.839 ns
     - +0.533 ns
     - +0.061 ns
   * - repair behind the router
     - 0
     - +0.533 ns
     - +0.061 ns
