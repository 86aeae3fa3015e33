module config_bus (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             access_start,
  input  logic             access_write,
  input  logic [2:0]       access_target,
  input  logic [11:0]      access_offset,
  output logic             access_done,
  output logic [15:0]      access_rdata,
  output logic [1:0]       access_status,
  output logic             reg_access,
  input  logic [15:0]      reg_rdata,
  input  logic [1:0]       reg_status,
  output logic [3:0]       cfg_req,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][15:0] cfg_rdata,
  input  logic [3:0][1:0]  cfg_status,
  input  logic             capture_writing,
  output logic [1:0]       record_read,
  output logic [8:0]       record_address,
  output logic             record_high,
  input  logic [1:0]       record_valid,
  input  logic [1:0][15:0] record_data
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_DECODE = 2'd3;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_REGISTER,
    BUS_CHANNEL,
    BUS_RECORD
  } bus_state_t;

  bus_state_t state;
  logic [1:0] channel;
  logic       record_pair;
  logic       record_refused;

  assign channel = 2'(access_target - 3'd1);
  assign record_pair = access_target[1];
  assign reg_access = access_start & (access_target == 3'd0);

  // power records are read only, and busy while a capture writes them
  assign record_refused = access_write | (access_offset[11:10] != 2'b00) | capture_writing;
  assign record_read[0] = access_start & (access_target == 3'd5) & ~record_refused;
  assign record_read[1] = access_start & (access_target == 3'd6) & ~record_refused;
  assign record_address = access_offset[9:1];
  assign record_high = access_offset[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BUS_IDLE;
      access_done <= 1'b0;
      access_status <= STATUS_OK;
      cfg_req <= '0;
    end else begin
      access_done <= 1'b0;
      cfg_req <= '0;
      case (state)
        BUS_IDLE: begin
          if (access_start) begin
            case (access_target)
              3'd0: begin
                state <= BUS_REGISTER;
              end
              3'd1, 3'd2, 3'd3, 3'd4: begin
                state <= BUS_CHANNEL;
                cfg_req[channel] <= 1'b1;
              end
              default: begin
                if (~record_refused) begin
                  state <= BUS_RECORD;
                end else begin
                  access_done <= 1'b1;
                  access_status <= capture_writing & ~access_write & (access_offset[11:10] == 2'b00) ? STATUS_BUSY : STATUS_DECODE;
                end
              end
            endcase
          end
        end
        BUS_REGISTER: begin
          state <= BUS_IDLE;
          access_done <= 1'b1;
          access_status <= reg_status;
        end
        BUS_CHANNEL: begin
          if (cfg_ack[channel]) begin
            state <= BUS_IDLE;
            access_done <= 1'b1;
            access_status <= cfg_status[channel];
          end
        end
        default: begin
          if (record_valid[record_pair]) begin
            state <= BUS_IDLE;
            access_done <= 1'b1;
            access_status <= STATUS_OK;
          end
        end
      endcase
    end
  end

  // read data, taken in the cycle that ends the access
  always_ff @(posedge clk) begin
    if (state == BUS_REGISTER) begin
      access_rdata <= reg_rdata;
    end else if (state == BUS_CHANNEL) begin
      access_rdata <= cfg_rdata[channel];
    end else if (state == BUS_RECORD) begin
      access_rdata <= record_data[record_pair];
    end
  end

endmodule
