# colobus_spg

colobus_spg is the correlation spectrum generator of a TD-SCDMA base-station
baseband chip. For each uplink timeslot it takes the channel estimator's
combined responses (up to 16 codes by 8 antennas, 32 chips of 10-bit I/Q)
and returns, for each of 32 frequency bins, the lower triangle of the bin's
16 x 16 Hermitian correlation block, which the per-bin joint-detection
solver inverts. It is one flat hard block on IHP SG13G2 with ten SRAM macros,
at a 120 MHz main clock, closed to the long-life grade (aging derates,
0.8 ns data and 0.4 ns clock transition limits, double-width clock trunks).

![routed layout, r08](doc/layout.png)

The design is **not signed off**. The table gives each target against the
latest measured figure, with the run and commit that made it (runs/ has the
records).

| target | limit | measured | run, commit |
|---|---|---|---|
| LANES | 8 to 10, nearest 31,000 cells | 8 | r01, 13b0bd0 |
| cells at the first synthesis | about 31,000 as placed | 35,425 (32,428 without buffers and ties); 35,303 at the frozen RTL | r01, 13b0bd0; r07, 29adcc5 |
| cells as placed | about 31,000 | 40,167 at detailed placement, 42,757 routed without fill (open, signoff/pending) | r07, 29adcc5 |
| starting utilization | 52% | 51.7% | r07, 29adcc5 |
| placed WNS, TNS, slow corner aged | WNS -0.42 ns or better | -0.377 ns, -1.540 ns | r07, 29adcc5 |
| routed setup slack, slow corner aged | 0 ns or more | +0.557 ns | r08, 29adcc5 |
| routed hold slack, fast corner | 0 ns or more | +0.059 ns | r08, 29adcc5 |
| global-route overflow, router violations, DRC | 0 | 0, 0, 0 (DRC without density) | r07 and r08, 29adcc5 |
| LVS | clean | 12 of 12 items pass (SRAMs black boxes) | r08, 29adcc5 |
| clock insertion, slow corner | 3.0 ns or less | 2.220 ns | r08 own clock report, 29adcc5 |
| clock skew, slow corner | 0.6 ns or less | 0.527 ns | r08 own clock report, 29adcc5 |
| SRAM to capture skew | 0.15 ns, or the SRAM clock ahead | every SRAM ahead of its captures by 0.15 to 0.24 ns | r08 own clock report, 29adcc5 |
| clock trunks | Metal4 and Metal5, double width | all trunk wires | r08 own trunk report, 29adcc5 |
| data and clock transition, slow corner | 0.8 ns, 0.4 ns | 0.721 ns worst data pin; 0.183 ns worst clock pin | r08 and its own clock report, 29adcc5 |
| static IR drop per rail | 2.5% | 0.42% fed at the TopMetal2 crossings | r08 (ir run), 29adcc5 |
| idle standard-cell power | 15% of full load or less | 3.5% | r08 own idle-power check, 29adcc5 |
| burst_cycles, K = 16, A = 8 | 81,000 or less | 77,873 | r08, 29adcc5 |
| line and branch coverage | 90% | lines 100% (737 of 737), branches 99.6% (264 of 265) | r08, 29adcc5 |
| mutants caught | 26 of 30 | 23 of 30 (open, signoff/pending) | r08, 29adcc5 |
| die | from 52% at about 1.25:1 | 1735.20 x 1375.92 um, 2.3875 mm2; core 2.283 mm2 | r07, 29adcc5 |

The RTL is frozen at commit db8de0a (doc/plan.rst, section Outline and RTL
freeze); the outline is die 1735.20 x 1375.92 um (die_area_um2 2,387,500)
with a 2.283 mm2 core. The last whole sign-off (r08) ends SIGNOFF OPEN with
28 checks passed and mutants open. Open items, each with its figure:

* Mutants: 23 of 30 caught against a bar of 26. The seven survivors change
  no output (signoff/pending gives each); the mutation check's proofs stop at
  their time limit on this size.
* Cells as placed: 40,167 against about 31,000 at LANES = 8, the smallest
  count allowed (signoff/pending).
* The locked limit `cells = 62000` is twice the specification's about
  31,000; it is left unedited and listed in signoff/pending.
* Equivalence of the routed netlist rests partly on simulation: 584 of
  16,673 compare points, in the lanes' product registers, are matched over
  20,000 random cycles rather than proved (r08).
* DRC did not check density, and DRC and LVS treat the SRAMs as black boxes.
* The hand-off views (`make handoff`) were built once and are not yet
  checked against a chip-level run (doc/integration.rst, section Views).
* `make signoff` from a clean checkout reached SIGNOFF OPEN with 29 checks
  passed, record included, and mutants open; in that run the own clock
  report failed on the layout tool, which lacks the RC scaling it uses, and
  it now runs on OpenROAD (passing on the same layout).
* The idle-power check reads 3.5% with the layout tool's power report and
  4.4% with OpenROAD's; the 30% difference in sequential power is not
  explained. Both are under the 15% limit.
* The gate-level scan shift and the idle-power activity are simulated with
  Verilator; the project's simulator was not tried for these two steps.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI checks: model self-check, the committed vectors against their generator, sign-off of lock, design, bench, coverage and mutants, the flow through detailed placement, equivalence of the placed netlist, the floorplan and scan target check and its self-test, and the early sign-off on the placed DEF |
| `make synth`, `make place` | synthesis, and the flow through detailed placement |
| `make cts`, `make route`, `make gds` | clock tree, routing and the merged GDS |
| `make signoff` | everything from a clean checkout to GDS, the project's own checks on the routed design (`make own-routed`), then the whole sign-off |
| `make clock-report`, `make trunk-report`, `make own-checks` | the own checks one by one: clock insertion and skew, trunks, scan shift, reset outputs, derates, idle power |
| `make picture` | the layout picture above, drawn from the merged GDS |

`make ci` is the test command. It needs the installed tools that the CI
script checks for: the sign-off command `signoff` (the project's sign-off;
only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the
IHP SG13G2 platform, Verilator, Python 3 and the synthesis, layout,
simulation and equivalence tools that tools/README.rst lists with their
versions and the steps they run.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification with its floorplan, clocking and derived budgets |
| doc/interface.rst | everything seen at the ports and the ring register, to verify from |
| doc/integration.rst | pin edges and order, clocks and resets, the power feed assumed for IR drop |
| doc/design_review.rst | the review findings and what covers each |
| runs/ | the table of layout runs and a record of each run that decided something |
| signoff/pending | what sign-off still fails, with its figure and cause |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module a file, SRAMs, clock gates and synchronizers behind wrappers |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and its self-check |
| tests/cases/ | vector sets written by tests/cases/gen_cases.py from the model |
| flow/ | ORFS settings, constraints by mode, and the floorplan, power grid, scan, clock and route scripts |
| scripts/ | the project's own checks of targets that the sign-off command does not measure |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
