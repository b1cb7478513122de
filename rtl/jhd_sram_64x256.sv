// =============================================================================
// jhd_sram_64x256.sv    Wrapper of the 64x256 SRAM macro
// =============================================================================

module jhd_sram_64x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // The macro takes clock power on every edge whatever its enable, so its
  // clock runs only in cycles with an access.
  logic gated_clk;

  jhd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram7_64x256 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (gated_clk),
    .ce_in   (ce)
  );

endmodule
