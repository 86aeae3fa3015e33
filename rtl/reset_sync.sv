module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic reset_input_n;
  logic sync_stage1;
  logic sync_stage2;

  // scan_mode also releases the synchronizer flops so they shift like any other
  assign reset_input_n = rst_n_in | scan_mode;

  always_ff @(posedge clk or negedge reset_input_n) begin
    if (!reset_input_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  assign rst_n_out = scan_mode ? 1'b1 : sync_stage2;

endmodule
