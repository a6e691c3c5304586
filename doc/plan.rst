colobus_spg plan
================

colobus_spg turns the combined channel responses of one TD-SCDMA uplink
timeslot into the 32 frequency-bin correlation blocks that the joint
detector's per-bin solver inverts. The channel estimator streams up to 16
codes by 8 antennas of 32-chip responses over the response link, and the
block returns each bin's 16 x 16 Hermitian block, lower triangle only, over
the solver link. Code count, antenna count and output scaling come from the
chip's register ring. The base-station chip carries three instances, one per
carrier.

The block is one flat level on IHP SG13G2 at a 120 MHz main clock, closed to
the long-life grade (15 years at 125 C): aging derates, tight transition
limits and double-width clock trunks. It holds about 40,000 standard cells
as placed and ten SRAM macros (see Size). This plan is the specification of the design with its
floorplan and clocking. The ports, registers and cycle-level behaviour are in
the interface specification (doc/interface.rst), which this plan does not
repeat.

Function
--------

For antenna a, code i and chip c, h(a,i,c) is a 10-bit I/Q sample. Each
response is two blocks of 16 chips, so each frequency bin k needs one twiddle
multiply-add per chip pair. With w(k) = exp(-j 2 pi k / 32) the folded sample
is

.. math::

   y(k,a,i,n) = \tfrac12 \left( h(a,i,n) + w(k)\, h(a,i,n+16) \right),
   \quad n = 0 \ldots 15

rounded to 10-bit I/Q, and the bin's block is

.. math::

   R_k(i,j) = \sum_{a,n} \overline{y(k,a,i,n)}\; y(k,a,j,n)

which is bin k of the block-circulant approximation of the correlation
matrix that joint detection inverts. Only the entries with j <= i are sent,
K(K+1)/2 of them for K codes. The twiddles are 12-bit, the fold rounds to
nearest and saturates, and the accumulators are 28 bits, wide enough for 128
full-scale products. The interface specification gives every rounding step,
and model/spg_model.py codes it.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - unit
     - module
     - work
   * - loader
     - spg_loader
     - Takes one beat (two chips) a cycle, keeps the first 16 chips of a
       response and pairs chip n with chip n+16 as it arrives. Writes one
       40-bit pair a cycle into the raw store, so a response's 16 writes
       overlap the next response's first half. Frames bursts by resp_last
       and the beat count, and discards a malformed burst.
   * - raw store
     - spg_raw_store
     - Four 512x64 macros, one per antenna pair. Word address {a mod 2,
       code, n}. Each bank's read lands in a 40-bit capture register at its
       pins, and a bank select passes one pair to the transform.
   * - transform
     - spg_transform
     - Reads the store across codes, one word a cycle, 16 reads a row.
       Folds each pair with w(k), rounds to 10-bit I/Q and assembles a
       320-bit row of 16 codes, one row every 16 cycles.
   * - bin buffer
     - spg_bin_buffer
     - Five 256x64 macros side by side hold a 320-bit row. Two halves of 128
       rows ping-pong by bin parity: the transform writes bin k+1 while the
       lanes read bin k.
   * - lane array
     - spg_lane_array, spg_lane
     - The row from the five macros is registered at once. Each of LANES
       lanes owns one entry (i,j) for a pass of 16 A rows: two 16-way operand
       selects, a conjugate product, and 28-bit I and Q accumulators with a
       one-cycle add-and-hold loop. At a pass end the sums move to hold
       registers, are scaled and rounded to 16-bit I/Q, and leave one entry a
       cycle.
   * - output stage
     - spg_output
     - Writes each entry at its lower-triangle index into one half of a
       512x32 reorder macro and sends a complete bin to the solver in order.
   * - register ring
     - spg_ring
     - The ring_clk segment and shadow, the four-phase handshake to the
       clk domain, the clk side's staging and holding registers and the
       discard count read-back.
   * - control
     - spg_control
     - Burst sequencer, bin buffer port arbiter, the configuration that
       travels with each bin, and the root clock-gate enables.
   * - clocking
     - spg_clock_gate, spg_reset_sync, spg_sync
     - Wrappers for the clock gates, reset synchronizers and two-stage
       synchronizers. Every SRAM sits behind a wrapper as well.

The lane count LANES is the sizing parameter. It may be 8, 9 or 10.

Cycle budget
------------

A bin takes ceil(E / LANES) passes of 16 A row reads, plus one row-write
bubble for each of the 16 A rows that the transform writes into the other
half, and the transform itself needs 256 A cycles a bin. At K = 16 and A = 8,
E = 136, with the estimator sending every cycle and the solver always ready:

.. list-table::
   :header-rows: 1

   * - phase
     - LANES = 8
     - LANES = 9
     - LANES = 10
   * - load, 128 responses of 16 beats
     - 2,064
     - 2,064
     - 2,064
   * - transform of bin 0
     - 2,048
     - 2,048
     - 2,048
   * - passes a bin
     - 17
     - 16
     - 14
   * - bins 0 to 31
     - 73,600
     - 69,504
     - 65,280
   * - last bin's entries
     - about 140
     - about 140
     - about 140
   * - burst
     - about 77,900
     - about 73,800
     - about 69,500

At 8 and 9 lanes the bin buffer's port paces a bin (2,304 and 2,176 cycles).
At 10 lanes the transform's 2,048 reads pace it, with the row writes inside
them. A timeslot of 675 us is 81,000 cycles, so every lane count fits one
burst a timeslot. The testbench's workload run measures the figure from the
first accepted beat to the last accepted entry.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - read at slow corner
     - aged (x 1.113)
   * - raw store
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - 6.42 to 6.73 ns
     - 7.15 to 7.49 ns
   * - bin buffer
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 5
     - 5.15 to 5.46 ns
     - 5.73 to 6.08 ns
   * - reorder
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 1
     - 6.38 to 6.69 ns
     - 7.10 to 7.45 ns

The read times are the macros' Liberty clock-to-output at the slow corner
over the tables' slew and load range. The period is 8.333 ns. Less 0.25 ns of
setup uncertainty and about 0.3 ns of scan flip-flop setup, 7.78 ns remain,
so a 512-word macro leaves about 0.3 to 0.6 ns. Every read therefore lands in
a register at the macro's pins and nothing else, and every macro input comes
straight from a register. Each capture register hangs on the same gated
branch as its macro's clock pin, so only a short unshared clock path sees the
OCV derate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - what it clocks
   * - clk
     - clk
     - 8.333 ns
     - everything else, the ring's staging register included
   * - ring_clk
     - ring_clk
     - 40 ns
     - the ring segment and the shadow

The two clocks are asynchronous. The only crossings are the ring handshake
(request, acknowledge, resend), the configuration words that the handshake
holds still, the Gray-coded discard count and, from release 1.1, the
saturation flag. Each has a two-stage
synchronizer or is qualified by one. Crossings and asynchronous inputs are
bounded by one clk period, 8.333 ns.

.. list-table::
   :header-rows: 1

   * - mode
     - clk
     - ring_clk
     - held
   * - func
     - 8.333 ns
     - 40 ns
     - scan_en = 0, test_mode = 0
   * - shift
     - 40 ns
     - 40 ns
     - scan_en = 1, test_mode = 1

