module energy_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        add,
  input  logic [31:0] power,
  input  logic        snapshot,
  output logic [63:0] snapshot_value
);

  logic [31:0] low_half;
  logic [31:0] high_half;
  logic        carry;
  logic        power_negative;
  logic        high_add;
  logic        high_clear;
  logic        high_snapshot;
  logic [32:0] low_sum;

  assign low_sum = {1'b0, low_half} + {1'b0, power};

  // low half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_half <= '0;
      carry <= 1'b0;
      power_negative <= 1'b0;
      high_add <= 1'b0;
      high_clear <= 1'b0;
    end else begin
      high_clear <= clear;
      high_add <= add & ~clear;
      if (clear) begin
        low_half <= '0;
      end else if (add) begin
        low_half <= low_sum[31:0];
        carry <= low_sum[32];
        power_negative <= power[31];
      end
    end
  end

  // high half takes the carry one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_half <= '0;
    end else if (high_clear) begin
      high_half <= '0;
    end else if (high_add) begin
      high_half <= high_half + {32{power_negative}} + {31'd0, carry};
    end
  end

  // the snapshot copies the high half one cycle after the low half, so both halves belong to one sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_snapshot <= 1'b0;
      snapshot_value <= '0;
    end else begin
      high_snapshot <= snapshot;
      if (snapshot) begin
        snapshot_value[31:0] <= low_half;
      end
      if (high_snapshot) begin
        snapshot_value[63:32] <= high_half;
      end
    end
  end

endmodule
