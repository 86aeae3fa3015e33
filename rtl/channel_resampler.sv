module channel_resampler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic             in_switch,
  input  logic [11:0]      in_data,
  input  logic             idle_load,
  input  logic [7:0][15:0] taps_next,
  output logic             out_valid,
  output logic             out_first,
  output logic [15:0]      out_data,
  output logic             active
);

  logic signed [11:0] window [8];
  logic [7:0][15:0]   taps;
  logic signed [19:0] low_product [8];
  logic signed [19:0] high_product [8];
  logic signed [27:0] product [8];
  logic signed [28:0] pair_sum [4];
  logic signed [29:0] quad_sum [2];
  logic signed [30:0] total_next;
  logic signed [20:0] scaled;
  logic               overflow;

  logic window_valid;
  logic partial_valid;
  logic product_valid;
  logic pair_valid;
  logic quad_valid;
  logic scaled_valid;
  logic window_first;
  logic partial_first;
  logic product_first;
  logic pair_first;
  logic quad_first;
  logic scaled_first;

  // valid and first flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
      scaled_valid <= 1'b0;
      window_first <= 1'b0;
      partial_first <= 1'b0;
      product_first <= 1'b0;
      pair_first <= 1'b0;
      quad_first <= 1'b0;
      scaled_first <= 1'b0;
    end else begin
      window_valid <= in_valid;
      partial_valid <= window_valid;
      product_valid <= partial_valid;
      pair_valid <= product_valid;
      quad_valid <= pair_valid;
      scaled_valid <= quad_valid;
      window_first <= in_valid & in_first;
      partial_first <= window_valid & window_first;
      product_first <= partial_valid & partial_first;
      pair_first <= product_valid & product_first;
      quad_first <= pair_valid & pair_first;
      scaled_first <= quad_valid & quad_first;
    end
  end

  assign active = window_valid | partial_valid | product_valid | pair_valid | quad_valid | scaled_valid;

  // active taps, switched when the marked sample enters the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps <= '0;
    end else if (in_switch | idle_load) begin
      taps <= taps_next;
    end
  end

  // sample window, cleared behind the first sample of an acquisition
  always_ff @(posedge clk) begin
    if (in_valid) begin
      window[0] <= in_data;
      for (int k = 1; k < 8; k++) begin
        window[k] <= in_first ? 12'sd0 : window[k - 1];
      end
    end
  end

  // multiply in two stages, low byte of the tap unsigned and high byte signed
  for (genvar k = 0; k < 8; k++) begin : g_tap
    logic signed [8:0] tap_low;
    logic signed [7:0] tap_high;
    logic signed [27:0] high_shifted;

    assign tap_low = $signed({1'b0, taps[k][7:0]});
    assign tap_high = $signed(taps[k][15:8]);
    assign high_shifted = {high_product[k], 8'd0};

    always_ff @(posedge clk) begin
      if (window_valid) begin
        low_product[k] <= window[k] * tap_low;
        high_product[k] <= window[k] * tap_high;
      end
    end

    always_ff @(posedge clk) begin
      if (partial_valid) begin
        product[k] <= 28'(low_product[k]) + high_shifted;
      end
    end
  end

  // adder tree
  always_ff @(posedge clk) begin
    if (product_valid) begin
      for (int j = 0; j < 4; j++) begin
        pair_sum[j] <= product[2 * j] + product[2 * j + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      for (int j = 0; j < 2; j++) begin
        quad_sum[j] <= pair_sum[2 * j] + pair_sum[2 * j + 1];
      end
    end
  end

  // round, then saturate to 16 bits after the register
  assign total_next = quad_sum[0] + quad_sum[1] + 31'sd512;

  always_ff @(posedge clk) begin
    if (quad_valid) begin
      scaled <= total_next[30:10];
    end
  end

  assign overflow = (scaled[20:15] != {6{scaled[20]}});
  assign out_data = overflow ? {scaled[20], {15{~scaled[20]}}} : scaled[15:0];
  assign out_valid = scaled_valid;
  assign out_first = scaled_first;

endmodule
