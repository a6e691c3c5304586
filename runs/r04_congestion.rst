r04: global route across bin row 4
==================================

The first global route of the placed design failed:

.. code-block:: text

   GRT-1285 656 nets must cross the edge of the area from (0.0, 0.0) to (1708.3, 352.8) um,
   but at these settings the router counts 345 tracks across it
   GRT-0116 Global routing finished with congestion.

The congestion map showed 1,250 tracks of vertical overflow in the channel
between bin 2 and bin 3, and a picture of the registers by unit showed lanes
0 and 2 and part of lane 3 south of bin row 4. Each lane needs the whole
320-bit row and sends its sums back north.

Fixes, each judged at global route:

* Placement regions (``flow/regions.tcl``): the loader band holds the loader
  and raw store, the room south of bin row 4 holds the output stage, the ring,
  the synchronizers and the transform's bin-4 words, and every other cell stays
  in the lane band. Control first went south too, which left 479 nets crossing
  bin row 4, 160 of them control's, so control stays north. The regions are
  released after global placement, so trees and repairs may use every row.
* Port buffers are made before global placement in their pin's region, and
  moved beside their pin after it.
* Metal2 is held back by 65% only over the cell bands, 85% free in the
  channels, and Metal3 by 30%.
* The die's side margins went from 10 to 24 um, since scan links, bin 4's row
  and the entry stream overflowed along the edges.

.. list-table::
   :header-rows: 1

   * - run
     - nets crossing bin row 4
     - overflow, tracks
   * - placement as first handed over
     - 656
     - 31,007, failed
   * - south region with control
     - 479
     - 11,491
   * - control north
     - 295
     - 11,189
   * - core 5% larger, loader region
     - 267
     - 1,805
   * - Metal2 and Metal3 held back by band
     -
     - 45
   * - side margins 24 um
     -
     - 2 (two gcell edges one track over)

To reach the last two rows the core was also enlarged, from 2.284 to 2.404
mm2, so that the northern bands hold their cells at 70% after growth. That
took starting utilization from 52% to 46.7%, below the specification's
target, and r07 takes it back.
