r25_release_1_4
===============

A clean checkout of commit efb9592 beside the locked limits, with an empty
build folder, ran ``make signoff``, which builds and judges the five
releases, from 02:13 UTC at the pinned 8 threads, with the CI trial below
running beside it for its first twelve minutes. Building the five layouts
and the own checks on all five took 2 h 20 min, and release 1.0's
sign-off ended at 04:34. The target runs the five sign-offs one after the
other, and at this pace they would have ended after the session, so the
make run was stopped there and the sign-offs of releases 1.1 to 1.4 ran
side by side with the same commands (``signoff run signoff/NAME.toml``),
each in an output folder of its own; release 1.4's had started at 04:13. Commit efb9592 is the one whose
sign-off rows r24 wrote; against dd80c12, whose layout r24 built, it adds
the bench, the pending row, the activity check of release 1.4 and
documents. Each layout came out byte for byte as in its working build
(release 1.0 as in r14, 1.1 as in r18, 1.2 as in r19 and r21, 1.3 as in
r22 and r23, 1.4 as in r24):

.. code-block:: text

   9481f7826edd08b14b5b43ccdef0ab5c  build/colobus_spg/final.def
   67c5f3e566a7dc927af3041b9068c4b6  build/colobus_spg_sat/final.def
   9f2dff8bce977bed761530f5ef4c751b  build/colobus_spg_spare/final.def
   b03b945c11fe6e0980a236c9dbc3e41d  build/colobus_spg_trunk/final.def
   6bdc86c7a10bcb47efebe55179fdcc1f  build/colobus_spg_fix/final.def

Own checks
----------

Every own check and self-test passed on the five layouts but the trunk
report on releases 1.0 to 1.2, which fails on each for the seven Metal3
hops alone, the listed miss of those releases. The list of failed own
checks that the target writes held exactly:

.. code-block:: text

   release 1.0: trunk-report
   release 1.1: trunk-report
   release 1.2: trunk-report

On release 1.4 the clock
report (insertion 2.212 ns, skew 0.518 ns, transition 0.183 ns, as
release 1.3) with each branch against trunk/branches.tsv (-6.0 to
-17.0 ps from release 1.2, each within 0.1 ps of release 1.3), the trunk report, the spare report with the mapping (4 used
spares in c08, 18 mapped pins on their nets, reach of the unused spares
148.6 um and 97.4 um) and its self-test on four damaged copies, the GDS
layer and power-grid comparison (eight layers: Metal2 to Metal5, Via1 to
Via4) and its self-test, the routed netlist's equivalence proof against
release 1.4's RTL with both damages failing, scan shift, reset outputs,
derates and idle power (3.2%) passed. Every own check on release 1.3
passed too.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN colobus_spg (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN colobus_spg_discards (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN colobus_spg_sat (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN colobus_spg_spare (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN colobus_spg_trunk (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

Release 1.4's sign-off passed the record of r24 (19 of 19), the frozen
check with base layers kept, equivalence, LVS, DRC and antennas, and goals
11 of 11, with the figures of r24: no cell added, removed, moved or
resized, 11 nets rerouted, setup +0.5822 ns, hold +0.0592 ns, IR drop
0.4207%, power 78.555 mW. The mutation check drew the same 30 as in r24:
23 caught, 19 of 20 in control logic, the one draw in the new logic
caught, and the survivors of release 1.0 and 1.1 that the pending row
lists. Releases 1.0 to 1.3 came out as in r23: each open on mutants alone
(29, 30, 30 and 30 checks passed; mutants 23 of 30 for release 1.0 and
24 of 30 for releases 1.1 to 1.3, none settled by the check), so each row
of signoff/pending stays. Side by side the four sign-offs took 51 to
62 minutes each, the slowest release 1.3's at 3,711 s.

CI trial
--------

A clean clone of efb9592 beside the locked limits ran ``.ci/run`` with an
empty HOME and only PATH, PDK_ROOT, FLOW_HOME, PYTHON_EXE and PYENV_ROOT
set: exit 0 in 717 s, with lock and design of release 1.4's configuration,
its model check and its activity check passing. The make signoff run of
this record was building beside it, so the time is longer than alone
(r23: 7 min 15 s). Later commits touch documents and runs/ only.
