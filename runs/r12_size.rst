r12_size
========

Commit fd9d9c4 and later (layout unchanged from 29adcc5), LANES = 8. The
planned size of about 31,000 standard cells as placed was an estimate. This
run counts where the frozen RTL's cells come from, to correct the plan rather
than the design.

A synthesis with the units kept apart (``make synth-units``, same libraries,
constraints and register policy as the layout's flat synthesis) gives 36,095
standard cells and the ten SRAMs, 2.3% more than the flat 35,293, because
optimization stops at the unit borders. The lanes take 25,446 cells, 3,145 to
3,219 each, and with the lane array's own logic 74.6% of the total.

.. code-block:: text

   synth: 36105 cells, 33326 without buffers and ties, 522527 um2 of standard cells
   u_lane_array                     spg_lane_array             26930           1819       0
     g_lane[0].u_lane               spg_lane                    3219            217       0
     (own logic)                    spg_lane_array              1484            184       0
   u_transform                      spg_transform               3052             61       0
   u_loader                         spg_loader                  2527            222       0

``make cell-census`` sorts the placed and routed cells by the names that each
step gives them. Of the 40,167 placed cells, 32,127 come from synthesis, and
timing repair during placement adds 5,028, the reset and scan-enable trees
1,650 and fanout and slew buffers 947. Routing adds the clock tree (1,215)
and hold buffers (1,719), for 42,757 cells without fill.

.. list-table::
   :header-rows: 1

   * - figure
     - planned before
     - measured
     - planned now
   * - standard cells as placed
     - about 31,000
     - 40,167 (r07)
     - about 40,000
   * - synthesized standard cells
     - not planned
     - 35,293 (r08)
     - ceiling 62,000

The plan's Size section carries both tables. The census script was seen to
fail on a DEF with an instance name that no step gives (``cell_census: FAIL,
cannot place mystery_cell``), and the unit count on a missing top module.
