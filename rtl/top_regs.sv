module top_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            reg_access,
  input  logic            reg_write,
  input  logic [11:0]     reg_offset,
  input  logic [15:0]     reg_wdata,
  output logic [15:0]     reg_rdata,
  output logic [1:0]      reg_status,
  input  logic            capture_active,
  input  logic            capture_incomplete,
  input  logic            record_ready,
  input  logic [15:0]     power_idle,
  input  logic            est_active,
  input  logic [15:0]     est_status,
  input  logic [15:0]     est_offset,
  input  logic [9:0]      est_delay,
  input  logic [15:0]     est_time,
  input  logic [63:0]     energy0,
  input  logic [63:0]     energy1,
  input  logic [39:0]     corr_early,
  input  logic [39:0]     corr_prompt,
  input  logic [39:0]     corr_late,
  input  logic [3:0]      cfg_req,
  input  logic [3:0]      dly_load,
  input  logic [3:0]      dly_int,
  input  logic [5:0]      dly_frac,
  output logic            acq_run,
  output logic            cap_auto,
  output logic            rec_hold,
  output logic            est_auto,
  output logic            est_apply,
  output logic            cap_once,
  output logic            est_once,
  output logic            energy_clear,
  output logic [1:0]      energy_snapshot,
  output logic [1:0]      reference_select,
  output logic [1:0]      target_select,
  output logic [3:0][9:0] channel_delay,
  output logic [15:0]     cycle_count
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_DECODE = 2'd3;

  localparam logic [11:0] OFFSET_ID = 12'h000;
  localparam logic [11:0] OFFSET_CTRL = 12'h001;
  localparam logic [11:0] OFFSET_CMD = 12'h002;
  localparam logic [11:0] OFFSET_STATUS = 12'h003;
  localparam logic [11:0] OFFSET_EST_CFG = 12'h004;
  localparam logic [11:0] OFFSET_EST_STATUS = 12'h005;
  localparam logic [11:0] OFFSET_EST_OFFSET = 12'h006;
  localparam logic [11:0] OFFSET_EST_DELAY = 12'h007;
  localparam logic [11:0] OFFSET_EST_TIME = 12'h008;
  localparam logic [11:0] OFFSET_CYCLE = 12'h009;
  localparam logic [11:0] OFFSET_POWER_IDLE = 12'h00A;
  localparam logic [11:0] OFFSET_ENERGY0 = 12'h010;
  localparam logic [11:0] OFFSET_ENERGY1 = 12'h014;
  localparam logic [11:0] OFFSET_DELAY = 12'h001;

  logic        write_ctrl;
  logic        write_cmd;
  logic        write_est_cfg;
  logic        readable;
  logic        writable;
  logic [15:0] read_value;

  // access decode
  assign write_ctrl = reg_access & reg_write & (reg_offset == OFFSET_CTRL);
  assign write_cmd = reg_access & reg_write & (reg_offset == OFFSET_CMD);
  assign write_est_cfg = reg_access & reg_write & (reg_offset == OFFSET_EST_CFG);
  assign writable = (reg_offset == OFFSET_CTRL) | (reg_offset == OFFSET_CMD) | (reg_offset == OFFSET_EST_CFG);

  always_comb begin
    readable = 1'b1;
    read_value = '0;
    case (reg_offset)
      OFFSET_ID: read_value = 16'hD9E1;
      OFFSET_CTRL: read_value = {11'd0, est_apply, est_auto, rec_hold, cap_auto, acq_run};
      OFFSET_CMD: read_value = '0;
      OFFSET_STATUS: read_value = {11'd0, record_ready, capture_incomplete, est_active, rec_hold & ~capture_active, capture_active};
      OFFSET_EST_CFG: read_value = {12'd0, target_select, reference_select};
      OFFSET_EST_STATUS: read_value = est_status;
      OFFSET_EST_OFFSET: read_value = est_offset;
      OFFSET_EST_DELAY: read_value = {6'd0, est_delay};
      OFFSET_EST_TIME: read_value = est_time;
      OFFSET_CYCLE: read_value = cycle_count;
      OFFSET_POWER_IDLE: read_value = power_idle;
      12'h010: read_value = energy0[15:0];
      12'h011: read_value = energy0[31:16];
      12'h012: read_value = energy0[47:32];
      12'h013: read_value = energy0[63:48];
      12'h014: read_value = energy1[15:0];
      12'h015: read_value = energy1[31:16];
      12'h016: read_value = energy1[47:32];
      12'h017: read_value = energy1[63:48];
      12'h020: read_value = corr_early[15:0];
      12'h021: read_value = corr_early[31:16];
      12'h022: read_value = 16'(signed'(corr_early[39:32]));
      12'h023: read_value = corr_prompt[15:0];
      12'h024: read_value = corr_prompt[31:16];
      12'h025: read_value = 16'(signed'(corr_prompt[39:32]));
      12'h026: read_value = corr_late[15:0];
      12'h027: read_value = corr_late[31:16];
      12'h028: read_value = 16'(signed'(corr_late[39:32]));
      default: readable = 1'b0;
    endcase
  end

  assign reg_rdata = read_value;
  assign reg_status = (reg_write ? writable : readable) ? STATUS_OK : STATUS_DECODE;

  // read of the lowest energy word takes the snapshot
  assign energy_snapshot[0] = reg_access & ~reg_write & (reg_offset == OFFSET_ENERGY0);
  assign energy_snapshot[1] = reg_access & ~reg_write & (reg_offset == OFFSET_ENERGY1);

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_run <= 1'b0;
      cap_auto <= 1'b0;
      rec_hold <= 1'b0;
      est_auto <= 1'b0;
      est_apply <= 1'b0;
    end else if (write_ctrl) begin
      acq_run <= reg_wdata[0];
      cap_auto <= reg_wdata[1];
      rec_hold <= reg_wdata[2];
      est_auto <= reg_wdata[3];
      est_apply <= reg_wdata[4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_select <= 2'd0;
      target_select <= 2'd1;
    end else if (write_est_cfg) begin
      reference_select <= reg_wdata[1:0];
      target_select <= reg_wdata[3:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_once <= 1'b0;
      est_once <= 1'b0;
      energy_clear <= 1'b0;
    end else begin
      cap_once <= write_cmd & reg_wdata[0];
      est_once <= write_cmd & reg_wdata[1];
      energy_clear <= write_cmd & reg_wdata[2];
    end
  end

  // copy of each channel's DELAY register for the estimator
  for (genvar channel = 0; channel < 4; channel++) begin : g_delay
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_delay[channel] <= '0;
      end else if (dly_load[channel]) begin
        channel_delay[channel] <= {dly_int, dly_frac};
      end else if (cfg_req[channel] & reg_write & (reg_offset == OFFSET_DELAY)) begin
        channel_delay[channel] <= {reg_wdata[3:0], reg_wdata[9:4]};
      end
    end
  end

  // cycle counter, 0 in the first cycle out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

endmodule
