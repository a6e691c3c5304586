Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later by reading the plan against the
requirements. Each finding below was worked through as a concrete case. The
table gives the failing case, its severity, the fix now in the plan or the
specification, and the test or run that covers it. Runs are named as in
runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two macros and a 190 um channel make rows 1,759 um wide, and the bands
       stack to 1,401 um. The core is then 2.46 mm2, and 0.55 mm2 of cells
       fill 41.7% of the free area instead of 52%.
     - high
     - The core is derived from the synthesized area at 52%, the channel is
       the core width less 1,569 um, the transform sits with the loader
       between the raw rows and in the channel below them, and the output
       stage and control sit in the middle of the south macro row.
     - The floorplan check in CI (51.7% at the placement start), run r07
       (routed at 52% with no overflow), and the outline stated at RTL
       freeze in the plan.
   * - R2
     - The 512-word macros read in 6.4 to 6.7 ns at the slow corner, 7.25 ns
       aged, leaving about 0.5 ns before a scan flip-flop's setup. With the
       macro and its capture registers under different root gates, clock
       variation on the unshared path takes 0.24 ns, and the read fails by up
       to 0.3 ns.
     - high
     - Every read lands in a capture register at the macro's pins, on the
       same gated branch as the macro's clock pin. The raw store and its
       capture registers share one root gate. Macro-to-capture skew is held
       to 0.15 ns or less.
     - Placed timing of the raw-store and reorder read paths at the slow
       corner, aged, reported on their own (+0.59 and +0.63 ns, r02's run),
       and the clock report, which fails a capture register more than 0.15
       ns early against its macro (the macros lead by 0.23 to 0.31 ns, r03).
   * - R3
     - With K = 2, A = 1, h(0,0,0) = 1 and h(0,1,0) = j, the first plan gave
       entry (1,0) as +j, while A^H A gives -j. A model written from that
       plan agreed with the RTL.
     - medium
     - R(k)(i,j) is the sum of conj(y(i)) y(j), and the lane conjugates its i
       operand.
     - The model's self-check and the testbench's conj run, both with exactly
       this input.
   * - R4
     - A second ring update during a burst was lost, because the clk side
       copied only between bursts and held the acknowledge for up to 68,000
       cycles.
     - high
     - The clk side copies as soon as the request is synchronized and
       acknowledges at once. An update during a handshake waits in the ring
       side and goes next.
     - Testbench run with two ring updates inside one burst, checking that
       the next burst uses the second.
   * - R5
     - With a toggle handshake, ring_rst_n alone after one update gave a false
       request and a clk side that kept K = 12 while the ring held the
       defaults. The outcome depended on how many updates came before.
     - high
     - A four-phase level handshake, which returns to idle when either side
       resets. After ring_rst_n the ring side requests once. After rst_n the
       clk side asks for a request.
     - Testbench runs that reset each domain alone in mid-burst and
       mid-handshake, then check the next burst's configuration and an access
       in the first cycle after each reset.
   * - R6
     - After rst_n the clk side copied the shadow with no synchronized
       request, so an update on the same edge could tear K and A.
     - medium
     - The clk side asks for a resend by a synchronized level, and resp_ready
       stays low until that copy is taken.
     - The sign-off crossings check (r06 and later) and the testbench's
       reset run, which offers a beat in the first cycle after each reset.
   * - R7
     - With sol_ready low for 4,000 cycles, the loader starts burst n+1 while
       bin 31 of burst n is still in the lanes, and a configuration applied
       then changed burst n's last bin.
     - medium
     - A burst takes its configuration at its first accepted beat, and the
       copy travels with its bins (see N1).
     - Testbench run with long sol_ready stalls across a burst boundary and a
       configuration change between the bursts.
   * - R8
     - Framing by count alone. rst_n alone after beat 700 makes the loader
       take beat 701 as a burst's start, and every later burst stays
       misframed. One beat too few or too many does the same.
     - high
     - resp_last marks a burst's last beat. A burst of the wrong length is
       discarded and counted on the ring, and after rst_n the loader drops
       beats through the next resp_last.
     - Testbench runs with rst_n in mid-burst, a short burst and a long burst.
   * - R9
     - At LANES = 10, K = 16, A = 1 a bin takes 256 cycles while the reorder
       macro needs 136 writes and 136 reads, so the output falls behind and
       overwrites unread entries.
     - low
     - The lanes stall at a pass end until the output stage has taken their
       sums, and a bin's entries wait until the bin two before has been sent.
     - Testbench run at A = 1, K = 16 with solver stalls.
   * - R10
     - The scan-enabled clock gate comes only in size 1 and reaches 0.4 ns of
       transition at about 60 fF, while its trunk to a unit's centroid is 450
       to 870 um of double-width Metal4.
     - medium
     - A strong clock buffer beside each root-level gate drives its trunk,
       for about 0.25 ns more insertion.
     - The clock report (worst clock-pin transition 0.158 ns) and the trunk
       report (every trunk on Metal4 and Metal5 at 0.4 um), r03.
   * - R11
     - At a pass end 448 sum bits, bin 4's slices and control (about 627
       signals) had to cross one channel of about 474 usable tracks, and the
       320-bit write row did not fit a narrowed channel either.
     - medium
     - The lane array holds and rounds the sums and sends one 32-bit entry a
       cycle. The transform's reads and fold sit with the loader, and its row
       register beside the bin rows, so only the folded sample crosses
       between the bands.
     - Global-route congestion of every routed run (r04 and later); r07 ends
       global routing with no overflow at 52%.
   * - R12
     - Drops add across levels, so a block that takes all 2.5% leaves the
       chip's grid none.
     - medium
     - Not adopted as a split: the block is the project's only level. The feed
       model is made strict instead, with sources only where the chip's
       TopMetal2 straps cross the block, at the pitch that the integration
       notes give.
     - The sign-off ir check with power sources at the crossings only (0.11%
       on the first routed layout).
   * - N1
     - Eight lanes, burst N at K = 16 and A = 8, a ring update to K = 8 during
       it. The loader may take burst N+1 after the transform's last read of N,
       at about cycle 75,300, while N's last bin leaves until about 77,900.
       One configuration copy then either cuts N's bin 31 to 36 entries or
       discards a correct N+1.
     - high
     - Each burst's configuration copy travels with its data, bin by bin,
       through the loader, transform, lanes and output stage, so two bursts in
       flight keep their own.
     - Testbench run with back-to-back bursts, no gap, and a configuration
       change during the first.
   * - N2
     - ring_rst_n falls just before the clk side copies the shadow. The
       shadow's bits take their defaults asynchronously over paths of up to
       8.333 ns, so the holding register can take a mix of old and default
       fields, and the next burst runs on a scaling nobody set. Zero-delay
       simulation never shows it.
     - medium
     - The clk side copies into a staging register and commits it only if the
       synchronized request is still high four clk cycles later. A reset that
       tore the copy has dropped the request by then, so the copy is thrown
       away and the holding register keeps its previous value.
     - The testbench's ring_race run, which resets the ring at 40 offsets
       from 1.3 to 109 ns after an update and checks that each burst runs on a
       whole configuration, old or new. Zero-delay simulation cannot tear a
       copy, so the run shows the outcome, and the four-cycle commit in the
       RTL is the fix.
   * - N3
     - The raw store is enabled outside the transform's schedule, or the
       loader's clock gate stays open between bursts. No port changes, so
       the idle-power target is missed without any output test failing, and
       the mutation check's proofs do not decide such changes at this size.
     - medium
     - The plan states which root-level gate closes when and how many
       enabled cycles each raw-store, bin-buffer and reorder macro takes in a
       burst at K = 16 and A = 8.
     - The activity check (``make activity-check``, r09), which counts the
       macro enables and the gate enables through probes on every bench run,
       and its self-test with the loader's gate held open.
   * - N4
     - A bubble tagged as a pass's first row loads a lane's accumulator one
       cycle early. The result is the same today, because the bubble's term
       is zero, so no port shows that the pass boundary moved.
     - low
     - The plan gives each pass as 16 A rows counted at the accumulate
       enable, starting on a real row.
     - The activity check's pass-length probe on every lane (r09).
   * - N5
     - The idle-power check extracted parasitics but passed none to the
       power analysis, so wires were left out of both figures (34.1 mW full
       load against 44.7 mW with them), and the two analyses then disagreed
       by 30% on the scan flip-flops' internal power.
     - medium
     - The check reads the layout's SPEF in both analyses, quotes the layout
       tool's figure and fails when OpenROAD's cross-check differs by more
       than 2%. The cause of the difference is recorded in r11.
     - The idle-power check and its self-test with the clock gates held open
       (r11).
   * - N6
     - A timing view written by OpenROAD's write_timing_model leaves out the
       OCV and aging derates, so the chip would time the block's ports 0.13 ns
       more optimistic at the slow corner than sign-off does.
     - high
     - The views are measured on the flat routed block with the derates of
       each corner, late and early, one corner a session.
     - The view check (``make view-check``, r10), within 5 ps of flat
       timing at the slow and fast corners, and its self-test.