Setup is timed at slow_1p08V_125C with 5% OCV on cells and nets, early and
late, and a further 6% late derate on every cell for aging (late cell derate
1.113). OpenSTA cannot derate setup alone, so the aging derate also tightens
hold at the slow corner. Hold is timed at the slow and fast corners. Clock
uncertainty is 0.25 ns for setup and 0.05 ns for hold. Maximum transition is
0.8 ns on data nets and 0.4 ns on clock nets. These settings, with the trunk
rule's name, make up the long-life set-up, which both modes read. The
installed kit is used unchanged.

Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - ports
     - budget
   * - response link
     - west
     - resp_valid, resp_data, resp_last in, resp_ready out
     - 3.7 ns in and out, func
   * - solver link
     - east
     - sol_valid, sol_data, sol_bin, sol_index out, sol_ready in
     - 3.3 ns in and out, func
   * - register ring
     - south
     - ring_clk, ring_rst_n, ring_in, ring_shift, ring_update in, ring_out
       out
     - 20 ns in and out
   * - scan
     - south
     - scan_en, test_mode, scan_in in, scan_out out
     - 20 ns in and out, shift
   * - clock and reset
     - south
     - clk, rst_n in
     -

Scan and clock gating
---------------------

Every flip-flop is replaced by a scan flip-flop after the floorplan and
stitched by location after global placement. Chains 0 to 7 carry the clk
domain in equal lengths and chain 8 the ring_clk domain, so no chain crosses
a domain and no lockup latch is needed. No chain ends on a synchronizer's
first stage. test_mode forces every clock gate's test enable and hands each
reset synchronizer's input straight to its output. The SRAMs are not
scanned.

Root-level clock gates (sg13g2_slgcp_1 behind spg_clock_gate) switch off
whole subtrees between bursts: the loader with the raw store and its capture
registers, the transform, the bin buffer with the row register, the west
lanes, the east lanes, and the output stage with the reorder macro. Control,
the link interfaces and the synchronizers stay on the free branch. Idle
standard-cell power, with clk running between bursts, must be 15% or less of
full load. The figure is the layout tool's power analysis of the routed
netlist at the typical corner, with the layout's extracted parasitics and the
activity of a zero-delay gate-level simulation of the workload test, the
burst against the idle stretch after it. OpenROAD's analysis of the same
inputs is printed beside it as the cross-check.

Gate closing and macro activity
-------------------------------

The idle-power target rests on two rules. The raw store is read only on the
transform's schedule, one word a cycle for each code below K while a bin is
being read, so a raw bank is never enabled while the transform waits or is
idle. Every root-level gate closes between bursts. Each enable is a register
that control sets from the next state of the work its subtree does, so the
gate opens one edge ahead of that work and closes once the work has left the
subtree.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - gate
     - enable
     - open while
   * - u_cg_loader
     - loader_enable
     - the loader takes or writes a burst (from resp_ready rising to the last
       pair written), or the transform runs a bin, whose reads the raw store
       serves
   * - u_cg_transform
     - transform_enable
     - a bin is transformed, from its start to its last row write
   * - u_cg_bin
     - bin_enable
     - the transform runs or the lanes read, and two edges more, so the row
       register captures the last read
   * - u_cg_lanes_west
     - west_enable
     - the lanes read, for seven edges after the last read, and while the hold
       registers drain toward the output stage
   * - u_cg_lanes_east
     - east_enable
     - the lanes read a bin of more than LANES / 2 entries, and for seven
       edges after the last read
   * - u_cg_output
     - output_enable
     - the lane array or the output stage holds an entry

At the end of a burst the loader and transform gates close together after
bin 31's last row write, then the bin buffer, east and west gates close as
the lanes finish bin 31, and the output gate closes last. Its enable falls
at the edge after the one at which the solver takes the burst's last entry.
From the second edge after that one, all six enables are low until the next
burst's first beat is offered.

In the workload run (K = 16, A = 8, LANES = 8, solver always ready) the
enables were last high at these edges, counted from the edge that takes the
last entry: loader and transform -2,579, bin buffer -154, east lanes -148,
west lanes -138, output +1 (run r09_mutants, commit 3a9c20e).

A macro is enabled in a cycle when its A_MEN pin is high at an edge of its
gated clock. At K = 16 and A = 8 each raw bank holds two antennas, so 512
words that are each written once and then read once for every bin. The bin
buffer's five slices share one port, which takes 16 A = 128 row writes a bin
and 128 reads in each of ceil(136 / LANES) passes. The reorder macro takes
each of the 136 entries of a bin once as a write and once as a read.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - enabled cycles a burst, LANES = 8
   * - raw store bank
     - 4
     - 512 + 32 x 512 = 16,896
   * - bin buffer slice
     - 5
     - 32 x (128 + 17 x 128) = 73,728
   * - reorder
     - 1
     - 32 x (136 + 136) = 8,704

The testbench checks both rules when probes are bound to the macros, the
clock-gate cells and the lanes, which ``tb/activity_check.sh`` does for every
run of the bench. The sign-off's bench may not reach inside the design, so
its own runs leave these checks out. In the workload run the probes count
each macro's enabled cycles over the burst and the 4,200 idle cycles after
it, and see every root-level enable low through those idle cycles from the
second edge after the last entry. The counts above were confirmed there (run
r09_mutants, commit 3a9c20e).

Clock tree
----------

The clk pin sits near the middle of the south edge. A root buffer drives a
trunk up the central channel to the centre of the lane band, where the
root-level gates sit together. The gate comes only in size 1 and reaches 0.4
ns of transition at about 60 fF, so a strong clock buffer beside each gate
drives that gate's trunk to its unit's centroid, the first branch point, for
about 0.25 ns more insertion. The tree builder makes the leaves below with a
skew bound. Trunk segments (root, root-level gates, first branch points)
route on Metal4 and Metal5 only, at double width and spacing, by a
non-default rule. Targets at the slow corner, over every register and all
ten macro clock pins: insertion delay 3.0 ns or less, skew 0.6 ns or less,
clock transition 0.4 ns or less.

Floorplan
---------

Data flows north to south through bands of logic, each between two rows of
macros whose pins face it. Macros use R0 or MX only, because their supply
pins run upright on Metal4. Every macro row leaves a central channel between
its west and east macros for the clock trunk and the few buses that pass
between bands: one 40-bit raw pair, bin 4's row and write slices, and the
32-bit entry stream.

.. list-table::
   :header-rows: 1

   * - band, north to south
     - contents
     - height
   * - R1
     - raw 0 and raw 1, R0, pins face south
     - 191 um
   * - B1
     - loader (west end, beside the response pins), raw-store capture
       registers and bank select
     - about 80 um
   * - R2
     - raw 2 and raw 3, MX, pins face north
     - 191 um
   * - R3
     - bin 0 and bin 1, R0, pins face south, backs to R2
     - 119 um
   * - B2
     - row register along both macro edges, transform in the centre, lane
       array
     - about 390 um
   * - R4
     - bin 2 and bin 3, MX, pins face north
     - 119 um
   * - B3
     - bin 4's row and write slices
     - about 40 um
   * - R5
     - bin 4 (west end), output stage, control, ring and clock root beside
       the south pins (middle), reorder (east end), MX, pins face north
     - 191 um

Metal5 may cross a macro, since the macros' obstructions stop at Metal4, but
nothing vertical can, so every north-south signal uses a channel. Signals
route on Metal1 to Metal5, and TopMetal2 belongs to the chip.

