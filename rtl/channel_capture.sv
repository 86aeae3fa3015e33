module channel_capture (
  input  logic        clk,
  input  logic        register_clk,
  input  logic        rst_n,
  input  logic        cap_start,
  input  logic        acq_run,
  input  logic        pipeline_empty,
  input  logic        sample_valid,
  input  logic [15:0] sample_data,
  input  logic        rec_read,
  input  logic [8:0]  rec_addr,
  input  logic        ring_read,
  input  logic [8:0]  ring_addr,
  output logic [15:0] rec_data,
  output logic        read_bank,
  output logic        capture_active,
  output logic        capture_incomplete,
  output logic        read_active,
  output logic [15:0] idle_count
);

  logic        write_now;
  logic [8:0]  word_count;
  logic        read_now;
  logic [8:0]  read_address;
  logic        read_select;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [8:0]  bank_address [2];
  logic [15:0] bank_read_data [2];

  // capture sequence, of which the top keeps a copy one cycle ahead
  capture_sequence u_sequence (
    .clk                (clk),
    .rst_n              (rst_n),
    .cap_start          (cap_start),
    .acq_run            (acq_run),
    .pipeline_empty     (pipeline_empty),
    .sample_valid       (sample_valid),
    .rec_read           (rec_read),
    .rec_addr           (rec_addr),
    .begin_capture      (),
    .write_now          (write_now),
    .word_count         (word_count),
    .swap               (),
    .read_bank          (read_bank),
    .capture_active     (capture_active),
    .capture_full       (),
    .capture_queued     (),
    .capture_incomplete (capture_incomplete)
  );

  // record reads, the estimator first
  assign read_now = rec_read | ring_read;
  assign read_address = rec_read ? rec_addr : ring_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 1'b0;
      read_active <= 1'b0;
    end else begin
      if (read_now) begin
        read_select <= read_bank;
      end
      read_active <= read_now;
    end
  end

  // ping-pong pair
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_enable[b] = (read_bank == b[0]) ? read_now : write_now;
    assign bank_write[b] = (read_bank != b[0]) & write_now;
    assign bank_address[b] = (read_bank == b[0]) ? read_address : word_count;

    sram_512x16 u_sram (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (sample_data),
      .bit_mask   (16'hffff),
      .read_data  (bank_read_data[b])
    );
  end

  // cycles of a running acquisition in which a bank was not accessed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 16'd0;
    end else if (acq_run & ~(&bank_enable)) begin
      idle_count <= idle_count + 16'd1;
    end
  end

  // the record read register also drives the rec_data port, so its only logic is the bank select
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= 16'd0;
    end else begin
      rec_data <= read_select ? bank_read_data[1] : bank_read_data[0];
    end
  end

endmodule
