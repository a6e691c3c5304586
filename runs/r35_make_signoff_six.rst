r35: make signoff of the six releases after the configuration reset mend
========================================================================

A clean clone of commit d8d022a beside the locked limits, with an empty
HOME, ran ``make signoff`` (three sign-offs at a time on 4 threads each):
74 minutes, exit 2 on the listed own-check misses alone.

The final DEFs:

.. code-block:: text

   9481f782 colobus_spg/final.def          release 1.0, as r25 and r30
   67c5f3e5 colobus_spg_sat/final.def      release 1.1, as r25 and r30
   9f2dff8b colobus_spg_spare/final.def    release 1.2, as r25 and r30
   b03b945c colobus_spg_trunk/final.def    release 1.3, as r25 and r30
   6bdc86c7 colobus_spg_fix/final.def      release 1.4, as r25 and r30
   5c9b8327 colobus_spg_2/final.def        release 2.0, as r34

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

The six rows of signoff/pending that start with "tool:" were tried again.
Each mutants check is still open:

.. list-table::
   :header-rows: 1

   * - release
     - caught, all
     - caught, control logic
   * - 1.0
     - 23 of 30
     - 19 of 20
   * - 1.1, 1.2, 1.3
     - 24 of 30
     - 19 of 20
   * - 1.4
     - 24 of 30 (23 in r24)
     - 19 of 20
   * - 2.0
     - 23 of 30
     - 18 of 20

On release 1.4's sources the check now proves the lost reset of
u_control.drain_final equivalent, as it did on release 1.1's, so release
1.4 reads 24 of 30, and its row says so. On release 2.0's RTL the same
mutant still survives, and the other rows' figures stand. The trunk report
of releases 1.0 to 1.2 fails on the seven hops, as listed in the README.
