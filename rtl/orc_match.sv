// Key compare, select-and-clear loop and rule check for two egress headers per cycle.
module orc_match
  import orc_pkg::*;
#(
  parameter int WINDOW_DEPTH = 48
) (
  input  logic clk,
  input  logic reset,
  input  logic flush,
  input  logic [3:0] rule_enable,
  input  logic unmatched_enable,

  // E2 headers
  input  logic [1:0] egress_valid,
  input  logic [1:0][63:0] egress_record,
  input  logic [1:0] egress_ro,
  input  logic [1:0] egress_ido,
  input  logic [1:0][15:0] egress_completer_id,
  input  logic [2:0][8:0] write_pointer,

  // window
  input  logic [WINDOW_DEPTH-1:0][63:0] record,
  input  logic [WINDOW_DEPTH-1:0] outstanding,
  input  logic [WINDOW_DEPTH-1:0] fresh,
  input  logic [WINDOW_DEPTH-1:0] shift_one,
  input  logic [WINDOW_DEPTH-1:0] shift_two,
  input  logic [1:0][WINDOW_DEPTH-1:0] append_position,
  output logic [WINDOW_DEPTH-1:0] clear,
  output logic [1:0] cleared,

  // records appended this cycle
  input  logic [1:0] append_valid,
  input  logic [1:0][63:0] append_record,
  output logic [1:0] append_keep,

  // E4 headers without a match, offered to the queue heads
  output logic [1:0] waiting_valid,
  output logic [1:0][2:0] waiting_class,        // one-hot: posted, non-posted, completion
  output logic [1:0][KEY_WIDTH-1:0] waiting_next_key,   // the E3 headers, waiting after the next edge
  output logic [1:0][2:0] waiting_next_class,
  input  logic [1:0] waiting_taken,

  // oldest queued record
  input  logic queued_any,
  input  logic [31:0] queued_time,

  // pending-match table
  input  logic [1:0] table_room,
  output logic [1:0] table_write,
  output logic [1:0][63:0] table_record,
  output logic [1:0][8:0] table_limit,
  input  logic [1:0] expire_valid,
  input  logic [1:0][63:0] expire_record,
  output logic [1:0] expire_taken,

  // results
  output logic [1:0] result_valid,
  output logic [1:0][3:0] result_kind,
  output logic [1:0] result_unconfirmed,
  output logic [1:0][63:0] result_h_record,
  output logic [1:0][63:0] result_j_record,
  output logic [1:0] checked_count,
  output logic [1:0] unchecked_count,
  output logic [1:0] unmatched_count,
  output logic busy
);

  logic clear_state;

  assign clear_state = reset | flush;

  // E2 KEY AND RULE COMPARE
  logic [1:0][WINDOW_DEPTH-1:0] match;
  logic [1:0][WINDOW_DEPTH-1:0] candidate;
  logic [1:0][WINDOW_DEPTH-1:0] match_shifted;
  logic [1:0][WINDOW_DEPTH-1:0] candidate_shifted;
  logic [1:0][WINDOW_DEPTH-1:0] match_next;
  logic [1:0][1:0] append_match;
  logic [1:0][8:0] limit;

  for (genvar l = 0; l < 2; l++) begin : g_compare
    logic [KEY_WIDTH-1:0] key;
    logic [1:0] header_class;
    logic [15:0] id_operand;
    logic enable_posted;
    logic enable_order;

    assign key = egress_record[l][KEY_WIDTH-1:0];
    assign header_class = key[CLASS_MSB:CLASS_LSB];

    // Completion passes posted compares the completer ID with j's requester ID.
    assign id_operand = (header_class == CLASS_COMPLETION) ? egress_completer_id[l]
                                                           : key[REQUESTER_MSB:REQUESTER_LSB];

    assign enable_posted = ((header_class == CLASS_POSTED) & rule_enable[0] & ~egress_ro[l])
                         | ((header_class == CLASS_NON_POSTED) & rule_enable[1])
                         | ((header_class == CLASS_COMPLETION) & rule_enable[2] & ~egress_ro[l]);

    assign enable_order = (header_class == CLASS_COMPLETION) & rule_enable[3];

    // Equal key bits [30:3] means same class, requester ID and tag, which is rule 3's test.
    // Free entries keep stale records, and an append can fill them before E3, so
    // only entries outstanding now may set a bit.
    for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_entry
      logic high_equal;
      logic low_equal;
      logic id_differs;
      logic entry_posted;

      assign high_equal = record[i][KEY_WIDTH-1:TAG_LSB] == key[KEY_WIDTH-1:TAG_LSB];
      assign low_equal = record[i][TAG_LSB-1:0] == key[TAG_LSB-1:0];
      assign id_differs = record[i][REQUESTER_MSB:REQUESTER_LSB] != id_operand;
      assign entry_posted = record[i][CLASS_MSB:CLASS_LSB] == CLASS_POSTED;
      assign match[l][i] = egress_valid[l] & outstanding[i] & high_equal & low_equal;
      assign candidate[l][i] = egress_valid[l] & outstanding[i]
                             & ((entry_posted & enable_posted & ~(egress_ido[l] & id_differs))
                              | (high_equal & enable_order));
    end

    for (genvar a = 0; a < 2; a++) begin : g_append
      assign append_match[l][a] = egress_valid[l] & append_valid[a]
                                & (append_record[a][KEY_WIDTH-1:0] == key);
    end

    orc_window_shift #(
      .WINDOW_DEPTH(WINDOW_DEPTH)
    ) u_shift_match (
      .in(match[l]),
      .shift_one(shift_one),
      .shift_two(shift_two),
      .out(match_shifted[l])
    );

    orc_window_shift #(
      .WINDOW_DEPTH(WINDOW_DEPTH)
    ) u_shift_candidate (
      .in(candidate[l]),
      .shift_one(shift_one),
      .shift_two(shift_two),
      .out(candidate_shifted[l])
    );

    // A record appended this cycle is matched at the position it is written to.
    assign match_next[l] = match_shifted[l]
                         | (append_position[0] & {WINDOW_DEPTH{append_match[l][0]}})
                         | (append_position[1] & {WINDOW_DEPTH{append_match[l][1]}});

    assign limit[l] = (header_class == CLASS_POSTED) ? write_pointer[0]
                    : (header_class == CLASS_NON_POSTED) ? write_pointer[1] : write_pointer[2];
  end

  // E3 REGISTERS
  logic [1:0] e3_valid;
  logic [1:0][63:0] e3_record;
  logic [1:0][8:0] e3_limit;
  logic [1:0][WINDOW_DEPTH-1:0] e3_match;
  logic [1:0][WINDOW_DEPTH-1:0] e3_candidate;

  always_ff @(posedge clk) begin
    if (clear_state) begin
      e3_valid <= '0;
    end else begin
      e3_valid <= egress_valid;
    end
  end

  always_ff @(posedge clk) begin
    e3_record <= egress_record;
    e3_limit <= limit;
    e3_match <= match_next;
    e3_candidate <= candidate_shifted;
  end

  // E3 SELECT AND CLEAR
  // The loop is outstanding -> two priority selects -> shift mux -> outstanding.
  // Lane 1 takes its first request, or its second when lane 0 took the first, so
  // both selects start from the registered state and lane 0 only steers a mux.
  logic [1:0][WINDOW_DEPTH-1:0] seen;
  logic [1:0][WINDOW_DEPTH-1:0] select;
  logic [1:0][WINDOW_DEPTH-1:0] below;
  logic [1:0][WINDOW_DEPTH-1:0] violating;
  logic [1:0][WINDOW_DEPTH-1:0] violating_shifted;
  logic [1:0] found;
  logic [1:0] window_match;
  logic [WINDOW_DEPTH-1:0] request_first;
  logic [WINDOW_DEPTH-1:0] prefix_first;
  logic [WINDOW_DEPTH-1:0] request_second;
  logic [WINDOW_DEPTH-1:0] second_one;
  logic [WINDOW_DEPTH-1:0] second_two;
  logic [WINDOW_DEPTH-1:0] second_first;
  logic [WINDOW_DEPTH-1:0] second_next;
  logic collision;

  assign request_first = e3_match[0] & outstanding;

  orc_priority_select #(
    .WIDTH(WINDOW_DEPTH)
  ) u_select_first (
    .in(request_first),
    .first(select[0]),
    .prefix(prefix_first)
  );

  assign request_second = e3_match[1] & outstanding;

  orc_prefix_two #(
    .WIDTH(WINDOW_DEPTH)
  ) u_select_second (
    .in(request_second),
    .at_least_one(second_one),
    .at_least_two(second_two)
  );

  assign second_first = request_second & ~{second_one[WINDOW_DEPTH-2:0], 1'b0};
  assign second_next = request_second & {second_one[WINDOW_DEPTH-2:0], 1'b0}
                     & ~{second_two[WINDOW_DEPTH-2:0], 1'b0};
  assign collision = |(select[0] & second_first);

  assign select[1] = collision ? second_next : second_first;
  assign found[0] = prefix_first[WINDOW_DEPTH-1];
  assign found[1] = collision ? second_two[WINDOW_DEPTH-1] : second_one[WINDOW_DEPTH-1];

  // Without a match the prefix stays zero, so every outstanding entry is checked.
  assign below[0] = ~prefix_first;
  assign below[1] = collision ? ~second_two : ~second_one;
  assign seen[0] = outstanding;
  assign seen[1] = outstanding & ~select[0];

  // Fresh entries lie above every other occupied entry, so a header has a window
  // match exactly when it has a request below them.
  assign window_match[0] = |(request_first & ~fresh);
  assign window_match[1] = |(request_second & ~fresh & ~select[0]);

  for (genvar l = 0; l < 2; l++) begin : g_select
    assign violating[l] = e3_candidate[l] & seen[l] & below[l];

    orc_window_shift #(
      .WINDOW_DEPTH(WINDOW_DEPTH)
    ) u_shift_violating (
      .in(violating[l]),
      .shift_one(shift_one),
      .shift_two(shift_two),
      .out(violating_shifted[l])
    );
  end

  assign clear = select[0] | select[1];
  assign cleared = found;

  // E4 REGISTERS
  logic [1:0] e4_valid;
  logic [1:0] e4_found;
  logic [1:0] e4_window_match;
  logic [1:0] e4_resolved;
  logic [1:0][63:0] e4_record;
  logic [1:0][2:0] e4_class;
  logic [1:0][8:0] e4_limit;
  logic [1:0][WINDOW_DEPTH-1:0] e4_violating;

  // APPENDED RECORDS AGAINST HEADERS WITHOUT A MATCH
  // E4 headers claim records appended this cycle before E3 headers, oldest header
  // and oldest record first. An E3 claim is known late, so it only withholds the
  // outstanding bit of a record that is written anyway and compacted as a hole.
  logic [1:0] e4_waiting;
  logic [1:0][1:0] e4_hit;
  logic [1:0][1:0] e4_take;
  logic [1:0][1:0] e3_hit;
  logic [1:0][1:0] e3_take;
  logic [1:0] available;
  logic [1:0] e3_nomatch;

  for (genvar l = 0; l < 2; l++) begin : g_claim
    for (genvar a = 0; a < 2; a++) begin : g_record
      assign e4_hit[l][a] = e4_waiting[l] & append_valid[a]
                          & (append_record[a][KEY_WIDTH-1:0] == e4_record[l][KEY_WIDTH-1:0]);
      assign e3_hit[l][a] = append_record[a][KEY_WIDTH-1:0] == e3_record[l][KEY_WIDTH-1:0];
    end
  end

  assign e4_waiting = e4_valid & ~e4_found & ~e4_resolved;

  assign e4_take[0][0] = e4_hit[0][0];
  assign e4_take[0][1] = e4_hit[0][1] & ~e4_hit[0][0];
  assign e4_take[1][0] = e4_hit[1][0] & ~e4_take[0][0];
  assign e4_take[1][1] = e4_hit[1][1] & ~e4_take[0][1] & ~e4_take[1][0];

  assign available = append_valid & ~(e4_take[0] | e4_take[1]);
  assign e3_nomatch = e3_valid & ~found;

  assign e3_take[0][0] = e3_nomatch[0] & e3_hit[0][0] & available[0];
  assign e3_take[0][1] = e3_nomatch[0] & e3_hit[0][1] & available[1] & ~e3_take[0][0];
  assign e3_take[1][0] = e3_nomatch[1] & e3_hit[1][0] & available[0] & ~e3_take[0][0];
  assign e3_take[1][1] = e3_nomatch[1] & e3_hit[1][1] & available[1] & ~e3_take[0][1]
                       & ~e3_take[1][0];

  assign append_keep = available & ~(e3_take[0] | e3_take[1]);

  // The class goes one-hot into E4 for the head selects of the retire unit.
  logic [1:0][2:0] e3_class;

  for (genvar l = 0; l < 2; l++) begin : g_class
    logic [1:0] class_code;

    assign class_code = e3_record[l][CLASS_MSB:CLASS_LSB];
    assign e3_class[l] = {class_code == CLASS_COMPLETION, class_code == CLASS_NON_POSTED,
                          class_code == CLASS_POSTED};
    assign waiting_next_key[l] = e3_record[l][KEY_WIDTH-1:0];
  end

  assign waiting_next_class = e3_class;

  always_ff @(posedge clk) begin
    if (clear_state) begin
      e4_valid <= '0;
    end else begin
      e4_valid <= e3_valid;
    end
  end

  always_ff @(posedge clk) begin
    e4_found <= found;
    e4_window_match <= window_match;
    e4_resolved[0] <= |e3_take[0];
    e4_resolved[1] <= |e3_take[1];
    e4_record <= e3_record;
    e4_class <= e3_class;
    e4_limit <= e3_limit;
    e4_violating <= violating_shifted;
  end

  // E4 DISPOSITION
  logic [1:0] unresolved;
  logic [1:0] older_queued;
  logic [1:0] at_once;
  logic [1:0] want_table;
  logic [1:0] unchecked;
  logic [1:0] checked;

  for (genvar l = 0; l < 2; l++) begin : g_disposition
    assign waiting_valid[l] = e4_waiting[l] & ~(|e4_take[l]);
    assign waiting_class[l] = e4_class[l];
    assign unresolved[l] = waiting_valid[l] & ~waiting_taken[l];

    // Time stamps wrap, so the older of two is the one with a negative difference.
    assign older_queued[l] = queued_any & (signed'(queued_time - e4_record[l][TIME_MSB:TIME_LSB]) < 0);
    assign at_once[l] = unresolved[l] & ~older_queued[l];
    assign want_table[l] = unresolved[l] & older_queued[l];
  end

  assign table_write[0] = want_table[0] & table_room[0];
  assign table_write[1] = want_table[1] & (table_write[0] ? table_room[1] : table_room[0]);
  assign table_record = e4_record;
  assign table_limit = e4_limit;
  assign unchecked = want_table & ~table_write;
  assign checked = e4_valid & ~at_once & ~unchecked;

  // E4 RULE CHECK
  logic [1:0] violation;
  logic [1:0][3:0] kind;
  logic [1:0][63:0] j_record;

  for (genvar l = 0; l < 2; l++) begin : g_rule
    logic [WINDOW_DEPTH-1:0] oldest;
    logic [WINDOW_DEPTH-1:0] oldest_prefix;
    logic [63:0] fields;

    orc_priority_select #(
      .WIDTH(WINDOW_DEPTH)
    ) u_oldest (
      .in(e4_violating[l]),
      .first(oldest),
      .prefix(oldest_prefix)
    );

    // Only the fields the violation record carries are read out of the window.
    for (genvar b = 0; b < 64; b++) begin : g_field
      if (b >= REQUESTER_LSB) begin : g_read
        logic [WINDOW_DEPTH-1:0] column;

        for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_entry
          assign column[i] = record[i][b];
        end

        assign fields[b] = |(oldest & column);
      end else begin : g_zero
        assign fields[b] = 1'b0;
      end
    end

    assign j_record[l] = fields;
    assign violation[l] = checked[l] & oldest_prefix[WINDOW_DEPTH-1];
    assign kind[l] = (fields[CLASS_MSB:CLASS_LSB] == CLASS_COMPLETION)
                   ? KIND_COMPLETION_ORDER
                   : {2'b00, e4_record[l][CLASS_MSB:CLASS_LSB]};
  end

  // RESULT SLOTS
  // Unmatched reports of expired table entries take the slots left free by the E4
  // headers, the first report in the lower slot.
  logic [1:0] slot_free;
  logic [1:0] expire_slot;
  logic first_to_upper;
  logic second_to_upper;

  assign slot_free = ~(violation | at_once);
  assign first_to_upper = expire_valid[0] & slot_free[1] & ~slot_free[0];
  assign second_to_upper = expire_valid[1] & slot_free[1] & slot_free[0];
  assign expire_slot[0] = expire_valid[0] & slot_free[0];
  assign expire_slot[1] = first_to_upper | second_to_upper;
  assign expire_taken = expire_slot;

  always_ff @(posedge clk) begin
    if (clear_state) begin
      result_valid <= '0;
      checked_count <= '0;
      unchecked_count <= '0;
      unmatched_count <= '0;
    end else begin
      result_valid <= violation | ((at_once | expire_slot) & {2{unmatched_enable}});
      checked_count <= {1'b0, checked[0]} + {1'b0, checked[1]};
      unchecked_count <= {1'b0, unchecked[0]} + {1'b0, unchecked[1]};
      unmatched_count <= {1'b0, at_once[0] | expire_slot[0]} + {1'b0, at_once[1] | expire_slot[1]};
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_result
    always_ff @(posedge clk) begin
      if (violation[l]) begin
        result_kind[l] <= kind[l];
        result_unconfirmed[l] <= ~e4_window_match[l];
        result_j_record[l] <= j_record[l];
      end else begin
        result_kind[l] <= KIND_UNMATCHED;
        result_unconfirmed[l] <= 1'b1;
        result_j_record[l] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    result_h_record[0] <= expire_slot[0] ? expire_record[0] : e4_record[0];
    result_h_record[1] <= ({64{first_to_upper}} & expire_record[0])
                        | ({64{second_to_upper}} & expire_record[1])
                        | ({64{~expire_slot[1]}} & e4_record[1]);
  end

  assign busy = (|egress_valid) | (|e3_valid) | (|e4_valid) | (|result_valid);

endmodule
