# colobus_spg

colobus_spg is the correlation spectrum generator of a TD-SCDMA base-station
baseband chip. For each uplink timeslot it takes the channel estimator's
combined responses (up to 16 codes by 8 antennas, 32 chips of 10-bit I/Q)
and returns, for each of 32 frequency bins, the lower triangle of the bin's
16 x 16 Hermitian correlation block, which the per-bin joint-detection
solver inverts. It is one flat hard block on IHP SG13G2 with ten SRAM macros,
at a 120 MHz main clock, closed to the long-life grade (aging derates,
0.8 ns data and 0.4 ns clock transition limits, double-width clock trunks).
The chip carries three copies, one per carrier.

![routed layout: SRAM macros dark grey, lane array blue, transform orange, loader and raw store green, bin buffer purple, output stage cyan, control and ring red, clock trunks black](doc/layout.png)

The routed layout (run r13): SRAM macros in dark grey, and the standard-cell
area coloured by the unit that owns most of the registers in each 15 um tile
(lane array blue, transform orange, loader and raw store green, bin buffer
purple, output stage cyan, control and ring red). The clock trunks, in black,
run from the root at the south pins up the central channel to the
root-level clock gates in the middle of the lane band and out to each unit.

**The design is not signed off.** The whole sign-off ends SIGNOFF OPEN with
one class open, mutants, which stays in signoff/pending as a limit of the
check (see Release 1.0). Every other check passes. The figures below come
from `make signoff` on a clean checkout of commit 9933f67 (run r13), whose
layout is that of r07 and r08 (commit 29adcc5), unless the row names another
run. The release run r14 (commit fa24c3a) measured the sign-off figures and
own checks again. runs/ has the records.

| target | limit | measured | run, commit |
|---|---|---|---|
| LANES | 8 to 10, nearest 31,000 cells | 8, the smallest allowed (35,425 cells at the first synthesis) | r01, 13b0bd0 |
| standard cells | about 31,000 as placed at first estimate; the plan now says about 40,000 | 35,293 synthesized (32,366 without buffers and ties, under the ceiling of 62,000), 40,167 placed, 42,757 routed without fill | r12, 51eeb6a; r07, 29adcc5 |
| starting utilization | 52% | 51.7% | r07, 29adcc5 |
| die | 2,387,000 to 2,388,000 um2 | 1735.20 x 1375.92 um, 2,387,500 um2; core 2.283 mm2 | r13, 9933f67 |
| placed WNS, slow corner aged | -0.42 ns or better | -0.377 ns (TNS -1.540 ns in r07, 29adcc5) | r13, 9933f67 |
| routed setup slack, slow corner aged | 0 ns or more | +0.557 ns | r13, 9933f67 |
| routed hold slack, fast corner | 0 ns or more | +0.059 ns | r13, 9933f67 |
| global-route overflow, router violations, DRC | 0 | 0, 0, 0 (DRC without density, SRAMs black boxes) | r13, 9933f67 |
| LVS | clean | 12 of 12 items (SRAMs black boxes) | r13, 9933f67 |
| clock insertion, slow corner | 3.0 ns or less | 2.220 ns | r13 own clock report, 9933f67 |
| clock skew, slow corner | 0.6 ns or less | 0.527 ns | r13 own clock report, 9933f67 |
| SRAM to capture skew | 0.15 ns, or the SRAM clock ahead | every SRAM clock ahead of its captures | r13 own clock report, 9933f67 |
| clock trunks | Metal4 and Metal5, double width | every trunk wire | r13 own trunk report, 9933f67 |
| data and clock transition, slow corner | 0.8 ns, 0.4 ns | 0.721 ns worst data pin, 0.183 ns worst clock pin | r13, 9933f67 |
| static IR drop per rail | 2.5% | 0.42% (VSS), 0.25% (VDD), fed at the TopMetal2 crossings | r13, 9933f67 |
| idle standard-cell power | 15% of full load or less | 3.2% (1.415 mW against 44.651 mW), layout tool's analysis with extracted parasitics; OpenROAD's cross-check 3.2% | r13 own idle-power check, 9933f67; method in r11 |
| burst_cycles, K = 16, A = 8 | 81,000 or less | 77,873 | r13, 9933f67 |
| line and branch coverage | 90% | lines 100% (737 of 737), branches 99.6% (264 of 265) | r13, 9933f67 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 23 of 30 (open, signoff/pending), 18 of 20 | r13, 9933f67; r09 |
| hand-off views against flat timing, slow and fast corners | within 5 ps | 2.96 ps worst of 2,031 values a corner | r14, fa24c3a |

## Release 1.0

