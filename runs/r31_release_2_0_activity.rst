r31: the activity check on release 2.0's RTL
============================================

Commit b299b36. ``make r20-activity-check CHECKS_THREADS=8`` and ``make
r20-activity-check-selftest CHECKS_THREADS=8`` on release 2.0's sources
(release 1.4's sources with r20/rtl.patch, as ``make r20-src`` gives them),
in a copy with r20/probes.patch applied, run by release 1.4's locked bench
with its twelve runs.

Release 1.4's probes bind to every clock-gate cell, and release 1.4's bench
expects six: on release 2.0's RTL, with 36 gates, the check could not run.
The release 2.0 probes register only the six root-level gates (the direct
children of the design) with the bench, which checks their enables in the
idle stretch as for release 1.4, and count each of the 30 bank gates on the
edges of its own clock. In the workload run each bank gate must open at
least once and on at most an eighth of its clock's edges.

The check passed: 12 of 12 runs in 40 s, the macro enables, the root-level
gates' idle enables and the lanes' passes as for release 1.4. The bank gates
in the workload run (its free clock ran 82,464 edges after reset):

.. list-table::
   :header-rows: 1

   * - bank gates
     - opened at
     - edges of its clock
     - share
   * - loader, first-half words (8)
     - 128 each
     - 67,819
     - 0.19%
   * - loader, second-half words (4)
     - 256 each
     - 67,819
     - 0.38%
   * - each lane's hold gate (8)
     - 544 each, one per pass
     - 73,608 to 73,618
     - 0.74%
   * - each lane's walker gate (8)
     - 4,896 each, nine per pass
     - 73,608 to 73,618
     - 6.65%
   * - drain, scaled and entry (2)
     - 4,352 each, eight per pass
     - 73,618
     - 5.91%

The self-test, each on the workload run of a damaged copy:

.. code-block:: text

   ERROR: clock gate colobus_spg_tb.dut.u_cg_loader.u_cell.u_probe has its enable at 1 in the idle stretch
   r20-activity-check-selftest: PASS, the check fails with the loader's root-level gate held open
   BENCH FAIL bank gate colobus_spg_tb.dut.u_lane_array.g_lane[0].u_lane.u_cg_hold.u_cell.u_probe opened at 73618 of 73618 edges in the workload run, more than 1 in 8
   r20-activity-check-selftest: PASS, the check fails with every lane's hold gate held open

The three survivors of the mutants draw that the activity check catches on
release 1.4's sources were applied one at a time to copies of release 2.0's
sources and run through the whole check (a scratch run, not a make target):
``u_control.loader_enable`` stuck at 1 fails as in the self-test;
``u_transform.rd_en`` stuck at 1 fails every run on the raw store's
assertion (spg_raw_store.sv line 100); ``tag_first`` taken without
``row_read`` fails on "lane ... began a pass on a bubble". So release 2.0's
RTL keeps the activity check's catch of all three.

Not checked: the bank gates in test mode (the scan bench shifts through
them, ``make r20-own-routed``), and no bound in the eleven shorter runs,
whose passes may be as short as 16 rows, where a walker's nine openings
exceed an eighth.
