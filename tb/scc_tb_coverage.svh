  // saturation
  // a double flip of green byte bits 21 and 22 raises a partial below 2^21 by 6,291,456 without a class
  // write, and the events after it then pass 2^23 - 1 before the set is flushed again
  localparam int BYTE_MAXIMUM = (1 << BYTE_W) - 1;
  localparam logic [6:0] GREEN_BYTE_FLIP = 7'(GREEN_BYTE_LSB + BYTE_W - 2);
  localparam int EVENTS_BEFORE_FLIP = 108;
  localparam int EVENTS_AFTER_FLIP = 26;

  // with the read latency at its limit, a set whose read is at the port in cycle d + 6 has left the pending
  // list before the decide at d + 128, where the waiting injection takes the frame and reaches RD at d + 130.
  // An event presented from d + 126 to d + 129 would forward the unflipped value over the flip. The events
  // before it are therefore out by d + 123, and the events after it start at d + 133, which leaves three
  // cycles either way before they meet the flip or miss the next flush.
  localparam int FLIP_QUIET_FROM = 116;
  localparam int FLIP_QUIET_TO = 126;

  task automatic saturation_case();
    logic [11:0] target;
    int partition;
    int waited;
    logic [47:0] added;
    logic [47:0] added_seen [$];
    bit clamped;
    logic [31:0] words [$];
    logic [3:0] tag;

    latency_min = 7'(LATENCY_LIMIT);
    latency_max = 7'(LATENCY_LIMIT);
    partition = 0;
    target = {3'(partition), free_set(partition, 0, 511)};

    // a first flush of the target gives its frame
    push_burst(target, 4, 14'h3fff, 0);
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (!(qdr_rd_valid && qdr_rd_addr == target) && waited < 1000);
    if (waited >= 1000) begin
      fail($sformatf("set %03h not flushed in 1000 cycles", target));
      return;
    end

    // the injection waits in the core while the first flush is pending
    fork
      command(CFG_INJECT, target, {1'b1, GREEN_BYTE_FLIP}, PLAIN);
    join_none
    push_burst(target, EVENTS_BEFORE_FLIP, 14'h3fff, 0);
    repeat (FLIP_QUIET_FROM) @(posedge core_clk);
    if (script_size(int'(target[11])) > 0)
      fail("events before the injection still queued at its frame");
    repeat (FLIP_QUIET_TO - FLIP_QUIET_FROM) @(posedge core_clk);
    push_burst(target, EVENTS_AFTER_FLIP, 14'h3fff, 0);

    // the next flush returns the green byte partial held at its maximum
    clamped = 0;
    waited = 0;
    while (!clamped && waited < 1000) begin
      @(posedge core_clk);
      waited++;
      if (commit_valid && commit_addr == target) begin
        added = field(commit_new, 1) - field(commit_old, 1);
        added_seen.push_back(added);
        clamped = (added == 48'(BYTE_MAXIMUM));
      end
    end
    if (!clamped)
      fail($sformatf("no flush of %03h returned green bytes of %0d, the flushes added %p", target, BYTE_MAXIMUM,
                     added_seen));

    // one uncorrectable read, its set and the saturated bit
    command(CFG_STATUS, 12'(partition), 8'd0, PLAIN);
    $display("saturation: status of partition %0d: %08h %08h", partition, answer_counts, answer_flags);
    if (answer_counts != 32'h0001_0000 || !answer_flags[12] || answer_flags[8:0] != target[8:0] || !answer_flags[13])
      fail($sformatf("status %08h %08h, expected one uncorrectable read of set %03h and the saturated bit",
                     answer_counts, answer_flags, target[8:0]));

    // a mgmt reset leaves the status registers as they are
    tag = next_tag;
    next_tag++;
    mgmt_reset_pulse(3, command_word(CFG_STATUS, tag, 8'd0, 12'(partition)));
    receive(words);
    check_header(words, CFG_STATUS, tag, STATUS_OK, 12'(partition), 3);
    if (words.size() == 3 && (words[1] != answer_counts || words[2] != answer_flags))
      fail($sformatf("status %08h %08h after a mgmt reset, %08h %08h before it", words[1], words[2], answer_counts,
                     answer_flags));

    // the flip changed the target's count by design, so its qdr copy becomes the reference. Only the core
    // reset clears the status registers, and the status reads after initialization check that.
    wait_scripts();
    wait_quiet();
    expected[target] = u_qdr.mem[target];
    restart_core();
  endtask

  // partials are lost at a core reset, so the qdr copies become the counts
  task automatic restart_core();
    wait_scripts();
    wait_quiet();
    assert_core_reset();
    repeat (20) @(posedge core_clk);
    rebase_to_qdr(1'b1);
    release_core();
    wait_init();
  endtask

  // lifted classes
  // a double flip of green byte bit 22 and yellow packet bit 0 adds 4,194,304 bytes and one packet to an empty
  // set, and the next event reads it uncorrected. Classes 12 and 13 are reached that way in a few cycles,
  // which events alone do only under long largest-counter-first traffic. In each round four lifted sets hold
  // the nominee and successor while a set of the round's group climbs into class 3, so its summary bit is
  // the only record of it until they are flushed. The round's own lifted set passes from class 12 into 13.
  // Every set must be flushed within the drain bound, so no summary bit of the group may be lost, nor left
  // set to hold the scan in an empty class.
  localparam logic [6:0] LIFT_FLIP = 7'(GREEN_BYTE_LSB + BYTE_W - 1);
  localparam int LIFTED_SETS = 4;
  localparam int LIFT_EVENTS = 9;
  localparam int CLIMB_EVENTS = 33;

  task automatic lifted_round(int group);
    logic [11:0] lifted [LIFTED_SETS];
    logic [11:0] climber;
    logic [287:0] flip;
    int other;

    flip = '0;
    flip[48 * 1 +: 48] = 48'd4194304;
    flip[48 * 2 +: 48] = 48'd1;
    for (int k = 0; k < LIFTED_SETS; k++) begin
      other = (group + 4 * k) % 16;
      lifted[k] = {3'd0, free_set(0, 32 * other, 32 * other + 31)};
      command(CFG_INJECT, lifted[k], {1'b1, LIFT_FLIP}, PLAIN);
      flip_owed[lifted[k]] = flip;
    end
    climber = {3'd0, free_set(0, 32 * group, 32 * group + 31)};

    // the other lifted sets into class 12, the round's own through 12 into 13, then the climber
    for (int k = LIFTED_SETS - 1; k >= 0; k--)
      push_burst(lifted[k], (k == 0) ? LIFT_EVENTS : 1, 14'h3fff, 0);
    push_burst(climber, CLIMB_EVENTS, 14'h3fff, 0);
    expected_uncorrectable[0] += LIFTED_SETS;
    expected_error_set[0] = lifted[0][8:0];
    expected_error_seen[0] = 1;
    drain_order();
  endtask

  task automatic lifted_classes();
    latency_min = 7'd4;
    latency_max = 7'(LATENCY_LIMIT);
    order_begin();
    for (int group = 0; group < 16; group++)
      lifted_round(group);
    check_status(0);
    $display("lifted classes: 16 groups, %0d flushes and %0d frames without a flush checked", order_flushes,
             order_frames);
  endtask

  // the ecc run, with its totals and status checked, then saturation after a core reset, then the lifted
  // classes. They share one run because the bench is held to twelve.
  task automatic test_ecc_saturation();
    test_ecc();
    check_totals(1'b1);
    for (int partition = 0; partition < 8; partition++)
      check_status(partition);
    restart_core();
    saturation_case();
    lifted_classes();
  endtask

  task automatic coverage_test(input string name, output bit found);
    found = 1'b1;
    case (name)
      "ecc_saturation": test_ecc_saturation();
      default: found = 1'b0;
    endcase
  endtask
