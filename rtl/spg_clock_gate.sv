// Clock gate

module spg_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_mode,
    output logic gclk
);

    // Drive enable from a register. The cell latches it while clk is low,
    // and it must settle a whole cycle before the edge it opens.
    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_mode),
        .GCLK (gclk)
    );

endmodule
