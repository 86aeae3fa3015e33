module channel_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [11:0] in_data,
  input  logic        delay_switch,
  input  logic [3:0]  delay_pending,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_switch,
  output logic [11:0] out_data
);

  logic [11:0] history [15];
  logic [11:0] line [16];
  logic [3:0]  delay_active;
  logic [3:0]  delay_select;
  logic [3:0]  fill;
  logic        start_pending;

  // the input register and fifteen history entries hold the sixteen newest samples
  always_comb begin
    line[0] = in_data;
    for (int i = 1; i < 16; i++) begin
      line[i] = history[i - 1];
    end
  end

  // a sample that takes the pending delay switches the taps one stage later
  assign delay_select = delay_switch ? delay_pending : delay_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_active <= 4'd0;
    end else if (delay_switch) begin
      delay_active <= delay_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      history[0] <= in_data;
      for (int i = 1; i < 15; i++) begin
        history[i] <= history[i - 1];
      end
    end
  end

  // entries older than the acquisition are read as zero instead of being cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 4'd0;
    end else if (clear) begin
      fill <= 4'd0;
    end else if (in_valid & (fill != 4'd15)) begin
      fill <= fill + 4'd1;
    end
  end

  // output stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_switch <= 1'b0;
    end else begin
      if (clear) begin
        start_pending <= 1'b1;
      end else if (in_valid) begin
        start_pending <= 1'b0;
      end
      out_valid <= in_valid;
      out_first <= in_valid & start_pending;
      out_switch <= in_valid & delay_switch;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_data <= (delay_select <= fill) ? line[delay_select] : 12'd0;
    end
  end

endmodule
