`timescale 1ns/1ps

module reset_four_state_bench;

  localparam real CLK_PERIOD = 8.333;
  localparam real RING_PERIOD = 33.333;
  localparam real RING_PHASE = 3.1;
  localparam real RESET_NS = 133.34;
  localparam int RUN_CYCLES = 1500;
  localparam int RESPONSE_RING_CYCLES = 40;
  localparam logic [15:0] BLOCK_ID = 16'hD9E1;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic adc_valid = 1'bx;
  logic [11:0] adc_data0 = 'x;
  logic [11:0] adc_data1 = 'x;
  logic [11:0] adc_data2 = 'x;
  logic [11:0] adc_data3 = 'x;
  logic ring_in_valid = 1'bx;
  logic [7:0] ring_in_data = 'x;
  logic scan_en = 1'bx;
  logic scan_mode = 1'bx;
  logic [4:0] scan_in = 'x;
  wire stream_valid;
  wire [127:0] stream_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [4:0] scan_out;

  elkins_dpe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .adc_valid      (adc_valid),
    .adc_data0      (adc_data0),
    .adc_data1      (adc_data1),
    .adc_data2      (adc_data2),
    .adc_data3      (adc_data3),
    .stream_valid   (stream_valid),
    .stream_data    (stream_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  int errors = 0;
  int checks = 0;
  int ring_data_unknown = 0;
  bit judging = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // control outputs on every falling edge of either clock
  task automatic judge();
    if (!judging)
      return;
    checks++;
    if ($isunknown(stream_valid))
      fail("stream_valid is unknown");
    if ($isunknown(ring_out_valid))
      fail("ring_out_valid is unknown");
    if ($isunknown(scan_out))
      fail($sformatf("scan_out is %b", scan_out));
    if (stream_valid !== 1'b0)
      fail("stream_valid is not low, although acq_run was never set");
    if ($isunknown(stream_data) || (stream_valid === 1'b0 && stream_data !== '0))
      fail($sformatf("stream_data is %h while stream_valid is low", stream_data));
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      fail($sformatf("ring_out_data is %b while ring_out_valid is high", ring_out_data));
    if (ring_out_valid === 1'b0 && $isunknown(ring_out_data))
      ring_data_unknown++;
    if (rst_n === 1'b0 && stream_valid !== 1'b0)
      fail("stream_valid is not low while rst_n is asserted");
    if (ring_rst_n === 1'b0 && ring_out_valid !== 1'b0)
      fail("ring_out_valid is not low while ring_rst_n is asserted");
  endtask

  always @(negedge clk)
    judge();

  always @(negedge ring_clk)
    judge();

  // switching ADC inputs and a quiet ring
  always @(negedge clk) begin
    if (rst_n !== 1'bx) begin
      adc_valid <= $urandom_range(0, 1);
      adc_data0 <= $urandom;
      adc_data1 <= $urandom;
      adc_data2 <= $urandom;
      adc_data3 <= $urandom;
    end
  end

  task automatic send_byte(input logic valid, input logic [7:0] value);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = value;
  endtask

  logic [7:0] response [6];
  int response_count = 0;

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1 && response_count < 6) begin
      response[response_count] = ring_out_data;
      response_count++;
    end

  initial begin
    #1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1;
    judging = 1;
    #(RESET_NS - 1.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    // one read of ID over the ring after both resets
    response_count = 0;
    send_byte(1'b1, 8'h01);
    send_byte(1'b1, 8'h00);
    send_byte(1'b1, 8'h00);
    send_byte(1'b1, 8'h00);
    send_byte(1'b1, 8'h00);
    send_byte(1'b1, 8'h00);
    send_byte(1'b0, 8'h00);
    repeat (RESPONSE_RING_CYCLES) @(posedge ring_clk);
    if (response_count != 6)
      fail($sformatf("the ID read gave %0d response bytes", response_count));
    else if ({response[0], response[1], response[4], response[5]} !== {8'h01, 8'h40, BLOCK_ID})
      fail($sformatf("the ID read answered %h %h %h %h %h %h", response[0], response[1], response[2],
                     response[3], response[4], response[5]));
    repeat (20) @(posedge clk);

    $display("NOTE %0d judged edges, ring_out_data unknown on %0d edges with ring_out_valid low", checks,
             ring_data_unknown);
    if (errors == 0 && checks > 0)
      $display("RESET FOUR-STATE PASS");
    else
      $display("RESET FOUR-STATE FAIL %0d errors", errors);
    $finish;
  end

endmodule
