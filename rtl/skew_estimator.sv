module skew_estimator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [1:0]       reference_select,
  input  logic [1:0]       target_select,
  input  logic             record_stale,
  input  logic             delay_update,
  input  logic             est_apply,
  input  logic [3:0][9:0]  channel_delay,
  input  logic [15:0]      cycle_count,
  input  logic [3:0][15:0] rec_data,
  output logic             active,
  output logic             rec_read,
  output logic [8:0]       rec_addr,
  output logic [3:0]       dly_load,
  output logic [3:0]       dly_int,
  output logic [5:0]       dly_frac,
  output logic [15:0]      est_status,
  output logic [15:0]      est_offset,
  output logic [9:0]       est_delay,
  output logic [15:0]      est_time,
  output logic [39:0]      corr_early,
  output logic [39:0]      corr_prompt,
  output logic [39:0]      corr_late
);

  logic               est_clk;
  logic               last_read;
  logic               deciding;
  logic               release_pass;
  logic [1:0]         read_reference;
  logic [1:0]         read_target;
  logic               read_stale;
  logic [1:0]         decide_target;
  logic               decide_stale;
  logic [3:1][1:0]    reference_pipe;
  logic [3:1][1:0]    target_pipe;
  logic [6:1]         read_pipe;
  logic [6:1]         first_pipe;
  logic [7:1]         last_pipe;
  logic signed [15:0] reference;
  logic signed [15:0] target;
  logic signed [15:0] reference_prev;
  logic signed [15:0] target_prev;
  logic signed [31:0] product_early;
  logic signed [31:0] product_prompt;
  logic signed [31:0] product_late;
  logic signed [39:0] sum_early;
  logic signed [39:0] sum_prompt;
  logic signed [39:0] sum_late;
  logic [15:0]        time_hold;
  logic               interpolation_done;
  logic signed [7:0]  offset;
  logic [9:0]         new_delay;
  logic               off_peak;
  logic               flat;
  logic               clamped;
  logic               pass_stale;
  logic               apply;
  logic [7:0]         pass_count;

  // estimator root clock gate
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | active),
    .test_enable (scan_en),
    .gated_clk   (est_clk)
  );

  // read sequencer, with the next pass's first address right after the last one
  always_ff @(posedge est_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_read <= 1'b0;
      rec_addr <= '0;
    end else if (start) begin
      rec_read <= 1'b1;
      rec_addr <= '0;
    end else if (rec_read) begin
      rec_addr <= rec_addr + 9'd1;
      if (last_read) begin
        rec_read <= 1'b0;
      end
    end
  end

  assign last_read = rec_read & (&rec_addr);

  // the pass that reads and the pass that decides overlap, so each keeps its own context
  always_ff @(posedge est_clk) begin
    if (start) begin
      read_reference <= reference_select;
      read_target <= target_select;
    end
  end

  always_ff @(posedge est_clk) begin
    if (last_read) begin
      decide_target <= read_target;
    end
  end

  // any delay update before the decision makes the pass stale, its own dly_load comes after
  always_ff @(posedge est_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stale <= 1'b0;
    end else if (start) begin
      read_stale <= record_stale | delay_update;
    end else if (delay_update) begin
      read_stale <= 1'b1;
    end
  end

  always_ff @(posedge est_clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_stale <= 1'b0;
    end else if (last_read) begin
      decide_stale <= read_stale | delay_update;
    end else if (delay_update) begin
      decide_stale <= 1'b1;
    end
  end

  always_ff @(posedge est_clk or negedge rst_n) begin
    if (!rst_n) begin
      deciding <= 1'b0;
      release_pass <= 1'b0;
    end else begin
      release_pass <= interpolation_done;
      if (last_read) begin
        deciding <= 1'b1;
      end else if (release_pass) begin
        deciding <= 1'b0;
      end
    end
  end

  assign active = rec_read | deciding;

  // read pipeline markers, stage k is k cycles after rec_read at the partition port
  always_ff @(posedge est_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[5:1], rec_read};
      first_pipe <= {first_pipe[5:1], rec_read & (rec_addr == 9'd0)};
      last_pipe <= {last_pipe[6:1], last_read};
    end
  end

  // the channel choice travels with each read
  always_ff @(posedge est_clk) begin
    reference_pipe <= {reference_pipe[2:1], read_reference};
    target_pipe <= {target_pipe[2:1], read_target};
  end

  // record input registers, with the channels chosen ahead of them to keep the select out of the multiply stage
  always_ff @(posedge est_clk) begin
    if (read_pipe[3]) begin
      reference <= rec_data[reference_pipe[3]];
      target <= rec_data[target_pipe[3]];
    end
  end

  // previous samples, cleared after word 511 so that word 0 adds nothing to E and L
  always_ff @(posedge est_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_prev <= '0;
      target_prev <= '0;
    end else if (read_pipe[4]) begin
      reference_prev <= last_pipe[4] ? 16'sd0 : reference;
      target_prev <= last_pipe[4] ? 16'sd0 : target;
    end
  end

  // E takes r[i-1] t[i], P takes r[i] t[i], L takes r[i] t[i-1]
  signed_multiplier u_multiplier_early (
    .clk           (est_clk),
    .enable_first  (read_pipe[4]),
    .enable_second (read_pipe[5]),
    .multiplicand  (reference_prev),
    .multiplier    (target),
    .product       (product_early)
  );

  signed_multiplier u_multiplier_prompt (
    .clk           (est_clk),
    .enable_first  (read_pipe[4]),
    .enable_second (read_pipe[5]),
    .multiplicand  (reference),
    .multiplier    (target),
    .product       (product_prompt)
  );

  signed_multiplier u_multiplier_late (
    .clk           (est_clk),
    .enable_first  (read_pipe[4]),
    .enable_second (read_pipe[5]),
    .multiplicand  (reference),
    .multiplier    (target_prev),
    .product       (product_late)
  );

  // correlation accumulators
  // the first word of a pass loads its product, so passes need no clear cycle between them
  always_ff @(posedge est_clk) begin
    if (read_pipe[6]) begin
      sum_early <= (first_pipe[6] ? 40'sd0 : sum_early) + 40'(product_early);
      sum_prompt <= (first_pipe[6] ? 40'sd0 : sum_prompt) + 40'(product_prompt);
      sum_late <= (first_pipe[6] ? 40'sd0 : sum_late) + 40'(product_late);
    end
  end

  always_ff @(posedge est_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_early <= '0;
      corr_prompt <= '0;
      corr_late <= '0;
    end else if (last_pipe[7]) begin
      corr_early <= sum_early;
      corr_prompt <= sum_prompt;
      corr_late <= sum_late;
    end
  end

  // cycle in which word 511 leaves the capture SRAM
  always_ff @(posedge est_clk) begin
    if (last_pipe[2]) begin
      time_hold <= cycle_count;
    end
  end

  peak_interpolator u_peak_interpolator (
    .clk           (est_clk),
    .rst_n         (rst_n),
    .start         (last_pipe[7]),
    .early         (sum_early),
    .prompt        (sum_prompt),
    .late          (sum_late),
    .current_delay (channel_delay[decide_target]),
    .done          (interpolation_done),
    .offset        (offset),
    .new_delay     (new_delay),
    .off_peak      (off_peak),
    .flat          (flat),
    .clamped       (clamped)
  );

  // results and the delay update to the target, with an update in the deciding cycle still counted
  assign pass_stale = decide_stale | delay_update;
  assign apply = est_apply & ~pass_stale;

  always_ff @(posedge est_clk or negedge rst_n) begin
    if (!rst_n) begin
      dly_load <= '0;
      dly_int <= '0;
      dly_frac <= '0;
      pass_count <= '0;
      est_status <= '0;
      est_offset <= '0;
      est_delay <= '0;
      est_time <= '0;
    end else if (interpolation_done) begin
      dly_load <= apply ? (4'b0001 << decide_target) : 4'b0000;
      dly_int <= new_delay[9:6];
      dly_frac <= new_delay[5:0];
      pass_count <= pass_count + 8'd1;
      est_status <= {pass_count + 8'd1, 3'b000, apply, pass_stale, clamped, flat, off_peak};
      est_offset <= 16'(offset);
      est_delay <= new_delay;
      est_time <= time_hold;
    end else begin
      dly_load <= '0;
    end
  end

endmodule
