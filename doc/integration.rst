colobus_spg integration notes
=============================

colobus_spg is a hard block with ten SRAM macros inside. You place three
copies on the base-station chip, one per carrier of a three-carrier sector.
Each copy connects to its carrier's channel estimator on the west, its
per-bin solver on the east, and the chip's register ring, scan and clock
distribution on the south. This page gives what you need to place, connect,
power, time and test the block. The ports' behaviour is in the interface
specification (colobus_spg interface, section Ports).

The block is 1735.20 x 1375.92 um. Signals route on Metal1 to Metal5 inside
it, Metal5 and TopMetal1 carry its supply grid, and TopMetal2 belongs to the
chip.

Placing three copies
--------------------

Place the three copies in one row, each in orientation R0, with 60 um
between neighbouring outlines. Copy n then faces copy n+1 across one
channel: its solver link on the east edge looks at the next copy's response
link on the west edge. The views and the view check cover R0 only. A
mirrored copy would put the response link on the east edge and reverse the
pin order along the south edge.

The 60 um are a 10 um halo on each side, kept free of the chip's cells so
that the edge pins stay reachable, and a 40 um routing channel. The channel
must take up to 90 link wires (47 of the solver link, 43 of the response
link) that leave the edges on Metal3 and turn along the channel. On Metal2
and Metal4 at their 0.48 um pitch, 40 um gives 83 tracks a layer, so the
links use about half of the channel's vertical tracks and the rest is left
for the chip. Keep the same 10 um halo along the south edge, where the
clock, reset, ring and scan pins are, and along the north edge, which has no
pins.

Pins
----

Every signal pin lies on the block's outline. The committed pin order gives
each port's edge, layer and place in the sequence along the edge, and the
floorplan places the pins from it, so the abstract and the routed layout
follow the same order.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - layer and pitch
   * - west, beside the loader band
     - resp_valid, resp_last, resp_ready, resp_data[0] to resp_data[39],
       south to north
     - Metal3, 1.26 um
   * - east, beside bin 4's band
     - sol_valid, sol_ready, sol_bin[0] to [4], sol_index[0] to [7],
       sol_data[0] to [31], south to north
     - Metal3, 0.84 um
   * - south, near the middle
     - scan_in[0] to scan_in[8], scan_en, test_mode, rst_n, clk, ring_clk,
       ring_rst_n, ring_in, ring_shift, ring_update, ring_out, scan_out[0]
       to scan_out[8], west to east
     - Metal2, 4.8 um
   * - north
     - none
     -

The floorplan centres the west column on the loader band and the east
column on the slice band, so their offsets follow the outline. clk sits at
the middle of the south edge. The pin table of the hand-off gives each pin's
edge, layer and centre as placed.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, running north
to south, 22 VDD and 23 VSS straps that alternate at 37.8 um (75.6 um
between straps of one net). Join them from the chip's TopMetal2 straps,
which run east to west over the block and are not used inside it.

The block's IR-drop figure assumes that the chip's TopMetal2 VDD straps
cross the block every 200 um, at 100, 300, ... 1300 um above the block's
south edge, with the VSS straps offset by 100 um (200, 400, ... 1200 um),
and that the block is fed only at those crossings: 154 VDD and 138 VSS feed
points. The three copies stand in one row, so one set of chip straps at that
pitch and height serves all three. With that feed the drop is 0.42% per rail
(run r08, commit 29adcc5) against a limit of 2.5%, which is the whole
allowance. Feed the block at a finer pitch if the chip's own grid takes part
of that allowance. Another alignment of the straps at the same pitch has not
been analysed.

Clocks and resets
-----------------

Drive clk from a strong buffer (the budgets assume sg13g2_buf_8) and give
every copy the same source. The block's insertion delay is at most 3.0 ns at
the slow corner (2.220 ns in release 1.0, run r08; 2.212 ns in release
1.3, run r22). ring_clk runs at 25 MHz and has no phase
relation to clk.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - what it clocks
   * - clk
     - 8.333 ns (40 ns in shift)
     - everything else, the ring's staging register included
   * - ring_clk
     - 40 ns
     - the ring segment and the shadow

rst_n and ring_rst_n can be asserted at any time, alone or together. Each
is synchronized inside the block. After rst_n the loader drops beats through
the next resp_last, so the estimator must send one beat with resp_last high,
or a whole burst that is then dropped, before its first real burst. After
ring_rst_n the ring ignores its first two ring_clk edges. Inside the block
each reset is bounded to one clk period (8.333 ns) from its pin, without
clock latency, and has no hold check. Bound the chip's reset paths to the
pins in the same way.

