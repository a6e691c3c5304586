r09: tests for the surviving mutants
====================================

The whole sign-off of r08 (commit 29adcc5) left the mutation check open at 23
of 30 caught against a bar of 26. The RTL is frozen, so the survivors were
answered with tests only, and the draw was left as it is. Every mutation run
below is ``signoff run signoff/colobus_spg.toml --only
lock,design,bench,mutants -j 4``, and each took 4 to 5 minutes. The log
prints only the failing bar, so the control bar's line below is its item in
report.json.

The r08 record gives only the first bar. A rerun at commit 3e1bd0e, whose RTL
and bench are those of r08, gave the same seven survivors and the second bar:

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
   control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

What the survivors change
-------------------------

None of the seven changes a port. Two change only what the macros and clock
gates see: u_transform.rd_en stuck at 1 enables raw bank 0 for reads outside
the transform's schedule (17,131 enabled cycles in the workload burst against
16,896), and u_control.loader_enable stuck at 1 keeps the loader's gate open
between bursts. The tag_first mutant tags a bubble as a pass's first row. The
lane then loads its accumulator from a zero term one cycle before the real
first row loads it again, and the walker reloads the same code pair.

The four lost resets are each written before they are read in every path, so
no reset, mid-pass or mid-drain, can show them at a port:

* u_lane_array.product_first only feeds term_first. After a reset its stale
  value reaches term_first at the first west-clock edge, where it chooses
  between two values that are both zero (the accumulator and the term
  registers are reset, and product_valid is low).
* u_bin_buffer.row loads from the macros at every bin-clock edge. The lanes
  add a product from it only with product_valid, which is reset and rises
  only for rows read after the reset.
* u_control.lanes_antennas is read only through last_row, which counts only
  while lanes_active is high, and lanes_load writes it at the edge that sets
  lanes_active.
* u_control.drain_final is read only when the lane array takes an entry from
  its hold registers. hold_full is reset, and the next pass's last row read
  writes drain_final before acc_last sets hold_full.

The reset run already resets rst_n at six points spread over a K = 16, A = 2
burst (5 to 7,777 cycles after its last beat), which falls both mid-pass and
mid-drain. It passes with each of the four on, so they stand among the
survivors that the bar allows for.

Tests added
-----------

The sign-off bench now checks the link outputs in every cycle, as the
interface specification states them. With sol_valid low, sol_data, sol_bin
and sol_index must hold the last entry, or read zero after a reset. resp_ready
must stay high through a burst whether or not a beat is offered, and between
bursts it may be high only after a cycle with resp_valid high. None of the
drawn mutants changes these, but each check failed on a changed RTL copy:
sol_data toggling while not valid (workload, stalls), the idle resp_ready
without its resp_valid term (workload, malformed) and resp_ready inside a
burst that follows resp_valid (updates, random seed 1).

The plan's section on gate closing and macro activity now states which gate
closes when and the enabled cycles of each macro in a burst at K = 16, A = 8:
16,896 for a raw bank, 73,728 for a bin buffer slice and 8,704 for the reorder
macro. Probes bound to the macros, the clock-gate cells and the lanes check
these counts in the workload run, every root-level enable low from the second
edge after the last entry through the 4,200 idle cycles, and that every pass
of every lane starts on a row and takes 16 A rows. The first attempt put the
probes into the sign-off bench, and the design check refused it:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 0 s
           fail bench/inside: 6 places where the bench reaches inside the design:
           tb/colobus_spg_probes.sv:80 bind RM_IHPSG13_1P_512x64_c2_bm_bist, ...

That run (commit 120d0c0) still finished its mutation check, at 25 of 30 and
19 of 20: rd_en, loader_enable and the control mutant
u_lane_array.scaled_valid stuck at 1 in busy fell to the workload run. Since
it fails the design check, it is not a result. The probes therefore stay out
of the sign-off bench, and ``tb/activity_check.sh`` builds the bench with
them and runs all twelve plusarg entries with ``+probes``, which makes the
probes mandatory. It was first built in Verilator, and since commit fb19dc9
it runs on the project's simulator (``make activity-check``, in ``make ci``,
about 10 s for the twelve runs).

