// Pending-match table of egress headers whose records were not yet in the window.
module orc_pending_table
  import orc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic flush,

  // writes from E4
  input  logic [1:0] write,
  input  logic [1:0][63:0] write_record,
  input  logic [1:0][8:0] write_limit,
  output logic [1:0] room,

  // queue heads
  input  logic [2:0][8:0] head_pointer,
  input  logic [2:0][2:0] pop,            // one-hot: no, one, two heads taken this cycle
  output logic [7:0] entry_valid,
  output logic [7:0][2:0] entry_class,   // one-hot: posted, non-posted, completion, held or staged
  output logic [7:0][1:0] entry_staged,  // bit l: the header is still in staging lane l
  output logic [7:0][KEY_WIDTH-1:0] entry_next_key,   // key and class of each entry after the next edge
  output logic [7:0][2:0] entry_next_class,
  output logic [1:0][KEY_WIDTH-1:0] staged_next_key,
  output logic [1:0][2:0] staged_next_class,
  output logic [7:0] entry_first_ok,     // the first queue head is older than the header
  output logic [7:0] entry_second_ok,    // the second queue head is older too
  output logic [7:0][7:0] entry_before,  // bit f: entry f holds an older header
  input  logic [7:0] entry_taken,

  // expiry
  input  logic queued_any,
  input  logic [31:0] queued_time,
  output logic [1:0] expire_valid,          // first, second unmatched report waiting
  output logic [1:0][63:0] expire_record,
  input  logic [1:0] expire_taken,          // result slots that took a report, the first report first
  output logic [1:0] dropped_count,

  output logic [3:0] pending_count,
  output logic busy
);

  localparam int ENTRIES = 8;
  localparam int REPORTS = 8;

  logic clear_state;
  logic [ENTRIES-1:0][63:0] entry_record;
  logic [ENTRIES-1:0][8:0] entry_limit;

  assign clear_state = reset | flush;

  // EXPIRY
  // Every entry is tested in every cycle. An entry expires once no queued record is
  // older than its egress time, and no record can match it after that. The two
  // oldest expired entries leave for the report queue in each cycle while it has
  // room.
  logic [ENTRIES-1:0] due;
  logic [ENTRIES-1:0] expired;
  logic [ENTRIES-1:0] oldest_expired;
  logic [ENTRIES-1:0] later_expired;
  logic [ENTRIES-1:0] next_expired;
  logic [ENTRIES-1:0] leaving;
  logic [3:0] report_count;
  logic move_first;
  logic move_second;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_due
    assign due[e] = entry_valid[e]
                  & ~(queued_any & (signed'(queued_time - entry_record[e][TIME_MSB:TIME_LSB]) < 0));
    assign oldest_expired[e] = expired[e] & ~(|(expired & entry_before[e]));
    assign next_expired[e] = later_expired[e] & ~(|(later_expired & entry_before[e]));
  end

  assign later_expired = expired & ~oldest_expired;
  assign move_first = (|expired) & (report_count < 4'(REPORTS));
  assign move_second = (|later_expired) & (report_count < 4'(REPORTS - 1));
  assign leaving = (oldest_expired & {ENTRIES{move_first}}) | (next_expired & {ENTRIES{move_second}});

  // ALLOCATION
  // Entries leaving this cycle are offered first, then free entries. An expired
  // entry that stays, because the report queue is full, is offered last and loses
  // its report when it is taken, so a header is never refused while an entry has
  // expired.
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] second_free;
  logic [ENTRIES-1:0] first_prefix;
  logic [ENTRIES-1:0] second_prefix;
  logic [1:0][ENTRIES-1:0] candidate;
  logic [1:0][ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] stay;
  logic [1:0] lost;

  assign free = ~entry_valid;

  orc_priority_select #(
    .WIDTH(ENTRIES)
  ) u_first_free (
    .in(free),
    .first(first_free),
    .prefix(first_prefix)
  );

  orc_priority_select #(
    .WIDTH(ENTRIES)
  ) u_second_free (
    .in(free & ~first_free),
    .first(second_free),
    .prefix(second_prefix)
  );

  assign candidate[0] = (move_first | ~first_prefix[ENTRIES-1]) ? oldest_expired : first_free;
  assign candidate[1] = move_second ? next_expired
                      : move_first ? (first_prefix[ENTRIES-1] ? first_free : next_expired)
                      : second_prefix[ENTRIES-1] ? second_free
                      : first_prefix[ENTRIES-1] ? oldest_expired : next_expired;

  assign room[0] = (|expired) | first_prefix[ENTRIES-1];
  assign room[1] = (|later_expired) | ((|expired) & first_prefix[ENTRIES-1]) | second_prefix[ENTRIES-1];
  assign allocate[0] = candidate[0] & {ENTRIES{write[0]}};
  assign allocate[1] = (write[0] ? candidate[1] : candidate[0]) & {ENTRIES{write[1]}};
  assign stay = entry_valid & ~leaving & ~allocate[0] & ~allocate[1];
  assign lost[0] = |(allocate[0] & expired & ~leaving);
  assign lost[1] = |(allocate[1] & expired & ~leaving);

  // ENTRY WRITE
  // Both E4 headers are staged every cycle. An entry allocated at the last edge
  // reads its lane's staged record, limit and head order, and copies them at the
  // next edge, so the late write decision reaches only the valid and staging bits.
  // The stored key goes out as it is, and the retire unit uses the staged keys
  // itself for an entry in staging.
  logic [1:0][63:0] staged_record;
  logic [1:0][8:0] staged_limit;
  logic [1:0][2:0][1:0] staged_order;
  logic [ENTRIES-1:0][1:0] staged;
  logic [ENTRIES-1:0][63:0] stored_record;
  logic [ENTRIES-1:0][8:0] stored_limit;
  logic [ENTRIES-1:0] held;
  logic [1:0][2:0] write_class;
  logic [1:0][2:0][1:0] write_order;

  always_ff @(posedge clk) begin
    staged_record <= write_record;
    staged_limit <= write_limit;
    staged_order <= write_order;
  end

  assign entry_staged = staged;

  for (genvar l = 0; l < 2; l++) begin : g_staged_key
    assign staged_next_key[l] = write_record[l][KEY_WIDTH-1:0];
  end

  assign staged_next_class = write_class;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_record
    always_ff @(posedge clk) begin
      if (clear_state) begin
        staged[e] <= '0;
      end else begin
        staged[e] <= {allocate[1][e], allocate[0][e]};
      end
    end

    assign held[e] = ~staged[e][0] & ~staged[e][1];
    assign entry_record[e] = ({64{held[e]}} & stored_record[e])
                           | ({64{staged[e][0]}} & staged_record[0])
                           | ({64{staged[e][1]}} & staged_record[1]);
    assign entry_limit[e] = ({9{held[e]}} & stored_limit[e])
                          | ({9{staged[e][0]}} & staged_limit[0])
                          | ({9{staged[e][1]}} & staged_limit[1]);
    assign entry_next_key[e] = entry_record[e][KEY_WIDTH-1:0];
    assign entry_next_class[e] = entry_class[e];

    always_ff @(posedge clk) begin
      if (!held[e]) begin
        stored_record[e] <= entry_record[e];
        stored_limit[e] <= entry_limit[e];
      end
    end

    // The class is written at allocation, with the staging bits, so that the claims
    // in the retire unit start from its flops and not from a staging select. It
    // costs one AND-OR after the late write decision. A candidate that stays is an
    // expired entry, which claims nothing, so its class may be cleared.
    always_ff @(posedge clk) begin
      entry_class[e] <= ({3{allocate[0][e]}} & write_class[0])
                      | ({3{allocate[1][e]}} & write_class[1])
                      | ({3{entry_valid[e] & ~candidate[0][e] & ~candidate[1][e]}} & entry_class[e]);
    end
  end

  // HEAD POSITION AGAINST LIMIT
  // The limit is the class queue's write pointer when the header was in E2, so a
  // head below it is older than the header's egress time. The test is made for
  // each pop count of this cycle and registered along with the pops, which pick
  // the result in the next cycle, so neither the pointer sum nor the late pop
  // count lies on the head claims.
  function automatic logic [2:0][1:0] head_order(input logic [8:0] limit, input logic [8:0] head);
    logic [2:0] first_ok;
    logic [2:0] second_ok;
    for (int p = 0; p < 3; p++) begin
      logic [8:0] distance;
      logic in_range;
      distance = limit - head - 9'(p);
      in_range = ~distance[8] | (distance[7:0] == 8'd0);
      first_ok[p] = in_range & (distance != 9'd0);
      second_ok[p] = in_range & (distance != 9'd0) & (distance != 9'd1);
    end
    return {second_ok[2], first_ok[2], second_ok[1], first_ok[1], second_ok[0], first_ok[0]};
  endfunction

  function automatic logic [8:0] class_head(input logic [2:0] class_select, input logic [2:0][8:0] pointer);
    return ({9{class_select[0]}} & pointer[0])
         | ({9{class_select[1]}} & pointer[1])
         | ({9{class_select[2]}} & pointer[2]);
  endfunction

  logic [2:0][2:1] popped;
  logic [ENTRIES-1:0][2:0][1:0] order;   // second and first head older, for each pop count

  always_ff @(posedge clk) begin
    if (clear_state) begin
      popped <= '0;
    end else begin
      popped <= {pop[2][2:1], pop[1][2:1], pop[0][2:1]};
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_write_order
    logic [1:0] class_code;

    assign class_code = write_record[l][CLASS_MSB:CLASS_LSB];
    assign write_class[l] = {class_code == CLASS_COMPLETION, class_code == CLASS_NON_POSTED,
                             class_code == CLASS_POSTED};
    assign write_order[l] = head_order(write_limit[l], class_head(write_class[l], head_pointer));
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_order
    logic [2:0][1:0] header_order;
    logic [1:0] own_popped;

    always_ff @(posedge clk) begin
      order[e] <= head_order(entry_limit[e], class_head(entry_class[e], head_pointer));
    end

    assign header_order = ({6{held[e]}} & order[e])
                        | ({6{staged[e][0]}} & staged_order[0])
                        | ({6{staged[e][1]}} & staged_order[1]);
    assign own_popped = ({2{entry_class[e][0]}} & popped[0])
                      | ({2{entry_class[e][1]}} & popped[1])
                      | ({2{entry_class[e][2]}} & popped[2]);
    assign {entry_second_ok[e], entry_first_ok[e]} = own_popped[1] ? header_order[2]
                                                   : own_popped[0] ? header_order[1] : header_order[0];
  end

  // VALID AND EXPIRED BITS
  always_ff @(posedge clk) begin
    if (clear_state) begin
      entry_valid <= '0;
      expired <= '0;
      dropped_count <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_taken & ~leaving) | allocate[0] | allocate[1];
      expired <= due & stay;
      dropped_count <= {lost[0] & lost[1], lost[0] ^ lost[1]};
    end
  end

  // REPORT QUEUE
  // Unmatched reports of expired entries wait here for free result slots. Up to two
  // enter and two leave in each cycle.
  logic [REPORTS-1:0][63:0] report_record;
  logic [2:0] report_head;
  logic [2:0] report_tail;
  logic [63:0] first_record;
  logic [63:0] second_record;
  logic [1:0] taken_count;

  assign report_tail = report_head + report_count[2:0];

  always_comb begin
    first_record = '0;
    second_record = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      first_record = first_record | ({64{oldest_expired[e]}} & stored_record[e]);
      second_record = second_record | ({64{next_expired[e]}} & stored_record[e]);
    end
  end

  for (genvar r = 0; r < REPORTS; r++) begin : g_report
    always_ff @(posedge clk) begin
      if (move_first && report_tail == 3'(r)) begin
        report_record[r] <= first_record;
      end else if (move_second && report_tail + 3'd1 == 3'(r)) begin
        report_record[r] <= second_record;
      end
    end
  end

  assign expire_valid = {report_count > 4'd1, report_count != 4'd0};
  assign expire_record[0] = report_record[report_head];
  assign expire_record[1] = report_record[report_head + 3'd1];
  assign taken_count = {1'b0, expire_taken[0]} + {1'b0, expire_taken[1]};

  always_ff @(posedge clk) begin
    if (clear_state) begin
      report_head <= '0;
      report_count <= '0;
    end else begin
      report_head <= report_head + {1'b0, taken_count};
      report_count <= report_count + {3'b0, move_first} + {3'b0, move_second} - {2'b0, taken_count};
    end
  end

  // AGE ORDER
  // A new entry is younger than every entry that stays, and lane 1 is younger than
  // lane 0 of the same cycle. Both candidates take their row unless they stay, and
  // a row keeps only the bits of entries that stay, so an entry allocated later
  // starts out younger in every row.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_age
    always_ff @(posedge clk) begin
      if (candidate[0][e] && !stay[e]) begin
        entry_before[e] <= stay;
      end else if (candidate[1][e] && !stay[e]) begin
        entry_before[e] <= stay | candidate[0];
      end else begin
        entry_before[e] <= entry_before[e] & stay;
      end
    end
  end

  // COUNT
  always_comb begin
    pending_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pending_count = pending_count + {3'b000, entry_valid[e]};
    end
  end

  assign busy = (|entry_valid) | (report_count != 4'd0);

endmodule