The macros take 1.146 mm2. Starting utilization is 52%, meaning
standard-cell area over core area less macro area, with the scan-replaced
netlist. So the core is 1.146 mm2 plus the cell area over 0.52, about 2.2 to
2.35 mm2 for 0.55 to 0.62 mm2 of cells, 1,660 to 1,710 um wide at 1.25:1,
and the die about 20 um larger each way. The macro rows take 811 um of the
height, and the bands share what is left, the lane band most. The floorplan
script derives the core from the netlist's cell area.

Power
-----

Metal1 rails, Metal5 straps across the core and TopMetal1 straps over it make
the block's grid. Macro grids cross each SRAM's Metal4 supply pins with
Metal5. The block's supply pins are its TopMetal1 straps, which the chip joins
from TopMetal2. Static IR drop is at most 2.5% of the supply on each rail, fed
only where the chip's TopMetal2 straps cross the block, at the pitch that the
integration notes state. The block is the project's only level, so the whole
2.5% is its own.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - figure
   * - standard cells
     - about 40,000 as placed and 43,000 routed without fill, lanes about
       three quarters of the synthesized logic (see Size)
   * - macro area
     - 1.146 mm2
   * - standard-cell area
     - about 0.55 to 0.62 mm2 with scan flip-flops
   * - placed timing before routing
     - within 5% of the period at the slow corner, aged, with scan, clock
       gates, OCV and uncertainty (WNS of -0.42 ns or better)
   * - accumulate loop
     - 28-bit add and hold mux in one cycle, about 7.3 ns after derates and
       uncertainty
   * - SRAM read to its capture register
     - about 5.9 ns aged (256x64) and 7.25 ns aged (512-word macros) of
       7.78 ns
   * - clock insertion
     - about 2.0 to 2.3 ns estimated, of 3.0 ns
   * - IR drop
     - 2.5% per rail

Size
----

The first estimate was about 31,000 standard cells as placed. At LANES = 8,
the smallest lane count allowed, the frozen RTL synthesizes to 35,293
standard cells and places at 40,167 (run r07, commit 29adcc5), so the
planned size is corrected to about 40,000 cells as placed. The function is
the one specified, with nothing added or left out to reach a figure. The
limit of 62,000 cells in the sign-off settings is the ceiling on synthesized
cells, set at twice the first estimate to catch a runaway synthesis, so it
stays as it is.

By unit, from a synthesis with the units kept apart (``make synth-units``,
run r12). Optimization stops at the unit borders there, so the total is 2.3%
above the flat synthesis that the layout uses.

.. list-table::
   :header-rows: 1

   * - unit
     - standard cells
     - of which buffers and ties
     - SRAMs
   * - lane array, 8 lanes of 3,145 to 3,219 cells
     - 25,446
     - 1,635
     -
   * - lane array, entry broadcast, scaling and drain
     - 1,484
     - 184
     -
   * - transform
     - 3,052
     - 61
     -
   * - loader
     - 2,527
     - 222
     -
   * - output stage
     - 921
     - 53
     - 1
   * - bin buffer
     - 499
     - 150
     - 5
   * - raw store
     - 487
     - 160
     - 4
   * - control
     - 469
     - 17
     -
   * - ring
     - 266
     - 11
     -
   * - top level (clock gates, synchronizers, port ties)
     - 944
     - 286
     -
   * - total
     - 36,095
     - 2,779
     - 10

The layout starts from the flat synthesis (35,293 cells, of which 2,916
buffers and 11 ties) and removes the buffers at the floorplan. Scan swaps
each of the 4,646 flip-flops for its scan twin in place, so it adds no cells
of its own. What the layout adds is counted by ``make cell-census``, by the
names that each step gives its cells:

.. list-table::
   :header-rows: 1

   * - cells
     - placed (r07)
     - routed (r08)
   * - synthesized logic
     - 32,127
     - 31,833
   * - SRAM tie cells, shared up to 8 pins each
     - 300
     - 300
   * - port buffers
     - 115
     - 115
   * - reset and scan-enable trees
     - 1,650
     - 1,320
   * - fanout and slew buffers
     - 947
     - 933
   * - timing repair
     - 5,028
     - 5,322
   * - clock tree
     -
     - 1,215
   * - hold buffers
     -
     - 1,719
   * - standard cells
     - 40,167
     - 42,757

Timing repair during placement is the largest addition, and the first
estimate did not count it.

Outline and RTL freeze
----------------------

The outline is fixed from the frozen RTL's synthesized area (run r07 of
runs/, commit 29adcc5). With scan flip-flops the standard cells take
587,971 um2, so at 52% starting utilization and 1.25:1 the core is
1687.20 x 1353.24 um (2.283 mm2, snapped to sites and rows; 51.7% as
placed). With margins of 24 um at the sides and 11.34 um at the bottom and top,
the die is 1735.20 x 1375.92 um
(die_area_um2 2,387,500), and the channel between the macros of a row is
118.2 um.

