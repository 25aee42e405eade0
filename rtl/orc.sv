// PCIe transaction-ordering checker, one level.
module orc
  import orc_pkg::*;
#(
  parameter int WINDOW_DEPTH = 48
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              ingress_valid,
  input  logic [255:0]            ingress_header,
  input  logic [31:0]             ingress_status,
  input  logic [1:0]              egress_valid,
  input  logic [255:0]            egress_header,
  input  logic [31:0]             egress_status,
  output logic                    violation_valid,
  input  logic                    violation_ready,
  output logic [127:0]            violation_data,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    ring_in_valid,
  input  logic [FRAME_WIDTH-1:0]  ring_in_frame,
  output logic                    ring_out_valid,
  output logic [FRAME_WIDTH-1:0]  ring_out_frame,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out,
  output logic                    scan_phase
);

  // CLOCKS AND RESETS
  logic clk_aon;
  logic clk_g0;
  logic clk_g1;
  logic clk_g2;
  logic clk_g3;
  logic ring_clock;
  logic gates_open;
  logic wake;
  logic core_reset_n;
  logic reset;
  logic ring_reset_n;
  logic ring_reset;

  // REGISTER CONTROLS
  logic [3:0]  rule_enable;
  logic        unmatched_enable;
  logic        gating_enable;
  logic [31:0] timeout;
  logic [16:0] skip0;
  logic [16:0] skip1;
  logic        trace_freeze;

  // MEMORY TEST
  logic       bist_start;
  logic       bist_running;
  logic       bist_done;
  logic       bist_passed;
  logic [9:0] bist_failing;
  logic       bist_select;
  logic       bist_write_enable;
  logic       bist_read_enable;
  logic [7:0] bist_address;
  logic       bist_data;
  logic       bist_compare;
  logic       bist_expect;
  logic [9:0] bist_mismatch;

  // TIME
  logic [31:0] time_now;
  logic [31:0] port_time;

  // TAPS
  logic [1:0]        ingress_tap_valid;
  logic [1:0][127:0] ingress_tap_header;
  logic [1:0][15:0]  ingress_tap_status;
  logic              ingress_input_busy;
  logic [1:0]        egress_tap_valid;
  logic [1:0][127:0] egress_tap_header;
  logic [1:0][15:0]  egress_tap_status;
  logic              egress_input_busy;

  // CLASSIFIED RECORDS
  logic [1:0]        ingress_record_valid;
  logic [1:0][63:0]  ingress_record;
  logic [1:0]        ingress_bad_count;
  logic [1:0]        ingress_skipped_count;
  logic [1:0]        ingress_accepted_count;
  logic              ingress_classifier_busy;
  logic [1:0]        egress_record_valid;
  logic [1:0][63:0]  egress_record;
  logic [1:0]        egress_ro;
  logic [1:0]        egress_ido;
  logic [1:0][15:0]  egress_completer_id;
  logic [1:0]        egress_bad_count;
  logic [1:0]        egress_skipped_count;
  logic [1:0]        egress_accepted_count;
  logic              egress_classifier_busy;

  // CHECKER RESULTS
  logic [1:0]       result_valid;
  logic [1:0][3:0]  result_kind;
  logic [1:0]       result_unconfirmed;
  logic [1:0][63:0] result_h_record;
  logic [1:0][63:0] result_j_record;
  logic [1:0]       checked_count;
  logic [1:0]       unchecked_count;
  logic [1:0]       unmatched_count;
  logic [1:0]       timeout_count;
  logic [1:0]       overflow_count;
  logic [6:0]       window_count;
  logic             window_full;
  logic [3:0]       pending_count;
  logic [1:0]       report_dropped_count;
  logic             checker_busy;
  logic             head_due;

  // VIOLATION PATH
  logic         fifo_valid;
  logic [127:0] fifo_record;
  logic         fifo_take;
  logic [1:0]   violation_count;
  logic [1:0]   dropped_count;
  logic         verdict_busy;
  logic         log_valid;
  logic [127:0] log_record;
  logic         log_take;
  logic         log_sent;
  logic [24:0]  log_status;
  logic         log_busy;
  logic         logger_busy;

  // READOUT
  logic         log_read_request;
  logic [7:0]   log_read_index;
  logic         log_read_done;
  logic [127:0] log_read_data;
  logic         trace_read_request;
  logic [8:0]   trace_read_index;
  logic         trace_read_done;
  logic [63:0]  trace_read_data;
  logic [8:0]   trace_next_slot;
  logic         trace_busy;

  // RING
  logic        core_in_reset;
  logic        bridge_request;
  logic        bridge_write;
  logic [15:0] bridge_address;
  logic [31:0] bridge_write_data;
  logic        bridge_done;
  logic [1:0]  bridge_status;
  logic [31:0] bridge_read_data;
  logic        bridge_busy;
  logic        csr_request;
  logic        csr_write;
  logic [15:0] csr_address;
  logic [31:0] csr_write_data;
  logic        csr_done;
  logic [1:0]  csr_status;
  logic [31:0] csr_read_data;
  logic        csr_busy;

  // COUNTERS
  logic [COUNTERS-1:0][2:0] counter_increment;
  logic                     groups_ticked;

  // CLOCK CONTROL
  orc_clock_control u_clock_control (
    .clk           (clk),
    .test_mode     (test_mode),
    .reset         (reset),
    .gating_enable (gating_enable),
    .wake          (wake),
    .port_wake     ((|ingress_valid) || (|egress_valid)),
    .ring_clk      (ring_clk),
    .clk_aon       (clk_aon),
    .clk_g0        (clk_g0),
    .clk_g1        (clk_g1),
    .clk_g2        (clk_g2),
    .clk_g3        (clk_g3),
    .ring_clock    (ring_clock),
    .scan_phase    (scan_phase),
    .gates_open    (gates_open)
  );

  orc_reset_sync u_core_reset_sync (
    .clk         (clk_aon),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_n)
  );

  orc_reset_sync u_ring_reset_sync (
    .clk         (ring_clock),
    .reset_n_in  (ring_rst_n),
    .reset_n_out (ring_reset_n)
  );

  assign reset = !core_reset_n;
  assign ring_reset = !ring_reset_n;

  // WAKE
  assign wake = ingress_input_busy
             || egress_input_busy
             || ingress_classifier_busy
             || egress_classifier_busy
             || checker_busy
             || head_due
             || verdict_busy
             || log_busy
             || logger_busy
             || trace_busy
             || bist_running
             || bridge_busy
             || csr_busy;

  // TIMESTAMP
  orc_timestamp u_timestamp (
    .clk       (clk_aon),
    .reset     (reset),
    .time_now  (time_now),
    .port_time (port_time)
  );

  // PORT REGISTERS
  orc_tap_input u_ingress_input (
    .clk       (clk_aon),
    .reset     (reset),
    .hold      (bist_running),
    .scan_en   (scan_en),
    .valid_in  (ingress_valid),
    .header_in (ingress_header),
    .status_in (ingress_status),
    .valid     (ingress_tap_valid),
    .header    (ingress_tap_header),
    .status    (ingress_tap_status),
    .busy      (ingress_input_busy)
  );

  orc_tap_input u_egress_input (
    .clk       (clk_aon),
    .reset     (reset),
    .hold      (bist_running),
    .scan_en   (scan_en),
    .valid_in  (egress_valid),
    .header_in (egress_header),
    .status_in (egress_status),
    .valid     (egress_tap_valid),
    .header    (egress_tap_header),
    .status    (egress_tap_status),
    .busy      (egress_input_busy)
  );

  // CLASSIFIERS
  orc_classifier u_ingress_classifier (
    .clk            (clk_g0),
    .reset          (reset),
    .hold           (bist_running),
    .port_time      (port_time),
    .skip0          (skip0),
    .skip1          (skip1),
    .valid          (ingress_tap_valid),
    .header         (ingress_tap_header),
    .status         (ingress_tap_status),
    .record_valid   (ingress_record_valid),
    .record         (ingress_record),
    .ro             (),
    .ido            (),
    .completer_id   (),
    .bad_count      (ingress_bad_count),
    .skipped_count  (ingress_skipped_count),
    .accepted_count (ingress_accepted_count),
    .busy           (ingress_classifier_busy)
  );

  orc_classifier u_egress_classifier (
    .clk            (clk_g0),
    .reset          (reset),
    .hold           (bist_running),
    .port_time      (port_time),
    .skip0          (skip0),
    .skip1          (skip1),
    .valid          (egress_tap_valid),
    .header         (egress_tap_header),
    .status         (egress_tap_status),
    .record_valid   (egress_record_valid),
    .record         (egress_record),
    .ro             (egress_ro),
    .ido            (egress_ido),
    .completer_id   (egress_completer_id),
    .bad_count      (egress_bad_count),
    .skipped_count  (egress_skipped_count),
    .accepted_count (egress_accepted_count),
    .busy           (egress_classifier_busy)
  );

  // CHECKER
  orc_checker #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_checker (
    .clk_g0              (clk_g0),
    .clk_g1              (clk_g1),
    .clk_g2              (clk_g2),
    .reset               (reset),
    .flush               (bist_running),
    .time_now            (time_now),
    .rule_enable         (rule_enable),
    .unmatched_enable    (unmatched_enable),
    .timeout             (timeout),
    .ingress_valid       (ingress_record_valid),
    .ingress_record      (ingress_record),
    .egress_valid        (egress_record_valid),
    .egress_record       (egress_record),
    .egress_ro           (egress_ro),
    .egress_ido          (egress_ido),
    .egress_completer_id (egress_completer_id),
    .result_valid        (result_valid),
    .result_kind         (result_kind),
    .result_unconfirmed  (result_unconfirmed),
    .result_h_record     (result_h_record),
    .result_j_record     (result_j_record),
    .checked_count       (checked_count),
    .unchecked_count     (unchecked_count),
    .unmatched_count     (unmatched_count),
    .timeout_count       (timeout_count),
    .overflow_count      (overflow_count),
    .window_count        (window_count),
    .window_full         (window_full),
    .pending_count       (pending_count),
    .report_dropped_count(report_dropped_count),
    .busy                (checker_busy),
    .head_due            (head_due),
    .bist_select         (bist_select),
    .bist_write_enable   (bist_write_enable),
    .bist_read_enable    (bist_read_enable),
    .bist_address        (bist_address),
    .bist_data           (bist_data),
    .bist_compare        (bist_compare),
    .bist_expect         (bist_expect),
    .bist_mismatch       (bist_mismatch[5:0])
  );

  // VERDICT, LOG AND LOGGER
  orc_verdict u_verdict (
    .clk                (clk_g3),
    .reset              (reset),
    .flush              (bist_running),
    .result_valid       (result_valid),
    .result_kind        (result_kind),
    .result_unconfirmed (result_unconfirmed),
    .result_h_record    (result_h_record),
    .result_j_record    (result_j_record),
    .report_dropped     (report_dropped_count != 2'd0),
    .fifo_valid         (fifo_valid),
    .fifo_record        (fifo_record),
    .fifo_take          (fifo_take),
    .violation_count    (violation_count),
    .dropped_count      (dropped_count),
    .busy               (verdict_busy)
  );

  orc_violation_log u_violation_log (
    .clk               (clk_g3),
    .reset             (reset),
    .flush             (bist_running),
    .fifo_valid        (fifo_valid),
    .fifo_record       (fifo_record),
    .fifo_take         (fifo_take),
    .log_valid         (log_valid),
    .log_record        (log_record),
    .log_take          (log_take),
    .log_sent          (log_sent),
    .read_request      (log_read_request),
    .read_index        (log_read_index),
    .read_done         (log_read_done),
    .read_data         (log_read_data),
    .log_status        (log_status),
    .busy              (log_busy),
    .bist_select       (bist_select),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_mismatch     (bist_mismatch[9:8])
  );

  orc_logger u_logger (
    .clk             (clk_g3),
    .reset           (reset),
    .log_valid       (log_valid),
    .log_record      (log_record),
    .log_take        (log_take),
    .log_sent        (log_sent),
    .violation_valid (violation_valid),
    .violation_ready (violation_ready),
    .violation_data  (violation_data),
    .busy            (logger_busy)
  );

  // EGRESS TRACE
  orc_egress_trace u_egress_trace (
    .clk               (clk_g3),
    .reset             (reset),
    .flush             (bist_running),
    .freeze            (trace_freeze),
    .record_valid      (egress_record_valid),
    .record            (egress_record),
    .read_request      (trace_read_request),
    .read_index        (trace_read_index),
    .read_done         (trace_read_done),
    .read_data         (trace_read_data),
    .next_slot         (trace_next_slot),
    .busy              (trace_busy),
    .bist_select       (bist_select),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_mismatch     (bist_mismatch[7:6])
  );

  // RING NODE AND BRIDGE
  orc_ring_node u_ring_node (
    .ring_clock        (ring_clock),
    .ring_reset        (ring_reset),
    .ring_in_valid     (ring_in_valid),
    .ring_in_frame     (ring_in_frame),
    .ring_out_valid    (ring_out_valid),
    .ring_out_frame    (ring_out_frame),
    .core_in_reset     (core_in_reset),
    .bridge_request    (bridge_request),
    .bridge_write      (bridge_write),
    .bridge_address    (bridge_address),
    .bridge_write_data (bridge_write_data),
    .bridge_done       (bridge_done),
    .bridge_status     (bridge_status),
    .bridge_read_data  (bridge_read_data)
  );

  orc_ring_bridge u_ring_bridge (
    .ring_clock     (ring_clock),
    .ring_reset     (ring_reset),
    .request        (bridge_request),
    .write          (bridge_write),
    .address        (bridge_address),
    .write_data     (bridge_write_data),
    .done           (bridge_done),
    .status         (bridge_status),
    .read_data      (bridge_read_data),
    .core_in_reset  (core_in_reset),
    .clk            (clk_aon),
    .reset          (reset),
    .csr_request    (csr_request),
    .csr_write      (csr_write),
    .csr_address    (csr_address),
    .csr_write_data (csr_write_data),
    .csr_done       (csr_done),
    .csr_status     (csr_status),
    .csr_read_data  (csr_read_data),
    .busy           (bridge_busy)
  );

  // COUNTER INCREMENTS
  // Registered here, because the counts come from every band of the block and the register
  // file adds them into 32-bit counters. Counts with two sources are summed here too, to
  // keep the adds out of the counters' carry path. Ingress records that a full queue
  // drops are counted as overflows, not as records written.
  // A gated unit's count outputs hold their last value while its clock is stopped, so they
  // are taken only after an edge on which the group clocks ran.
  always_ff @(posedge clk_aon) begin
    groups_ticked <= gates_open;
  end

  always_ff @(posedge clk_aon) begin
    if (reset || !groups_ticked) begin
      counter_increment <= '0;
    end else begin
      counter_increment[COUNT_INGRESS_RECORDS] <= {1'b0, ingress_accepted_count - overflow_count};
      counter_increment[COUNT_EGRESS_HEADERS] <= {1'b0, egress_accepted_count};
      counter_increment[COUNT_CHECKED] <= {1'b0, checked_count};
      counter_increment[COUNT_VIOLATIONS] <= {1'b0, violation_count};
      counter_increment[COUNT_VIOLATIONS_DROPPED] <= {1'b0, dropped_count} + {1'b0, report_dropped_count};
      counter_increment[COUNT_UNCHECKED] <= {1'b0, unchecked_count};
      counter_increment[COUNT_UNMATCHED] <= {1'b0, unmatched_count} + {1'b0, report_dropped_count};
      counter_increment[COUNT_BAD_INGRESS] <= {1'b0, ingress_bad_count};
      counter_increment[COUNT_BAD_EGRESS] <= {1'b0, egress_bad_count};
      counter_increment[COUNT_TIMEOUTS] <= {1'b0, timeout_count};
      counter_increment[COUNT_QUEUE_OVERFLOWS] <= {1'b0, overflow_count};
      counter_increment[COUNT_SKIPPED] <= {1'b0, ingress_skipped_count} + {1'b0, egress_skipped_count};
    end
  end

  // REGISTERS
  orc_csr u_csr (
    .clk                      (clk_aon),
    .reset                    (reset),
    .csr_request              (csr_request),
    .csr_write                (csr_write),
    .csr_address              (csr_address),
    .csr_write_data           (csr_write_data),
    .csr_done                 (csr_done),
    .csr_status               (csr_status),
    .csr_read_data            (csr_read_data),
    .counter_increment        (counter_increment),
    .rule_enable              (rule_enable),
    .unmatched_enable         (unmatched_enable),
    .gating_enable            (gating_enable),
    .timeout                  (timeout),
    .skip0                    (skip0),
    .skip1                    (skip1),
    .trace_freeze             (trace_freeze),
    .time_now                 (time_now),
    .window_count             (window_count),
    .window_full              (window_full),
    .pending_count            (pending_count),
    .gates_open               (gates_open),
    .log_status               (log_status),
    .trace_next_slot          (trace_next_slot),
    .log_read_request         (log_read_request),
    .log_read_index           (log_read_index),
    .log_read_done            (log_read_done),
    .log_read_data            (log_read_data),
    .trace_read_request       (trace_read_request),
    .trace_read_index         (trace_read_index),
    .trace_read_done          (trace_read_done),
    .trace_read_data          (trace_read_data),
    .bist_start               (bist_start),
    .bist_running             (bist_running),
    .bist_done                (bist_done),
    .bist_passed              (bist_passed),
    .bist_failing             (bist_failing),
    .busy                     (csr_busy)
  );

  // MEMORY TEST
  orc_bist u_bist (
    .clk               (clk_aon),
    .reset             (reset),
    .start             (bist_start),
    .running           (bist_running),
    .done              (bist_done),
    .passed            (bist_passed),
    .failing           (bist_failing),
    .bist_select       (bist_select),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_mismatch     (bist_mismatch)
  );

  // SCAN
  // Chains are stitched after placement, so the scan outputs stand tied low here.
  assign scan_out = '0;

endmodule
