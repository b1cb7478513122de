// =============================================================================
// jhd_reset_sync.sv    Two-stage synchronizer of the reset pin
// =============================================================================

module jhd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_sync
);

  logic [1:0] stage;

  // Both edges of rst_n are taken synchronously, so the clock must run in reset
  always_ff @(posedge clk) begin
    stage <= {stage[0], ~rst_n};
  end

  assign reset_sync = stage[1];

endmodule
