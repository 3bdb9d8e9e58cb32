module scc_tb;

  import scc_pkg::*;

  // cycle numbers that the block leaves open
  localparam int CORE_FIRST_EDGE = 133;
  localparam int MGMT_READY_EDGE = 5;

  // the mgmt reset reaches the port registers on the second edge after it falls
  localparam int MGMT_GRACE_EDGES = 2;

  localparam int LATENCY_LIMIT = 112;
  localparam int CFG_TIMEOUT = 2000;
  localparam int QUIET_CYCLES = 300;
  localparam int DRAIN_TIMEOUT = 100000;
  localparam int MAX_ERRORS = 20;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  typedef struct packed {
    logic        valid;
    logic [10:0] index;
    logic [13:0] length;
    logic [1:0]  color;
  } event_t;

  typedef struct packed {
    logic        last;
    logic [31:0] data;
  } word_t;

  // clocks and resets
  real core_period = 1.111;
  real mgmt_period = 4.0;
  logic core_clk = 0;
  logic mgmt_clk = 0;
  logic core_rst_n = 0;
  logic mgmt_rst_n = 0;

  // event ports
  event_t port_event [2];
  wire ev0_valid = port_event[0].valid;
  wire [10:0] ev0_index = port_event[0].index;
  wire [13:0] ev0_length = port_event[0].length;
  wire [1:0] ev0_color = port_event[0].color;
  wire ev1_valid = port_event[1].valid;
  wire [10:0] ev1_index = port_event[1].index;
  wire [13:0] ev1_length = port_event[1].length;
  wire [1:0] ev1_color = port_event[1].color;

  // qdr port
  wire qdr_rd_valid;
  wire [11:0] qdr_rd_addr;
  wire qdr_rd_data_valid;
  wire [143:0] qdr_rd_data;
  wire qdr_wr_valid;
  wire [11:0] qdr_wr_addr;
  wire [143:0] qdr_wr_data;

  // configuration port
  logic cfg_in_valid = 0;
  logic cfg_in_last = 0;
  logic [31:0] cfg_in_data = 0;
  wire cfg_in_ready;
  wire cfg_out_valid;
  logic cfg_out_ready = 0;
  wire cfg_out_last;
  wire [31:0] cfg_out_data;
  wire [1:0] scan_out;

  scc_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .mgmt_clk          (mgmt_clk),
    .mgmt_rst_n        (mgmt_rst_n),
    .ev0_valid         (ev0_valid),
    .ev0_index         (ev0_index),
    .ev0_length        (ev0_length),
    .ev0_color         (ev0_color),
    .ev1_valid         (ev1_valid),
    .ev1_index         (ev1_index),
    .ev1_length        (ev1_length),
    .ev1_color         (ev1_color),
    .qdr_rd_valid      (qdr_rd_valid),
    .qdr_rd_addr       (qdr_rd_addr),
    .qdr_rd_data_valid (qdr_rd_data_valid),
    .qdr_rd_data       (qdr_rd_data),
    .qdr_wr_valid      (qdr_wr_valid),
    .qdr_wr_addr       (qdr_wr_addr),
    .qdr_wr_data       (qdr_wr_data),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_ready      (cfg_in_ready),
    .cfg_in_last       (cfg_in_last),
    .cfg_in_data       (cfg_in_data),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_ready     (cfg_out_ready),
    .cfg_out_last      (cfg_out_last),
    .cfg_out_data      (cfg_out_data),
    .scan_en           (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out)
  );

  logic [6:0] latency_min = 7'd4;
  logic [6:0] latency_max = 7'(LATENCY_LIMIT);
  wire commit_valid;
  wire [11:0] commit_addr;
  wire [287:0] commit_old;
  wire [287:0] commit_new;
  int qdr_reads_open;
  int qdr_violations;

  scc_qdr_model u_qdr (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .latency_min   (latency_min),
    .latency_max   (latency_max),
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
    .reads_open    (qdr_reads_open),
    .violations    (qdr_violations)
  );

  // verdict
  int errors = 0;
  string test_name = "workload";

  task automatic finish_bench();
    if (u_qdr.reads > 0)
      $display("qdr controller model: %0d reads, beat 0 after %0d to %0d cycles", u_qdr.reads, u_qdr.shortest,
               u_qdr.longest);
    if (qdr_violations > 0)
      $display("ERROR qdr controller model counted %0d violations", qdr_violations);
    if (errors == 0 && qdr_violations == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s, %0d errors", test_name, errors + qdr_violations);
    $finish;
  endtask

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0t %s: %s", $time, test_name, text);
  endfunction

  always @(posedge core_clk)
    if (errors + qdr_violations >= MAX_ERRORS)
      finish_bench();

  // reference model: expected full count of every set and field
  logic [287:0] expected [4096];
  bit touched [4096];
  bit either_cleared [4096];
  logic [7:0] enable_mask = 8'hff;
  longint core_edges = 0;
  longint core_release = 0;
  realtime core_release_time = 0;
  longint count_from = NEVER;

  // status registers as the bench expects them
  int expected_corrected [8];
  int expected_uncorrectable [8];
  logic [8:0] expected_error_set [8];
  bit expected_error_seen [8];

  function automatic logic [47:0] field(logic [287:0] word, int number);
    return word[48 * number +: 48];
  endfunction

  function automatic logic [287:0] add_fields(logic [287:0] left, logic [287:0] right);
    logic [287:0] sum;
    for (int f = 0; f < 6; f++)
      sum[48 * f +: 48] = left[48 * f +: 48] + right[48 * f +: 48];
    return sum;
  endfunction

  function automatic logic [287:0] event_fields(event_t item);
    logic [287:0] word;
    int packets;
    word = '0;
    packets = (item.color == 2'd0) ? 0 : (item.color == 2'd1) ? 2 : 4;
    word[48 * packets +: 48] = 48'd1;
    word[48 * (packets + 1) +: 48] = 48'(item.length);
    return word;
  endfunction

  function automatic logic [11:0] address_of(int pipe, logic [10:0] index);
    return {pipe[0], index};
  endfunction

  function automatic int partition_of(logic [11:0] address);
    return int'(address[11:9]);
  endfunction

  function automatic string fields_text(logic [287:0] word);
    return $sformatf("gp %0d gb %0d yp %0d yb %0d rp %0d rb %0d", field(word, 0), field(word, 1), field(word, 2),
                     field(word, 3), field(word, 4), field(word, 5));
  endfunction

  // flush order
  // the bench keeps two bounds on every partial. The high bound counts each event from its sample, the low
  // bound only once its write has surely been made. The ports show the cut of a flush only to within a few
  // cycles, so events near it stay out of the low bound until the write-back gives the flushed partial.
  // The decision window is taken from the read request, which follows the cut by one cycle, and widened by
  // six cycles and the in-flight span by ten before and eight after, so that no port offset can fail it.
  localparam int DECISION_CYCLES = 128;
  localparam int ORDER_SLACK = 6;
  localparam int WRITE_EDGES = 9;
  localparam int CUT_BEFORE = 16;
  localparam int CUT_AFTER = 2;
  localparam int FLIGHT_BEFORE = 10;
  localparam int FLIGHT_AFTER = 8;
  localparam int HISTORY = 1024;
  localparam int FRAME_CYCLES = 32;
  localparam int CONFIG_SPACING = 16;
  localparam int ORDER_SETTLE = 160;
  localparam int CLASS_BOUND [15] = '{131072, 262144, 524288, 786432, 1179648, 1572864, 1966080, 2359296, 2752512,
                                      3145728, 3538944, 3932160, 4325376, 4587520, 4849664};

  typedef struct packed {
    longint       at;
    logic [11:0]  address;
    logic [287:0] fields;
  } sample_t;

  typedef struct packed {
    longint     at;
    logic [4:0] low;
    logic [4:0] high;
  } mark_t;

  typedef struct packed {
    logic [11:0] address;
    longint      read_at;
    longint      commit_at;
    logic        clear;
  } flush_t;

  bit order_on = 0;
  longint order_start = 0;
  logic [287:0] order_low [4096];
  logic [287:0] order_high [4096];
  logic [287:0] order_owed [4096];
  bit order_cut [4096];
  longint order_cut_at [4096];
  bit order_was_dirty [4096];
  int low_class [4096];
  int high_class [4096];
  mark_t class_marks [4096][$];
  int class_count [8][16];
  int count_ring [HISTORY][8][16];
  sample_t pending_low [$];
  sample_t recent [$];
  flush_t flushes [8][$];
  bit phase_known [8];
  longint frame_phase [8];
  longint last_displaced [8];
  int displaced [8];
  int order_flushes = 0;
  int order_frames = 0;
  int order_dirty = 0;
  int config_waiting [8];
  int clear_owed [4096];

  function automatic logic [287:0] sub_fields(logic [287:0] left, logic [287:0] right);
    logic [287:0] difference;
    for (int f = 0; f < 6; f++)
      difference[48 * f +: 48] = left[48 * f +: 48] - right[48 * f +: 48];
    return difference;
  endfunction

  // class value: the largest byte partial or 64 times a packet partial, -1 for no class
  function automatic int class_of(logic [287:0] partial);
    longint value;
    longint scaled;
    int number;
    value = 0;
    for (int f = 0; f < 6; f++) begin
      scaled = longint'(field(partial, f)) * ((f % 2 == 0) ? 64 : 1);
      if (scaled > value)
        value = scaled;
    end
    if (value == 0)
      return -1;
    number = 0;
    for (int k = 0; k < 15; k++)
      if (value >= longint'(CLASS_BOUND[k]))
        number = k + 1;
    return number;
  endfunction

  function automatic void order_begin();
    for (int address = 0; address < 4096; address++) begin
      order_low[address] = '0;
      order_high[address] = '0;
      order_owed[address] = '0;
      order_cut[address] = 0;
      order_was_dirty[address] = 0;
      low_class[address] = -1;
      high_class[address] = -1;
      class_marks[address].delete();
      clear_owed[address] = 0;
    end
    for (int partition = 0; partition < 8; partition++) begin
      for (int number = 0; number < 16; number++)
        class_count[partition][number] = 0;
      flushes[partition].delete();
      phase_known[partition] = 0;
      displaced[partition] = 0;
      last_displaced[partition] = 0;
    end
    pending_low.delete();
    recent.delete();
    order_dirty = 0;
    order_start = core_edges;
    order_on = 1;
  endfunction

  function automatic void order_update(logic [11:0] address);
    int low;
    int high;
    int partition;
    bit dirty;
    mark_t mark;
    low = class_of(order_low[address]);
    high = class_of(order_high[address]);
    partition = partition_of(address);
    dirty = (order_high[address] != '0);
    if (dirty != order_was_dirty[address])
      order_dirty += dirty ? 1 : -1;
    order_was_dirty[address] = dirty;
    if (low == low_class[address] && high == high_class[address])
      return;
    if (low_class[address] >= 0)
      class_count[partition][low_class[address]]--;
    if (low >= 0)
      class_count[partition][low]++;
    low_class[address] = low;
    high_class[address] = high;
    while (class_marks[address].size() > 1 && class_marks[address][1].at < core_edges - HISTORY / 2)
      void'(class_marks[address].pop_front());
    mark.at = core_edges;
    mark.low = 5'(low + 1);
    mark.high = 5'(high + 1);
    class_marks[address].push_back(mark);
  endfunction

  // class bound of a set after the edge at
  function automatic int class_at(logic [11:0] address, longint at, bit high);
    for (int k = class_marks[address].size() - 1; k >= 0; k--)
      if (class_marks[address][k].at <= at)
        return int'(high ? class_marks[address][k].high : class_marks[address][k].low) - 1;
    return -1;
  endfunction

  function automatic void order_event(logic [11:0] address, logic [287:0] fields, longint sample_edge);
    sample_t item;
    item.at = sample_edge;
    item.address = address;
    item.fields = fields;
    pending_low.push_back(item);
    recent.push_back(item);
    order_owed[address] = add_fields(order_owed[address], fields);
    order_high[address] = add_fields(order_high[address], fields);
    order_update(address);
  endfunction

  // highest low-bound class at edge at among the sets of a partition that were neither in flight then nor
  // flushed or cleared from then until the edge limit
  function automatic int order_top(int partition, longint at, longint limit);
    int counts [16];
    logic [11:0] excluded [$];
    flush_t item;
    bit seen;
    int number;
    for (int c = 0; c < 16; c++)
      counts[c] = count_ring[at % HISTORY][partition][c];
    for (int k = 0; k < flushes[partition].size(); k++) begin
      item = flushes[partition][k];
      if ((item.read_at - FLIGHT_BEFORE <= at && at <= item.commit_at + FLIGHT_AFTER) ||
          (item.read_at > at && item.read_at <= limit + FLIGHT_BEFORE)) begin
        seen = 0;
        foreach (excluded[j])
          if (excluded[j] == item.address)
            seen = 1;
        if (!seen) begin
          excluded.push_back(item.address);
          number = class_at(item.address, at, 0);
          if (number >= 0)
            counts[number]--;
        end
      end
    end
    for (int c = 15; c >= 0; c--)
      if (counts[c] > 0)
        return c;
    return -1;
  endfunction

  // decision rule: some edge of the window saw the flushed set in the highest class that was eligible then
  function automatic void order_decision(logic [11:0] address, longint read_at);
    int partition;
    partition = partition_of(address);
    order_flushes++;
    for (longint at = read_at; at >= read_at - DECISION_CYCLES - ORDER_SLACK; at--)
      if (class_at(address, at, 1) >= order_top(partition, at, read_at))
        return;
    fail($sformatf("flush of %03h in class %0d while a set of class %0d had waited %0d cycles", address,
                   class_at(address, read_at - 1, 1), order_top(partition, read_at, read_at),
                   DECISION_CYCLES + ORDER_SLACK));
  endfunction

  // a frame without a flush while a set of class 1 or higher waited all through the window must have gone to a
  // configuration command, and only one frame in 16 of a partition may
  function automatic void order_idle_frame(int partition, longint slot);
    order_frames++;
    for (longint at = slot; at >= slot - DECISION_CYCLES - ORDER_SLACK; at--)
      if (order_top(partition, at, slot) <= 0)
        return;
    if (config_waiting[partition] == 0)
      fail($sformatf("frame of partition %0d flushed nothing while class %0d waited", partition,
                     order_top(partition, slot, slot)));
    else if (displaced[partition] > 0 && slot - last_displaced[partition] < CONFIG_SPACING * FRAME_CYCLES)
      fail($sformatf("partition %0d gave frames to commands %0d cycles apart while a flush was due", partition,
                     slot - last_displaced[partition]));
    displaced[partition]++;
    last_displaced[partition] = slot;
  endfunction

  function automatic void order_commit(logic [11:0] address);
    int partition;
    partition = partition_of(address);
    for (int k = 0; k < flushes[partition].size(); k++)
      if (flushes[partition][k].address == address && flushes[partition][k].commit_at == NEVER) begin
        flushes[partition][k].commit_at = core_edges;
        break;
      end
    order_cut[address] = 0;
    order_high[address] = sub_fields(expected[address], u_qdr.mem[address]);
    order_low[address] = sub_fields(order_high[address], order_owed[address]);
    order_update(address);
  endfunction

  // a read is a clear when a clear of that set is owed and the set holds nothing
  function automatic void order_read(logic [11:0] address);
    flush_t item;
    int partition;
    partition = partition_of(address);
    item.address = address;
    item.read_at = core_edges;
    item.commit_at = NEVER;
    item.clear = (clear_owed[address] > 0 && order_high[address] == '0);
    if (item.clear)
      clear_owed[address]--;
    flushes[partition].push_back(item);
    order_cut[address] = 1;
    order_cut_at[address] = core_edges;
    order_low[address] = '0;
    order_high[address] = '0;
    foreach (recent[k])
      if (recent[k].address == address && recent[k].at >= core_edges - CUT_BEFORE)
        order_high[address] = add_fields(order_high[address], recent[k].fields);
    order_update(address);
    if (!phase_known[partition]) begin
      phase_known[partition] = 1;
      frame_phase[partition] = core_edges % FRAME_CYCLES;
    end else if ((core_edges - frame_phase[partition]) % FRAME_CYCLES != 0)
      fail($sformatf("read of %03h outside the frames of partition %0d", address, partition));
  endfunction

  function automatic void order_step();
    sample_t item;
    int slot;
    while (pending_low.size() > 0 && pending_low[0].at + WRITE_EDGES <= core_edges) begin
      item = pending_low.pop_front();
      order_owed[item.address] = sub_fields(order_owed[item.address], item.fields);
      if (!(order_cut[item.address] && item.at <= order_cut_at[item.address] + CUT_AFTER)) begin
        order_low[item.address] = add_fields(order_low[item.address], item.fields);
        order_update(item.address);
      end
    end
    while (recent.size() > 0 && recent[0].at < core_edges - 2 * CUT_BEFORE)
      void'(recent.pop_front());
    if (commit_valid)
      order_commit(commit_addr);
    if (qdr_rd_valid)
      order_read(qdr_rd_addr);

    slot = int'(core_edges % HISTORY);
    for (int partition = 0; partition < 8; partition++)
      for (int number = 0; number < 16; number++)
        count_ring[slot][partition][number] = class_count[partition][number];

    for (int partition = 0; partition < 8; partition++) begin
      while (flushes[partition].size() > 0 && flushes[partition][0].commit_at < core_edges - HISTORY / 2)
        void'(flushes[partition].pop_front());
      if (core_edges < order_start + ORDER_SETTLE)
        continue;
      if (qdr_rd_valid && partition_of(qdr_rd_addr) == partition) begin
        if (flushes[partition][flushes[partition].size() - 1].clear)
          order_idle_frame(partition, core_edges);
        else
          order_decision(qdr_rd_addr, core_edges);
      end else if (phase_known[partition] && (core_edges - frame_phase[partition]) % FRAME_CYCLES == 0)
        order_idle_frame(partition, core_edges);
    end
  endfunction

  // event scripts, one entry per cycle
  event_t script0 [$];
  event_t script1 [$];
  bit [30:0] history [2];
  bit in_window = 0;
  longint window_events = 0;
  realtime window_first = 0;
  realtime window_last = 0;
  longint sent_events = 0;

  // events to one set, in order, for the clear-under-traffic check
  logic [11:0] record_address = '1;
  bit record_on = 0;
  event_t recorded [$];

  // edge at which each probe set saw its event, from the core reset release
  int probe_offset [4096];
  bit probe_set [4096];

  function automatic void push(int pipe, logic [10:0] index, logic [13:0] length, logic [1:0] color);
    event_t item;
    item.valid = 1'b1;
    item.index = index;
    item.length = length;
    item.color = color;
    if (pipe == 0)
      script0.push_back(item);
    else
      script1.push_back(item);
  endfunction

  function automatic void push_address(logic [11:0] address, logic [13:0] length, logic [1:0] color);
    push(int'(address[11]), address[10:0], length, color);
  endfunction

  // length or color below zero for random ones
  function automatic void push_burst(logic [11:0] address, int count, int length, int color = -1);
    for (int k = 0; k < count; k++)
      push_address(address, (length < 0) ? random_length() : 14'(length), (color < 0) ? 2'($urandom) : 2'(color));
  endfunction

  function automatic void push_idle(int pipe, int cycles);
    event_t item;
    item = '0;
    for (int k = 0; k < cycles; k++)
      if (pipe == 0)
        script0.push_back(item);
      else
        script1.push_back(item);
  endfunction

  function automatic int script_size(int pipe);
    return (pipe == 0) ? script0.size() : script1.size();
  endfunction

  // double flips that a test has injected, added to the set's next counted event, which reads them uncorrected
  logic [287:0] flip_owed [4096];

  function automatic void take_event(int pipe, event_t item, longint sample_edge);
    logic [11:0] address;
    logic [287:0] fields;
    address = address_of(pipe, item.index);
    touched[address] = 1;
    sent_events++;
    if (probe_set[address])
      probe_offset[address] = int'(sample_edge - core_release);
    if (record_on && address == record_address)
      recorded.push_back(item);
    if (sample_edge >= count_from && enable_mask[partition_of(address)]) begin
      fields = add_fields(event_fields(item), flip_owed[address]);
      flip_owed[address] = '0;
      expected[address] = add_fields(expected[address], fields);
      if (order_on)
        order_event(address, fields, sample_edge);
      if (in_window) begin
        if (window_events == 0)
          window_first = $realtime + core_period;
        window_last = $realtime + core_period;
        window_events++;
      end
    end
  endfunction

  // event drivers, whose limiter holds an entry back rather than send 32 events in 32 cycles
  always @(posedge core_clk) begin
    event_t item;
    core_edges++;
    if (order_on)
      order_step();
    for (int pipe = 0; pipe < 2; pipe++) begin
      item = '0;
      if (script_size(pipe) > 0) begin
        item = (pipe == 0) ? script0[0] : script1[0];
        if (item.valid && $countones(history[pipe]) == 31)
          item = '0;
        else if (pipe == 0)
          void'(script0.pop_front());
        else
          void'(script1.pop_front());
      end
      history[pipe] = {history[pipe][29:0], item.valid};
      if (!item.valid)
        item = {1'b0, 11'($urandom), 14'($urandom), 2'($urandom)};
      port_event[pipe] <= item;
      if (item.valid)
        take_event(pipe, item, core_edges + 1);
    end
  end

  task automatic wait_scripts();
    while (script0.size() > 0 || script1.size() > 0)
      @(posedge core_clk);
    repeat (12) @(posedge core_clk);
  endtask

  function automatic void stop_scripts();
    script0.delete();
    script1.delete();
  endfunction

  // set populations
  logic [10:0] population0 [$];
  logic [10:0] population1 [$];
  bit reserved [4096];

  function automatic logic [10:0] pick(int pipe);
    if (pipe == 0)
      return population0[$urandom_range(population0.size() - 1)];
    return population1[$urandom_range(population1.size() - 1)];
  endfunction

  function automatic logic [8:0] free_set(int partition, int low, int high);
    logic [8:0] set;
    do
      set = 9'($urandom_range(high, low));
    while (reserved[{partition[2:0], set}]);
    reserved[{partition[2:0], set}] = 1;
    return set;
  endfunction

  function automatic void make_population(int per_partition, int low, int high);
    logic [8:0] set;
    population0.delete();
    population1.delete();
    for (int partition = 0; partition < 8; partition++)
      for (int k = 0; k < per_partition; k++) begin
        set = free_set(partition, low, high);
        if (partition < 4)
          population0.push_back({partition[1:0], set});
        else
          population1.push_back({partition[1:0], set});
      end
  endfunction

  function automatic logic [13:0] random_length();
    int choice;
    choice = $urandom_range(99);
    if (choice < 12)
      return 14'd0;
    if (choice < 27)
      return 14'h3fff;
    if (choice < 50)
      return 14'($urandom_range(1518, 40));
    return 14'($urandom_range(16383));
  endfunction

  // sustained traffic with the pipeline's bubble at a fixed phase
  function automatic void push_random(int pipe, int cycles, int phase);
    for (int k = 0; k < cycles; k++)
      if (k % 32 == phase)
        push_idle(pipe, 1);
      else
        push(pipe, pick(pipe), random_length(), 2'($urandom));
  endfunction

  // configuration host
  word_t received [$];
  bit response_owed = 0;
  bit out_held = 0;
  logic [31:0] held_data;
  logic held_last;
  int mgmt_reset_edges = 0;
  int ready_percent = 70;
  bit hold_out_ready = 0;
  logic [3:0] next_tag = 4'd0;

  // the checks start once the reset has reached the outputs at power-up
  bit mgmt_armed = 0;

  always @(posedge mgmt_clk) begin
    if (!mgmt_rst_n && mgmt_reset_edges > MGMT_GRACE_EDGES + 1)
      mgmt_armed = 1;
    if (!mgmt_rst_n) begin
      mgmt_reset_edges++;
      if (mgmt_armed && mgmt_reset_edges > MGMT_GRACE_EDGES && (cfg_in_ready || cfg_out_valid))
        fail($sformatf("mgmt reset: cfg_in_ready %0b, cfg_out_valid %0b", cfg_in_ready, cfg_out_valid));
      response_owed = 0;
      out_held = 0;
    end else begin
      mgmt_reset_edges = 0;
      if (out_held && (!cfg_out_valid || cfg_out_data != held_data || cfg_out_last != held_last))
        fail("response word changed before it was taken");
      if (cfg_out_valid && !response_owed)
        fail($sformatf("response word %08h with no command owed a response", cfg_out_data));
      if (cfg_in_ready && response_owed)
        fail("cfg_in_ready high while a response is owed");
      if (cfg_out_valid && cfg_out_ready) begin
        received.push_back({cfg_out_last, cfg_out_data});
        if (cfg_out_last)
          response_owed = 0;
      end
      out_held = cfg_out_valid && !cfg_out_ready;
      held_data = cfg_out_data;
      held_last = cfg_out_last;
      if (cfg_in_valid && cfg_in_ready && cfg_in_last)
        response_owed = 1;
    end
    cfg_out_ready <= !hold_out_ready && $urandom_range(99) < ready_percent;
  end

  // inputs change on the falling edge, away from the edge that samples them
  task automatic send_word(input logic [31:0] word, input bit last, output bit taken);
    int waited;
    waited = 0;
    taken = 0;
    @(negedge mgmt_clk);
    cfg_in_valid = 1'b1;
    cfg_in_data = word;
    cfg_in_last = last;
    forever begin
      @(posedge mgmt_clk);
      if (cfg_in_ready && mgmt_rst_n) begin
        taken = 1;
        break;
      end
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("command word %08h not taken in %0d mgmt cycles", word, CFG_TIMEOUT));
        break;
      end
    end
    @(negedge mgmt_clk);
    cfg_in_valid = 1'b0;
    cfg_in_last = 1'($urandom);
    cfg_in_data = $urandom;
  endtask

  task automatic receive(output logic [31:0] words [$]);
    int waited;
    word_t item;
    waited = 0;
    words.delete();
    forever begin
      if (received.size() > 0) begin
        item = received.pop_front();
        words.push_back(item.data);
        if (item.last)
          break;
      end else begin
        @(posedge mgmt_clk);
        waited++;
        if (waited > CFG_TIMEOUT) begin
          fail($sformatf("no complete response in %0d mgmt cycles", CFG_TIMEOUT));
          break;
        end
      end
    end
  endtask

  function automatic logic [31:0] command_word(logic [3:0] opcode, logic [3:0] tag, logic [7:0] inject, logic [11:0] argument);
    return {opcode, tag, inject, 4'd0, argument};
  endfunction

  function automatic int response_length(logic [3:0] opcode);
    if (opcode == CFG_READ)
      return 7;
    if (opcode == CFG_STATUS)
      return 3;
    return 1;
  endfunction

  function automatic void check_header(logic [31:0] words [$], logic [3:0] opcode, logic [3:0] tag, logic [3:0] status,
                                       logic [11:0] argument, int length);
    if (words.size() == 0) begin
      fail($sformatf("opcode %0d tag %0d: empty response", opcode, tag));
      return;
    end
    if (words[0][31:28] != opcode || words[0][27:24] != tag || words[0][23:20] != status || words[0][19:12] != 8'd0 ||
        words[0][11:0] != argument)
      fail($sformatf("opcode %0d tag %0d: header %08h, expected opcode %0d tag %0d status %0d argument %03h",
                     opcode, tag, words[0], opcode, tag, status, argument));
    if (words.size() != length)
      fail($sformatf("opcode %0d tag %0d: response of %0d words, expected %0d", opcode, tag, words.size(), length));
  endfunction

  function automatic logic [11:0] echoed(logic [3:0] opcode, logic [11:0] argument);
    if (opcode == CFG_ENABLE)
      return {4'd0, argument[7:0]};
    return argument;
  endfunction

  function automatic logic [287:0] partial_of(logic [31:0] words [$], logic [11:0] address);
    logic [287:0] partial;
    int width;
    partial = '0;
    for (int f = 0; f < 6; f++) begin
      width = (f % 2 == 0) ? PKT_W : BYTE_W;
      if (words.size() > f + 1) begin
        if ((words[f + 1] >> width) != 0)
          fail($sformatf("read of %03h: word %0d is %08h, wider than %0d bits", address, f + 1, words[f + 1], width));
        partial[48 * f +: 48] = 48'(words[f + 1]);
      end
    end
    return partial;
  endfunction

  function automatic void compare_status(int partition, logic [31:0] counts, logic [31:0] flags);
    if (counts[15:0] != 16'(expected_corrected[partition]) || counts[31:16] != 16'(expected_uncorrectable[partition]))
      fail($sformatf("status of partition %0d: corrected %0d uncorrectable %0d, expected %0d and %0d", partition,
                     counts[15:0], counts[31:16], expected_corrected[partition], expected_uncorrectable[partition]));
    if (flags[12] != expected_error_seen[partition] || (expected_error_seen[partition] && flags[8:0] != expected_error_set[partition]))
      fail($sformatf("status of partition %0d: error seen %0b set %03h, expected %0b set %03h", partition, flags[12],
                     flags[8:0], expected_error_seen[partition], expected_error_set[partition]));
    if (flags[13])
      fail($sformatf("status of partition %0d: a partial has saturated", partition));
    if (!flags[14])
      fail($sformatf("status of partition %0d: initialization has not ended", partition));
  endfunction

  // qdr copies of one watched set, for partial reads that race with flushes
  logic [11:0] watch_address = '1;
  logic [287:0] watch_values [$];

  always @(posedge core_clk)
    if (commit_valid && commit_addr == watch_address)
      watch_values.push_back(commit_new);

  // a partial read under flushes must equal the expected total less some qdr copy seen meanwhile
  function automatic void compare_read(logic [11:0] address, logic [287:0] partial);
    bit matched;
    matched = 0;
    foreach (watch_values[k])
      if (add_fields(watch_values[k], partial) == expected[address])
        matched = 1;
    if (!matched)
      fail($sformatf("read of %03h returned %s, expected %s less the qdr copy %s", address, fields_text(partial),
                     fields_text(expected[address]), fields_text(u_qdr.mem[address])));
  endfunction

  // command server, which tests queue commands to, so that the handshake code exists once
  typedef enum logic [2:0] {
    PLAIN,
    CHECKED_READ,
    CHECKED_STATUS,
    CLEAR_SET,
    ENABLE_MASK
  } purpose_t;

  typedef struct packed {
    logic [3:0]  opcode;
    logic [11:0] argument;
    logic [7:0]  inject;
    purpose_t    purpose;
  } request_t;

  request_t requests [$];
  int requested = 0;
  int served = 0;
  logic [31:0] answer [$];
  logic [287:0] answer_partial;
  logic [31:0] answer_counts;
  logic [31:0] answer_flags;

  initial begin
    request_t item;
    logic [3:0] tag;
    bit taken;
    forever begin
      wait (requested > served);
      item = requests.pop_front();
      if (item.purpose == CHECKED_READ) begin
        watch_address = item.argument;
        watch_values.delete();
        watch_values.push_back(u_qdr.mem[item.argument]);
      end
      if (item.opcode == CFG_CLEAR || item.opcode == CFG_READ || item.opcode == CFG_INJECT)
        config_waiting[item.argument[11:9]]++;
      if (item.opcode == CFG_CLEAR)
        clear_owed[item.argument]++;
      tag = next_tag;
      next_tag++;
      send_word(command_word(item.opcode, tag, item.inject, item.argument), 1'b1, taken);
      receive(answer);
      if (item.opcode == CFG_CLEAR || item.opcode == CFG_READ || item.opcode == CFG_INJECT)
        config_waiting[item.argument[11:9]]--;
      check_header(answer, item.opcode, tag, STATUS_OK, echoed(item.opcode, item.argument), response_length(item.opcode));
      // only a partial read carries partials. Verilator evaluates a function call in both arms of ?:, so
      // this is an if.
      answer_partial = '0;
      if (item.opcode == CFG_READ)
        answer_partial = partial_of(answer, item.argument);
      answer_counts = (answer.size() > 1) ? answer[1] : '0;
      answer_flags = (answer.size() > 2) ? answer[2] : '0;
      case (item.purpose)
        CHECKED_READ: compare_read(item.argument, answer_partial);
        CHECKED_STATUS: compare_status(int'(item.argument[2:0]), answer_counts, answer_flags);
        CLEAR_SET: begin
          expected[item.argument] = '0;
          touched[item.argument] = 1;
        end
        ENABLE_MASK: enable_mask = item.argument[7:0];
        default: ;
      endcase
      watch_address = '1;
      served++;
    end
  end

  task automatic command(input logic [3:0] opcode, input logic [11:0] argument, input logic [7:0] inject,
                         input purpose_t purpose);
    int ticket;
    ticket = requested;
    requests.push_back({opcode, argument, inject, purpose});
    requested++;
    wait (served > ticket);
  endtask

  task automatic read_partial(input logic [11:0] address, output logic [287:0] partial);
    command(CFG_READ, address, 8'd0, PLAIN);
    partial = answer_partial;
  endtask

  task automatic check_read(input logic [11:0] address);
    command(CFG_READ, address, 8'd0, CHECKED_READ);
  endtask

  task automatic check_status(input int partition);
    command(CFG_STATUS, 12'(partition), 8'd0, CHECKED_STATUS);
  endtask

  task automatic clear_set(input logic [11:0] address);
    command(CFG_CLEAR, address, 8'd0, CLEAR_SET);
  endtask

  task automatic set_enable(input logic [7:0] mask);
    command(CFG_ENABLE, {4'd0, mask}, 8'd0, ENABLE_MASK);
  endtask

  // flushing stops once every partial is zero
  task automatic wait_quiet();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < QUIET_CYCLES) begin
      @(posedge core_clk);
      waited++;
      if (qdr_rd_valid || qdr_wr_valid || qdr_reads_open > 0)
        quiet = 0;
      else
        quiet++;
      if (waited > DRAIN_TIMEOUT) begin
        fail($sformatf("qdr traffic still running %0d cycles after the events stopped", DRAIN_TIMEOUT));
        break;
      end
    end
  endtask

  task automatic check_totals(input bit partials_zero);
    logic [287:0] partial;
    logic [287:0] total;
    int checked;
    wait_scripts();
    wait_quiet();
    checked = 0;
    for (int address = 0; address < 4096; address++) begin
      partial = '0;
      if (touched[address]) begin
        read_partial(12'(address), partial);
        checked++;
        if (partials_zero && partial != '0)
          fail($sformatf("set %03h keeps partial %s with no flush", address, fields_text(partial)));
      end
      total = add_fields(u_qdr.mem[address], partial);
      if (either_cleared[address] && total == '0)
        continue;
      for (int f = 0; f < 6; f++)
        if (field(total, f) != field(expected[address], f))
          fail($sformatf("set %03h field %0d: qdr %0d + partial %0d = %0d, expected %0d", address, f,
                         field(u_qdr.mem[address], f), field(partial, f), field(total, f), field(expected[address], f)));
    end
    $display("checked %0d sets by partial read and all 4096 qdr copies, %0d events sent", checked, sent_events);
  endtask

  // resets
  task automatic release_core();
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    core_release = core_edges;
    core_release_time = $realtime;
    count_from = core_edges + CORE_FIRST_EDGE;
    enable_mask = 8'hff;
    for (int partition = 0; partition < 8; partition++) begin
      expected_corrected[partition] = 0;
      expected_uncorrectable[partition] = 0;
      expected_error_set[partition] = '0;
      expected_error_seen[partition] = 0;
    end
  endtask

  task automatic assert_core_reset();
    count_from = NEVER;
    core_rst_n = 1'b0;
  endtask

  // partials are lost, so the qdr copies are the counts after a core reset
  task automatic rebase_to_qdr(input bit check_bound);
    for (int address = 0; address < 4096; address++) begin
      if (check_bound)
        for (int f = 0; f < 6; f++)
          if (field(u_qdr.mem[address], f) > field(expected[address], f))
            fail($sformatf("core reset: qdr copy of %03h field %0d holds %0d, more than the %0d sent", address, f,
                           field(u_qdr.mem[address], f), field(expected[address], f)));
      expected[address] = u_qdr.mem[address];
    end
  endtask

  task automatic wait_init();
    for (int partition = 0; partition < 8; partition++)
      check_status(partition);
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    repeat (6) @(posedge mgmt_clk);
    #(mgmt_period * 0.3);
    mgmt_rst_n = 1'b1;
    release_core();
    wait_init();
  endtask

  task automatic preload_qdr(input bit near_wrap);
    logic [287:0] word;
    for (int address = 0; address < 4096; address++) begin
      word = '0;
      if (near_wrap)
        for (int f = 0; f < 6; f++)
          if ($urandom_range(3) == 0)
            word[48 * f +: 48] = 48'hffff_ffff_ffff - 48'($urandom_range(1 << 20));
          else
            word[48 * f +: 48] = {16'($urandom), $urandom};
      u_qdr.mem[address] = word;
      expected[address] = word;
    end
  endtask

  function automatic int plusarg_int(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value))
      return value;
    return fallback;
  endfunction

  // qdr reads of one address, by cycle, and the largest packet count flushed at once
  logic [11:0] flush_address [2];
  longint flush_last [2];
  longint flush_gap [2];
  longint flush_short [2];
  int flush_count [2];
  logic [47:0] flush_packets [2];

  always @(posedge core_clk)
    for (int k = 0; k < 2; k++)
      if (commit_valid && commit_addr == flush_address[k])
        for (int f = 0; f < 6; f += 2)
          if (field(commit_new, f) - field(commit_old, f) > flush_packets[k])
            flush_packets[k] = field(commit_new, f) - field(commit_old, f);

  always @(posedge core_clk)
    for (int k = 0; k < 2; k++)
      if (qdr_rd_valid && qdr_rd_addr == flush_address[k]) begin
        if (flush_count[k] > 0 && core_edges - flush_last[k] > flush_gap[k])
          flush_gap[k] = core_edges - flush_last[k];
        if (flush_count[k] > 0 && core_edges - flush_last[k] < flush_short[k])
          flush_short[k] = core_edges - flush_last[k];
        flush_last[k] = core_edges;
        flush_count[k]++;
      end

  // a flush writes back a nonzero partial, because only a set with a class is nominated, and a clear writes zero
  bit zero_flush_check = 1;

  always @(posedge core_clk)
    if (zero_flush_check && commit_valid && commit_new == commit_old && commit_new != '0)
      fail($sformatf("flush of %03h returned no partial", commit_addr));

  // sets read since a test last marked them
  bit flushed_flag [4096];

  always @(posedge core_clk)
    if (qdr_rd_valid)
      flushed_flag[qdr_rd_addr] = 1;

  // qdr reads of sets that a clear names, in partition 0
  bit clear_named [512];
  bit watch_clears = 0;
  int clear_reads = 0;
  longint clear_last = 0;
  longint clear_gap = NEVER;

  always @(posedge core_clk)
    if (watch_clears && qdr_rd_valid && qdr_rd_addr[11:9] == 3'd0 && clear_named[qdr_rd_addr[8:0]]) begin
      if (clear_reads > 0 && core_edges - clear_last < clear_gap)
        clear_gap = core_edges - clear_last;
      clear_last = core_edges;
      clear_reads++;
    end

  function automatic void watch_flushes(int k, logic [11:0] address);
    flush_address[k] = address;
    flush_count[k] = 0;
    flush_gap[k] = 0;
    flush_short[k] = NEVER;
    flush_packets[k] = '0;
    flush_last[k] = core_edges;
  endfunction

  `include "scc_tb_tests.svh"
  `include "scc_tb_review.svh"
  `include "scc_tb_coverage.svh"

  initial begin
    real value;
    int seed;
    real core_high;
    real mgmt_high;

    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    if ($value$plusargs("mgmt_period_ns=%f", value))
      mgmt_period = value;
    if ($value$plusargs("test=%s", test_name))
      ;
    seed = plusarg_int("seed", 1);
    void'($urandom(seed));

    port_event[0] = '0;
    port_event[1] = '0;
    history[0] = '0;
    history[1] = '0;
    for (int k = 0; k < 2; k++)
      watch_flushes(k, '1);
    for (int address = 0; address < 4096; address++) begin
      expected[address] = '0;
      touched[address] = 0;
      either_cleared[address] = 0;
      probe_set[address] = 0;
      probe_offset[address] = -1;
      reserved[address] = 0;
      flushed_flag[address] = 0;
      flip_owed[address] = '0;
    end
    for (int set = 0; set < 512; set++)
      clear_named[set] = 0;
    for (int partition = 0; partition < 8; partition++)
      config_waiting[partition] = 0;
    for (int address = 0; address < 4096; address++)
      clear_owed[address] = 0;

    // clocks, with their phase apart
    core_high = real'(int'(core_period * 500.0)) / 1000.0;
    mgmt_high = real'(int'(mgmt_period * 500.0)) / 1000.0;
    fork
      forever begin
        #(core_period - core_high);
        core_clk = 1'b1;
        #(core_high);
        core_clk = 1'b0;
      end
      begin
        #(real'($urandom_range(3000)) / 1000.0);
        forever begin
          #(mgmt_period - mgmt_high);
          mgmt_clk = 1'b1;
          #(mgmt_high);
          mgmt_clk = 1'b0;
        end
      end
      begin
        #(1.0ms * plusarg_int("watchdog_us", 400) / 1000.0);
        fail("watchdog: the test did not end");
        finish_bench();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "back_to_back": test_back_to_back();
      "core_reset": test_core_reset();
      "mgmt_reset": test_mgmt_reset();
      "commands": test_commands();
      "ecc": test_ecc();
      "host_polling": test_host_polling();
      "short_events": test_short_events();
      "flush_frames": test_flush_frames();
      "flush_order": test_flush_order();
      default: begin
        bit found;
        review_test(test_name, found);
        if (!found)
          coverage_test(test_name, found);
        if (!found)
          fail($sformatf("no test named %s", test_name));
      end
    endcase

    // every count, then the status of every partition
    check_totals(1'b1);
    for (int partition = 0; partition < 8; partition++)
      check_status(partition);
    finish_bench();
  end

endmodule
