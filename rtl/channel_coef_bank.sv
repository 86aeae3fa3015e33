module channel_coef_bank (
  input  logic             clk,
  input  logic             register_clk,
  input  logic             rst_n,
  input  logic             dly_load,
  input  logic [3:0]       dly_int,
  input  logic [5:0]       dly_frac,
  input  logic             acq_start,
  input  logic             reload_request,
  input  logic [3:0]       delay_int,
  input  logic [5:0]       delay_phase,
  input  logic             ring_request,
  input  logic             ring_write,
  input  logic [8:0]       ring_index,
  input  logic [15:0]      ring_write_data,
  output logic             ring_done,
  output logic [15:0]      ring_read_data,
  input  logic             switch_taken,
  output logic             switch_pending,
  output logic             reload_read,
  output logic             reload_read_done,
  output logic [3:0]       pending_delay,
  output logic [7:0][15:0] pending_taps,
  output logic             reload_busy,
  output logic             active
);

  logic                   reload_queued;
  logic [5:0]             reload_phase;
  logic                   reload_fresh;
  logic                   ring_queued;
  logic                   ring_waiting;
  logic                   ring_issue;
  logic                   ring_read_flight;
  logic                   ring_read_ready;
  logic                   active_phase_write;
  logic [5:0]             macro_address;
  logic [63:0]            macro_write_data;
  logic [63:0]            macro_bit_mask;
  logic [1:0]             macro_enable;
  logic [1:0]             macro_write;
  logic [63:0]            macro_read_data [2];
  logic [63:0]            coef_word [2];
  logic [7:0][15:0]       staging;
  logic [3:0][15:0]       ring_lanes;

  // reload wins over a ring access, which waits in ring_queued
  assign reload_read = dly_load | acq_start | reload_queued;
  assign reload_phase = dly_load ? dly_frac : delay_phase;
  assign ring_waiting = ring_request | ring_queued;
  assign ring_issue = ring_waiting & ~reload_read;
  assign active_phase_write = ring_issue & ring_write & (ring_index[8:3] == delay_phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_queued <= 1'b0;
      ring_queued <= 1'b0;
      reload_read_done <= 1'b0;
      reload_fresh <= 1'b0;
      switch_pending <= 1'b0;
      ring_read_flight <= 1'b0;
      ring_read_ready <= 1'b0;
      pending_delay <= 4'd0;
    end else begin
      reload_queued <= reload_request | active_phase_write;
      ring_queued <= ring_waiting & reload_read;
      reload_read_done <= reload_read;
      reload_fresh <= reload_read_done;
      switch_pending <= reload_read | (switch_pending & ~switch_taken);
      ring_read_flight <= ring_issue & ~ring_write;
      ring_read_ready <= ring_read_flight;
      if (reload_read) begin
        pending_delay <= dly_load ? dly_int : delay_int;
      end
    end
  end

  assign reload_busy = reload_queued | switch_pending;
  assign active = reload_read | reload_read_done | reload_fresh | ring_waiting | ring_read_flight | ring_read_ready;

  // macros, taps 0 to 3 in the first and 4 to 7 in the second
  assign macro_address = reload_read ? reload_phase : ring_index[8:3];
  assign macro_write_data = {4{ring_write_data}};

  // shift the lane mask into place, since an indexed part-select write comes back from synthesis as an out-of-range read
  assign macro_bit_mask = 64'hffff << {ring_index[1:0], 4'd0};

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign macro_enable[m] = reload_read | (ring_issue & (ring_index[2] == m[0]));
    assign macro_write[m] = ring_issue & ring_write & (ring_index[2] == m[0]);

    sram_64x64 u_sram (
      .clk        (register_clk),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_address),
      .write_data (macro_write_data),
      .bit_mask   (macro_bit_mask),
      .read_data  (macro_read_data[m])
    );

    always_ff @(posedge register_clk) begin
      coef_word[m] <= macro_read_data[m];
    end
  end

  // staging keeps the reloaded phase until a sample takes it, since a ring read reuses coef_word
  always_ff @(posedge register_clk) begin
    if (reload_fresh) begin
      staging <= {coef_word[1], coef_word[0]};
    end
  end

  assign pending_taps = reload_fresh ? {coef_word[1], coef_word[0]} : staging;

  // ring response
  assign ring_lanes = ring_index[2] ? coef_word[1] : coef_word[0];
  assign ring_read_data = ring_lanes[ring_index[1:0]];
  assign ring_done = (ring_issue & ring_write) | ring_read_ready;

endmodule
