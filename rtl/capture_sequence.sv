module capture_sequence (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cap_start,
  input  logic       acq_run,
  input  logic       pipeline_empty,
  input  logic       sample_valid,
  input  logic       rec_read,
  input  logic [8:0] rec_addr,
  output logic       begin_capture,
  output logic       write_now,
  output logic [8:0] word_count,
  output logic       swap,
  output logic       read_bank,
  output logic       capture_active,
  output logic       capture_full,
  output logic       capture_queued,
  output logic       capture_incomplete
);

  logic last_word;
  logic boundary;
  logic follow;
  logic start;
  logic abort;

  // a pass holds the read bank from its first read to its last, and its read of word 511 is the record boundary
  assign boundary = ~rec_read | (&rec_addr);

  assign start = cap_start & ~capture_active;
  assign write_now = capture_active & ~capture_full & sample_valid;
  assign last_word = write_now & (&word_count);
  assign swap = (last_word | capture_full) & boundary;
  assign follow = swap & (capture_queued | cap_start) & acq_run;
  assign abort = capture_active & ~capture_full & ~acq_run & pipeline_empty;
  assign begin_capture = start | follow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_active <= 1'b0;
      capture_queued <= 1'b0;
      capture_full <= 1'b0;
      capture_incomplete <= 1'b0;
      word_count <= 9'd0;
      read_bank <= 1'b0;
    end else begin
      if (start) begin
        capture_active <= 1'b1;
      end else if (abort | (swap & ~follow)) begin
        capture_active <= 1'b0;
      end

      if (swap | abort) begin
        capture_queued <= 1'b0;
      end else if (cap_start & capture_active) begin
        capture_queued <= 1'b1;
      end

      if (swap) begin
        capture_full <= 1'b0;
      end else if (last_word) begin
        capture_full <= 1'b1;
      end

      if (begin_capture) begin
        capture_incomplete <= 1'b0;
      end else if (abort) begin
        capture_incomplete <= 1'b1;
      end

      if (begin_capture) begin
        word_count <= 9'd0;
      end else if (write_now) begin
        word_count <= word_count + 9'd1;
      end

      if (swap) begin
        read_bank <= ~read_bank;
      end
    end
  end

endmodule
