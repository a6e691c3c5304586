// Correlation spectrum generator

module colobus_spg #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        resp_valid,
    input  logic [39:0] resp_data,
    input  logic        resp_last,
    output logic        resp_ready,

    output logic        sol_valid,
    output logic [31:0] sol_data,
    output logic [4:0]  sol_bin,
    output logic [7:0]  sol_index,
    input  logic        sol_ready,

    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in,
    input  logic        ring_shift,
    input  logic        ring_update,
    output logic        ring_out,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    // Resets
    logic         rst_sync_n;
    logic         ring_rst_sync_n;

    // Gated clocks and their enables
    logic         loader_clk;
    logic         transform_clk;
    logic         bin_clk;
    logic         west_clk;
    logic         east_clk;
    logic         output_clk;
    logic         loader_enable;
    logic         transform_enable;
    logic         bin_enable;
    logic         west_enable;
    logic         east_enable;
    logic         output_enable;

    // Configuration
    logic         cfg_valid;
    logic [3:0]   cfg_codes_m1;
    logic [2:0]   cfg_antennas_m1;
    logic [3:0]   cfg_shift;
    logic         discard;

    // Loader and raw store
    logic         wr_en;
    logic [10:0]  wr_addr;
    logic [39:0]  wr_data;
    logic         rd_en;
    logic [10:0]  rd_addr;
    logic [39:0]  rd_data;
    logic         burst_ready;
    logic [3:0]   burst_codes_m1;
    logic [2:0]   burst_antennas_m1;
    logic [3:0]   burst_shift;
    logic         burst_take;
    logic         store_release;
    logic         loader_busy;

    // Transform and bin buffer
    logic         transform_start;
    logic [4:0]   transform_bin;
    logic [3:0]   transform_codes_m1;
    logic [2:0]   transform_antennas_m1;
    logic [319:0] write_row;
    logic         row_write;
    logic         row_final;
    logic [7:0]   row_write_addr;
    logic         row_read;
    logic [7:0]   row_read_addr;
    logic [319:0] row;

    // Lanes and output
    logic         lane_valid;
    logic         lane_first;
    logic         lane_restart;
    logic         lane_last;
    logic [7:0]   drain_base;
    logic [3:0]   drain_count;
    logic         drain_final;
    logic [3:0]   drain_shift;
    logic         drain_toggle;
    logic         lanes_busy;
    logic         entry_valid;
    logic         entry_ready;
    logic [31:0]  entry_data;
    logic [7:0]   entry_index;
    logic         entry_last;
    logic         output_busy;

    // Tie off scan outputs until the chains are stitched
    assign scan_out = 9'd0;

    // Synchronize both resets
    spg_reset_sync u_rst_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_sync_n)
    );

    spg_reset_sync u_ring_rst_sync (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (ring_rst_sync_n)
    );

    // Gate the unit clocks
    spg_clock_gate u_cg_loader (
        .clk       (clk),
        .enable    (loader_enable),
        .test_mode (test_mode),
        .gclk      (loader_clk)
    );

    spg_clock_gate u_cg_transform (
        .clk       (clk),
        .enable    (transform_enable),
        .test_mode (test_mode),
        .gclk      (transform_clk)
    );

    spg_clock_gate u_cg_bin (
        .clk       (clk),
        .enable    (bin_enable),
        .test_mode (test_mode),
        .gclk      (bin_clk)
    );

    spg_clock_gate u_cg_lanes_west (
        .clk       (clk),
        .enable    (west_enable),
        .test_mode (test_mode),
        .gclk      (west_clk)
    );

    spg_clock_gate u_cg_lanes_east (
        .clk       (clk),
        .enable    (east_enable),
        .test_mode (test_mode),
        .gclk      (east_clk)
    );

    spg_clock_gate u_cg_output (
        .clk       (clk),
        .enable    (output_enable),
        .test_mode (test_mode),
        .gclk      (output_clk)
    );

    // Register ring
    spg_ring u_ring (
        .clk             (clk),
        .rst_n           (rst_sync_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_sync_n),
        .ring_in         (ring_in),
        .ring_shift      (ring_shift),
        .ring_update     (ring_update),
        .ring_out        (ring_out),
        .discard         (discard),
        .cfg_valid       (cfg_valid),
        .cfg_codes_m1    (cfg_codes_m1),
        .cfg_antennas_m1 (cfg_antennas_m1),
        .cfg_shift       (cfg_shift)
    );

    // Loader and raw store
    spg_loader u_loader (
        .clk               (clk),
        .gclk              (loader_clk),
        .rst_n             (rst_sync_n),
        .resp_valid        (resp_valid),
        .resp_data         (resp_data),
        .resp_last         (resp_last),
        .resp_ready        (resp_ready),
        .cfg_valid         (cfg_valid),
        .cfg_codes_m1      (cfg_codes_m1),
        .cfg_antennas_m1   (cfg_antennas_m1),
        .cfg_shift         (cfg_shift),
        .wr_en             (wr_en),
        .wr_addr           (wr_addr),
        .wr_data           (wr_data),
        .burst_ready       (burst_ready),
        .burst_codes_m1    (burst_codes_m1),
        .burst_antennas_m1 (burst_antennas_m1),
        .burst_shift       (burst_shift),
        .burst_take        (burst_take),
        .store_release     (store_release),
        .discard           (discard),
        .loader_busy       (loader_busy)
    );

    spg_raw_store u_raw_store (
        .gclk    (loader_clk),
        .rst_n   (rst_sync_n),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (rd_data)
    );

    // Transform
    spg_transform u_transform (
        .gclk        (transform_clk),
        .rst_n       (rst_sync_n),
        .start       (transform_start),
        .bin         (transform_bin),
        .codes_m1    (transform_codes_m1),
        .antennas_m1 (transform_antennas_m1),
        .rd_en       (rd_en),
        .rd_addr     (rd_addr),
        .rd_data     (rd_data),
        .row         (write_row),
        .row_write   (row_write),
        .row_final   (row_final),
        .row_addr    (row_write_addr)
    );

    // Bin buffer
    spg_bin_buffer u_bin_buffer (
        .gclk       (bin_clk),
        .rst_n      (rst_sync_n),
        .write      (row_write),
        .write_addr (row_write_addr),
        .write_row  (write_row),
        .read       (row_read),
        .read_addr  (row_read_addr),
        .row        (row)
    );

    // Lanes
    spg_lane_array #(
        .LANES (LANES)
    ) u_lane_array (
        .clk_west     (west_clk),
        .clk_east     (east_clk),
        .rst_n        (rst_sync_n),
        .row          (row),
        .read_valid   (lane_valid),
        .read_first   (lane_first),
        .read_restart (lane_restart),
        .read_last    (lane_last),
        .drain_base   (drain_base),
        .drain_count  (drain_count),
        .drain_final  (drain_final),
        .drain_shift  (drain_shift),
        .drain_toggle (drain_toggle),
        .busy         (lanes_busy),
        .entry_valid  (entry_valid),
        .entry_ready  (entry_ready),
        .entry_data   (entry_data),
        .entry_index  (entry_index),
        .entry_last   (entry_last)
    );

    // Output stage
    spg_output u_output (
        .gclk        (output_clk),
        .rst_n       (rst_sync_n),
        .entry_valid (entry_valid),
        .entry_ready (entry_ready),
        .entry_data  (entry_data),
        .entry_index (entry_index),
        .entry_last  (entry_last),
        .sol_valid   (sol_valid),
        .sol_data    (sol_data),
        .sol_bin     (sol_bin),
        .sol_index   (sol_index),
        .sol_ready   (sol_ready),
        .busy        (output_busy)
    );

    // Control
    spg_control #(
        .LANES (LANES)
    ) u_control (
        .clk                   (clk),
        .rst_n                 (rst_sync_n),
        .burst_ready           (burst_ready),
        .burst_codes_m1        (burst_codes_m1),
        .burst_antennas_m1     (burst_antennas_m1),
        .burst_shift           (burst_shift),
        .burst_take            (burst_take),
        .store_release         (store_release),
        .loader_busy           (loader_busy),
        .transform_start       (transform_start),
        .transform_bin         (transform_bin),
        .transform_codes_m1    (transform_codes_m1),
        .transform_antennas_m1 (transform_antennas_m1),
        .row_write             (row_write),
        .row_final             (row_final),
        .row_read              (row_read),
        .row_read_addr         (row_read_addr),
        .lane_valid            (lane_valid),
        .lane_first            (lane_first),
        .lane_restart          (lane_restart),
        .lane_last             (lane_last),
        .drain_base            (drain_base),
        .drain_count           (drain_count),
        .drain_final           (drain_final),
        .drain_shift           (drain_shift),
        .drain_toggle          (drain_toggle),
        .lanes_busy            (lanes_busy),
        .output_busy           (output_busy),
        .loader_enable         (loader_enable),
        .transform_enable      (transform_enable),
        .bin_enable            (bin_enable),
        .west_enable           (west_enable),
        .east_enable           (east_enable),
        .output_enable         (output_enable)
    );

endmodule
