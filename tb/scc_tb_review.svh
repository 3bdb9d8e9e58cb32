  // qdr accesses of every set, for the crowd and command checks
  longint read_at [4096];
  int read_total [4096];
  int write_total [4096];
  int zero_total [4096];

  always @(posedge core_clk) begin
    if (qdr_rd_valid) begin
      read_at[qdr_rd_addr] = core_edges;
      read_total[qdr_rd_addr]++;
    end
    if (commit_valid)
      write_total[commit_addr]++;
    if (commit_valid && commit_new == '0)
      zero_total[commit_addr]++;
  end

  // crowd
  // 32 sets of one group sit just below a class bound, with decoys of that class elsewhere in the partition
  // taking the flushes meanwhile. One event each then moves the whole group into the class, so a single
  // summary bit stands for all of them. Every set must still be flushed within the drain bound.
  localparam int CROWD_SETS = 32;
  localparam int CROWD_DECOYS = 24;
  localparam int CROWD_STEPS = 8;

  logic [11:0] crowd [2][$];
  logic [11:0] decoys [2][$];
  longint crossed [2];
  bit regrown [2][CROWD_SETS];

  task automatic crowd_load(int pipe, logic [8:0] first);
    logic [11:0] address;
    crowd[pipe].delete();
    decoys[pipe].delete();
    for (int k = 0; k < CROWD_SETS; k++) begin
      address = {pipe[0], 2'd0, first + 9'(k)};
      reserved[address] = 1;
      crowd[pipe].push_back(address);
      read_at[address] = -1;
    end

    // decoys, each taken to class 1 by nine events in a row
    for (int k = 0; k < CROWD_DECOYS; k++) begin
      decoys[pipe].push_back({pipe[0], 2'd0, free_set(4 * pipe, 128, 383)});
      push_burst(decoys[pipe][k], 9, 14'h3fff, 0);
    end

    // the group climbs together to 131,064 bytes, 8 below the bound of class 1
    for (int step = 0; step < CROWD_STEPS; step++)
      foreach (crowd[pipe][k])
        push_address(crowd[pipe][k], 14'h3fff, 2'd0);
  endtask

  // one event each moves the group into class 1, then the partition gets no more events
  task automatic crowd_cross(int pipe);
    while (script_size(pipe) > 0)
      @(posedge core_clk);
    foreach (crowd[pipe][k])
      if (read_at[crowd[pipe][k]] >= 0)
        fail($sformatf("set %03h was flushed before the group crossed, so the case was not built", crowd[pipe][k]));
    foreach (crowd[pipe][k])
      push_address(crowd[pipe][k], 14'h3fff, 2'd0);
    while (script_size(pipe) > 0)
      @(posedge core_clk);
    crossed[pipe] = core_edges;
    $display("crowd: group of %03h crossed into class 1 at cycle %0d", crowd[pipe][0], crossed[pipe]);
  endtask

  // sets flushed after the crossing are hit again at once, so that some are found by the scan while in flight
  task automatic crowd_regrow(int pipe, longint stop_at);
    bit done [CROWD_SETS];
    int left;
    foreach (done[k])
      done[k] = 0;
    left = CROWD_SETS / 2;
    while (left > 0 && core_edges < stop_at) begin
      @(posedge core_clk);
      foreach (crowd[pipe][k])
        if (!done[k] && k % 2 == 0 && read_at[crowd[pipe][k]] > crossed[pipe]) begin
          done[k] = 1;
          left--;
          regrown[pipe][k] = 1;
          read_at[crowd[pipe][k]] = -1;
          push_burst(crowd[pipe][k], 9, 14'h3fff, 0);
        end
    end
  endtask

  // every set of the group flushed within one frame per set of its class or above, plus 16 frames
  task automatic crowd_drain(int pipe, string phase, longint limit);
    int late;
    longint last;
    late = 0;
    last = 0;
    do begin
      @(posedge core_clk);
      late = 0;
      foreach (crowd[pipe][k])
        if (read_at[crowd[pipe][k]] < 0)
          late++;
    end while (late > 0 && core_edges < crossed[pipe] + limit);
    late = 0;
    foreach (crowd[pipe][k])
      if (read_at[crowd[pipe][k]] < 0) begin
        late++;
        if (late <= 4)
          fail($sformatf("%s: set %03h not flushed %0d cycles after the crossing", phase, crowd[pipe][k], limit));
      end else if (read_at[crowd[pipe][k]] - crossed[pipe] > last)
        last = read_at[crowd[pipe][k]] - crossed[pipe];
    $display("crowd %s: group of %03h, %0d of %0d sets flushed, the last %0d cycles after the crossing (bound %0d)",
             phase, crowd[pipe][0], CROWD_SETS - late, CROWD_SETS, last, limit);
  endtask

  // largest-counter-first traffic over all 512 sets of one partition: each frame's 31 events go to the sets not
  // flushed yet, round robin, so the last sets climb together as far as the policy lets them
  logic [47:0] largest_flushed [8];

  always @(posedge core_clk)
    if (commit_valid)
      for (int f = 1; f < 6; f += 2)
        if (field(commit_new, f) - field(commit_old, f) > largest_flushed[commit_addr[11:9]])
          largest_flushed[commit_addr[11:9]] = field(commit_new, f) - field(commit_old, f);

  task automatic full_lcf(int pipe, int partition);
    logic [11:0] alive [$];
    int next;
    for (int set = 0; set < 512; set++) begin
      alive.push_back({3'(partition), 9'(set)});
      flushed_flag[{3'(partition), 9'(set)}] = 0;
    end
    next = 0;
    while (alive.size() > 1) begin
      while (script_size(pipe) > 8)
        @(posedge core_clk);
      for (int k = alive.size() - 1; k >= 0; k--)
        if (flushed_flag[alive[k]])
          alive.delete(k);
      if (alive.size() == 0)
        break;
      push_idle(pipe, 1);
      for (int k = 0; k < 31; k++) begin
        next = (next + 1) % alive.size();
        push_address(alive[next], 14'h3fff, 2'd0);
      end
    end
  endtask

  task automatic test_crowd();
    logic [8:0] first [2];
    int limit;

    // partition 0 takes sets 0 to 31 (group 0) and partition 4 sets 480 to 511 (group 15)
    first[0] = 9'd0;
    first[1] = 9'd480;
    power_up();
    order_begin();
    limit = FRAME_CYCLES * (CROWD_SETS + CROWD_DECOYS + 16);

    // shortest read latency
    latency_min = 7'd4;
    latency_max = 7'd4;
    for (int pipe = 0; pipe < 2; pipe++)
      crowd_load(pipe, first[pipe]);
    fork
      crowd_cross(0);
      crowd_cross(1);
    join
    fork
      crowd_drain(0, "at 4 cycles", limit);
      crowd_drain(1, "at 4 cycles", limit);
    join
    drain_order();

    // longest read latency, with half the group hit again right after its flush and so found in flight
    latency_min = 7'(LATENCY_LIMIT);
    latency_max = 7'(LATENCY_LIMIT);
    for (int pipe = 0; pipe < 2; pipe++) begin
      foreach (regrown[pipe][k])
        regrown[pipe][k] = 0;
      crowd_load(pipe, first[pipe]);
    end
    fork
      crowd_cross(0);
      crowd_cross(1);
    join
    fork
      crowd_regrow(0, crossed[0] + limit);
      crowd_regrow(1, crossed[1] + limit);
    join
    fork
      crowd_drain(0, "at 112 cycles", 2 * limit);
      crowd_drain(1, "at 112 cycles", 2 * limit);
    join
    for (int pipe = 0; pipe < 2; pipe++)
      foreach (regrown[pipe][k])
        if (!regrown[pipe][k] && k % 2 == 0)
          fail($sformatf("set %03h was not flushed in time to be hit while in flight", crowd[pipe][k]));
    drain_order();

    // mixed latencies, with largest-counter-first traffic over all 512 sets of partitions 1 and 5, which brings
    // the last sets up through the classes together and must leave no partial saturated
    latency_min = 7'd4;
    for (int partition = 0; partition < 8; partition++)
      largest_flushed[partition] = '0;
    fork
      full_lcf(0, 1);
      full_lcf(1, 5);
    join
    drain_order();
    $display("crowd: largest byte partial flushed under largest-counter-first traffic %0d in partition 1, %0d in 5",
             largest_flushed[1], largest_flushed[5]);
    $display("flush order: %0d flushes and %0d frames without a flush checked", order_flushes, order_frames);
  endtask

  // commands across a core reset
  // every command gets exactly one reply. A reply that comes before initialization could have ended is from
  // a run finished before the reset, and any later one is from a run after it, which the block's command
  // engine cannot start before initialization ends. The data of the reply and the effect of the command must
  // match that one run.
  localparam int RESET_HOLD = 24;
  localparam int HELD_REPLY_EDGES = 100;

  typedef enum logic [1:0] {
    AT_TAKEN,
    AT_CYCLES,
    AT_CLEAR_READ,
    AT_CLEAR_WRITE
  } reset_point_t;

  logic [11:0] warm [$];
  logic [11:0] reset_read;
  logic [11:0] reset_clear;
  logic [11:0] other_read;
  logic [11:0] other_clear;
  int held_runs = 0;
  int rerun_runs = 0;

  // busy partitions 2 and 3 on pipeline 0, and partitions 4, 6 and 7 on pipeline 1, with a few events to the
  // command's set first. Partition 5 gets no events, because its enable may change at a moment that the
  // ports do not show.
  task automatic reset_traffic(int cycles, logic [11:0] target, bit hit);
    logic [10:0] index;
    stop_scripts();
    for (int k = 0; k < cycles; k++) begin
      if (k % 32 == 13) begin
        push_idle(0, 1);
        push_idle(1, 1);
        continue;
      end
      if (hit && k >= 280 && k < 290)
        push_address(target, 14'd1000, 2'($urandom));
      else if (k % 2 == 0)
        push_address(warm[$urandom_range(warm.size() - 1)], 14'h3fff, 2'($urandom));
      else
        push(0, pick(0), random_length(), 2'($urandom));
      do
        index = pick(1);
      while (index[10:9] == 2'd1);
      push(1, index, random_length(), 2'($urandom));
    end
  endtask

  // a command of another set of the same partition takes a flush frame, so the next one waits for its credit
  task automatic spend_credit(logic [11:0] address);
    logic [287:0] partial;
    read_partial(address, partial);
  endtask

  task automatic reset_episode(input logic [3:0] opcode, input logic [11:0] argument, input reset_point_t point,
                               input int offset);
    logic [3:0] tag;
    logic [31:0] words [$];
    logic [287:0] copies [$];
    logic [287:0] expected_before;
    logic [287:0] partial_before;
    logic [287:0] partial;
    logic [7:0] mask;
    realtime taken_time;
    realtime header_time;
    realtime held_limit;
    realtime rerun_from;
    int reads_before;
    int writes_before;
    int zeros_before;
    int reads_released;
    bit taken;
    bit matched;
    bit held;

    reset_traffic(2500, argument, opcode != CFG_ENABLE);
    repeat (300) @(posedge core_clk);
    if (opcode == CFG_READ && point == AT_CYCLES)
      spend_credit(other_read);
    if (opcode == CFG_CLEAR && point == AT_CYCLES)
      spend_credit(other_clear);

    // the partial that a read finished before the reset can return: the total less a qdr copy seen meanwhile
    expected_before = expected[argument];
    partial_before = sub_fields(expected_before, u_qdr.mem[argument]);
    if (opcode != CFG_ENABLE && partial_before == '0)
      fail($sformatf("set %03h holds no partial when its command is sent, so the case was not built", argument));
    copies.delete();
    copies.push_back(u_qdr.mem[argument]);
    watch_address = argument;
    watch_values.delete();
    reads_before = read_total[argument];
    writes_before = write_total[argument];
    zeros_before = zero_total[argument];
    tag = next_tag;
    next_tag++;
    fork
      begin
        send_word(command_word(opcode, tag, 8'd0, argument), 1'b1, taken);
        taken_time = $realtime;
        header_time = 0;
        while (!cfg_out_valid) begin
          @(posedge mgmt_clk);
          if ($realtime - taken_time > CFG_TIMEOUT * mgmt_period)
            break;
        end
        header_time = $realtime;
        receive(words);
      end
      begin
        wait (taken);
        case (point)
          AT_TAKEN:
            repeat (offset) @(posedge mgmt_clk);
          AT_CYCLES:
            repeat (offset) @(posedge core_clk);
          AT_CLEAR_READ: begin
            while (!(qdr_rd_valid && qdr_rd_addr == argument))
              @(posedge core_clk);
            repeat (offset) @(posedge core_clk);
          end
          default: begin
            while (!(qdr_wr_valid && qdr_wr_addr == argument))
              @(posedge core_clk);
            repeat (offset) @(posedge core_clk);
          end
        endcase
        @(posedge core_clk);
        #0.2;
        foreach (watch_values[k])
          copies.push_back(watch_values[k]);
        assert_core_reset();
        repeat (RESET_HOLD) @(posedge core_clk);
        rebase_to_qdr(1'b1);
        release_core();
        reads_released = read_total[argument];
      end
    join
    watch_address = '1;

    held_limit = core_release_time + HELD_REPLY_EDGES * core_period;
    rerun_from = core_release_time + (CORE_FIRST_EDGE - 1) * core_period;
    if (header_time > held_limit && header_time < rerun_from)
      fail($sformatf("opcode %0d: reply %0.1f ns after the core reset ended, before initialization could end",
                     opcode, header_time - core_release_time));
    held = header_time <= held_limit;
    if (held)
      held_runs++;
    else
      rerun_runs++;
    check_header(words, opcode, tag, STATUS_OK, echoed(opcode, argument), response_length(opcode));
    $display("command reset: opcode %0d point %0d offset %0d, reply %0.1f ns after the release, %s", opcode, point,
             offset, header_time - core_release_time, held ? "from the run before the reset" : "from a run after it");
    $display("command reset: %0d qdr reads and %0d writes of %03h since the command", read_total[argument] - reads_before,
             write_total[argument] - writes_before, argument);

    case (opcode)
      CFG_READ: begin
        partial = partial_of(words, argument);
        matched = 0;
        if (held) begin
          foreach (copies[k])
            if (add_fields(copies[k], partial) == expected_before)
              matched = 1;
        end else
          matched = (partial == '0);
        if (!matched)
          fail($sformatf("read of %03h across a core reset returned %s, expected %s", argument, fields_text(partial),
                         held ? "the partial before the reset" : "zero"));
      end
      CFG_CLEAR: begin
        if (u_qdr.mem[argument] != '0)
          fail($sformatf("clear of %03h across a core reset left the qdr copy %s", argument,
                         fields_text(u_qdr.mem[argument])));
        expected[argument] = '0;
        if (held && read_total[argument] != reads_released)
          fail($sformatf("clear of %03h finished before the core reset, but ran again after it", argument));
        if (!held && read_total[argument] == reads_released)
          fail($sformatf("clear of %03h replied after the core reset, but no run after the reset read its qdr copy",
                         argument));
        if (zero_total[argument] - zeros_before != 1)
          fail($sformatf("clear of %03h across a core reset wrote zero to its qdr copy %0d times", argument,
                         zero_total[argument] - zeros_before));
        reads_before = read_total[argument];
      end
      default: begin
        mask = held ? 8'hff : argument[7:0];
        enable_mask = mask;

        // the mask in force after the reset decides whether partition 5 counts
        stop_scripts();
        push_burst({1'b1, 2'd1, 9'(offset)}, 20, -1);
        wait_scripts();
        set_enable(8'hff);
      end
    endcase

    // a command runs once, so no qdr access of its set follows its reply
    if (opcode == CFG_CLEAR) begin
      repeat (600) @(posedge core_clk);
      if (read_total[argument] != reads_before)
        fail($sformatf("clear of %03h: %0d qdr reads after its reply", argument, read_total[argument] - reads_before));
    end
    stop_scripts();
    wait_scripts();
  endtask

  task automatic test_command_reset();
    power_up();
    preload_qdr(1'b0);
    make_population(8, 0, 255);
    reset_read = {3'd2, free_set(2, 256, 511)};
    reset_clear = {3'd3, free_set(3, 256, 511)};
    other_read = {3'd2, free_set(2, 256, 511)};
    other_clear = {3'd3, free_set(3, 256, 511)};
    for (int k = 0; k < 24; k++)
      warm.push_back({3'(2 + k % 2), free_set(2 + k % 2, 256, 511)});

    // a read: in the crossing, waiting for its frame, and around its reply
    reset_episode(CFG_READ, reset_read, AT_TAKEN, 0);
    for (int k = 0; k < 3; k++)
      reset_episode(CFG_READ, reset_read, AT_CYCLES, 60 + 150 * k);
    for (int k = 3; k <= 15; k += 2)
      reset_episode(CFG_READ, reset_read, AT_TAKEN, k);

    // a clear: waiting for its frame, after its qdr read, and at a fixed read latency around its write and reply
    reset_episode(CFG_CLEAR, reset_clear, AT_CYCLES, 200);
    reset_episode(CFG_CLEAR, reset_clear, AT_CLEAR_READ, 0);
    latency_min = 7'd20;
    latency_max = 7'd20;
    for (int k = 17; k <= 23; k++)
      reset_episode(CFG_CLEAR, reset_clear, AT_CLEAR_READ, k);
    latency_min = 7'd4;
    latency_max = 7'(LATENCY_LIMIT);
    reset_episode(CFG_CLEAR, reset_clear, AT_CLEAR_WRITE, 0);

    // an enable that disables partition 5, from before it is taken to after its reply
    for (int k = 0; k < 6; k++)
      reset_episode(CFG_ENABLE, 12'h0df, AT_TAKEN, k);
    $display("command reset: %0d replies from runs before the reset, %0d from runs after it", held_runs, rerun_runs);
    if (held_runs == 0 || rerun_runs == 0)
      fail("the resets did not fall both before and after the end of a command");
  endtask

  task automatic review_test(input string name, output bit found);
    found = 1'b1;
    for (int address = 0; address < 4096; address++) begin
      read_at[address] = -1;
      read_total[address] = 0;
      write_total[address] = 0;
      zero_total[address] = 0;
    end
    case (name)
      "crowd": test_crowd();
      "command_reset": test_command_reset();
      default: found = 1'b0;
    endcase
  endtask
