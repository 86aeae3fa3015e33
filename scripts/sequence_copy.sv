module sequence_copy_tb;

  elkins_dpe_tb bench ();

  `define SEQUENCE_STATE(path) {path.capture_active, path.capture_full, path.capture_queued, \
                                path.capture_incomplete, path.read_bank, path.word_count}

  logic [13:0] copy_state;
  logic [3:0][13:0] channel_state;
  logic        copy_valid = 1'b0;
  int          compared = 0;
  int          mismatches = 0;
  int          cycle = 0;

  // the top's copy in one cycle must equal every partition's sequence in the next
  always @(posedge bench.dut.clk) begin
    cycle++;
    channel_state[0] = `SEQUENCE_STATE(bench.dut.u_channel0.u_capture.u_sequence);
    channel_state[1] = `SEQUENCE_STATE(bench.dut.u_channel1.u_capture.u_sequence);
    channel_state[2] = `SEQUENCE_STATE(bench.dut.u_channel2.u_capture.u_sequence);
    channel_state[3] = `SEQUENCE_STATE(bench.dut.u_channel3.u_capture.u_sequence);
    if (copy_valid && bench.dut.u_channel0.reset_n === 1'b1) begin
      compared++;
      for (int c = 0; c < 4; c++) begin
        if (channel_state[c] !== copy_state) begin
          mismatches++;
          if (mismatches <= 10)
            $display("COPY MISMATCH cycle %0d channel %0d: partition %b, top copy one cycle before %b",
                     cycle, c, channel_state[c], copy_state);
        end
      end
    end
    copy_state = `SEQUENCE_STATE(bench.dut.u_capture_control.u_sequence);
    copy_valid = (bench.dut.main_rst_n === 1'b1);
  end

  final begin
    $display("COPY CHECK compared %0d cycles, %0d mismatches", compared, mismatches);
  end

endmodule