Minor correction made with R1 to R12: at 8 and 9 lanes the bin buffer's port
paces a bin, and at 10 lanes the transform does.

Release 1.1
-----------

The saturation status of release 1.1 was reviewed before its RTL was
written, by a reviewer who had only the requirements, the change and the
plan with the interface specification. The findings and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The plan named no reset for the bits that a bin carries and for the
       burst's gathered bit. A clipped burst abandoned by rst_n in mid-bin
       would leave a half's bit set, and the next clean burst would report 1.
     - high
     - Every new clk register is cleared by the clk domain's synchronized
       reset, and the synchronizer by the ring domain's.
     - Bench: a clipped burst abandoned by rst_n in mid-bin, then a clean
       burst that must read 0.
   * - S2
     - "Loaded when the solver takes bin 31" left open whether bin 31's own
       bit counts and whether the gathered bit clears. Either way a burst
       limited only in bin 31, or a clean burst after a clipped one, reads
       wrong.
     - medium
     - The plan gives the two load equations at the take of a bin's last
       entry.
     - Bench: a burst limited only in bin 31 with the solver stalling on its
       last entry, and a clipped burst followed back to back by a clean one.
   * - S3
     - The release 1.0 bench reads back bit 7 and expects the bit that was
       shifted in, so its runs fail on 1.1 once a burst clips.
     - high
     - The 1.1 bench models bit 7 as the flag with the specified timing.
       Every other expectation of the twelve 1.0 runs is unchanged.
     - The twelve bench runs of the 1.1 configuration.
   * - S4
     - The plan's 35 cells a part for the limit test was far too low: a
       synthesis of both parts at every SHIFT from the accumulator took 231
       cells, against a goal of 180 for the whole change.
     - high
     - The test is made on the scaled value that the lanes already hold,
       real part and upper bound only (S5), and the size goal is set from
       the synthesis of the changed RTL.
     - The ECO's cell count in its sign-off (goal cells_added).
   * - S5
     - Every entry is a Gram sum, so no part is larger in magnitude than the
       larger diagonal entry, whose imaginary part is 0. A burst limited only
       in an imaginary part or below -32768 cannot be built, so logic for
       those cases is untestable.
     - medium
     - The specification states the bound and its consequence (SHIFT 12 to
       15 never limits). The lanes test the real part's upper bound, and the
       model's check confirms the same flag on clean and limited bursts at
       every SHIFT.
     - The model check (saturation flag) and the bench's boundary cases at
       SHIFT 0, 1, 10, 11 and 12.
   * - S6
     - The plan's limit test, read literally, compared the value before the
       shift.
     - low
     - The plan gives the test on the scaled value, x >= 65535 with rounding
       and x >= 32768 without.
     - The bench's boundary cases.
   * - S7
     - The time of rst_n's effect on the flag was not stated, so an update
       soon after a long reset had no defined outcome.
     - low
     - rst_n clears the flag at its assertion, and the age rule counts from
       there.
     - Bench: rst_n after a clipped burst, updates before and after three
       ring_clk periods.
   * - S8
     - The age rule and the ring reset rule disagreed for an update on the
       third edge after ring_rst_n.
     - low
     - The age rule holds from the fifth edge after the ring reset's
       release.
     - Bench: updates on the third, fourth and fifth edges after
       ring_rst_n's release.
   * - S9
     - A synchronizer reset straight from the ring_rst_n port would run two
       edges early and capture the flag on the third edge.
     - low
     - The synchronizer takes the ring domain's synchronized reset.
     - Bench, as S8.
   * - S10
     - "Changes exactly once for each burst" is false for two clipped bursts
       in a row.
     - low
     - The flag is loaded once for each burst.
     - Specification text.
   * - S11
     - Stitching the new flip-flops into the nearest chain lengthens one clk
       chain, against chains of equal length.
     - low
     - The plan states that the clk chains differ by up to the 12 flip-flops
       added, about 2% more shift cycles.
     - The scan shift check on the ECO layout.

