// Bin buffer

module spg_bin_buffer (
    input  logic         gclk,
    input  logic         rst_n,
    input  logic         write,
    input  logic [7:0]   write_addr,
    input  logic [319:0] write_row,
    input  logic         read,
    input  logic [7:0]   read_addr,
    output logic [319:0] row
);

    logic         port_enable;
    logic         port_write;
    logic         port_read;
    logic [7:0]   port_addr;
    logic [319:0] slice_rdata;

    // Register the port
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            port_enable <= 1'b0;
            port_write <= 1'b0;
            port_read <= 1'b0;
            port_addr <= 8'd0;
        end else begin
            assert (!(write && read));
            port_enable <= write || read;
            port_write <= write;
            port_read <= read;
            port_addr <= write ? write_addr : read_addr;
        end
    end

    // Slice the row across five macros
    spg_sram_256x64 u_slice0 (
        .clk    (gclk),
        .enable (port_enable),
        .write  (port_write),
        .read   (port_read),
        .addr   (port_addr),
        .wdata  (write_row[63:0]),
        .rdata  (slice_rdata[63:0])
    );

    spg_sram_256x64 u_slice1 (
        .clk    (gclk),
        .enable (port_enable),
        .write  (port_write),
        .read   (port_read),
        .addr   (port_addr),
        .wdata  (write_row[127:64]),
        .rdata  (slice_rdata[127:64])
    );

    spg_sram_256x64 u_slice2 (
        .clk    (gclk),
        .enable (port_enable),
        .write  (port_write),
        .read   (port_read),
        .addr   (port_addr),
        .wdata  (write_row[191:128]),
        .rdata  (slice_rdata[191:128])
    );

    spg_sram_256x64 u_slice3 (
        .clk    (gclk),
        .enable (port_enable),
        .write  (port_write),
        .read   (port_read),
        .addr   (port_addr),
        .wdata  (write_row[255:192]),
        .rdata  (slice_rdata[255:192])
    );

    spg_sram_256x64 u_slice4 (
        .clk    (gclk),
        .enable (port_enable),
        .write  (port_write),
        .read   (port_read),
        .addr   (port_addr),
        .wdata  (write_row[319:256]),
        .rdata  (slice_rdata[319:256])
    );

    // Capture the row at the pins
    // Nothing may sit between a macro output and this register. The macros
    // hold their outputs between reads, so it loads on every edge.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            row <= '0;
        end else begin
            row <= slice_rdata;
        end
    end

endmodule
