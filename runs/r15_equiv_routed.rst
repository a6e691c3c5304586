r15_equiv_routed
================

Commit 1f95983, on the routed database of r13 and r14 (layout of commit
29adcc5). The sign-off's rtl check compares the routed netlist with the RTL
but leaves 584 of its 16,673 compare points, all in the lanes' product
registers, to 20,000 random cycles:

.. code-block:: text

   note: not a full proof: 584 of 16673 compare points rest on 20000 random cycles (u_lane_array.g_lane[0].u_lane.product_qq[10], ...)

The project's equivalence proof, which CI runs on the placed netlist, now
also runs on the routed one (``make equiv-routed``, in ``make signoff``).
It proves the whole netlist with scan_en held low, registers free and the
ten SRAMs compared at their pins, in 5 s on 4 threads. The fill cells are
the 41,214 instances that it drops:

.. code-block:: text

   equiv: Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; ... boxes, compared at their pins alone: 10; instances dropped: 0 in the golden, 41214 in the candidate
   equiv: PASS in 4 s
   equiv-routed-selftest: verdict: NOT-EQUIVALENT (exit 1)
   equiv-routed-selftest: PASS, the proof fails on the damaged netlist

The self-test turns the first AND gate of the routed netlist into an OR gate
and expects the proof to fail. Glitches on clocks and resets are not looked
for, and scan mode is not compared; the gate-level scan shift covers the
chains.
