module scc_top
  import scc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  mgmt_clk,
  input  logic                  mgmt_rst_n,

  input  logic                  ev0_valid,
  input  logic [INDEX_W-1:0]    ev0_index,
  input  logic [LENGTH_W-1:0]   ev0_length,
  input  logic [COLOR_W-1:0]    ev0_color,
  input  logic                  ev1_valid,
  input  logic [INDEX_W-1:0]    ev1_index,
  input  logic [LENGTH_W-1:0]   ev1_length,
  input  logic [COLOR_W-1:0]    ev1_color,

  output logic                  qdr_rd_valid,
  output logic [QDR_ADDR_W-1:0] qdr_rd_addr,
  input  logic                  qdr_rd_data_valid,
  input  logic [BEAT_W-1:0]     qdr_rd_data,
  output logic                  qdr_wr_valid,
  output logic [QDR_ADDR_W-1:0] qdr_wr_addr,
  output logic [BEAT_W-1:0]     qdr_wr_data,

  input  logic                  cfg_in_valid,
  output logic                  cfg_in_ready,
  input  logic                  cfg_in_last,
  input  logic [31:0]           cfg_in_data,
  output logic                  cfg_out_valid,
  input  logic                  cfg_out_ready,
  output logic                  cfg_out_last,
  output logic [31:0]           cfg_out_data,

  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]            scan_out
);

  logic                            core_rst_sync_n;
  logic                            core_rst_q_n;
  logic                            mgmt_rst_sync_n;
  logic                            mgmt_rst_q_n;

  logic [1:0][3:0]                 dist_valid;
  logic [1:0][SET_W-1:0]           dist_set;
  logic [1:0][LENGTH_W-1:0]        dist_length;
  logic [1:0][COLOR_W-1:0]         dist_color;
  logic [PARTS-1:0]                ev_valid;
  logic [PARTS-1:0][SET_W-1:0]     ev_set;
  logic [PARTS-1:0][LENGTH_W-1:0]  ev_length;
  logic [PARTS-1:0][COLOR_W-1:0]   ev_color;

  logic [PARTS-1:0]                count_enable;
  logic [PARTS-1:0]                cmd_valid;
  logic [1:0]                      cmd_op;
  logic [SET_W-1:0]                cmd_set;
  logic [6:0]                      cmd_flip;
  logic                            cmd_double;
  logic [PARTS-1:0]                retire_valid;
  logic [PARTS-1:0]                nom_valid;
  logic [PARTS-1:0][SET_W-1:0]     nom_set;
  logic [PARTS-1:0]                rsp_valid;
  logic [PARTS-1:0][PARTIAL_W-1:0] rsp_partial;
  logic [PARTS-1:0]                init_done;
  logic [PARTS-1:0]                part_ready;
  logic [PARTS-1:0][15:0]          ecc_corrected;
  logic [PARTS-1:0][15:0]          ecc_uncorrectable;
  logic [PARTS-1:0][SET_W-1:0]     ecc_error_set;
  logic [PARTS-1:0]                ecc_error_seen;
  logic [PARTS-1:0]                saturated;
  logic [PARTS-1:0]                part_scan;

  logic                            cfg_valid;
  logic [1:0]                      cfg_op;
  logic [QDR_ADDR_W-1:0]           cfg_addr;
  logic [6:0]                      cfg_flip;
  logic                            cfg_double;
  logic                            cfg_issued;
  logic                            cfg_partial_valid;
  logic [PARTIAL_W-1:0]            cfg_partial;
  logic                            cfg_clear_done;

  logic                            packet_valid;
  logic [3:0]                      packet_opcode;
  logic [3:0]                      packet_tag;
  logic [3:0]                      packet_status;
  logic [6:0]                      packet_flip;
  logic                            packet_double;
  logic [QDR_ADDR_W-1:0]           packet_arg;
  logic                            packet_done;
  logic                            send;
  logic                            crossing_idle;
  logic                            crossing_held;
  logic                            reply;
  logic [PARTIAL_W-1:0]            payload;

  logic                            cmd_pending;
  logic [3:0]                      cmd_opcode;
  logic [6:0]                      cmd_flip_held;
  logic                            cmd_double_held;
  logic [QDR_ADDR_W-1:0]           cmd_arg;
  logic                            cmd_done;
  logic [PARTIAL_W-1:0]            cmd_result;

  // resets
  scc_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst_sync_n(core_rst_sync_n)
  );

  scc_reset_sync u_mgmt_reset (
    .clk(mgmt_clk),
    .rst_n(mgmt_rst_n),
    .rst_sync_n(mgmt_rst_sync_n)
  );

  // one registered copy for the top and the partitions. synthesis merges
  // identical copies, so the tree toward the partitions is built by buffering.
  always_ff @(posedge core_clk) begin
    core_rst_q_n <= core_rst_sync_n;
  end

  // the synchronizer asserts at any time, so the mgmt registers take the
  // reset from one register that changes only on mgmt_clk
  always_ff @(posedge mgmt_clk) begin
    mgmt_rst_q_n <= mgmt_rst_sync_n;
  end

  // event path
  scc_event_ingress u_ingress (
    .clk(core_clk),
    .rst_n(core_rst_q_n),
    .ev0_valid(ev0_valid),
    .ev0_index(ev0_index),
    .ev0_length(ev0_length),
    .ev0_color(ev0_color),
    .ev1_valid(ev1_valid),
    .ev1_index(ev1_index),
    .ev1_length(ev1_length),
    .ev1_color(ev1_color),
    .part_ready(part_ready),
    .dist_valid(dist_valid),
    .dist_set(dist_set),
    .dist_length(dist_length),
    .dist_color(dist_color)
  );

  scc_event_spine u_spine (
    .clk(core_clk),
    .rst_n(core_rst_q_n),
    .dist_valid(dist_valid),
    .dist_set(dist_set),
    .dist_length(dist_length),
    .dist_color(dist_color),
    .ev_valid(ev_valid),
    .ev_set(ev_set),
    .ev_length(ev_length),
    .ev_color(ev_color)
  );

  // write-back engine and QDR port
  scc_writeback u_writeback (
    .clk(core_clk),
    .rst_n(core_rst_q_n),
    .scan_en(scan_en),
    .init_done(init_done),
    .part_ready(part_ready),
    .nom_valid(nom_valid),
    .nom_set(nom_set),
    .rsp_valid(rsp_valid),
    .rsp_partial(rsp_partial),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_set(cmd_set),
    .cmd_flip(cmd_flip),
    .cmd_double(cmd_double),
    .retire_valid(retire_valid),
    .qdr_rd_valid(qdr_rd_valid),
    .qdr_rd_addr(qdr_rd_addr),
    .qdr_rd_data_valid(qdr_rd_data_valid),
    .qdr_rd_data(qdr_rd_data),
    .qdr_wr_valid(qdr_wr_valid),
    .qdr_wr_addr(qdr_wr_addr),
    .qdr_wr_data(qdr_wr_data),
    .cfg_valid(cfg_valid),
    .cfg_op(cfg_op),
    .cfg_addr(cfg_addr),
    .cfg_flip(cfg_flip),
    .cfg_double(cfg_double),
    .cfg_issued(cfg_issued),
    .cfg_partial_valid(cfg_partial_valid),
    .cfg_partial(cfg_partial),
    .cfg_clear_done(cfg_clear_done)
  );

  // configuration, mgmt side
  scc_cfg_parser u_parser (
    .clk(mgmt_clk),
    .rst_n(mgmt_rst_q_n),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_last(cfg_in_last),
    .cfg_in_data(cfg_in_data),
    .packet_valid(packet_valid),
    .packet_opcode(packet_opcode),
    .packet_tag(packet_tag),
    .packet_status(packet_status),
    .packet_flip(packet_flip),
    .packet_double(packet_double),
    .packet_arg(packet_arg),
    .packet_done(packet_done),
    .held(crossing_held)
  );

  scc_cfg_responder u_responder (
    .clk(mgmt_clk),
    .rst_n(mgmt_rst_q_n),
    .packet_valid(packet_valid),
    .packet_opcode(packet_opcode),
    .packet_tag(packet_tag),
    .packet_status(packet_status),
    .packet_arg(packet_arg),
    .packet_done(packet_done),
    .send(send),
    .idle(crossing_idle),
    .reply(reply),
    .payload(payload),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_last(cfg_out_last),
    .cfg_out_data(cfg_out_data)
  );

  scc_cfg_crossing u_crossing (
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_q_n),
    .send(send),
    .send_opcode(packet_opcode),
    .send_flip(packet_flip),
    .send_double(packet_double),
    .send_arg(packet_arg),
    .idle(crossing_idle),
    .held(crossing_held),
    .reply(reply),
    .payload(payload),
    .core_clk(core_clk),
    .core_rst_n(core_rst_q_n),
    .cmd_valid(cmd_pending),
    .cmd_opcode(cmd_opcode),
    .cmd_flip(cmd_flip_held),
    .cmd_double(cmd_double_held),
    .cmd_arg(cmd_arg),
    .done(cmd_done),
    .result(cmd_result)
  );

  // configuration, core side
  scc_cfg_exec u_exec (
    .clk(core_clk),
    .rst_n(core_rst_q_n),
    .cmd_valid(cmd_pending),
    .cmd_opcode(cmd_opcode),
    .cmd_flip(cmd_flip_held),
    .cmd_double(cmd_double_held),
    .cmd_arg(cmd_arg),
    .done(cmd_done),
    .result(cmd_result),
    .part_ready(part_ready),
    .count_enable(count_enable),
    .init_done(init_done),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .ecc_error_set(ecc_error_set),
    .ecc_error_seen(ecc_error_seen),
    .saturated(saturated),
    .cfg_valid(cfg_valid),
    .cfg_op(cfg_op),
    .cfg_addr(cfg_addr),
    .cfg_flip(cfg_flip),
    .cfg_double(cfg_double),
    .cfg_issued(cfg_issued),
    .cfg_partial_valid(cfg_partial_valid),
    .cfg_partial(cfg_partial),
    .cfg_clear_done(cfg_clear_done)
  );

  // counter partitions, chained on scan chain 0
  scc_partition u_part0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q_n),
    .count_enable(count_enable[0]),
    .ev_valid(ev_valid[0]),
    .ev_set(ev_set[0]),
    .ev_length(ev_length[0]),
    .ev_color(ev_color[0]),
    .cmd_valid(cmd_valid[0]),
    .cmd_op(cmd_op),
    .cmd_set(cmd_set),
    .cmd_flip(cmd_flip),
    .cmd_double(cmd_double),
    .retire_valid(retire_valid[0]),
    .nom_valid(nom_valid[0]),
    .nom_set(nom_set[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_partial(rsp_partial[0]),
    .init_done(init_done[0]),
    .ecc_corrected(ecc_corrected[0]),
    .ecc_uncorrectable(ecc_uncorrectable[0]),
    .ecc_error_set(ecc_error_set[0]),
    .ecc_error_seen(ecc_error_seen[0]),
    .saturated(saturated[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(part_scan[0])
  );

  scc_partition u_part1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q_n),
    .count_enable(count_enable[1]),
    .ev_valid(ev_valid[1]),
    .ev_set(ev_set[1]),
    .ev_length(ev_length[1]),
    .ev_color(ev_color[1]),
    .cmd_valid(cmd_valid[1]),
    .cmd_op(cmd_op),
    .cmd_set(cmd_set),
    .cmd_flip(cmd_flip),
    .cmd_double(cmd_double),
    .retire_valid(retire_valid[1]),
    .nom_valid(nom_valid[1]),
    .nom_set(nom_set[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_partial(rsp_partial[1]),
    .init_done(init_done[1]),
    .ecc_corrected(ecc_corrected[1]),
    .ecc_uncorrectable(ecc_uncorrectable[1]),
    .ecc_error_set(ecc_error_set[1]),
    .ecc_error_seen(ecc_error_seen[1]),
    .saturated(saturated[1]),
    .scan_en(scan_en),
    .scan_in(part_scan[0]),
    .scan_out(part_scan[1])
  );

  scc_partition u_part2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q_n),
    .count_enable(count_enable[2]),
    .ev_valid(ev_valid[2]),
    .ev_set(ev_set[2]),
    .ev_length(ev_length[2]),
    .ev_color(ev_color[2]),
    .cmd_valid(cmd_valid[2]),
    .cmd_op(cmd_op),
    .cmd_set(cmd_set),
    .cmd_flip(cmd_flip),
    .cmd_double(cmd_double),
    .retire_valid(retire_valid[2]),
    .nom_valid(nom_valid[2]),
    .nom_set(nom_set[2]),
    .rsp_valid(rsp_valid[2]),
    .rsp_partial(rsp_partial[2]),
    .init_done(init_done[2]),
    .ecc_corrected(ecc_corrected[2]),
    .ecc_uncorrectable(ecc_uncorrectable[2]),
    .ecc_error_set(ecc_error_set[2]),
    .ecc_error_seen(ecc_error_seen[2]),
    .saturated(saturated[2]),
    .scan_en(scan_en),
    .scan_in(part_scan[1]),
    .scan_out(part_scan[2])
  );

  scc_partition u_part3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q_n),
    .count_enable(count_enable[3]),
    .ev_valid(ev_valid[3]),
    .ev_set(ev_set[3]),
    .ev_length(ev_length[3]),
    .ev_color(ev_color[3]),
    .cmd_valid(cmd_valid[3]),
    .cmd_op(cmd_op),
    .cmd_set(cmd_set),
    .cmd_flip(cmd_flip),
    .cmd_double(cmd_double),
    .retire_valid(retire_valid[3]),
    .nom_valid(nom_valid[3]),
    .nom_set(nom_set[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_partial(rsp_partial[3]),
    .init_done(init_done[3]),
    .ecc_corrected(ecc_corrected[3]),
    .ecc_uncorrectable(ecc_uncorrectable[3]),
    .ecc_error_set(ecc_error_set[3]),
    .ecc_error_seen(ecc_error_seen[3]),
    .saturated(saturated[3]),
    .scan_en(scan_en),
    .scan_in(part_scan[2]),
    .scan_out(part_scan[3])
  );

  scc_partition u_part4 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q_n),
    .count_enable(count_enable[4]),
    .ev_valid(ev_valid[4]),
    .ev_set(ev_set[4]),
    .ev_length(ev_length[4]),
    .ev_color(ev_color[4]),
    .cmd_valid(cmd_valid[4]),
    .cmd_op(cmd_op),
    .cmd_set(cmd_set),
    .cmd_flip(cmd_flip),
    .cmd_double(cmd_double),
    .retire_valid(retire_valid[4]),
    .nom_valid(nom_valid[4]),
    .nom_set(nom_set[4]),
    .rsp_valid(rsp_valid[4]),
    .rsp_partial(rsp_partial[4]),
    .init_done(init_done[4]),
    .ecc_corrected(ecc_corrected[4]),
    .ecc_uncorrectable(ecc_uncorrectable[4]),
    .ecc_error_set(ecc_error_set[4]),
    .ecc_error_seen(ecc_error_seen[4]),
    .saturated(saturated[4]),
    .scan_en(scan_en),
    .scan_in(part_scan[3]),
    .scan_out(part_scan[4])
  );

  scc_partition u_part5 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q_n),
    .count_enable(count_enable[5]),
    .ev_valid(ev_valid[5]),
    .ev_set(ev_set[5]),
    .ev_length(ev_length[5]),
    .ev_color(ev_color[5]),
    .cmd_valid(cmd_valid[5]),
    .cmd_op(cmd_op),
    .cmd_set(cmd_set),
    .cmd_flip(cmd_flip),
    .cmd_double(cmd_double),
    .retire_valid(retire_valid[5]),
    .nom_valid(nom_valid[5]),
    .nom_set(nom_set[5]),
    .rsp_valid(rsp_valid[5]),
    .rsp_partial(rsp_partial[5]),
    .init_done(init_done[5]),
    .ecc_corrected(ecc_corrected[5]),
    .ecc_uncorrectable(ecc_uncorrectable[5]),
    .ecc_error_set(ecc_error_set[5]),
    .ecc_error_seen(ecc_error_seen[5]),
    .saturated(saturated[5]),
    .scan_en(scan_en),
    .scan_in(part_scan[4]),
    .scan_out(part_scan[5])
  );

  scc_partition u_part6 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q_n),
    .count_enable(count_enable[6]),
    .ev_valid(ev_valid[6]),
    .ev_set(ev_set[6]),
    .ev_length(ev_length[6]),
    .ev_color(ev_color[6]),
    .cmd_valid(cmd_valid[6]),
    .cmd_op(cmd_op),
    .cmd_set(cmd_set),
    .cmd_flip(cmd_flip),
    .cmd_double(cmd_double),
    .retire_valid(retire_valid[6]),
    .nom_valid(nom_valid[6]),
    .nom_set(nom_set[6]),
    .rsp_valid(rsp_valid[6]),
    .rsp_partial(rsp_partial[6]),
    .init_done(init_done[6]),
    .ecc_corrected(ecc_corrected[6]),
    .ecc_uncorrectable(ecc_uncorrectable[6]),
    .ecc_error_set(ecc_error_set[6]),
    .ecc_error_seen(ecc_error_seen[6]),
    .saturated(saturated[6]),
    .scan_en(scan_en),
    .scan_in(part_scan[5]),
    .scan_out(part_scan[6])
  );

  scc_partition u_part7 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q_n),
    .count_enable(count_enable[7]),
    .ev_valid(ev_valid[7]),
    .ev_set(ev_set[7]),
    .ev_length(ev_length[7]),
    .ev_color(ev_color[7]),
    .cmd_valid(cmd_valid[7]),
    .cmd_op(cmd_op),
    .cmd_set(cmd_set),
    .cmd_flip(cmd_flip),
    .cmd_double(cmd_double),
    .retire_valid(retire_valid[7]),
    .nom_valid(nom_valid[7]),
    .nom_set(nom_set[7]),
    .rsp_valid(rsp_valid[7]),
    .rsp_partial(rsp_partial[7]),
    .init_done(init_done[7]),
    .ecc_corrected(ecc_corrected[7]),
    .ecc_uncorrectable(ecc_uncorrectable[7]),
    .ecc_error_set(ecc_error_set[7]),
    .ecc_error_seen(ecc_error_seen[7]),
    .saturated(saturated[7]),
    .scan_en(scan_en),
    .scan_in(part_scan[6]),
    .scan_out(part_scan[7])
  );

  // the flow stitches the top's own registers into both chains
  assign scan_out[0] = part_scan[PARTS-1];
  assign scan_out[1] = 1'b0;

endmodule