Releases 1.0 to 1.4 can start the first bursts after rst_n on a stale
configuration. When the ring is updated while rst_n is low, the clk side
takes, after the release, a copy that the ring side made before that update,
and the update follows about 9 ring_clk periods after the release. A burst
whose first beat is taken meanwhile runs on the old SHIFT, or is framed on
the old K and A, dropped as malformed and counted in DISCARDS. On these
releases, update the ring again after rst_n's release and offer the first
burst no earlier than 16 ring_clk periods after that update (the flush beat
can go at once). Release 2.0 discards that early copy and takes the
configuration written last, so it needs no such wait.

Register ring
-------------

The block's segment is 16 bits, shifted least significant bit first from
ring_in toward ring_out. A ring_update takes the configuration and captures
the discard count and, from release 1.1, the saturation flag in bit 7. Allow
16 ring_clk periods after an update before the first beat of a burst that
must use it.

The software that sets SHIFT reads the flag after each timeslot. Wait until
the solver has taken the burst's last entry (bin 31, entry E-1), then at
least three more ring_clk periods, and update and shift the segment out
before the next burst completes. Bit 7 is 1 when an entry of that burst was
limited by sat16, so SHIFT is too small for that signal level. Because only
the diagonal entries can reach the limit, a 0 also means that no diagonal
entry exceeded 32767 after scaling. A write into bit 7 has no function. The
flag reads 0 after rst_n until a burst completes, and the discard count and
the flag clear together. Release 1.0 blocks keep bit 7 as a plain stored
bit, so software that serves both releases must not rely on it there.

From release 1.4 the discard count (bits [15:12]) stops at 15, which then
means fifteen or more malformed bursts since rst_n; in releases 1.0 to 1.3
it wraps at 16, so sixteen malformed bursts read 0 there. Software that
polls the field and serves several releases can tell them apart only by
the release it was built for. Read the count at least four ring_clk periods
after rst_n: an update closer to rst_n's assertion may read any value.

Scan and test
-------------

The block has nine scan chains: 0 to 7 on clk, 8 on ring_clk. Shift at
25 MHz with scan_en and test_mode high. test_mode forces every clock gate on
and hands each reset synchronizer's input straight to its output, so rst_n
and ring_rst_n reset the block directly in test. No chain crosses a clock
domain, none inverts, and no chain needs a lockup latch.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - shift clock
     - flip-flops, release 1.0
     - flip-flops, release 1.1
   * - 0, 2, 4, 6, 7
     - scan_in[n]
     - scan_out[n]
     - clk
     - 573 each
     - 573 each
   * - 1
     - scan_in[1]
     - scan_out[1]
     - clk
     - 574
     - 574
   * - 3
     - scan_in[3]
     - scan_out[3]
     - clk
     - 573
     - 584
   * - 5
     - scan_in[5]
     - scan_out[5]
     - clk
     - 574
     - 575
   * - 8
     - scan_in[8]
     - scan_out[8]
     - ring_clk
     - 54
     - 56

The hand-off gives the order of the flip-flops along each chain, from
scan_in to scan_out, with their instance names in the routed netlist
(4,640 flip-flops in release 1.0, run r10, and 4,654 in release 1.1, run
r16). Release 1.1 stitches its 14 new flip-flops into the nearest chain of
their clock, so chain 3 is the longest and sets the shift length. Releases
1.2 to 1.4 keep release 1.1's chains. Release 1.4 changes what the discard
count captures (a pattern that loads 15 with a discard keeps 15 where
release 1.3 captures 0), so generate any pattern set for the block from the
release 1.4 netlist.

The SRAMs are not on the scan chains, and their BIST pins are tied off
inside the block. Memory test is therefore not reachable through this block,
and the chip's test plan must cover the ten SRAMs in another way or accept
them untested.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into one folder,
build/colobus_spg/handoff, with a SHA256SUMS file. The release views
(run r14, release 1.0, commit fa24c3a) were built from the routed database
that the release sign-off judged, on a clean checkout. ``make eco-handoff``,
``make spare-handoff``, ``make trunk-handoff`` and ``make fix-handoff`` write
those of releases 1.1, 1.2, 1.3 and 1.4 into build/colobus_spg_sat/handoff,
build/colobus_spg_spare/handoff, build/colobus_spg_trunk/handoff and
build/colobus_spg_fix/handoff, and the views of releases 1.2 to 1.4 add the
spare files (see Spare cells and metal-only fixes).

