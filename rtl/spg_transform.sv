// Bin transform

module spg_transform (
    input  logic         gclk,
    input  logic         rst_n,
    input  logic         start,
    input  logic [4:0]   bin,
    input  logic [3:0]   codes_m1,
    input  logic [2:0]   antennas_m1,
    output logic         rd_en,
    output logic [10:0]  rd_addr,
    input  logic [39:0]  rd_data,
    output logic [319:0] row,
    output logic         row_write,
    output logic         row_final,
    output logic [7:0]   row_addr
);

    logic signed [11:0] twiddle_real;
    logic signed [11:0] twiddle_imag;
    logic [3:0]         codes;
    logic [2:0]         antennas;
    logic               half;

    logic               reading;
    logic [2:0]         read_antenna;
    logic [3:0]         read_phase;
    logic [3:0]         read_code;

    logic [2:0]         issue_zero;
    logic [2:0]         issue_last;

    logic               pair_zero;
    logic               pair_last;
    logic [39:0]        pair;
    logic signed [9:0]  near_real;
    logic signed [9:0]  near_imag;
    logic signed [9:0]  far_real;
    logic signed [9:0]  far_imag;

    logic               product_zero;
    logic               product_last;
    logic signed [21:0] product_a;
    logic signed [21:0] product_b;
    logic signed [21:0] product_c;
    logic signed [21:0] product_d;
    logic signed [9:0]  product_near_real;
    logic signed [9:0]  product_near_imag;

    logic               rotated_zero;
    logic               rotated_last;
    logic signed [21:0] rotated_real;
    logic signed [21:0] rotated_imag;
    logic signed [9:0]  rotated_near_real;
    logic signed [9:0]  rotated_near_imag;

    logic signed [22:0] sum_real;
    logic signed [22:0] sum_imag;
    logic signed [11:0] half_real;
    logic signed [11:0] half_imag;
    logic [9:0]         folded_real;
    logic [9:0]         folded_imag;

    logic [6:0]         row_count;

    // Look up w(k) in 12 bits
    function automatic logic [23:0] twiddle(logic [4:0] k);
        logic [11:0] cosine;
        logic [11:0] sine;

        // Take the first quadrant
        case (k[2:0])
            3'd0: {cosine, sine} = {12'd1024, 12'd0};
            3'd1: {cosine, sine} = {12'd1004, 12'd200};
            3'd2: {cosine, sine} = {12'd946, 12'd392};
            3'd3: {cosine, sine} = {12'd851, 12'd569};
            3'd4: {cosine, sine} = {12'd724, 12'd724};
            3'd5: {cosine, sine} = {12'd569, 12'd851};
            3'd6: {cosine, sine} = {12'd392, 12'd946};
            default: {cosine, sine} = {12'd200, 12'd1004};
        endcase

        // Rotate by quarter turns, with WI the negated sine
        case (k[4:3])
            2'd0: return {cosine, -sine};
            2'd1: return {-sine, -cosine};
            2'd2: return {-cosine, sine};
            default: return {sine, cosine};
        endcase
    endfunction

    // Take a bin
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            twiddle_real <= '0;
            twiddle_imag <= '0;
            codes <= 4'd0;
            antennas <= 3'd0;
            half <= 1'b0;
        end else if (start) begin
            {twiddle_real, twiddle_imag} <= twiddle(bin);
            codes <= codes_m1;
            antennas <= antennas_m1;
            half <= bin[0];
        end
    end

    // Read across codes, then phases, then antennas
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_antenna <= 3'd0;
            read_phase <= 4'd0;
            read_code <= 4'd0;
        end else if (start) begin
            assert (!reading);
            reading <= 1'b1;
            read_antenna <= 3'd0;
            read_phase <= 4'd0;
            read_code <= 4'd0;
        end else if (reading) begin
            read_code <= read_code + 4'd1;
            if (read_code == 4'd15) begin
                read_phase <= read_phase + 4'd1;
                if (read_phase == 4'd15) begin
                    read_antenna <= read_antenna + 3'd1;
                    if (read_antenna == antennas) begin
                        reading <= 1'b0;
                    end
                end
            end
        end
    end

    // Issue the raw read
    // Codes at or above K read nothing and fold to zero further down.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en <= 1'b0;
            rd_addr <= 11'd0;
            issue_zero <= 3'd0;
            issue_last <= 3'd0;
        end else begin
            rd_en <= reading && read_code <= codes;
            rd_addr <= {read_antenna, read_code, read_phase};
            issue_zero <= {issue_zero[1:0], read_code > codes};
            issue_last <= {issue_last[1:0], reading && read_code == 4'd15};
        end
    end

    // Register the pair
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            pair_zero <= 1'b0;
            pair_last <= 1'b0;
            pair <= 40'd0;
        end else begin
            pair_zero <= issue_zero[2];
            pair_last <= issue_last[2];
            pair <= rd_data;
        end
    end

    assign near_real = pair[9:0];
    assign near_imag = pair[19:10];
    assign far_real = pair[29:20];
    assign far_imag = pair[39:30];

    // Multiply the far chip by w(k)
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            product_zero <= 1'b0;
            product_last <= 1'b0;
            product_a <= '0;
            product_b <= '0;
            product_c <= '0;
            product_d <= '0;
            product_near_real <= '0;
            product_near_imag <= '0;
        end else begin
            product_zero <= pair_zero;
            product_last <= pair_last;
            product_a <= twiddle_real * far_real;
            product_b <= twiddle_imag * far_imag;
            product_c <= twiddle_real * far_imag;
            product_d <= twiddle_imag * far_real;
            product_near_real <= near_real;
            product_near_imag <= near_imag;
        end
    end

    // Combine the products
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_zero <= 1'b0;
            rotated_last <= 1'b0;
            rotated_real <= '0;
            rotated_imag <= '0;
            rotated_near_real <= '0;
            rotated_near_imag <= '0;
        end else begin
            rotated_zero <= product_zero;
            rotated_last <= product_last;
            rotated_real <= product_a - product_b;
            rotated_imag <= product_c + product_d;
            rotated_near_real <= product_near_real;
            rotated_near_imag <= product_near_imag;
        end
    end

    // Add the near chip, halve and round
    assign sum_real = (23'(rotated_near_real) <<< 10) + 23'(rotated_real) + 23'sd1024;
    assign sum_imag = (23'(rotated_near_imag) <<< 10) + 23'(rotated_imag) + 23'sd1024;
    assign half_real = 12'(sum_real >>> 11);
    assign half_imag = 12'(sum_imag >>> 11);

    // Saturate to 10 bits
    always_comb begin
        if (rotated_zero) begin
            folded_real = 10'd0;
        end else if (half_real > 12'sd511) begin
            folded_real = 10'h1ff;
        end else if (half_real < -12'sd512) begin
            folded_real = 10'h200;
        end else begin
            folded_real = half_real[9:0];
        end
    end

    always_comb begin
        if (rotated_zero) begin
            folded_imag = 10'd0;
        end else if (half_imag > 12'sd511) begin
            folded_imag = 10'h1ff;
        end else if (half_imag < -12'sd512) begin
            folded_imag = 10'h200;
        end else begin
            folded_imag = half_imag[9:0];
        end
    end

    // Shift the code into the row
    // The row shifts on every edge, with no load enable. Reads run without
    // a gap through a bin, so code 0 sits in bits [19:0] when code 15 enters,
    // and whatever came before has been pushed out.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            row <= '0;
        end else begin
            row <= {folded_imag, folded_real, row[319:20]};
        end
    end

    // Write each row as it completes
    // The row takes the bin buffer port in the cycle after the edge that
    // completes it, while the next row's first code shifts in behind.
    assign row_write = rotated_last;
    assign row_final = row_count == {antennas, 4'hf};
    assign row_addr = {half, row_count};

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            row_count <= 7'd0;
        end else if (start) begin
            row_count <= 7'd0;
        end else if (row_write) begin
            row_count <= row_count + 7'd1;
        end
    end

endmodule
