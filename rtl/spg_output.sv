// Output stage

module spg_output (
    input  logic        gclk,
    input  logic        rst_n,
    input  logic        entry_valid,
    output logic        entry_ready,
    input  logic [31:0] entry_data,
    input  logic [7:0]  entry_index,
    input  logic        entry_last,
    output logic        sol_valid,
    output logic [31:0] sol_data,
    output logic [4:0]  sol_bin,
    output logic [7:0]  sol_index,
    input  logic        sol_ready,
    output logic        busy
);

    logic [1:0]  half_full;
    logic [7:0]  half_last [2];
    logic        write_half;
    logic        read_half;
    logic [7:0]  read_index;
    logic        read_end;
    logic        write_take;
    logic        read_take;
    logic [2:0]  outstanding;

    logic        port_enable;
    logic        port_write;
    logic        port_read;
    logic        port_last;
    logic [8:0]  port_addr;
    logic [31:0] port_data;
    logic [31:0] reorder_rdata;

    logic        landed;
    logic        landed_last;
    logic [31:0] capture;
    logic        capture_valid;
    logic        capture_last;
    logic        capture_moved;

    logic [31:0] queue_data [3];
    logic [2:0]  queue_last;
    logic [1:0]  queue_count;
    logic        queue_pop;
    logic        queue_push;
    logic [1:0]  queue_slot;

    logic        sol_free;
    logic        sol_load;
    logic [31:0] head_data;
    logic        head_last;
    logic        sol_started;
    logic        sol_last;

    // Write first, read the other half
    // Up to four reads may be on their way to sol_data, one for each place
    // that can hold an entry while the solver stalls (capture and queue).
    assign entry_ready = !half_full[write_half];
    assign write_take = entry_valid && entry_ready;
    assign read_take = !write_take && half_full[read_half] && outstanding != 3'd4;
    assign read_end = read_index == half_last[read_half];

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            half_full <= 2'b00;
            half_last[0] <= 8'd0;
            half_last[1] <= 8'd0;
            write_half <= 1'b0;
            read_half <= 1'b0;
            read_index <= 8'd0;
        end else begin
            if (write_take && entry_last) begin
                half_full[write_half] <= 1'b1;
                half_last[write_half] <= entry_index;
                write_half <= !write_half;
            end
            if (read_take) begin
                if (read_end) begin
                    half_full[read_half] <= 1'b0;
                    read_half <= !read_half;
                    read_index <= 8'd0;
                end else begin
                    read_index <= read_index + 8'd1;
                end
            end
        end
    end

    // Register the reorder port
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            port_enable <= 1'b0;
            port_write <= 1'b0;
            port_read <= 1'b0;
            port_last <= 1'b0;
            port_addr <= 9'd0;
            port_data <= 32'd0;
        end else begin
            port_enable <= write_take || read_take;
            port_write <= write_take;
            port_read <= read_take;
            port_last <= read_end;
            port_addr <= write_take ? {write_half, entry_index} : {read_half, read_index};
            port_data <= entry_data;
        end
    end

    spg_sram_512x32 u_reorder (
        .clk    (gclk),
        .enable (port_enable),
        .write  (port_write),
        .read   (port_read),
        .addr   (port_addr),
        .wdata  (port_data),
        .rdata  (reorder_rdata)
    );

    // Capture the read at the pins
    // The capture loads on every edge and the macro holds its output, so an
    // entry that cannot move on stays put until the next read lands.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            landed <= 1'b0;
            landed_last <= 1'b0;
            capture <= 32'd0;
            capture_valid <= 1'b0;
            capture_last <= 1'b0;
        end else begin
            assert (!(landed && capture_valid && !capture_moved));
            landed <= port_read;
            landed_last <= port_last;
            capture <= reorder_rdata;
            capture_valid <= landed || (capture_valid && !capture_moved);
            if (landed) begin
                capture_last <= landed_last;
            end
        end
    end

    // Queue behind the solver
    assign sol_free = !sol_valid || sol_ready;
    assign sol_load = sol_free && (queue_count != 2'd0 || capture_valid);
    assign queue_pop = sol_load && queue_count != 2'd0;
    assign queue_push = capture_valid && !(sol_load && !queue_pop) && (queue_count != 2'd3 || queue_pop);
    assign capture_moved = queue_push || (sol_load && !queue_pop);
    assign queue_slot = queue_count - {1'b0, queue_pop};
    assign head_data = queue_pop ? queue_data[0] : capture;
    assign head_last = queue_pop ? queue_last[0] : capture_last;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            queue_data[0] <= 32'd0;
            queue_data[1] <= 32'd0;
            queue_data[2] <= 32'd0;
            queue_last <= 3'd0;
            queue_count <= 2'd0;
        end else begin
            if (queue_pop) begin
                queue_data[0] <= queue_data[1];
                queue_data[1] <= queue_data[2];
                queue_last <= {1'b0, queue_last[2:1]};
            end
            if (queue_push) begin
                queue_data[queue_slot] <= capture;
                queue_last[queue_slot] <= capture_last;
            end
            queue_count <= queue_slot + {1'b0, queue_push};
        end
    end

    // Count reads not yet in sol_data
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 3'd0;
        end else begin
            outstanding <= outstanding + {2'd0, read_take} - {2'd0, sol_load};
        end
    end

    // Offer entries to the solver
    // The bin and index step on from the entry before, except for the first
    // entry after reset, which keeps their reset values of bin 0, index 0.
    // Every reset value here is zero, so the numbering also holds where the
    // gated clock never ran during reset.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            sol_valid <= 1'b0;
            sol_data <= 32'd0;
            sol_bin <= 5'd0;
            sol_index <= 8'd0;
            sol_started <= 1'b0;
            sol_last <= 1'b0;
        end else if (sol_load) begin
            sol_valid <= 1'b1;
            sol_data <= head_data;
            sol_started <= 1'b1;
            sol_last <= head_last;
            if (sol_started && sol_last) begin
                sol_bin <= sol_bin + 5'd1;
                sol_index <= 8'd0;
            end else if (sol_started) begin
                sol_index <= sol_index + 8'd1;
            end
        end else if (sol_ready) begin
            sol_valid <= 1'b0;
        end
    end

    assign busy = port_enable || landed || capture_valid || queue_count != 2'd0 || sol_valid || half_full != 2'b00;

endmodule