Two releases are in use. Release 2.0 is the release for the chip's next
base-layer tape-out: every mask is new, and it has release 1.4's function,
pins, pin order and outline (the sign-off's frozen check holds these against
release 1.4's routed design), so the abstract's outline and pins and the
pin table are release 1.4's. ``make r20-handoff`` writes its views into
build/colobus_spg_2/handoff with the same files as release 1.4's and the
spare files. What the chip sees change (run r36):

* Power: 73.610 mW at full load by the sign-off's analysis (release 1.4:
  78.555 mW), of which the ten macros take 28.644 mW, as before; the own
  analysis gives the standard cells 40.997 mW (44.712 mW) and idle 3.2% of
  that. Both figures take their activity from a run without delays, so
  they leave out glitches. With the typical delays, over one bin period at
  full load, the standard cells take 27% to 38% more (55.0 to 59.6 mW
  against 43.2 mW over that window): budget the chip's supply and heat for
  the upper figure until a run with inertial delays narrows it.
* Clock: insertion at the slow corner 1.775 ns (release 1.4: 2.212 ns) and
  skew 0.419 ns (0.518 ns), from the own clock report. The timing views'
  clock-to-output arcs move with the insertion, so release 2.0's views must
  not be mixed with release 1.4's netlist or SPEF, nor the reverse.
* Views: the view check compares three copies with flat timing within
  1.02 ps at slow, 0.90 ps at typical and 0.77 ps at fast (limit 5 ps).
  Setup slack inside the block is +0.519 ns at the slow corner aged and hold
  slack +0.061 ns at the fast corner.
* Reset: a configuration written over the ring while rst_n is low is the
  one that the first burst after the release uses, and resp_ready rises
  within 16 ring_clk periods of the release (see Clocks and resets).
* Scan: the same nine chains on the same ports; the order of flip-flops
  along each chain is release 2.0's own (colobus_spg_scan_order.csv), so a
  pattern set must come from release 2.0's netlist.
* Spares: 59 clusters, 826 spares, all unused, in the spare files; four
  clusters stand away from release 1.2's sites (r20/spare_moves.tsv).

Release 1.4 stays the release of the current tape-out and of its metal-only
fixes. It has release 1.3's base layers:
every cell and fill cell, the abstract, pins, pin order, scan chains and
clock tree are release 1.3's, and the sign-off's frozen check holds them.
Only the metal and via layers of the routing differ. A layer-by-layer
comparison of the two GDS files (run r24) finds Metal2, Metal3, Metal4 and
Metal5 and Via1, Via2, Via3 and Via4 changed, so the fix costs those eight
masks; Metal1, TopVia1, TopMetal1 and every base layer are unchanged, and
the power grid is release 1.3's. At the ring, DISCARDS stops at 15 (see
Register ring); nothing else changes at the ports. A chip that holds release
1.3's base layers takes release 1.4 with the eight new masks.

Release 1.3 was the release to integrate before it. Its abstract, pins, pin order, scan
chains and spares are those of release 1.2; only the seven strong drivers of
the clock trunk are turned in place and the free branch's buffer moved
2.88 um, inside the block. Each branch's clock insertion is 6 to 18 ps
shorter than in release 1.2 (run r22), so the arcs of its timing views move
by about as much against release 1.2's, and views of one release must not be
mixed with the netlist or SPEF of another. In the release 1.3 trunk table
each hop (level ``hop``) is Metal2 and Metal3 at 0.20 um, all of it within
the pin reach, and each trunk segment's wire beyond the reach is on Metal4
and Metal5 at 0.40 um (its rows at 0.20 um are pin access within the reach);
the idle power is 3.2% of full load (1.417 mW against 44.710 mW, run r22).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - colobus_spg.gds
     - merged routed layout, standard cells and SRAMs included
   * - abstract
     - colobus_spg.lef
     - signal pins on the outline in the pin order, supply pins on the
       TopMetal1 straps, Metal1 to Metal5 obstructed over the whole block,
       TopMetal1 obstructed between the straps, TopMetal2 free, antenna data
       on each pin
   * - netlist
     - colobus_spg.v
     - routed netlist with the scan chains stitched
   * - pin table
     - colobus_spg_pins.csv
     - edge, layer and centre of each signal pin
   * - scan chains
     - colobus_spg_scan.csv, colobus_spg_scan_order.csv
     - ports, shift clock and length of each chain, and the flip-flops in
       shift order
   * - timing
     - colobus_spg_CORNER_late.lib, colobus_spg_CORNER_early.lib
     - timing abstract of one corner, late and early (see below)
   * - parasitics
     - colobus_spg_CORNER.spef
     - extracted RC of one corner
   * - constraints
     - colobus_spg_MODE_CORNER.sdc
     - resolved constraints of one mode at one corner
   * - clock trunks
     - colobus_spg_trunks.csv
     - length of each clock trunk segment and of each gate's hop to its
       strong buffer (level ``hop``) by layer, width and required spacing,
       with the least distance to another shape on that layer (empty where
       none lies within 5 um)
   * - trunk verdict
     - colobus_spg_trunk_verdict.txt
     - the trunk report's verdict on the layout. It passes on release 1.3
       and fails on releases 1.0 to 1.2, whose seven hops from the
       root-level gates to their strong buffers run on Metal3 beyond the
       pin reach (README, Release 1.2 and Release 1.3)
   * - idle power
     - colobus_spg_idle_power.txt
     - the idle-power check's figures, method and verdict

