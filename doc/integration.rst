colobus_spg integration notes
=============================

colobus_spg is a hard block with ten SRAM macros inside. You place three
copies on the base-station chip, one per carrier of a three-carrier sector.
Each copy connects to its carrier's channel estimator on the west, its
per-bin solver on the east, and the chip's register ring, scan and clock
distribution on the south. This page gives what you need to place, connect
and power the block. The ports' behaviour is in the interface specification
(doc/interface.rst).

Views
-----

Built today:

.. list-table::
   :header-rows: 1

   * - view
     - where
   * - layout, merged GDS
     - build/colobus_spg/final.gds (``make gds``)
   * - placed and routed DEF, with the pin positions
     - build/colobus_spg/final.def
   * - netlist
     - build/colobus_spg/synth.v, and the routed netlist in the DEF
   * - parasitics, one file a corner
     - written by the whole sign-off run under build/signoff/colobus_spg/
   * - constraints, one file a mode
     - flow/constraints/colobus_spg_func.sdc and colobus_spg_shift.sdc
   * - clock trunk segments
     - ``make trunk-report``

``make handoff`` writes, under build/colobus_spg/handoff/, the GDS, the
abstract (colobus_spg.lef), the routed netlist, the pin table
(colobus_spg_pins.csv: edge, layer and centre of each pin), both mode SDCs,
and for each corner its SPEF and timing view (colobus_spg_<corner>.lib), each
corner in a session of its own and without the block's port drivers. These
views were built once and are not yet checked against a chip-level run.

Pins
----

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

The floorplan script places the pins from the bands' positions, so their
offsets follow the outline. The routed DEF gives each pin's edge and offset as
placed. clk sits at the middle of the south edge.

Clocks and resets
-----------------

Drive clk from a strong buffer (the budgets assume sg13g2_buf_8) and give
every copy the same source. The block's insertion delay is at most 3.0 ns at
the slow corner. Port budgets count from the mean clock arrival at the
block's registers, so the chip's timing with the block's Liberty view is
exact at the ports. ring_clk runs at 25 MHz and has no phase relation to
clk.

rst_n and ring_rst_n can be asserted at any time, alone or together. Each
is synchronized inside the block. After rst_n the loader drops beats through
the next resp_last, so the estimator must send one beat with resp_last high,
or a whole burst that is then dropped, before its first real burst. After
ring_rst_n the ring ignores its first two ring_clk edges.

Register ring
-------------

The block's segment is 16 bits, shifted least significant bit first from
ring_in toward ring_out. A ring_update takes the configuration and captures
the discard count. Allow 16 ring_clk periods after an update before the
first beat of a burst that must use it.

Scan
----

Nine chains: 0 to 7 on clk, 8 on ring_clk. Shift at 25 MHz with scan_en and
test_mode high. test_mode forces every clock gate on and bypasses the reset
synchronizers. The SRAMs are not in the chains.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, running north
to south. Join them from the chip's TopMetal2 straps, which run east to west
over the block and are not used inside it. The block's IR-drop figure assumes
that the chip's TopMetal2 VDD straps cross the block every 200 um, with the
VSS straps offset by 100 um, and that the block is fed only at those
crossings. The block is closed to 2.5% static drop per rail from those feed
points, which is the whole allowance. Feed it at a finer pitch if the chip's
own grid takes part of that allowance.

Signals route on Metal1 to Metal5 inside the block. Metal5 and TopMetal1
carry the block's grid, and TopMetal2 belongs to the chip.
