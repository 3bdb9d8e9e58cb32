`timescale 1ns/1ps

module scc_reset_skew_tb;

  import scc_pkg::*;

  localparam int CFG_TIMEOUT = 2000;
  localparam logic [11:0] FIRST_SET = 12'h123;
  localparam logic [11:0] NEXT_MASK = 12'h00f;

  // the pin falls this long before the edge under test, inside the late group's skew
  localparam real FALL_AHEAD = 0.03;

  real core_period = 1.111;
  real mgmt_period = 4.0;
  logic core_clk = 0;
  logic mgmt_clk = 0;
  logic core_rst_n = 0;
  logic mgmt_rst_n = 0;

  always #(core_period / 2) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(mgmt_period / 2) mgmt_clk = ~mgmt_clk;
  end

  wire qdr_rd_valid;
  wire [QDR_ADDR_W-1:0] qdr_rd_addr;
  logic qdr_rd_data_valid = 0;
  wire qdr_wr_valid;
  wire [QDR_ADDR_W-1:0] qdr_wr_addr;
  wire [BEAT_W-1:0] qdr_wr_data;

  logic cfg_in_valid = 0;
  wire cfg_in_ready;
  logic cfg_in_last = 0;
  logic [31:0] cfg_in_data = 0;
  wire cfg_out_valid;
  wire cfg_out_last;
  wire [31:0] cfg_out_data;
  wire [1:0] scan_out;

  scc_top u_top (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .ev0_valid(1'b0),
    .ev0_index('0),
    .ev0_length('0),
    .ev0_color('0),
    .ev1_valid(1'b0),
    .ev1_index('0),
    .ev1_length('0),
    .ev1_color('0),
    .qdr_rd_valid(qdr_rd_valid),
    .qdr_rd_addr(qdr_rd_addr),
    .qdr_rd_data_valid(qdr_rd_data_valid),
    .qdr_rd_data('0),
    .qdr_wr_valid(qdr_wr_valid),
    .qdr_wr_addr(qdr_wr_addr),
    .qdr_wr_data(qdr_wr_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_last(cfg_in_last),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(1'b1),
    .cfg_out_last(cfg_out_last),
    .cfg_out_data(cfg_out_data),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  // qdr controller: both beats of every read after a fixed latency, data zero
  logic [7:0] read_pipe = '0;

  always @(posedge core_clk) begin
    read_pipe <= {read_pipe[6:0], qdr_rd_valid === 1'b1};
    qdr_rd_data_valid <= read_pipe[5] || read_pipe[6];
  end

  // commands as the core's command engine starts them
  int first_runs = 0;
  int next_runs = 0;
  int errors = 0;

  always @(posedge core_clk)
    if (u_top.u_exec.start === 1'b1) begin
      $display("%0t: core runs opcode %0d arg 0x%03h", $time, u_top.u_exec.cmd_opcode, u_top.u_exec.cmd_arg);
      if (u_top.u_exec.cmd_opcode == CFG_CLEAR && u_top.u_exec.cmd_arg == FIRST_SET)
        first_runs++;
      if (u_top.u_exec.cmd_opcode == CFG_ENABLE && u_top.u_exec.cmd_arg == NEXT_MASK)
        next_runs++;
    end

  task automatic offer(input logic [3:0] opcode, input logic [11:0] argument);
    int waited;
    @(negedge mgmt_clk);
    cfg_in_valid = 1;
    cfg_in_last = 1;
    cfg_in_data = {opcode, 4'd5, 8'd0, 4'd0, argument};
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
    end while (!(cfg_in_ready === 1'b1 && mgmt_rst_n) && waited < CFG_TIMEOUT);
    if (waited >= CFG_TIMEOUT) begin
      errors++;
      $display("ERROR %0t: command word of opcode %0d not taken", $time, opcode);
    end
    #0.01;
    cfg_in_valid = 0;
  endtask

  task automatic wait_response(input logic [3:0] opcode);
    int waited;
    waited = 0;
    while (!(cfg_out_valid === 1'b1 && cfg_out_last === 1'b1) && waited < CFG_TIMEOUT) begin
      @(posedge mgmt_clk);
      waited++;
    end
    @(posedge mgmt_clk);
    if (waited >= CFG_TIMEOUT) begin
      errors++;
      $display("ERROR %0t: no response to opcode %0d", $time, opcode);
    end
  endtask

  // the first command finishes. the next is taken, and the mgmt reset pin falls just ahead of the edge
  // that is a number of edges after its take. the next command must run once, and the first not again.
  task automatic episode(input int edges);
    int first_before;
    int next_before;
    offer(CFG_CLEAR, FIRST_SET);
    wait_response(CFG_CLEAR);
    repeat (20) @(posedge mgmt_clk);
    first_before = first_runs;
    next_before = next_runs;

    offer(CFG_ENABLE, NEXT_MASK);
    repeat (edges - 1) @(posedge mgmt_clk);
    #(mgmt_period - 0.01 - FALL_AHEAD);
    mgmt_rst_n = 0;
    repeat (3) @(posedge mgmt_clk);
    #(mgmt_period * 0.4);
    mgmt_rst_n = 1;
    repeat (200) @(posedge mgmt_clk);

    $display("reset %0d edges after the take: earlier clear ran %0d more times, next command %0d times", edges,
             first_runs - first_before, next_runs - next_before);
    if (first_runs != first_before) begin
      errors++;
      $display("ERROR %0t: a mgmt reset %0d edges after a take ran the earlier clear of 0x%03h again", $time, edges,
               FIRST_SET);
    end
    if (next_runs - next_before != 1) begin
      errors++;
      $display("ERROR %0t: the command taken before the reset ran %0d times", $time, next_runs - next_before);
    end

    // the mask back to all partitions, as a plain exchange
    offer(CFG_ENABLE, 12'h0ff);
    wait_response(CFG_ENABLE);
  endtask

  initial begin
    repeat (6) @(posedge mgmt_clk);
    #(mgmt_period * 0.3);
    mgmt_rst_n = 1;
    core_rst_n = 1;
    while (u_top.init_done !== 8'hff)
      @(posedge core_clk);
    repeat (20) @(posedge mgmt_clk);

    for (int edges = 1; edges <= 4; edges++)
      episode(edges);

    if (first_runs != 4) begin
      errors++;
      $display("ERROR: the clear of 0x%03h ran %0d times in 4 exchanges", FIRST_SET, first_runs);
    end
    if (errors == 0)
      $display("PASS reset skew");
    else
      $display("FAIL reset skew: %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL reset skew: watchdog");
    $finish;
  end

endmodule
