module scc_qdr_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [6:0]   latency_min,
  input  logic [6:0]   latency_max,
  input  logic         rd_valid,
  input  logic [11:0]  rd_addr,
  output logic         rd_data_valid,
  output logic [143:0] rd_data,
  input  logic         wr_valid,
  input  logic [11:0]  wr_addr,
  input  logic [143:0] wr_data,
  output logic         commit_valid,
  output logic [11:0]  commit_addr,
  output logic [287:0] commit_old,
  output logic [287:0] commit_new,
  output int           reads_open,
  output int           violations
);

  localparam int READ_SPACING = 4;
  localparam int LATENCY_LIMIT = 112;
  localparam int INIT_CYCLES = 128;

  // requests launched before the block's own reset register has fallen count as issued before the reset
  localparam int RESET_GRACE_EDGES = 2;

  logic [287:0] mem [4096];
  int unsigned read_count [4096];
  bit pending [4096];

  longint cycle = 0;
  longint last_read = -1000;
  longint last_return = -1000;
  int reset_edges = 0;
  bit armed = 0;
  longint reset_release = -1000;

  // reads in flight, beat 0 due at the stored cycle
  longint return_at [$];
  logic [287:0] return_data [$];

  // reads waiting for their write burst, in issue order
  logic [11:0] pair_addr [$];
  logic [287:0] pair_data [$];

  bit in_burst = 0;
  logic [11:0] burst_addr;
  logic [143:0] burst_beat0;
  int writes = 0;

  // +qdr_latency=N, or +qdr_latency_min and +qdr_latency_max, override the test's range for every read.
  // Values below 4 break the contract and serve only to show that the bench can fail.
  int forced_min = -1;
  int forced_max = -1;
  int shortest = 1000;
  int longest = 0;
  int reads = 0;

  initial begin
    int value;
    if ($value$plusargs("qdr_latency=%d", value)) begin
      forced_min = value;
      forced_max = value;
    end
    if ($value$plusargs("qdr_latency_min=%d", value))
      forced_min = value;
    if ($value$plusargs("qdr_latency_max=%d", value))
      forced_max = value;
    if (forced_min >= 0 || forced_max >= 0)
      $display("qdr: read latency forced to %0d to %0d cycles", forced_min, forced_max);
  end

  initial begin
    for (int a = 0; a < 4096; a++) begin
      mem[a] = '0;
      read_count[a] = 0;
      pending[a] = 0;
    end
    violations = 0;
    reads_open = 0;
    rd_data_valid = 0;
    rd_data = '0;
    commit_valid = 0;
    commit_addr = '0;
    commit_old = '0;
    commit_new = '0;
  end

  function automatic void violation(string text);
    violations++;
    $display("ERROR %0t qdr: %s", $time, text);
  endfunction

  always @(posedge clk) begin
    logic starts_burst;
    logic issues_read;
    int latency;
    int low;
    int high;
    longint due;

    cycle++;
    commit_valid <= 0;

    // the block's outputs mean nothing until its reset has reached them at power-up
    if (!armed) begin
      if (!rst_n && reset_edges > RESET_GRACE_EDGES + 1)
        armed = 1;
      reset_edges = rst_n ? 0 : reset_edges + 1;
    end else if (!rst_n)
      reset_edges++;
    else if (reset_edges > 0) begin
      reset_edges = 0;
      reset_release = cycle;

      // reads issued before the reset never get their write, a started burst aside
      while (pair_addr.size() > (in_burst ? 1 : 0)) begin
        pending[pair_addr[pair_addr.size() - 1]] = 0;
        void'(pair_addr.pop_back());
        void'(pair_data.pop_back());
      end
    end

    issues_read = armed && rd_valid;
    starts_burst = armed && wr_valid && !in_burst;

    // requests while the core is in reset or initializing
    if (reset_edges > RESET_GRACE_EDGES && (issues_read || starts_burst))
      violation($sformatf("request during core reset (read %0b, write %0b)", issues_read, starts_burst));
    if (rst_n && cycle - reset_release < INIT_CYCLES && (issues_read || starts_burst))
      violation($sformatf("request %0d cycles after the core reset ended, during initialization", cycle - reset_release));

    // write bursts, whose beat 1 lands before a read in the same cycle is answered
    if (!armed) begin
    end else if (wr_valid && !in_burst) begin
      in_burst = 1;
      burst_addr = wr_addr;
      burst_beat0 = wr_data;
    end else if (wr_valid && in_burst) begin
      in_burst = 0;
      if (wr_addr != burst_addr)
        violation($sformatf("write burst changes address from %03h to %03h", burst_addr, wr_addr));
      if (pair_addr.size() == 0)
        violation($sformatf("write burst to %03h with no read before it", burst_addr));
      else begin
        if (pair_addr[0] != burst_addr)
          violation($sformatf("write burst to %03h, but the oldest read is of %03h", burst_addr, pair_addr[0]));
        pending[pair_addr[0]] = 0;
        commit_old <= pair_data[0];
        void'(pair_addr.pop_front());
        void'(pair_data.pop_front());
      end
      commit_valid <= 1;
      commit_addr <= burst_addr;
      commit_new <= {wr_data, burst_beat0};
      mem[burst_addr] = {wr_data, burst_beat0};
      writes++;
    end else if (!wr_valid && in_burst) begin
      in_burst = 0;
      violation($sformatf("write burst to %03h split, beat 1 missing", burst_addr));
    end

    if (issues_read) begin
      if (cycle - last_read < READ_SPACING)
        violation($sformatf("read of %03h %0d cycles after the previous read", rd_addr, cycle - last_read));
      if (pending[rd_addr])
        violation($sformatf("read of %03h while its previous read has not been written back", rd_addr));
      last_read = cycle;
      pending[rd_addr] = 1;
      read_count[rd_addr]++;
      low = (forced_min >= 0) ? forced_min : int'(latency_min);
      high = (forced_max >= 0) ? forced_max : int'(latency_max);
      if (high < low)
        high = low;
      latency = low + $urandom_range(high - low);
      due = cycle + latency;
      if (due < last_return + 2)
        due = last_return + 2;
      last_return = due;
      reads++;
      if (due - cycle < shortest)
        shortest = int'(due - cycle);
      if (due - cycle > longest)
        longest = int'(due - cycle);
      return_at.push_back(due);
      return_data.push_back(mem[rd_addr]);
      pair_addr.push_back(rd_addr);
      pair_data.push_back(mem[rd_addr]);
    end

    // read data, beat 0 sampled by the block at the due edge
    // idle data is noise, so a block that ignores rd_data_valid is seen
    rd_data_valid <= 0;
    rd_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
    if (return_at.size() > 0) begin
      if (return_at[0] == cycle + 1) begin
        rd_data_valid <= 1;
        rd_data <= return_data[0][143:0];
      end else if (return_at[0] == cycle) begin
        rd_data_valid <= 1;
        rd_data <= return_data[0][287:144];
        void'(return_at.pop_front());
        void'(return_data.pop_front());
      end
    end
    reads_open <= pair_addr.size() + return_at.size();
  end

endmodule
