// =============================================================================
// jhd_coefficient_step.sv    Run and size decode of one symbol
// =============================================================================

module jhd_coefficient_step (
  input  logic [7:0] symbol,
  input  logic       dc,
  input  logic [5:0] position,
  output logic [3:0] size,
  output logic       block_end,
  output logic [5:0] next_position,
  output logic [5:0] coefficient,
  output logic       write,
  output logic       error
);

  logic [3:0] run;
  logic [6:0] target;
  logic [6:0] skip;

  assign run    = symbol[7:4];
  assign size   = symbol[3:0];
  assign target = {1'b0, position} + {3'd0, run};
  assign skip   = {1'b0, position} + 7'd16;

  always_comb begin
    block_end     = 1'b0;
    next_position = 6'd1;
    coefficient   = 6'd0;
    write         = 1'b1;
    error         = 1'b0;
    if (dc) begin
      error = symbol > 8'd11;
    end else if (size == 4'd0 && run != 4'd15) begin
      // End of block
      block_end = 1'b1;
      write     = 1'b0;
    end else if (size == 4'd0) begin
      // Sixteen zeros
      write         = 1'b0;
      error         = skip > 7'd64;
      block_end     = skip == 7'd64;
      next_position = skip[5:0];
    end else begin
      error         = target > 7'd63 || size > 4'd10;
      block_end     = target == 7'd63;
      coefficient   = target[5:0];
      next_position = target[5:0] + 6'd1;
    end
  end

endmodule