The RTL is frozen at commit db8de0a, the last change that the reports
called for (the ring's discard-count synchronizers reset by ring_rst_n).
From then on an RTL change needs a reason from a report, a review finding or
a failing test, and runs/ records it.

Release 1.1: saturation status
------------------------------

Release 1.1 adds one read-only status bit, SATURATED, at bit 7 of the ring
segment, where release 1.0 has a reserved bit. It tells the software that sets
SHIFT for each timeslot whether an entry of the last completed burst was
limited by sat16. The interface specification (Register ring, Saturation
flag) gives its behaviour at the ports. Release 1.0 stays as it is, and
release 1.1 is made from its routed database as a functional ECO, so the
outline, the pins and every placed cell of 1.0 are kept.

The limiter in the lane array knows whether it changed an entry, so the flag
starts there and travels with the entries to the solver link. Every new clk
register is cleared by the clk domain's synchronized reset, and the
synchronizer by the ring domain's, as the existing registers of each domain
are.

.. list-table::
   :header-rows: 1

   * - unit
     - registers added
     - clock
     - function
   * - lane array
     - entry_clip
     - west lanes' gated clock
     - the entry in entry_data was limited
   * - output stage
     - half_clip (2)
     - output gate
     - an entry written into that half of the reorder macro was limited,
       cleared when the half's last entry is read
   * - output stage
     - port_clip, landed_clip, capture_clip, queue_clip (3), sol_clip
     - output gate
     - the bin's bit, carried beside the existing last-entry marks to the
       entry in sol_data
   * - output stage
     - burst_clip, saturated
     - output gate
     - the bins of the present burst taken so far, and the flag
   * - register ring
     - u_sync_saturated (2 stages)
     - ring_clk
     - the flag's two-stage synchronizer

At each edge at which the solver takes an entry that carries the last mark
of its bin, with the bin's bit sol_clip:

* sol_bin = 31: saturated takes burst_clip or sol_clip, and burst_clip clears.
* any other bin: burst_clip takes burst_clip or sol_clip.

The bin's bit rides only on the entry with the last mark, because the output
stage already carries that mark through the same registers in the same order.
The solver takes entries strictly in order, bin 31 of one burst before bin 0
of the next, so burst_clip never mixes two bursts. The output gate is open at
the edge that takes the last entry (see Gate closing and macro activity), so
the flag's register sees that edge. Bit 7 of the segment takes the
synchronizer's output at an update, as bits [15:12] take the discard count.

The limit test looks only at the real part's upper bound. As the interface
specification shows (Saturation flag), a burst limits an imaginary part or a
lower bound only together with the real part of a diagonal entry, so this
gives the specified flag for every input at a fraction of the logic. With the
scaled value x (the 28-bit value after the shift by s-1) and the rounding
flag, the entry is limited when x >= 65535 with rounding (s > 0) and x >=
32768 without (s = 0). The reference model computes the flag by the
specification's own definition, and its check confirms that the real part
alone gives the same flag on every case.

Expected size. The change adds 14 flip-flops, which scan makes scan
flip-flops. The limit test compares one 28-bit register with one of two
constants, about 20 cells. The bit per half, its carrying beside the last
marks through the queue, and the burst's flag take about 30 cells of muxes
and gates, and the ring's update one mux. So about 65 cells and, with a few
buffers for slew, hold and chain links, at most 100. The nets rerouted are
the new nets (about 80), the 29 scaled-value and rounding nets that gain a
load, the leaves of clock, reset and scan enable that take the new flip-flops,
and the chain links that are cut, about 140 in all and at most 300, since
the router also reroutes some neighbours of a changed net. The goals in the
ECO's sign-off configuration are the two upper figures.

The ECO is a script on the routed 1.0 database (``make eco``):

* The RTL, model, bench and test changes are patches in eco/, applied to a
  copy of the repository's sources. The copy is synthesized with the frozen
  settings.
* Registers whose name is new, or whose input logic reads a new register,
  are the changed registers. Their input logic, up to existing registers and
  ports, is added to the database with new cells and nets, and existing
  logic is kept where it serves. Cells of 1.0 logic that no longer drive
  anything are removed.
* New cells are placed in free sites beside the cells that they connect to,
  with every 1.0 cell held in place. New flip-flops hang on the nearest
  existing leaf of their own clock that has room, become scan flip-flops,
  and are stitched into the nearest link of a chain of the same clock. The
  synchronizer's first stage is followed in its chain by its own second
  stage. The chains of clk then differ in length by up to the 12 flip-flops
  added, about 2% more shift cycles on the longest.
* The new and changed nets are routed incrementally, and only they are
  repaired for timing, transition and hold.

Its sign-off configuration (signoff/colobus_spg_sat.toml) has the same
limits, starts its frozen check from the routed 1.0 design, and keeps pins,
pin order, outline and placement.

Release 1.2: spare cells
------------------------

Release 1.2 is the next base-layer tape-out of the block. It has the function,
outline, pins, placement and margins of release 1.1, and adds clusters of
spare cells in free sites across the standard-cell area, so that the next
change of function can be made in the metal layers alone. Releases 1.0 and
1.1 stay as they are.

Mix. A cluster is sized from what a fix on this block needs. The release 1.1
ECO is a measured sample (run r16): 14 flip-flops, 46 gates and 29 repair
buffers for one status bit carried through the output stage. A fix draws on
several clusters, so each holds a little of everything in about the same
proportion.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
     - inputs tied
   * - scan flip-flop with asynchronous reset
     - sg13g2_sdfrbpq_1
     - 2
     - low
   * - 2-input NAND
     - sg13g2_nand2_1
     - 2
     - high
   * - 2-input NOR
     - sg13g2_nor2_1
     - 2
     - high
   * - AOI21
     - sg13g2_a21oi_1
     - 1
     - high
   * - OAI21
     - sg13g2_o21ai_1
     - 1
     - high
   * - XNOR2
     - sg13g2_xnor2_1
     - 1
     - high
   * - 2-input mux
     - sg13g2_mux2_1
     - 1
     - high
   * - inverter
     - sg13g2_inv_2
     - 2
     - high
   * - buffer
     - sg13g2_buf_4
     - 2
     - high
   * - tie-low
     - sg13g2_tielo
     - 2
     - 
   * - tie-high
     - sg13g2_tiehi
     - 3
     - 

The 14 spares of a cluster have 33 inputs, and the library allows a fanout
of 8, so the cluster carries its own 5 tie cells: one tie-low for each
flip-flop's five inputs and three tie-high cells for the 23 gate inputs.

Ties. Every spare input is on a tie net of its own cluster, and no input
floats. Outputs stay open. A spare flip-flop has all five inputs low, so it
is held in reset with Q low, its clock pin is on a tie net rather than a
clock tree, and the trees, their insertion delay and skew do not change. No
spare is in a scan chain, and the scan chains and their description stay
as in release 1.1.

Names. Every spare and tie cell is named ``spare_c<NN>_<kind><i>`` (for
example ``spare_c07_nand1`` or ``spare_c07_tiehi2``), and its tie nets
``spare_c<NN>_lo<i>`` and ``spare_c<NN>_hi<i>``, so that the layout, the
reports and a later ECO find them by the prefix ``spare_``.

Placement. A checkerboard of points at a pitch of 135 um is laid over the
core. Its Manhattan reach equals the pitch, and the 15 um left below 150 um
allow for the spread of a cluster over a few rows. A second checkerboard at
85 um covers the zones where a fix is likeliest: the boxes holding the
middle 90% of the placed cells of the control unit, the output stage and
the register ring, where the reach must be 100 um or less. Each cluster is
put together from the free sites nearest its point, each cell in a gap with
one empty site on each side where there is one, and within 50 um of the
point in x and in y. A flip-flop needs a gap of 35 sites, and in the lane
band no row has one (the longest is 31), so the flip-flops may stand up to
150 um from the point. Where a point has no room, points up to 60 um away
are tried. The fewest points that bring every
standard-cell site within reach are kept, and clusters are added where the
macros and the channel leave sites out of reach. No cluster stands in the
central channel from the core's bottom edge to the top of bin slices 0 and
1 (y = 876.96 um), where the root trunk, the gate cluster and the buses
between the lane band and the north and south bands run, nor in a strip
26.7 um wide along the loader trunk above it. Farther north the channel
carries neither, and its sites lie up to 190 um from any site outside it,
so clusters stand there. spare/spares.json holds these figures, and
scripts/spare_sites.py chooses the sites from the routed release 1.1 DEF.

Count. On the release 1.1 layout this gives 59 clusters: 46 on the
135 um grid, 10 on the zones' grid and 3 added where the grid leaves sites
out of reach. That is 826 spares and 295 tie cells, 1,121 cells in all. The
spares are 1.9% of the 42,844 standard cells of release 1.1 (fill and
macros aside), and 2.6% with the ties. Reach is measured to the centres of
the spares, since a tie cell serves no fix. Sampled every micron along each
row, the largest distance from a standard-cell site to a cluster is
148.9 um, and 97.4 um inside the zones.

Expected changes. No release 1.1 cell moves, changes size or goes. The
cells added are the 1,121 above, plus at most 20 repair buffers, added only
if the new wires cost release 1.1 timing margin. The nets rerouted are the
295 new tie nets and the neighbours that the router moves to reach the new
pins. Of the routed nets, 700 run on Metal2 over a new cell, and only those
crossing its pins must move, so about 450 nets are expected, and 1,000 at
most. The goals of the release 1.2 sign-off configuration are these upper
figures, with every release 1.1 margin kept.

Steps. The spares go in by a script on the routed release 1.1 database
(``make spare-layout``). It holds every release 1.1 cell and net, takes the
fill out, creates the clusters in the chosen sites, routes the tie nets
incrementally, repairs timing only if the new wires cost margin, puts the
fill back, and writes the database, DEF, GDS and netlist.

Later fixes. A metal-only fix on the latest routed release rewires spares
and keeps every cell and fill cell where it is, so its sign-off
configuration keeps base_layers as well as pins, pin order and outline, and
starts its frozen check from that release's routed design. The new logic is
synthesized as for release 1.1 and mapped onto spares of the nearest
clusters, kind for kind. Where the resynthesized cone needs kinds that the
clusters lack, or redoes logic that still serves, the fix may instead add
only the new term beside the routed logic; the equivalence proof of the
routed netlist against the new RTL, and the sign-off's comparison with the
resynthesized netlist, judge it (release 1.4 does so). A spare's input leaves its tie net and joins the new logic's net, its
output joins the net that it drives, and only the touched nets are routed
again. A spare flip-flop that takes a register's place moves its clock pin
from the tie net to the nearest leaf of its clock with room under the
fanout limit of 8 (or to a spare buffer that splits a full leaf), its reset
to the nearest leaf of the domain's reset tree, its scan enable to the scan
enable tree, and its SCD into the nearest link of a chain of the same
clock, which the link's net is cut for. The chain lengths and the hand-off
scan description then change by the flip-flops used.

Release 1.3: trunk drivers facing their gates
---------------------------------------------

Release 1.3 is the next base-layer tape-out of the block. It has the
function, outline, pins, spares and margins of release 1.2, with the seven
strong drivers of the clock trunk placed so that the hop from each
root-level gate (and from the free branch's buffer) to its driver meets the
trunk rule of the Targets (clock trunks). Releases 1.0, 1.1 and 1.2 stay as
they are.

Cause. The clock trunk script places each gate 6 um left of the centre of
the gate cluster and its sg13g2_buf_16 driver 6 um right of it, in seven
consecutive rows (y = 544.32 to 567.00 um). The gates' outputs stand at
x = 864.73 to 865.12 um, at their right edges. The driver's input pin A
lies 0.56 to 1.74 um from one end of the 12 um cell, and in every row that
end is the far one, at x = 877.62 to 878.80 um, so each hop crosses the
whole driver: 13.3 um between the pins' centres (17.1 um for the free
branch, whose sg13g2_buf_2 output stands at x = 860.83 to 861.39 um). The router draws it
on Metal3 at single width, and the trunk report fails it beyond the 7.5 um
pin reach. A via stack to Metal4 at double spacing beside each input would
need seven stacks in one 1.2 um column, which release 1.2 showed has no
room.

Arrangement. Each driver is turned in place about its vertical axis (R0 to
MY, MX to R180), so that its box, its row and its neighbours stay as they
are and its input pin comes to x = 867.92 to 869.10 um, at the end facing
its gate. The gate's output and the driver's input are then 2.80 um apart at their
edges (3.6 um between centres),
with one 1.92 um cell (or fill) between them. The free branch's buffer
slides 2.88 um right over fill sites (x = 862.56 to 865.44 um in row
y = 567.00 um) to abut the cell before its driver, which brings its output
to x = 863.71 to 864.27 um, 3.65 um from the turned driver's input. The
driver's output pin X, 7.40 um long, comes to x = 871.19 to 878.59 um, and
its via stacks to the trunk on Metal4 and Metal5 stand along it as before.

.. list-table::
   :header-rows: 1

   * - cell
     - move
     - count
   * - clock_loader_driver, clock_transform_driver, clock_bin_driver,
       clock_lanes_west_driver, clock_lanes_east_driver,
       clock_output_driver, clock_free_driver
     - turned in place
     - 7
   * - clock_free_gate
     - slid 2.88 um right over fill
     - 1
   * - any other cell
     - none: no cell is displaced, only fill is taken out and put back
     - 0

trunk/moves.tsv lists these cells with the reason for each, and the frozen
check of the release 1.3 sign-off excepts them alone.

The hop. Each hop then runs about 2.8 to 4 um between the pins, all of it
within the 7.5 um pin reach of the gate's output and of the driver's input,
so it is pin access: on Metal2 and Metal3 at single width and spacing, with
no wire beyond the reach, no via stack to Metal4 and no double-spaced track
needed. Expected per hop: 0 um beyond the pin reach, about 5 um of wire in
all, least spacing at least the single spacing of its layer. The trunk
segments from the drivers' outputs stay on Metal4 and Metal5 at double width
and spacing, with tapers within the reach.

Expected changes and goals. Each gated branch's hop loses about 8 um of
Metal3 (the free branch's about 11 um), some 1 to 2 fF at the output of a
size-1 gate or a sg13g2_buf_2, and each driver's output taper moves about
3 um along its pin. Each branch's insertion at the slow corner is therefore
expected to fall by up to 10 ps and to rise by no more than 5 ps, for
rerouting of the trunk's end; trunk/branches.tsv gives each branch's release
1.2 insertion and this range, and the clock report on the release 1.3
layout checks it. The first run of the stage (r22) found falls of 6 to
18 ps, five of them beyond 10 ps: the estimate counted the lighter load on
each gate but not the faster edge that it then gives the driver's input
(0.139 ns to 0.127 ns on the transform branch), which takes 4 to 6 ps off
the driver's own delay. The range was then widened to a fall of up to
25 ps, with the same rise of 5 ps at most. The skew (0.521 ns) is expected within 10 ps of release
1.2, and the clock transition at the sinks (0.183 ns) within 5 ps, since no
leaf changes. No cell is needed: at most 20 repair buffers may be added,
only where margin was lost. The nets rerouted are the seven hops, the seven
trunks from the drivers, the root trunk (the free branch's buffer moves on
it) and the neighbours that the router moves off the turned drivers' new
pin shapes: about 40 expected, 150 at most. The goals of the release 1.3
sign-off are: cells moved 8 at most, cells added 20 at most, none removed
or resized, nets rerouted 150 at most, setup and hold of release 1.2 kept
(+0.576 and +0.059 ns, so at least 0.5755 and 0.0585 ns), and IR drop within
0.425%.

The stage (``make trunk-layout``) runs on the routed release 1.2 database:
it holds every cell and net, takes the fill out, turns the drivers and
slides the free branch's buffer as above, routes the touched nets
incrementally (globally first, then in detail) with the trunk rule that
their nets keep, repairs timing only where margin was lost, puts the fill
back, checks that no cell outside trunk/moves.tsv moved, and writes the
database, DEF, GDS and netlist. ``make trunk-scratch`` runs the same
arrangement and route on a copy and stops before repair and fill, for the
trunk report to read the hops first. The routing settings of the three
stages on a routed block are in flow/eco_route.tcl, with the reason for each
value that differs from the base flow.

The next full build. A derivative built from RTL places the pairs in its
clock trunk script with the procedures of flow/clock_pairs.tcl: each driver
beside its gate, turned so that its input faces the gate
(face_driver_to_gate), and the free branch's buffer slid against its driver
(slide_gate_to_driver), before the first legalization. The trunk report
runs on its routed layout with the pin reach of 7.5 um, so that a hop beyond
it fails the build's own checks again. Release 1.0's clock trunk script is
left as it is, so that release 1.0 still rebuilds byte for byte.

Release 1.4: DISCARDS stops at 15
---------------------------------

Release 1.4 is the first metal-only fix of the block, made on the spares of
the routed release 1.3 database, whose base layers it keeps. DISCARDS (ring
bits [15:12]) counted malformed bursts modulo 16, so sixteen malformed bursts
read back as 0, the same as a clean link. From release 1.4 the count stops
at 15, which then means fifteen or more malformed bursts since rst_n. rst_n
still clears it, and nothing else changes: the Gray-coded crossing, the
update's capture and its bound of four ring_clk periods, ring_rst_n, the
saturation flag and every other field (doc/interface.rst, Register ring).
Releases 1.0 to 1.3 stay as they are. Release 1.4's RTL, model and bench are
release 1.1's with the patches in fix/, which ``make fix-src`` applies to a
copy of release 1.1's sources.

The RTL change. The count's register takes its increment only while it is
below 15, which is Gray 1000:

.. code-block:: systemverilog

   assign discards_full = discards_gray == 4'b1000;
   ...
   end else if (discard && !discards_full) begin
       discards_gray <= discards_next;
   end

Stopping at 1000 keeps the Gray property that the crossing relies on: the
last step (14 to 15, 1001 to 1000) changes one bit, and from there the
register does not change until rst_n clears it, which again changes one bit
(1000 to 0000).

The resynthesized logic. Synthesis of release 1.4's RTL with the frozen
settings gives 35,755 cells, 32,423 without buffers and ties (release 1.1:
35,755 and 32,313). Between the count's Gray register (u_ring.discards_gray,
four flip-flops) and its increment it gives 19 cells, where release 1.1's
synthesis gives 15: three sg13g2_a21oi_1, two sg13g2_a22oi_1, one
sg13g2_nand3_1, four sg13g2_nand2_1, two sg13g2_nor2_1, two
sg13g2_o21ai_1, one sg13g2_xnor2_1 and four inverters, with the enable
folded into every bit's next-state function. Three of these kinds (a22oi,
nand3 and the size-1 inverter) are not among the spares, and the routed
block's own cone (14 cells from release 1.0's synthesis and two repair
inverters) still computes the increment. The fix therefore keeps the routed
cone and adds only the new term: in the routed block the cone takes the discard
pulse inverted, on net ``_29612_`` (the output of ``_60250_``, an
sg13g2_inv_2 driven by u_loader.discard), at six pins, and nothing else
reads that net. Release 1.4 drives those six pins with

   hold = full ? 1 : ``_29612_`` = not discard, or the count at 15

