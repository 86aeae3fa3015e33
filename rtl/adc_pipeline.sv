module adc_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acq_run,
  input  logic        adc_valid,
  input  logic [11:0] adc_data0,
  input  logic [11:0] adc_data1,
  input  logic [11:0] adc_data2,
  input  logic [11:0] adc_data3,
  output logic        channel_acq_run,
  output logic        channel_valid,
  output logic [3:0][11:0] channel_data
);

  logic [5:0]  run_delay;
  logic        accept;
  logic        edge_valid;
  logic [3:0][11:0] edge_data;
  logic        bus_valid;
  logic [3:0][11:0] bus_data;

  // acceptance trails acq_run by four cycles so that the partitions see acq_run six cycles ahead of the first sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delay <= '0;
    end else begin
      run_delay <= {run_delay[4:0], acq_run};
    end
  end

  assign accept = run_delay[3];

  // partition acq_run stays high until the last accepted sample has reached the partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_acq_run <= 1'b0;
    end else begin
      channel_acq_run <= acq_run | (|run_delay);
    end
  end

  // west-edge registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= adc_valid & accept;
    end
  end

  always_ff @(posedge clk) begin
    if (adc_valid & accept) begin
      edge_data[0] <= adc_data0;
      edge_data[1] <= adc_data1;
      edge_data[2] <= adc_data2;
      edge_data[3] <= adc_data3;
    end
  end

  // bus stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      channel_valid <= 1'b0;
    end else begin
      bus_valid <= edge_valid;
      channel_valid <= bus_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_valid) begin
      bus_data <= edge_data;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_valid) begin
      channel_data <= bus_data;
    end
  end

endmodule
