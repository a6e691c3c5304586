r26: release 1.4's power by role and unit
=========================================

Commit: f124f11 (the analysis script lands with the release 2.0 plan). Inputs: the sign-off's instance power
table of release 1.4 from r25 (clean make signoff of efb9592), the routed
release 1.4 netlist, and the workload's activity file of the own idle-power
check on release 1.4 (r24).

``python3 scripts/power_roles.py --instances INSTANCES --netlist final.v
--saif burst.saif --top 30`` sorts each cell by the name that the flow's
steps give it, traces every repair cell back to the net that it repairs,
and ranks register banks by power with their toggles per clock. Excerpt:

.. code-block:: text

   power_roles: standard cells 49.911 mW, macros 28.644 mW
   flip-flops                        4654   26.290  52.7%
   clock tree                        1215    7.459  14.9%
   timing repair                     5332    6.109  12.2%
   hold and delay cells              1727    0.942   1.9%
   logic                            27231    8.531  17.1%
   timing repair: the nets that called for them, by the driver of the repaired net
     u_bin_buffer.row[N]$_DFF_PPN_/Q                                1085    3.299
     logic of u_lane_array                                          1636    0.766
   register banks by power, over 77872 clocks of the workload
     u_loader.first_half[][]                                320   1.346    0.001  enable
     u_lane_array.g_lane[*].u_lane.hold_imag[]              224   0.829    0.003  enable
     u_lane_array.g_lane[*].u_lane.hold_real[]              224   0.828    0.003  enable
     u_loader.second_half[][]                               160   0.672    0.002  enable

The release 1.0 build logs (the base of release 1.4's layout) give the
step of each repair cell: timing-driven global placement kept 5,028
rebuffer cells, reading a worst slack of -16 ns and then -2.9 ns on its
estimates; repair after placement added 947 fanout and slew buffers; the
tree step's repair found 7 endpoints short by at most 0.55 ns; hold repair
added 1,274 cells after the tree and 445 at global route. In the clock tree,
287 of the 560 inner cells drive one cell (1.21 mW), and the branches run
6 to 15 levels deep below their branch buffers.

82 registers have no activity under their own name in the file (the unit
enables of u_control, among others) and are left out of the bank ranking
only. This run decided the causes of doc/plan.rst, Release 2.0.
