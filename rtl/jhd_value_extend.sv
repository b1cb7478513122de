// =============================================================================
// jhd_value_extend.sv    Signed value from size and magnitude bits
// =============================================================================

module jhd_value_extend (
  input  logic [10:0] bits,
  input  logic [3:0]  size,
  output logic [11:0] value
);

  logic [11:0] magnitude;
  logic [11:0] bias;

  // Sizes over 11 are decode errors, their value is never used
  always_comb begin
    logic [3:0] width;
    width     = size > 4'd11 ? 4'd11 : size;
    magnitude = width == 4'd0 ? 12'd0 : 12'({1'b0, bits} >> (4'd11 - width));
    bias      = (12'd1 << width) - 12'd1;
    if (width != 4'd0 && !bits[10]) begin
      value = magnitude - bias;
    end else begin
      value = magnitude;
    end
  end

endmodule
