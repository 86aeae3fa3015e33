`timescale 1ns/1ps

module reset_four_state_bench;

  localparam real CLK_PERIOD = 8.333;
  localparam real RESET_NS = 133.34;
  localparam int RUN_CYCLES = 1500;
  localparam int ACK_MIN = 3;
  localparam int ACK_MAX = 8;

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic in_valid = 1'bx;
  logic [11:0] in_data = 'x;
  logic acq_run = 1'bx;
  logic cap_start = 1'bx;
  logic cfg_req = 1'bx;
  logic cfg_write = 1'bx;
  logic [11:0] cfg_addr = 'x;
  logic [15:0] cfg_wdata = 'x;
  logic rec_read = 1'bx;
  logic [8:0] rec_addr = 'x;
  logic dly_load = 1'bx;
  logic [3:0] dly_int = 'x;
  logic [5:0] dly_frac = 'x;
  logic scan_en = 1'bx;
  logic scan_mode = 1'bx;
  logic [3:0] scan_in = 'x;
  wire out_valid;
  wire [15:0] out_data;
  wire cfg_ack;
  wire [15:0] cfg_rdata;
  wire [1:0] cfg_status;
  wire [15:0] rec_data;
  wire [3:0] scan_out;

  dpe_channel dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .acq_run    (acq_run),
    .cap_start  (cap_start),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_status (cfg_status),
    .rec_read   (rec_read),
    .rec_addr   (rec_addr),
    .rec_data   (rec_data),
    .dly_load   (dly_load),
    .dly_int    (dly_int),
    .dly_frac   (dly_frac),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  int errors = 0;
  int checks = 0;
  int rdata_unknown = 0;
  int rec_data_unknown = 0;
  bit judging = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // control outputs on every falling edge
  always @(negedge clk) begin
    if (judging) begin
      checks++;
      if ($isunknown(out_valid))
        fail("out_valid is unknown");
      if ($isunknown(cfg_ack))
        fail("cfg_ack is unknown");
      if ($isunknown(cfg_status))
        fail($sformatf("cfg_status is %b", cfg_status));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
      if (out_valid !== 1'b0)
        fail("out_valid is not low, although acq_run was never set");
      if (out_data !== '0)
        fail($sformatf("out_data is %h while out_valid is low", out_data));
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
        fail($sformatf("cfg_rdata is %b with cfg_ack", cfg_rdata));
      if (cfg_ack === 1'b0 && $isunknown(cfg_rdata))
        rdata_unknown++;
      if ($isunknown(rec_data))
        rec_data_unknown++;
      if (rst_n === 1'b0 && cfg_ack !== 1'b0)
        fail("cfg_ack is not low while rst_n is asserted");
    end
  end

  // switching samples with acquisition off
  always @(negedge clk) begin
    if (rst_n !== 1'bx) begin
      in_valid <= $urandom_range(0, 1);
      in_data <= $urandom;
    end
  end

  task automatic read_register(input logic [11:0] address, input logic [15:0] expected);
    int wait_cycles;
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    @(negedge clk);
    cfg_req = 1'b0;
    wait_cycles = 1;
    while (cfg_ack !== 1'b1 && wait_cycles <= ACK_MAX) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (cfg_ack !== 1'b1 || wait_cycles < ACK_MIN)
      fail($sformatf("read of 0x%03h acknowledged after %0d cycles", address, wait_cycles));
    else if (cfg_status !== 2'd0 || cfg_rdata !== expected)
      fail($sformatf("read of 0x%03h gave status %b data %h", address, cfg_status, cfg_rdata));
  endtask

  initial begin
    #1;
    acq_run = 1'b0;
    cap_start = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    rec_read = 1'b0;
    rec_addr = '0;
    dly_load = 1'b0;
    dly_int = '0;
    dly_frac = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    #1;
    judging = 1;
    #(RESET_NS - 1.0);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    // register reads after the reset: CH_CTRL, DELAY, CH_STATUS and EQ_TAP0
    read_register(12'h000, 16'h0000);
    read_register(12'h001, 16'h0000);
    read_register(12'h002, 16'h0000);
    read_register(12'h008, 16'd16384);
    repeat (20) @(posedge clk);

    $display("NOTE %0d judged edges, cfg_rdata unknown on %0d edges with cfg_ack low, rec_data unknown on %0d edges",
             checks, rdata_unknown, rec_data_unknown);
    if (errors == 0 && checks > 0)
      $display("RESET FOUR-STATE PASS");
    else
      $display("RESET FOUR-STATE FAIL %0d errors", errors);
    $finish;
  end

endmodule
