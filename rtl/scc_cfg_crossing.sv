module scc_cfg_crossing
  import scc_pkg::*;
(
  input  logic                  mgmt_clk,
  input  logic                  mgmt_rst_n,
  input  logic                  send,
  input  logic [3:0]            send_opcode,
  input  logic [6:0]            send_flip,
  input  logic                  send_double,
  input  logic [QDR_ADDR_W-1:0] send_arg,
  output logic                  idle,
  output logic                  reply,
  output logic [PARTIAL_W-1:0]  payload,

  input  logic                  core_clk,
  input  logic                  core_rst_n,
  output logic                  cmd_valid,
  output logic [3:0]            cmd_opcode,
  output logic [6:0]            cmd_flip,
  output logic                  cmd_double,
  output logic [QDR_ADDR_W-1:0] cmd_arg,
  input  logic                  done,
  input  logic [PARTIAL_W-1:0]  result
);

  logic                  mgmt_alive;
  logic                  core_alive;
  logic                  core_alive_mgmt;
  logic                  mgmt_alive_core;

  logic                  request;
  logic                  discard;
  logic [3:0]            request_opcode;
  logic [6:0]            request_flip;
  logic                  request_double;
  logic [QDR_ADDR_W-1:0] request_arg;
  logic                  request_core;

  logic                  acknowledge;
  logic                  acknowledge_mgmt;
  logic                  capture;

  // each side tells the other that it is out of reset
  always_ff @(posedge mgmt_clk) begin
    mgmt_alive <= mgmt_rst_n;
  end

  always_ff @(posedge core_clk) begin
    core_alive <= core_rst_n;
  end

  scc_sync u_core_alive_sync (
    .clk(mgmt_clk),
    .d(core_alive),
    .q(core_alive_mgmt)
  );

  scc_sync u_mgmt_alive_sync (
    .clk(core_clk),
    .d(mgmt_alive),
    .q(mgmt_alive_core)
  );

  scc_sync u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_core)
  );

  scc_sync u_acknowledge_sync (
    .clk(mgmt_clk),
    .d(acknowledge),
    .q(acknowledge_mgmt)
  );

  // mgmt side. a mgmt reset keeps an outstanding request and its data until
  // the core acknowledges it, and marks its reply for discarding. the hold
  // applies only while the core side is out of reset, so that a power-up
  // with both resets asserted leaves no unknown request behind.
  assign idle = !request && !acknowledge_mgmt;

  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      request <= request && core_alive_mgmt && !acknowledge_mgmt;
      discard <= request && core_alive_mgmt && !acknowledge_mgmt;
    end else if (request && acknowledge_mgmt) begin
      request <= 1'b0;
      discard <= 1'b0;
    end else if (send && idle) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst_n && send && idle) begin
      request_opcode <= send_opcode;
      request_flip <= send_flip;
      request_double <= send_double;
      request_arg <= send_arg;
    end
  end

  assign reply = mgmt_rst_n && request && acknowledge_mgmt && !discard;

  // core side. the request data is stable while the request is up. a core
  // reset keeps a raised acknowledge while the mgmt side is out of reset,
  // so that a finished command is never run twice.
  assign capture = core_rst_n && request_core && !acknowledge && !cmd_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_valid <= 1'b0;
    end else if (done) begin
      cmd_valid <= 1'b0;
    end else if (capture) begin
      cmd_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      cmd_opcode <= request_opcode;
      cmd_flip <= request_flip;
      cmd_double <= request_double;
      cmd_arg <= request_arg;
    end
  end

  // a command can end in the first cycle of a core reset, before the reset
  // has reached the command engine. it is acknowledged then too, because a
  // clear whose zero write has gone out must not run again.
  always_ff @(posedge core_clk) begin
    if (!request_core) begin
      acknowledge <= 1'b0;
    end else if (!core_rst_n) begin
      acknowledge <= (acknowledge || done) && mgmt_alive_core;
    end else if (done) begin
      acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (done) begin
      payload <= result;
    end
  end

endmodule
