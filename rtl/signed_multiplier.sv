module signed_multiplier (
  input  logic               clk,
  input  logic               enable_first,
  input  logic               enable_second,
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [31:0] product
);

  logic signed [23:0] partial_high;
  logic signed [23:0] partial_low;
  logic signed [23:0] next_high;
  logic signed [23:0] next_low;

  // first stage forms the products of the signed upper and unsigned lower byte of the multiplier
  assign next_high = multiplicand * $signed(multiplier[15:8]);
  assign next_low = multiplicand * $signed({1'b0, multiplier[7:0]});

  always_ff @(posedge clk) begin
    if (enable_first) begin
      partial_high <= next_high;
      partial_low <= next_low;
    end
  end

  always_ff @(posedge clk) begin
    if (enable_second) begin
      product <= (32'(partial_high) <<< 8) + 32'(partial_low);
    end
  end

endmodule
