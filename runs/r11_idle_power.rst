r11: idle power by two analyses
===============================

In r08 the idle-power check read 3.5% with the layout tool's power report
and 4.4% with OpenROAD's, on the same netlist and activity. This run finds
where the two part, corrects what both got wrong, and moves the check's
activity to the project's simulator. The check itself is at commit 3bdaabc.
Every figure below comes from the routed layout of r08, copied out of
``build/colobus_spg/`` before the runs so that no rebuild could move it, at the
typical corner (typ_1p20V_25C), with the burst and idle windows of the
workload test (913.464 to 649,820.840 ns, then to 684,821.523 ns).

Where the analyses part
-----------------------

Both tools annotated every pin from the activity file and left none to a
default activity:

.. code-block:: text

   Annotated 153564 pin activities.
   saif        153564
   unannotated     0

The standard cells' switching power and the clock group were identical in
both, to the last digit, and so were the six root-level clock gates. In the
idle window each closed gate's GCLK pin carries the activity that the file
gives it (zero), not the root's. Apart from 0.07 mW (1.3%) of combinational
internal power at full load, the gap sits in the internal power of the
sequential group:

.. code-block:: text

   layout tool, full load   Sequential  1.71e-02  8.80e-04  3.30e-06  1.80e-02
   OpenROAD,    full load   Sequential  2.47e-02  8.80e-04  3.29e-06  2.55e-02
   layout tool, idle        Sequential  6.36e-04  3.75e-07  3.24e-06  6.40e-04
   OpenROAD,    idle        Sequential  1.27e-03  3.75e-07  3.24e-06  1.28e-03

``report_power -instances`` on a few cells of the idle window shows which ones
(internal power, uW):

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - layout tool
     - OpenROAD
   * - ``u_control.bin_enable$_DFF_PP0_`` (free clock, Q steady)
     - sg13g2_sdfrbpq_2
     - 2.547
     - 5.137
   * - ``u_cg_bin.u_cell`` (closed)
     - sg13g2_slgcp_1
     - 1.812
     - 1.812
   * - ``clkbuf_10_2_0_clock_free_leaves``
     - sg13g2_buf_8
     - 8.692
     - 8.692
   * - ``u_bin_buffer.port_addr[0]$_DFF_PP0_`` (gated clock, stopped)
     - sg13g2_sdfrbpq_1
     - 0.0006
     - 0.0006

The clock pin of sg13g2_sdfrbpq_2 carries seven ``internal_power`` groups
with a ``when`` state and one without. At this flop's clock slew of 0.057 ns
and 2.400e8 transitions per second, the state group that holds here
(``!D * RESET_B * !SCE * !Q``) gives 2.54 uW and the group without ``when``
gives 2.58 uW. The layout tool reports the first. OpenROAD reports their sum
(5.12 uW, 5.137 with the rise and fall slews apart). Its power code gives a
group without ``when`` a duty of 1 on top of the state groups, whose duties
already add up to about 1 over the states they name, as OpenSTA's
``Power::findInputInternalPower`` does. For leakage the same code takes such a
group only for the share of time that no state names.

The layout tool reads the Liberty as intended, and OpenROAD's figure is
wrong for these cells. The group without ``when`` repeats the numbers of a
state group, so it describes the same clock edge for the states left
unnamed, not extra energy on every edge. Five cells carry such groups, all of
them scan flip-flops (sg13g2_sdfbbp_1, sg13g2_sdfrbp_1, sg13g2_sdfrbp_2,
sg13g2_sdfrbpq_1 and sg13g2_sdfrbpq_2, 20 groups on their input pins). To
confirm, OpenROAD was given a copy of the Liberty in which each of these
groups carries the complement of the other groups' conditions
(``scripts/liberty_defaults.py``). It then reads 17.061 mW of sequential
internal power at full load against the layout tool's 17.007, and 0.629 mW
in idle against 0.629. Simply deleting the groups instead gives 9.322 mW at
full load, since the states that no group names then cost nothing.

A second fault was common to both tools. The check extracted the routed
layout but never read the result back, and an extraction does not reach the
power report until it is written as SPEF and read. Every load was pin
capacitance alone. With the SPEF read, switching power at full load rises
from 0.880 to 2.484 mW in the sequential group, from 5.518 to 12.024 mW in
the combinational group and from 3.474 to 5.935 mW on the clock, and full
load goes from 34.1 to 44.7 mW.

Fix
---

