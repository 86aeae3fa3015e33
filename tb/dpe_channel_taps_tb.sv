`timescale 1ns/1ps

module dpe_channel_taps_tb #(
  parameter int EQ_TAPS = 2
);
  import dpe_model_pkg::*;
  import dpe_bench_pkg::*;

  localparam real PERIOD_NS = 8.333;
  localparam int PORT_LATENCY = 14;
  localparam int ACK_LIMIT = 8;
  localparam int SEGMENTS = 8;
  localparam int SAMPLES = 400;
  localparam int MAX_ERRORS = 20;
  localparam int CYCLE_LIMIT = 40000;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [11:0] in_data = '0;
  logic        acq_run = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  wire         out_valid;
  wire  [15:0] out_data;
  wire         cfg_ack;
  wire  [15:0] cfg_rdata;
  wire  [1:0]  cfg_status;
  wire  [15:0] rec_data;
  wire  [3:0]  scan_out;

  dpe_channel #(
    .EQ_TAPS (EQ_TAPS)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .acq_run    (acq_run),
    .cap_start  (1'b0),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_status (cfg_status),
    .rec_read   (1'b0),
    .rec_addr   (9'd0),
    .rec_data   (rec_data),
    .dly_load   (1'b0),
    .dly_int    (4'd0),
    .dly_frac   (6'd0),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int compared = 0;
  int saturated = 0;
  bit [63:0] random_state;
  channel_t model;
  int expected[$];
  int sent_cycle[$];

  always @(posedge clk)
    cycle <= cycle + 1;

  // results
  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic int rnd(input int low, input int high);
    return random_range(random_state, low, high);
  endfunction

  // outputs, sampled at the falling edge
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        fail($sformatf("out_valid with out_data 0x%04x and no sample outstanding", out_data));
      end else begin
        check(cycle - sent_cycle[0] == PORT_LATENCY,
              $sformatf("out_valid %0d cycles after its sample, not %0d", cycle - sent_cycle[0], PORT_LATENCY));
        check(signed16(int'(out_data)) == expected[0],
              $sformatf("EQ_TAPS %0d: out_data %0d, model %0d", EQ_TAPS, signed16(int'(out_data)), expected[0]));
        if (expected[0] == 32767 || expected[0] == -32767)
          saturated++;
        compared++;
        void'(expected.pop_front());
        void'(sent_cycle.pop_front());
      end
    end else if (rst_n) begin
      check(out_data == 16'd0, $sformatf("out_data 0x%04x with out_valid low", out_data));
    end
  end

  // configuration access
  task automatic cfg_access(input bit write, input int offset, input int data, output int status, output int value);
    int waited;
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = offset[11:0];
    cfg_wdata = data[15:0];
    @(negedge clk);
    cfg_req = 1'b0;
    waited = 1;
    while (!cfg_ack && waited <= ACK_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!cfg_ack) begin
      fail($sformatf("no cfg_ack within %0d cycles of a request to offset 0x%03x", ACK_LIMIT, offset));
      status = -1;
      value = 0;
    end else begin
      status = int'(cfg_status);
      value = int'(cfg_rdata);
    end
  endtask

  task automatic cfg_write_ok(input int offset, input int data);
    int status;
    int value;
    cfg_access(1'b1, offset, data, status, value);
    check(status == STATUS_OK, $sformatf("write of 0x%04x to offset 0x%03x returned status %0d", data & 16'hFFFF, offset, status));
  endtask

  task automatic cfg_expect(input int offset, input int expected_value);
    int status;
    int value;
    cfg_access(1'b0, offset, 0, status, value);
    check(status == STATUS_OK && value == (expected_value & 16'hFFFF),
          $sformatf("offset 0x%03x reads 0x%04x with status %0d, expected 0x%04x", offset, value, status,
                    expected_value & 16'hFFFF));
  endtask

  task automatic cfg_expect_decode(input int offset);
    int status;
    int value;
    cfg_access(1'b0, offset, 0, status, value);
    check(status == STATUS_DECODE, $sformatf("offset 0x%03x returned status %0d, not DECODE", offset, status));
  endtask

  // tap sets
  function automatic int equalizer_tap(input int segment, input int k);
    case (segment % 4)
      0: return k == 0 ? EQ_TAP0_RESET : 0;
      1: return k == EQ_TAPS - 1 ? rnd(-16384, 16383) : 0;
      2: return rnd(-4096, 4095);
      default: return rnd(-32768, 32767);
    endcase
  endfunction

  function automatic int coefficient_tap(input int segment, input int k);
    if (segment == 0)
      return k == 0 ? 1024 : 0;
    if (segment % 4 == 3)
      return rnd(-16384, 16383);
    return rnd(-1024, 1023);
  endfunction

  function automatic int input_sample(input int segment);
    if (segment % 2 == 1 && rnd(0, 3) == 0)
      return rnd(0, 1) ? 2047 : -2048;
    return rnd(-2048, 2047);
  endfunction

  task automatic run_segment(input int segment);
    int delay;
    int phase;
    int sample;
    int sent;

    // new delay, phase and taps while stopped
    delay = rnd(0, 15);
    phase = rnd(0, PHASES - 1);
    model.integer_delay = delay;
    model.phase = phase;
    model.eq_taps = EQ_TAPS;
    for (int k = 0; k < TAPS; k++) begin
      model.taps[k] = coefficient_tap(segment, k);
      cfg_write_ok(REG_COEF + phase * TAPS + k, model.taps[k]);
    end
    cfg_write_ok(REG_DELAY, delay_register(64 * delay + phase));
    for (int k = 0; k < MAX_EQ_TAPS; k++)
      model.eq[k] = k < EQ_TAPS ? equalizer_tap(segment, k) : 0;
    for (int k = 0; k < EQ_TAPS; k++)
      cfg_write_ok(REG_EQ_TAP + k, model.eq[k]);
    for (int k = 0; k < EQ_TAPS; k++)
      cfg_expect(REG_EQ_TAP + k, model.eq[k]);
    cfg_expect_decode(REG_EQ_TAP + EQ_TAPS);
    cfg_expect(REG_DELAY, delay_register(64 * delay + phase));

    // acquisition, with a gap now and then
    channel_clear(model);
    @(negedge clk);
    acq_run = 1'b1;
    repeat (10) @(negedge clk);
    sent = 0;
    while (sent < SAMPLES) begin
      @(negedge clk);
      if (rnd(0, 9) == 0) begin
        in_valid = 1'b0;
        in_data = 12'(rnd(0, 4095));
      end else begin
        sample = input_sample(segment);
        in_valid = 1'b1;
        in_data = 12'(sample);
        expected.push_back(channel_step(model, sample));
        sent_cycle.push_back(cycle);
        sent++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (PORT_LATENCY + 6) @(negedge clk);
    check(expected.size() == 0, $sformatf("%0d samples of segment %0d never left", expected.size(), segment));
    expected.delete();
    sent_cycle.delete();
    acq_run = 1'b0;
    repeat (10) @(negedge clk);
  endtask

  initial begin : watchdog
    wait (cycle == CYCLE_LIMIT);
    fail($sformatf("watchdog at cycle %0d", CYCLE_LIMIT));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'(seed) ^ (64'(EQ_TAPS) << 32);
    $display("NOTE dpe_channel with EQ_TAPS %0d, seed %0d", EQ_TAPS, seed);

    // reset, synchronized again inside the partition
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    for (int k = 0; k < EQ_TAPS; k++)
      cfg_expect(REG_EQ_TAP + k, k == 0 ? EQ_TAP0_RESET : 0);

    for (int segment = 0; segment < SEGMENTS; segment++)
      run_segment(segment);

    check(compared == SEGMENTS * SAMPLES, $sformatf("%0d outputs compared, not %0d", compared, SEGMENTS * SAMPLES));
    check(saturated > 0, "no output reached the saturation limit");
    $display("NOTE %0d outputs compared, %0d at the saturation limit, %0d errors", compared, saturated, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
