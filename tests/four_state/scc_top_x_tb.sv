`timescale 1ns/1ps

module scc_top_x_tb;

  import scc_pkg::*;

  // checks start on the first edge after each release. the synchronizers assert at once, so a control
  // register is reset on the second edge of the reset in either domain, and the resets are held for 6 mgmt
  // cycles (about 21 core cycles)
  localparam int SETTLE_EDGES = 0;
  localparam int IDLE_CYCLES = 400;
  localparam int EVENT_CYCLES = 300;
  localparam int CFG_TIMEOUT = 2000;

  real core_period = 1.111;
  real mgmt_period = 4.0;
  logic core_clk = 0;
  logic mgmt_clk = 0;
  logic core_rst_n = 0;
  logic mgmt_rst_n = 0;

  always #(core_period / 2) core_clk = ~core_clk;
  always #(mgmt_period / 2) mgmt_clk = ~mgmt_clk;

  logic ev0_valid = 0;
  logic [INDEX_W-1:0] ev0_index = 0;
  logic [LENGTH_W-1:0] ev0_length = 0;
  logic [COLOR_W-1:0] ev0_color = 0;
  logic ev1_valid = 0;
  logic [INDEX_W-1:0] ev1_index = 0;
  logic [LENGTH_W-1:0] ev1_length = 0;
  logic [COLOR_W-1:0] ev1_color = 0;

  wire qdr_rd_valid;
  wire [QDR_ADDR_W-1:0] qdr_rd_addr;
  wire qdr_rd_data_valid;
  wire [BEAT_W-1:0] qdr_rd_data;
  wire qdr_wr_valid;
  wire [QDR_ADDR_W-1:0] qdr_wr_addr;
  wire [BEAT_W-1:0] qdr_wr_data;

  logic cfg_in_valid = 0;
  wire cfg_in_ready;
  logic cfg_in_last = 0;
  logic [31:0] cfg_in_data = 0;
  wire cfg_out_valid;
  logic cfg_out_ready = 1;
  wire cfg_out_last;
  wire [31:0] cfg_out_data;

  wire [1:0] scan_out;

  scc_top u_top (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .ev0_valid(ev0_valid),
    .ev0_index(ev0_index),
    .ev0_length(ev0_length),
    .ev0_color(ev0_color),
    .ev1_valid(ev1_valid),
    .ev1_index(ev1_index),
    .ev1_length(ev1_length),
    .ev1_color(ev1_color),
    .qdr_rd_valid(qdr_rd_valid),
    .qdr_rd_addr(qdr_rd_addr),
    .qdr_rd_data_valid(qdr_rd_data_valid),
    .qdr_rd_data(qdr_rd_data),
    .qdr_wr_valid(qdr_wr_valid),
    .qdr_wr_addr(qdr_wr_addr),
    .qdr_wr_data(qdr_wr_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_last(cfg_in_last),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_last(cfg_out_last),
    .cfg_out_data(cfg_out_data),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  // qdr controller with a fixed read latency, beat 0 six cycles after the request
  localparam int QDR_LATENCY = 6;
  logic [2*BEAT_W-1:0] qdr_memory [1 << QDR_ADDR_W];
  logic [QDR_LATENCY:0] read_pipe = '0;
  logic [QDR_ADDR_W-1:0] read_addr_pipe [QDR_LATENCY+1];
  logic [QDR_ADDR_W-1:0] write_addr;
  logic [BEAT_W-1:0] write_beat0;
  logic write_second = 0;
  logic rd_data_valid_q = 0;
  logic [BEAT_W-1:0] rd_data_q = '0;

  initial
    for (int address = 0; address < (1 << QDR_ADDR_W); address++)
      qdr_memory[address] = '0;

  assign qdr_rd_data_valid = rd_data_valid_q;
  assign qdr_rd_data = rd_data_q;

  always @(posedge core_clk) begin
    read_pipe <= {read_pipe[QDR_LATENCY-1:0], qdr_rd_valid === 1'b1};
    read_addr_pipe[0] <= qdr_rd_addr;
    for (int stage = 1; stage <= QDR_LATENCY; stage++)
      read_addr_pipe[stage] <= read_addr_pipe[stage-1];
    rd_data_valid_q <= read_pipe[QDR_LATENCY-1] || read_pipe[QDR_LATENCY];
    if (read_pipe[QDR_LATENCY-1])
      rd_data_q <= qdr_memory[read_addr_pipe[QDR_LATENCY-1]][BEAT_W-1:0];
    else if (read_pipe[QDR_LATENCY])
      rd_data_q <= qdr_memory[read_addr_pipe[QDR_LATENCY]][2*BEAT_W-1:BEAT_W];
    else
      rd_data_q <= '0;
    write_second <= 0;
    if (qdr_wr_valid === 1'b1 && !write_second) begin
      write_addr <= qdr_wr_addr;
      write_beat0 <= qdr_wr_data;
      write_second <= 1;
    end else if (write_second) begin
      qdr_memory[write_addr] <= {qdr_wr_data, write_beat0};
    end
  end

  // check windows
  int settle_edges = SETTLE_EDGES;
  int errors = 0;
  int core_since_release = -1;
  int mgmt_since_release = -1;
  longint core_checked = 0;
  longint mgmt_checked = 0;
  int qdr_reads = 0;

  initial begin
    if ($value$plusargs("settle=%d", settle_edges))
      $display("checks start %0d edges after each release", settle_edges);
  end

  string unknown_names [$];
  int unknown_counts [$];

  task automatic report_x(input string name, input string domain, input int edges);
    int slot;
    errors++;
    slot = -1;
    foreach (unknown_names[index])
      if (unknown_names[index] == name)
        slot = index;
    if (slot < 0) begin
      unknown_names.push_back(name);
      unknown_counts.push_back(0);
      slot = unknown_names.size() - 1;
    end
    unknown_counts[slot]++;
    if (unknown_counts[slot] <= 2)
      $display("ERROR %0t: %s unknown on %s edge %0d after reset release", $time, name, domain, edges);
  endtask

  // outputs are sampled on the falling edge, half a cycle after the edge that launched them
  always @(negedge core_clk) begin
    if (!core_rst_n)
      core_since_release <= -1;
    else
      core_since_release <= core_since_release + 1;
    if (core_rst_n && core_since_release >= settle_edges) begin
      core_checked++;
      if (^qdr_rd_valid === 1'bx)
        report_x("qdr_rd_valid", "core", core_since_release);
      if (^qdr_wr_valid === 1'bx)
        report_x("qdr_wr_valid", "core", core_since_release);
      if (qdr_rd_valid === 1'b1 && ^qdr_rd_addr === 1'bx)
        report_x("qdr_rd_addr with qdr_rd_valid", "core", core_since_release);
      if (qdr_wr_valid === 1'b1 && ^qdr_wr_addr === 1'bx)
        report_x("qdr_wr_addr with qdr_wr_valid", "core", core_since_release);
      for (int part = 0; part < PARTS; part++) begin
        if (^u_top.nom_valid[part] === 1'bx)
          report_x($sformatf("u_part%0d.nom_valid", part), "core", core_since_release);
        if (^u_top.rsp_valid[part] === 1'bx)
          report_x($sformatf("u_part%0d.rsp_valid", part), "core", core_since_release);
        if (^u_top.init_done[part] === 1'bx)
          report_x($sformatf("u_part%0d.init_done", part), "core", core_since_release);
      end
    end
  end

  always @(negedge mgmt_clk) begin
    if (!mgmt_rst_n)
      mgmt_since_release <= -1;
    else
      mgmt_since_release <= mgmt_since_release + 1;
    if (mgmt_rst_n && mgmt_since_release >= settle_edges) begin
      mgmt_checked++;
      if (^cfg_in_ready === 1'bx)
        report_x("cfg_in_ready", "mgmt", mgmt_since_release);
      if (^cfg_out_valid === 1'bx)
        report_x("cfg_out_valid", "mgmt", mgmt_since_release);
      if (^cfg_out_last === 1'bx)
        report_x("cfg_out_last", "mgmt", mgmt_since_release);
      if (cfg_out_valid === 1'b1 && ^cfg_out_data === 1'bx)
        report_x("cfg_out_data with cfg_out_valid", "mgmt", mgmt_since_release);
    end
  end

  always @(posedge core_clk)
    if (qdr_rd_valid === 1'b1)
      qdr_reads++;

  // configuration command and its response
  task automatic send_command(input logic [3:0] opcode, input logic [11:0] argument);
    int waited;
    logic [31:0] header;
    int words;
    @(negedge mgmt_clk);
    cfg_in_valid = 1;
    cfg_in_last = 1;
    cfg_in_data = {opcode, 4'd3, 8'd0, 4'd0, argument};
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
    end while (cfg_in_ready !== 1'b1 && waited < CFG_TIMEOUT);
    @(negedge mgmt_clk);
    cfg_in_valid = 0;
    cfg_in_last = 0;
    words = 0;
    waited = 0;
    forever begin
      @(posedge mgmt_clk);
      waited++;
      if (cfg_out_valid === 1'b1) begin
        if (words == 0)
          header = cfg_out_data;
        words++;
        if (cfg_out_last === 1'b1)
          break;
      end
      if (waited > CFG_TIMEOUT) begin
        errors++;
        $display("ERROR %0t: no response to opcode %0d in %0d mgmt cycles", $time, opcode, CFG_TIMEOUT);
        break;
      end
    end
    $display("%0t: opcode %0d argument %03h answered with header %08h, %0d words", $time, opcode, argument, header,
             words);
  endtask

  task automatic release_both();
    repeat (6) @(posedge mgmt_clk);
    #(mgmt_period * 0.3);
    mgmt_rst_n = 1;
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1;
  endtask

  task automatic random_events(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      ev0_valid = ($urandom_range(3) != 0);
      ev0_index = INDEX_W'($urandom);
      ev0_length = LENGTH_W'($urandom_range(16383, 64));
      ev0_color = COLOR_W'($urandom_range(2));
      ev1_valid = ($urandom_range(3) != 0);
      ev1_index = INDEX_W'($urandom);
      ev1_length = LENGTH_W'($urandom_range(16383, 64));
      ev1_color = COLOR_W'($urandom_range(2));
    end
    @(negedge core_clk);
    ev0_valid = 0;
    ev1_valid = 0;
  endtask

  initial begin
    // power-up, both resets together
    release_both();
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // events, then configuration commands
    random_events(EVENT_CYCLES);
    send_command(CFG_READ, 12'h005);
    send_command(CFG_STATUS, 12'h002);
    repeat (200) @(posedge core_clk);

    // core reset alone
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (20) @(posedge core_clk);
    #0.2;
    core_rst_n = 1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    random_events(100);

    // mgmt reset alone
    @(negedge mgmt_clk);
    mgmt_rst_n = 0;
    repeat (6) @(posedge mgmt_clk);
    #(mgmt_period * 0.3);
    mgmt_rst_n = 1;
    send_command(CFG_STATUS, 12'h007);
    repeat (100) @(posedge mgmt_clk);

    $display("checked %0d core edges and %0d mgmt edges, %0d qdr reads", core_checked, mgmt_checked, qdr_reads);
    if (qdr_reads == 0) begin
      errors++;
      $display("ERROR: the events caused no qdr read, so the busy paths were not exercised");
    end
    foreach (unknown_names[index])
      $display("ERROR %s unknown on %0d checked edges", unknown_names[index], unknown_counts[index]);
    if (errors != 0)
      $fatal(1, "FAIL scc_top four-state: %0d errors", errors);
    $display("PASS scc_top four-state");
    $finish;
  end

endmodule
