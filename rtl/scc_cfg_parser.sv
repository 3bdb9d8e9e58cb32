module scc_cfg_parser
  import scc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cfg_in_valid,
  output logic                  cfg_in_ready,
  input  logic                  cfg_in_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           cfg_in_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  packet_valid,
  output logic [3:0]            packet_opcode,
  output logic [3:0]            packet_tag,
  output logic [3:0]            packet_status,
  output logic [6:0]            packet_flip,
  output logic                  packet_double,
  output logic [QDR_ADDR_W-1:0] packet_arg,
  input  logic                  packet_done,
  input  logic                  held
);

  logic accept;
  logic first;
  logic known;
  logic pending;
  logic pending_next;

  assign accept = cfg_in_valid && cfg_in_ready;

  assign known = (cfg_in_data[31:28] == CFG_CLEAR)
              || (cfg_in_data[31:28] == CFG_ENABLE)
              || (cfg_in_data[31:28] == CFG_READ)
              || (cfg_in_data[31:28] == CFG_STATUS)
              || (cfg_in_data[31:28] == CFG_INJECT);

  // one packet at a time: no word is taken until its response has gone.
  // a command held over a mgmt reset keeps its data here, so no word is
  // taken until the crossing has sent it on.
  assign pending_next = (pending && !packet_done) || (accept && cfg_in_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      cfg_in_ready <= 1'b0;
    end else begin
      pending <= pending_next;
      cfg_in_ready <= !pending_next && !held;
    end
  end

  // command word, then any further words of a long packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 1'b1;
    end else if (accept) begin
      first <= cfg_in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && first) begin
      packet_opcode <= cfg_in_data[31:28];
      packet_tag <= cfg_in_data[27:24];
      packet_double <= cfg_in_data[23];
      packet_flip <= cfg_in_data[22:16];
      packet_arg <= cfg_in_data[11:0];
    end
  end

  // a long packet is reported as such whatever its opcode
  always_ff @(posedge clk) begin
    if (accept && first) begin
      packet_status <= known ? STATUS_OK : STATUS_BAD_OPCODE;
    end
    if (accept && !first) begin
      packet_status <= STATUS_BAD_LENGTH;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= accept && cfg_in_last;
    end
  end

endmodule
