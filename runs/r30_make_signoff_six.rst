r30: make signoff of the six releases from a clean checkout
============================================================

A clean clone of commit 29e7894 beside the locked limits, with the lock
copied in and an empty HOME, ran ``make signoff`` (defaults: three sign-offs
at a time on 4 threads each, release 2.0's first; the own checks of the six
layouts one after the other beside them). It took 138 min 8 s, and exited 2
because the own checks listed last failed, as in r25.

The final DEFs, against r25 and r29:

.. code-block:: text

   9481f782 colobus_spg/final.def          release 1.0, as r25
   67c5f3e5 colobus_spg_sat/final.def      release 1.1, as r25
   9f2dff8b colobus_spg_spare/final.def    release 1.2, as r25
   b03b945c colobus_spg_trunk/final.def    release 1.3, as r25
   6bdc86c7 colobus_spg_fix/final.def      release 1.4, as r25
   fb328066 colobus_spg_2/final.def        release 2.0, as r29

The verdicts:

.. code-block:: text

   signoff: colobus_spg exit 0, SIGNOFF OPEN colobus_spg (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   signoff: colobus_spg_sat exit 0, SIGNOFF OPEN colobus_spg_sat (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   signoff: colobus_spg_2 exit 0, SIGNOFF OPEN colobus_spg_2 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   signoff: colobus_spg_spare exit 0, SIGNOFF OPEN colobus_spg_spare (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   signoff: colobus_spg_trunk exit 0, SIGNOFF OPEN colobus_spg_trunk (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   signoff: colobus_spg_discards exit 0, SIGNOFF OPEN colobus_spg_discards (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   signoff: own checks that failed:
       release 1.0: trunk-report
       release 1.1: trunk-report
       release 1.2: trunk-report

Releases 1.0 to 1.4 come out as in r25: the same layouts, each sign-off
open on mutants alone with the same counts of passed checks, and of the own
checks only the trunk report failing on releases 1.0 to 1.2, on their seven
Metal3 hops (listed misses in the README). Release 2.0's sign-off is open on
mutants alone, now with its record check passing (30 passed), and every own
check on its layout passed: clock report, trunk report and its self-test,
spare report and its self-test, layout targets and their self-test, cell
census, equivalence of the routed netlist with release 2.0's RTL and its
self-test, scan shift, reset outputs, derates, idle power (41.029 mW full
load, 3.1% idle) and its self-test.

CI. Trials on clean clones with an empty HOME, beside this run: with
release 1.0's and release 2.0's placement flows both in ``make ci``, 20 min
17 s (exit 0); with release 2.0's in place of release 1.0's (commit
f1e5da5), 15 min 55 s (exit 0). Neither was on a quiet machine.