Release 1.4
-----------

The plan of release 1.4 (doc/plan.rst, Release 1.4) was read once more,
fresh, before its sign-off run, with the interface specification, the RTL
patch, the mapping table and the routed netlists of releases 1.3 and 1.4,
for failures at the count's limits, at resets and in scan. The mapped logic
was evaluated against the RTL's ``discard && !discards_full`` for all 16
count values with and without a discard, and agrees in every case. The
findings and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - rst_n clears all four Gray bits at once. With the count at 9 (1101)
       and rst_n asserted within a ring_clk sampling window, the
       synchronizers can take some bits before the clear and some after,
       and an update reads 15 (1000) after nine bursts. This was possible in
       every release, and the specification's four-period bound did not
       cover it.
     - medium
     - The specification states that an update less than four ring_clk
       periods after rst_n's assertion may read any value, and one four or
       more periods after it reads 0 or the count since then.
     - Bench: the count at 9, rst_n swept over the six ring_clk periods
       before an update; any value inside the window, exactly 0 outside.
   * - D2
     - rst_n was tested only with the count still. rst_n on the edge that
       counts the 15th burst, or one cycle after the count reached 15, had
       no test.
     - low
     - Both cases are added; each must read 0 after the reset and 1 after
       one more malformed burst.
     - Bench: both cases, in the release 1.4 run of malformed bursts.
   * - D3
     - The equivalence proof's self-test damages a gate far from the fix, so
       it does not show that the proof sees the new logic. The plan's margin
       on the new paths was not measured.
     - medium
     - A second self-test of the release 1.4 proof turns spare_c08_nor1
       into a NAND. The stage reports the worst setup and hold paths
       through fix_discards_full and fix_discards_hold, and the run record
       quotes them. The sign-off's gate-level runs include the new bench
       cases on the routed netlist.
     - ``make fix-own-routed`` (equivalence self-test on the fix), the
       stage log, the sign-off's gatesim check.
   * - D4
     - The fix adds 50 to 140 um of wire to each bit of the Gray count.
       Back-to-back discards change one bit per clk cycle, so a capture
       stays among neighbouring counts only if the bits' paths into the
       synchronizers differ by less than one clk period.
     - low
     - None needed: the constraints bound every path from clk registers to
       ring_clk registers to one clk period (set_max_delay 8.333 ns), so the
       bits cannot differ by more. The fix does not change the paths, only
       the load on the count's outputs.
     - The sign-off's timing check of the release 1.4 layout.
   * - D5
     - The plan's distances for the choice of c08 were measured to the wrong
       pins, and ``_29612_`` does not run "as before": it now ends at the
       mux, about 490 um from its driver against about 420 um to the cone.
     - low
     - The plan gives the measured distances and compares both clusters by
       the wire that each adds (about 620 um for c08, 680 um for c04).
     - The run record's routed lengths of the touched nets in releases 1.3
       and 1.4.
   * - D6
     - "Spares used 4" and "nets touched 11" had no check.
     - low
     - The spare report counts the used spares by cluster and kind and
       checks every mapped pin, and the stage prints the nets touched; the
       run record quotes both.
     - ``make fix-own-routed`` (spare report), the stage log.
   * - D7
     - Release 1.2's "Later fixes" describes resynthesized logic mapped kind
       for kind on release 1.2. Release 1.4 keeps the routed cone, adds a
       term and starts from release 1.3.
     - low
     - "Later fixes" allows a term added beside the routed logic, proved by
       the equivalence checks, on the latest routed release.
     - Plan text.
   * - D8
     - spare_c08_mux0 keeps its A1 on a tie net, so a later fix could take
       it for a free spare.
     - low
     - A later fix starts from fix/mapping.tsv, whose spares the hand-off's
       spare table lists as used. The spare report already fails on a spare
       whose output drives a net that its mapping does not name.
     - ``make fix-own-routed`` (spare report and its self-test).
   * - D9
     - Capture changes for the count: a scan pattern that loads 1000 with a
       discard captures 1000 in release 1.4 and 0000 in release 1.3.
     - low
     - The integration notes state that any pattern set for the block is
       generated from the release 1.4 netlist. The chains do not change.
     - Scan shift on the release 1.4 layout (``make fix-own-routed``).

