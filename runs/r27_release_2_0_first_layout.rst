r27: release 2.0, first complete layout
=======================================

Commit 4bf111f, ``make r20-layout`` (about 2.5 minutes from synthesis to GDS on 8 threads),
then the own idle-power check and ``signoff run signoff/colobus_spg_2.toml --only
slack,electrical,clocks``. The whole sign-off was not run on this layout.

Attempts before it. Three runs stopped in detailed placement, in the spare step,
before any wire was judged:

* The release 2.0 settings first reached the flow as release 1.0's, since
  flow/r20/config.mk took its own folder after including the base file. Fixed
  by reading the folder first.
* With no cells kept from global placement, repair after placement inserted
  4,393 buffers in 2,266 nets (947 in release 1.0), legalized where they were
  inserted. The west half of the loader band reached 80 to 96% and the spare
  rule found no room for a cluster near 24.2, 1101.9 um. An incremental global
  placement after repair evened the band to about 60%, and the rule then failed
  in the dense zones of the ring and of control, whose boxes now reach into the
  central channel where no cluster may stand.
* With global placement keeping its buffers again (as release 1.0), the rule
  still failed at the west end of the loader band (24.2, 1067.8 um): the
  clock-gated loader words pack there.

The spares are therefore placed on the sites that release 1.2's rule chose on
release 1.1's layout (r20/spares.tsv, 59 clusters, 1,121 cells). Those sites are
held free by placement blockages from global placement on and freed after
detailed placement, where the spares go in. 16 sites lie under read capture
registers that the floorplan fixes; the spares there, and others that the
legalizer moved with them, were placed nearby (216 spares moved, median 11 um,
at most 63 um). The second cause of the plan (no cells kept from global
placement) was dropped with the first of these runs.

.. code-block:: text

   global_place_start: 1105 spare sites held free, 16 taken by fixed cells
   spares: 59 clusters, 826 spares and 295 ties
   spares: 216 spares moved off taken sites, 905 on release 1.2's sites
   clock_tree: hop free       X to A, 5.08 um between edges, 5.96 um between centres
   [INFO CTS-0018]     Created 1470 clock buffers.
   [INFO CTS-0901]  Latency 1678.3 - 2045.4 ps, skew 367.1 ps
   idle_power: layout burst: 42.037 mW in standard cells (sequential 17.028, combinational 17.789, clock 7.220)
   PASS  slack        39 of 39 items passed
   FAIL  electrical   slew/func/slow_1p08V_125C: 1 pins over; worst _56671_/A1 0.8136 ns (at most 0.8)
   figures: setup_slack_ns=0.58457 hold_slack_ns=0.066484

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r24, r25)
     - release 2.0, r27
     - goal
   * - standard-cell power, own analysis, full load
     - 44.712 mW (19.507 sequential, 17.148 combinational, 8.057 clock)
     - 42.037 mW (17.028, 17.789, 7.220)
     - 40.2 mW, missed by 1.84 mW
   * - idle share
     - 3.2%
     - 3.1%
     - 15%
   * - setup and hold slack (sign-off)
     - +0.582 and +0.059 ns
     - +0.585 and +0.066 ns
     - +0.25 ns and 0
   * - transition limit
     - met
     - one pin 0.8136 ns against 0.8 (slow corner)
     - met
   * - cells without fill (census)
     - 42,757 and 1,121 spares
     - 43,159 with 1,121 spares
     -
   * - synthesized, timing repair, clock tree, hold
     - 31,833, 5,322, 1,215, 1,719
     - 29,541, 6,116, 1,508, 2,172
     - about 31,000; 1,500; 1,215; 2,000
   * - cell area by LEF sizes, fill left out (not the sign-off's figure)
     - 579,565 um2
     - 563,839 um2
     -
   * - clock tree after the tree step
     - 1,178 cells, 1.66 to 1.88 ns, skew 214 ps
     - 1,470 cells, 1.68 to 2.05 ns, skew 367 ps
     -

What paid and what did not. The clock gates took 2.48 mW from the sequential
power, as the plan expected of the flip-flops alone (about 2.4 mW). The clock
network fell by only 0.84 mW, against about 1.3 mW expected from the gated
leaves and 0.6 mW from the wider skew bound: each of the 30 gates gets a tree of
its own, and the tree grew from 1,178 to 1,470 cells and from 115 to 147 mm of
wire. The wider skew bound did not cut the padding, and the spread of the
branches rose to 367 ps. Combinational power rose by 0.64 mW, with 794 more
timing repair cells (the setup repair keeps 0.25 ns in hand) and 453 more hold
cells, most on the paths that the removed hold multiplexers used to delay
(review E4).

Not run on this layout: the whole sign-off (power, IR drop, DRC, LVS,
function, mutants), the own clock, trunk, spare, scan-shift, equivalence and
reset checks, and the hand-off views. Release 2.0 is not finished.

Found later (r28): this layout was not on release 1.4's outline. The base
core sizing read release 2.0's smaller netlist and gave a die of
1723.68 x 1364.58 um, and the router left four TopVia1 shorts where the top
grid stripe met the top row's rail. Neither the frozen nor the drc check was
among those run here. The figures above are of that layout.
