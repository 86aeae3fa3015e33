module capture_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       acq_run,
  input  logic       cap_auto,
  input  logic       rec_hold,
  input  logic       cap_once,
  input  logic       est_auto,
  input  logic       est_once,
  input  logic       channel_acq_run,
  input  logic       power_valid,
  input  logic       est_busy,
  input  logic       est_active,
  input  logic       delay_update,
  output logic       cap_start,
  output logic       record_write,
  output logic [8:0] record_address,
  output logic       capture_active,
  output logic       capture_writing,
  output logic       capture_incomplete,
  output logic       record_ready,
  output logic       record_stale,
  output logic       est_start
);

  typedef enum logic [1:0] {
    CAPTURE_IDLE,
    CAPTURE_WRITING,
    CAPTURE_WAIT_SWAP
  } capture_state_t;

  capture_state_t state;
  logic [2:0]     arm_wait;
  logic           armed;
  logic           cap_once_pending;
  logic           est_once_pending;
  logic           issue;
  logic [4:0]     drain_count;
  logic           drained;
  logic [1:0]     est_busy_history;
  logic           swap;
  logic [4:0]     update_age;
  logic           capture_stale;
  logic           swap_guard;

  // capture requests
  assign issue = (state == CAPTURE_IDLE) & acq_run & ~rec_hold & (cap_auto | cap_once_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_once_pending <= 1'b0;
    end else if (~acq_run | issue) begin
      cap_once_pending <= 1'b0;
    end else if (cap_once) begin
      cap_once_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_start <= 1'b0;
    end else begin
      cap_start <= issue;
    end
  end

  // word 0 is the first beat that leaves a partition two cycles after cap_start, which reaches the power records seven cycles after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_wait <= '0;
    end else if (issue) begin
      arm_wait <= 3'd7;
    end else if (arm_wait != 3'd0) begin
      arm_wait <= arm_wait - 3'd1;
    end
  end

  assign armed = (arm_wait == 3'd0);
  assign record_write = (state == CAPTURE_WRITING) & armed & power_valid;

  // a stopped acquisition has left every partition twenty cycles after acq_run fell there
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (channel_acq_run) begin
      drain_count <= '0;
    end else if (drain_count != 5'd20) begin
      drain_count <= drain_count + 5'd1;
    end
  end

  assign drained = ~channel_acq_run & (drain_count == 5'd20);

  // the partitions swap once est_busy is low, so the swap is taken as done after three quiet cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_busy_history <= '0;
    end else begin
      est_busy_history <= {est_busy_history[0], est_busy};
    end
  end

  assign swap = (state == CAPTURE_WAIT_SWAP) & ~est_busy & ~(|est_busy_history);

  // capture state, mirroring every partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CAPTURE_IDLE;
      record_address <= '0;
      capture_incomplete <= 1'b0;
    end else begin
      case (state)
        CAPTURE_IDLE: begin
          if (issue) begin
            state <= CAPTURE_WRITING;
            record_address <= '0;
            capture_incomplete <= 1'b0;
          end
        end
        CAPTURE_WRITING: begin
          if (record_write) begin
            record_address <= record_address + 9'd1;
            if (record_address == 9'd511) begin
              state <= CAPTURE_WAIT_SWAP;
            end
          end else if (drained) begin
            state <= CAPTURE_IDLE;
            capture_incomplete <= 1'b1;
          end
        end
        default: begin
          if (swap) begin
            state <= CAPTURE_IDLE;
          end
        end
      endcase
    end
  end

  assign capture_active = (state != CAPTURE_IDLE);
  assign capture_writing = (state == CAPTURE_WRITING);

  // stale record tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_age <= 5'd31;
    end else if (delay_update) begin
      update_age <= '0;
    end else if (update_age != 5'd31) begin
      update_age <= update_age + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_stale <= 1'b0;
    end else if (cap_start) begin
      capture_stale <= delay_update | (update_age != 5'd31);
    end else if (capture_active & delay_update) begin
      capture_stale <= 1'b1;
    end
  end

  // an update after the capture but before the pass also marks the record, because the pass would apply an offset
  // measured at the old delay to the new one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_ready <= 1'b0;
      record_stale <= 1'b0;
    end else if (swap) begin
      record_ready <= 1'b1;
      record_stale <= capture_stale | delay_update;
    end else if (est_start) begin
      record_ready <= 1'b0;
    end else if (delay_update) begin
      record_stale <= 1'b1;
    end
  end

  // estimator passes, kept clear of the cycles around a swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_once_pending <= 1'b0;
    end else if (est_start) begin
      est_once_pending <= 1'b0;
    end else if (est_once) begin
      est_once_pending <= 1'b1;
    end
  end

  assign swap_guard = (state == CAPTURE_WAIT_SWAP) | (capture_writing & (record_address >= 9'd496));
  assign est_start = record_ready & (est_auto | est_once_pending) & ~est_active & ~swap_guard;

endmodule