.. code-block:: text

   activity_check: workload: raw store macro ...u_raw_store.u_bank0.u_macro.u_probe: 16896 enabled cycles
   activity_check: workload: bin buffer macro ...u_bin_buffer.u_slice0.u_macro.u_probe: 73728 enabled cycles
   activity_check: workload: reorder macro ...u_output.u_reorder.u_macro.u_probe: 8704 enabled cycles
   activity_check: workload: clock gate ...u_cg_output.u_cell.u_probe: enable last high 1 edges after the last entry
   activity_check: workload: 8 lanes each took 544 passes of 128 rows
   activity_check: PASS in 25 s, 12 runs, macro enables, idle clock-gate enables and pass lengths as the plan states

It fails on RTL copies with the loader gate's enable tied high (workload), the
raw store's rd_en tied high (workload, bank 0 at 17,131), and the tag_first
change (all 12 runs: "began a pass on a bubble"), and it fails when
``+probes`` is given without the probes bound.

Result
------

The final mutation run, at commit 3a9c20e, gives the same verdicts as the
rerun before, mutant for mutant:

.. code-block:: text

   PASS  design       14 of 14 items passed, 0 s
   PASS  bench        16 of 16 items passed, 22 s
   OPEN  mutants      1 of 2 items passed, 272 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
   control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The sign-off bench with the new link checks also passes gatesim, 24 of 24 in
92 s, on the synthesized and final netlists that ``make gds`` had last
written (``--only gatesim``).

.. list-table::
   :header-rows: 1
   :widths: 6 22 30 12 12 18

   * - number
     - place
     - change
     - sign-off, before
     - sign-off, after
     - caught now by
   * - 1
     - spg_lane_array.sv:79
     - product_first never reset
     - survived
     - survived
     - none, written before read
   * - 3
     - spg_transform.sv:137
     - rd_en stuck at 1
     - survived
     - survived
     - activity workload, raw bank enables
   * - 7
     - spg_bin_buffer.sv:90
     - row never reset
     - survived
     - survived
     - none, written before read
   * - 15
     - spg_control.sv:185
     - lanes_antennas never reset
     - survived
     - survived
     - none, written before read
   * - 16
     - spg_control.sv:256
     - loader_enable stuck at 1
     - survived
     - survived
     - activity workload, idle gate enables
   * - 17
     - spg_control.sv:185
     - drain_final never reset
     - survived
     - survived
     - none, written before read
   * - 26
     - spg_control.sv:242
     - row_read stuck at 1 in tag_first
     - survived
     - survived
     - activity runs, pass starts on a bubble
   * - 92 (control)
     - spg_lane_array.sv:233
     - scaled_valid stuck at 1 in busy
     - survived
     - survived
     - activity workload, idle gate enables
   * - 93 (control)
     - spg_output.sv:63
     - read_half stuck at 1 in read_take
     - survived
     - survived
     - none

Open items
----------

* The first bar stays open at 23 of 30. Rows 3, 16 and 26 are caught only
  where the bench may look inside the design, which the sign-off's bench may
  not, and the four lost resets cannot show at a port. No test of the
  sign-off bench can bring the draw to 26.
* Mutant 93 delays every bin's output by one bin, so the workload burst ends
  136 cycles later (78,009 against 77,873 cycles, under the 81,000 limit).
  The specification states no latency that this breaks, so it still survives.
* The activity runs check the macro counts and idle gates only at K = 16 and
  A = 8, and the raw-bank count as written holds only where each bank serves
  two antennas. resp_ready while beats are dropped after rst_n is stated but
  not checked, since the bench cannot see when the configuration copy lands.
* ``tb/activity_check.sh`` uses Verilator and is not yet a make target. The
  same probes and runs passed 12 of 12 in the project's simulator by hand.

Proof time
----------

By the check's own rules, a mutant that changes no output is replaced once a
proof shows it, and one that only reads words that no output uses is set
aside. Its proofs of the seven survivors ended without an answer: each
``yosys-abc`` proof runs under ``prlimit --cpu=20`` and its log ends empty or
at "Reached limit on the number of timeframes (8)". A mutation run with
``patience = 6`` in the sign-off configuration (not committed) gave the same
23 of 30 in 171 s at 8 threads, and its proof commands still carried
``--cpu=20``, so the setting does not reach these proofs. With the better
tests at the ports, the probes refused inside the sign-off bench and the
longer patience, three ways were tried; the item stays in signoff/pending,
and ``make activity-check`` stands in for the three survivors that it
catches.
