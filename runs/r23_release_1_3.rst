r23_release_1_3
===============

A clean checkout of commit 6e5415c beside the locked limits, with an empty
build folder, ran ``make signoff``, which builds and judges the four
releases: 114 minutes at the pinned 8 threads. Commit 6e5415c differs from
d849332, whose sign-off rows r22 wrote, only in documents and runs/;
against 2af4b13, whose layout r22 built, it adds the sign-off
configuration, the own checks, make rules and documents. Each layout came out byte for byte as in its working build
(release 1.0 as in r14, 1.1 as in r18, 1.2 as in r19 and r21, 1.3 as in
r22):

.. code-block:: text

   9481f7826edd08b14b5b43ccdef0ab5c  build/colobus_spg/final.def
   67c5f3e566a7dc927af3041b9068c4b6  build/colobus_spg_sat/final.def
   9f2dff8bce977bed761530f5ef4c751b  build/colobus_spg_spare/final.def
   b03b945c11fe6e0980a236c9dbc3e41d  build/colobus_spg_trunk/final.def

Own checks
----------

Every own check and self-test passed on the four layouts but the trunk
report on releases 1.0 to 1.2, which fails on each for the seven Metal3
hops alone (seven hop lines, 11.6 um beyond the pin reach, 15.4 um for the
free branch, no other failure), the listed miss of those releases. The
make target ends, and exits 2 since these fail and each sign-off is open:

.. code-block:: text

   signoff: own checks that failed:
       release 1.0: trunk-report
       release 1.1: trunk-report
       release 1.2: trunk-report

.. list-table::
   :header-rows: 1

   * - own check
     - release 1.0
     - release 1.1
     - release 1.2
     - release 1.3
   * - clock insertion, skew (slow corner)
     - 2.220, 0.527 ns
     - 2.221, 0.522 ns
     - 2.222, 0.521 ns
     - 2.212, 0.518 ns, transition 0.183 ns
   * - each clock branch against the plan's range, and the self-test
     -
     -
     -
     - PASS (-6.0 to -18.1 ps), PASS
   * - trunk report
     - FAIL, 7 hops
     - FAIL, 7 hops
     - FAIL, 7 hops
     - PASS, 0 um beyond the reach
   * - trunk self-test (single spacing, stretched taper; on 1.3 also a
       hop carried past the reach)
     - PASS
     - PASS
     - PASS
     - PASS
   * - equivalence proof of the routed netlist, and its self-test
     - PASS
     - PASS
     - PASS
     - PASS
   * - scan shift, reset outputs, derates, idle power, with self-tests
     - PASS
     - PASS
     - PASS
     - PASS
   * - spare report and its self-test
     -
     -
     - PASS
     - PASS (8 moves as listed, 2 buffered scan links)
   * - layout targets and their self-test
     - PASS
     -
     -
     -

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN colobus_spg (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN colobus_spg_sat (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN colobus_spg_spare (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN colobus_spg_trunk (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

Each release is open on mutants alone, on its row in signoff/pending
(23 of 30 for release 1.0; 24 of 30 for releases 1.1 to 1.3, on release
1.1's sources; control logic passing in each). The record check passed
19 of 19 items in each against the rows of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0
     - release 1.1
     - release 1.2
     - release 1.3
   * - setup slack, slow corner aged
     - +0.5573 ns
     - +0.5573 ns
     - +0.5763 ns
     - +0.5822 ns
   * - hold slack, fast corner
     - +0.0590 ns
     - +0.0592 ns
     - +0.0592 ns
     - +0.0592 ns
   * - IR drop, worst rail
     - 0.417%
     - 0.420%
     - 0.4205%
     - 0.4205%
   * - full-load power
     - 78.490 mW
     - 78.527 mW
     - 78.552 mW
     - 78.552 mW
   * - frozen check
     -
     - 5 of 5
     - 4 of 4
     - 5 of 5 (8 changes allowed by the except list)
   * - goals
     - 3 of 3
     - 8 of 8
     - 8 of 8
     - 11 of 11: 8 cells moved, 2 added, 0 removed, 0 resized,
       19 nets rerouted, setup, hold, IR

Every figure is the one of r14, r18, r19, r21 and r22 for its release.

The worst setup path, releases 1.2 and 1.3
-------------------------------------------

r22 did not read why setup rose by 6 ps. The sign-off's slow-corner
reports of this run list the worst paths, and an OpenROAD session on each
layout with the clock report's extracted parasitics and the flow's
constraints at the slow corner (0.5760 ns on release 1.2's worst path,
against the sign-off's 0.5763) timed the path in both:

.. list-table::
   :header-rows: 1

   * - path
     - release 1.2
     - release 1.3
   * - u_transform.pair[34] to u_transform.product_b[21]
     - +0.5763 ns, the worst
     - +0.6305 ns (own session), out of the sign-off's five worst
   * - u_lane_array.term_first to u_lane_array.g_lane[0].u_lane.acc_imag[27]
     - +0.5822 ns, the next
     - +0.5822 ns, the worst

Release 1.3's setup repair (r22) put two inverters, rebuffer14066 and
rebuffer14067, at the output of u_transform.pair[34]. Both of its loads,
the scan link into u_raw_store.capture[3][7] and the functional buffer
load_slew10143, stand about 345 um north of it, and the inverters beside it
now drive that wire. The flip-flop's clock-to-output delay fell from 628 to
439 ps and load_slew10143's from 403 to 350 ps, against 189 ps for the two
inverters: the data path is 54.5 ps faster. Launch and capture both sit on
the transform branch and fell by 18 ps together. The block's setup slack
is now that of the lane path, the same in both releases. r22 and the
README's table described the inverters as on the scan link alone; both now
name the flip-flop's output.

Hand-off
--------

A second clean checkout of the same commit ran ``make trunk-handoff`` (7
minutes) on the release 1.3 layout, byte for byte the one above: the views,
the trunk table with the verdict PASS, idle power 3.2% (1.417 mW against
44.710 mW; OpenROAD's cross-check 1.417 against 44.833 mW), the spare table,
and the view check PASS with 2,031 values a corner, worst difference
2.94 ps slow, 2.10 ps typical and 1.58 ps fast, within 5 ps; its self-test
PASS (an abstract with two pins swapped gives 3 faults, and slow views
handed in as the fast ones 2,031). That checkout was not beside the locked limits, which the
hand-off does not read.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - step
     - what failed
     - what was done
   * - a clean make signoff at d849332
     - the machine restarted after the four layouts (byte for byte) and
       the own checks of releases 1.0 to 1.2, before any sign-off
     - run again at 6e5415c
   * - a clean make signoff at 6e5415c in a checkout away from the locked
       limits
     - release 1.0's sign-off found no lock to compare (lock not
       applicable, 28 passed); every layout and own check was as above
     - stopped during release 1.1's sign-off and run again beside the lock
       (the run above); the hand-off of that checkout is the one above

Not run here: ``make ci``, and ``--release``, whose bars would fail on
mutants. A trial of the CI script on a clean clone of commit 94df945 with an
empty home, beside the locked limits, passed in 7 minutes 15 seconds, lock
and design of the release 1.3 configuration among its checks; a clone away
from the locked limits passed too, with lock not applicable.