Corners and derates
~~~~~~~~~~~~~~~~~~~

Each corner's views are written in a session of their own, because with
several corners loaded the fast view takes the slow corner's clock to
output and hides hold misses at the chip. The extraction rules of the kit
are nominal, so each corner's coupling and ground capacitance are scaled as
sign-off scales them, with resistance left nominal.

.. list-table::
   :header-rows: 1

   * - corner
     - SRAM view
     - capacitance
     - late view derates
     - early view derates
   * - slow_1p08V_125C
     - slow_1p08V_125C
     - 1.12
     - cells 1.113 (5% OCV and 6% aging), nets 1.05
     - cells and nets 0.95
   * - typ_1p20V_25C
     - typ_1p20V_25C
     - 1.00
     - cells and nets 1.05
     - cells and nets 0.95
   * - fast_1p32V_m40C
     - fast_1p32V_m55C
     - 0.88
     - cells and nets 1.05
     - cells and nets 0.95

The timing abstract is measured on the flat routed block with these derates,
as sign-off times it. Its setup and recovery values take the late data path
against the early clock, and its hold values the early data path against
the late clock, so they are the same in both files of a corner. The clock to
output tables of the late file hold late arrivals for your setup checks, and
those of the early file early arrivals for your hold checks. Read the late
file with ``read_liberty -max`` and the early one with ``read_liberty -min``,
and set the derates of the colobus_spg cell to 1.0, because the derates are
already inside its arcs.

Every arc counts from the clock's rising edge at the block's clk or
ring_clk pin. Setup and hold are single values, and the clock to output
tables run over the output load from 0.001 to 0.2 pF. The abstract leaves
out what the chip sets itself: input drivers, port budgets, clock
uncertainty and exceptions. rst_n and ring_rst_n carry a recovery arc and no
hold arc, because their release is synchronized inside the block. Bound them
as in the Clocks and resets section.

Constraints for your timing tool
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resolved SDC files time the flat block, with the netlist and the SPEF of
the same corner, the way sign-off times it, and they source no other file.
They differ from the sign-off constraints in these ways:

* The sign-off constraints compute the mean clock arrival at the block's
  registers when they are read. In the resolved files it stands written as
  a ``-reference_pin`` on the clock pin of the register nearest that mean,
  at that corner, so each corner has its own file.
* The derates are written as values for that corner. The sign-off
  constraints choose them from the corner's name.
* Clocks are written propagated, and each mode's case analysis, port
  delays, drivers, loads, transition limits and exceptions are written out
  as the timer holds them.

View check
~~~~~~~~~~

``make view-check`` reads the views as you would and checks them against the
routed design. It reads the abstract and the slow, typical and fast timing
views into OpenROAD with a harness of three copies in a row, at the 60 um
spacing, and checks that:

* every signal pin of the abstract lies on the outline, on the edge, layer
  and place in the sequence that the pin order gives, and equals the routed
  DEF's pin in name, edge, layer and position
* the supply pins are the DEF's TopMetal1 straps, Metal1 to Metal5 are
  obstructed over the block and nothing lies on TopMetal2
* every harness instance resolves to the abstract and its timing view, and
  the harness has no unconstrained endpoint, unclocked register, loop or
  port without a delay
* the port timing of each copy agrees with the flat routed timing within
  5 ps: setup and hold of resp\_ and sol\_ ports in the func mode, and of
  ring\_ and scan\_ ports in the shift mode, and clock to output at 0.020
  and 0.035 pF, each at the slow, the typical and the fast corner in a
  session of its own, with the same SPEF (the typical corner since release
  1.3; the views of earlier releases were compared at the slow and fast
  corners only)
