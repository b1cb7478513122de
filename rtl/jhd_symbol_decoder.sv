// =============================================================================
// jhd_symbol_decoder.sv    Code length and symbol index from limits
// =============================================================================

module jhd_symbol_decoder (
  input  logic [15:0]  window,
  input  logic [263:0] code,
  output logic         found,
  output logic [4:0]   length,
  output logic [7:0]   index
);

  // Limits of a canonical table grow as a thermometer with the length, so
  // the first length below its limit is found with one gate a length.
  logic [16:1] below;
  logic [16:1] first;
  logic [7:0]  sum [16:1];

  always_comb begin
    for (int l = 1; l <= 16; l++) begin
      logic [15:0] bits;
      logic [15:0] limit;
      bits     = 16'(window >> (16 - l));
      limit    = 16'(code[l*(l-1)/2 +: 16] & ((17'd1 << l) - 17'd1));
      below[l] = bits < limit;
      sum[l]   = bits[7:0] + code[136 + 8*(l-1) +: 8];
    end
    first[1] = below[1];
    for (int l = 2; l <= 16; l++) begin
      first[l] = below[l] && !below[l-1];
    end
  end

  // One-hot select of length and index
  always_comb begin
    length = 5'd0;
    index  = 8'd0;
    for (int l = 1; l <= 16; l++) begin
      length = length | ({5{first[l]}} & 5'(l));
      index  = index  | ({8{first[l]}} & sum[l]);
    end
  end

  assign found = below[16];

endmodule
