module channel_equalizer #(
  parameter int EQ_TAPS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic [15:0]             in_data,
  input  logic [EQ_TAPS-1:0][15:0] taps,
  output logic                    out_valid,
  output logic [15:0]             out_data,
  output logic                    active
);

  localparam int GROUPS = (EQ_TAPS + 1) / 2;
  localparam int TOTAL_WIDTH = 31 + $clog2(EQ_TAPS + 1);
  localparam int SCALED_WIDTH = TOTAL_WIDTH - 14;

  logic signed [15:0]            window [EQ_TAPS];
  logic signed [23:0]            low_product [EQ_TAPS];
  logic signed [23:0]            high_product [EQ_TAPS];
  logic signed [31:0]            product [EQ_TAPS];
  logic signed [32:0]            group_sum [GROUPS];
  logic signed [TOTAL_WIDTH-1:0] total_next;
  logic signed [SCALED_WIDTH-1:0] scaled;
  logic signed [15:0]            limited;

  logic window_valid;
  logic partial_valid;
  logic product_valid;
  logic group_valid;
  logic scaled_valid;

  // valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      group_valid <= 1'b0;
      scaled_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      window_valid <= in_valid;
      partial_valid <= window_valid;
      product_valid <= partial_valid;
      group_valid <= product_valid;
      scaled_valid <= group_valid;
      out_valid <= scaled_valid;
    end
  end

  assign active = window_valid | partial_valid | product_valid | group_valid | scaled_valid | out_valid;

  // sample window, cleared behind the first sample of an acquisition
  always_ff @(posedge clk) begin
    if (in_valid) begin
      window[0] <= in_data;
      for (int k = 1; k < EQ_TAPS; k++) begin
        window[k] <= in_first ? 16'sd0 : window[k - 1];
      end
    end
  end

  // multiply in two stages, low byte of the tap unsigned and high byte signed
  for (genvar k = 0; k < EQ_TAPS; k++) begin : g_tap
    logic signed [8:0]  tap_low;
    logic signed [7:0]  tap_high;
    logic signed [31:0] high_shifted;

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
        product[k] <= 32'(low_product[k]) + high_shifted;
      end
    end
  end

  // adder tree
  for (genvar j = 0; j < GROUPS; j++) begin : g_group
    always_ff @(posedge clk) begin
      if (product_valid) begin
        if (2 * j + 1 < EQ_TAPS) begin
          group_sum[j] <= product[2 * j] + product[2 * j + 1];
        end else begin
          group_sum[j] <= 33'(product[2 * j]);
        end
      end
    end
  end

  always_comb begin
    total_next = TOTAL_WIDTH'(8192);
    for (int j = 0; j < GROUPS; j++) begin
      total_next = total_next + group_sum[j];
    end
  end

  // round, then saturate to plus or minus 32767 after the register
  always_ff @(posedge clk) begin
    if (group_valid) begin
      scaled <= total_next[TOTAL_WIDTH-1:14];
    end
  end

  always_comb begin
    if (scaled > 32767) begin
      limited = 16'sd32767;
    end else if (scaled < -32767) begin
      limited = -16'sd32767;
    end else begin
      limited = scaled[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 16'd0;
    end else begin
      out_data <= scaled_valid ? limited : 16'd0;
    end
  end

endmodule
