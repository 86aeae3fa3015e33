module ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        request_start,
  input  logic        request_write,
  input  logic [2:0]  request_target,
  input  logic [11:0] request_offset,
  input  logic [15:0] request_wdata,
  output logic        request_done,
  output logic [1:0]  request_status,
  output logic [15:0] request_rdata,
  output logic        main_in_reset,
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_start,
  output logic        access_write,
  output logic [2:0]  access_target,
  output logic [11:0] access_offset,
  output logic [15:0] access_wdata,
  input  logic        access_done,
  input  logic [15:0] access_rdata,
  input  logic [1:0]  access_status
);

  localparam logic [1:0] STATUS_RESET = 2'd2;

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_WAIT_IDLE,
    RING_WAIT_ACK
  } ring_state_t;

  typedef enum logic [1:0] {
    MAIN_IDLE,
    MAIN_ACCESS,
    MAIN_ACK
  } main_state_t;

  ring_state_t ring_state;
  logic        request;
  logic        request_tag;
  logic        payload_write;
  logic [2:0]  payload_target;
  logic [11:0] payload_offset;
  logic [15:0] payload_wdata;
  logic        ack_sync;
  logic        idle_sync;
  logic        waiting;
  logic        issue;
  logic        acknowledged;

  main_state_t main_state;
  logic        request_sync;
  logic        access_tag;
  logic        ack;
  logic        main_idle;
  logic [15:0] result_rdata;
  logic [1:0]  result_status;

  // ring side
  cdc_sync #(.WIDTH(3)) u_ring_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  ({~rst_n, main_idle, ack}),
    .data_out ({main_in_reset, idle_sync, ack_sync})
  );

  // after ring_rst_n nothing is issued until the main side reports idle, so a late acknowledge is never taken for a new access
  assign waiting = (request_start & (ring_state == RING_IDLE)) | (ring_state == RING_WAIT_IDLE);
  assign issue = waiting & ~main_in_reset & idle_sync;
  assign acknowledged = (ring_state == RING_WAIT_ACK) & ack_sync & (access_tag == request_tag);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
      request_tag <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE, RING_WAIT_IDLE: begin
          if (issue) begin
            ring_state <= RING_WAIT_ACK;
            request <= 1'b1;
            request_tag <= ~request_tag;
          end else if (waiting & ~main_in_reset) begin
            ring_state <= RING_WAIT_IDLE;
          end else begin
            ring_state <= RING_IDLE;
          end
        end
        default: begin
          if (acknowledged | main_in_reset) begin
            ring_state <= RING_IDLE;
            request <= 1'b0;
          end
        end
      endcase
    end
  end

  // payload flops have no reset and change only at an issue, so an access pending across ring_rst_n is performed as sent
  always_ff @(posedge ring_clk) begin
    if (issue) begin
      payload_write <= request_write;
      payload_target <= request_target;
      payload_offset <= request_offset;
      payload_wdata <= request_wdata;
    end
  end

  assign request_done = acknowledged | (main_in_reset & (waiting | (ring_state == RING_WAIT_ACK)));
  assign request_status = acknowledged ? result_status : STATUS_RESET;
  assign request_rdata = result_rdata;

  // main side
  cdc_sync #(.WIDTH(1)) u_main_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_state <= MAIN_IDLE;
      access_start <= 1'b0;
      ack <= 1'b0;
      main_idle <= 1'b0;
    end else begin
      access_start <= 1'b0;
      main_idle <= (main_state == MAIN_IDLE) & ~request_sync & ~ack;
      case (main_state)
        MAIN_IDLE: begin
          if (request_sync) begin
            main_state <= MAIN_ACCESS;
            access_start <= 1'b1;
          end
        end
        MAIN_ACCESS: begin
          if (access_done) begin
            main_state <= MAIN_ACK;
            ack <= 1'b1;
          end
        end
        default: begin
          if (~request_sync) begin
            main_state <= MAIN_IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // the payload has been stable for two cycles when request_sync rises. The tag has no reset: cleared by
  // rst_n, it would change the ring side's acknowledge between ring edges while ack_sync is still high.
  always_ff @(posedge clk) begin
    if ((main_state == MAIN_IDLE) & request_sync) begin
      access_tag <= request_tag;
      access_write <= payload_write;
      access_target <= payload_target;
      access_offset <= payload_offset;
      access_wdata <= payload_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access_done) begin
      result_rdata <= access_rdata;
      result_status <= access_status;
    end
  end

endmodule
