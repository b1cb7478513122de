// =============================================================================
// jhd_code_registers.sv    Limits and offsets of the eight tables
// =============================================================================

module jhd_code_registers (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          tbl_code_valid,
  input  logic [2:0]    tbl_code_sel,
  input  logic [263:0]  tbl_code,
  output logic [2111:0] tables
);

  for (genvar t = 0; t < 8; t++) begin : g_table
    logic         gated_clk;
    logic [263:0] code;

    jhd_clock_gate u_gate (
      .clk         (clk),
      .enable      (tbl_code_valid && tbl_code_sel == 3'(t)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      code <= tbl_code;
    end

    assign tables[264*t +: 264] = code;
  end

endmodule
