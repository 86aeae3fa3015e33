module capture_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acq_run,
  input  logic        cap_auto,
  input  logic        rec_hold,
  input  logic        cap_once,
  input  logic        est_auto,
  input  logic        est_once,
  input  logic        channel_acq_run,
  input  logic        channel_valid,
  input  logic        rec_read,
  input  logic [8:0]  rec_addr,
  input  logic        delay_update,
  input  logic [1:0]  power_access,
  output logic        cap_start,
  output logic        record_write,
  output logic [8:0]  record_address,
  output logic        capture_active,
  output logic        capture_incomplete,
  output logic        record_ready,
  output logic        record_stale,
  output logic        est_start,
  output logic [15:0] power_idle
);

  logic        accepted;
  logic [13:1] accepted_history;
  logic        output_valid;
  logic        pipeline_empty;
  logic        begin_capture;
  logic        write_now;
  logic [8:0]  word_count;
  logic        swap;
  logic        capture_running;
  logic        capture_full;
  logic        capture_queued;
  logic        near_end;
  logic        cap_once_pending;
  logic        est_once_pending;
  logic        issue;
  logic [6:1]  write_pipe;
  logic [6:1]  restart_pipe;
  logic [4:0]  update_age;
  logic        capture_stale;
  logic        record_stale_held;

  // every partition stage carries its valid bit, so a sample accepted here leaves each partition 14 cycles later
  assign accepted = channel_valid & channel_acq_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_history <= '0;
    end else begin
      accepted_history <= {accepted_history[12:1], accepted};
    end
  end

  assign output_valid = accepted_history[13];
  assign pipeline_empty = ~(accepted | (|accepted_history));

  // the partitions' capture sequence one cycle ahead, from the inputs before their port registers
  capture_sequence u_sequence (
    .clk                (clk),
    .rst_n              (rst_n),
    .cap_start          (cap_start),
    .acq_run            (channel_acq_run),
    .pipeline_empty     (pipeline_empty),
    .sample_valid       (output_valid),
    .rec_read           (rec_read),
    .rec_addr           (rec_addr),
    .begin_capture      (begin_capture),
    .write_now          (write_now),
    .word_count         (word_count),
    .swap               (swap),
    .read_bank          (),
    .capture_active     (capture_running),
    .capture_full       (capture_full),
    .capture_queued     (capture_queued),
    .capture_incomplete (capture_incomplete)
  );

  // capture requests, queued behind a running capture once it has at most 8 words left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_once_pending <= 1'b0;
    end else if (~acq_run | issue) begin
      cap_once_pending <= 1'b0;
    end else if (cap_once) begin
      cap_once_pending <= 1'b1;
    end
  end

  assign near_end = capture_full | (&word_count[8:3]);
  assign issue = acq_run & ~rec_hold & (cap_auto | cap_once_pending) & ~cap_start &
                 (~capture_running | (near_end & ~capture_queued));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_start <= 1'b0;
    end else begin
      cap_start <= issue;
    end
  end

  // power-record writer, 5 cycles behind the partitions' record writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pipe <= '0;
      restart_pipe <= '0;
    end else begin
      write_pipe <= {write_pipe[5:1], write_now};
      restart_pipe <= {restart_pipe[5:1], begin_capture & ~capture_running};
    end
  end

  assign record_write = write_pipe[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_address <= '0;
    end else if (restart_pipe[6]) begin
      record_address <= '0;
    end else if (record_write) begin
      record_address <= record_address + 9'd1;
    end
  end

  // a capture stays active until its last power-record word is written, so ring reads and hold effective wait for it
  assign capture_active = capture_running | (|write_pipe);

  // cycles of a running acquisition in which a power-record macro was not accessed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_idle <= 16'd0;
    end else if (channel_acq_run & ~(&power_access)) begin
      power_idle <= power_idle + 16'd1;
    end
  end

  // stale record tracking, with the capture start two cycles before word 0 can be written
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
    end else if (begin_capture) begin
      capture_stale <= delay_update | (update_age != 5'd31);
    end else if (capture_running & delay_update) begin
      capture_stale <= 1'b1;
    end
  end

  // an update after the capture but before the pass also marks the record, because the pass would apply an offset
  // measured at the old delay to the new one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_ready <= 1'b0;
      record_stale_held <= 1'b0;
    end else if (swap) begin
      record_ready <= ~est_start;
      record_stale_held <= capture_stale | delay_update;
    end else if (est_start) begin
      record_ready <= 1'b0;
    end else if (delay_update) begin
      record_stale_held <= 1'b1;
    end
  end

  assign record_stale = swap ? capture_stale : record_stale_held;

  // estimator passes, one right after another at the record boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_once_pending <= 1'b0;
    end else if (est_start) begin
      est_once_pending <= 1'b0;
    end else if (est_once) begin
      est_once_pending <= 1'b1;
    end
  end

  assign est_start = (record_ready | swap) & (est_auto | est_once_pending) & (~rec_read | (&rec_addr));

endmodule
