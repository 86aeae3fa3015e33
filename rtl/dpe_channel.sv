module dpe_channel #(
  parameter int EQ_TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [11:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        acq_run,
  input  logic        cap_start,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,
  output logic [1:0]  cfg_status,
  input  logic        rec_read,
  input  logic [8:0]  rec_addr,
  output logic [15:0] rec_data,
  input  logic        dly_load,
  input  logic [3:0]  dly_int,
  input  logic [5:0]  dly_frac,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic reset_n;
  logic data_clk;
  logic register_clk;
  logic data_clock_enable;
  logic register_clock_enable;

  logic        sample_valid;
  logic [11:0] sample_data;
  logic        acq_run_q;
  logic        acq_run_last;
  logic        acq_start;
  logic        cap_start_q;
  logic        dly_load_q;
  logic [3:0]  dly_int_q;
  logic [5:0]  dly_frac_q;
  logic        rec_read_q;
  logic [8:0]  rec_addr_q;
  logic        cfg_req_q;
  logic        cfg_write_q;
  logic [11:0] cfg_addr_q;
  logic [15:0] cfg_wdata_q;

  logic             delay_valid;
  logic             delay_first;
  logic             delay_switch;
  logic [11:0]      delay_data;
  logic             resampler_valid;
  logic             resampler_first;
  logic [15:0]      resampler_data;
  logic             resampler_active;
  logic             equalizer_active;
  logic             pipeline_empty;

  logic             switch_pending;
  logic             reload_read;
  logic             reload_read_done;
  logic             sample_switch;
  logic             idle_switch;
  logic             switch_taken;
  logic [3:0]       pending_delay;
  logic [7:0][15:0] pending_taps;
  logic             reload_busy;
  logic             coef_active;
  logic             reload_request;
  logic [3:0]       delay_int;
  logic [5:0]       delay_phase;
  logic             coef_request;
  logic             coef_done;
  logic [15:0]      coef_read_data;

  logic                    record_read;
  logic                    read_bank;
  logic                    capture_active;
  logic                    capture_incomplete;
  logic                    record_read_active;
  logic [15:0]             record_idle;
  logic                    regs_active;
  logic [EQ_TAPS-1:0][15:0] eq_taps;

  assign scan_out = 4'd0;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reset_n)
  );

  // root clock gates, open during reset because a reset held from time zero gives no edge in simulation
  assign pipeline_empty = ~(sample_valid | delay_valid | resampler_active | equalizer_active);
  assign data_clock_enable = ~reset_n | acq_run_q | switch_pending | ~pipeline_empty;
  assign register_clock_enable = ~reset_n | cfg_req_q | regs_active | rec_read_q | record_read_active | coef_active;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // input port registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      acq_run_q <= 1'b0;
      acq_run_last <= 1'b0;
      cap_start_q <= 1'b0;
      dly_load_q <= 1'b0;
      rec_read_q <= 1'b0;
      cfg_req_q <= 1'b0;
    end else begin
      sample_valid <= in_valid & acq_run;
      acq_run_q <= acq_run;
      acq_run_last <= acq_run_q;
      cap_start_q <= cap_start;
      dly_load_q <= dly_load;
      rec_read_q <= rec_read;
      cfg_req_q <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & acq_run) begin
      sample_data <= in_data;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dly_int_q <= 4'd0;
      dly_frac_q <= 6'd0;
    end else if (dly_load) begin
      dly_int_q <= dly_int;
      dly_frac_q <= dly_frac;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rec_addr_q <= 9'd0;
    end else if (rec_read) begin
      rec_addr_q <= rec_addr;
    end
  end

  // the request fields stay in their port registers until the next request
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_write_q <= 1'b0;
      cfg_addr_q <= 12'd0;
      cfg_wdata_q <= 16'd0;
    end else if (cfg_req) begin
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  assign acq_start = acq_run_q & ~acq_run_last;

  // sample-exact switch of integer delay and taps, held back while a newer reload reads the bank
  assign sample_switch = switch_pending & ~reload_read & sample_valid;
  assign idle_switch = switch_pending & ~reload_read & ~reload_read_done & ~acq_run_q & ~sample_valid & ~delay_valid;
  assign switch_taken = sample_switch | idle_switch;

  channel_delay_line u_delay_line (
    .clk           (data_clk),
    .rst_n         (reset_n),
    .clear         (acq_start),
    .in_valid      (sample_valid),
    .in_data       (sample_data),
    .delay_switch  (switch_taken),
    .delay_pending (pending_delay),
    .out_valid     (delay_valid),
    .out_first     (delay_first),
    .out_switch    (delay_switch),
    .out_data      (delay_data)
  );

  channel_resampler u_resampler (
    .clk        (data_clk),
    .rst_n      (reset_n),
    .in_valid   (delay_valid),
    .in_first   (delay_first),
    .in_switch  (delay_switch),
    .in_data    (delay_data),
    .idle_load  (idle_switch),
    .taps_next  (pending_taps),
    .out_valid  (resampler_valid),
    .out_first  (resampler_first),
    .out_data   (resampler_data),
    .active     (resampler_active)
  );

  channel_equalizer #(
    .EQ_TAPS (EQ_TAPS)
  ) u_equalizer (
    .clk       (data_clk),
    .rst_n     (reset_n),
    .in_valid  (resampler_valid),
    .in_first  (resampler_first),
    .in_data   (resampler_data),
    .taps      (eq_taps),
    .out_valid (out_valid),
    .out_data  (out_data),
    .active    (equalizer_active)
  );

  channel_coef_bank u_coef_bank (
    .clk              (clk),
    .register_clk     (register_clk),
    .rst_n            (reset_n),
    .dly_load         (dly_load_q),
    .dly_int          (dly_int_q),
    .dly_frac         (dly_frac_q),
    .acq_start        (acq_start),
    .reload_request   (reload_request),
    .delay_int        (delay_int),
    .delay_phase      (delay_phase),
    .ring_request     (coef_request),
    .ring_write       (cfg_write_q),
    .ring_index       (cfg_addr_q[8:0]),
    .ring_write_data  (cfg_wdata_q),
    .ring_done        (coef_done),
    .ring_read_data   (coef_read_data),
    .switch_taken     (switch_taken),
    .switch_pending   (switch_pending),
    .reload_read      (reload_read),
    .reload_read_done (reload_read_done),
    .pending_delay    (pending_delay),
    .pending_taps     (pending_taps),
    .reload_busy      (reload_busy),
    .active           (coef_active)
  );

  channel_capture u_capture (
    .clk                (clk),
    .register_clk       (register_clk),
    .rst_n              (reset_n),
    .cap_start          (cap_start_q),
    .acq_run            (acq_run_q),
    .pipeline_empty     (pipeline_empty),
    .sample_valid       (out_valid),
    .sample_data        (out_data),
    .rec_read           (rec_read_q),
    .rec_addr           (rec_addr_q),
    .ring_read          (record_read),
    .ring_addr          (cfg_addr_q[8:0]),
    .rec_data           (rec_data),
    .read_bank          (read_bank),
    .capture_active     (capture_active),
    .capture_incomplete (capture_incomplete),
    .read_active        (record_read_active),
    .idle_count         (record_idle)
  );

  channel_regs #(
    .EQ_TAPS (EQ_TAPS)
  ) u_regs (
    .clk                (register_clk),
    .rst_n              (reset_n),
    .request            (cfg_req_q),
    .write              (cfg_write_q),
    .address            (cfg_addr_q),
    .write_data         (cfg_wdata_q),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .cfg_status         (cfg_status),
    .dly_load           (dly_load_q),
    .dly_int            (dly_int_q),
    .dly_frac           (dly_frac_q),
    .rec_read           (rec_read_q),
    .read_bank          (read_bank),
    .capture_active     (capture_active),
    .capture_incomplete (capture_incomplete),
    .record_idle        (record_idle),
    .reload_busy        (reload_busy),
    .coef_request       (coef_request),
    .coef_done          (coef_done),
    .coef_read_data     (coef_read_data),
    .record_read        (record_read),
    .record_data        (rec_data),
    .reload_request     (reload_request),
    .delay_int          (delay_int),
    .delay_phase        (delay_phase),
    .eq_taps            (eq_taps),
    .active             (regs_active)
  );

endmodule