so the cone holds the count when it is full exactly as it holds it when no
discard comes. The equivalence proof of the routed netlist against release
1.4's RTL, and the sign-off's comparison with the resynthesized netlist,
judge the result register by register.

Mapping. The new term is four gates, each mapped onto a spare of its own
kind in cluster c08, and fix/mapping.tsv lists every pin that moves.

.. list-table::
   :header-rows: 1

   * - gate
     - spare
     - inputs (each leaves its tie net)
     - output net
   * - low_clear = not (g1 or g0)
     - spare_c08_nor0 (sg13g2_nor2_1)
     - A: u_ring.discards_gray[1], B: u_ring.discards_gray[0], both from
       spare_c08_hi0
     - fix_discards_low_clear
   * - high_n = not (low_clear and g3)
     - spare_c08_nand0 (sg13g2_nand2_1)
     - A: fix_discards_low_clear, B: u_ring.discards_gray[3], both from
       spare_c08_hi0
     - fix_discards_high_n
   * - full = not (high_n or g2)
     - spare_c08_nor1 (sg13g2_nor2_1)
     - A: fix_discards_high_n, B: u_ring.discards_gray[2], both from
       spare_c08_hi0
     - fix_discards_full
   * - hold = full ? 1 : not discard
     - spare_c08_mux0 (sg13g2_mux2_1)
     - S: fix_discards_full, A0: ``_29612_``, both from spare_c08_hi2; A1
       stays on spare_c08_hi2 as the constant 1
     - fix_discards_hold

