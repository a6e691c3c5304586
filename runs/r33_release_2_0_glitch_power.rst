r33: glitch power of release 2.0
================================

Commit 88e9b28 (tools at df98738). ``make r20-glitch-power CHECKS_THREADS=4``
on release 2.0's routed layout (final DEF fb328066..., the layout of r29), and
``make r20-glitch-power-selftest``.

Why. Every power figure of the project, the sign-off's and the own
idle-power check's, takes its activity from a run without delays, so it
counts no glitch. Release 2.0 is judged on power, and its lanes hold
multipliers and adder trees, where glitches are expected.

Method (scripts/glitch_power.py):

* The layout's netlist, its extracted parasitics and an SDF file of the
  typical corner (scripts/write_sdf.tcl). The simulator's activity trace
  records values without the delays, so a counter bound to each of the
  40,802 driven cell outputs counts its changes inside the window.
* The window is one bin period at full load: 2,304 cycles from cycle 4,690
  of the workload's burst (K = 16, A = 8), 40.013 to 59.213 us, opened and
  closed on falling edges of ring_clk.
* Three runs of the window side by side: the zero-delay trace, the counters
  without delays (each count must equal the trace's, and all 40,802 do),
  and the counters with the delays (every cell annotated; the run must
  print what the zero-delay run printed, and it does).
* The clock trees and the paths from the output flip-flops to the ports
  keep zero delay (1,238 cells and 6,367 wires): the locked bench fails an
  output that changes away from a rising clock edge, and with the tree's
  insertion it stopped after 20 such errors. So the run has no clock skew.
* The simulator passes a pulse of any width through a cell, where a real
  cell swallows a pulse shorter than about its delay (30 to 200 ps here).
  The figure with every pulse is an upper bound; the counters also count
  with pulses narrower than 30, 60 and 100 ps cancelled in pairs at each
  output, which still lets narrow pulses drive the cells after it.

Result, own power analysis (the idle-power check's), typical corner, over
the window:

.. list-table::
   :header-rows: 1

   * - activity
     - standard cells, mW
     - sequential
     - combinational
     - clock
     - on zero delay
   * - zero delay
     - 43.188
     - 17.857
     - 18.233
     - 7.098
     -
   * - typical delays, every pulse
     - 59.644
     - 22.052
     - 30.494
     - 7.098
     - +38.1%
   * - pulses under 30 ps cancelled
     - 58.285
     - 21.694
     - 29.492
     - 7.098
     - +35.0%
   * - pulses under 60 ps cancelled
     - 56.933
     - 21.322
     - 28.513
     - 7.098
     - +31.8%
   * - pulses under 100 ps cancelled
     - 55.015
     - 20.806
     - 27.111
     - 7.098
     - +27.4%

.. code-block:: text

   glitch_power: window 40013.204 to 59213.204 ns, 2304.09 cycles from cycle 4690 of the burst
   glitch_power: 40802 nets counted; without delays each count equals the zero-delay trace's, 0 within one change at a window's edge
   glitch_power: PASS in 732 s, standard-cell power over the window 43.188 mW at zero delay, 59.644 mW with the typical delays and every pulse, 55.015 mW with pulses under 100 ps cancelled

The window at zero delay reads 43.188 mW against 41.029 mW over the whole
burst (r29): the bin period is busier than the burst's average, which
includes the first load and transform.

What it shows. With delays the standard cells take 27% to 38% more over a
bin period at full load, mostly in combinational cells (+8.9 to +12.3 mW)
and in the flip-flops' data inputs (+2.9 to +4.2 mW); the clock network
does not change, since it runs without delays here and glitches on it are
none. The zero-delay figures of the sign-off (44.988 mW over the burst) and
of the own check (41.029 mW) understate the block's power at full load by
about this share. The locked limits and the plan's goal are set on the
zero-delay figures, as the sign-off computes them, so no verdict changes;
doc/integration.rst gives the chip the figure to budget for. Cutting
glitches (balanced adder trees in the lanes, or holding the operand selects
still while a lane does not accumulate) is a cause for a later release.

Found on the way, each on a three-cell netlist with a hand-written SDF file
(tools/README.rst): the simulator's activity trace and VCD leave out the
delays; it passes pulses of any width; and with ``typ:`` selected on a file
written at one corner it applied no delay, since such a file leaves the
typical value of each triple empty (the first trial counted twice the
zero-delay changes, every extra one in a pulse under 2 ps, and with those
cancelled it read the zero-delay figure). The wrapper now takes the late
values.

The self-test renames one instance in the delays over a 24-cycle window:

.. code-block:: text

   glitch_power:   gate_sim: FAIL: the delays did not reach every cell (1 cells not found, 0 of another kind, 0 parse errors, 1 instances without delays)
   r20-glitch-power-selftest: PASS, the measurement fails with one instance renamed in the delays

Not done: the measurement is not part of ``make signoff`` or CI (it takes
about 12 minutes); one window only; the clock trees and output paths run
without delays; no simulator with inertial delays was available to narrow
the range.
