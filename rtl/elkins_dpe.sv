module elkins_dpe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         adc_valid,
  input  logic [11:0]  adc_data0,
  input  logic [11:0]  adc_data1,
  input  logic [11:0]  adc_data2,
  input  logic [11:0]  adc_data3,
  output logic         stream_valid,
  output logic [127:0] stream_data,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  logic             main_rst_n;
  logic             ring_sync_rst_n;

  logic             acq_run;
  logic             cap_auto;
  logic             rec_hold;
  logic             est_auto;
  logic             est_apply;
  logic             cap_once;
  logic             est_once;
  logic             energy_clear;
  logic [1:0]       energy_snapshot;
  logic [1:0]       reference_select;
  logic [1:0]       target_select;
  logic [3:0][9:0]  channel_delay;
  logic [15:0]      cycle_count;

  logic             channel_acq_run;
  logic             channel_in_valid;
  logic [3:0][11:0] channel_in_data;
  logic [3:0]       channel_out_valid;
  logic [3:0][15:0] channel_out_data;

  logic             power_valid;
  logic [31:0]      power0;
  logic [31:0]      power1;
  logic [63:0]      energy0;
  logic [63:0]      energy1;

  logic             cap_start;
  logic             record_write;
  logic [8:0]       record_write_address;
  logic             capture_active;
  logic             capture_incomplete;
  logic             record_ready;
  logic             record_stale;
  logic             est_start;
  logic             delay_update;

  logic             est_active;
  logic             rec_read;
  logic [8:0]       rec_addr;
  logic [3:0][15:0] rec_data;
  logic [3:0]       dly_load;
  logic [3:0]       dly_int;
  logic [5:0]       dly_frac;
  logic [15:0]      est_status;
  logic [15:0]      est_offset;
  logic [9:0]       est_delay;
  logic [15:0]      est_time;
  logic [39:0]      corr_early;
  logic [39:0]      corr_prompt;
  logic [39:0]      corr_late;

  logic             request_start;
  logic             request_write;
  logic [2:0]       request_target;
  logic [11:0]      request_offset;
  logic [15:0]      request_wdata;
  logic             request_done;
  logic [1:0]       request_status;
  logic [15:0]      request_rdata;
  logic             main_in_reset;

  logic             access_start;
  logic             access_write;
  logic [2:0]       access_target;
  logic [11:0]      access_offset;
  logic [15:0]      access_wdata;
  logic             access_done;
  logic [15:0]      access_rdata;
  logic [1:0]       access_status;
  logic             reg_access;
  logic [15:0]      reg_rdata;
  logic [1:0]       reg_status;

  logic [3:0]       cfg_req;
  logic [3:0]       cfg_ack;
  logic [3:0][15:0] cfg_rdata;
  logic [3:0][1:0]  cfg_status;

  logic [1:0]       record_read;
  logic [8:0]       record_read_address;
  logic             record_high;
  logic [1:0]       record_valid;
  logic [1:0]       power_access;
  logic [15:0]      power_idle;
  logic [1:0][15:0] record_data;

  logic [3:0]       scan_chain0;
  logic [3:0]       scan_chain1;
  logic [3:0]       scan_chain2;
  logic [3:0]       scan_chain3;

  // reset synchronizers
  reset_sync u_main_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (main_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_sync_rst_n)
  );

  // samples in
  adc_pipeline u_adc_pipeline (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .acq_run         (acq_run),
    .adc_valid       (adc_valid),
    .adc_data0       (adc_data0),
    .adc_data1       (adc_data1),
    .adc_data2       (adc_data2),
    .adc_data3       (adc_data3),
    .channel_acq_run (channel_acq_run),
    .channel_valid   (channel_in_valid),
    .channel_data    (channel_in_data)
  );

  // channel partitions, west to east
  dpe_channel u_channel0 (
    .clk        (clk),
    .rst_n      (main_rst_n),
    .in_valid   (channel_in_valid),
    .in_data    (channel_in_data[0]),
    .out_valid  (channel_out_valid[0]),
    .out_data   (channel_out_data[0]),
    .acq_run    (channel_acq_run),
    .cap_start  (cap_start),
    .cfg_req    (cfg_req[0]),
    .cfg_write  (access_write),
    .cfg_addr   (access_offset),
    .cfg_wdata  (access_wdata),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .cfg_status (cfg_status[0]),
    .rec_read   (rec_read),
    .rec_addr   (rec_addr),
    .rec_data   (rec_data[0]),
    .dly_load   (dly_load[0]),
    .dly_int    (dly_int),
    .dly_frac   (dly_frac),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_chain0)
  );

  dpe_channel u_channel1 (
    .clk        (clk),
    .rst_n      (main_rst_n),
    .in_valid   (channel_in_valid),
    .in_data    (channel_in_data[1]),
    .out_valid  (channel_out_valid[1]),
    .out_data   (channel_out_data[1]),
    .acq_run    (channel_acq_run),
    .cap_start  (cap_start),
    .cfg_req    (cfg_req[1]),
    .cfg_write  (access_write),
    .cfg_addr   (access_offset),
    .cfg_wdata  (access_wdata),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .cfg_status (cfg_status[1]),
    .rec_read   (rec_read),
    .rec_addr   (rec_addr),
    .rec_data   (rec_data[1]),
    .dly_load   (dly_load[1]),
    .dly_int    (dly_int),
    .dly_frac   (dly_frac),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_chain0),
    .scan_out   (scan_chain1)
  );

  dpe_channel u_channel2 (
    .clk        (clk),
    .rst_n      (main_rst_n),
    .in_valid   (channel_in_valid),
    .in_data    (channel_in_data[2]),
    .out_valid  (channel_out_valid[2]),
    .out_data   (channel_out_data[2]),
    .acq_run    (channel_acq_run),
    .cap_start  (cap_start),
    .cfg_req    (cfg_req[2]),
    .cfg_write  (access_write),
    .cfg_addr   (access_offset),
    .cfg_wdata  (access_wdata),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .cfg_status (cfg_status[2]),
    .rec_read   (rec_read),
    .rec_addr   (rec_addr),
    .rec_data   (rec_data[2]),
    .dly_load   (dly_load[2]),
    .dly_int    (dly_int),
    .dly_frac   (dly_frac),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_chain1),
    .scan_out   (scan_chain2)
  );

  dpe_channel u_channel3 (
    .clk        (clk),
    .rst_n      (main_rst_n),
    .in_valid   (channel_in_valid),
    .in_data    (channel_in_data[3]),
    .out_valid  (channel_out_valid[3]),
    .out_data   (channel_out_data[3]),
    .acq_run    (channel_acq_run),
    .cap_start  (cap_start),
    .cfg_req    (cfg_req[3]),
    .cfg_write  (access_write),
    .cfg_addr   (access_offset),
    .cfg_wdata  (access_wdata),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .cfg_status (cfg_status[3]),
    .rec_read   (rec_read),
    .rec_addr   (rec_addr),
    .rec_data   (rec_data[3]),
    .dly_load   (dly_load[3]),
    .dly_int    (dly_int),
    .dly_frac   (dly_frac),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_chain2),
    .scan_out   (scan_chain3)
  );

  // scan insertion appends the top's clk flops to chains 0 to 3 and puts the ring_clk flops on chain 4
  assign scan_out = {1'b0, scan_chain3};

  // the four partitions run in step, so channel 0 gives the beat valid
  power_unit u_power_unit (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .channel_valid (channel_out_valid[0]),
    .channel_data  (channel_out_data),
    .power_valid   (power_valid),
    .power0        (power0),
    .power1        (power1),
    .stream_valid  (stream_valid),
    .stream_data   (stream_data)
  );

  energy_accumulator u_energy0 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .clear          (energy_clear),
    .add            (power_valid),
    .power          (power0),
    .snapshot       (energy_snapshot[0]),
    .snapshot_value (energy0)
  );

  energy_accumulator u_energy1 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .clear          (energy_clear),
    .add            (power_valid),
    .power          (power1),
    .snapshot       (energy_snapshot[1]),
    .snapshot_value (energy1)
  );

  power_record u_power_record0 (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .write_enable  (record_write),
    .write_address (record_write_address),
    .write_data    (power0),
    .read_request  (record_read[0]),
    .read_address  (record_read_address),
    .read_high     (record_high),
    .read_valid    (record_valid[0]),
    .read_data     (record_data[0]),
    .access        (power_access[0])
  );

  power_record u_power_record1 (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .write_enable  (record_write),
    .write_address (record_write_address),
    .write_data    (power1),
    .read_request  (record_read[1]),
    .read_address  (record_read_address),
    .read_high     (record_high),
    .read_valid    (record_valid[1]),
    .read_data     (record_data[1]),
    .access        (power_access[1])
  );

  // captures and estimator passes
  assign delay_update = ((|cfg_req) & access_write) | (|dly_load);

  capture_control u_capture_control (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .acq_run            (acq_run),
    .cap_auto           (cap_auto),
    .rec_hold           (rec_hold),
    .cap_once           (cap_once),
    .est_auto           (est_auto),
    .est_once           (est_once),
    .channel_acq_run    (channel_acq_run),
    .channel_valid      (channel_in_valid),
    .rec_read           (rec_read),
    .rec_addr           (rec_addr),
    .delay_update       (delay_update),
    .power_access       (power_access),
    .cap_start          (cap_start),
    .record_write       (record_write),
    .record_address     (record_write_address),
    .capture_active     (capture_active),
    .capture_incomplete (capture_incomplete),
    .record_ready       (record_ready),
    .record_stale       (record_stale),
    .est_start          (est_start),
    .power_idle         (power_idle)
  );

  skew_estimator u_skew_estimator (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_en          (scan_en),
    .start            (est_start),
    .reference_select (reference_select),
    .target_select    (target_select),
    .record_stale     (record_stale),
    .delay_update     (delay_update),
    .est_apply        (est_apply),
    .channel_delay    (channel_delay),
    .cycle_count      (cycle_count),
    .rec_data         (rec_data),
    .active           (est_active),
    .rec_read         (rec_read),
    .rec_addr         (rec_addr),
    .dly_load         (dly_load),
    .dly_int          (dly_int),
    .dly_frac         (dly_frac),
    .est_status       (est_status),
    .est_offset       (est_offset),
    .est_delay        (est_delay),
    .est_time         (est_time),
    .corr_early       (corr_early),
    .corr_prompt      (corr_prompt),
    .corr_late        (corr_late)
  );

  // register ring and configuration
  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request_start  (request_start),
    .request_write  (request_write),
    .request_target (request_target),
    .request_offset (request_offset),
    .request_wdata  (request_wdata),
    .request_done   (request_done),
    .request_status (request_status),
    .request_rdata  (request_rdata),
    .main_in_reset  (main_in_reset)
  );

  ring_bridge u_ring_bridge (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .request_start  (request_start),
    .request_write  (request_write),
    .request_target (request_target),
    .request_offset (request_offset),
    .request_wdata  (request_wdata),
    .request_done   (request_done),
    .request_status (request_status),
    .request_rdata  (request_rdata),
    .main_in_reset  (main_in_reset),
    .clk            (clk),
    .rst_n          (main_rst_n),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_target  (access_target),
    .access_offset  (access_offset),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_status  (access_status)
  );

  config_bus u_config_bus (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_target   (access_target),
    .access_offset   (access_offset),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_status   (access_status),
    .reg_access      (reg_access),
    .reg_rdata       (reg_rdata),
    .reg_status      (reg_status),
    .cfg_req         (cfg_req),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_status      (cfg_status),
    .capture_writing (capture_active),
    .record_read     (record_read),
    .record_address  (record_read_address),
    .record_high     (record_high),
    .record_valid    (record_valid),
    .record_data     (record_data)
  );

  top_regs u_top_regs (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .reg_access         (reg_access),
    .reg_write          (access_write),
    .reg_offset         (access_offset),
    .reg_wdata          (access_wdata),
    .reg_rdata          (reg_rdata),
    .reg_status         (reg_status),
    .capture_active     (capture_active),
    .capture_incomplete (capture_incomplete),
    .record_ready       (record_ready),
    .power_idle         (power_idle),
    .est_active         (est_active),
    .est_status         (est_status),
    .est_offset         (est_offset),
    .est_delay          (est_delay),
    .est_time           (est_time),
    .energy0            (energy0),
    .energy1            (energy1),
    .corr_early         (corr_early),
    .corr_prompt        (corr_prompt),
    .corr_late          (corr_late),
    .cfg_req            (cfg_req),
    .dly_load           (dly_load),
    .dly_int            (dly_int),
    .dly_frac           (dly_frac),
    .acq_run            (acq_run),
    .cap_auto           (cap_auto),
    .rec_hold           (rec_hold),
    .est_auto           (est_auto),
    .est_apply          (est_apply),
    .cap_once           (cap_once),
    .est_once           (est_once),
    .energy_clear       (energy_clear),
    .energy_snapshot    (energy_snapshot),
    .reference_select   (reference_select),
    .target_select      (target_select),
    .channel_delay      (channel_delay),
    .cycle_count        (cycle_count)
  );

endmodule