The six pins of the cone that read ``_29612_`` move to fix_discards_hold:
``_61697_`` B1, ``_61698_`` A, ``_61704_`` B2 and ``_61706_`` C, and the
inputs of the two repair inverters ``rebuffer3972`` and ``rebuffer11164``,
which give the cone the pulse's true polarity. ``_29612_`` then drives only
the mux's A0. The tie net spare_c08_hi0 keeps two loads (spare_c08_nand1)
and spare_c08_hi2 five, so no tie cell is left without a load, and every
unused spare of c08 stays tied as before.

Why c08. The count's four flip-flops stand at x = 611 to 649 um, y = 193
to 212 um, the six cone pins at x = 638 to 667 um, y = 204 to 212 um, and
``_60250_`` at x = 806 um, y = 469 um. Two clusters lie within reach. c08's
logic spares stand in one row at y = 234.36 um, x = 533 to 592 um: nor0 and
nand0 are 55 to 92 um from the flip-flops, nor1 108 to 143 um, and the mux
111 to 143 um from the cone pins. c04 (x = 688 to 712 um, y = 147 to
163 um) is 93 to 155 um from the flip-flops, and its mux 85 to 117 um from
the cone pins and 60 um nearer ``_60250_``. Counting the wire that each
choice adds, from the count's outputs to the gates, between the gates, from
the mux to the cone, and the change in ``_29612_`` (which now ends at the mux
instead of the cone, about 490 um from its driver for c08 against about
425 um before), c08 adds about 620 um and c04 about 680 um. c08 is taken:
it is the nearest cluster to the flip-flops, it holds the whole term, and it
adds the least wire. No spare flip-flop is needed: the fix adds no state, so
no clock leaf, reset, scan enable or chain link changes, and the scan
chains and their description stay as in release 1.3. Capture does change
for the count (a pattern that loads 1000 with a discard now captures 1000),
so any scan pattern set for the block is generated from the release 1.4
netlist.

Goals, set before the first run.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - reason
   * - cells added, removed, moved, resized
     - 0
     - base layers frozen
   * - spares used
     - 4, in c08 (2 nor2, 1 nand2, 1 mux2)
     - the mapping above; the spare report counts them and checks every
       mapped pin
   * - nets touched
     - 11
     - 4 new nets, the four count bits, ``_29612_`` and the two tie nets;
       the stage prints the count
   * - nets rerouted
     - about 20, 60 at most
     - the 11 touched and the neighbours that the router moves in c08's
       row and around the cone
   * - setup, slow corner aged
     - +0.582 ns of release 1.3 kept (0.5815 ns or more)
     - the path from u_loader.discard through ``_60250_`` to the count has
       several ns of margin in release 1.3, and the term adds four gates and
       about 600 um of wire to it; the stage reports the worst setup and
       hold paths through the new nets
   * - hold, fast corner
     - +0.059 ns of release 1.3 kept (0.0585 ns or more)
     - as setup
   * - IR drop
     - within 0.425%
     - four more switching gates
   * - layers changed
     - Metal1 to Metal5 and Via1 to Via4 at most
     - see below

Timing repair. No cell can be added, so repair can only use spare buffers
or inverter pairs, written into the mapping table as more rows. It is made
only if the stage, on the routed result extracted as release 1.3 was,
measures the block's worst setup or hold slack more than 0.7 ps below
release 1.3's. Release 1.3 quotes +0.5822 and +0.0592 ns, so a smaller loss
still rounds to its figures, and a margin that no loss calls for is never
repaired. The stage does not repair by itself: it stops, and the table is
changed. The same rule holds for every later stage on a routed block.