Release 1.0 is commit fa24c3a, tagged v1.0. A clean checkout of it, beside
the locked limits, ran `make signoff` (SIGNOFF OPEN, 29 checks passed,
mutants open), then `signoff run signoff/colobus_spg.toml --release`, whose
bars allow nothing open (SIGNOFF FAIL on mutants alone, 29 passed), then
`make handoff`, `make view-check` and `make view-check-selftest` on the same
database, which pass (run r14). Every figure in the table above that r14
measures was measured again there, and is unchanged. Later commits add this
record and the routed netlist's equivalence proof (r15), and change no
design, constraint or layout file.

Closed: function (bench, coverage, gate-level simulation, equivalence of
the synthesized and routed netlists, the routed one also by the project's
own proof), timing at every corner and mode,
clocks, electrical limits, crossings, structure, placement, routing,
antennas, DRC, LVS, IR drop, power, the die-area goal and burst_cycles; the
project's own checks (clock and trunk reports, layout targets, scan shift,
reset outputs, derates, idle power, activity); the hand-off views and their
check.

Open, each with its best figure and cause:

* Mutants: 23 of 30 caught against a bar of 26 (control logic 18 of 20,
  passing). The seven survivors change no port. Three of them (the raw
  store's read enable and the loader's gate enable stuck at 1, and a bubble
  tagged as a pass's first row) are caught by the own activity check, whose
  probes the sign-off bench may not hold. The other four are lost resets
  that are written before they are read on every path. The check's own
  rules replace such mutants once proved, but its proofs stop at 20 s of CPU
  on this design whatever the patience setting. Three ways were tried
  (r09). The row in signoff/pending starts with "tool:", and
  `make activity-check` stands in.
* The sign-off's own comparison of the routed netlist with the RTL leaves
  584 of 16,673 compare points, in the lanes' product registers, to 20,000
  random cycles. The project's equivalence proof of the whole routed
  netlist (`make equiv-routed`, with scan held off, in `make signoff` since
  commit 1f95983, run r15) proves them, and fails on a netlist with one gate
  changed.
* Metal density and fill are not checked at block level, and DRC and LVS
  treat the SRAMs as black boxes (doc/integration.rst lists what the chip
  must check).
* The power figures leave out glitch power, since the activity comes from a
  zero-delay simulation.
* The hand-off views have not been read by a chip-level run. The typical
  corner's views are written but not compared with flat timing.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI checks: model self-check, the committed vectors against their generator, sign-off of lock, design, bench, coverage and mutants, the activity check and its self-test, the flow through detailed placement, equivalence of the placed netlist, the floorplan and scan target check and its self-test, and the early sign-off on the placed DEF |
| `make synth`, `make place` | synthesis, and the flow through detailed placement |
| `make cts`, `make route`, `make gds` | clock tree, routing and the merged GDS |
| `make signoff` | everything from a clean checkout to GDS, the project's own checks on the routed design (`make own-routed`), then the whole sign-off |
| `make clock-report`, `make trunk-report`, `make equiv-routed`, `make own-checks` | the own checks one by one: clock insertion and skew, trunks, the routed netlist's equivalence proof, scan shift, reset outputs, derates and idle power, with the self-tests |
| `make activity-check`, `make activity-check-selftest` | the macro enables, idle clock-gate enables and pass lengths through probes on every bench run |
| `make handoff`, `make view-check`, `make view-check-selftest` | the hand-off views of the routed block, and their check in a harness of three copies against flat timing |
| `make synth-units`, `make cell-census` | the cell count by unit, and the cells that each layout step adds |
| `make picture` | the layout picture above, drawn from the routed DEF |

`make ci` is the test command. It needs the installed tools that the CI
script checks for: the sign-off command `signoff` (the project's sign-off;
only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the
IHP SG13G2 platform, OpenROAD, Verilator (the sign-off runs the bench in
it), KLayout, Python 3 and the synthesis, layout, simulation and equivalence
tools that tools/README.rst lists with their versions and the steps they
run.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification with its floorplan, clocking, size and derived budgets |
| doc/interface.rst | everything seen at the ports and the ring register, to verify from |
| doc/integration.rst | placing three copies, pins, power feed, clocks and resets, scan, the hand-off views and what the chip must do |
| doc/design_review.rst | the review findings, the case of each and what covers it |
| runs/ | the table of runs and a record of each run that decided something |
| signoff/pending | what sign-off still fails, with its figure and cause |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module a file, SRAMs, clock gates and synchronizers behind wrappers |
| tb/ | the self-checking top-level testbench, the reset and scan benches, and the activity probes |
| model/ | the bit-exact reference model and its self-check |
| tests/cases/ | vector sets written by tests/cases/gen_cases.py from the model |
| flow/ | ORFS settings, constraints by mode, the pin order, and the floorplan, power grid, scan, clock and route scripts |
| scripts/ | the project's own checks of targets that the sign-off command does not measure, the hand-off views and reports |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
