module scc_cfg_responder
  import scc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  packet_valid,
  input  logic [3:0]            packet_opcode,
  input  logic [3:0]            packet_tag,
  input  logic [3:0]            packet_status,
  input  logic [QDR_ADDR_W-1:0] packet_arg,
  output logic                  packet_done,

  output logic                  send,
  input  logic                  idle,
  input  logic                  reply,
  input  logic [PARTIAL_W-1:0]  payload,

  output logic                  cfg_out_valid,
  input  logic                  cfg_out_ready,
  output logic                  cfg_out_last,
  output logic [31:0]           cfg_out_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_IDLE,
    WAIT_REPLY,
    SEND
  } state_t;

  state_t                state;
  logic [2:0]            word;
  logic [2:0]            words;
  logic                  taken;
  logic [QDR_ADDR_W-1:0] header_arg;
  logic [31:0]           header;
  logic [31:0]           body;

  assign send = (state == WAIT_IDLE);
  assign taken = cfg_out_valid && cfg_out_ready;
  assign packet_done = taken && cfg_out_last;

  // words after the header
  always_comb begin
    case (packet_opcode)
      CFG_READ: words = 3'd6;
      CFG_STATUS: words = 3'd2;
      default: words = 3'd0;
    endcase
  end

  always_comb begin
    case (packet_opcode)
      CFG_ENABLE: header_arg = QDR_ADDR_W'(payload[PARTS-1:0]);
      CFG_STATUS: header_arg = QDR_ADDR_W'(packet_arg[PART_W-1:0]);
      default: header_arg = packet_arg;
    endcase
  end

  assign header = {packet_opcode, packet_tag, STATUS_OK, 8'd0, header_arg};

  // next body word, from the payload that the core holds
  always_comb begin
    body = '0;
    if (packet_opcode == CFG_STATUS) begin
      if (word == 3'd1) begin
        body[14:0] = {payload[43], payload[42], payload[41], 3'd0, payload[40:32]};
      end else begin
        body = payload[31:0];
      end
    end else begin
      case (word)
        3'd0: body[PKT_W-1:0] = payload[GREEN_PKT_LSB +: PKT_W];
        3'd1: body[BYTE_W-1:0] = payload[GREEN_BYTE_LSB +: BYTE_W];
        3'd2: body[PKT_W-1:0] = payload[YELLOW_PKT_LSB +: PKT_W];
        3'd3: body[BYTE_W-1:0] = payload[YELLOW_BYTE_LSB +: BYTE_W];
        3'd4: body[PKT_W-1:0] = payload[RED_PKT_LSB +: PKT_W];
        default: body[BYTE_W-1:0] = payload[RED_BYTE_LSB +: BYTE_W];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      word <= '0;
      cfg_out_valid <= 1'b0;
      cfg_out_last <= 1'b0;
      cfg_out_data <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (packet_valid) begin
            if (packet_status == STATUS_OK) begin
              state <= WAIT_IDLE;
            end else begin
              state <= SEND;
              cfg_out_valid <= 1'b1;
              cfg_out_last <= 1'b1;
              cfg_out_data <= {packet_opcode, packet_tag, packet_status, 20'd0};
            end
          end
        end
        WAIT_IDLE: begin
          if (idle) begin
            state <= WAIT_REPLY;
          end
        end
        WAIT_REPLY: begin
          if (reply) begin
            state <= SEND;
            word <= '0;
            cfg_out_valid <= 1'b1;
            cfg_out_last <= (words == 3'd0);
            cfg_out_data <= header;
          end
        end
        SEND: begin
          if (taken) begin
            if (cfg_out_last) begin
              state <= IDLE;
              cfg_out_valid <= 1'b0;
              cfg_out_last <= 1'b0;
            end else begin
              word <= word + 1'b1;
              cfg_out_last <= (word + 1'b1 == words);
              cfg_out_data <= body;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
