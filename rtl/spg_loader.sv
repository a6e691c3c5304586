// Response loader

module spg_loader (
    input  logic        clk,
    input  logic        gclk,
    input  logic        rst_n,
    input  logic        resp_valid,
    input  logic [39:0] resp_data,
    input  logic        resp_last,
    output logic        resp_ready,
    input  logic        cfg_valid,
    input  logic [3:0]  cfg_codes_m1,
    input  logic [2:0]  cfg_antennas_m1,
    input  logic [3:0]  cfg_shift,
    output logic        wr_en,
    output logic [10:0] wr_addr,
    output logic [39:0] wr_data,
    output logic        burst_ready,
    output logic [3:0]  burst_codes_m1,
    output logic [2:0]  burst_antennas_m1,
    output logic [3:0]  burst_shift,
    input  logic        burst_take,
    input  logic        store_release,
    output logic        discard,
    output logic        loader_busy
);

    // Framing, on clk
    logic        take;
    logic        framed;
    logic        at_last;
    logic        keep;
    logic        good_end;
    logic        bad_end;
    logic        dropping;
    logic        dropping_next;
    logic        loading;
    logic        loading_next;
    logic        store_busy;
    logic        store_busy_next;
    logic        ready_next;
    logic [3:0]  beat;
    logic [3:0]  code;
    logic [2:0]  antenna;

    // Link register, on clk
    logic        in_valid;
    logic        in_end;
    logic [39:0] in_data;
    logic [3:0]  in_beat;
    logic [3:0]  in_code;
    logic [2:0]  in_antenna;

    // Pairing, on gclk
    logic [39:0] first_half [8];
    logic [39:0] second_half [4];
    logic        writing;
    logic [3:0]  pair;
    logic [3:0]  received;
    logic [2:0]  pair_antenna;
    logic [3:0]  pair_code;
    logic        end_seen;
    logic        wr_final;
    logic        start;
    logic        arrived;
    logic        write;
    logic        final_pair;
    logic [3:0]  phase;
    logic [39:0] first_word;
    logic [39:0] second_word;
    logic [19:0] first_chip;
    logic [19:0] second_chip;
    logic [6:0]  response;

    // Classify the beat
    assign take = resp_valid && resp_ready;
    assign framed = take && !dropping;
    assign at_last = beat == 4'd15 && code == burst_codes_m1 && antenna == burst_antennas_m1;
    assign keep = framed && resp_last == at_last;
    assign good_end = framed && resp_last && at_last;
    assign bad_end = framed && resp_last != at_last;

    // Decide the next state
    assign dropping_next = dropping ? !(take && resp_last) : framed && at_last && !resp_last;
    assign loading_next = loading ? !(framed && (resp_last || at_last)) : framed && !resp_last;
    assign store_busy_next = good_end || (store_busy && !store_release);

    // Wake the link only when a beat is offered
    // Raise resp_ready in idle only after resp_valid, so that the gated clock
    // stays off between bursts. This costs one cycle at the start of a burst.
    always_comb begin
        if (dropping_next) begin
            ready_next = cfg_valid;
        end else if (loading_next) begin
            ready_next = 1'b1;
        end else begin
            ready_next = cfg_valid && !store_busy_next && resp_valid;
        end
    end

    // Track state and position
    // dropping resets high so that beats up to the next resp_last go.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resp_ready <= 1'b0;
            dropping <= 1'b1;
            loading <= 1'b0;
            store_busy <= 1'b0;
            beat <= 4'd0;
            code <= 4'd0;
            antenna <= 3'd0;
        end else begin
            resp_ready <= ready_next;
            dropping <= dropping_next;
            loading <= loading_next;
            store_busy <= store_busy_next;
            if (framed) begin
                if (resp_last || at_last) begin
                    beat <= 4'd0;
                    code <= 4'd0;
                    antenna <= 3'd0;
                end else begin
                    beat <= beat + 4'd1;
                    if (beat == 4'd15) begin
                        if (code == burst_codes_m1) begin
                            code <= 4'd0;
                            antenna <= antenna + 3'd1;
                        end else begin
                            code <= code + 4'd1;
                        end
                    end
                end
            end
        end
    end

    // Copy the configuration at the first beat
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_codes_m1 <= 4'd0;
            burst_antennas_m1 <= 3'd0;
            burst_shift <= 4'd0;
        end else if (framed && !loading) begin
            burst_codes_m1 <= cfg_codes_m1;
            burst_antennas_m1 <= cfg_antennas_m1;
            burst_shift <= cfg_shift;
        end
    end

    // Register the beat
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_end <= 1'b0;
            in_data <= '0;
            in_beat <= 4'd0;
            in_code <= 4'd0;
            in_antenna <= 3'd0;
            discard <= 1'b0;
        end else begin
            in_valid <= keep;
            in_end <= good_end;
            in_data <= resp_data;
            in_beat <= beat;
            in_code <= code;
            in_antenna <= antenna;
            discard <= bad_end;
        end
    end

    // Request the gated clock
    // The request rises with resp_ready and falls with the last pair, a cycle
    // ahead of the edges that store the beat and write the pair, so the
    // gated clock covers them even when the gate enable is registered once
    // more. Dropped beats need no clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loader_busy <= 1'b0;
        end else begin
            loader_busy <= (ready_next && !dropping_next) || writing;
        end
    end

    // Hand over the burst after its last write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_ready <= 1'b0;
        end else if (wr_final) begin
            burst_ready <= 1'b1;
        end else if (burst_take) begin
            burst_ready <= 1'b0;
        end
    end

    // Store both halves of a response
    // Keep beats 8 to 15 in four slots. A slot is reused four beats later,
    // after both of its pairs have been written.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 8; s++) begin
                first_half[s] <= '0;
            end
            for (int s = 0; s < 4; s++) begin
                second_half[s] <= '0;
            end
        end else if (in_valid) begin
            if (in_beat[3]) begin
                second_half[in_beat[1:0]] <= in_data;
            end else begin
                first_half[in_beat[2:0]] <= in_data;
            end
        end
    end

    // Pick the next pair
    // Take pair 0 straight from the link register, as the previous response
    // has just finished. A later pair reads it there only when the writer has
    // caught up with the beats.
    assign start = in_valid && in_beat == 4'd8;
    assign arrived = in_valid && in_beat[3] && in_beat[2:0] == pair[3:1];
    assign write = !discard && (start || (writing && ({1'b0, pair[3:1]} < received || arrived)));
    assign phase = start ? 4'd0 : pair;
    assign final_pair = phase == 4'd15 && (end_seen || (in_valid && in_end));
    assign response = start ? {in_antenna, in_code} : {pair_antenna, pair_code};

    // Select chip n and chip n+16
    assign first_word = first_half[phase[3:1]];
    assign second_word = (start || arrived) ? in_data : second_half[phase[2:1]];
    assign first_chip = phase[0] ? first_word[39:20] : first_word[19:0];
    assign second_chip = phase[0] ? second_word[39:20] : second_word[19:0];

    // Write one pair a cycle
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            writing <= 1'b0;
            pair <= 4'd0;
            received <= 4'd0;
            pair_antenna <= 3'd0;
            pair_code <= 4'd0;
            end_seen <= 1'b0;
            wr_en <= 1'b0;
            wr_final <= 1'b0;
            wr_addr <= '0;
            wr_data <= '0;
        end else begin
            assert (!(start && writing));
            if (discard) begin
                writing <= 1'b0;
            end else if (start) begin
                writing <= 1'b1;
                pair <= 4'd1;
            end else if (write) begin
                writing <= pair != 4'd15;
                pair <= pair + 4'd1;
            end
            if (start) begin
                received <= 4'd1;
                pair_antenna <= in_antenna;
                pair_code <= in_code;
            end else if (in_valid && in_beat[3]) begin
                received <= received + 4'd1;
            end
            if (discard || (write && final_pair)) begin
                end_seen <= 1'b0;
            end else if (in_valid && in_end) begin
                end_seen <= 1'b1;
            end
            wr_en <= write;
            wr_final <= write && final_pair;
            wr_addr <= {response, phase};
            wr_data <= {second_chip, first_chip};
        end
    end

endmodule
