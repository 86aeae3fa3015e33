module power_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_request,
  input  logic [8:0]  read_address,
  input  logic        read_high,
  output logic        read_valid,
  output logic [15:0] read_data,
  output logic        access
);

  logic        read_access;
  logic        read_output;
  logic [8:0]  read_address_q;
  logic        read_high_q;
  logic        sram_enable;
  logic [8:0]  sram_address;
  logic [31:0] sram_read_data;
  logic [31:0] read_word;

  // read request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_access <= 1'b0;
      read_output <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_access <= read_request;
      read_output <= read_access;
      read_valid <= read_output;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_address_q <= read_address;
      read_high_q <= read_high;
    end
  end

  // capture writes have the macro to themselves, because reads are refused while a capture runs
  assign sram_enable = write_enable | read_access;
  assign sram_address = write_enable ? write_address : read_address_q;
  assign access = sram_enable;

  sram_512x32 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_enable),
    .address    (sram_address),
    .write_data (write_data),
    .bit_mask   ('1),
    .read_data  (sram_read_data)
  );

  // output register beside the macro
  always_ff @(posedge clk) begin
    if (read_output) begin
      read_word <= sram_read_data;
    end
  end

  assign read_data = read_high_q ? read_word[31:16] : read_word[15:0];

endmodule
