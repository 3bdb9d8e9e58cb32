  task automatic test_workload();
    int cycles;
    int phase [2];
    real window_ns;

    latency_min = 7'd4;
    latency_max = 7'(LATENCY_LIMIT);
    preload_qdr(1'b1);
    power_up();
    order_begin();
    make_population(plusarg_int("sets", 12), 0, 511);
    cycles = 32 * (plusarg_int("cycles", 16384) / 32);

    // both pipelines at 31 events in 32 cycles for the whole window
    for (int pipe = 0; pipe < 2; pipe++) begin
      phase[pipe] = $urandom_range(31);
      push_random(pipe, cycles, phase[pipe]);
    end
    window_events = 0;
    in_window = 1;
    wait_scripts();
    in_window = 0;

    window_ns = window_last - window_first + core_period;
    $display("sustained window: %0d events in %0.1f ns", window_events, window_ns);
    $display("FIGURE events_per_ns %0.4f", window_events / window_ns);
    if (window_events / window_ns < 2.0 * 31.0 / 32.0 / core_period * 0.999)
      fail($sformatf("the sustained window carried %0d events in %0.1f ns", window_events, window_ns));
  endtask

  // hits on one set at distances 1 to 4, with fillers that share its bank, row or partition
  task automatic test_back_to_back();
    logic [10:0] target [2];
    logic [10:0] filler [6];
    int choice;
    int rounds;
    int hits;

    latency_min = 7'd4;
    latency_max = 7'd4;
    power_up();
    order_begin();
    for (int pipe = 0; pipe < 2; pipe++)
      target[pipe] = {2'($urandom), 9'($urandom)};

    rounds = plusarg_int("rounds", 6);
    hits = plusarg_int("hits", 40);
    for (int pipe = 0; pipe < 2; pipe++) begin
      filler[0] = target[pipe] ^ 11'h001;
      filler[1] = target[pipe] ^ 11'h080;
      filler[2] = target[pipe] ^ 11'h100;
      filler[3] = target[pipe] ^ 11'h07f;
      filler[4] = target[pipe] ^ 11'h200;
      filler[5] = target[pipe] ^ 11'h1ff;
      for (int round = 0; round < rounds; round++)
        for (int distance = 1; distance <= 4; distance++)
          for (int k = 0; k < hits; k++) begin
            push(pipe, target[pipe], random_length(), 2'($urandom));
            for (int gap = 1; gap < distance; gap++) begin
              choice = $urandom_range(6);
              if (choice == 6 || round == 0)
                push_idle(pipe, 1);
              else
                push(pipe, filler[choice], random_length(), 2'($urandom));
            end
          end

      // two sets of one bank row, alternating and in pairs
      for (int k = 0; k < 200; k++)
        push(pipe, (k % 2 == 0) ? target[pipe] : target[pipe] ^ 11'h080, random_length(), 2'($urandom));
      for (int k = 0; k < 200; k++)
        push(pipe, (k % 4 < 2) ? target[pipe] : target[pipe] ^ 11'h001, random_length(), 2'($urandom));
    end

    // reads of the hot sets while they are hit
    repeat (300) @(posedge core_clk);
    for (int k = 0; k < 4; k++)
      command(CFG_READ, address_of(k % 2, target[k % 2]), 8'd0, PLAIN);
  endtask

  // where the first counted event fell after each core reset
  function automatic void report_probes(int episode);
    int first_counted;
    int last_dropped;
    int offset;
    logic [11:0] address;
    begin
      first_counted = -1;
      last_dropped = -1;
      for (int pipe = 0; pipe < 2; pipe++)
        for (int k = 0; k < 17; k++) begin
          address = {pipe[0], 2'(k), 9'(9'h100 + 17 * episode + k)};
          offset = probe_offset[address];
          if (u_qdr.mem[address] != '0) begin
            if (first_counted < 0 || offset < first_counted)
              first_counted = offset;
          end else if (offset > last_dropped)
            last_dropped = offset;
        end
      $display("core reset %0d: first counted event at edge %0d after release, last dropped at %0d", episode,
               first_counted, last_dropped);
      if (first_counted != CORE_FIRST_EDGE || last_dropped != CORE_FIRST_EDGE - 1)
        fail($sformatf("core reset %0d: events counted from edge %0d, expected %0d", episode, first_counted, CORE_FIRST_EDGE));
    end
  endfunction

  // core reset in mid-traffic: torn bursts, stale read data, dropped events and held commands
  task automatic test_core_reset();
    logic [11:0] read_target;
    logic [11:0] clear_target [2];
    int reply_edges;
    int edge_count;
    logic [31:0] words [$];
    logic [287:0] partial;
    bit taken;
    int pre_cycles;
    realtime ended;

    latency_min = 7'd4;
    latency_max = 7'(LATENCY_LIMIT);
    power_up();
    read_target = {3'd3, 9'h1ff};
    clear_target[0] = {3'd5, 9'h0a3};
    clear_target[1] = {3'd6, 9'h155};
    reserved[read_target] = 1;
    reserved[clear_target[0]] = 1;
    reserved[clear_target[1]] = 1;
    make_population(8, 0, 255);

    for (int episode = 0; episode < 5; episode++) begin
      // traffic that runs through the reset, with the command targets hit too
      stop_scripts();
      push_burst(read_target, 20, -1);
      push_burst(clear_target[0], 20, -1);
      push_burst(clear_target[1], 20, -1);
      for (int pipe = 0; pipe < 2; pipe++)
        push_random(pipe, 1500, 31);
      repeat (900) @(posedge core_clk);

      if (episode == 0) begin
        // reset right after a write burst's beat 0, so beat 1 must still follow
        do
          @(posedge core_clk);
        while (qdr_wr_valid);
        do
          @(posedge core_clk);
        while (!qdr_wr_valid);
        #0.2;
        assert_core_reset();
      end else if (episode == 1) begin
        // a partial read waiting in the crossing when the core resets
        send_word(command_word(CFG_READ, 4'hc, 8'd0, read_target), 1'b1, taken);
        @(posedge core_clk);
        #0.2;
        assert_core_reset();
      end else if (episode == 4) begin
        // an enable that has finished in the core when it resets is not run again, so its reply does not
        // wait for initialization. The reset comes one mgmt cycle before the reply of the same command timed
        // just before, when the acknowledge has already crossed.
        reply_edges = 1000;
        for (int k = 0; k < 3; k++) begin
          send_word(command_word(CFG_ENABLE, 4'h9, 8'd0, 12'h0ff), 1'b1, taken);
          edge_count = 0;
          while (!cfg_out_valid) begin
            @(posedge mgmt_clk);
            edge_count++;
          end
          if (edge_count < reply_edges)
            reply_edges = edge_count;
          receive(words);
        end
        send_word(command_word(CFG_ENABLE, 4'h9, 8'd0, 12'h0ff), 1'b1, taken);
        repeat (reply_edges - 2) @(posedge mgmt_clk);
        #0.2;
        assert_core_reset();
        edge_count = 0;
        while (!cfg_out_valid && edge_count < 8) begin
          @(posedge mgmt_clk);
          edge_count++;
        end
        if (!cfg_out_valid)
          fail("the reply of an enable that had finished before the core reset waits for initialization");
        receive(words);
        check_header(words, CFG_ENABLE, 4'h9, STATUS_OK, 12'h0ff, 1);
      end else begin
        @(posedge core_clk);
        #0.2;
        assert_core_reset();
      end

      repeat (20 + $urandom_range(12)) @(posedge core_clk);
      rebase_to_qdr(1'b1);
      release_core();

      // events dropped during initialization, then unique sets around the first counted edge
      stop_scripts();
      pre_cycles = CORE_FIRST_EDGE - 8 - 2;
      for (int pipe = 0; pipe < 2; pipe++) begin
        push_random(pipe, pre_cycles - 1, (pre_cycles - 1) % 32);
        push_idle(pipe, 1);
        for (int k = 0; k < 17; k++) begin
          probe_set[{pipe[0], 2'(k), 9'(9'h100 + 17 * episode + k)}] = 1;
          push(pipe, {2'(k), 9'(9'h100 + 17 * episode + k)}, 14'(k + 1), 2'(k));
        end
        push_random(pipe, 600, 0);
      end

      if (episode == 1) begin
        // the held read runs once, after initialization has zeroed the set
        receive(words);
        check_header(words, CFG_READ, 4'hc, STATUS_OK, read_target, 7);
        partial = partial_of(words, read_target);
        if (partial != '0)
          fail($sformatf("read held over a core reset returned %s", fields_text(partial)));
      end else if (episode >= 2 && episode < 4) begin
        // a clear offered from the first mgmt cycle after initialization ends, or from one cycle before
        ended = core_release_time - 0.2 + CORE_FIRST_EDGE * core_period - (episode == 3 ? mgmt_period : 0.0);
        while ($realtime < ended)
          @(posedge mgmt_clk);
        clear_set(clear_target[episode - 2]);
      end

      // every partial flushed before the next reset, so the probes show in the qdr copies
      wait_scripts();
      wait_quiet();
      report_probes(episode);
    end
  endtask

  // mgmt reset alone: commands in the crossing, responses and packets cut short
  task automatic mgmt_reset_pulse(input int cycles, input logic [31:0] next_word);
    int edge_count;
    @(posedge mgmt_clk);
    #(mgmt_period * 0.4);
    mgmt_rst_n = 1'b0;
    repeat (cycles) @(posedge mgmt_clk);

    // the next command word is offered from the release on
    #(mgmt_period * 0.4);
    cfg_in_valid = 1'b1;
    cfg_in_data = next_word;
    cfg_in_last = 1'b1;
    mgmt_rst_n = 1'b1;
    edge_count = 0;
    forever begin
      @(posedge mgmt_clk);
      edge_count++;
      if (cfg_in_ready)
        break;
      if (edge_count > 64) begin
        fail("cfg_in_ready stays low after the mgmt reset");
        break;
      end
    end
    @(negedge mgmt_clk);
    cfg_in_valid = 1'b0;
    if (edge_count != MGMT_READY_EDGE)
      fail($sformatf("mgmt reset: first command word taken at edge %0d after release, expected %0d", edge_count, MGMT_READY_EDGE));
    $display("mgmt reset: first command word taken at edge %0d after release", edge_count);
  endtask

  // the command word is offered until taken, with mgmt_rst_n left as it is
  task automatic offer_word(input logic [31:0] word);
    bit taken;
    send_word(word, 1'b1, taken);
    if (!taken)
      fail($sformatf("command word %08h was not taken", word));
  endtask

  task automatic pulse_mgmt_reset(input int cycles);
    mgmt_rst_n = 1'b0;
    repeat (cycles) @(posedge mgmt_clk);
    #(mgmt_period * 0.4);
    mgmt_rst_n = 1'b1;
  endtask

  // qdr clears of one set since a mark, and the command that came with them
  task automatic expect_clears(input logic [11:0] address, input int zeros_before, input int low, input int high,
                               input string text);
    int zeros;
    zeros = zero_total[address] - zeros_before;
    if (zeros < low || zeros > high)
      fail($sformatf("%s: %0d zero writes of %03h, expected %0d to %0d", text, zeros, address, low, high));
  endtask

  // a mgmt reset that falls shortly after a core release, with a command waiting in the crossing. the
  // command runs at most once, without a reply, and the next command gets its own reply.
  task automatic mgmt_reset_after_core_release(input int gap, input int cycles, input bit clear_first,
                                               input bit clear_next);
    logic [11:0] first_set;
    logic [11:0] next_set;
    int first_zeros;
    int next_zeros;

    first_set = {3'd6, free_set(6, 256, 511)};
    next_set = {3'd7, free_set(7, 256, 511)};
    first_zeros = zero_total[first_set];
    next_zeros = zero_total[next_set];

    assert_core_reset();
    repeat (RESET_HOLD) @(posedge core_clk);
    rebase_to_qdr(1'b0);
    either_cleared[first_set] = 1;
    if (clear_first)
      offer_word(command_word(CFG_CLEAR, next_tag, 8'd0, first_set));
    else
      offer_word(command_word(CFG_ENABLE, next_tag, 8'd0, 12'h0ff));
    next_tag++;
    repeat (4) @(posedge core_clk);

    // gap counts core edges from the first that samples core_rst_n high, and a negative gap lets the
    // resets overlap
    if (gap < 0) begin
      @(posedge core_clk);
      #0.3;
      mgmt_rst_n = 1'b0;
      repeat (-gap) @(posedge core_clk);
      release_core();
      @(posedge mgmt_clk);
      #(mgmt_period * 0.4);
      pulse_mgmt_reset(cycles);
    end else begin
      release_core();
      repeat (gap + 1) @(posedge core_clk);
      #0.3;
      pulse_mgmt_reset(cycles);
    end

    if (clear_next) begin
      clear_set(next_set);
      expect_clears(next_set, next_zeros, 1, 1, "clear after a mgmt reset behind a core release");
    end else
      check_status(2);
    wait_quiet();
    // resets asserted alone keep the waiting command, overlapping ones may drop it
    expect_clears(first_set, first_zeros, (clear_first && gap >= 0) ? 1 : 0, clear_first ? 1 : 0,
                  "clear cut by a mgmt reset behind a core release");
    if (clear_first)
      $display("mgmt reset %0d core edges after a core release, %0d cycles: the cut clear ran %0d times", gap, cycles,
               zero_total[first_set] - first_zeros);
  endtask

  // a clear taken on edge T, with the first edge under mgmt reset T + offset. it runs once, without a reply.
  task automatic mgmt_reset_after_take(input int offset, input int cycles);
    logic [11:0] address;
    int zeros;
    address = {3'd6, free_set(6, 256, 511)};
    zeros = zero_total[address];
    offer_word(command_word(CFG_CLEAR, next_tag, 8'd0, address));
    next_tag++;
    expected[address] = '0;
    if (offset > 1) begin
      repeat (offset - 1) @(posedge mgmt_clk);
      #(mgmt_period * 0.4);
    end
    pulse_mgmt_reset(cycles);
    check_status(2);
    wait_quiet();
    expect_clears(address, zeros, 1, 1, $sformatf("clear taken %0d edges before a mgmt reset", offset));
  endtask

  // a mgmt reset catches a clear while the crossing still holds a clear cut by an earlier one, which waits for
  // the end of a core initialization. both run once, without a reply.
  task automatic mgmt_reset_behind_cut(input int cycles);
    logic [11:0] first_set;
    logic [11:0] next_set;
    int first_zeros;
    int next_zeros;
    first_set = {3'd6, free_set(6, 256, 511)};
    next_set = {3'd7, free_set(7, 256, 511)};
    first_zeros = zero_total[first_set];
    next_zeros = zero_total[next_set];

    assert_core_reset();
    repeat (RESET_HOLD) @(posedge core_clk);
    rebase_to_qdr(1'b0);
    release_core();
    expected[first_set] = '0;
    expected[next_set] = '0;
    repeat (30) @(posedge core_clk);
    offer_word(command_word(CFG_CLEAR, next_tag, 8'd0, first_set));
    next_tag++;
    @(posedge mgmt_clk);
    #(mgmt_period * 0.4);
    pulse_mgmt_reset(cycles);
    offer_word(command_word(CFG_CLEAR, next_tag, 8'd0, next_set));
    next_tag++;
    if (core_edges - core_release >= CORE_FIRST_EDGE)
      fail("the core had ended initialization before the second clear was taken, so the case was not built");
    #(mgmt_period * 0.2);
    pulse_mgmt_reset(cycles);
    check_status(2);
    wait_quiet();
    expect_clears(first_set, first_zeros, 1, 1, "clear cut by a first mgmt reset");
    expect_clears(next_set, next_zeros, 1, 1, "clear waiting behind a cut clear at a second mgmt reset");
  endtask

  // a clear cut by a mgmt reset finishes near the mgmt release, with a core reset just behind the release.
  // the read latency is fixed, so the offset from the clear's qdr read places the reset around its write.
  // the mgmt registers are still in reset when the core reset arrives, so the resets overlap and the clear
  // runs at most once. a finished clear must not run again after initialization.
  task automatic core_reset_after_mgmt_release(input int offset);
    logic [11:0] address;
    int zeros;
    int waited;
    address = {3'd6, free_set(6, 256, 511)};
    zeros = zero_total[address];
    expected[address] = '0;
    offer_word(command_word(CFG_CLEAR, next_tag, 8'd0, address));
    next_tag++;
    repeat (3) @(posedge mgmt_clk);
    #(mgmt_period * 0.4);
    mgmt_rst_n = 1'b0;
    waited = 0;
    while (!(qdr_rd_valid && qdr_rd_addr == address) && waited < DRAIN_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= DRAIN_TIMEOUT)
      fail($sformatf("clear of %03h cut by a mgmt reset made no qdr read", address));
    repeat (offset) @(posedge core_clk);
    #0.3;
    mgmt_rst_n = 1'b1;
    @(posedge core_clk);
    #0.3;
    assert_core_reset();
    repeat (RESET_HOLD) @(posedge core_clk);
    rebase_to_qdr(1'b0);
    release_core();
    check_status(2);
    wait_quiet();
    expect_clears(address, zeros, 0, 1, $sformatf("clear with a core reset %0d cycles after its read, behind a mgmt release",
                                                   offset));
    $display("core reset %0d cycles after the qdr read of a clear, behind a mgmt release: the clear ran %0d times", offset,
             zero_total[address] - zeros);
  endtask

  // a short core reset inside a mgmt reset, while a clear is in the core. the resets overlap, so the clear
  // runs at most once, and the next command must still get its own reply.
  task automatic short_core_reset_in_mgmt_reset(input int cycles);
    logic [11:0] address;
    int zeros;
    address = {3'd6, free_set(6, 256, 511)};
    zeros = zero_total[address];
    either_cleared[address] = 1;
    offer_word(command_word(CFG_CLEAR, next_tag, 8'd0, address));
    next_tag++;
    repeat (3) @(posedge mgmt_clk);
    #(mgmt_period * 0.4);
    mgmt_rst_n = 1'b0;
    repeat (2) @(posedge mgmt_clk);
    @(posedge core_clk);
    #0.3;
    assert_core_reset();
    repeat (cycles) @(posedge core_clk);
    rebase_to_qdr(1'b0);
    either_cleared[address] = 1;
    release_core();
    repeat (8) @(posedge mgmt_clk);
    #(mgmt_period * 0.4);
    mgmt_rst_n = 1'b1;
    check_status(2);
    wait_quiet();
    expect_clears(address, zeros, 0, 1, $sformatf("clear caught by a core reset of %0d cycles inside a mgmt reset", cycles));
    $display("core reset of %0d cycles inside a mgmt reset: the clear ran %0d times", cycles, zero_total[address] - zeros);
  endtask

  task automatic test_mgmt_reset();
    logic [11:0] named [3];
    logic [31:0] words [$];
    logic [3:0] tag;
    bit taken;
    int writes_before;

    latency_min = 7'd4;
    latency_max = 7'(LATENCY_LIMIT);
    power_up();
    named[0] = 12'h2a5;
    named[1] = 12'h000;
    named[2] = 12'hd5a;
    for (int k = 0; k < 3; k++)
      reserved[named[k]] = 1;
    make_population(8, 0, 255);

    // the named sets get counts of their own, then only the population runs
    for (int n = 0; n < 3; n++)
      push_burst(named[n], 60, -1);
    for (int pipe = 0; pipe < 2; pipe++)
      push_random(pipe, 400, 5);
    wait_scripts();

    // partition 2 disabled across every mgmt reset below
    set_enable(8'hfb);
    for (int pipe = 0; pipe < 2; pipe++)
      push_random(pipe, 5000, 5);
    writes_before = u_qdr.writes;

    // a clear in the crossing when mgmt resets: only its own set may be cleared, and no reply follows
    for (int k = 0; k < 2; k++) begin
      tag = next_tag;
      next_tag++;
      send_word(command_word(CFG_CLEAR, tag, 8'd0, named[k]), 1'b1, taken);
      repeat (k == 0 ? 0 : 3) @(posedge mgmt_clk);
      if (k == 0)
        either_cleared[named[k]] = 1;
      else
        expected[named[k]] = '0;
      tag = next_tag;
      next_tag++;
      mgmt_reset_pulse(4 + k, command_word(CFG_READ, tag, 8'd0, named[2]));
      receive(words);
      check_header(words, CFG_READ, tag, STATUS_OK, named[2], 7);
    end

    // a response cut off by the reset is not sent afterwards
    hold_out_ready = 1;
    tag = next_tag;
    next_tag++;
    send_word(command_word(CFG_READ, tag, 8'd0, named[2]), 1'b1, taken);
    wait (cfg_out_valid);
    repeat (3) @(posedge mgmt_clk);
    received.delete();
    tag = next_tag;
    next_tag++;
    mgmt_reset_pulse(3, command_word(CFG_STATUS, tag, 8'd0, 12'd2));
    repeat (8) @(posedge mgmt_clk);
    hold_out_ready = 0;
    receive(words);
    check_header(words, CFG_STATUS, tag, STATUS_OK, 12'd2, 3);

    // a packet cut off by the reset is dropped whole
    tag = next_tag;
    next_tag++;
    send_word(command_word(CFG_CLEAR, tag, 8'd0, named[2]), 1'b0, taken);
    tag = next_tag;
    next_tag++;
    mgmt_reset_pulse(2, command_word(CFG_ENABLE, tag, 8'd0, 12'h0fb));
    receive(words);
    check_header(words, CFG_ENABLE, tag, STATUS_OK, 12'h0fb, 1);

    // counting and flushing ran through the resets
    if (u_qdr.writes == writes_before)
      fail("no qdr write while the mgmt resets were applied");
    wait_scripts();
    check_read(named[2]);
    set_enable(8'hff);

    // commands between their take and the core, without traffic
    for (int offset = 1; offset <= 4; offset++)
      mgmt_reset_after_take(offset, 1 + $urandom_range(3));
    mgmt_reset_behind_cut(1);
    mgmt_reset_behind_cut(3);
    for (int cycles = 1; cycles <= 12; cycles++)
      short_core_reset_in_mgmt_reset(cycles);
    latency_min = 7'd20;
    latency_max = 7'd20;
    for (int offset = 16; offset <= 28; offset++)
      core_reset_after_mgmt_release(offset);
    latency_min = 7'd4;
    latency_max = 7'(LATENCY_LIMIT);
    for (int gap = -2; gap <= 10; gap++) begin
      mgmt_reset_after_core_release(gap, 1 + $urandom_range(19), 1'b0, 1'b0);
      mgmt_reset_after_core_release(gap, 1 + $urandom_range(19), 1'b1, 1'b1);
    end
  endtask

  // clear, enable, partial read and malformed packets
  task automatic test_commands();
    logic [31:0] words [$];
    logic [287:0] partial;
    logic [287:0] total;
    logic [287:0] suffix;
    logic [11:0] cleared;
    logic [11:0] raced;
    logic [11:0] polled;
    logic [11:0] untouched;
    logic [3:0] tag;
    logic [3:0] opcodes [5];
    bit taken;
    bit matched;

    latency_min = 7'd4;
    latency_max = 7'(LATENCY_LIMIT);
    power_up();
    make_population(8, 0, 255);
    cleared = {3'd1, free_set(1, 256, 511)};
    raced = {3'd6, free_set(6, 256, 511)};
    polled = {3'd2, free_set(2, 256, 511)};
    untouched = {3'd7, free_set(7, 256, 511)};

    // unknown opcodes and long packets get a bare header and do nothing
    opcodes = '{4'd0, 4'd6, 4'd7, 4'd9, 4'd15};
    foreach (opcodes[k]) begin
      tag = next_tag;
      next_tag++;
      send_word(command_word(opcodes[k], tag, 8'($urandom), 12'($urandom)), 1'b1, taken);
      receive(words);
      check_header(words, opcodes[k], tag, STATUS_BAD_OPCODE, 12'd0, 1);
    end
    for (int length = 2; length <= 4; length++) begin
      tag = next_tag;
      next_tag++;
      send_word(command_word(CFG_CLEAR, tag, 8'd0, cleared), 1'b0, taken);
      for (int k = 1; k < length; k++)
        send_word($urandom, k == length - 1, taken);
      receive(words);
      check_header(words, CFG_CLEAR, tag, STATUS_BAD_LENGTH, 12'd0, 1);
    end

    // enable masks, with traffic stopped around each change
    for (int k = 0; k < 3; k++) begin
      wait_scripts();
      set_enable(k == 0 ? 8'h5a : k == 1 ? 8'h00 : 8'hff);
      for (int pipe = 0; pipe < 2; pipe++)
        push_random(pipe, 800, 7);
    end
    push_burst(cleared, 80, -1);
    wait_scripts();

    // a clear zeroes the partial and the qdr copy
    clear_set(cleared);
    read_partial(cleared, partial);
    if (partial != '0)
      fail($sformatf("partial of %03h after its clear: %s", cleared, fields_text(partial)));
    push_burst(cleared, 20, -1);

    // partial reads while other sets of the partition keep it busy
    push_burst(polled, 6, 200);
    for (int k = 0; k < 600; k++)
      if (k % 32 == 3)
        push_idle(0, 1);
      else
        push_address({polled[11:9], 9'($urandom_range(255))}, 14'h3fff, 2'($urandom));
    repeat (40) @(posedge core_clk);
    for (int k = 0; k < 4; k++)
      check_read(polled);
    read_partial(untouched, partial);
    if (partial != '0)
      fail($sformatf("partial of the untouched set %03h: %s", untouched, fields_text(partial)));
    wait_scripts();

    // a clear under traffic to its own set cuts the events at one point
    recorded.delete();
    record_address = raced;
    record_on = 1;
    for (int k = 0; k < 400; k++)
      if (k % 32 == 9)
        push_idle(1, 1);
      else
        push_address(raced, 14'($urandom_range(16383)), 2'($urandom));
    repeat (60) @(posedge core_clk);
    clear_set(raced);
    wait_scripts();
    record_on = 0;
    wait_quiet();
    read_partial(raced, partial);
    total = add_fields(u_qdr.mem[raced], partial);
    suffix = '0;
    matched = (total == '0);
    for (int k = recorded.size() - 1; k >= 0; k--) begin
      suffix = add_fields(suffix, event_fields(recorded[k]));
      if (suffix == total)
        matched = 1;
    end
    if (!matched)
      fail($sformatf("clear under traffic left %s, which is no tail of the events sent", fields_text(total)));
    expected[raced] = total;

    for (int partition = 0; partition < 8; partition++)
      check_status(partition);
  endtask

  // SEC-DED: single flips are corrected and counted, double flips are counted and recorded
  task automatic test_ecc();
    logic [287:0] partial;
    logic [11:0] address;
    logic [6:0] flips [$];
    logic [6:0] pairs [$];
    int partition;

    latency_min = 7'd4;
    latency_max = 7'(LATENCY_LIMIT);
    // a double flip can leave the nominee with any partial, zero included
    zero_flush_check = 0;
    power_up();
    // every codeword bit once, in random order
    for (int bit_index = 0; bit_index < 128; bit_index++)
      flips.insert($urandom_range(flips.size()), 7'(bit_index));
    pairs = '{7'd0, 7'd22, 7'd59, 7'd118, 7'd119, 7'd120, 7'd126, 7'd127};

    foreach (flips[k]) begin
      partition = k % 8;
      address = {3'(partition), free_set(partition, 0, 511)};
      push_burst(address, 3, -1);
      wait_scripts();
      command(CFG_INJECT, address, {1'b0, flips[k]}, PLAIN);
      expected_corrected[partition]++;

      // the next access reads the flipped codeword and corrects it
      if (k % 2 == 0)
        push_address(address, random_length(), 2'($urandom));
      else
        check_read(address);
    end
    wait_scripts();
    for (int p = 0; p < 8; p++)
      check_status(p);

    foreach (pairs[k]) begin
      partition = (3 * k) % 8;
      address = {3'(partition), free_set(partition, 0, 511)};
      push_burst(address, 3, -1);
      wait_scripts();
      command(CFG_INJECT, address, {1'b1, pairs[k]}, PLAIN);
      read_partial(address, partial);
      expected_uncorrectable[partition]++;
      expected_error_set[partition] = address[8:0];
      expected_error_seen[partition] = 1;
      check_status(partition);

      // the clear stores a valid codeword again, and counting goes on from zero
      clear_set(address);
      push_address(address, random_length(), 2'($urandom));
      wait_scripts();
      check_read(address);
      check_status(partition);
    end
  endtask

  // a host polling one partition must not starve its flushes
  task automatic test_host_polling();
    logic [11:0] hot;
    logic [11:0] polled [$];
    logic [11:0] warm [$];
    logic [11:0] busy [$];
    int hot_flushes;
    longint hot_gap;
    logic [11:0] cleared;
    int cycles;
    longint stop_at;

    // the longest latency, at which the hot set is flushed in every fourth frame that no command takes
    latency_min = 7'(LATENCY_LIMIT);
    latency_max = 7'(LATENCY_LIMIT);
    power_up();
    order_begin();
    make_population(8, 0, 255);
    hot = {3'd0, free_set(0, 256, 511)};
    for (int k = 0; k < 24; k++) begin
      polled.push_back({3'd0, free_set(0, 256, 511)});
      push(0, polled[k][10:0], 14'($urandom_range(3000)), 2'($urandom));
    end
    wait_scripts();

    // warm and busy sets keep a flush ready in every frame of the partition, so commands need their own frames.
    // The busy sets, all yellow, hold class 1 between their flushes, and the hot set, all green, stays above them. The bubble
    // comes every 31 cycles and so drifts across the frames, which puts it under a flush command at times.
    for (int k = 0; k < 32; k++)
      warm.push_back({3'd0, free_set(0, 256, 511)});
    for (int k = 0; k < 12; k++)
      busy.push_back({3'd0, free_set(0, 256, 511)});
    cycles = plusarg_int("cycles", 6000);
    for (int k = 0; k < cycles; k++)
      if (k % 31 == 17)
        push_idle(0, 1);
      else if (k % 3 == 0)
        push_address(warm[$urandom_range(31)], random_length(), 2'($urandom));
      else if (k % 3 == 1)
        push_address(busy[$urandom_range(11)], 14'h3fff, 2'd1);
      else
        push(0, hot[10:0], 14'h3fff, 2'd0);
    push_random(1, cycles, 2);
    watch_flushes(0, hot);

    // clears answer with a single word, so they arrive about once a frame of the partition
    watch_clears = 1;
    ready_percent = 100;
    stop_at = core_edges + cycles - 400;
    for (int k = 0; core_edges < stop_at; k++)
      if (k % 4 == 3)
        check_read(polled[(k / 4) % polled.size()]);
      else begin
        cleared = {3'd0, free_set(0, 0, 511)};
        clear_named[cleared[8:0]] = 1;
        clear_set(cleared);
      end

    // the hot set's flushes while its events still run
    hot_flushes = flush_count[0];
    hot_gap = flush_gap[0];
    ready_percent = 70;
    watch_clears = 0;
    check_status(0);
    $display("host polling: %0d clears, the closest two %0d cycles apart", clear_reads, clear_gap);
    $display("host polling: hot set flushed %0d times, longest gap %0d cycles, %0d frames given to commands",
             hot_flushes, hot_gap, displaced[0]);

    // the hot set stays the largest, so it is flushed in the fourth frame, or the fifth when a command took one
    if (hot_flushes < (cycles - 600) / (5 * FRAME_CYCLES) || hot_gap > 5 * FRAME_CYCLES)
      fail($sformatf("host polling: hot set flushed %0d times, longest gap %0d cycles", hot_flushes, hot_gap));
  endtask

  // zero-length events to one set and a long event to a fresh set in every 32 cycles
  task automatic test_short_events();
    logic [11:0] short_set [2];
    int cycles;
    int backlog;

    latency_min = 7'd4;
    latency_max = 7'(LATENCY_LIMIT);
    power_up();
    order_begin();
    backlog = plusarg_int("backlog", 16);
    for (int pipe = 0; pipe < 2; pipe++) begin
      short_set[pipe] = {pipe[0], 2'd0, free_set(4 * pipe, 0, 511)};

      // a backlog of long-event sets, so that a class rule on bytes alone never picks the short set
      for (int k = 0; k < backlog; k++)
        push(pipe, {2'd0, free_set(4 * pipe, 0, 511)}, 14'h3fff, 2'($urandom));
    end
    wait_scripts();

    cycles = plusarg_int("cycles", 10000) / 32;
    for (int pipe = 0; pipe < 2; pipe++) begin
      watch_flushes(pipe, short_set[pipe]);
      for (int block = 0; block < cycles; block++) begin
        push_burst(short_set[pipe], 30, 0, 0);
        push(pipe, {2'd0, free_set(4 * pipe, 0, 511)}, 14'h3fff, 2'($urandom));
        push_idle(pipe, 1);
      end
    end
    wait_scripts();

    // class 1 starts at a class value of 131,072, so the short set outranks every long-event set at 2,048
    // packets, and eight frames cover the scan that finds it and the flush
    for (int pipe = 0; pipe < 2; pipe++) begin
      $display("short events: set %03h flushed %0d times, longest gap %0d cycles, at most %0d packets a flush",
               short_set[pipe], flush_count[pipe], flush_gap[pipe], flush_packets[pipe]);
      if (flush_count[pipe] < cycles * 32 / 2450 - 1 || flush_packets[pipe] > 2048 + 8 * 31)
        fail($sformatf("short events: set %03h flushed %0d times in %0d cycles, up to %0d packets a flush",
                       short_set[pipe], flush_count[pipe], cycles * 32, flush_packets[pipe]));
    end
    check_status(0);
    check_status(4);
  endtask

  // the in-flight list beyond the contract: at a read latency of 127 cycles a set stays in flight for 135 cycles,
  // so a fifth entry is in use for the 7 cycles before the oldest retires. The top set of a class-2 crowd gets
  // one event right behind its own flush, and the class write of a set that climbs into class 1 follows in the
  // next cycle. Each attempt moves the two events by one cycle. The top set must come back in class 0 and wait
  // behind the crowd.
  task automatic deep_attempt(int pipe, int offset);
    int partition;
    logic [11:0] crowd [$];
    logic [11:0] top;
    logic [11:0] climber;

    partition = 4 * pipe;
    for (int k = 0; k < 16; k++)
      crowd.push_back({pipe[0], 2'd0, free_set(partition, 0, 511)});
    top = {pipe[0], 2'd0, free_set(partition, 0, 511)};
    climber = {pipe[0], 2'd0, free_set(partition, 0, 511)};
    foreach (crowd[k])
      push_burst(crowd[k], 17, 14'h3fff, 0);
    push_burst(climber, 8, 14'h3fff, 0);
    wait_scripts();

    // the top set reaches class 3 and is flushed about 90 cycles after its first event
    while ((core_edges - frame_phase[partition]) % FRAME_CYCLES != 2)
      @(posedge core_clk);
    push_burst(top, 33, 14'h3fff, 0);
    push_idle(pipe, FRAME_CYCLES + 16 + offset);
    push_address(top, 14'd64, 2'd0);
    push_address(climber, 14'h3fff, 2'd0);
    drain_order();
  endtask

  // every frame flushes while sets are dirty, at the longest read latency
  task automatic test_flush_frames();
    logic [10:0] hot [2];
    int window;
    int reads;
    int idle;
    int per_partition [8];
    longint last;

    latency_min = 7'(LATENCY_LIMIT);
    latency_max = 7'(LATENCY_LIMIT);
    power_up();
    order_begin();
    make_population(24, 0, 511);
    for (int pipe = 0; pipe < 2; pipe++)
      hot[pipe] = {2'd0, free_set(4 * pipe, 0, 511)};

    // the hot set's events are all green, so it reaches class 3 in every flight and stays the largest
    window = plusarg_int("cycles", 4000);
    for (int pipe = 0; pipe < 2; pipe++)
      for (int k = 0; k < window + 2000; k++)
        if (k % 32 == 20)
          push_idle(pipe, 1);
        else if (k % 3 == 0)
          push(pipe, hot[pipe], 14'h3fff, 2'd0);
        else
          push(pipe, pick(pipe), random_length(), 2'($urandom));
    repeat (1500) @(posedge core_clk);
    for (int pipe = 0; pipe < 2; pipe++)
      watch_flushes(pipe, address_of(pipe, hot[pipe]));

    // one read every 4 cycles, each partition in its turn
    reads = 0;
    idle = 0;
    last = core_edges;
    for (int p = 0; p < 8; p++)
      per_partition[p] = 0;
    while (reads * 4 < window) begin
      @(posedge core_clk);
      if (qdr_rd_valid) begin
        if (reads > 0 && core_edges - last != 4) begin
          idle++;
          fail($sformatf("flush frames: read of %03h %0d cycles after the previous read", qdr_rd_addr, core_edges - last));
        end
        per_partition[qdr_rd_addr[11:9]]++;
        reads++;
        last = core_edges;
      end else if (core_edges - last > 64) begin
        fail("flush frames: no read for 64 cycles");
        break;
      end
    end
    for (int p = 0; p < 8; p++)
      if (per_partition[p] < reads / 8 - 1 || per_partition[p] > reads / 8 + 1)
        fail($sformatf("flush frames: partition %0d flushed %0d times of %0d", p, per_partition[p], reads));
    $display("flush frames: %0d reads in the window, %0d frames lost", reads, idle);

    // a retired set that stays the largest is flushed again in the fourth frame
    for (int pipe = 0; pipe < 2; pipe++) begin
      $display("flush frames: hot set %03h flushed %0d times, %0d to %0d cycles apart", address_of(pipe, hot[pipe]),
               flush_count[pipe], flush_short[pipe], flush_gap[pipe]);
      if (flush_count[pipe] < window / (4 * FRAME_CYCLES) - 1 || flush_short[pipe] != 4 * FRAME_CYCLES ||
          flush_gap[pipe] != 4 * FRAME_CYCLES)
        fail($sformatf("flush frames: hot set %03h flushed %0d times, %0d to %0d cycles apart",
                       address_of(pipe, hot[pipe]), flush_count[pipe], flush_short[pipe], flush_gap[pipe]));
    end

    // five in-flight entries
    stop_scripts();
    drain_order();
    latency_min = 7'd127;
    latency_max = 7'd127;
    for (int attempt = 0; attempt < plusarg_int("deep_attempts", 8); attempt++)
      fork
        deep_attempt(0, attempt);
        deep_attempt(1, attempt);
      join
    drain_order();
  endtask

  // number of 16,383-byte events that puts a set in the middle of a class
  function automatic int events_for_class(int number);
    int low;
    int high;
    low = (number == 0) ? 1 : CLASS_BOUND[number - 1];
    high = (number == 15) ? 6000000 : CLASS_BOUND[number];
    return ($urandom_range(high - 1, low) + 16382) / 16383;
  endfunction

  task automatic wait_flush(input logic [11:0] address);
    int waited;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (!(qdr_rd_valid && qdr_rd_addr == address) && waited < 4000);
    if (waited >= 4000)
      fail($sformatf("flush order: set %03h not flushed in 4000 cycles", address));
  endtask

  // after the events stop, a partition holding n sets with a partial has flushed them all within n + 16 frames
  task automatic drain_order();
    int dirty [8];
    int most;
    longint bound;
    wait_scripts();
    most = 0;
    for (int partition = 0; partition < 8; partition++)
      dirty[partition] = 0;
    for (int address = 0; address < 4096; address++)
      if (order_high[address] != '0)
        dirty[partition_of(12'(address))]++;
    for (int partition = 0; partition < 8; partition++)
      if (dirty[partition] > most)
        most = dirty[partition];
    bound = core_edges + FRAME_CYCLES * (most + 16);
    while (order_dirty > 0 && core_edges < bound)
      @(posedge core_clk);
    if (order_dirty > 0)
      fail($sformatf("flush order: %0d sets keep a partial %0d cycles after the events stopped, %0d in one partition",
                     order_dirty, FRAME_CYCLES * (most + 16), most));
  endtask

  // sets in every group, each in a class of its own, sent interleaved and then drained
  task automatic spread_classes(int pipe, int round);
    logic [11:0] sets [$];
    logic [11:0] shuffled [$];
    int count;
    for (int group = 0; group < 16; group++)
      for (int k = 0; k < 3; k++) begin
        sets.push_back({pipe[0], 2'd0, free_set(4 * pipe, 32 * group, 32 * group + 31)});
        count = events_for_class((group + 5 * k + round) % 8);
        for (int n = 0; n < count; n++)
          shuffled.insert($urandom_range(shuffled.size()), sets[sets.size() - 1]);
      end
    for (int k = 0; k < shuffled.size(); k++) begin
      if (k % 31 == 30)
        push_idle(pipe, 1);
      push_address(shuffled[k], 14'h3fff - 14'($urandom_range(15)), 2'($urandom));
    end
  endtask

  // a set hit while in flight grows past the waiting pair, so it must be taken as nominee when it retires
  task automatic grow_in_flight(int pipe);
    logic [11:0] grown;
    logic [11:0] waiting [$];
    grown = {pipe[0], 2'd0, free_set(4 * pipe, 0, 511)};
    for (int k = 0; k < 6; k++)
      waiting.push_back({pipe[0], 2'd0, free_set(4 * pipe, 0, 511)});
    push_burst(grown, events_for_class(4), 14'h3fff, 1);
    wait_flush(grown);
    for (int k = 0; k < 120; k++)
      if (k % 2 == 0)
        push_address(grown, 14'h3fff, 2'd2);
      else
        push_address(waiting[(k / 2) % 6], 14'h3fff, 2'd0);
    for (int k = 0; k < 12; k++)
      push_burst({pipe[0], 2'd0, free_set(4 * pipe, 0, 511)}, events_for_class(2 + k % 2), 14'h3fff, 0);
  endtask

  // a set hit lightly while in flight falls to class 0, below the waiting sets
  task automatic fall_in_flight(int pipe);
    logic [11:0] fallen;
    fallen = {pipe[0], 2'd0, free_set(4 * pipe, 0, 511)};
    push_burst(fallen, events_for_class(5), 14'h3fff, 1);
    wait_flush(fallen);
    push_burst(fallen, 2, 100, 2);
    for (int k = 0; k < 12; k++)
      push_burst({pipe[0], 2'd0, free_set(4 * pipe, 0, 511)}, events_for_class(2), 14'h3fff, 0);
  endtask

  // largest-counter-first traffic: each frame spreads its events over the sets not flushed yet, so the last
  // sets climb through the classes together and wait there. The events stop when some sets are left.
  task automatic lcf_traffic(int pipe, int sets, int left);
    logic [11:0] alive [$];
    int next;
    for (int k = 0; k < sets; k++) begin
      alive.push_back({pipe[0], 2'd0, free_set(4 * pipe, 32 * (k % 16), 32 * (k % 16) + 31)});
      flushed_flag[alive[k]] = 0;
    end
    next = 0;
    while (alive.size() > left) begin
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

  // skewed traffic into one partition per pipeline, every frame at the longest latency
  task automatic skewed_traffic(int pipe, int cycles);
    logic [11:0] sets [$];
    int weight;
    for (int k = 0; k < 48; k++)
      sets.push_back({pipe[0], 2'd0, free_set(4 * pipe, 0, 511)});
    for (int k = 0; k < cycles; k++)
      if (k % 32 == 11)
        push_idle(pipe, 1);
      else begin
        weight = $urandom_range(47);
        weight = (weight * weight * $urandom_range(47)) / (47 * 47);
        push_address(sets[weight], random_length(), 2'($urandom));
      end
  endtask

  // scan order from an idle partition
  // each set gets one small event and so is in class 0. A target scan takes the opener's second set, which
  // leaves the round-robin group at that set's group, and the main step's first set is in the same group. The
  // round-robin group is therefore known when the main step's other two sets are judged, also when the sweep
  // finds the first set before the target does.
  int scan_steps [2];

  // a set of the group, with its word in the range given, that is neither listed nor in flight. A flush counts
  // as in flight until a few cycles after its write, when its retire has reached the partition.
  function automatic logic [11:0] group_set(int pipe, int group, int low_word, int high_word, logic [11:0] used [$]);
    logic [11:0] busy [$];
    logic [11:0] choices [$];
    logic [11:0] address;
    busy = used;
    foreach (flushes[4 * pipe][k])
      if (flushes[4 * pipe][k].commit_at > core_edges - 8)
        busy.push_back(flushes[4 * pipe][k].address);
    for (int word = low_word; word <= high_word; word++)
      for (int field = 0; field < 4; field++) begin
        address = {pipe[0], 2'd0, 4'(group), 3'(word), 2'(field)};
        if (!(address inside {busy}))
          choices.push_back(address);
      end
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  // one event per set in consecutive cycles from a random point of the frame, then the reads in that order
  task automatic scan_step(int pipe, logic [11:0] sets [$]);
    int partition;
    longint from;
    logic [11:0] seen [$];

    partition = 4 * pipe;
    push_idle(pipe, $urandom_range(FRAME_CYCLES - 1));
    foreach (sets[k])
      push_address(sets[k], 14'd64, 2'd0);
    from = core_edges;
    do begin
      @(posedge core_clk);
      seen.delete();
      foreach (flushes[partition][k])
        if (flushes[partition][k].read_at > from)
          seen.push_back(flushes[partition][k].address);
    end while (seen.size() < sets.size() && core_edges < from + 10 * FRAME_CYCLES);

    if (seen != sets)
      fail($sformatf("scan order: sets %p read as %p", sets, seen));
    else
      scan_steps[pipe]++;
  endtask

  task automatic scan_episode(int pipe);
    int first_group;
    int round_group;
    int upper_group;
    int lower_group;
    logic [11:0] sets [$];

    round_group = $urandom_range(14, 1);
    do
      first_group = $urandom_range(15);
    while (first_group == round_group);
    upper_group = $urandom_range(15, round_group + 1);
    lower_group = $urandom_range(round_group - 1);

    // opener
    sets.delete();
    sets.push_back(group_set(pipe, first_group, 0, 7, sets));
    sets.push_back(group_set(pipe, round_group, 0, 7, sets));
    scan_step(pipe, sets);

    // main step, read in list order: the set of the round-robin group, which the first scan finds, then the
    // next group in round-robin order before the lower one. The successor's word is at least five words before
    // the nominee's, so the successor is found before the nominee's flush can arrive and defer it.
    sets.delete();
    sets.push_back(group_set(pipe, upper_group, 0, 1, sets));
    sets.push_back(group_set(pipe, lower_group, 0, 7, sets));
    sets.push_front(group_set(pipe, round_group, 6, 7, sets));
    scan_step(pipe, sets);
  endtask

  task automatic scan_order(int pipe, int episodes);
    scan_steps[pipe] = 0;
    for (int episode = 0; episode < episodes; episode++)
      scan_episode(pipe);
    $display("scan order: partition %0d read the sets of %0d steps in order", 4 * pipe, scan_steps[pipe]);
  endtask

  // largest-counter-first rounds over 64 fixed sets of one partition, 31 events of 16,383 bytes in 32 cycles.
  // Each event goes to the set with the fewest bytes since its last flush among the sets not yet flushed in the
  // round, and while five or fewer are left to the one with the most. A round ends when all 64 are flushed.
  localparam int ROUND_SETS = 64;
  localparam int ROUND_TAIL = 5;

  task automatic lcf_rounds(int pipe, int partition, int cycles);
    logic [11:0] sets [ROUND_SETS];
    longint bytes [ROUND_SETS];
    bit flushed [ROUND_SETS];
    int left;
    int rounds;
    int choice;
    longint stop;

    for (int k = 0; k < ROUND_SETS; k++) begin
      sets[k] = {3'(partition), free_set(partition, 0, 511)};
      bytes[k] = 0;
      flushed[k] = 0;
    end
    left = ROUND_SETS;
    rounds = 0;
    stop = core_edges + cycles;

    while (core_edges < stop) begin
      @(posedge core_clk);
      if (qdr_rd_valid && partition_of(qdr_rd_addr) == partition)
        for (int k = 0; k < ROUND_SETS; k++)
          if (qdr_rd_addr == sets[k]) begin
            bytes[k] = 0;
            if (!flushed[k]) begin
              flushed[k] = 1;
              left--;
            end
          end
      if (left == 0) begin
        for (int k = 0; k < ROUND_SETS; k++)
          flushed[k] = 0;
        left = ROUND_SETS;
        rounds++;
      end

      // the limiter holds back one event in 32
      if (script_size(pipe) < 2) begin
        choice = -1;
        for (int k = 0; k < ROUND_SETS; k++)
          if (!flushed[k] && (choice < 0 || ((left <= ROUND_TAIL) ? bytes[k] > bytes[choice] : bytes[k] < bytes[choice])))
            choice = k;
        push_address(sets[choice], 14'h3fff, 2'($urandom));
        bytes[choice] += 16383;
      end
    end
    $display("lcf rounds: partition %0d ended %0d rounds in %0d cycles", partition, rounds, cycles);
  endtask

  // a successor pushed out of the pair by a set in word 6 of its group keeps its summary bit, also when the scan
  // of that group prunes the group right after. Injected double flips of green byte bits 20 and 21 put the
  // nominees and the lifted set into class 10 with one event each. The parked set waits in class 3, or with
  // bits 19 and 20 flipped in class 9, and is held as successor once all nominees but one are flushed. Each
  // attempt lifts the word-6 set at another point of that frame. A class-0 set of
  // another group keeps the sweep going, so the read port is busy when the prune comes and no scan starts on
  // the one cycle in which a bit that the prune clears in error was visible.
  // codeword bits offset and offset + 1 of a field, which the next event reads uncorrected
  task automatic inject_lift(logic [11:0] address, int number, int offset);
    logic [287:0] flip;
    flip = '0;
    flip[48 * number +: 48] = 48'(3) << offset;
    command(CFG_INJECT, address, {1'b1, 7'((number / 2) * (PKT_W + BYTE_W) + (number % 2) * PKT_W + offset)}, PLAIN);
    flip_owed[address] = flip;
    expected_uncorrectable[partition_of(address)]++;
  endtask

  task automatic park_attempt(int pipe, int group, bit high, int delay);
    int partition;
    logic [11:0] nominees [$];
    logic [11:0] parked;
    logic [11:0] lifted;
    logic [11:0] resident;
    logic [11:0] address;

    partition = 4 * pipe;
    while (nominees.size() < (high ? 4 : 3)) begin
      address = {pipe[0], 2'd0, 4'(group) ^ 4'd4, 5'($urandom)};
      if (!(address inside {nominees}))
        nominees.push_back(address);
    end
    parked = {pipe[0], 2'd0, 4'(group), 3'($urandom_range(4)), 2'($urandom)};
    lifted = {pipe[0], 2'd0, 4'(group), 3'd6, 2'($urandom)};
    resident = {pipe[0], 2'd0, 4'(group) ^ 4'd8, 5'($urandom)};

    foreach (nominees[k])
      inject_lift(nominees[k], 1, 20);
    if (high)
      inject_lift(parked, 1, 19);
    inject_lift(lifted, 1, 20);
    expected_error_set[partition] = lifted[8:0];
    expected_error_seen[partition] = 1;

    while ((core_edges - frame_phase[partition]) % FRAME_CYCLES != 2)
      @(posedge core_clk);
    foreach (nominees[k])
      push_address(nominees[k], 14'd64, 2'd0);
    push_address(resident, 14'd64, 2'd0);
    push_burst(parked, high ? 73 : 33, 14'h3fff, 0);
    push_idle(pipe, delay);
    push_address(lifted, 14'd64, 2'd0);
    repeat (10 * FRAME_CYCLES) @(posedge core_clk);
  endtask

  task automatic park_sweep(int pipe, int attempts);
    for (int attempt = 0; attempt < attempts; attempt++)
      park_attempt(pipe, {attempt[3], 1'b0, attempt[2:1]}, attempt[0], (attempt[0] ? 8 : 16) + 2 * (attempt / 2));
  endtask

  // a set that crosses into a higher class with one event is found in the new class. A flip of yellow packet
  // bits 12 and 13 puts 12 rival sets and the crossing set into class 4 (786,432), the rivals in the 12 groups
  // after the crossing set's group. A first set of that group leaves the round-robin group there, so the rivals
  // fill the pair and are nominated in group order. Green bytes then take the crossing set to 72 bytes below
  // class 5, and its next event crosses. It must be flushed ahead of the rivals.
  localparam int RIVAL_SETS = 12;

  task automatic crossing_order(int pipe, int group);
    int partition;
    logic [11:0] rivals [RIVAL_SETS];
    logic [11:0] crossing;
    logic [11:0] marker;

    partition = 4 * pipe;
    for (int k = 0; k < RIVAL_SETS; k++) begin
      rivals[k] = {pipe[0], 2'd0, 4'(group + 1 + k), 5'($urandom)};
      inject_lift(rivals[k], 2, 12);
    end
    crossing = {pipe[0], 2'd0, 4'(group), 5'($urandom)};
    inject_lift(crossing, 2, 12);
    expected_error_set[partition] = crossing[8:0];
    expected_error_seen[partition] = 1;

    do
      marker = {pipe[0], 2'd0, 4'(group), 5'($urandom)};
    while (marker == crossing);
    push_address(marker, 14'd64, 2'd0);
    wait_flush(marker);

    foreach (rivals[k])
      push_address(rivals[k], 14'd0, 2'd0);
    push_burst(crossing, 72, 14'h3fff, 0);
    push_address(crossing, 14'h3fff, 2'd0);
    drain_order();
  endtask

  // a successor whose field an uncorrectable read lowers by one class takes the lower class when a scan finds it,
  // so it is found again after a higher set pushes it out of the pair. The lowered set is flushed once and gets
  // 147,447 green bytes in flight (class 1, bit 17 set and bit 16 clear). An injection of green byte bits 16 and
  // 17 waits in the pending list until the set retires, and then takes the partition's next frame from a class-10
  // leader. Once that frame has gone by, the lowering event takes the set to class 0 while it is successor, and
  // two class-10 rivals follow. The lowered set must still be flushed within the drain bound.
  bit relabel_injected;

  // read latency of the qdr controller model when it is fixed, else -1
  function automatic int fixed_latency();
    int low;
    int high;
    low = (u_qdr.forced_min >= 0) ? u_qdr.forced_min : int'(latency_min);
    high = (u_qdr.forced_max >= 0) ? u_qdr.forced_max : int'(latency_max);
    return (high <= low) ? low : -1;
  endfunction

  task automatic relabel_attempt(int pipe, int group, int delay);
    int partition;
    logic [11:0] lowered;
    logic [11:0] leader;
    logic [11:0] rivals [2];
    logic [287:0] flip;
    longint read;
    longint frame;
    int latency;

    partition = 4 * pipe;
    lowered = {pipe[0], 2'd0, 4'(group), 3'($urandom_range(1)), 2'($urandom)};
    leader = {pipe[0], 2'd0, 4'(group) ^ 4'd8, 5'($urandom)};
    rivals[0] = {pipe[0], 2'd0, 4'(group) ^ 4'd4, 5'($urandom)};
    rivals[1] = {pipe[0], 2'd0, 4'(group) ^ 4'd12, 5'($urandom)};

    // 16 frames give the partition its credit for a flush frame again
    repeat (CONFIG_SPACING * FRAME_CYCLES) @(posedge core_clk);
    inject_lift(leader, 1, 20);
    foreach (rivals[k])
      inject_lift(rivals[k], 1, 20);

    push_address(lowered, 14'd64, 2'd0);
    wait_flush(lowered);
    read = core_edges;
    push_burst(lowered, 9, 14'h3fff, 0);
    relabel_injected = 0;
    fork
      begin
        command(CFG_INJECT, lowered, {1'b1, 7'(GREEN_BYTE_LSB + 16)}, PLAIN);
        relabel_injected = 1;
      end
    join_none
    expected_uncorrectable[partition]++;

    // the set retires 9 + L cycles after the decide of its flush, which is 6 cycles before the read, and the
    // injection takes the next frame (128 cycles after that decide at L = 112)
    latency = fixed_latency();
    if (latency < 0) begin
      do
        @(posedge core_clk);
      while (!qdr_rd_data_valid);
      latency = int'(core_edges - read);
    end
    frame = read - 6 + FRAME_CYCLES * ((latency + 9 + FRAME_CYCLES - 1) / FRAME_CYCLES);

    // the leader is held from after the frame before, and the retired set becomes its successor
    while (core_edges < frame - 25)
      @(posedge core_clk);
    push_address(leader, 14'd64, 2'd0);

    // no read in the injection's frame
    while (core_edges < frame + 6)
      @(posedge core_clk);
    if (qdr_rd_valid && partition_of(qdr_rd_addr) == partition)
      fail($sformatf("relabel: %03h flushed in the frame after %03h retired, where its waiting injection has credit",
                     qdr_rd_addr, lowered));

    // the flip takes 65,536 bytes off and leaves 81,911
    flip = '0;
    flip[48 +: 48] = -48'd65536;
    flip_owed[lowered] = flip;
    push_idle(pipe, delay);
    push_address(lowered, 14'd64, 2'd0);
    push_idle(pipe, 3);
    push_address(rivals[0], 14'd64, 2'd0);
    push_idle(pipe, 24);
    push_address(rivals[1], 14'd64, 2'd0);
    expected_error_set[partition] = rivals[1][8:0];
    expected_error_seen[partition] = 1;
    wait (relabel_injected);
    drain_order();
  endtask

  task automatic test_flush_order();
    latency_min = 7'(LATENCY_LIMIT);
    latency_max = 7'(LATENCY_LIMIT);
    power_up();
    order_begin();

    for (int round = 0; round < plusarg_int("rounds", 2); round++) begin
      for (int pipe = 0; pipe < 2; pipe++)
        spread_classes(pipe, round);
      drain_order();
    end

    fork
      grow_in_flight(0);
      grow_in_flight(1);
    join
    drain_order();

    fork
      fall_in_flight(0);
      fall_in_flight(1);
    join
    drain_order();

    fork
      lcf_traffic(0, 32, 8);
      lcf_traffic(1, 32, 8);
    join
    drain_order();
    fork
      lcf_traffic(0, 32, 4);
      lcf_traffic(1, 32, 4);
    join
    drain_order();

    for (int pipe = 0; pipe < 2; pipe++)
      skewed_traffic(pipe, plusarg_int("cycles", 6000));
    drain_order();

    // time for an idle partition to scan away its stale summary bits, at most 256 scans of 8 cycles
    repeat (2100) @(posedge core_clk);
    fork
      scan_order(0, plusarg_int("episodes", 16));
      scan_order(1, plusarg_int("episodes", 16));
    join

    // largest-counter-first rounds. Seed 235 reaches a nomination that waits behind stale summary bits of the
    // classes below the pair when the scan leaves them.
    void'($urandom(plusarg_int("lcf_seed", 235)));
    fork
      lcf_rounds(0, 1, plusarg_int("lcf_cycles", 12000));
      lcf_rounds(1, 4, plusarg_int("lcf_cycles", 12000));
    join
    stop_scripts();
    drain_order();

    fork
      park_sweep(0, plusarg_int("park_attempts", 16));
      park_sweep(1, plusarg_int("park_attempts", 16));
    join
    drain_order();

    fork
      crossing_order(0, 0);
      crossing_order(1, 3);
    join

    for (int attempt = 0; attempt < plusarg_int("relabel_attempts", 4); attempt++)
      for (int pipe = 0; pipe < 2; pipe++)
        relabel_attempt(pipe, 1 + 2 * attempt, attempt % 4);

    $display("flush order: %0d flushes and %0d frames without a flush checked", order_flushes, order_frames);
  endtask
