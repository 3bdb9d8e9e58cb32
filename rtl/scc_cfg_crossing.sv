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
  output logic                  held,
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

  logic                  core_up;
  logic                  core_up_mgmt;
  logic                  core_alive;
  logic                  core_alive_mgmt;
  logic                  core_seen;
  logic                  core_seen_core;

  logic                  request;
  logic                  discard;
  logic [3:0]            request_opcode;
  logic [6:0]            request_flip;
  logic                  request_double;
  logic [QDR_ADDR_W-1:0] request_arg;
  logic                  request_core;
  logic                  free;
  logic                  load;
  logic [3:0]            reset_age;
  logic                  drop;

  logic                  acknowledge;
  logic                  acknowledge_mgmt;
  logic                  capture;

  // core out of reset, as each side sees it. the core takes a request only
  // while its flag and the echo from the mgmt side are high, because a mgmt
  // reset drops a request while it sees the core in reset. the echo leaves
  // one mgmt edge after the flag, so that a request dropped on the flag's
  // last low edge reaches the core first. after a core reset the flag stays
  // low until the echo has fallen, so that no echo from before it remains.
  always_ff @(posedge core_clk) begin
    core_alive <= core_rst_n && (core_alive || !core_seen_core);
  end

  scc_sync u_core_alive_sync (
    .clk(mgmt_clk),
    .d(core_alive),
    .q(core_alive_mgmt)
  );

  always_ff @(posedge mgmt_clk) begin
    core_seen <= core_alive_mgmt;
  end

  scc_sync u_core_seen_sync (
    .clk(core_clk),
    .d(core_seen),
    .q(core_seen_core)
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

  // mgmt side. a command waits in held when a mgmt reset catches it between
  // its take and its request, and goes out as soon as the crossing is free.
  // a mgmt reset keeps a raised request, a held command and their data
  // until the core acknowledges them, and marks the reply for discarding.
  assign free = !request && !acknowledge_mgmt;
  assign idle = free && !held;
  assign load = free && (held || send);

  // overlapping resets drop the request, so that a power-up with both
  // resets asserted leaves no unknown request behind. the core's reset
  // reaches core_up_mgmt about three mgmt cycles late, so it is judged
  // only from the fifth edge of a mgmt reset: a core reset seen then was
  // still asserted after the mgmt reset began. a core released just before
  // the mgmt reset is seen out of reset by then, and its command is kept.
  // core_alive_mgmt, which stays low longer after a short core reset,
  // must be low too, so that the core cannot take the dropped request.
  always_ff @(posedge core_clk) begin
    core_up <= core_rst_n;
  end

  scc_sync u_core_up_sync (
    .clk(mgmt_clk),
    .d(core_up),
    .q(core_up_mgmt)
  );

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst_n) begin
      reset_age <= '0;
    end else begin
      reset_age <= {reset_age[2:0], 1'b1};
    end
  end

  assign drop = reset_age[3] && !core_up_mgmt && !core_alive_mgmt;

  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      request <= !drop && ((request && !acknowledge_mgmt) || load);
      discard <= !drop && ((request && !acknowledge_mgmt) || load);
      held <= !drop && !free && (held || send);
    end else if (request && acknowledge_mgmt) begin
      request <= 1'b0;
      discard <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
      discard <= held;
      held <= 1'b0;
    end
  end

  // request data. the parser keeps a held command unchanged until its load
  always_ff @(posedge mgmt_clk) begin
    if (load) begin
      request_opcode <= send_opcode;
      request_flip <= send_flip;
      request_double <= send_double;
      request_arg <= send_arg;
    end
  end

  assign reply = mgmt_rst_n && request && acknowledge_mgmt && !discard;

  // core side. the request data is stable while the request is up
  assign capture = core_rst_n && core_alive && core_seen_core && request_core && !acknowledge && !cmd_valid;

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

  // a core reset keeps the acknowledge while the request is up, so that a
  // finished command is never run twice. a command can end in the first
  // cycle of a core reset, before the reset has reached the command engine.
  // it is acknowledged then too, because a clear whose zero write has gone
  // out must not run again.
  always_ff @(posedge core_clk) begin
    if (!request_core) begin
      acknowledge <= 1'b0;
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
