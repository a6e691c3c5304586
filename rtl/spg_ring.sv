// Register ring segment and configuration crossing

module spg_ring (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       ring_clk,
    input  logic       ring_rst_n,
    input  logic       ring_in,
    input  logic       ring_shift,
    input  logic       ring_update,
    output logic       ring_out,
    input  logic       discard,
    output logic       cfg_valid,
    output logic [3:0] cfg_codes_m1,
    output logic [2:0] cfg_antennas_m1,
    output logic [3:0] cfg_shift
);

    localparam logic [15:0] SEGMENT_DEFAULT = {4'd0, 4'd10, 1'b0, 3'd7, 4'd15};
    localparam logic [10:0] CONFIG_DEFAULT = {4'd10, 3'd7, 4'd15};

    // ring_clk domain
    logic [15:0] segment;
    logic [10:0] latest;
    logic        pending;
    logic [10:0] shadow;
    logic        request;
    logic        acknowledge_sync;
    logic        valid_sync;
    logic [3:0]  discards_gray_sync;
    logic [3:0]  discards_binary;
    logic        take_update;
    logic        send;

    // clk domain
    logic        request_sync;
    logic [10:0] staging;
    logic [10:0] holding;
    logic        waiting;
    logic [1:0]  wait_count;
    logic        acknowledge;
    logic [3:0]  discards_gray;
    logic [3:0]  discards_count;
    logic [3:0]  discards_increment;
    logic [3:0]  discards_next;

    // Synchronize into ring_clk
    spg_sync u_sync_acknowledge (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    spg_sync u_sync_valid (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (cfg_valid),
        .q     (valid_sync)
    );

    // Synchronize the discard count
    spg_sync u_sync_discards0 (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (discards_gray[0]),
        .q     (discards_gray_sync[0])
    );

    spg_sync u_sync_discards1 (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (discards_gray[1]),
        .q     (discards_gray_sync[1])
    );

    spg_sync u_sync_discards2 (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (discards_gray[2]),
        .q     (discards_gray_sync[2])
    );

    spg_sync u_sync_discards3 (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (discards_gray[3]),
        .q     (discards_gray_sync[3])
    );

    // Convert the discard count
    assign discards_binary[3] = discards_gray_sync[3];
    assign discards_binary[2] = discards_binary[3] ^ discards_gray_sync[2];
    assign discards_binary[1] = discards_binary[2] ^ discards_gray_sync[1];
    assign discards_binary[0] = discards_binary[1] ^ discards_gray_sync[0];

    // Shift, or capture status on update
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            segment <= SEGMENT_DEFAULT;
        end else if (ring_shift) begin
            segment <= {ring_in, segment[15:1]};
        end else if (ring_update) begin
            segment[15:12] <= discards_binary;
        end
    end

    assign ring_out = segment[0];

    // Keep the latest update
    assign take_update = ring_update && !ring_shift;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            latest <= CONFIG_DEFAULT;
        end else if (take_update) begin
            latest <= {segment[11:8], segment[6:4], segment[3:0]};
        end
    end

    // Send when idle and something is owed
    // Treat a low cfg_valid as the resend request, which answers rst_n
    // without a request line of its own.
    assign send = !request && !acknowledge_sync && (pending || !valid_sync);

    // Run the ring side of the handshake
    // The pending flag resets high so that the defaults go out once.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            pending <= 1'b1;
            shadow <= CONFIG_DEFAULT;
            request <= 1'b0;
        end else begin
            pending <= take_update || (pending && !send);
            if (send) begin
                shadow <= latest;
                request <= 1'b1;
            end else if (request && acknowledge_sync) begin
                request <= 1'b0;
            end
        end
    end

    // Synchronize into clk
    spg_sync u_sync_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // Copy, wait four cycles, then commit
    // Commit only after four more cycles of request, because a ring reset can
    // tear the shadow during the copy. The same reset drops the request,
    // which arrives here within three cycles.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staging <= '0;
            holding <= '0;
            cfg_valid <= 1'b0;
            waiting <= 1'b0;
            wait_count <= 2'd0;
            acknowledge <= 1'b0;
        end else begin
            assert (!(waiting && acknowledge));
            if (acknowledge) begin
                acknowledge <= request_sync;
            end else if (!waiting) begin
                if (request_sync) begin
                    staging <= shadow;
                    waiting <= 1'b1;
                    wait_count <= 2'd0;
                end
            end else if (!request_sync) begin
                waiting <= 1'b0;
            end else if (wait_count == 2'd3) begin
                holding <= staging;
                cfg_valid <= 1'b1;
                waiting <= 1'b0;
                acknowledge <= 1'b1;
            end else begin
                wait_count <= wait_count + 2'd1;
            end
        end
    end

    assign cfg_codes_m1 = holding[3:0];
    assign cfg_antennas_m1 = holding[6:4];
    assign cfg_shift = holding[10:7];

    // Count discards in Gray code
    assign discards_count[3] = discards_gray[3];
    assign discards_count[2] = discards_count[3] ^ discards_gray[2];
    assign discards_count[1] = discards_count[2] ^ discards_gray[1];
    assign discards_count[0] = discards_count[1] ^ discards_gray[0];
    assign discards_increment = discards_count + 4'd1;
    assign discards_next = discards_increment ^ (discards_increment >> 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discards_gray <= 4'd0;
        end else if (discard) begin
            discards_gray <= discards_next;
        end
    end

endmodule
