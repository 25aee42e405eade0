// Retire unit that merges the class queue heads into the window in age order.
module orc_retire
  import orc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic flush,

  // class queue heads, posted, non-posted, completion
  input  logic [2:0][1:0] head_valid,
  input  logic [2:0][1:0][63:0] head_record,
  input  logic [2:0][5:0][63:0] next_candidate,
  input  logic [2:0][1:0][5:0] next_select,
  input  logic [2:0][3:0][5:0] position_select,
  output logic [2:0][2:0] pop,                  // one-hot: no, one, two heads taken

  // window
  input  logic [1:0] append_room,               // room for one, two appends
  output logic [1:0] append_valid,
  output logic [1:0][63:0] append_record,

  // waiting headers: pending-match table entries, then the two E4 headers
  input  logic [7:0] entry_valid,
  input  logic [7:0][2:0] entry_class,          // one-hot: posted, non-posted, completion, held or staged
  input  logic [7:0][1:0] entry_staged,         // bit l: the header is still in staging lane l
  input  logic [7:0] entry_first_ok,
  input  logic [7:0] entry_second_ok,
  input  logic [7:0][7:0] entry_before,
  output logic [7:0] entry_taken,
  input  logic [1:0] waiting_valid,
  input  logic [1:0][2:0] waiting_class,
  output logic [1:0] waiting_taken,
  input  logic [7:0][KEY_WIDTH-1:0] entry_next_key,
  input  logic [7:0][2:0] entry_next_class,
  input  logic [1:0][KEY_WIDTH-1:0] staged_next_key,
  input  logic [1:0][2:0] staged_next_class,
  input  logic [1:0][KEY_WIDTH-1:0] waiting_next_key,
  input  logic [1:0][2:0] waiting_next_class,

  // records written into the class queues this cycle, with their common stamp
  input  logic [1:0] write_valid,
  input  logic [1:0][31:0] write_time,

  // oldest queued record
  output logic queued_any,
  output logic [31:0] queued_time,

  output logic busy
);

  localparam int WAITERS = 10;

  // WAITING HEADERS
  // An E4 header's egress time is always later than a record at a queue head, so
  // only table entries need the limit test.
  logic [WAITERS-1:0] waiter_valid;
  logic [WAITERS-1:0][2:0] waiter_class;
  logic [WAITERS-1:0] waiter_first_ok;
  logic [WAITERS-1:0] waiter_second_ok;

  assign waiter_valid = {waiting_valid, entry_valid};
  assign waiter_class = {waiting_class, entry_class};
  assign waiter_first_ok = {2'b11, entry_first_ok};
  assign waiter_second_ok = {2'b11, entry_second_ok};

  // HEAD CLAIMS
  logic [2:0][WAITERS-1:0] first_hit;
  logic [2:0][WAITERS-1:0] first_take;
  logic [2:0][WAITERS-1:0] second_hit;
  logic [2:0][WAITERS-1:0] second_take;
  logic [2:0] claim_first;
  logic [2:0] claim_second;
  logic [2:0] second_claimable;
  logic any_claim;

  // The oldest waiting header takes a head: table entries by egress time, then the
  // E4 headers, lane 0 first. The second head skips the header the first one took.
  function automatic logic [WAITERS-1:0] has_older(input logic [WAITERS-2:0] hit,
                                                  input logic [7:0][7:0] older_than);
    logic [WAITERS-1:0] older;
    for (int e = 0; e < 8; e++) begin
      older[e] = |(hit[7:0] & older_than[e]);
    end
    older[8] = |hit[7:0];
    older[9] = |hit[8:0];
    return older;
  endfunction

  // KEY COMPARES
  // Each key is compared only with the two heads of its own class queue. The
  // compares are made a cycle ahead, from the keys and classes that the table and
  // E4 will hold and the records that the heads will hold after the next edge, so
  // that only registered results reach the claims. A table entry written at the
  // last edge still has its record in the table's staging register, so both
  // staged keys are compared as well and such an entry takes the result of its
  // lane.
  localparam int KEYS = 12;

  logic [KEYS-1:0][KEY_WIDTH-1:0] next_key;      // table entries, staged, E4 headers
  logic [KEYS-1:0][2:0] next_class;
  logic [KEYS-1:0][1:0] key_equal;

  assign next_key = {waiting_next_key, staged_next_key, entry_next_key};
  assign next_class = {waiting_next_class, staged_next_class, entry_next_class};

  orc_head_compare #(
    .KEYS(KEYS)
  ) u_head_compare (
    .clk(clk),
    .next_candidate(next_candidate),
    .next_select(next_select),
    .next_key(next_key),
    .next_class(next_class),
    .key_equal(key_equal)
  );

  logic [WAITERS-1:0][1:0] waiter_equal;
  logic [WAITERS-1:0] waiter_first_equal;
  logic [WAITERS-1:0] waiter_second_equal;
  logic [2:0][WAITERS-1:0] waiter_in_queue;

  for (genvar e = 0; e < 8; e++) begin : g_entry_equal
    logic held;

    assign held = ~entry_staged[e][0] & ~entry_staged[e][1];
    assign waiter_equal[e] = ({2{held}} & key_equal[e])
                           | ({2{entry_staged[e][0]}} & key_equal[8])
                           | ({2{entry_staged[e][1]}} & key_equal[9]);
  end

  assign waiter_equal[9:8] = key_equal[11:10];

  for (genvar w = 0; w < WAITERS; w++) begin : g_waiter
    assign waiter_first_equal[w] = waiter_valid[w] & waiter_first_ok[w] & waiter_equal[w][0];
    assign waiter_second_equal[w] = waiter_valid[w] & waiter_second_ok[w] & waiter_equal[w][1];

    for (genvar q = 0; q < 3; q++) begin : g_queue
      assign waiter_in_queue[q][w] = waiter_class[w][q];
    end
  end

  // A class is one-hot or zero, so a waiter's hit on a head needs only the valid
  // bit of its own queue's head.
  for (genvar q = 0; q < 3; q++) begin : g_claim
    logic [WAITERS-1:0] second_equal;
    logic [WAITERS-1:0] first_older;

    assign first_hit[q] = waiter_first_equal & waiter_in_queue[q] & {WAITERS{head_valid[q][0]}};
    assign second_equal = waiter_second_equal & waiter_in_queue[q] & {WAITERS{head_valid[q][1]}};
    assign first_older = has_older(first_hit[q][WAITERS-2:0], entry_before);
    assign first_take[q] = first_hit[q] & ~first_older;
    assign second_hit[q] = second_equal & ~first_take[q];
    assign second_take[q] = second_hit[q] & ~has_older(second_hit[q][WAITERS-2:0], entry_before);
    assign claim_first[q] = |first_hit[q];

    // A second head is claimed when a header other than the first one's taker
    // hits it: one that missed the first head or that an older header beat to it.
    assign claim_second[q] = claim_first[q]
                           & ((|(second_equal & ~first_hit[q])) | (|(second_equal & first_older)));
    assign second_claimable[q] = |second_equal;
  end

  assign any_claim = |claim_first;

  logic [2:0][WAITERS-1:0] taken;

  for (genvar q = 0; q < 3; q++) begin : g_taken
    assign taken[q] = first_take[q] | (second_take[q] & {WAITERS{claim_first[q]}});
  end

  assign entry_taken = taken[0][7:0] | taken[1][7:0] | taken[2][7:0];
  assign waiting_taken = taken[0][9:8] | taken[1][9:8] | taken[2][9:8];

  // AGE ORDER
  // Compared a cycle ahead, like the keys, so that the merge starts from flops.
  logic [2:0][2:0] first_older;    // head 0 of q older than head 0 of p
  logic [2:0][2:0] second_older;   // head 1 of q older than head 0 of p

  orc_head_order u_head_order (
    .clk(clk),
    .reset(reset),
    .flush(flush),
    .next_candidate(next_candidate),
    .position_select(position_select),
    .pop(pop),
    .first_older(first_older),
    .second_older(second_older)
  );

  // MERGE
  // A head reaches the flops two cycles after its record was written, and records
  // are written in age order, so every record not yet loaded is younger than every
  // loaded head and the merge never waits for a queue to load.
  //
  // Without a claim the oldest first head leads and the next oldest record follows.
  // In a cycle with a claim, a queue with a claimed first head takes no part, a head
  // of another queue is appended only if it is older than that queue's second head,
  // and at most one record is appended. Both cases are formed in parallel, so the
  // claim compare and the age compare meet only at the final select, which feeds
  // the queue read addresses.
  logic [2:0] oldest;
  logic [2:0] lead_second;   // the lead queue's second head follows
  logic [2:0] next_first;    // another queue's first head follows
  logic [2:0] candidate;
  logic [2:0] lead_claimed;
  logic [2:0] lead;
  logic follow_valid;
  logic take_lead;
  logic take_follow;

  for (genvar q = 0; q < 3; q++) begin : g_lead
    localparam int P = (q + 1) % 3;
    localparam int R = (q + 2) % 3;

    assign oldest[q] = head_valid[q][0]
                     & (~head_valid[P][0] | first_older[q][P])
                     & (~head_valid[R][0] | first_older[q][R]);
    assign lead_second[q] = oldest[q] & head_valid[q][1] & ~second_claimable[q]
                          & (~head_valid[P][0] | second_older[q][P])
                          & (~head_valid[R][0] | second_older[q][R]);
    assign next_first[q] = head_valid[q][0]
                         & ((oldest[P] & (~head_valid[P][1] | ~second_older[P][q])
                                       & (~head_valid[R][0] | first_older[q][R]))
                          | (oldest[R] & (~head_valid[R][1] | ~second_older[R][q])
                                       & (~head_valid[P][0] | first_older[q][P])));

    assign candidate[q] = head_valid[q][0] & ~claim_first[q];
    assign lead_claimed[q] = candidate[q]
                           & (~candidate[P] | first_older[q][P])
                           & (~candidate[R] | first_older[q][R])
                           & (~claim_first[P] | ~head_valid[P][1] | ~second_older[P][q])
                           & (~claim_first[R] | ~head_valid[R][1] | ~second_older[R][q]);
  end

  assign lead = any_claim ? lead_claimed : oldest;
  assign follow_valid = (|lead_second) | (|next_first);

  assign take_lead = (|lead) & append_room[0];
  assign take_follow = ~any_claim & (|oldest) & follow_valid & append_room[1];

  logic [1:0][63:0] merged;

  assign merged[0] = ({64{lead[0]}} & head_record[0][0])
                   | ({64{lead[1]}} & head_record[1][0])
                   | ({64{lead[2]}} & head_record[2][0]);
  assign merged[1] = ({64{lead_second[0]}} & head_record[0][1])
                   | ({64{lead_second[1]}} & head_record[1][1])
                   | ({64{lead_second[2]}} & head_record[2][1])
                   | ({64{next_first[0]}} & head_record[0][0])
                   | ({64{next_first[1]}} & head_record[1][0])
                   | ({64{next_first[2]}} & head_record[2][0]);

  // POPS
  // The room comes late from the window, so the pop count is formed for room for
  // none, one and two appends, and the room selects it last. The count goes out
  // one-hot, which the queues use as their slot selects without a decode.
  function automatic logic [2:0] pop_count(input logic first, input logic second);
    return {first & second, first ^ second, ~first & ~second};
  endfunction

  logic follow_ready;

  assign follow_ready = ~any_claim & (|oldest) & follow_valid;

  for (genvar q = 0; q < 3; q++) begin : g_pop
    logic [2:0] claim_pops;
    logic [2:0] claim_lead_pops;
    logic [2:0][2:0] pops_for_room;

    assign claim_pops = pop_count(claim_first[q], claim_second[q]);
    assign claim_lead_pops = pop_count(claim_first[q], claim_second[q] | lead_claimed[q]);
    assign pops_for_room[0] = any_claim ? claim_pops : 3'b001;
    assign pops_for_room[1] = any_claim ? claim_lead_pops : pop_count(oldest[q], 1'b0);
    assign pops_for_room[2] = any_claim ? claim_lead_pops
                                        : pop_count(oldest[q], follow_ready & (lead_second[q] | next_first[q]));
    assign pop[q] = append_room[1] ? pops_for_room[2]
                  : append_room[0] ? pops_for_room[1] : pops_for_room[0];
  end

  // APPEND REGISTERS
  always_ff @(posedge clk) begin
    if (reset | flush) begin
      append_valid <= '0;
    end else begin
      append_valid <= {take_follow, take_lead};
    end
  end

  always_ff @(posedge clk) begin
    append_record <= merged;
  end

  // OLDEST QUEUED RECORD
  // A record is loaded at its queue head three cycles after the cycle of its write,
  // or waits behind an older loaded head. Only the records written in the last two
  // cycles can therefore be queued with no head loaded, and their stamp stands in
  // while no head is loaded. Claimed heads count too, because the time is
  // registered and used a cycle later.
  logic [31:0] oldest_time;
  logic [1:0] written;                      // a record was written one, two cycles ago
  logic [1:0][31:0] written_time;

  assign oldest_time = ({32{oldest[0]}} & head_record[0][0][TIME_MSB:TIME_LSB])
                     | ({32{oldest[1]}} & head_record[1][0][TIME_MSB:TIME_LSB])
                     | ({32{oldest[2]}} & head_record[2][0][TIME_MSB:TIME_LSB]);

  always_ff @(posedge clk) begin
    if (reset | flush) begin
      written <= '0;
      queued_any <= 1'b0;
    end else begin
      written <= {written[0], |write_valid};
      queued_any <= (|oldest) | (|written);
    end
  end

  always_ff @(posedge clk) begin
    written_time <= {written_time[0], write_valid[0] ? write_time[0] : write_time[1]};
    queued_time <= (|oldest) ? oldest_time
                 : written[1] ? written_time[1] : written_time[0];
  end

  assign busy = |append_valid;

endmodule
