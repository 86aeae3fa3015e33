module channel_regs #(
  parameter int EQ_TAPS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    request,
  input  logic                    write,
  input  logic [11:0]             address,
  input  logic [15:0]             write_data,
  output logic                    cfg_ack,
  output logic [15:0]             cfg_rdata,
  output logic [1:0]              cfg_status,
  input  logic                    dly_load,
  input  logic [3:0]              dly_int,
  input  logic [5:0]              dly_frac,
  input  logic                    rec_read,
  input  logic                    read_bank,
  input  logic                    capture_active,
  input  logic                    capture_incomplete,
  input  logic [15:0]             record_idle,
  input  logic                    reload_busy,
  output logic                    coef_request,
  input  logic                    coef_done,
  input  logic [15:0]             coef_read_data,
  output logic                    record_read,
  input  logic [15:0]             record_data,
  output logic                    reload_request,
  output logic [3:0]              delay_int,
  output logic [5:0]              delay_phase,
  output logic [EQ_TAPS-1:0][15:0] eq_taps,
  output logic                    active
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_DECODE = 2'd3;

  logic        access;
  logic        coef_wait;
  logic        record_wait;
  logic        record_ready;
  logic        hit_control;
  logic        hit_delay;
  logic        hit_status;
  logic        hit_idle;
  logic        hit_eq;
  logic        hit_coef;
  logic        hit_record;
  logic        decode_error;
  logic        record_busy;
  logic        respond_now;
  logic        respond;
  logic        register_write;
  logic        delay_tie;
  logic        delay_write;
  logic [1:0]  response_status;
  logic [15:0] register_data;
  logic [15:0] response_data;

  // address decode
  assign hit_control = (address == 12'h000);
  assign hit_delay = (address == 12'h001);
  assign hit_status = (address == 12'h002);
  assign hit_idle = (address == 12'h003);
  assign hit_eq = (address[11:3] == 9'h001) & (32'(address[2:0]) < EQ_TAPS);
  assign hit_coef = (address[11:9] == 3'b001);
  assign hit_record = (address[11:9] == 3'b010);
  assign decode_error = ~(hit_control | hit_delay | hit_status | hit_idle | hit_eq | hit_coef | hit_record) |
                        (write & (hit_status | hit_idle | hit_record));
  assign record_busy = rec_read;

  // access one cycle after the port register, so the acknowledge leaves 3 cycles after cfg_req
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      delay_tie <= 1'b0;
      coef_wait <= 1'b0;
      record_wait <= 1'b0;
      record_ready <= 1'b0;
    end else begin
      access <= request;
      delay_tie <= dly_load;
      coef_wait <= (coef_request | coef_wait) & ~coef_done;
      record_wait <= record_read;
      record_ready <= record_wait;
    end
  end

  assign coef_request = access & hit_coef;
  assign record_read = access & hit_record & ~write & ~record_busy;
  assign respond_now = access & ~hit_coef & ~record_read;
  assign respond = respond_now | coef_done | record_ready;
  assign register_write = access & write & ~decode_error;

  // a DELAY write whose request came with a dly_load is dropped, as the dly_load acted a cycle earlier
  assign delay_write = register_write & hit_delay & ~delay_tie;
  assign reload_request = delay_write | (register_write & hit_control & write_data[0]);

  always_comb begin
    register_data = 16'd0;
    if (hit_delay) begin
      register_data = {6'd0, delay_phase, delay_int};
    end else if (hit_status) begin
      register_data = {12'd0, reload_busy, capture_incomplete, capture_active, read_bank};
    end else if (hit_idle) begin
      register_data = record_idle;
    end else if (hit_eq) begin
      register_data = eq_taps[address[2:0]];
    end
  end

  // a response that comes after a wait is always OK, as only a performed access waits
  always_comb begin
    if (~access) begin
      response_status = STATUS_OK;
    end else if (decode_error) begin
      response_status = STATUS_DECODE;
    end else if (hit_record & record_busy) begin
      response_status = STATUS_BUSY;
    end else begin
      response_status = STATUS_OK;
    end
  end

  always_comb begin
    if (write | (response_status != STATUS_OK)) begin
      response_data = 16'd0;
    end else if (hit_coef) begin
      response_data = coef_read_data;
    end else if (hit_record) begin
      response_data = record_data;
    end else begin
      response_data = register_data;
    end
  end

  // acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_status <= STATUS_OK;
      cfg_rdata <= 16'd0;
    end else begin
      cfg_ack <= respond;
      cfg_status <= respond ? response_status : STATUS_OK;
      cfg_rdata <= respond ? response_data : 16'd0;
    end
  end

  assign active = request | access | coef_wait | record_wait | record_ready | cfg_ack;

  // delay, where a dly_load wins over a write in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_int <= 4'd0;
      delay_phase <= 6'd0;
    end else if (dly_load) begin
      delay_int <= dly_int;
      delay_phase <= dly_frac;
    end else if (delay_write) begin
      delay_int <= write_data[3:0];
      delay_phase <= write_data[9:4];
    end
  end

  // equalizer taps
  for (genvar k = 0; k < EQ_TAPS; k++) begin : g_eq_tap
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        eq_taps[k] <= (k == 0) ? 16'd16384 : 16'd0;
      end else if (register_write & hit_eq & (address[2:0] == k[2:0])) begin
        eq_taps[k] <= write_data;
      end
    end
  end

endmodule
