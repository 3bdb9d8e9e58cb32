module scc_latency_tb;

  localparam int TRAFFIC_CYCLES = 2400;
  localparam int WRITE_TIMEOUT = 40;
  localparam longint NONE = -1;

  // clocks and resets
  // the edge count moves just before each rising edge, so every block on that edge reads the same number
  logic core_clk = 0;
  logic mgmt_clk = 0;
  logic core_rst_n = 0;
  logic mgmt_rst_n = 0;
  longint edges = 0;

  initial forever begin
    #0.5555;
    edges++;
    core_clk = 1;
    #0.5555;
    core_clk = 0;
  end

  initial forever begin
    #2.0;
    mgmt_clk = ~mgmt_clk;
  end

  // ports
  logic [1:0] valid = '0;
  logic [1:0][10:0] index = '0;
  logic [1:0][13:0] length = '0;
  logic [1:0][1:0] color = '0;

  wire qdr_rd_valid;
  wire [11:0] qdr_rd_addr;
  wire qdr_rd_data_valid;
  wire [143:0] qdr_rd_data;
  wire qdr_wr_valid;
  wire [11:0] qdr_wr_addr;
  wire [143:0] qdr_wr_data;
  wire cfg_in_ready;
  wire cfg_out_valid;
  wire cfg_out_last;
  wire [31:0] cfg_out_data;
  wire [1:0] scan_out;

  scc_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .mgmt_clk          (mgmt_clk),
    .mgmt_rst_n        (mgmt_rst_n),
    .ev0_valid         (valid[0]),
    .ev0_index         (index[0]),
    .ev0_length        (length[0]),
    .ev0_color         (color[0]),
    .ev1_valid         (valid[1]),
    .ev1_index         (index[1]),
    .ev1_length        (length[1]),
    .ev1_color         (color[1]),
    .qdr_rd_valid      (qdr_rd_valid),
    .qdr_rd_addr       (qdr_rd_addr),
    .qdr_rd_data_valid (qdr_rd_data_valid),
    .qdr_rd_data       (qdr_rd_data),
    .qdr_wr_valid      (qdr_wr_valid),
    .qdr_wr_addr       (qdr_wr_addr),
    .qdr_wr_data       (qdr_wr_data),
    .cfg_in_valid      (1'b0),
    .cfg_in_ready      (cfg_in_ready),
    .cfg_in_last       (1'b0),
    .cfg_in_data       (32'd0),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_ready     (1'b1),
    .cfg_out_last      (cfg_out_last),
    .cfg_out_data      (cfg_out_data),
    .scan_en           (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out)
  );

  // flushes run against the project's controller model, so commands reach the partitions as in operation
  wire commit_valid;
  wire [11:0] commit_addr;
  wire [287:0] commit_old;
  wire [287:0] commit_new;
  int reads_open;
  int violations;

  scc_qdr_model u_qdr (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .latency_min   (7'd4),
    .latency_max   (7'd112),
    .rd_valid      (qdr_rd_valid),
    .rd_addr       (qdr_rd_addr),
    .rd_data_valid (qdr_rd_data_valid),
    .rd_data       (qdr_rd_data),
    .wr_valid      (qdr_wr_valid),
    .wr_addr       (qdr_wr_addr),
    .wr_data       (qdr_wr_data),
    .commit_valid  (commit_valid),
    .commit_addr   (commit_addr),
    .commit_old    (commit_old),
    .commit_new    (commit_new),
    .reads_open    (reads_open),
    .violations    (violations)
  );

  // partition pins and register-file write ports
  wire [7:0] pin_event;
  wire [7:0][8:0] pin_set;
  wire [7:0] pin_command;
  wire [7:0][3:0] write_enable;
  wire [7:0][6:0] write_address;

  assign pin_event = {dut.u_part7.ev_valid, dut.u_part6.ev_valid, dut.u_part5.ev_valid, dut.u_part4.ev_valid,
                      dut.u_part3.ev_valid, dut.u_part2.ev_valid, dut.u_part1.ev_valid, dut.u_part0.ev_valid};
  assign pin_set = {dut.u_part7.ev_set, dut.u_part6.ev_set, dut.u_part5.ev_set, dut.u_part4.ev_set,
                    dut.u_part3.ev_set, dut.u_part2.ev_set, dut.u_part1.ev_set, dut.u_part0.ev_set};
  assign pin_command = {dut.u_part7.cmd_valid, dut.u_part6.cmd_valid, dut.u_part5.cmd_valid, dut.u_part4.cmd_valid,
                        dut.u_part3.cmd_valid, dut.u_part2.cmd_valid, dut.u_part1.cmd_valid, dut.u_part0.cmd_valid};
  assign write_enable = {dut.u_part7.bank_write_enable, dut.u_part6.bank_write_enable,
                         dut.u_part5.bank_write_enable, dut.u_part4.bank_write_enable,
                         dut.u_part3.bank_write_enable, dut.u_part2.bank_write_enable,
                         dut.u_part1.bank_write_enable, dut.u_part0.bank_write_enable};
  assign write_address = {dut.u_part7.bank_write_address, dut.u_part6.bank_write_address,
                          dut.u_part5.bank_write_address, dut.u_part4.bank_write_address,
                          dut.u_part3.bank_write_address, dut.u_part2.bank_write_address,
                          dut.u_part1.bank_write_address, dut.u_part0.bank_write_address};

  // every event goes to a set not used before, so the first write of that set is the event's own
  longint sampled [8][512];
  bit contended [8][512];
  int histogram [2][64];
  int sent = 0;
  int written = 0;
  bit armed = 0;

  initial begin
    for (int partition = 0; partition < 8; partition++)
      for (int set = 0; set < 512; set++)
        sampled[partition][set] = NONE;
  end

  // port sample: the edge that ends the cycle in which the event is presented
  always @(posedge core_clk) begin
    if (armed) begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        if (valid[pipe]) begin
          sampled[pipe * 4 + index[pipe][10:9]][index[pipe][8:0]] = edges;
          sent++;
        end
      end
    end
  end

  // an event that meets a command at the partition pins, or arrives while the skid holds an event, is contended
  // the skid empties only in a cycle without a new event or command
  bit [7:0] skid_full = '0;

  always @(posedge core_clk) begin
    for (int partition = 0; partition < 8; partition++) begin
      if (pin_event[partition] && (pin_command[partition] || skid_full[partition]))
        contended[partition][pin_set[partition]] = 1'b1;
      skid_full[partition] = (pin_event[partition] && (pin_command[partition] || skid_full[partition])) ||
                             (skid_full[partition] && pin_command[partition]);
    end
  end

  // write ports
  int written_set;
  int cycles;
  int kind;

  always @(posedge core_clk) begin
    for (int partition = 0; partition < 8; partition++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (armed && write_enable[partition][bank]) begin
          written_set = bank * 128 + write_address[partition];
          if (sampled[partition][written_set] != NONE) begin
            cycles = int'(edges - sampled[partition][written_set]) + 1;
            kind = contended[partition][written_set];
            histogram[kind][cycles < 63 ? cycles : 63]++;
            sampled[partition][written_set] = NONE;
            written++;
          end
        end
      end
    end
  end

  // events that never reach their write
  always @(posedge core_clk) begin
    for (int partition = 0; partition < 8; partition++)
      for (int set = 0; set < 512; set++)
        if (sampled[partition][set] != NONE && edges - sampled[partition][set] > WRITE_TIMEOUT) begin
          $display("ERROR partition %0d set %0d: no write %0d cycles after its event", partition, set, WRITE_TIMEOUT);
          sampled[partition][set] = NONE;
        end
  end

  // traffic: each pipeline at up to 31 events in 32 cycles, every event to a fresh set of its own pipeline
  int order [2][$];
  bit [31:0] history [2];
  bit send;
  int high;

  initial begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int value = 0; value < 2048; value++)
        order[pipe].push_back(value);
      order[pipe].shuffle();
      history[pipe] = '0;
    end

    repeat (6) @(posedge mgmt_clk);
    #0.3;
    mgmt_rst_n = 1'b1;
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    wait (dut.init_done == 8'hff);
    repeat (20) @(posedge core_clk);
    #0.2;
    armed = 1'b1;

    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        send = ($urandom_range(99) < 85) && ($countones(history[pipe][30:0]) < 31) &&
                             (order[pipe].size() > 0);
        valid[pipe] = send;
        if (send) begin
          index[pipe] = 11'(order[pipe].pop_front());
          length[pipe] = 14'($urandom_range(16383));
          color[pipe] = 2'($urandom_range(2));
        end
        history[pipe] = {history[pipe][30:0], send};
      end
      @(posedge core_clk);
      #0.2;
    end
    valid = '0;
    repeat (WRITE_TIMEOUT + 5) @(posedge core_clk);

    for (int group = 0; group < 2; group++) begin
      high = 0;
      for (int count = 0; count < 64; count++) begin
        if (histogram[group][count] > 0) begin
          if (group == 0)
            $display("uncontended events written after %0d cycles: %0d", count, histogram[group][count]);
          else
            $display("contended events written after %0d cycles: %0d", count, histogram[group][count]);
          high = count;
        end
      end
      if (group == 0)
        $display("FIGURE latency_cycles_uncontended %0d", high);
      else
        $display("FIGURE latency_cycles_contended %0d", high);
    end
    $display("checked %0d events, %0d written, %0d flushes committed to the controller model", sent, written,
             commits);
    if (sent == 0 || written != sent)
      $display("ERROR %0d events sent, %0d written", sent, written);
    if (violations > 0)
      $display("ERROR qdr controller model counted %0d violations", violations);
    $finish;
  end

  int commits = 0;
  always @(posedge core_clk)
    if (commit_valid)
      commits++;

endmodule
