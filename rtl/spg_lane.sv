// Correlation lane

module spg_lane #(
    parameter int INDEX = 0
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic [319:0]        row,
    input  logic                walk_load,
    input  logic                walk_restart,
    input  logic                walk_step,
    input  logic                product_valid,
    input  logic                term_first,
    input  logic                hold_load,
    output logic signed [27:0]  hold_real,
    output logic signed [27:0]  hold_imag
);

    // Find the entry's code pair
    function automatic int start_code(int entry);
        int code;
        code = 0;
        for (int i = 1; i < 16; i++) begin
            if (i * (i + 1) / 2 <= entry) begin
                code = i;
            end
        end
        return code;
    endfunction

    localparam int START_I = start_code(INDEX);
    localparam int START_J = INDEX - START_I * (START_I + 1) / 2;

    logic [3:0]         code_i;
    logic [3:0]         code_j;
    logic [3:0]         walk_i;
    logic [3:0]         walk_j;
    logic [3:0]         source_i;
    logic [3:0]         source_j;
    logic [19:0]        operand_i;
    logic [19:0]        operand_j;
    logic signed [9:0]  i_real;
    logic signed [9:0]  i_imag;
    logic signed [9:0]  j_real;
    logic signed [9:0]  j_imag;
    logic signed [19:0] product_rr;
    logic signed [19:0] product_qq;
    logic signed [19:0] product_rq;
    logic signed [19:0] product_qr;
    logic signed [20:0] term_real;
    logic signed [20:0] term_imag;
    logic signed [27:0] acc_real;
    logic signed [27:0] acc_imag;

    // Walk the lower triangle
    // The walker takes LANES single steps during a pass, so it holds the
    // next pass's pair when that pass's first row arrives. A bin's first row
    // restarts it at the lane's own entry, so the reset value never counts.
    assign source_i = walk_restart ? 4'(START_I) : walk_i;
    assign source_j = walk_restart ? 4'(START_J) : walk_j;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_i <= 4'd0;
            code_j <= 4'd0;
            walk_i <= 4'd0;
            walk_j <= 4'd0;
        end else if (walk_load) begin
            code_i <= source_i;
            code_j <= source_j;
            walk_i <= source_i;
            walk_j <= source_j;
        end else if (walk_step) begin
            if (walk_j == walk_i) begin
                walk_i <= walk_i + 4'd1;
                walk_j <= 4'd0;
            end else begin
                walk_j <= walk_j + 4'd1;
            end
        end
    end

    // Select both operands
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_i <= '0;
            operand_j <= '0;
        end else begin
            operand_i <= row[20 * code_i +: 20];
            operand_j <= row[20 * code_j +: 20];
        end
    end

    assign i_real = operand_i[9:0];
    assign i_imag = operand_i[19:10];
    assign j_real = operand_j[9:0];
    assign j_imag = operand_j[19:10];

    // Multiply the parts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_rr <= '0;
            product_qq <= '0;
            product_rq <= '0;
            product_qr <= '0;
        end else begin
            product_rr <= i_real * j_real;
            product_qq <= i_imag * j_imag;
            product_rq <= i_real * j_imag;
            product_qr <= i_imag * j_real;
        end
    end

    // Form the conjugate product
    // A bubble enters as zero, which lets the loop below add without a
    // valid check.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_real <= '0;
            term_imag <= '0;
        end else if (product_valid) begin
            term_real <= product_rr + product_qq;
            term_imag <= product_rq - product_qr;
        end else begin
            term_real <= '0;
            term_imag <= '0;
        end
    end

    // Accumulate over the pass
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_real <= '0;
            acc_imag <= '0;
        end else if (term_first) begin
            acc_real <= 28'(term_real);
            acc_imag <= 28'(term_imag);
        end else begin
            acc_real <= acc_real + 28'(term_real);
            acc_imag <= acc_imag + 28'(term_imag);
        end
    end

    // Hold the sums for the drain
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_real <= '0;
            hold_imag <= '0;
        end else if (hold_load) begin
            hold_real <= acc_real;
            hold_imag <= acc_imag;
        end
    end

endmodule