Release 2.0
-----------

The plan of release 2.0 (doc/plan.rst, Release 2.0) was read once more,
fresh, before its first layout run, with release 1.4's RTL, the RTL patch
of release 2.0 and the constraints of both modes, for failures at limits,
errors and mode changes. The findings and what answers each:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Scan shift through the rebuilt trees. A new gate whose test enable
       were tied low, or left on a net that test mode does not drive, would
       stop the clock of its bank in shift, and every chain through that
       bank would lose its bits.
     - high
     - Every gate of release 2.0 is an spg_clock_gate, whose test enable is
       test_mode, held high in shift mode.
     - The own scan-shift check flushes all nine chains of the routed
       netlist in test mode; the locked scan bench runs on release 2.0's
       RTL.
   * - E2
     - Clock gates at the idle transitions. A bank's gate sits behind its
       unit's gate. While the unit gate is shut, the inner latch stays open
       on the low clock and follows its enable, so the first edge after an
       idle spell reaches the bank exactly when the old hold multiplexer
       would have loaded it. No edge is lost or added, but the case rests
       on the latch's polarity.
     - checked
     - None needed.
     - The sign-off's comparison of the routed netlist with release 1.4's
       RTL (gates proved as enables); the locked bench's runs with idle
       spells (small, back_to_back, stalls) on release 2.0's RTL.
   * - E3
     - Enable timing. A gate's latch takes its enable before the rising
       edge at the gate, which comes earlier than at its bank by the
       bank's subtree. The enables are decodes of registered signals, but
       an enable that left a register late in the cycle would miss.
     - low
     - None in the RTL; the clock-gating checks are timed with the rest.
     - The tree step's slow-corner report and the sign-off's timing, which
       includes the gates' enable pins.
   * - E4
     - Hold behind the removed multiplexers. hold_real and hold_imag now
       take acc_real and acc_imag straight, and the loader's words take
       in_data straight. Where a bank's gated clock comes later than its
       source's, some 1,000 such paths need hold repair at the fast corner,
       and the cells that it adds toggle with the accumulators.
     - medium
     - Read hold before repair and the hold cells after the tree; above
       2,000 hold cells, the gated subtrees are balanced before routing.
     - The release 2.0 run records (hold cells by step, power by role).
   * - E5
     - Hold at both corners after downsizing. Repair after the tree resizes
       cells both ways, and the second cause removes buffers that also
       delayed short paths.
     - medium
     - The flow repairs hold with both corners loaded and keeps its 0.1 ns
       margin.
     - Hold slack at the slow, typical and fast corners in the sign-off
       and the run record.
   * - E6
     - The trunk at the insertion cap. Each new gate adds its delay and a
       subtree below its unit's tree, and a wider skew bound lets branches
       spread further, so insertion could grow from 2.21 ns towards the
       3.0 ns cap.
     - medium
     - Keep the trunk's drivers and branch buffers as in release 1.0; judge
       insertion at the tree step.
     - The own clock report (insertion, skew and each branch) after the
       tree and on the routed block.
   * - E7
     - Spares before the tree. The clusters take about 2.6% of the cells'
       sites before the tree and repairs place theirs, and buffer removal
       during repair could take out a spare buffer or inverter, whose
       output is open.
     - medium
     - Spares and ties are fixed in place, and every spare but the
       flip-flops is kept from repair.
     - The spare report and its self-test on the routed release 2.0 layout
       (every spare present, unused and tied, reach within the rule).
   * - E8
     - Spare flip-flops and the tree. A spare flip-flop's clock pin is on a
       tie net, so it must not become a sink of the tree or a link of a
       chain.
     - low
     - Spares go in after scan stitching, on tie nets of their own.
     - The spare report (clock pins on ties) and the scan-shift check's
       chain lengths, which stay those of release 1.4.
   * - E9
     - Reset. A gate's latch has no reset. During rst_n every enable is low
       (in_valid, hold_load, walk_load, walk_step and advance come from
       reset registers), so the latch follows a low enable, and the gated
       registers are cleared asynchronously as before.
     - checked
     - None needed.
     - The locked reset bench on release 2.0's RTL and the own reset-outputs
       check on the routed netlist.
   * - E10
     - The idle-power self-test holds every clock gate open by its cell. It
       now also opens the 30 inner gates, and must still fail over the
       limit.
     - low
     - Held open, the inner gates load their banks on every edge and change
       the function, so the workload run failed before any power was read
       (r29). The self-test holds the six root-level gates open, as in
       releases 1.0 to 1.4, and the inner gates keep their enables.
     - The idle-power self-test on the release 2.0 layout.