Layers. The new wires may use Metal1 (pin access only) to Metal5 and Via1
to Via4. The power grid's straps on Metal5 and TopMetal1 and their vias,
and every base layer (active, poly, contacts and the wells), stay as in
release 1.3. The sign-off's frozen check judges the base layers, and a
layer-by-layer comparison of the two GDS files gives the masks that the fix
costs.

The stage (``make fix-layout``, tools/fix_layout.tcl) runs on the routed
release 1.3 database: it holds every cell and fill cell where it is, moves
the pins as fix/mapping.tsv says (a pin found on another net than the
table's first one stops it), routes the touched nets incrementally with the
settings of flow/eco_route.tcl, extracts the whole block again, stops if a
margin was lost beyond the 0.7 ps above, checks that no cell was added,
moved, changed or removed, and writes the database, DEF, GDS and netlist.

Release 2.0: the next base-layer build
--------------------------------------

Release 2.0 is the block that the chip's next base-layer tape-out builds
from sources. It has release 1.4's function, bench, pins, pin order and
outline, and it is laid out from synthesis to GDS by the flow alone: the
spare clusters of release 1.2 and the trunk drivers of release 1.3 are made
inside the flow, not by stages on a routed block. It also takes back a
tenth of the standard-cell power that release 1.4 spends at full load.
Releases 1.0 to 1.4 stay as they are and build byte for byte as before.

Where the power goes. Two analyses give release 1.4's standard-cell power
at full load, on the workload run at typ_1p20V_25C. The sign-off's power
check gives 49.91 mW (power_mw 78.555 less 28.644 mW of macros, r25). The
project's idle-power check, whose analysis reads the scan flip-flops'
clock-pin power once, gives 44.712 mW: 19.507 mW sequential, 17.148 mW
combinational and 8.057 mW in the clock network (r24). The sign-off counts
the clock-pin power of each scan flip-flop about twice (r11), so the
difference lies almost all in the flip-flops. ``scripts/power_roles.py``
sorts the sign-off's instance table by role, from the name that each step of
the flow gives a cell, and by unit (r26):

.. list-table::
   :header-rows: 1

   * - role
     - cells
     - mW (sign-off)
     - share
   * - flip-flops
     - 4,654
     - 26.290
     - 52.7%
   * - clock tree (clkbuf_* and the trunk's clock_* cells)
     - 1,215
     - 7.459
     - 14.9%
   * - root-level clock gates
     - 6
     - 0.033
     - 0.1%
   * - timing repair (rebuffer* and remap*)
     - 5,332
     - 6.109
     - 12.2%
   * - hold and delay cells
     - 1,727
     - 0.942
     - 1.9%
   * - fanout and slew buffers
     - 947
     - 0.538
     - 1.1%
   * - reset and scan-enable trees
     - 1,320
     - 0.000
     - 0.0%
   * - port buffers
     - 115
     - 0.009
     - 0.0%
   * - spares and ties
     - 1,421
     - 0.000
     - 0.0%
   * - other logic
     - 27,231
     - 8.531
     - 17.1%

By unit, the lane array takes 28.29 mW (15.26 in flip-flops, 4.87 in timing
repair, 7.77 in logic), the clock network 7.49, the transform 5.75, the bin
buffer 3.55, the loader 2.77, the raw store 0.92, control 0.60, the output
stage 0.26 and the register ring 0.24 mW. The reset and scan-enable trees
take nothing, since both nets stay still in the workload.

The repair cells, traced back through their buffer chains to the net that
they drive, are mostly on two kinds of net. The bin buffer's 320-bit row
(u_bin_buffer.row, toggling 0.45 times a clock) reaches two a22oi select
gates in each of the eight lanes, across the lane band, and takes 1,085
repair cells and 3.30 mW. The lanes' own logic takes 1,636 cells (0.77 mW),
the transform's row 363 (0.69 mW) and the operand registers 440 (0.63 mW).
Of the repair cells, 5,028 were made by timing-driven global placement,
which keeps its buffers once the placement's overflow falls below the
placer's threshold. At that point the placer read a worst slack of -16 ns,
then -2.9 ns, on wire estimates of an unfinished placement, while the tree
step later found 7 endpoints short by at most 0.55 ns and the routed block
closed at +0.58 ns. Hold repair is mostly on the SRAMs' inputs: 680 of
its 1,727 cells sit only on scan links (0.18 mW).

The flip-flops include banks that hold for almost every clock and still
take its edge, since synthesis builds their enable as a hold multiplexer
(toggles of each bit per clock of the workload, from its activity file):

.. list-table::
   :header-rows: 1

   * - bank
     - bits
     - mW (sign-off)
     - toggles per clock
   * - u_loader.first_half (eight 40-bit words)
     - 320
     - 1.346
     - 0.001
   * - u_loader.second_half (four words)
     - 160
     - 0.672
     - 0.002
   * - each lane's hold_real and hold_imag
     - 448
     - 1.657
     - 0.003
   * - each lane's code_i, code_j, walk_i and walk_j
     - 128
     - 0.487
     - 0.002 to 0.025
   * - the drain's scaled_* and entry_* registers
     - 108
     - about 0.4
     - about 0.03

The clock tree has 1,215 cells for 4,654 register sinks and ten SRAMs. Below
each unit's branch buffer the tree builder made 6 to 15 levels where eight
sinks to a leaf need three or four: 287 of its 560 inner cells drive a
single cell, and these chains take 1.21 mW. They pad the early branches to
the latest one (insertion 1.66 to 1.88 ns after the tree step, skew held
within the tree builder's bound of 0.2 ns).

What release 2.0 takes back. Each cause below has its expected saving in
the own analysis and in the sign-off's figure, and the stage at which it is
read. The goal is 40.2 mW in the own analysis, 4.51 mW below release 1.4.

.. list-table::
   :header-rows: 1

   * - cause
     - change
     - expected, own
     - expected, sign-off
     - read at
   * - banks clocked while they hold
     - clock gates in the RTL for the five groups above (1,164 bits behind
       36 gates in all, 30 of them new)
     - -3.6 mW
     - -5.2 mW
     - synthesis (gates, cells), clock tree (gated sinks), own power
       after the tree
   * - buffers kept from global placement
     - timing-driven global placement keeps no cells; repair after
       placement fixes slews and loads, and repair after the tree fixes
       timing on the placed design with its real tree
     - -0.8 mW
     - -0.8 mW
     - placement (cells by step, slack after the tree)
   * - padding chains in the clock tree
     - the tree builder's skew bound from 0.2 to 0.35 ns, inside the own
       clock report's 0.6 ns
     - -0.6 mW
     - -0.6 mW
     - clock tree (cells, levels, insertion, hold before repair)
   * - setup margin for later fixes
     - timing repair after the tree keeps 0.25 ns of setup in hand
     - +0.1 mW
     - +0.1 mW
     - clock tree (cells added by repair)
   * - total
     -
     - -4.9 mW, to 39.8 mW
     - -6.5 mW, to 43.4 mW
     -

The first cause gives most of the saving. A gated bank no longer clocks its
flip-flops (about 2.1 uW each in the own analysis and twice that in the
sign-off's), nor the leaf buffers and wires of its part of the tree (about
1.1 uW a sink in the own analysis). The 36 gates clock every cycle, about
0.1 mW. The 1,164 hold multiplexers go too, about 21,100 um2 of cells.
The second cause takes out the cells' internal power and their input loads
on nets that toggle up to 0.45 times a clock. The wire of the 320-bit row
stays, since every lane reads every bit, and so does most of its switching
power. The third trades padding cells against hold buffers on paths between
branches. Each is judged at placement or after the tree, with the own power
check run on that database, before any routing.

Not taken. The row's wire length is set by the floorplan (every lane
reads the whole row), and moving macros or lanes is outside this release.
Hold repair keeps the flow's margin of 0.1 ns, since hold into the SRAMs
needs it and release 1.4 routed to +0.059 ns. The 680 hold cells on scan
links (0.18 mW) stay. Flip-flops that load every clock (the link and write
registers of the loader, the raw store's capture) keep their function:
gating them would change what they hold between uses, which the
register-by-register checks compare.

The RTL change. Synthesis's own clock gating was tried on release 1.4's RTL
and found no enable to take behind the RTL's unit clock gates, so release
2.0 places the gates in the RTL: r20/rtl.patch on top of release 1.4's
sources (``make r20-src``). Each bank's enable moves from its always_ff into
a gate of the existing kind (spg_clock_gate, sg13g2_slgcp_1 with its test
enable on test_mode, as the six root-level gates), and the bank loads on
every edge of the gated clock:

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - enable
     - bits
   * - u_loader, one per first_half word (8)
     - loader unit clock
     - in_valid, beat 0 to 7 of the word
     - 40 each
   * - u_loader, one per second_half word (4)
     - loader unit clock
     - in_valid, beat 8 to 15 of the slot
     - 40 each
   * - each lane, hold registers (8)
     - lane clock
     - hold_load
     - 56 each
   * - each lane, walker registers (8)
     - lane clock
     - walk_load or walk_step
     - 16 each
   * - lane array, scaled_* (1)
     - west lane clock
     - advance and take
     - 66
   * - lane array, entry_* (1)
     - west lane clock
     - advance and scaled_valid
     - 42

The accumulate loop (acc_real and acc_imag, the 28-bit add and its choice
on term_first) stays as the architecture fixes it; the hold registers sit
after it. In functional mode (test_mode low) every gated register takes
exactly the values it took before, which the sign-off's comparison of the
routed netlist with release 1.4's RTL proves register by register (it
proves clock gates as enables). The change passes release 1.4's locked
bench on release 2.0's RTL, and the routed netlist is proved against
release 2.0's RTL. Release 2.0's sign-off configuration uses release 1.4's
design file, so its bench, model and mutants are release 1.4's.

What stays.

* The outline, pins and pin order of release 1.4. The sign-off's frozen
  check starts from release 1.4's routed design and keeps pins, pin_order
  and outline only.
* The constraints by mode and the long-life set-up as they are, with the
  aging and OCV derates and the transition limits.
* The nine scan chains and their ports, stitched by location after global
  placement as in release 1.0. The 30 new gates open in test mode, as the
  root-level gates do, so every chain shifts through them.
* The macro placement and floorplan of release 1.0 (51.7% starting
  utilization, r07); the data flow gives no reason to move a macro.
* The spare clusters by release 1.2's plan: the same kinds, mix and rule of
  sites, inserted after scan stitching and detailed placement, in free
  sites chosen by ``scripts/spare_sites.py`` from the placed design, and
  before the clock tree. A spare flip-flop's clock pin is on a tie net, so
  neither the scan stitch nor the tree builder sees it. The count follows
  from the rule on the placed design (59 clusters and 1,121 cells on
  release 1.1's layout). Spares and their ties are fixed in place, and
  every spare but the flip-flops is kept from removal by repair.
* The root-level drivers facing their gates, made in the flow: release
  2.0's clock tree step runs the trunk script and then turns each driver
  and slides each gate as release 1.3 did (``flow/clock_pairs.tcl``), so
  that the trunk report passes with no stage on a routed block.

Margins. The slow corner, aged, keeps at least 0.25 ns of setup slack for
later metal-only fixes: a fix on spares runs through size-1 cells and up to
150 um of wire to its cluster, which costs a path about 0.2 ns more than
synthesis would give it. Timing repair after the tree therefore aims at
0.25 ns. Hold repair keeps the flow's 0.1 ns margin, and the routed hold
slack is reported at each corner.

Goals, set before the first layout run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 2.0 goal
   * - standard-cell power, own analysis, full load
     - 44.712 mW
     - 40.2 mW or less (expected 39.8)
   * - standard-cell power, sign-off (power_mw less macros)
     - 49.91 mW
     - 45.4 mW or less (expected 43.4)
   * - cell area
     - 667,717 um2
     - 667,718 um2 or less (expected about 625,000)
   * - cells by step: synthesized, placement repair, trees, clock tree,
       hold, spares
     - 32,127, 5,028 + 947, 1,650, 1,215, 1,719, 1,121 (r12, r21)
     - about 31,000; 1,500 at most; 1,650; 1,215 at most; 2,000 at most;
       about 1,120
   * - setup slack, slow corner aged
     - +0.582 ns
     - +0.25 ns or more
   * - hold slack, each corner
     - +0.059 ns (fast)
     - 0 or more at each corner
   * - clock insertion and skew, slow corner
     - 2.212 and 0.518 ns
     - 3.0 ns cap and 0.6 ns, each branch reported
   * - idle power share
     - 3.2%
     - 15% or less
   * - IR drop
     - 0.4207%
     - 2.5% limit, expected about 0.40%

The build. ``make r20-layout`` builds release 2.0 from a clean checkout into
build/r20 in two parts. The base is release 1.4's sources with
r20/rtl.patch, laid out by the flow: synthesis with the frozen settings,
floorplan, placement with scan, the spares, the clock tree with the driver
pairs, routing with the flow's repair, fill and GDS. Release 2.0's settings
and hooks live in flow/r20 and are chosen by the build's own configuration,
so releases 1.0 to 1.4 keep theirs. The configuration after rst_n
(r20/ring.patch) then goes into the routed base as a functional ECO, as
release 1.1 went into release 1.0: release 2.0's RTL is synthesized, its
three new flip-flops join a chain between two registers of the register
ring, whose outputs hold still in function, and the spare clusters are
carried over unused; after the ECO, each delay cell whose path holds more
than the flow's hold margin of 0.1 ns at both corners becomes the smaller
one that keeps it (tools/hold_recovery.tcl). No cell of the base moves. The
sign-off judges release 2.0 with its own design file, whose RTL has both
patches, so the mutants are drawn on release 2.0's RTL.

What the runs changed. The section above was written before the first
layout run and stands as written. The runs then changed three settings,
each with its record: the wider skew bound and the setup margin kept at
repair cost power without moving the routed slack and were dropped, and the
tree's cells were spaced 300 um apart (r27, r28); the spare rule of release
1.2 found no room on release 2.0's placement, so the spares stand on
release 1.2's sites, four clusters moved where release 2.0's dense zones lie
(r27, r29, r20/spare_moves.tsv); and release 1.4's outline is held by
flow/r20/core_size.tcl, which the base sizing from the smaller netlist had
missed (r28), so the starting utilization is 50.2% against 52%, a miss that
signoff/pending lists. The own power goal is missed at 40.997 mW (r36,
signoff/pending), and the own idle-power check holds release 2.0 to that
figure: a later change may not raise it.
