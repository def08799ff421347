// 64b/66b decoding of one descrambled block into eight lanes.
module rx_lane_decoder (
  input  logic        control,     // sync header 10
  input  logic [63:0] payload,
  input  logic        error,       // flagged by the FEC decoder
  input  logic        first,       // first data block of the burst
  output logic [63:0] lane_data,
  output logic [7:0]  lane_ctrl
);

  localparam logic [7:0] IDLE = 8'h07;
  localparam logic [7:0] START = 8'hfb;
  localparam logic [7:0] TERMINATE = 8'hfd;
  localparam logic [7:0] ERROR = 8'hfe;

  logic [7:0] block_type;

  assign block_type = payload[7:0];

  // CONTROL CODES OF TYPE 1EH
  logic [63:0] code_data;
  logic        codes_valid;

  always_comb begin
    codes_valid = 1'b1;
    for (int i = 0; i < 8; i++) begin
      case (payload[8+7*i +: 7])
        7'h00: code_data[8*i +: 8] = IDLE;
        7'h1e: code_data[8*i +: 8] = ERROR;
        default: begin
          code_data[8*i +: 8] = ERROR;
          codes_valid = 1'b0;
        end
      endcase
    end
  end

  // TERMINATE POSITION
  logic       terminate;
  logic [2:0] terminate_lane;

  always_comb begin
    terminate = 1'b1;
    case (block_type)
      8'h87: terminate_lane = 3'd0;
      8'h99: terminate_lane = 3'd1;
      8'haa: terminate_lane = 3'd2;
      8'hb4: terminate_lane = 3'd3;
      8'hcc: terminate_lane = 3'd4;
      8'hd2: terminate_lane = 3'd5;
      8'he1: terminate_lane = 3'd6;
      8'hff: terminate_lane = 3'd7;
      default: begin
        terminate_lane = 3'd0;
        terminate = 1'b0;
      end
    endcase
  end

  // LANES
  always_comb begin
    lane_data = {8{ERROR}};
    lane_ctrl = 8'hff;
    if (first) begin
      // The descrambler has no history here, so the ONU's idle block is rebuilt
      lane_data = {8{IDLE}};
    end else if (error) begin
      lane_data = {8{ERROR}};
    end else if (!control) begin
      lane_data = payload;
      lane_ctrl = 8'h00;
    end else if (block_type == 8'h1e && codes_valid) begin
      lane_data = code_data;
    end else if (block_type == 8'h78) begin
      lane_data = {payload[63:8], START};
      lane_ctrl = 8'h01;
    end else if (block_type == 8'h33) begin
      lane_data = {payload[63:40], START, {4{IDLE}}};
      lane_ctrl = 8'h1f;
    end else if (terminate) begin
      for (int i = 0; i < 8; i++) begin
        if (3'(i) < terminate_lane) begin
          lane_data[8*i +: 8] = payload[8*i+8 +: 8];
          lane_ctrl[i] = 1'b0;
        end else if (3'(i) == terminate_lane) begin
          lane_data[8*i +: 8] = TERMINATE;
        end else begin
          lane_data[8*i +: 8] = IDLE;
        end
      end
    end
  end

endmodule
