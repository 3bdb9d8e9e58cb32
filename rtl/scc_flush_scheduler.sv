module scc_flush_scheduler
  import scc_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,

  input  logic               class_write_valid,
  input  logic [SET_W-1:0]   class_write_set,
  input  logic               class_write_occupied,
  input  logic [CLASS_W-1:0] class_write_class,

  input  logic               arrival_valid,
  input  logic [SET_W-1:0]   arrival_set,
  input  logic               retire_valid,

  output logic               bitmap_read_enable,
  output logic [6:0]         bitmap_read_address,
  input  logic [63:0]        bitmap_read_data,

  output logic               nom_valid,
  output logic [SET_W-1:0]   nom_set
);

  localparam int GROUPS = 16;

  function automatic logic [3:0] lowest_index(logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int position = 15; position >= 0; position--) begin
      if (bits[position]) begin
        index = 4'(position);
      end
    end
    return index;
  endfunction

  function automatic logic [CLASS_W-1:0] field_class(logic [15:0] field);
    logic [CLASS_W-1:0] index;
    index = '0;
    for (int position = 0; position < 16; position++) begin
      if (field[position]) begin
        index = index | CLASS_W'(position);
      end
    end
    return index;
  endfunction

  logic [CLASSES-1:0][GROUPS-1:0] summary;

  logic scan_busy;
  logic [CLASS_W-1:0] scan_class;
  logic [3:0] scan_group;
  logic [2:0] scan_word;

  logic succ_valid;
  logic [SET_W-1:0] succ_set;
  logic [CLASS_W-1:0] succ_class;
  logic [CLASS_W-1:0] nom_class;

  // scan target
  // the highest occupied class and then its next group in round-robin order are registered in two steps.
  // A scan may therefore start on a summary two cycles old, which costs at most an empty scan and loses no bit.
  logic [CLASSES-1:0] class_occupied;
  logic [CLASS_W-1:0] next_class;
  logic occupied_any;
  logic [CLASS_W-1:0] occupied_class;
  logic [GROUPS-1:0] occupied_groups;
  logic [GROUPS-1:0] groups_after;
  logic target_any;
  logic [CLASS_W-1:0] target_class;
  logic [3:0] target_group;
  logic scan_wanted;
  logic [3:0] round_group;

  always_comb begin
    next_class = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      class_occupied[class_index] = |summary[class_index];
      if (class_occupied[class_index]) begin
        next_class = CLASS_W'(class_index);
      end
    end
  end

  assign groups_after = occupied_groups & ~((16'd2 << round_group) - 16'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupied_any <= 1'b0;
      target_any <= 1'b0;
    end else begin
      occupied_any <= |class_occupied;
      target_any <= occupied_any;
    end
  end

  always_ff @(posedge clk) begin
    occupied_class <= next_class;
    occupied_groups <= summary[next_class];
    target_class <= occupied_class;
    target_group <= lowest_index((|groups_after) ? groups_after : occupied_groups);
  end

  // nothing found can beat a full pair of higher or equal class
  assign scan_wanted = target_any & (!succ_valid | (target_class > succ_class));

  // group scan
  logic scan_last;

  assign scan_last = !scan_busy | (scan_word == 3'd7);

  // group sweep
  // while the target wants no scan, the port scans the groups that hold any summary bit in round robin, in the
  // target's class. Every scan also prunes the group's stale bits in the other classes (see the prune below).
  logic [GROUPS-1:0] column_occupied;
  logic [GROUPS-1:0] sweep_groups;
  logic [GROUPS-1:0] sweep_after;
  logic [3:0] sweep_last;
  logic sweep_any;
  logic [3:0] sweep_group;
  logic sweep_start;

  always_comb begin
    column_occupied = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      column_occupied = column_occupied | summary[class_index];
    end
  end

  assign sweep_after = sweep_groups & ~((16'd2 << sweep_last) - 16'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_any <= 1'b0;
      sweep_last <= '0;
    end else begin
      sweep_any <= |sweep_groups;
      if (sweep_start) begin
        sweep_last <= sweep_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    sweep_groups <= column_occupied;
    sweep_group <= lowest_index((|sweep_after) ? sweep_after : sweep_groups);
  end

  assign sweep_start = scan_last & !scan_wanted & sweep_any;

  // next scan, the target's before the sweep's
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_busy <= 1'b0;
      scan_class <= '0;
      scan_group <= '0;
      scan_word <= '0;
      round_group <= '0;
    end else if (scan_last) begin
      scan_busy <= scan_wanted | sweep_any;
      scan_word <= '0;
      scan_class <= target_class;
      if (scan_wanted) begin
        scan_group <= target_group;
        round_group <= target_group;
      end else begin
        scan_group <= sweep_group;
      end
    end else begin
      scan_word <= scan_word + 3'd1;
    end
  end

  assign bitmap_read_enable = scan_busy;
  assign bitmap_read_address = {scan_group, scan_word};

  // read data is on the macro outputs one cycle after the read edge
  logic read_valid;
  logic [CLASS_W-1:0] read_class;
  logic [6:0] read_row;

  logic found_valid;
  logic [3:0] found_bits;
  logic [CLASS_W-1:0] found_class;
  logic [6:0] found_row;
  logic [3:0] found_occupied;
  logic [3:0][CLASS_W-1:0] found_field_class;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      found_valid <= 1'b0;
    end else begin
      read_valid <= scan_busy;
      found_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_class <= scan_class;
    read_row <= {scan_group, scan_word};
    found_class <= read_class;
    found_row <= read_row;
    for (int field = 0; field < 4; field++) begin
      found_bits[field] <= bitmap_read_data[16 * field + int'(read_class)];
      found_occupied[field] <= |bitmap_read_data[16 * field +: 16];
      found_field_class[field] <= field_class(bitmap_read_data[16 * field +: 16]);
    end
  end

  // in-flight list, oldest first
  // each entry follows the class writes to its set, so a set in flight needs no summary bit
  logic [INFLIGHT-1:0] flight_valid;
  logic [INFLIGHT-1:0][SET_W-1:0] flight_set;
  logic [INFLIGHT-1:0] flight_occupied;
  logic [INFLIGHT-1:0][CLASS_W-1:0] flight_class;
  logic [INFLIGHT-1:0] class_hit;
  logic [INFLIGHT-1:0] current_occupied;
  logic [INFLIGHT-1:0][CLASS_W-1:0] current_class;
  logic [INFLIGHT-1:0] kept_valid;
  logic [INFLIGHT-1:0][SET_W-1:0] kept_set;
  logic [INFLIGHT-1:0] kept_occupied;
  logic [INFLIGHT-1:0][CLASS_W-1:0] kept_class;
  logic class_in_flight;

  always_comb begin
    for (int entry = 0; entry < INFLIGHT; entry++) begin
      class_hit[entry] = class_write_valid & flight_valid[entry] & (flight_set[entry] == class_write_set);
      current_occupied[entry] = class_hit[entry] ? class_write_occupied : flight_occupied[entry];
      current_class[entry] = class_hit[entry] ? class_write_class : flight_class[entry];
    end
  end

  assign class_in_flight = |class_hit;

  always_comb begin
    for (int entry = 0; entry < INFLIGHT; entry++) begin
      if (retire_valid) begin
        kept_valid[entry] = (entry < INFLIGHT - 1) ? flight_valid[(entry + 1) % INFLIGHT] : 1'b0;
        kept_set[entry] = flight_set[(entry + 1) % INFLIGHT];
        kept_occupied[entry] = current_occupied[(entry + 1) % INFLIGHT];
        kept_class[entry] = current_class[(entry + 1) % INFLIGHT];
      end else begin
        kept_valid[entry] = flight_valid[entry];
        kept_set[entry] = flight_set[entry];
        kept_occupied[entry] = current_occupied[entry];
        kept_class[entry] = current_class[entry];
      end
    end
  end

  // an arriving flush or clear starts without a class, and the class writes that follow it set one
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < INFLIGHT; entry++) begin
      if (!reset_n) begin
        flight_valid[entry] <= 1'b0;
      end else begin
        flight_valid[entry] <= kept_valid[entry] | (arrival_valid & (entry == 0 || kept_valid[(entry + INFLIGHT - 1) % INFLIGHT]));
      end
      if (!kept_valid[entry]) begin
        flight_set[entry] <= arrival_set;
        flight_occupied[entry] <= 1'b0;
      end else begin
        flight_set[entry] <= kept_set[entry];
        flight_occupied[entry] <= kept_occupied[entry];
      end
      flight_class[entry] <= kept_class[entry];
    end
  end

  // retired set, offered without a scan
  // a set whose flush or clear arrives in the same cycle stays in flight and is not offered
  logic offer_valid;
  logic [SET_W-1:0] offer_set;
  logic [CLASS_W-1:0] offer_class;

  assign offer_valid = retire_valid & flight_valid[0] & current_occupied[0] & !(arrival_valid & (arrival_set == flight_set[0]));
  assign offer_set = flight_set[0];
  assign offer_class = current_class[0];

  // drop on a flush or clear
  logic nom_drop;
  logic succ_drop;
  logic drop;

  assign nom_drop = nom_valid & arrival_valid & (arrival_set == nom_set);
  assign succ_drop = succ_valid & arrival_valid & (arrival_set == succ_set);
  assign drop = nom_drop | succ_drop;

  // pair after the drop, which empties the successor
  logic base_nom_valid;
  logic [SET_W-1:0] base_nom_set;
  logic [CLASS_W-1:0] base_nom_class;
  logic base_succ_valid;

  assign base_nom_valid = nom_valid & (!nom_drop | (succ_valid & !succ_drop));
  assign base_nom_set = nom_drop ? succ_set : nom_set;
  assign base_nom_class = nom_drop ? succ_class : nom_class;
  assign base_succ_valid = succ_valid & !drop;

  // candidates of the word read
  // in a cycle with an offer or a class refresh the scan takes nothing and leaves its candidates to a rescan. A drop
  // holds back only the refresh and the hold of the pair's own sets. Drops come at a fixed phase of the frame, and a
  // scan deferred by each of them could miss a set at the same word of its group frame after frame.
  logic defer;
  logic [3:0] eligible;
  logic [3:0] held;
  logic [3:0] found_in_flight;
  logic [3:0] other_class;
  logic [3:0] match_nom;
  logic [3:0] match_succ;
  logic [3:0] taken;

  assign defer = drop | offer_valid;

  for (genvar field = 0; field < 4; field++) begin : g_candidate
    logic [SET_W-1:0] candidate;
    logic listed;
    logic labeled;

    assign candidate = {found_row, 2'(field)};

    always_comb begin
      listed = 1'b0;
      for (int entry = 0; entry < INFLIGHT; entry++) begin
        listed = listed | (flight_valid[entry] & (flight_set[entry] == candidate));
      end
    end

    // a held set keeps no bit in the class it is held with
    assign labeled = (nom_valid & (nom_set == candidate) & (found_field_class[field] == nom_class))
                   | (succ_valid & (succ_set == candidate) & (found_field_class[field] == succ_class));

    assign found_in_flight[field] = listed | (arrival_valid & (arrival_set == candidate));
    assign other_class[field] = found_valid & found_occupied[field] & (found_field_class[field] != found_class) & !listed & !labeled;
    assign match_nom[field] = found_valid & found_bits[field] & nom_valid & (nom_set == candidate);
    assign match_succ[field] = found_valid & found_bits[field] & succ_valid & (succ_set == candidate);
    assign held[field] = (match_nom[field] | match_succ[field]) & !defer;
    assign eligible[field] = found_valid & found_bits[field] & !found_in_flight[field] & !match_nom[field] & !match_succ[field];
  end

  // class refresh of a held set
  // a held set found again in another class takes that class, and the higher of the pair becomes the nominee.
  // A lower class appears only after an uncorrectable read rewrote the field. It is taken too, because a
  // displaced successor with a wrong class would set a summary bit under which no scan finds it.
  logic refresh_nom;
  logic refresh_succ;
  logic refresh;
  logic [CLASS_W-1:0] nom_label;
  logic [CLASS_W-1:0] succ_label;
  logic swap;

  assign refresh_nom = (|match_nom) & (found_class != nom_class);
  assign refresh_succ = (|match_succ) & (found_class != succ_class);
  assign refresh = !defer & (refresh_nom | refresh_succ);
  assign nom_label = refresh_nom ? found_class : nom_class;
  assign succ_label = refresh_succ ? found_class : succ_class;
  assign swap = succ_valid & (succ_label > nom_label);

  // scan pick
  logic [1:0] pick;
  logic scan_take;

  always_comb begin
    pick = 2'd3;
    for (int field = 3; field >= 0; field--) begin
      if (eligible[field]) begin
        pick = 2'(field);
      end
    end
  end

  assign scan_take = (|eligible) & !offer_valid & !refresh;

  // take, the offer or else the scan's pick
  // a nominee is never dropped for a higher class but pushed to successor, so a flush already on its way still finds it
  logic take_any;
  logic [SET_W-1:0] take_set;
  logic [CLASS_W-1:0] take_class;
  logic take_nom;
  logic take_succ;
  logic displace;

  assign take_any = offer_valid | scan_take;
  assign take_set = offer_valid ? offer_set : {found_row, pick};
  assign take_class = offer_valid ? offer_class : found_class;
  assign take_nom = take_any & (!base_nom_valid | (take_class > base_nom_class));
  assign take_succ = take_any & !take_nom & (!base_succ_valid | (take_class > succ_class));
  assign displace = base_succ_valid & (take_nom | take_succ);

  for (genvar field = 0; field < 4; field++) begin : g_taken
    assign taken[field] = scan_take & (take_nom | take_succ) & (pick == 2'(field));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      nom_valid <= 1'b0;
      succ_valid <= 1'b0;
    end else if (!refresh) begin
      nom_valid <= base_nom_valid | take_nom;
      succ_valid <= take_nom ? base_nom_valid : (base_succ_valid | take_succ);
    end
  end

  // nom_set is reset because it is a partition output
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      nom_set <= '0;
    end else if (refresh) begin
      nom_set <= swap ? succ_set : nom_set;
    end else if (take_nom) begin
      nom_set <= take_set;
    end else begin
      nom_set <= base_nom_set;
    end
  end

  always_ff @(posedge clk) begin
    if (refresh) begin
      nom_class <= swap ? succ_label : nom_label;
      succ_set <= swap ? nom_set : succ_set;
      succ_class <= swap ? nom_label : succ_label;
    end else if (take_nom) begin
      nom_class <= take_class;
      succ_set <= base_nom_set;
      succ_class <= base_nom_class;
    end else begin
      nom_class <= base_nom_class;
      if (take_succ) begin
        succ_set <= take_set;
        succ_class <= take_class;
      end
    end
  end

  // summary set requests
  // these are registered, which delays a set bit by one cycle and never loses it
  logic class_entry;
  logic rescan;
  logic park;
  logic entry_pending;
  logic [CLASS_W-1:0] entry_pending_class;
  logic [3:0] entry_pending_group;
  logic rescan_pending;
  logic [CLASS_W-1:0] rescan_pending_class;
  logic [3:0] rescan_pending_group;
  logic [CLASSES-1:0] found_other;
  logic park_pending;
  logic [CLASS_W-1:0] park_pending_class;
  logic [3:0] park_pending_group;

  // a write to a set in flight and a candidate in flight set no bit, the list entry keeps the class
  assign class_entry = class_write_valid & class_write_occupied & !class_in_flight;
  assign rescan = found_valid & (|(found_bits & ~held & ~taken & ~found_in_flight));
  assign park = displace | (offer_valid & !take_nom & !take_succ);

  // classes of the other sets in the word read
  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      found_other[class_index] = 1'b0;
      for (int field = 0; field < 4; field++) begin
        found_other[class_index] = found_other[class_index] | (other_class[field] & (found_field_class[field] == CLASS_W'(class_index)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_pending <= 1'b0;
      rescan_pending <= 1'b0;
      park_pending <= 1'b0;
    end else begin
      entry_pending <= class_entry;
      rescan_pending <= rescan;
      park_pending <= park;
    end
  end

  always_ff @(posedge clk) begin
    entry_pending_class <= class_write_class;
    entry_pending_group <= class_write_set[8:5];
    rescan_pending_class <= found_class;
    rescan_pending_group <= found_row[6:3];
    park_pending_class <= displace ? succ_class : offer_class;
    park_pending_group <= displace ? succ_set[8:5] : offer_set[8:5];
  end

  // group prune
  // after the last word of a scan, the group's bit in each other class is cleared if no set outside the pair and
  // the in-flight list was found in that class and no set request for it came after the first read. Clearing at
  // the end keeps the target from seeing a class empty while the scan is still reading its sets.
  logic [CLASSES-1:0] read_requests;
  logic [CLASSES-1:0] found_requests;
  logic [CLASSES-1:0] requested;
  logic [CLASSES-1:0] seen;
  logic [CLASSES-1:0] seen_word;
  logic prune_valid;
  logic [3:0] prune_group;
  logic [CLASSES-1:0] prune_classes;

  // set requests for the group being read and for the group being judged
  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      read_requests[class_index] = (entry_pending & (entry_pending_class == CLASS_W'(class_index)) & (entry_pending_group == read_row[6:3]))
                                 | (rescan_pending & (rescan_pending_class == CLASS_W'(class_index)) & (rescan_pending_group == read_row[6:3]))
                                 | (park_pending & (park_pending_class == CLASS_W'(class_index)) & (park_pending_group == read_row[6:3]));
      found_requests[class_index] = (entry_pending & (entry_pending_class == CLASS_W'(class_index)) & (entry_pending_group == found_row[6:3]))
                                  | (rescan_pending & (rescan_pending_class == CLASS_W'(class_index)) & (rescan_pending_group == found_row[6:3]))
                                  | (park_pending & (park_pending_class == CLASS_W'(class_index)) & (park_pending_group == found_row[6:3]));
    end
  end

  assign seen_word = (found_row[2:0] == 3'd0) ? found_other : (seen | found_other);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prune_valid <= 1'b0;
    end else begin
      prune_valid <= found_valid & (found_row[2:0] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid & (read_row[2:0] == 3'd0)) begin
      requested <= read_requests;
    end else begin
      requested <= requested | read_requests;
    end
    if (found_valid) begin
      seen <= seen_word;
    end
    prune_group <= found_row[6:3];
    prune_classes <= ~(seen_word | requested | found_requests) & ~(CLASSES'(1) << found_class);
  end

  // summary, cleared at the first read of a scan or by a prune, set wins
  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_summary_class
    for (genvar group = 0; group < GROUPS; group++) begin : g_summary_group
      logic clear;
      logic set;

      assign clear = (scan_busy & (scan_word == 3'd0) & (scan_class == CLASS_W'(class_index)) & (scan_group == 4'(group)))
                   | (prune_valid & prune_classes[class_index] & (prune_group == 4'(group)));
      assign set = (entry_pending & (entry_pending_class == CLASS_W'(class_index)) & (entry_pending_group == 4'(group)))
                 | (rescan_pending & (rescan_pending_class == CLASS_W'(class_index)) & (rescan_pending_group == 4'(group)))
                 | (park_pending & (park_pending_class == CLASS_W'(class_index)) & (park_pending_group == 4'(group)));

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          summary[class_index][group] <= 1'b0;
        end else begin
          summary[class_index][group] <= (summary[class_index][group] & !clear) | set;
        end
      end
    end
  end

endmodule
