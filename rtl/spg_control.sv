// Block control

module spg_control #(
    parameter int LANES = 8
) (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       burst_ready,
    input  logic [3:0] burst_codes_m1,
    input  logic [2:0] burst_antennas_m1,
    input  logic [3:0] burst_shift,
    output logic       burst_take,
    output logic       store_release,
    input  logic       loader_busy,

    output logic       transform_start,
    output logic [4:0] transform_bin,
    output logic [3:0] transform_codes_m1,
    output logic [2:0] transform_antennas_m1,
    input  logic       row_write,
    input  logic       row_final,

    output logic       row_read,
    output logic [7:0] row_read_addr,

    output logic       lane_valid,
    output logic       lane_first,
    output logic       lane_restart,
    output logic       lane_last,
    output logic [7:0] drain_base,
    output logic [3:0] drain_count,
    output logic       drain_final,
    output logic [3:0] drain_shift,
    input  logic       drain_toggle,
    input  logic       lanes_busy,
    input  logic       output_busy,

    output logic       loader_enable,
    output logic       transform_enable,
    output logic       bin_enable,
    output logic       west_enable,
    output logic       east_enable,
    output logic       output_enable
);

    localparam int WEST = LANES / 2;

    // Transform side
    logic       burst_active;
    logic [3:0] copy_codes;
    logic [2:0] copy_antennas;
    logic [3:0] copy_shift;
    logic       transform_running;
    logic       transform_running_next;
    logic       transform_ready;
    logic       bin_done;

    // Bin buffer halves
    logic [1:0] half_full;
    logic [3:0] half_codes [2];
    logic [2:0] half_antennas [2];
    logic [3:0] half_shift [2];

    // Lane side
    logic       lanes_active;
    logic       lanes_active_next;
    logic       lanes_active_delayed;
    logic       lanes_half;
    logic [7:0] lanes_entries;
    logic [2:0] lanes_antennas;
    logic [3:0] lanes_shift;
    logic       lanes_east;
    logic [7:0] lanes_base;
    logic [6:0] lanes_row;
    logic       pass_toggle;
    logic       credit;
    logic       last_row;
    logic       final_pass;
    logic [7:0] pass_end;
    logic       bin_end;
    logic       load_half;
    logic       lanes_load;
    logic [7:0] load_entries;
    logic       load_east;
    logic       tag_valid;
    logic       tag_first;
    logic       tag_restart;
    logic       tag_last;
    logic [2:0] west_tail;
    logic [2:0] east_tail;

    // Count a bin's entries
    function automatic logic [7:0] entry_total(logic [3:0] codes_m1);
        logic [8:0] k;
        k = {5'd0, codes_m1} + 9'd1;
        return 8'((k * (k + 9'd1)) >> 1);
    endfunction

    // Take a burst and step the transform through its bins
    assign transform_ready = burst_active && !transform_running && !half_full[transform_bin[0]];
    assign bin_done = row_write && row_final;
    assign transform_running_next = transform_ready || (transform_running && !bin_done);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_active <= 1'b0;
            burst_take <= 1'b0;
            copy_codes <= 4'd0;
            copy_antennas <= 3'd0;
            copy_shift <= 4'd0;
            transform_start <= 1'b0;
            transform_running <= 1'b0;
            transform_bin <= 5'd0;
            store_release <= 1'b0;
        end else begin
            burst_take <= 1'b0;
            transform_start <= transform_ready;
            transform_running <= transform_running_next;
            store_release <= 1'b0;
            if (!burst_active && burst_ready) begin
                burst_active <= 1'b1;
                burst_take <= 1'b1;
                copy_codes <= burst_codes_m1;
                copy_antennas <= burst_antennas_m1;
                copy_shift <= burst_shift;
            end
            if (bin_done) begin
                transform_bin <= transform_bin + 5'd1;
                if (transform_bin == 5'd31) begin
                    burst_active <= 1'b0;
                    store_release <= 1'b1;
                end
            end
        end
    end

    assign transform_codes_m1 = copy_codes;
    assign transform_antennas_m1 = copy_antennas;

    // Hand finished bins to the lanes
    // The configuration goes with the bin into its half, so a new burst
    // behind it cannot change it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_full <= 2'b00;
            half_codes[0] <= 4'd0;
            half_codes[1] <= 4'd0;
            half_antennas[0] <= 3'd0;
            half_antennas[1] <= 3'd0;
            half_shift[0] <= 4'd0;
            half_shift[1] <= 4'd0;
        end else begin
            if (bin_done) begin
                assert (!half_full[transform_bin[0]]);
                half_full[transform_bin[0]] <= 1'b1;
                half_codes[transform_bin[0]] <= copy_codes;
                half_antennas[transform_bin[0]] <= copy_antennas;
                half_shift[transform_bin[0]] <= copy_shift;
            end
            if (row_read && bin_end) begin
                half_full[lanes_half] <= 1'b0;
            end
        end
    end

    // Read passes for the lanes
    // The transform's row write wins the port, and the lanes' read waits.
    // The last read of a pass also waits until the hold registers of the
    // pass before have drained, which is the only stall inside a bin.
    assign credit = pass_toggle == drain_toggle;
    assign last_row = lanes_row == {lanes_antennas, 4'hf};
    assign pass_end = lanes_base + 8'(LANES);
    assign final_pass = pass_end >= lanes_entries;
    assign row_read = lanes_active && !row_write && (!last_row || credit);
    assign row_read_addr = {lanes_half, lanes_row};
    assign bin_end = last_row && final_pass;

    assign load_half = lanes_active ? !lanes_half : lanes_half;
    assign lanes_load = (!lanes_active || (row_read && bin_end)) && half_full[load_half];
    assign lanes_active_next = lanes_load || (lanes_active && !(row_read && bin_end));
    assign load_entries = entry_total(half_codes[load_half]);
    assign load_east = load_entries > 8'(WEST);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lanes_active <= 1'b0;
            lanes_half <= 1'b0;
            lanes_entries <= 8'd0;
            lanes_antennas <= 3'd0;
            lanes_shift <= 4'd0;
            lanes_east <= 1'b0;
            lanes_base <= 8'd0;
            lanes_row <= 7'd0;
            pass_toggle <= 1'b0;
            drain_base <= 8'd0;
            drain_count <= 4'd0;
            drain_final <= 1'b0;
            drain_shift <= 4'd0;
        end else begin
            lanes_active <= lanes_active_next;
            if (row_read) begin
                lanes_row <= lanes_row + 7'd1;
                if (last_row) begin
                    pass_toggle <= !pass_toggle;
                    drain_base <= lanes_base;
                    drain_count <= final_pass ? 4'(lanes_entries - lanes_base) : 4'(LANES);
                    drain_final <= final_pass;
                    drain_shift <= lanes_shift;
                    lanes_row <= 7'd0;
                    lanes_base <= pass_end;
                    if (final_pass) begin
                        lanes_half <= !lanes_half;
                    end
                end
            end
            if (lanes_load) begin
                lanes_half <= load_half;
                lanes_entries <= load_entries;
                lanes_antennas <= half_antennas[load_half];
                lanes_shift <= half_shift[load_half];
                lanes_east <= load_east;
                lanes_base <= 8'd0;
                lanes_row <= 7'd0;
            end
        end
    end

    // Tag each read for the lane pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 1'b0;
            tag_first <= 1'b0;
            tag_restart <= 1'b0;
            tag_last <= 1'b0;
            lane_valid <= 1'b0;
            lane_first <= 1'b0;
            lane_restart <= 1'b0;
            lane_last <= 1'b0;
        end else begin
            tag_valid <= row_read;
            tag_first <= row_read && lanes_row == 7'd0;
            tag_restart <= row_read && lanes_row == 7'd0 && lanes_base == 8'd0;
            tag_last <= row_read && last_row;
            lane_valid <= tag_valid;
            lane_first <= tag_first;
            lane_restart <= tag_restart;
            lane_last <= tag_last;
        end
    end

    // Open each clock gate a cycle ahead
    // An enable set at one edge opens the next, so each one is driven from
    // the next state of the work it covers. The tails keep a gate open until
    // the valid bits behind the last read have run out of its pipeline.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loader_enable <= 1'b0;
            transform_enable <= 1'b0;
            bin_enable <= 1'b0;
            west_enable <= 1'b0;
            east_enable <= 1'b0;
            output_enable <= 1'b0;
            lanes_active_delayed <= 1'b0;
            west_tail <= 3'd0;
            east_tail <= 3'd0;
        end else begin
            loader_enable <= loader_busy || transform_running;
            transform_enable <= transform_running_next || transform_running;
            lanes_active_delayed <= lanes_active;
            bin_enable <= transform_running || lanes_active_next || lanes_active || lanes_active_delayed;
            if (lanes_active) begin
                west_tail <= 3'd7;
            end else if (west_tail != 3'd0) begin
                west_tail <= west_tail - 3'd1;
            end
            if (lanes_active && lanes_east) begin
                east_tail <= 3'd7;
            end else if (east_tail != 3'd0) begin
                east_tail <= east_tail - 3'd1;
            end
            west_enable <= lanes_active_next || lanes_active || west_tail != 3'd0 || lanes_busy;
            east_enable <= (lanes_load && load_east) || (lanes_active && lanes_east) || east_tail != 3'd0;
            output_enable <= lanes_busy || output_busy;
        end
    end

endmodule
