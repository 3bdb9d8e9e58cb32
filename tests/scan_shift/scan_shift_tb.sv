`timescale 1ns/1ps

module scan_chain_monitor #(
  parameter string NAME = "core"
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   errors
);

  localparam int PATTERN_BITS = 256;

  int length = -1;
  int invert = -1;
  int edges = 0;
  int first_known = -1;
  int mismatches = 0;
  bit pattern [];

  initial begin
    done = 0;
    errors = 0;
    scan_in = 0;
    if (!$value$plusargs({NAME, "_length=%d"}, length) || !$value$plusargs({NAME, "_invert=%d"}, invert)) begin
      $display("ERROR %s: +%s_length and +%s_invert are needed", NAME, NAME, NAME);
      errors = 1;
      done = 1;
    end else begin
      pattern = new[length + PATTERN_BITS];
      foreach (pattern[bit_index])
        pattern[bit_index] = $urandom;
      // the clock rises once before its first falling edge, so the first bit is driven from the start
      scan_in = pattern[0];
    end
  end

  // scan_in changes on the falling edge, and scan_out is sampled there, after the rising edge
  always @(negedge clk) begin
    if (length > 0 && !done) begin
      if (edges > 0) begin
        if (edges < length && scan_out !== 1'bx) begin
          if (errors < 10)
            $display("ERROR %s: scan_out known (%b) after %0d edges, before the chain is full", NAME, scan_out, edges);
          errors++;
        end
        if (first_known < 0 && scan_out !== 1'bx)
          first_known = edges;
        if (edges >= length && scan_out !== (pattern[edges - length] ^ invert[0])) begin
          if (mismatches < 10)
            $display("ERROR %s: edge %0d scan_out %b, expected %b", NAME, edges, scan_out,
                     pattern[edges - length] ^ invert[0]);
          mismatches++;
          errors++;
        end
      end
      if (edges == length + PATTERN_BITS - 1) begin
        $display("%s: length %0d, scan_out first known after %0d edges, %0d of %0d bits wrong", NAME, length,
                 first_known, mismatches, PATTERN_BITS);
        done = 1;
      end else begin
        scan_in = pattern[edges];
      end
    end
  end

  always @(posedge clk) begin
    edges <= edges + 1;
    if (edges % 4096 == 4095) begin
      $display("%s: %0d edges at %0t", NAME, edges + 1, $time);
      $fflush();
    end
  end

endmodule

module scan_shift_partition_tb;

  logic core_clk = 0;
  always #5 core_clk = ~core_clk;

  logic scan_in;
  wire scan_out;
  logic done;
  int errors;

  scc_partition u_partition (
    .core_clk(core_clk),
    .core_rst_n(1'b0),
    .count_enable(1'b0),
    .ev_valid(1'b0),
    .ev_set(9'd0),
    .ev_length(14'd0),
    .ev_color(2'd0),
    .cmd_valid(1'b0),
    .cmd_op(2'd0),
    .cmd_set(9'd0),
    .cmd_flip(7'd0),
    .cmd_double(1'b0),
    .retire_valid(1'b0),
    .nom_valid(),
    .nom_set(),
    .rsp_valid(),
    .rsp_partial(),
    .init_done(),
    .ecc_corrected(),
    .ecc_uncorrectable(),
    .ecc_error_set(),
    .ecc_error_seen(),
    .saturated(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_chain_monitor #(.NAME("core")) u_core (
    .clk(core_clk),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .done(done),
    .errors(errors)
  );

  initial begin
    wait (done);
    if (errors != 0)
      $fatal(1, "FAIL scc_partition scan shift: %0d errors", errors);
    $display("PASS scc_partition scan shift");
    $finish;
  end

endmodule

module scan_shift_top_tb;

  logic core_clk = 0;
  logic mgmt_clk = 0;
  always #5 core_clk = ~core_clk;
  initial begin
    #2.5;
    forever #5 mgmt_clk = ~mgmt_clk;
  end

  logic [1:0] scan_in;
  wire [1:0] scan_out;
  logic [1:0] done;
  int errors [2];

  scc_top u_top (
    .core_clk(core_clk),
    .core_rst_n(1'b0),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(1'b0),
    .ev0_valid(1'b0),
    .ev0_index(11'd0),
    .ev0_length(14'd0),
    .ev0_color(2'd0),
    .ev1_valid(1'b0),
    .ev1_index(11'd0),
    .ev1_length(14'd0),
    .ev1_color(2'd0),
    .qdr_rd_valid(),
    .qdr_rd_addr(),
    .qdr_rd_data_valid(1'b0),
    .qdr_rd_data(144'd0),
    .qdr_wr_valid(),
    .qdr_wr_addr(),
    .qdr_wr_data(),
    .cfg_in_valid(1'b0),
    .cfg_in_ready(),
    .cfg_in_last(1'b0),
    .cfg_in_data(32'd0),
    .cfg_out_valid(),
    .cfg_out_ready(1'b0),
    .cfg_out_last(),
    .cfg_out_data(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_chain_monitor #(.NAME("core")) u_core (
    .clk(core_clk),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0]),
    .done(done[0]),
    .errors(errors[0])
  );

  scan_chain_monitor #(.NAME("mgmt")) u_mgmt (
    .clk(mgmt_clk),
    .scan_in(scan_in[1]),
    .scan_out(scan_out[1]),
    .done(done[1]),
    .errors(errors[1])
  );

  initial begin
    wait (&done);
    if (errors[0] + errors[1] != 0)
      $fatal(1, "FAIL scc_top scan shift: %0d errors", errors[0] + errors[1]);
    $display("PASS scc_top scan shift");
    $finish;
  end

endmodule
