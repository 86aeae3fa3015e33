module peak_interpolator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [39:0] early,
  input  logic signed [39:0] prompt,
  input  logic signed [39:0] late,
  input  logic [9:0]         current_delay,
  output logic               done,
  output logic signed [7:0]  offset,
  output logic [9:0]         new_delay,
  output logic               off_peak,
  output logic               flat,
  output logic               clamped
);

  logic [3:0]         phase;
  logic signed [40:0] difference;
  logic               early_above_prompt;
  logic               late_above_prompt;
  logic               early_not_below_late;
  logic signed [41:0] curvature;
  logic               negative;
  logic               peak_late;
  logic               peak_early;
  logic [42:0]        remainder;
  logic [5:0]         quotient;
  logic signed [44:0] trial;
  logic signed [11:0] shifted_delay;

  // operands, sign, six quotient bits, offset and clamp in turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (start) begin
      phase <= 4'd1;
    end else if (phase == 4'd10) begin
      phase <= '0;
    end else if (phase != 4'd0) begin
      phase <= phase + 4'd1;
    end
  end

  assign done = (phase == 4'd10);

  // interpolation operands E - L and L - 2P + E
  always_ff @(posedge clk) begin
    if (start) begin
      difference <= 41'(early) - 41'(late);
      curvature <= 42'(early) + 42'(late) - (42'(prompt) <<< 1);
      early_above_prompt <= (early > prompt);
      late_above_prompt <= (late > prompt);
      early_not_below_late <= (early >= late);
    end
  end

  // peak position and the sign of E - L
  always_ff @(posedge clk) begin
    if (phase == 4'd1) begin
      negative <= difference[40];
      peak_early <= early_above_prompt & early_not_below_late;
      peak_late <= late_above_prompt & ~early_not_below_late;
    end
  end

  // restoring division of 64 |E - L| by 2 |L - 2P + E|, one quotient bit per cycle
  assign trial = 45'({remainder, 1'b0}) + (45'(curvature) <<< 1);

  always_ff @(posedge clk) begin
    if (phase == 4'd1) begin
      remainder <= difference[40] ? 43'(-difference) : 43'(difference);
      quotient <= '0;
    end else if ((phase >= 4'd2) && (phase <= 4'd7)) begin
      if (trial >= 0) begin
        remainder <= trial[42:0];
        quotient <= {quotient[4:0], 1'b1};
      end else begin
        remainder <= {remainder[41:0], 1'b0};
        quotient <= {quotient[4:0], 1'b0};
      end
    end
  end

  // offset by rule
  always_ff @(posedge clk) begin
    if (phase == 4'd8) begin
      off_peak <= peak_early | peak_late;
      flat <= ~peak_early & ~peak_late & ~curvature[41];
      if (peak_early) begin
        offset <= 8'sd64;
      end else if (peak_late) begin
        offset <= -8'sd64;
      end else if (~curvature[41]) begin
        offset <= '0;
      end else if (negative) begin
        offset <= -$signed({2'b00, quotient});
      end else begin
        offset <= $signed({2'b00, quotient});
      end
    end
  end

  // new delay with clamp
  assign shifted_delay = $signed({2'b00, current_delay}) - 12'(offset);

  always_ff @(posedge clk) begin
    if (phase == 4'd9) begin
      if (shifted_delay < 0) begin
        new_delay <= '0;
        clamped <= 1'b1;
      end else if (shifted_delay > 12'sd1023) begin
        new_delay <= 10'd1023;
        clamped <= 1'b1;
      end else begin
        new_delay <= shifted_delay[9:0];
        clamped <= 1'b0;
      end
    end
  end

endmodule
