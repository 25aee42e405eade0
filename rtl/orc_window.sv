// Window of the oldest outstanding ingress records, held in age order by position.
module orc_window #(
  parameter int WINDOW_DEPTH = 48
) (
  input  logic clk_lower,
  input  logic clk_upper,
  input  logic reset,
  input  logic flush,
  input  logic [31:0] time_now,
  input  logic [31:0] timeout,

  input  logic [1:0] append_valid,
  input  logic [1:0][63:0] append_record,
  input  logic [1:0] append_keep,               // appended record stays outstanding
  input  logic [WINDOW_DEPTH-1:0] clear,        // entries taken by the select loop
  input  logic [1:0] cleared,                   // lane 0, 1 took an entry

  output logic [WINDOW_DEPTH-1:0][63:0] record,
  output logic [WINDOW_DEPTH-1:0] outstanding,
  output logic [WINDOW_DEPTH-1:0] fresh,        // appended at the last edge
  output logic [WINDOW_DEPTH-1:0] shift_one,
  output logic [WINDOW_DEPTH-1:0] shift_two,
  output logic [1:0][WINDOW_DEPTH-1:0] append_position,
  output logic [1:0] append_room,               // room for one, two appends in the next cycle
  output logic [6:0] window_count,
  output logic window_full,
  output logic head_due,
  output logic [1:0] timeout_count,
  output logic busy
);

  localparam int LOWER = WINDOW_DEPTH / 2;
  localparam int UPPER = WINDOW_DEPTH - LOWER;
  localparam logic [6:0] DEPTH = 7'(WINDOW_DEPTH);

  logic [WINDOW_DEPTH-1:0] occupied;
  logic [6:0] fill;
  logic [1:0] due;
  logic [1:0] timeout_event;

  // APPEND POSITIONS
  logic [WINDOW_DEPTH-1:0] occupied_shifted;
  logic [1:0][WINDOW_DEPTH-1:0] append_write;

  orc_window_shift #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_shift_occupied (
    .in(occupied),
    .shift_one(shift_one),
    .shift_two(shift_two),
    .out(occupied_shifted)
  );

  assign append_position[0] = ~occupied_shifted & {occupied_shifted[WINDOW_DEPTH-2:0], 1'b1};
  assign append_position[1] = {append_position[0][WINDOW_DEPTH-2:0], 1'b0};
  assign append_write[0] = append_position[0] & {WINDOW_DEPTH{append_valid[0]}};
  assign append_write[1] = append_position[1] & {WINDOW_DEPTH{append_valid[1]}};

  // RECORD SELECTS
  // The two appended records go to one even and one odd entry, so each entry
  // selects from a single append source, swapped once for the whole window.
  logic [6:0] removed;
  logic first_append_odd;
  logic [1:0][63:0] append_by_parity;
  logic [WINDOW_DEPTH+1:0][63:0] record_padded;
  logic [WINDOW_DEPTH-1:0][63:0] record_next;
  logic [WINDOW_DEPTH-1:0] take_append;
  logic [WINDOW_DEPTH-1:0] take_two;
  logic [WINDOW_DEPTH-1:0] take_one;
  logic [WINDOW_DEPTH-1:0] take_own;

  assign removed = {6'b0, shift_one[WINDOW_DEPTH-1]} + {6'b0, shift_two[WINDOW_DEPTH-1]};
  assign first_append_odd = fill[0] ^ removed[0];
  assign append_by_parity[0] = first_append_odd ? append_record[1] : append_record[0];
  assign append_by_parity[1] = first_append_odd ? append_record[0] : append_record[1];
  assign record_padded = {128'b0, record};

  // Appends land above every shifted record, so their selects win over the shift.
  assign take_append = append_write[0] | append_write[1];
  assign take_two = shift_two & ~take_append;
  assign take_one = shift_one & ~shift_two & ~take_append;
  assign take_own = ~shift_one & ~take_append;

  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_record
    assign record_next[i] = ({64{take_own[i]}} & record_padded[i])
                          | ({64{take_one[i]}} & record_padded[i+1])
                          | ({64{take_two[i]}} & record_padded[i+2])
                          | ({64{take_append[i]}} & append_by_parity[i % 2]);
  end

  // OUTSTANDING BITS
  logic [WINDOW_DEPTH-1:0] timeout_clear;
  logic [WINDOW_DEPTH-1:0] kept;
  logic [WINDOW_DEPTH-1:0] kept_shifted;
  logic [WINDOW_DEPTH-1:0] outstanding_next;
  logic [WINDOW_DEPTH-1:0] occupied_next;
  logic [WINDOW_DEPTH-1:0] fresh_next;

  assign timeout_clear = {{(WINDOW_DEPTH-2){1'b0}}, due};
  assign kept = outstanding & ~clear & ~timeout_clear;

  orc_window_shift #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_shift_outstanding (
    .in(kept),
    .shift_one(shift_one),
    .shift_two(shift_two),
    .out(kept_shifted)
  );

  assign outstanding_next = kept_shifted
                          | (append_write[0] & {WINDOW_DEPTH{append_keep[0]}})
                          | (append_write[1] & {WINDOW_DEPTH{append_keep[1]}});
  assign occupied_next = occupied_shifted | append_write[0] | append_write[1];
  assign fresh_next = append_write[0] | append_write[1];

  // COMPACTION PLAN
  // Holes are planned one cycle after they exist and removed one cycle later, so
  // a record named by a header in E3 or E4 stays in the window until E4 is done.
  logic [WINDOW_DEPTH-1:0] holes;
  logic [WINDOW_DEPTH-1:0] holes_shifted;
  logic [WINDOW_DEPTH-1:0] holes_one;
  logic [WINDOW_DEPTH-1:0] holes_two;
  logic [WINDOW_DEPTH-1:0] shift_one_next;
  logic [WINDOW_DEPTH-1:0] shift_two_next;

  assign holes = occupied & ~outstanding;

  orc_window_shift #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_shift_holes (
    .in(holes),
    .shift_one(shift_one),
    .shift_two(shift_two),
    .out(holes_shifted)
  );

  orc_prefix_two #(
    .WIDTH(WINDOW_DEPTH)
  ) u_hole_count (
    .in(holes_shifted),
    .at_least_one(holes_one),
    .at_least_two(holes_two)
  );

  assign shift_one_next = holes_one;
  assign shift_two_next = {holes_two[WINDOW_DEPTH-1], holes_two[WINDOW_DEPTH-1:1]};

  // ENTRY REGISTERS
  logic clear_state;

  assign clear_state = reset | flush;

  orc_window_bank #(
    .SIZE(LOWER)
  ) u_lower (
    .clk(clk_lower),
    .clear(clear_state),
    .record_next(record_next[LOWER-1:0]),
    .outstanding_next(outstanding_next[LOWER-1:0]),
    .occupied_next(occupied_next[LOWER-1:0]),
    .fresh_next(fresh_next[LOWER-1:0]),
    .shift_one_next(shift_one_next[LOWER-1:0]),
    .shift_two_next(shift_two_next[LOWER-1:0]),
    .record(record[LOWER-1:0]),
    .outstanding(outstanding[LOWER-1:0]),
    .occupied(occupied[LOWER-1:0]),
    .fresh(fresh[LOWER-1:0]),
    .shift_one(shift_one[LOWER-1:0]),
    .shift_two(shift_two[LOWER-1:0])
  );

  orc_window_bank #(
    .SIZE(UPPER)
  ) u_upper (
    .clk(clk_upper),
    .clear(clear_state),
    .record_next(record_next[WINDOW_DEPTH-1:LOWER]),
    .outstanding_next(outstanding_next[WINDOW_DEPTH-1:LOWER]),
    .occupied_next(occupied_next[WINDOW_DEPTH-1:LOWER]),
    .fresh_next(fresh_next[WINDOW_DEPTH-1:LOWER]),
    .shift_one_next(shift_one_next[WINDOW_DEPTH-1:LOWER]),
    .shift_two_next(shift_two_next[WINDOW_DEPTH-1:LOWER]),
    .record(record[WINDOW_DEPTH-1:LOWER]),
    .outstanding(outstanding[WINDOW_DEPTH-1:LOWER]),
    .occupied(occupied[WINDOW_DEPTH-1:LOWER]),
    .fresh(fresh[WINDOW_DEPTH-1:LOWER]),
    .shift_one(shift_one[WINDOW_DEPTH-1:LOWER]),
    .shift_two(shift_two[WINDOW_DEPTH-1:LOWER])
  );

  // HOLES LEFT AFTER THIS COMPACTION
  // The room reaches the queue pops through the retire unit, so the holes left
  // after this compaction are counted rather than reduced from the window. Each
  // compaction removes the holes planned for it, at most two. Holes made at an
  // edge (clears, timeouts and withheld appends) are counted apart for a cycle,
  // so that their late count feeds only flops.
  logic [6:0] holes_older;
  logic [2:0] holes_made;
  logic [6:0] holes_left;
  logic hole_any;
  logic hole_two;
  logic [1:0] withheld;

  assign holes_left = holes_older + {4'b0, holes_made};
  assign hole_any = (holes_older != 7'd0) | (holes_made != 3'd0);
  assign hole_two = (holes_older > 7'd1) | (holes_made > 3'd1)
                  | ((holes_older != 7'd0) & (holes_made != 3'd0));
  assign withheld = append_valid & ~append_keep;

  always_ff @(posedge clk_lower) begin
    if (clear_state) begin
      holes_older <= '0;
      holes_made <= '0;
    end else begin
      holes_older <= holes_left - {5'b0, hole_two, hole_any & ~hole_two};
      holes_made <= {2'b0, cleared[0]} + {2'b0, cleared[1]}
                  + {2'b0, timeout_event[0]} + {2'b0, timeout_event[1]}
                  + {2'b0, withheld[0]} + {2'b0, withheld[1]};
    end
  end

  // FILL COUNT
  // An append decided now lands next cycle, after the compaction planned now, so
  // the room counts the holes that this compaction removes as free.
  logic [6:0] appended;
  logic [6:0] fill_next;
  logic free_one;
  logic free_two;

  assign appended = {6'b0, append_valid[0]} + {6'b0, append_valid[1]};
  assign fill_next = fill - removed + appended;
  assign free_one = fill_next < DEPTH;
  assign free_two = fill_next < DEPTH - 7'd1;
  assign append_room[0] = free_one | hole_any;
  assign append_room[1] = free_two | (free_one & hole_any) | hole_two;
  assign window_count = fill;
  assign window_full = fill == DEPTH;

  always_ff @(posedge clk_lower) begin
    if (clear_state) begin
      fill <= '0;
    end else begin
      fill <= fill_next;
    end
  end

  // HEAD TIMEOUT
  // Entries 0 and 1 are both watched, so a hole at entry 0 does not hold back the
  // timeout of the oldest record behind it. The test TIME - stamp >= TIMEOUT is one
  // three-operand sum: its sign gives the answer when TIME >= stamp, and the wrapped
  // case adds 2^32. head_due wakes the gated clocks through the registered enable, so
  // it also holds one timestamp ahead (TIME + 1), when the head falls due at the next
  // edge and the gates must already be open for it.
  logic [1:0][1:0][33:0] margin;
  logic [1:0][1:0]       due_at;
  logic [1:0]            due_now;
  logic [31:0]           time_next;

  assign time_next = time_now + 32'd1;

  for (genvar k = 0; k < 2; k++) begin : g_age
    for (genvar ahead = 0; ahead < 2; ahead++) begin : g_time
      logic [31:0] time_seen;
      logic        unwrapped;

      assign time_seen = ahead == 0 ? time_now : time_next;
      assign margin[k][ahead] = {2'b00, time_seen} - {2'b00, record[k][63:32]} - {2'b00, timeout};
      assign unwrapped = time_seen >= record[k][63:32];
      assign due_at[k][ahead] = outstanding[k]
                              & (unwrapped ? ~margin[k][ahead][33]
                                           : ~(margin[k][ahead][33] & ~margin[k][ahead][32]));
    end
    assign due_now[k] = due_at[k][0];
  end

  assign head_due = |due_at;
  assign timeout_event = due & outstanding[1:0] & ~clear[1:0];

  always_ff @(posedge clk_lower) begin
    if (clear_state) begin
      due <= '0;
      timeout_count <= '0;
    end else begin
      due <= due_now & ~shift_one[1:0];
      timeout_count <= {1'b0, timeout_event[0]} + {1'b0, timeout_event[1]};
    end
  end

  assign busy = (|holes) | shift_one[WINDOW_DEPTH-1] | (|due);

endmodule
