module power_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             channel_valid,
  input  logic [3:0][15:0] channel_data,
  output logic             power_valid,
  output logic [31:0]      power0,
  output logic [31:0]      power1,
  output logic             stream_valid,
  output logic [127:0]     stream_data
);

  logic             input_valid;
  logic [3:0][15:0] input_data;
  logic             bus1_valid;
  logic [3:0][15:0] bus1_data;
  logic             bus2_valid;
  logic [3:0][15:0] bus2_data;
  logic             product_valid;
  logic [3:0][15:0] product_data;
  logic [3:0][15:0] power_data;

  // partition output registers, then two bus stages towards the east edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      bus1_valid <= 1'b0;
      bus2_valid <= 1'b0;
      product_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      input_valid <= channel_valid;
      bus1_valid <= input_valid;
      bus2_valid <= bus1_valid;
      product_valid <= bus2_valid;
      power_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (channel_valid) begin
      input_data <= channel_data;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      bus1_data <= input_data;
    end
  end

  always_ff @(posedge clk) begin
    if (bus1_valid) begin
      bus2_data <= bus1_data;
    end
  end

  // multipliers, with the channel fields delayed to match
  signed_multiplier u_multiplier0 (
    .clk           (clk),
    .enable_first  (bus2_valid),
    .enable_second (product_valid),
    .multiplicand  (bus2_data[0]),
    .multiplier    (bus2_data[1]),
    .product       (power0)
  );

  signed_multiplier u_multiplier1 (
    .clk           (clk),
    .enable_first  (bus2_valid),
    .enable_second (product_valid),
    .multiplicand  (bus2_data[2]),
    .multiplier    (bus2_data[3]),
    .product       (power1)
  );

  always_ff @(posedge clk) begin
    if (bus2_valid) begin
      product_data <= bus2_data;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      power_data <= product_data;
    end
  end

  // east-edge stream registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_data <= '0;
    end else begin
      stream_valid <= power_valid;
      if (power_valid) begin
        stream_data <= {power1, power0, power_data};
      end else if (stream_valid) begin
        stream_data <= '0;
      end
    end
  end

endmodule
