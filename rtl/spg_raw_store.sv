// Raw response store

module spg_raw_store (
    input  logic        gclk,
    input  logic        rst_n,
    input  logic        wr_en,
    input  logic [10:0] wr_addr,
    input  logic [39:0] wr_data,
    input  logic        rd_en,
    input  logic [10:0] rd_addr,
    output logic [39:0] rd_data
);

    logic [3:0]  bank_enable;
    logic [8:0]  word_addr;
    logic [63:0] bank_wdata;
    logic [39:0] bank_rdata [4];
    logic [23:0] unused_rdata [4];
    logic [39:0] capture [4];
    logic [1:0]  read_bank;
    logic [1:0]  select_bank;

    // Steer the port, write first
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            if (wr_en) begin
                bank_enable[b] = wr_addr[10:9] == b[1:0];
            end else begin
                bank_enable[b] = rd_en && rd_addr[10:9] == b[1:0];
            end
        end
    end

    assign word_addr = wr_en ? wr_addr[8:0] : rd_addr[8:0];
    assign bank_wdata = {24'd0, wr_data};

    // Keep one bank per antenna pair
    spg_sram_512x64 u_bank0 (
        .clk    (gclk),
        .enable (bank_enable[0]),
        .write  (wr_en),
        .read   (rd_en),
        .addr   (word_addr),
        .wdata  (bank_wdata),
        .rdata  ({unused_rdata[0], bank_rdata[0]})
    );

    spg_sram_512x64 u_bank1 (
        .clk    (gclk),
        .enable (bank_enable[1]),
        .write  (wr_en),
        .read   (rd_en),
        .addr   (word_addr),
        .wdata  (bank_wdata),
        .rdata  ({unused_rdata[1], bank_rdata[1]})
    );

    spg_sram_512x64 u_bank2 (
        .clk    (gclk),
        .enable (bank_enable[2]),
        .write  (wr_en),
        .read   (rd_en),
        .addr   (word_addr),
        .wdata  (bank_wdata),
        .rdata  ({unused_rdata[2], bank_rdata[2]})
    );

    spg_sram_512x64 u_bank3 (
        .clk    (gclk),
        .enable (bank_enable[3]),
        .write  (wr_en),
        .read   (rd_en),
        .addr   (word_addr),
        .wdata  (bank_wdata),
        .rdata  ({unused_rdata[3], bank_rdata[3]})
    );

    // Capture every bank at its pins
    // Capture with no load enable or other logic in front, because the read
    // takes most of the period. The macro holds its output between reads, so
    // a free-running capture is safe.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < 4; b++) begin
                capture[b] <= '0;
            end
        end else begin
            for (int b = 0; b < 4; b++) begin
                capture[b] <= bank_rdata[b];
            end
        end
    end

    // Delay the bank select to the capture
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank <= 2'd0;
            select_bank <= 2'd0;
        end else begin
            assert (!(wr_en && rd_en));
            read_bank <= rd_addr[10:9];
            select_bank <= read_bank;
        end
    end

    assign rd_data = capture[select_bank];

endmodule
