// Checking core, from the class queues to the result slots.
module orc_checker
  import orc_pkg::*;
#(
  parameter int WINDOW_DEPTH = 48
) (
  input  logic clk_g0,
  input  logic clk_g1,
  input  logic clk_g2,
  input  logic reset,
  input  logic flush,

  input  logic [31:0] time_now,
  input  logic [3:0] rule_enable,
  input  logic unmatched_enable,
  input  logic [31:0] timeout,

  input  logic [1:0] ingress_valid,
  input  logic [1:0][63:0] ingress_record,

  input  logic [1:0] egress_valid,
  input  logic [1:0][63:0] egress_record,
  input  logic [1:0] egress_ro,
  input  logic [1:0] egress_ido,
  input  logic [1:0][15:0] egress_completer_id,

  output logic [1:0] result_valid,
  output logic [1:0][3:0] result_kind,
  output logic [1:0] result_unconfirmed,
  output logic [1:0][63:0] result_h_record,
  output logic [1:0][63:0] result_j_record,

  output logic [1:0] checked_count,
  output logic [1:0] unchecked_count,
  output logic [1:0] unmatched_count,
  output logic [1:0] timeout_count,
  output logic [1:0] overflow_count,
  output logic [6:0] window_count,
  output logic window_full,
  output logic [3:0] pending_count,
  output logic [1:0] report_dropped_count,
  output logic busy,
  output logic head_due,

  input  logic bist_select,
  input  logic bist_write_enable,
  input  logic bist_read_enable,
  input  logic [7:0] bist_address,
  input  logic bist_data,
  input  logic bist_compare,
  input  logic bist_expect,
  output logic [5:0] bist_mismatch
);

  // CLASS QUEUES
  logic [2:0][1:0] head_valid;
  logic [2:0][1:0][63:0] head_record;
  logic [2:0] queue_empty;
  logic [2:0][2:0] pop;
  logic [2:0][8:0] write_pointer;
  logic [2:0][8:0] head_pointer;
  logic [2:0][5:0][63:0] next_candidate;
  logic [2:0][1:0][5:0] next_select;
  logic [2:0][3:0][5:0] position_select;
  logic [2:0][1:0] overflow;

  for (genvar q = 0; q < 3; q++) begin : g_queue
    logic [1:0] write_valid;

    assign write_valid[0] = ingress_valid[0]
                          & (ingress_record[0][CLASS_MSB:CLASS_LSB] == 2'(q));
    assign write_valid[1] = ingress_valid[1]
                          & (ingress_record[1][CLASS_MSB:CLASS_LSB] == 2'(q));

    orc_class_queue u_queue (
      .clk(clk_g0),
      .reset(reset),
      .flush(flush),
      .write_valid(write_valid),
      .write_record(ingress_record),
      .overflow(overflow[q]),
      .pop(pop[q]),
      .head_valid(head_valid[q]),
      .head_record(head_record[q]),
      .empty(queue_empty[q]),
      .write_pointer(write_pointer[q]),
      .head_pointer(head_pointer[q]),
      .next_candidate(next_candidate[q]),
      .next_select(next_select[q]),
      .position_select(position_select[q]),
      .bist_select(bist_select),
      .bist_write_enable(bist_write_enable),
      .bist_read_enable(bist_read_enable),
      .bist_address(bist_address),
      .bist_data(bist_data),
      .bist_compare(bist_compare),
      .bist_expect(bist_expect),
      .bist_mismatch(bist_mismatch[2*q +: 2])
    );
  end

  assign overflow_count = overflow[0] + overflow[1] + overflow[2];

  // RETIRE UNIT
  logic [1:0] append_room;
  logic [1:0] append_valid;
  logic [1:0][63:0] append_record;
  logic [1:0] append_keep;
  logic [7:0] entry_valid;
  logic [7:0][KEY_WIDTH-1:0] entry_next_key;
  logic [7:0][2:0] entry_next_class;
  logic [7:0][2:0] entry_class;
  logic [7:0][1:0] entry_staged;
  logic [1:0][KEY_WIDTH-1:0] staged_next_key;
  logic [1:0][2:0] staged_next_class;
  logic [7:0] entry_first_ok;
  logic [7:0] entry_second_ok;
  logic [7:0][7:0] entry_before;
  logic [7:0] entry_taken;
  logic [1:0] waiting_valid;
  logic [1:0][KEY_WIDTH-1:0] waiting_next_key;
  logic [1:0][2:0] waiting_next_class;
  logic [1:0][2:0] waiting_class;
  logic [1:0] waiting_taken;
  logic queued_any;
  logic [31:0] queued_time;
  logic retire_busy;

  orc_retire u_retire (
    .clk(clk_g1),
    .reset(reset),
    .flush(flush),
    .head_valid(head_valid),
    .head_record(head_record),
    .next_candidate(next_candidate),
    .next_select(next_select),
    .position_select(position_select),
    .pop(pop),
    .append_room(append_room),
    .append_valid(append_valid),
    .append_record(append_record),
    .entry_valid(entry_valid),
    .entry_class(entry_class),
    .entry_staged(entry_staged),
    .entry_first_ok(entry_first_ok),
    .entry_second_ok(entry_second_ok),
    .entry_before(entry_before),
    .entry_taken(entry_taken),
    .waiting_valid(waiting_valid),
    .entry_next_key(entry_next_key),
    .entry_next_class(entry_next_class),
    .staged_next_key(staged_next_key),
    .staged_next_class(staged_next_class),
    .waiting_next_key(waiting_next_key),
    .waiting_next_class(waiting_next_class),
    .waiting_class(waiting_class),
    .waiting_taken(waiting_taken),
    .write_valid(ingress_valid),
    .write_time({ingress_record[1][TIME_MSB:TIME_LSB], ingress_record[0][TIME_MSB:TIME_LSB]}),
    .queued_any(queued_any),
    .queued_time(queued_time),
    .busy(retire_busy)
  );

  // WINDOW
  logic [WINDOW_DEPTH-1:0][63:0] record;
  logic [WINDOW_DEPTH-1:0] outstanding;
  logic [WINDOW_DEPTH-1:0] fresh;
  logic [WINDOW_DEPTH-1:0] shift_one;
  logic [WINDOW_DEPTH-1:0] shift_two;
  logic [1:0][WINDOW_DEPTH-1:0] append_position;
  logic [WINDOW_DEPTH-1:0] clear;
  logic [1:0] cleared;
  logic window_busy;

  orc_window #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_window (
    .clk_lower(clk_g1),
    .clk_upper(clk_g2),
    .reset(reset),
    .flush(flush),
    .time_now(time_now),
    .timeout(timeout),
    .append_valid(append_valid),
    .append_record(append_record),
    .append_keep(append_keep),
    .clear(clear),
    .cleared(cleared),
    .record(record),
    .outstanding(outstanding),
    .fresh(fresh),
    .shift_one(shift_one),
    .shift_two(shift_two),
    .append_position(append_position),
    .append_room(append_room),
    .window_count(window_count),
    .window_full(window_full),
    .head_due(head_due),
    .timeout_count(timeout_count),
    .busy(window_busy)
  );

  // COMPARATOR MATRIX
  logic [1:0] table_room;
  logic [1:0] table_write;
  logic [1:0][63:0] table_record;
  logic [1:0][8:0] table_limit;
  logic [1:0] expire_valid;
  logic [1:0][63:0] expire_record;
  logic [1:0] expire_taken;
  logic match_busy;

  orc_match #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_match (
    .clk(clk_g2),
    .reset(reset),
    .flush(flush),
    .rule_enable(rule_enable),
    .unmatched_enable(unmatched_enable),
    .egress_valid(egress_valid),
    .egress_record(egress_record),
    .egress_ro(egress_ro),
    .egress_ido(egress_ido),
    .egress_completer_id(egress_completer_id),
    .write_pointer(write_pointer),
    .record(record),
    .outstanding(outstanding),
    .fresh(fresh),
    .shift_one(shift_one),
    .shift_two(shift_two),
    .append_position(append_position),
    .clear(clear),
    .cleared(cleared),
    .append_valid(append_valid),
    .append_record(append_record),
    .append_keep(append_keep),
    .waiting_valid(waiting_valid),
    .waiting_next_key(waiting_next_key),
    .waiting_next_class(waiting_next_class),
    .waiting_class(waiting_class),
    .waiting_taken(waiting_taken),
    .queued_any(queued_any),
    .queued_time(queued_time),
    .table_room(table_room),
    .table_write(table_write),
    .table_record(table_record),
    .table_limit(table_limit),
    .expire_valid(expire_valid),
    .expire_record(expire_record),
    .expire_taken(expire_taken),
    .result_valid(result_valid),
    .result_kind(result_kind),
    .result_unconfirmed(result_unconfirmed),
    .result_h_record(result_h_record),
    .result_j_record(result_j_record),
    .checked_count(checked_count),
    .unchecked_count(unchecked_count),
    .unmatched_count(unmatched_count),
    .busy(match_busy)
  );

  // PENDING-MATCH TABLE
  logic table_busy;

  orc_pending_table u_pending_table (
    .clk(clk_g2),
    .reset(reset),
    .flush(flush),
    .write(table_write),
    .write_record(table_record),
    .write_limit(table_limit),
    .room(table_room),
    .head_pointer(head_pointer),
    .pop(pop),
    .entry_valid(entry_valid),
    .entry_next_key(entry_next_key),
    .entry_next_class(entry_next_class),
    .entry_class(entry_class),
    .entry_staged(entry_staged),
    .staged_next_key(staged_next_key),
    .staged_next_class(staged_next_class),
    .entry_first_ok(entry_first_ok),
    .entry_second_ok(entry_second_ok),
    .entry_before(entry_before),
    .entry_taken(entry_taken),
    .queued_any(queued_any),
    .queued_time(queued_time),
    .expire_valid(expire_valid),
    .expire_record(expire_record),
    .expire_taken(expire_taken),
    .dropped_count(report_dropped_count),
    .pending_count(pending_count),
    .busy(table_busy)
  );

  assign busy = (|ingress_valid) | ~(&queue_empty) | retire_busy | window_busy | match_busy | table_busy;

endmodule
