// Reset synchronizer

module spg_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic released;

    // Release after two edges
    spg_sync u_sync_release (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (released)
    );

    // Bypass for scan
    assign rst_sync_n = test_mode ? rst_n : released;

endmodule
