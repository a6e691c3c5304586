// Lane array

module spg_lane_array #(
    parameter int LANES = 8
) (
    input  logic         clk_west,
    input  logic         clk_east,
    input  logic         rst_n,
    input  logic [319:0] row,
    input  logic         read_valid,
    input  logic         read_first,
    input  logic         read_restart,
    input  logic         read_last,
    input  logic [7:0]   drain_base,
    input  logic [3:0]   drain_count,
    input  logic         drain_final,
    input  logic [3:0]   drain_shift,
    output logic         drain_toggle,
    output logic         busy,
    output logic         entry_valid,
    input  logic         entry_ready,
    output logic [31:0]  entry_data,
    output logic [7:0]   entry_index,
    output logic         entry_last
);

    localparam int WEST = LANES / 2;

    logic               row_valid;
    logic               row_first;
    logic               row_last;
    logic               select_valid;
    logic               select_first;
    logic               select_last;
    logic               product_valid;
    logic               product_first;
    logic               product_last;
    logic               term_first;
    logic               term_last;
    logic               acc_last;
    logic [3:0]         step_count;
    logic               walk_load;
    logic               walk_step;
    logic signed [27:0] hold_real [LANES];
    logic signed [27:0] hold_imag [LANES];

    logic               hold_full;
    logic [3:0]         drain_lane;
    logic [7:0]         drain_entry;
    logic               drain_end;
    logic               advance;
    logic               take;
    logic signed [27:0] pick_real;
    logic signed [27:0] pick_imag;
    logic [3:0]         shift_down;
    logic               scaled_valid;
    logic signed [27:0] scaled_real;
    logic signed [27:0] scaled_imag;
    logic               scaled_round;
    logic [7:0]         scaled_index;
    logic               scaled_last;
    logic signed [27:0] rounded_real;
    logic signed [27:0] rounded_imag;
    logic [15:0]        limited_real;
    logic [15:0]        limited_imag;

    // Saturate to 16 bits
    function automatic logic [15:0] sat16(logic signed [27:0] value);
        if (value > 28'sd32767) begin
            return 16'h7fff;
        end else if (value < -28'sd32768) begin
            return 16'h8000;
        end else begin
            return value[15:0];
        end
    endfunction

    // Carry the row tags to the hold
    always_ff @(posedge clk_west or negedge rst_n) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
            row_first <= 1'b0;
            row_last <= 1'b0;
            select_valid <= 1'b0;
            select_first <= 1'b0;
            select_last <= 1'b0;
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            term_first <= 1'b0;
            term_last <= 1'b0;
            acc_last <= 1'b0;
        end else begin
            row_valid <= read_valid;
            row_first <= read_first;
            row_last <= read_last;
            select_valid <= row_valid;
            select_first <= row_first;
            select_last <= row_last;
            product_valid <= select_valid;
            product_first <= select_first;
            product_last <= select_last;
            term_first <= product_first;
            term_last <= product_last;
            acc_last <= term_last;
        end
    end

    // Pace the walkers
    assign walk_load = read_first;
    assign walk_step = step_count != 4'd0;

    always_ff @(posedge clk_west or negedge rst_n) begin
        if (!rst_n) begin
            step_count <= 4'd0;
        end else if (walk_load) begin
            step_count <= 4'(LANES);
        end else if (walk_step) begin
            step_count <= step_count - 4'd1;
        end
    end

    // Build the lanes, west then east
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic lane_clk;

        if (l < WEST) begin : g_west
            assign lane_clk = clk_west;
        end else begin : g_east
            assign lane_clk = clk_east;
        end

        spg_lane #(
            .INDEX (l)
        ) u_lane (
            .clk           (lane_clk),
            .rst_n         (rst_n),
            .row           (row),
            .walk_load     (walk_load),
            .walk_restart  (read_restart),
            .walk_step     (walk_step),
            .product_valid (product_valid),
            .term_first    (term_first),
            .hold_load     (acc_last),
            .hold_real     (hold_real[l]),
            .hold_imag     (hold_imag[l])
        );
    end

    // Drain one lane a cycle
    assign advance = !entry_valid || entry_ready;
    assign take = hold_full && advance;
    assign drain_end = drain_lane == drain_count - 4'd1;

    always_ff @(posedge clk_west or negedge rst_n) begin
        if (!rst_n) begin
            hold_full <= 1'b0;
            drain_lane <= 4'd0;
            drain_entry <= 8'd0;
            drain_toggle <= 1'b0;
        end else begin
            assert (!(acc_last && hold_full));
            if (acc_last) begin
                hold_full <= 1'b1;
                drain_lane <= 4'd0;
                drain_entry <= drain_base;
            end else if (take) begin
                drain_lane <= drain_lane + 4'd1;
                drain_entry <= drain_entry + 8'd1;
                if (drain_end) begin
                    hold_full <= 1'b0;
                    drain_toggle <= !drain_toggle;
                end
            end
        end
    end

    // Pick the lane and shift down
    // Shifting by s-1 first leaves the rounding to a single increment.
    always_comb begin
        pick_real = '0;
        pick_imag = '0;
        for (int l = 0; l < LANES; l++) begin
            pick_real = pick_real | (hold_real[l] & {28{drain_lane == 4'(l)}});
            pick_imag = pick_imag | (hold_imag[l] & {28{drain_lane == 4'(l)}});
        end
    end

    assign shift_down = drain_shift == 4'd0 ? 4'd0 : drain_shift - 4'd1;

    always_ff @(posedge clk_west or negedge rst_n) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
            scaled_real <= '0;
            scaled_imag <= '0;
            scaled_round <= 1'b0;
            scaled_index <= 8'd0;
            scaled_last <= 1'b0;
        end else if (advance) begin
            scaled_valid <= take;
            if (take) begin
                scaled_real <= pick_real >>> shift_down;
                scaled_imag <= pick_imag >>> shift_down;
                scaled_round <= drain_shift != 4'd0;
                scaled_index <= drain_entry;
                scaled_last <= drain_final && drain_end;
            end
        end
    end

    // Round and saturate
    assign rounded_real = scaled_round ? (scaled_real + 28'sd1) >>> 1 : scaled_real;
    assign rounded_imag = scaled_round ? (scaled_imag + 28'sd1) >>> 1 : scaled_imag;
    assign limited_real = sat16(rounded_real);
    assign limited_imag = sat16(rounded_imag);

    always_ff @(posedge clk_west or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry_data <= 32'd0;
            entry_index <= 8'd0;
            entry_last <= 1'b0;
        end else if (advance) begin
            entry_valid <= scaled_valid;
            if (scaled_valid) begin
                entry_data <= {limited_imag, limited_real};
                entry_index <= scaled_index;
                entry_last <= scaled_last;
            end
        end
    end

    assign busy = hold_full || scaled_valid || entry_valid;

endmodule