The check now extracts once, writes the SPEF, and has both analyses read
that file. The layout tool gives the hand-off figure, which the plan now
names. OpenROAD reads the Liberty copy above and must agree within 2% in each
window, or the check fails. Activity now comes from the project's simulator,
which writes both windows with every net of the netlist. The Verilator
harness, which counted one toggle on each net that was high when a window
opened, read 0.9% more idle power. The check prints both figures and the
method in its last line:

.. code-block:: text

   idle_power: hand-off, the layout tool's power analysis: idle 1.415 mW against full load 44.651 mW, 3.17%
   idle_power: cross-check, OpenROAD's power analysis: idle 1.415 mW against full load 44.774 mW, 3.16%
   idle_power: PASS in 109 s, 3.2% by the layout tool's power analysis, within the limit of 15%, and 3.2% by OpenROAD's as the cross-check; routed netlist with extracted parasitics at typ_1p20V_25C, activity from a zero-delay gate-level run of the workload test

With every clock gate held open in the simulated netlist
(``make idle-power-selftest``), the same check fails as it must:

.. code-block:: text

   idle_power: self-test: 6 clock gates held open in the simulated netlist
   idle_power: hand-off, the layout tool's power analysis: idle 20.940 mW against full load 47.214 mW, 44.35%
   idle_power: FAIL in 113 s, 44.4% by the layout tool's power analysis, over the limit of 15%, and 44.2% by OpenROAD's as the cross-check; routed netlist with extracted parasitics at typ_1p20V_25C, activity from a zero-delay gate-level run of the workload test

The whole ``make own-checks`` at commit d3682ae, on the same layout and at 3
threads, passed in 3 minutes 43 seconds. The scan shift now runs in the
simulator from unknown flip-flops and takes 2 s. Its self-test cuts chain 3
at ``u_loader.first_half[4][36]$_DFFE_PP0P_`` in a copy of the netlist and
fails as it must:

.. code-block:: text

   scan_shift: chain 0 on clk, 573 flip-flops, 96 of 96 bits back after 573 edges
   scan_shift: chain 8 on ring_clk, 54 flip-flops, 96 of 96 bits back after 54 edges
   scan_shift: PASS in 2 s, every chain gives its pattern back after its own length
   scan_shift: ERROR chain 3 edge 573: scan_out 0, expected bit 0 = 1
   scan-shift-selftest: PASS, the shift fails on the cut chain
   reset_outputs: PASS in 0 s, ...
   derate_check: PASS in 3 s, 6 sessions
   idle-power-selftest: PASS, the check fails with the clock gates held open

Before and after
----------------

Standard-cell power, macros left out. The first six rows use the Verilator
activity of r08, the last two the simulator's.

.. list-table::
   :header-rows: 1

   * - analysis
     - parasitics
     - Liberty
     - full load, mW
     - idle, mW
     - idle share
   * - layout tool (r08)
     - none read
     - kit
     - 34.107
     - 1.179
     - 3.46%
   * - OpenROAD (r08)
     - none read
     - kit
     - 41.726
     - 1.817
     - 4.36%
   * - OpenROAD
     - none read
     - groups without ``when`` deleted
     - 26.386
     - 1.178
     - 4.46%
   * - layout tool
     - SPEF
     - kit
     - 44.652
     - 1.428
     - 3.20%
   * - OpenROAD
     - its own SPEF
     - kit
     - 51.881
     - 2.044
     - 3.94%
   * - OpenROAD
     - the layout tool's SPEF
     - groups bound to their states
     - 44.775
     - 1.428
     - 3.19%
   * - layout tool, the check at 3bdaabc
     - SPEF
     - kit
     - 44.651
     - 1.415
     - 3.17%
   * - OpenROAD, the check at 3bdaabc
     - the same SPEF
     - groups bound to their states
     - 44.774
     - 1.415
     - 3.16%

Open points
-----------

* Both analyses weight each ``when`` state by the pins' duties as if the pins
  were independent. On a data flip-flop D and Q are far from independent, so
  the share of clock edges with D unlike Q is overstated. On the clock pin
  the state groups and the default cost nearly the same, so the error there
  is small. On the output pins it was not measured.
* The activity comes from a zero-delay run, so glitch power is left out, as
  in r08.
* The extraction uses the rules file's single model, with no corner scaling.
* Only the typical corner was analysed. The SRAMs are outside the figure by
  its definition.
* OpenROAD on the kit's own Liberty still reads 3.9% with its own SPEF. It is
  within the limit, but it is not the figure to quote.