* the scan chains traced in the netlist give the described ports, order and
  length, and every master placed in the routed DEF has its layout in the
  GDS

The flat timing reads the resolved SDC of the mode and corner, so the check
also shows that those files stand alone. ``make view-check-selftest`` swaps
two pins in a copy of the abstract and hands in the slow views as the fast
ones, and passes only when the check fails on each.

The 5 ps tolerance follows from how the views are made. Input setup and hold
are single values taken from the same paths as the flat timing, so the two
differ only by the rounding of the written value (0.005 ps). Clock to output
at 0.020 pF is a point of the load table and differs by rounding alone. At
0.035 pF the timer interpolates linearly between the 0.02 and 0.05 pF
points, while the real delay bends over that interval. The largest such
difference in run r10 was 3.0 ps, on the falling scan_out[4] at the slow
corner. 5 ps takes that with 2 ps to spare
for a change of mode, which the views do not carry: in the harness scan_en
and test_mode are free, while the flat timing holds each mode's case
analysis. 5 ps is 2% of the 0.25 ns setup uncertainty. A load between other
points of the table can give a larger interpolation error, which the check
does not measure.

Spare cells and metal-only fixes
--------------------------------

Release 1.2 carries clusters of spare cells in free sites across the
standard-cell area, so that a later change of function costs new metal
masks only. Each cluster holds two scan flip-flops with asynchronous reset
(sg13g2_sdfrbpq_1), two NAND2, two NOR2, one AOI21, one OAI21, one XNOR2,
one MUX2, two inverters (sg13g2_inv_2) and two buffers (sg13g2_buf_4), with
its own two tie-low and three tie-high cells. Every spare input is tied,
every output is open, and the flip-flops are held in reset with their clock
pin off the clock trees, so the spares change neither the function, the
timing views nor the scan chains. They add only their leakage, which the
power figures of release 1.2 include.

The clusters stand on a 135 um grid, denser over the control unit, the
output stage and the register ring, and not in the central channel below
the top of the bin slices, where the clock trunk and the buses between the
bands run. Every standard-cell site has a spare within 150 um (100 um in the
denser zones). Every spare and tie cell is named with the prefix
``spare_c<NN>_``, so that the layout, the netlist and the reports show them.
The hand-off of release 1.2 adds two files:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - colobus_spg_spares.rst
     - the spare count by kind and the largest distances from a site to a
       spare and to a spare flip-flop
   * - colobus_spg_spare_clusters.csv
     - each cluster's name, its spares and tie cells, and its centre

Release 1.4 is the first metal-only fix. It uses four spares of cluster
c08, near the register ring (spare_c08_nor0, spare_c08_nand0, spare_c08_nor1
and spare_c08_mux0), and no flip-flop, so its scan chains are release 1.3's.
Its hand-off adds colobus_spg_spare_mapping.tsv, the table of every pin that
the fix moved, and its spare files mark the used spares, count what remains
by kind and give the reach of the unused spares (unchanged: 148.6 um, and
97.4 um in the denser zones). A later fix starts from that table.

To ask for a metal-only fix, send the change of function against the latest
release (the RTL change, or the behaviour at the ports and registers that
must change) and the release whose base layers your masks hold. The fix is
made on that release's routed database: the new logic is mapped onto the
unused spares nearest to where it is needed, a spare flip-flop is moved
from its tie net to a clock leaf, the reset tree, the scan enable tree and a
chain link, and only the touched nets are routed again. Its sign-off keeps the base layers frozen, so every cell and
fill cell stays where it is, and you receive new views in which only the
metal and via layers differ. The scan chains of such a release change by
the flip-flops used, and its scan description says so.

What the chip must do
---------------------

The block leaves these to the chip:

* Metal density and fill are not checked at block level. Fill the block's
  area with the chip and check density there.
* DRC and LVS treat the SRAMs as black boxes. Check the SRAMs' own layout
  with the chip.
* Memory test is not reached through this block (see Scan and test).
* The TopMetal2 supply straps at the pitch and height in the Power section,
  and their connection to the block's TopMetal1 straps.
* One clk source for the three copies and its skew between them, and the
  bound on the reset paths to the pins (see Clocks and resets).
* On releases 1.0 to 1.4, a ring update after each rst_n release and a wait
  of 16 ring_clk periods from it to the first burst (see Clocks and resets).
* Drivers, budgets and uncertainty on the ports, which the timing views
  leave out.
