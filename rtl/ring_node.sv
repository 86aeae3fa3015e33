module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        request_start,
  output logic        request_write,
  output logic [2:0]  request_target,
  output logic [11:0] request_offset,
  output logic [15:0] request_wdata,
  input  logic        request_done,
  input  logic [1:0]  request_status,
  input  logic [15:0] request_rdata,
  input  logic        main_in_reset
);

  localparam logic [7:0] NODE_ID = 8'h01;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_DECODE = 2'd3;

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_RECEIVE,
    NODE_EXECUTE,
    NODE_BRIDGE,
    NODE_READY,
    NODE_RESPOND
  } node_state_t;

  logic        in_valid;
  logic [7:0]  in_data;
  logic        previous_valid;
  logic        started;
  logic        unsynced;
  logic        byte_valid;
  logic [2:0]  byte_index;
  logic        frame_forward;
  logic        frame_id_match;
  logic        frame_start;
  logic        frame_continue;
  logic        frame_end;
  logic        frame_short;
  logic        frame_long;
  logic        second_byte;
  logic        request_seen;
  logic        request_ahead;
  logic        responding;
  logic        forward;
  node_state_t node_state;
  logic [3:0]  target;
  logic [7:0]  offset_high;
  logic [7:0]  offset_low;
  logic [15:0] data;
  logic [1:0]  status;
  logic [2:0]  response_index;
  logic        response_start;
  logic [7:0]  response_byte;
  logic        local_register;
  logic        out_valid;
  logic        overrun;
  logic        overrun_set;
  logic        overrun_clear;

  // input registers, which also sample during reset so that a frame running across the release is recognized
  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
    previous_valid <= in_valid;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  // frame boundaries, skipping a frame whose first byte arrived before the node left reset
  assign byte_valid = in_valid & started;
  assign frame_start = byte_valid & ~previous_valid;
  assign frame_continue = byte_valid & previous_valid & ~unsynced;
  assign frame_end = ~byte_valid;
  assign second_byte = frame_continue & (byte_index == 3'd0);
  assign request_seen = second_byte & frame_forward & frame_id_match & ~in_data[6];
  assign responding = (node_state == NODE_RESPOND);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      unsynced <= 1'b1;
      byte_index <= '0;
      frame_forward <= 1'b0;
      frame_id_match <= 1'b0;
    end else begin
      unsynced <= unsynced & in_valid & (previous_valid | ~started);
      if (frame_start) begin
        byte_index <= '0;
        frame_forward <= ~responding;
        frame_id_match <= (in_data == NODE_ID);
      end else if (frame_continue) begin
        if (byte_index != 3'd6) begin
          byte_index <= byte_index + 3'd1;
        end
        if (request_seen) begin
          frame_forward <= 1'b0;
        end
      end
    end
  end

  // request bytes, and the access once the idle cycle after byte 5 is seen
  assign frame_short = (node_state == NODE_RECEIVE) & ~frame_continue;
  assign frame_long = (node_state == NODE_EXECUTE) & ~frame_end;
  assign local_register = (target == 4'd15) & (offset_high[3:0] == 4'd0) & (offset_low == 8'd0);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      node_state <= NODE_IDLE;
      response_index <= '0;
    end else begin
      case (node_state)
        NODE_IDLE: begin
          if (request_seen) begin
            node_state <= NODE_RECEIVE;
          end
        end
        NODE_RECEIVE: begin
          if (~frame_continue) begin
            node_state <= NODE_IDLE;
          end else if (byte_index == 3'd4) begin
            node_state <= NODE_EXECUTE;
          end
        end
        NODE_EXECUTE: begin
          if (frame_long) begin
            node_state <= NODE_IDLE;
          end else if ((target <= 4'd6) & ~request_done) begin
            node_state <= NODE_BRIDGE;
          end else begin
            node_state <= NODE_READY;
          end
        end
        NODE_BRIDGE: begin
          if (request_done) begin
            node_state <= NODE_READY;
          end
        end
        NODE_READY: begin
          if (response_start) begin
            node_state <= NODE_RESPOND;
            response_index <= 3'd1;
          end
        end
        default: begin
          response_index <= response_index + 3'd1;
          if (response_index == 3'd5) begin
            node_state <= NODE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request_seen & (node_state == NODE_IDLE)) begin
      request_write <= in_data[7];
      target <= in_data[3:0];
    end
    if (frame_continue & (node_state == NODE_RECEIVE)) begin
      case (byte_index)
        3'd1: offset_high <= in_data;
        3'd2: offset_low <= in_data;
        3'd3: data[15:8] <= in_data;
        default: data[7:0] <= in_data;
      endcase
    end
    if ((node_state == NODE_EXECUTE) & frame_end & ~(target <= 4'd6)) begin
      if (~request_write) begin
        data <= local_register ? {14'd0, main_in_reset, overrun} : '0;
      end
      status <= local_register ? STATUS_OK : STATUS_DECODE;
    end
    // the bridge answers RESET in the execute cycle itself while the main domain is in reset
    if (request_done) begin
      status <= request_status;
      if (~request_write) begin
        data <= (request_status == STATUS_OK) ? request_rdata : '0;
      end
    end
  end

  assign request_start = (node_state == NODE_EXECUTE) & frame_end & (target <= 4'd6);
  assign request_target = target[2:0];
  assign request_offset = {offset_high[3:0], offset_low};
  assign request_wdata = data;

  // a request of the wrong length, a request while another is in progress, or a frame arriving during a response
  assign overrun_set = frame_short | frame_long | (frame_start & responding) | (request_seen & (node_state != NODE_IDLE));
  assign overrun_clear = (node_state == NODE_EXECUTE) & frame_end & local_register & request_write & data[0];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      overrun <= 1'b0;
    end else if (overrun_set) begin
      overrun <= 1'b1;
    end else if (overrun_clear) begin
      overrun <= 1'b0;
    end
  end

  // byte 0 of a request is held back by looking at byte 1 on the port, which the input register takes in the same edge
  assign request_ahead = (in_data == NODE_ID) & ring_in_valid & ~ring_in_data[6];

  // response bytes, or bytes forwarded one ring cycle after the input register took them
  assign response_start = (node_state == NODE_READY) & ~in_valid & ~ring_in_valid & ~out_valid;
  assign forward = (frame_start & ~responding & ~request_ahead) | (frame_continue & frame_forward & ~request_seen);

  always_comb begin
    case (response_index)
      3'd1: response_byte = {request_write, 1'b1, status, target};
      3'd2: response_byte = offset_high;
      3'd3: response_byte = offset_low;
      3'd4: response_byte = data[15:8];
      default: response_byte = data[7:0];
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      out_valid <= responding | response_start | forward;
      if (responding) begin
        ring_out_data <= response_byte;
      end else if (response_start) begin
        ring_out_data <= NODE_ID;
      end else if (forward) begin
        ring_out_data <= in_data;
      end
    end
  end

  assign ring_out_valid = out_valid;

endmodule
