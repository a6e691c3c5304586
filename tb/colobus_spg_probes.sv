// colobus_spg testbench probes

// SRAM macro enables
module colobus_spg_macro_probe #(
  parameter string KIND = "macro"
) (
  input logic clk,
  input logic enable
);

  int number = -1;

  initial number = colobus_spg_tb.add_macro(KIND, $sformatf("%m"));

  always @(posedge clk)
    if (number >= 0) colobus_spg_tb.macro_edge(number, enable);

endmodule

// Root-level clock gate enables, sampled on the free clock
module colobus_spg_gate_probe (
  input logic clk,
  input logic enable
);

  int number = -1;

  initial number = colobus_spg_tb.add_gate($sformatf("%m"));

  always @(posedge clk)
    if (number >= 0) colobus_spg_tb.gate_edge(number, enable);

endmodule

// Rows accumulated by one lane in each pass
module colobus_spg_lane_probe (
  input logic clk,
  input logic rst_n,
  input logic product_valid,
  input logic term_first,
  input logic hold_load
);

  int number = -1;
  bit term_valid = 1'b0;
  bit started = 1'b0;
  int rows = 0;

  initial number = colobus_spg_tb.add_lane($sformatf("%m"));

  // Follow the term registers, which load a product only when it is valid
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      term_valid <= 1'b0;
      started <= 1'b0;
      rows <= 0;
    end else begin
      if (hold_load && number >= 0) colobus_spg_tb.lane_pass(number, started, rows);
      if (term_first && !term_valid && number >= 0) colobus_spg_tb.lane_bubble(number);
      if (term_first) begin
        started <= 1'b1;
        rows <= int'(term_valid);
      end else begin
        rows <= rows + int'(term_valid);
      end
      term_valid <= product_valid;
    end

endmodule

// Every macro, clock-gate cell and lane
bind RM_IHPSG13_1P_512x64_c2_bm_bist colobus_spg_macro_probe #(.KIND("raw store")) u_probe (.clk(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist colobus_spg_macro_probe #(.KIND("bin buffer")) u_probe (.clk(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_1P_512x32_c2_bm_bist colobus_spg_macro_probe #(.KIND("reorder")) u_probe (.clk(A_CLK), .enable(A_MEN));
bind sg13g2_slgcp_1 colobus_spg_gate_probe u_probe (.clk(CLK), .enable(GATE));
bind spg_lane colobus_spg_lane_probe u_probe (.clk(clk), .rst_n(rst_n), .product_valid(product_valid),
                                              .term_first(term_first), .hold_load(hold_load));
