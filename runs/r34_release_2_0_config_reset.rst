r34: release 2.0 with the configuration after rst_n
===================================================

Commit b78a8d8 (the mend and its bench), 24c8266 (the layout targets). On
a rebuilt machine: ``make fix-layout`` (releases 1.0 to 1.4 as before, for
the frozen check's start), ``make r20-layout`` once from release 2.0's
sources, ``signoff run signoff/colobus_spg_2.toml -j 8`` and again with
``--record``, ``make r20-own-routed``, ``make r20-handoff`` with the view
check, ``make r20-glitch-power`` with its self-test, ``make r20-early``,
``make signoff-function-r20``, ``make r20-activity-check`` and
``make r20-config-reset`` with their self-tests.

Cause and mend
--------------

The ring side takes a low cfg_valid as the request to send its
configuration again. rst_n clears cfg_valid at its assertion, so the ring
side copies its configuration into the shadow and raises the request while
the clk side is still held. No acknowledge can come, so an update written
later in the reset stays pending behind that request. After the release the
clk side copied the old shadow two cycles after its synchronizer filled,
committed it four cycles later and raised resp_ready. The update went across
only after that handshake closed, about 9 ring_clk periods after the
release. Releases 1.0 to 1.4 have the same lines.

r20/ring.patch changes only the clk side. A two-stage flag
(u_sync_settled) marks the first clk edge at which the synchronized request
is a real sample. A request that is high at that sample is acknowledged
without a copy. The ring side drops it on the acknowledge and, since
cfg_valid is still low, sends again with its latest configuration once the
acknowledge has fallen, and only a request seen to rise after the first
sample is copied. The ring side, the four-phase handshake, the four-cycle
commit and ring_rst_n are unchanged. Withdrawing the request on the ring side
was not taken, since an acknowledge raised for the withdrawn request could
then be taken for the next one.

The configuration reset bench
-----------------------------

tb/colobus_spg_config_reset_tb.sv, with its cases from
tests/cases/config_reset/gen_cases.py and the reference model. Each round
puts a configuration in use and checks a burst on it, asserts rst_n, writes
the new configuration, releases rst_n with the flush beat offered, times
resp_ready, and checks the burst on the configuration written last against
the model, then reads DISCARDS.

.. list-table::
   :header-rows: 1

   * - run
     - rounds
     - release 2.0 before the mend
     - with r20/ring.patch
   * - k_change (K 2 to 4, SHIFT 9)
     - 6
     - 0 of 320 entries arrived, DISCARDS 1
     - pass
   * - shift_change (SHIFT 5 to 13, chips -512 - j512)
     - 6
     - bin 0 entry 0 read 00007fff, expected 00000400
     - pass
   * - handshake (rst_n during a handshake, with and without a second update)
     - 10
     - 0 of 320 entries arrived
     - pass
   * - sweep (update 19 to 48 periods into the reset, also just before the release)
     - 24
     - 0 of 320 entries arrived
     - pass

With the mend resp_ready rose 7.62 to 8.52 ring_clk periods after the
release over the 46 rounds, against the specification's 16. Release 1.4's
locked bench passes on the mended RTL (``make signoff-function-r20``, 16 of
16). ``make r20-config-reset-selftest`` takes r20/ring.patch off a copy of
release 2.0's sources and needs the first three runs to fail:

.. code-block:: text

   config_reset_check: FAIL test=k_change: exit 0, 175758.553 ns  ERROR: 0 of 320 entries of case cfgreset_k4 arrived in 12000 cycles
   config_reset_check: FAIL test=shift_change: exit 0, 78910.344 ns  ERROR: case cfgreset_s13 entry 0: got bin 0 index 0 data 00007fff, expected bin 0 index 0 data 00000400
   config_reset_check: FAIL test=handshake: exit 0, 175616.892 ns  ERROR: 0 of 320 entries of case cfgreset_k4 arrived in 12000 cycles
   r20-config-reset-selftest: PASS, the runs fail without r20/ring.patch

The bench cannot see the holding register, so before the mend its resp_ready
bound did not fail: resp_ready rose too early, not too late, and the fault
shows only in the bursts' framing and data. Only A = 1 and K up to 4 are
run, and ring_clk is fixed at 40 ns.

The layout
----------

The sign-off now judges release 2.0 with its own design file, since its
routed netlist no longer equals release 1.4's RTL, and runs the new bench as
an extra bench for coverage and mutants. The flow and its settings are
r29's; only the RTL changed (three flip-flops).

.. list-table::
   :header-rows: 1

   * - figure
     - r29 (40041dc)
     - r34 (b78a8d8)
   * - setup slack, slow corner aged
     - +0.519 ns
     - +0.439 ns
   * - hold slack, fast corner
     - +0.061 ns
     - +0.081 ns
   * - standard-cell power, sign-off (limit 45.4)
     - 44.988 mW
     - 45.216 mW
   * - standard-cell power, own (goal 40.2)
     - 41.029 mW
     - 41.252 mW
   * - idle power
     - 3.1%
     - 3.3%
   * - cell area (limit 667,718)
     - 650,220 um2
     - 650,248 um2
   * - clock insertion, skew
     - 1.772, 0.415 ns
     - 1.986, 0.537 ns
   * - IR drop, worst rail
     - 0.35%
     - 0.25%
   * - cells: synthesized, repair, tree, hold, all
     - 29,787, 5,465, 1,028, 1,367, 41,628
     - 29,722, 5,857, 1,074, 1,463, 41,765
   * - starting utilization
     - 50.2%
     - 50.2%
   * - views against flat timing
     - 1.02, 0.90, 0.77 ps
     - 1.26, 0.82, 0.65 ps
   * - glitch power window, zero delay and with delays
     - 43.2, 55.0 to 59.6 mW (r33)
     - 43.4, 55.6 to 60.1 mW

The first sign-off ended SIGNOFF FAIL on record alone: the wire length
moved 2.3% (2,434,320 against 2,380,520 um) and the excepted endpoints
from 9,396 to 9,402. The run with ``--record`` renewed release 2.0's rows
of runs/signoff.csv and ended SIGNOFF OPEN, 29 passed, mutants open.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 999 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN colobus_spg_2 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

The mutants are now drawn on release 2.0's RTL, walkers and clock gates
included: 23 of 30 with release 1.4's seven survivors, and 18 of 20 in
control logic, whose survivors are u_lane_array.scaled_valid stuck at 1 in
busy and the lost reset of a lane's walk_j, which the bin's first row loads
before any read. The row in signoff/pending says so.

Every own check passed: clock report, trunk report (longest taper 6.09 um)
and its self-test, spare report (reach 148.6 um, 97.4 um in the dense
zones) and its self-test, the routed netlist's proof against release 2.0's
RTL and its self-test, scan shift, reset outputs, derates, idle power and
its self-test, and the view check with its self-test. The layout targets
now read flow/r20/core_size.tcl and aim at 52%:

.. code-block:: text

   layout_targets: MISS utilization 50.2% is not 52.0% +- 1 (listed in signoff/pending as colobus_spg_2.starting_utilization)
   layout_targets: MISS flow/r20/core_size.tcl keeps a fixed core of 1687.2 x 1353.24 um in place of one sized for 0.52 (listed in signoff/pending as colobus_spg_2.starting_utilization)
   layout_targets: PASS /work/main/build/r20/flow/placed.def, with the misses listed as colobus_spg_2.starting_utilization

Without the key the same run fails on both items, and with the key but no
row in signoff/pending it fails as well.

Not run here: make signoff of the six releases, which r35 ran on a clean
clone afterwards. No metal-only fix was made for release 1.4, whose
integration notes give the chip's workaround. The hand-off views were written one
corner a session, as before.
