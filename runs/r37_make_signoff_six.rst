r37: a clean make signoff of the six releases at 0e701a4
=========================================================

A clean clone of commit 0e701a4 beside the lock, with an empty HOME, build/
linked to an empty folder: ``make signoff`` (three sign-offs at a time on 4
threads each, the own checks beside them). 69 minutes.

The layouts came out byte for byte as before:

.. list-table::
   :header-rows: 1

   * - release
     - final DEF
     - as in
   * - 1.0
     - 9481f782...
     - r25, r30, r35
   * - 1.1 (its ECO stage now runs tools/eco_layout.tcl with the start's
       name in its messages, and eco/scan_netlist.py with the two new
       options left off)
     - 67c5f3e5...
     - r25, r30, r35
   * - 1.2
     - 9f2dff8b...
     - r25, r30, r35
   * - 1.3
     - b03b945c...
     - r25, r30, r35
   * - 1.4
     - 6bdc86c7...
     - r25, r30, r35
   * - 2.0 (the base, then the ECO and the hold delay taken back)
     - d727e4d2...
     - r36

Verdicts:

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

Release 2.0's record check passed (20 of 20 items) against the figures that
r36 wrote. Its own idle-power check read 40.997 mW at full load, within the
listed 40.997 mW, and both of its self-tests passed.

The tool rows were tried again, as every sign-off ran its mutants. Releases
1.0 (23 of 30) and 1.1 to 1.4 (24 of 30) read as their rows give. Release
2.0 read 23 of 30, against 24 in r36: under this run's load the check's
proof that the lost reset of u_control.drain_final changes no output did
not finish within its minute, so that draw stayed a survivor. Its row now
gives both counts. None of the rows is settled, so all stay.

The only own checks that failed are the trunk reports of releases 1.0 to
1.2, which are listed misses.
