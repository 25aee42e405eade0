module orc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import orc_tlp_pkg::*;
  import orc_model_pkg::*;

  // REGISTER MAP
  localparam bit [15:0] ADDRESS_RING_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_CONTROL = 16'h0100;
  localparam bit [15:0] ADDRESS_TIMEOUT = 16'h0101;
  localparam bit [15:0] ADDRESS_SKIP0 = 16'h0102;
  localparam bit [15:0] ADDRESS_SKIP1 = 16'h0103;
  localparam bit [15:0] ADDRESS_TIME = 16'h0104;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0105;
  localparam bit [15:0] ADDRESS_COUNTERS = 16'h0110;
  localparam bit [15:0] ADDRESS_COUNTER_CLEAR = 16'h011F;
  localparam bit [15:0] ADDRESS_LOG_STATUS = 16'h0120;
  localparam bit [15:0] ADDRESS_LOG_INDEX = 16'h0121;
  localparam bit [15:0] ADDRESS_LOG_DATA0 = 16'h0122;
  localparam bit [15:0] ADDRESS_TRACE_CONTROL = 16'h0128;
  localparam bit [15:0] ADDRESS_TRACE_STATUS = 16'h0129;
  localparam bit [15:0] ADDRESS_TRACE_INDEX = 16'h012A;
  localparam bit [15:0] ADDRESS_TRACE_LOW = 16'h012B;
  localparam bit [15:0] ADDRESS_TRACE_HIGH = 16'h012C;
  localparam bit [15:0] ADDRESS_BIST_CONTROL = 16'h0130;
  localparam bit [15:0] ADDRESS_BIST_STATUS = 16'h0131;

  localparam bit [31:0] RING_IDENTITY = 32'h4F520100;
  localparam bit [31:0] CONTROL_DEFAULT = 32'h0000011F;
  localparam bit [31:0] TIMEOUT_DEFAULT = 32'h00010000;

  localparam bit [1:0] STATUS_DONE = 2'b00;
  localparam bit [1:0] STATUS_CORE_RESET = 2'b01;
  localparam bit [1:0] STATUS_NO_REGISTER = 2'b10;
  localparam bit [1:0] STATUS_BUSY = 2'b11;

  // Requester IDs used by the tests
  localparam bit [15:0] REQUESTER_A = 16'h0100;
  localparam bit [15:0] REQUESTER_B = 16'h0208;
  localparam bit [15:0] REQUESTER_C = 16'h0310;
  localparam bit [15:0] COMPLETER = 16'h0A00;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] ingress_valid = '0;
  logic [255:0] ingress_header = '0;
  logic [31:0] ingress_status = '0;
  logic [1:0] egress_valid = '0;
  logic [255:0] egress_header = '0;
  logic [31:0] egress_status = '0;
  logic violation_valid;
  logic violation_ready = 1'b0;
  logic [127:0] violation_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [55:0] ring_in_frame = '0;
  logic ring_out_valid;
  logic [55:0] ring_out_frame;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_phase;

  orc dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress_valid(ingress_valid),
    .ingress_header(ingress_header),
    .ingress_status(ingress_status),
    .egress_valid(egress_valid),
    .egress_header(egress_header),
    .egress_status(egress_status),
    .violation_valid(violation_valid),
    .violation_ready(violation_ready),
    .violation_data(violation_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_frame(ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_phase(scan_phase)
  );

  // RUN STATE
  string test_name = "";
  real period_ns = 1.0;
  real clock_period = 1.0;
  bit clock_enable = 1'b1;
  bit ring_clock_enable = 1'b1;
  bit reset_owed = 1'b0;
  bit ring_reset_since_test = 1'b0;
  real watchdog_ns = 100000.0;
  int errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint core_release_cycle = 0;
  orc_model model = new();

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%s] %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, text);
  endfunction

  // CLOCKS
  // Each clock stops low while its enable is clear, so test_mode and scan_en change with no clock running.
  initial begin
    forever begin
      if (clock_enable) begin
        #(clock_period / 2.0);
        clk = 1'b1;
        #(clock_period / 2.0);
        clk = 1'b0;
      end else begin
        #(1.0);
      end
    end
  end

  // Ring clock at 10 ns, offset so that its edges never meet the core clock's. A stopped ring clock restarts on a
  // whole nanosecond from its last edge, which keeps that offset.
  initial begin
    #(3.37);
    forever begin
      if (ring_clock_enable) begin
        ring_clk = 1'b1;
        #(5.0);
        ring_clk = 1'b0;
        #(5.0);
      end else begin
        #(1.0);
      end
    end
  end

  initial begin
    forever begin
      #(1000.0);
      if (errors >= 40) begin
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run exceeded %0.0f ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // TAP DRIVER
  typedef struct {
    bit [1:0] valid;
    bit [1:0][127:0] header;
    bit [1:0][15:0] status;
    bit [1:0][31:0] id;
  } tap_slot_t;

  tap_slot_t plan[longint];
  bit model_live = 1'b0;

  function automatic tap_slot_t empty_slot();
    tap_slot_t slot;
    slot.valid = '0;
    slot.header = '0;
    slot.status = '0;
    slot.id = '1;
    return slot;
  endfunction

  function automatic bit [127:0] junk(longint at, int lane, int salt);
    bit [31:0] seed;
    seed = 32'(at) * 32'h9E3779B1 ^ 32'(lane + 3 * salt) * 32'h85EBCA6B;
    return {seed ^ 32'h5bd1e995, seed * 32'd7, ~seed, seed};
  endfunction

  // Plans are keyed by twice the cycle, plus one for the egress tap
  function automatic void put(bit egress, longint at, bit lane, header_t header, bit [15:0] status, int id);
    tap_slot_t slot;
    longint key;
    key = 2 * at + longint'(egress);
    slot = plan.exists(key) ? plan[key] : empty_slot();
    if (at <= cycle || slot.valid[lane])
      fail($sformatf("bench: lane %0d of cycle %0d booked twice or in the past", lane, at));
    slot.valid[lane] = 1'b1;
    slot.header[lane] = header;
    slot.status[lane] = status;
    slot.id[lane] = id;
    plan[key] = slot;
  endfunction

  function automatic void drive_taps();
    tap_slot_t in_slot;
    tap_slot_t out_slot;
    in_slot = empty_slot();
    out_slot = empty_slot();
    if (plan.exists(2 * cycle)) begin
      in_slot = plan[2 * cycle];
      plan.delete(2 * cycle);
    end
    if (plan.exists(2 * cycle + 1)) begin
      out_slot = plan[2 * cycle + 1];
      plan.delete(2 * cycle + 1);
    end

    // Idle lanes carry junk, which the checker must ignore
    ingress_valid = in_slot.valid;
    egress_valid = out_slot.valid;
    for (int lane = 0; lane < 2; lane++) begin
      ingress_header[lane*128 +: 128] = in_slot.valid[lane] ? in_slot.header[lane] : junk(cycle, lane, 0);
      egress_header[lane*128 +: 128] = out_slot.valid[lane] ? out_slot.header[lane] : junk(cycle, lane, 1);
      ingress_status[lane*16 +: 16] = in_slot.valid[lane] ? in_slot.status[lane] : 16'(junk(cycle, lane, 2));
      egress_status[lane*16 +: 16] = out_slot.valid[lane] ? out_slot.status[lane] : 16'(junk(cycle, lane, 3));
    end

    if (model_live) begin
      model.tick(cycle);
      for (int lane = 0; lane < 2; lane++)
        if (out_slot.valid[lane])
          model.egress(cycle, lane[0], out_slot.header[lane], out_slot.status[lane], int'(out_slot.id[lane]));
      for (int lane = 0; lane < 2; lane++)
        if (in_slot.valid[lane])
          model.ingress(cycle, lane[0], in_slot.header[lane], in_slot.status[lane], int'(in_slot.id[lane]));
    end
  endfunction

  function automatic bit taps_planned();
    return plan.num() > 0;
  endfunction

  // VIOLATION STREAM SINK
  bit judge_outputs = 1'b0;
  longint valid_low_until = -1;
  bit held_last = 1'b0;
  logic [127:0] held_data = '0;
  longint record_start = -1;
  longint ready_high_since = 0;
  longint last_take_cycle = -100;
  int burst_position = 0;
  int latency_exact = 0;
  int latency_bounded = 0;
  bit latency_checks = 1'b1;
  bit stream_free = 1'b0;
  int ready_mode = 0;
  int ready_percent = 50;
  bit [127:0] log_records[$];
  int saturated_records = 0;
  bit debug_stream = 1'b0;
  bit [127:0] free_records[$];
  longint offset_low = 0;
  longint offset_high = 0;

  // Stimulus draws come from the bench's own generator, so every start of a run sees the same traffic
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned draw(int unsigned range);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return (random_state >> 8) % range;
  endfunction

  function automatic bit choose_ready();
    case (ready_mode)
      0: return 1'b1;
      1: return 1'b0;
      2: return draw(100) < ready_percent;
      default: return cycle[3:0] < 4'(ready_percent);
    endcase
  endfunction

  function automatic string describe_event(event_t e);
    string text;
    text = $sformatf("kind %0d h id %0d key %08h cycle %0d lane %0d, j id %0d cycle %0d lane %0d requester %04h%s%s%s",
                     e.kind, e.h_id, e.h_key, e.h_cycle, e.h_lane, e.j_id, e.j_cycle, e.j_lane, e.j_requester,
                     e.unconfirmed_free ? " unconfirmed free" : (e.unconfirmed ? " unconfirmed" : ""),
                     e.optional ? " optional" : "", e.floating ? " floating" : "");
    if (e.dropped)
      text = {text, " dropped"};
    else if (e.may_drop)
      text = {text, " may drop"};
    return text;
  endfunction

  function automatic void take_record(logic [127:0] data, longint start);
    event_t own;
    string problem;
    bit [127:0] value;
    bit knew_offset;
    int position;
    longint latency;

    if ((^data) === 1'bx) begin
      fail("violation_data has unknown bits while taken");
      return;
    end
    value = data;
    log_records.push_back(value);
    if (value[121:114] == 8'd255)
      saturated_records++;
    if (stream_free) begin
      free_records.push_back(value);
      return;
    end

    knew_offset = model.offset_known;
    problem = model.accept(value, own);
    if (debug_stream)
      $display("  take at %0d: %s -> h id %0d, %0d waiting", cycle, describe_violation(value), own.h_id,
               model.events.size());
    if (problem != "") begin
      fail({"stream:", problem, " (", describe_violation(value), ")"});
      if (model.events.size() > 0)
        $display("  next expected: %s", describe_event(model.events[0]));
      return;
    end
    if (!knew_offset && (model.time_offset < offset_low || model.time_offset > offset_high))
      fail($sformatf("time stamps run %0d cycles from the bench count, expected %0d to %0d after the reset",
                     model.time_offset, offset_low, offset_high));

    // Latency against the header's port cycle
    position = own.h_cycle > last_take_cycle ? 1 : burst_position + 1;
    burst_position = position;
    last_take_cycle = cycle;
    if (latency_checks && !own.floating && ready_high_since >= 0 && ready_high_since <= own.h_cycle) begin
      latency = start - own.h_cycle;
      if (own.kind != KIND_UNMATCHED && position == 1)
        latency_exact++;
      else if (position <= 3)
        latency_bounded++;
      if (own.kind != KIND_UNMATCHED && position == 1 && latency != 9)
        fail($sformatf("violation for the header of cycle %0d came after %0d cycles, not 9 (%s)",
                       own.h_cycle, latency, describe_violation(value)));
      if (position <= 3 && latency > 12)
        fail($sformatf("record %0d of a burst came %0d cycles after its header, limit 12 (%s)",
                       position, latency, describe_violation(value)));
    end
  endfunction

  function automatic void watch_violation_port();
    logic valid;
    logic [127:0] data;
    bit ready;
    valid = violation_valid;
    data = violation_data;
    ready = choose_ready();
    if (judge_outputs) begin
      if (valid !== 1'b0 && valid !== 1'b1)
        fail("violation_valid is unknown");
      if (cycle <= valid_low_until && valid !== 1'b0)
        fail("violation_valid high while the core is in reset");
      if (held_last && (valid !== 1'b1 || data !== held_data))
        fail("violation record withdrawn or changed before it was taken");
    end
    if (valid === 1'b1 && record_start < 0)
      record_start = cycle;
    violation_ready = ready;
    if (!ready)
      ready_high_since = -1;
    else if (ready_high_since < 0)
      ready_high_since = cycle;
    held_last = judge_outputs && valid === 1'b1 && !ready;
    held_data = data;
    if (judge_outputs && valid === 1'b1 && ready) begin
      take_record(data, record_start);
      record_start = -1;
    end
    if (valid !== 1'b1)
      record_start = -1;
  endfunction

  // Core reset assertion as the outputs see it
  always @(posedge clk) begin
    if (!rst_n)
      valid_low_until = cycle + 3;
  end

  function automatic void watch_scan_phase();
    if (judge_outputs && scan_phase !== 1'b0)
      fail("scan_phase is not low in functional mode");
  endfunction

  always @(negedge clk) begin
    if (!test_mode) begin
      cycle++;
      watch_violation_port();
      watch_scan_phase();
      drive_taps();
    end
  end

  // RING MASTER
  typedef struct {
    logic [55:0] frame;
    int token;
  } ring_item_t;

  typedef struct {
    logic [55:0] request;
    longint sent;
    bit busy;
    bit any_status;
    int token;
  } ring_wait_t;

  ring_item_t ring_queue[$];
  logic [55:0] ring_forward[longint];
  ring_wait_t ring_waiting[$];
  logic [55:0] ring_answer[int];
  longint ring_answer_cycle[int];
  int ring_tokens = 0;
  bit ring_judge = 1'b0;
  bit ring_node_reset = 1'b1;
  bit ring_probe = 1'b0;
  logic [55:0] ring_probe_frames[longint];
  longint ring_probe_seen[$];
  longint ring_low_until = -1;

  function automatic bit serving();
    foreach (ring_waiting[i])
      if (!ring_waiting[i].busy)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void watch_ring();
    logic valid;
    logic [55:0] frame;
    valid = ring_out_valid;
    frame = ring_out_frame;
    if (!ring_judge)
      return;
    if (valid !== 1'b0 && valid !== 1'b1) begin
      fail("ring_out_valid is unknown");
      return;
    end
    if (ring_cycle <= ring_low_until) begin
      if (valid !== 1'b0)
        fail("ring_out_valid high while the ring is in reset");
      return;
    end
    // Frames sent right after a ring reset may be lost, and the first one through marks its end
    if (ring_probe_frames.exists(ring_cycle)) begin
      logic [55:0] expected;
      expected = ring_probe_frames[ring_cycle];
      ring_probe_frames.delete(ring_cycle);
      if (valid === 1'b1 && frame === expected) begin
        ring_probe_seen.push_back(ring_cycle - 2);
        return;
      end
      if (valid !== 1'b1)
        return;
    end
    if (ring_forward.exists(ring_cycle)) begin
      if (valid !== 1'b1 || frame !== ring_forward[ring_cycle])
        fail($sformatf("ring frame %014h not forwarded two cycles after it entered (valid %b frame %014h)",
                       ring_forward[ring_cycle], valid, frame));
      ring_forward.delete(ring_cycle);
      return;
    end
    if (valid !== 1'b1)
      return;
    if (frame[55] !== 1'b1) begin
      fail($sformatf("ring_out carries a request that was never sent (%014h)", frame));
      return;
    end
    for (int i = 0; i < ring_waiting.size(); i++) begin
      ring_wait_t w;
      w = ring_waiting[i];
      if (frame[54] === w.request[54] && frame[47:32] === w.request[47:32]) begin
        if (frame[53:50] !== 4'h0)
          fail($sformatf("response with hops %0d", frame[53:50]));
        if (w.busy && !w.any_status) begin
          if (frame[49:48] !== STATUS_BUSY)
            fail($sformatf("request that met a busy node answered with status %b", frame[49:48]));
          if (ring_cycle - w.sent > 4)
            fail($sformatf("busy answer came %0d ring cycles after the request", ring_cycle - w.sent));
        end
        ring_answer[w.token] = frame;
        ring_answer_cycle[w.token] = ring_cycle;
        ring_waiting.delete(i);
        return;
      end
    end
    fail($sformatf("response at ring_out matches no request (%014h)", frame));
  endfunction

  function automatic void drive_ring();
    if (ring_queue.size() > 0) begin
      ring_item_t item;
      item = ring_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_in_frame = item.frame;
      if (ring_probe && (item.frame[55] || item.frame[53:50] != 4'h0)) begin
        ring_probe_frames[ring_cycle + 2] = item.frame[55] ? item.frame :
                                            {item.frame[55:54], item.frame[53:50] - 4'd1, item.frame[49:0]};
      end else if (!ring_node_reset || ring_probe) begin
        if (item.frame[55]) begin
          ring_forward[ring_cycle + 2] = item.frame;
        end else if (item.frame[53:50] != 4'h0) begin
          ring_forward[ring_cycle + 2] = {item.frame[55:54], item.frame[53:50] - 4'd1, item.frame[49:0]};
        end else begin
          ring_wait_t w;
          w.request = item.frame;
          w.sent = ring_cycle;
          w.busy = serving();
          w.any_status = ring_probe;
          w.token = item.token;
          ring_waiting.push_back(w);
        end
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_frame = 56'(junk(ring_cycle, 0, 7));
    end
  endfunction

  always @(negedge ring_clk) begin
    if (!test_mode) begin
      ring_cycle++;
      watch_ring();
      drive_ring();
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_low_until = ring_cycle + 2;
  end

  // RING ACCESSES
  function automatic int ring_send(logic [55:0] frame);
    ring_item_t item;
    item.frame = frame;
    item.token = ring_tokens++;
    ring_queue.push_back(item);
    return item.token;
  endfunction

  function automatic logic [55:0] request_frame(bit write, bit [15:0] address, bit [31:0] data, bit [3:0] hops = 4'd0);
    return {1'b0, write, hops, 2'b00, address, data};
  endfunction

  task automatic ring_wait(input int token, input int limit, output logic [55:0] frame, output bit answered);
    int waited;
    waited = 0;
    answered = 1'b0;
    frame = '0;
    while (!ring_answer.exists(token) && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_answer.exists(token)) begin
      answered = 1'b1;
      frame = ring_answer[token];
      ring_answer.delete(token);
    end else begin
      for (int i = ring_waiting.size() - 1; i >= 0; i--)
        if (ring_waiting[i].token == token)
          ring_waiting.delete(i);
      for (int i = ring_queue.size() - 1; i >= 0; i--)
        if (ring_queue[i].token == token)
          ring_queue.delete(i);
    end
  endtask

  // Register accesses run in a process of their own for the same reason as scenarios
  typedef struct {
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    int limit;
    bit [1:0] status;
    bit [31:0] read_data;
    bit answered;
  } access_t;

  access_t access;
  int accesses_requested = 0;
  int accesses_finished = 0;

  task automatic ring_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                             output bit [1:0] status, output bit [31:0] read_data, output bit answered,
                             input int limit = 300);
    access.write = write;
    access.address = address;
    access.data = data;
    access.limit = limit;
    accesses_requested++;
    wait (accesses_finished == accesses_requested);
    status = access.status;
    read_data = access.read_data;
    answered = access.answered;
  endtask

  initial begin
    forever begin
      logic [55:0] frame;
      int token;
      bit answered;
      wait (accesses_requested > accesses_finished);
      token = ring_send(request_frame(access.write, access.address, access.data));
      ring_wait(token, access.limit, frame, answered);
      access.answered = answered;
      access.status = answered ? frame[49:48] : 2'b00;
      access.read_data = answered ? frame[31:0] : 32'h0;
      accesses_finished++;
    end
  end

  task automatic read_register(input bit [15:0] address, output bit [31:0] data);
    bit [1:0] status;
    bit answered;
    ring_access(1'b0, address, 32'h0, status, data, answered);
    if (!answered)
      fail($sformatf("no response to the read of %04h", address));
    else if (status != STATUS_DONE)
      fail($sformatf("read of %04h answered with status %b", address, status));
  endtask

  task automatic write_register(input bit [15:0] address, input bit [31:0] data);
    bit [1:0] status;
    bit [31:0] ignored;
    bit answered;
    ring_access(1'b1, address, data, status, ignored, answered);
    if (!answered)
      fail($sformatf("no response to the write of %04h", address));
    else if (status != STATUS_DONE)
      fail($sformatf("write of %04h answered with status %b", address, status));
  endtask

  task automatic expect_register(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask = '1);
    bit [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
  endtask

  task automatic expect_status(input bit write, input bit [15:0] address, input bit [1:0] expected);
    bit [1:0] status;
    bit [31:0] value;
    bit answered;
    ring_access(write, address, 32'h0, status, value, answered);
    if (!answered)
      fail($sformatf("no response to the access of %04h", address));
    else if (status != expected)
      fail($sformatf("access of %04h (write %0d) answered with status %b, expected %b", address, write, status,
                     expected));
  endtask

  // Settings that change the model take effect once the write is answered, with no traffic in flight
  task automatic set_control(input bit [31:0] value);
    write_register(ADDRESS_CONTROL, value);
    model.rule_enable = value[3:0];
    model.unmatched_enable = value[4];
  endtask

  task automatic set_timeout(input bit [31:0] value);
    write_register(ADDRESS_TIMEOUT, value);
    model.timeout = value;
  endtask

  task automatic set_skip(input int which, input bit [16:0] value);
    write_register(which ? ADDRESS_SKIP1 : ADDRESS_SKIP0, 32'(value));
    if (which)
      model.skip1 = value;
    else
      model.skip0 = value;
  endtask

  task automatic read_counters(output longint value[COUNTERS]);
    bit [31:0] data;
    for (int i = 0; i < COUNTERS; i++) begin
      read_register(ADDRESS_COUNTERS + 16'(i), data);
      value[i] = data;
    end
  endtask

  task automatic adopt_counters();
    longint value[COUNTERS];
    read_counters(value);
    for (int i = 0; i < COUNTERS; i++) begin
      model.count[i] = value[i];
      model.slack[i] = 0;
    end
  endtask

  // Takes the trace's write count as it is, after traffic the model did not follow
  task automatic adopt_trace();
    bit [31:0] value;
    read_register(ADDRESS_TRACE_STATUS, value);
    model.trace.delete();
    model.trace_base = value[8:0];
  endtask

  // TIMING HELPERS
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_until(input longint at);
    while (cycle < at)
      @(posedge clk);
  endtask

  task automatic wait_ring(input int n);
    repeat (n) @(posedge ring_clk);
  endtask

  // Waits until the taps are done and every expected record has been taken. Records still expected after a long
  // quiet stretch were dropped at a full FIFO, which the next record's lost flag or the drop counter must show.
  task automatic drain(input int limit = 3000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (waited < limit && (quiet < 30 || taps_planned() ||
                              (!stream_free && model_live && model.mandatory_events() > 0 && quiet < 300))) begin
      @(posedge clk);
      waited++;
      if (violation_valid === 1'b1 || taps_planned())
        quiet = 0;
      else
        quiet++;
    end
    if (waited >= limit) begin
      fail($sformatf("stream did not drain: %0d expected records left", model.mandatory_events()));
      foreach (model.events[i])
        if (i < 4)
          $display("  waiting: %s", describe_event(model.events[i]));
    end
  endtask

  // RESETS
  task automatic start_core_reset();
    model_live = 1'b0;
    stream_free = 1'b1;
    rst_n = 1'b0;
  endtask

  // Releases the core reset at a falling edge and restarts the model empty
  task automatic end_core_reset();
    @(negedge clk);
    #(0.1);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    offset_low = -(cycle + 4);
    offset_high = -cycle;
    model.core_reset();
    model.clear_counters();
    log_records.delete();
  endtask

  // A drop in the free phase may flag the next record lost
  task automatic resume_model();
    if (reset_owed)
      fail("bench: traffic after test mode before both domains were reset");
    model.lost_possible = 1'b1;
    free_records.delete();
    stream_free = 1'b0;
    model_live = 1'b1;
    last_take_cycle = cycle;
  endtask

  task automatic start_ring_reset();
    ring_rst_n = 1'b0;
    ring_node_reset = 1'b1;
    ring_forward.delete();
    ring_waiting.delete();
  endtask

  task automatic end_ring_reset(input int settle = 4);
    @(negedge ring_clk);
    #(0.2);
    ring_rst_n = 1'b1;
    wait_ring(settle);
    ring_node_reset = 1'b0;
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    model_live = 1'b0;
    stream_free = 1'b1;
    wait_ring(3);
    judge_outputs = 1'b1;
    ring_judge = 1'b1;
    end_ring_reset();
    end_core_reset();
    wait_cycles(10);
    resume_model();
  endtask

  // SCENARIOS
  // A scenario lists its TLPs in tlp[]. Layouts name them by index: '|' starts the next cycle, the first
  // name in a cycle goes on lane 0 and the second on lane 1, '_' leaves a lane idle and '.' a cycle.
  header_t tlp[$];
  bit [15:0] tlp_ingress_status[int];
  bit [15:0] tlp_egress_status[int];
  int next_id = 0;
  int scenarios_played = 0;

  function automatic int add(header_t header);
    tlp.push_back(header);
    return tlp.size() - 1;
  endfunction

  function automatic longint place(bit egress, string layout, longint start, int base);
    longint at;
    int lane;
    int number;
    bit in_token;
    bit idle_token;
    at = start;
    lane = 0;
    number = 0;
    in_token = 1'b0;
    idle_token = 1'b0;
    for (int i = 0; i <= layout.len(); i++) begin
      byte c;
      c = i < layout.len() ? layout[i] : "|";
      if (c == " " || c == "|") begin
        if (in_token) begin
          if (!idle_token) begin
            bit [15:0] status;
            status = 16'h0;
            if (egress && tlp_egress_status.exists(number))
              status = tlp_egress_status[number];
            if (!egress && tlp_ingress_status.exists(number))
              status = tlp_ingress_status[number];
            if (number >= tlp.size())
              fail($sformatf("bench: layout \"%s\" names TLP %0d of %0d", layout, number, tlp.size()));
            else
              put(egress, at, lane[0], tlp[number], status, base + number);
          end
          lane++;
        end
        in_token = 1'b0;
        idle_token = 1'b0;
        number = 0;
        if (c == "|") begin
          at++;
          lane = 0;
        end
      end else if (c == "_") begin
        in_token = 1'b1;
        idle_token = 1'b1;
      end else if (c == ".") begin
      end else begin
        in_token = 1'b1;
        number = number * 10 + (c - "0");
      end
    end
    return at - 1;
  endfunction

  function automatic string describe_events(int mark, int base, int limit);
    string text;
    text = "";
    for (int i = mark; i < model.event_log.size(); i++) begin
      event_t e;
      string token;
      e = model.event_log[i];
      if (e.h_id < base || e.h_id >= limit)
        continue;
      token = e.optional ? "?" : "";
      if (e.kind == KIND_UNMATCHED)
        token = {token, $sformatf("%0d/4", e.h_id - base)};
      else
        token = {token, $sformatf("%0d>%0d/%0d", e.h_id - base, e.j_id - base, e.kind)};
      if (!e.unconfirmed_free && e.unconfirmed)
        token = {token, "u"};
      text = text == "" ? token : {text, " ", token};
    end
    return text;
  endfunction

  // Scenarios run one at a time in a process of their own, and a test waits for its own to finish. This keeps
  // the scenario code out of every call site, which Verilator would otherwise inline. The scenario reads tlp[]
  // while the test waits.
  typedef struct {
    string label;
    string ingress_layout;
    string egress_layout;
    string expected;
    int gap;
    int pause;
  } scenario_t;

  scenario_t scenario_request;
  int scenarios_requested = 0;
  int scenarios_finished = 0;

  // Plays one scenario and compares the model's verdicts with the ones worked out by hand
  task automatic play(input string label, input string ingress_layout, input string egress_layout,
                      input string expected, input int gap = 24, input int pause = 20);
    scenario_request = '{label, ingress_layout, egress_layout, expected, gap, pause};
    scenarios_requested++;
    wait (scenarios_finished == scenarios_requested);
  endtask

  task automatic run_scenario(input scenario_t request);
    longint last;
    int base;
    int mark;
    string got;
    base = next_id;
    next_id += tlp.size();
    mark = model.event_log.size();
    last = cycle + 2;
    if (request.ingress_layout != "")
      last = place(1'b0, request.ingress_layout, cycle + 2, base);
    last = place(1'b1, request.egress_layout, last + request.gap, base);
    wait_until(last + 1);
    got = describe_events(mark, base, next_id);
    if (got != request.expected)
      fail($sformatf("bench self-check, %s: model gives \"%s\", worked out \"%s\"", request.label, got,
                     request.expected));
    tlp.delete();
    tlp_ingress_status.delete();
    tlp_egress_status.delete();
    scenarios_played++;
    wait_cycles(request.pause);
  endtask

  initial begin
    forever begin
      wait (scenarios_requested > scenarios_finished);
      run_scenario(scenario_request);
      scenarios_finished++;
    end
  end

  // UNIQUE HEADERS
  int unique_count = 1;

  function automatic header_t posted(bit [15:0] requester, bit ro = 1'b0, bit ido = 1'b0);
    int c;
    c = unique_count++;
    return memory_write(requester, 10'(c >> 12), {32'h0, 18'h00C00, 12'(c), 2'b00}, 10'd1, ro, ido);
  endfunction

  function automatic header_t read(bit [15:0] requester, bit ro = 1'b0, bit ido = 1'b0);
    int c;
    c = unique_count++;
    return memory_read(requester, 10'(c), {32'h0, 19'h2A000, 3'(c >> 10), 6'h00, 4'h0}, 10'd16, ro, ido);
  endfunction

  function automatic header_t cpl(bit [15:0] completer, bit [15:0] requester, bit ro = 1'b0, bit ido = 1'b0);
    int c;
    c = unique_count++;
    return completion(completer, requester, 10'(c), {1'b0, 3'(c >> 10), 9'h000}, 1'b1, ro, ido);
  endfunction

  // Schedules an in-order stream of posted writes, one per lane-slot, and returns the last egress cycle
  function automatic longint posted_stream(longint start, int count, int per_cycle, int latency, bit [15:0] requester);
    longint last;
    last = start;
    for (int i = 0; i < count; i++) begin
      header_t h;
      longint at;
      h = posted(requester);
      at = start + i / per_cycle;
      put(1'b0, at, 1'((per_cycle == 2) ? i % 2 : 0), h, 16'h0, next_id);
      put(1'b1, at + latency, 1'((per_cycle == 2) ? i % 2 : 0), h, 16'h0, next_id);
      next_id++;
      last = at + latency;
    end
    return last;
  endfunction

  // END OF RUN CHECKS

  task automatic check_counters();
    longint value[COUNTERS];
    string names[COUNTERS];
    names = '{"INGRESS_RECORDS", "EGRESS_HEADERS", "CHECKED", "VIOLATIONS", "VIOLATIONS_DROPPED", "UNCHECKED",
              "UNMATCHED", "BAD_INGRESS", "BAD_EGRESS", "TIMEOUTS", "QUEUE_OVERFLOWS", "SKIPPED"};
    read_counters(value);
    for (int i = 0; i < COUNTERS; i++) begin
      longint low;
      longint high;
      low = model.count[i];
      high = model.count[i] + model.slack[i];
      if (value[i] < low || value[i] > high)
        fail($sformatf("counter %s reads %0d, expected %0d to %0d", names[i], value[i], low, high));
    end
    note($sformatf("counters: ingress %0d egress %0d checked %0d violations %0d dropped %0d unchecked %0d unmatched %0d bad %0d/%0d timeouts %0d overflows %0d skipped %0d",
                   value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9],
                   value[10], value[11]));
  endtask

  task automatic check_quiet_state();
    bit [31:0] status;
    int window;
    read_register(ADDRESS_STATUS, status);
    window = model.window_records();
    if (status[6:0] != 7'(window))
      fail($sformatf("STATUS shows %0d window records, expected %0d", status[6:0], window));
    if (status[7] != (window == WINDOW_DEPTH))
      fail($sformatf("STATUS window full bit %0d with %0d records", status[7], window));
    if (status[11:8] != 0)
      fail($sformatf("STATUS shows %0d pending-match entries while quiet", status[11:8]));
    if ((status & ~32'h00010FFF) != 0)
      fail($sformatf("STATUS has undefined bits set: %08h", status));
  endtask

  task automatic check_log_status();
    bit [31:0] value;
    int written;
    written = log_records.size();
    read_register(ADDRESS_LOG_STATUS, value);
    if (value[7:0] != 8'(written) || value[15:8] != 8'(written) || value[24:16] != 0 || value[31:25] != 0)
      fail($sformatf("LOG_STATUS %08h after %0d records were sent", value, written));
  endtask

  task automatic check_trace_status();
    bit [31:0] value;
    int written;
    written = model.trace_written();
    read_register(ADDRESS_TRACE_STATUS, value);
    if (value[8:0] != 9'(written))
      fail($sformatf("TRACE_STATUS %08h after %0d egress records", value, written));
    if (value[31:9] != 0)
      fail($sformatf("TRACE_STATUS has undefined bits set: %08h", value));
  endtask

  // Reads log slots back over the ring and compares them with the records taken from the stream
  task automatic check_log_slots(input int first, input int count);
    for (int i = first; i < first + count && i < log_records.size(); i++) begin
      bit [127:0] slot;
      bit [31:0] word;
      write_register(ADDRESS_LOG_INDEX, 32'(i % 256));
      for (int w = 0; w < 4; w++) begin
        read_register(ADDRESS_LOG_DATA0 + 16'(w), word);
        slot[w*32 +: 32] = word;
      end
      if (slot != log_records[i])
        fail($sformatf("log slot %0d holds %032h, the stream carried %032h", i % 256, slot, log_records[i]));
    end
  endtask

  // Reads trace slots of the last egress records back over the ring; the trace must be frozen
  task automatic check_trace_slots(input int count);
    int written;
    written = model.trace_written();
    for (int n = written - count; n < written; n++) begin
      bit [31:0] low;
      bit [31:0] high;
      trace_entry_t t;
      bit [63:0] expected;
      if (n < model.trace_base)
        continue;
      t = model.trace[n - model.trace_base];
      expected = {32'(t.cycle + model.time_offset), t.lane, t.key};
      write_register(ADDRESS_TRACE_INDEX, 32'(n % 512));
      read_register(ADDRESS_TRACE_LOW, low);
      read_register(ADDRESS_TRACE_HIGH, high);
      if (low != expected[31:0] || (model.offset_known && high != expected[63:32]))
        fail($sformatf("trace slot %0d holds %08h_%08h, expected %016h", n % 512, high, low, expected));
    end
  endtask

  task automatic finish_run();
    string problem;
    ready_mode = 0;
    drain();
    problem = model.finish_stream();
    if (problem != "")
      fail({"stream at the end:", problem});
    check_counters();
    check_quiet_state();
    check_log_status();
    check_trace_status();
    if (violation_valid !== 1'b0)
      fail("violation_valid still high at the end");
    $display("FIGURE cycles %0d", cycle);
    $display("[%s] %0d scenarios, %0d records taken, latency checked %0d exact and %0d bounded, %0d optional violations seen and %0d not, %0d errors, %0.1f us simulated",
             test_name, scenarios_played, log_records.size(), latency_exact, latency_bounded, model.optional_taken,
             model.optional_passed, errors, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // EXPECTATIONS WRITTEN BY HAND
  // Directed cases state their outcome here as well, so a behaviour that the model shares cannot hide
  bit [127:0] picked[$];

  // Records taken from the stream since mark whose h key carries the requester ID
  function automatic void pick_records(int mark, bit [15:0] requester);
    picked.delete();
    for (int i = mark; i < log_records.size(); i++) begin
      violation_t v;
      v = unpack_violation(log_records[i]);
      if (v.h_key[28:13] == requester)
        picked.push_back(log_records[i]);
    end
  endfunction

  function automatic void expect_growth(string label, string name, longint baseline, longint later, longint expected);
    if (later - baseline != expected)
      fail($sformatf("%s: %s grew by %0d, expected %0d", label, name, later - baseline, expected));
  endfunction

  // A kind-4 report carries the h fields alone
  function automatic bit unmatched_report(bit [127:0] data, bit h_lane);
    violation_t v;
    v = unpack_violation(data);
    return v.kind == KIND_UNMATCHED && v.unconfirmed && v.count == 0 && v.h_lane == h_lane && v.j_lane == 1'b0 &&
           v.j_requester == 16'h0 && v.j_time == 32'h0;
  endfunction

  // SHARED STIMULUS
  function automatic header_t completion_piece(bit [15:0] requester, bit [9:0] tag, int byte_count,
                                               bit ro = 1'b0, bit ido = 1'b0);
    return completion(COMPLETER, requester, tag, 13'(byte_count), 1'b1, ro, ido);
  endfunction

  // Adds the completions of one read split into pieces, the first carrying the whole byte count
  function automatic void split_read(bit [15:0] requester, bit [9:0] tag, int total, int piece);
    for (int remaining = total; remaining > 0; remaining -= piece)
      void'(add(completion_piece(requester, tag, remaining)));
  endfunction

  function automatic string sequence_layout(int first, int count, int per_cycle);
    string text;
    text = "";
    for (int i = 0; i < count; i++) begin
      if (i > 0)
        text = {text, (i % per_cycle == 0) ? "|" : " "};
      text = {text, $sformatf("%0d", first + i)};
    end
    return text;
  endfunction

  // Pairs of posted writes on both lanes that leave swapped, so each pair gives one violation with its own j
  function automatic longint pair_stream(longint start, int pairs, int spacing, int latency);
    longint last;
    last = start;
    for (int i = 0; i < pairs; i++) begin
      header_t first;
      header_t second;
      longint at;
      first = posted(REQUESTER_A);
      second = posted(REQUESTER_A);
      at = start + longint'(i) * spacing;
      put(1'b0, at, 1'b0, first, 16'h0, next_id);
      put(1'b0, at, 1'b1, second, 16'h0, next_id + 1);
      put(1'b1, at + latency, 1'b0, second, 16'h0, next_id + 1);
      put(1'b1, at + latency, 1'b1, first, 16'h0, next_id);
      next_id += 2;
      last = at + latency;
    end
    return last;
  endfunction

  // Groups of a write J, a write and a read that both leave ahead of J in one cycle, giving two records with the
  // same j and different kinds
  function automatic longint double_stream(longint start, int groups, int latency);
    longint last;
    last = start;
    for (int i = 0; i < groups; i++) begin
      header_t older_write;
      header_t write;
      header_t request;
      longint at;
      older_write = posted(REQUESTER_A);
      write = posted(REQUESTER_A);
      request = read(REQUESTER_A);
      at = start + 2 * longint'(i);
      put(1'b0, at, 1'b0, older_write, 16'h0, next_id);
      put(1'b0, at, 1'b1, write, 16'h0, next_id + 1);
      put(1'b0, at + 1, 1'b0, request, 16'h0, next_id + 2);
      put(1'b1, at + latency, 1'b0, write, 16'h0, next_id + 1);
      put(1'b1, at + latency, 1'b1, request, 16'h0, next_id + 2);
      put(1'b1, at + latency + 1, 1'b0, older_write, 16'h0, next_id);
      next_id += 3;
      last = at + latency + 1;
    end
    return last;
  endfunction

  task automatic check_time_register();
    bit [31:0] value;
    longint baseline;
    longint later;
    baseline = cycle;
    read_register(ADDRESS_TIME, value);
    later = cycle;
    if (longint'(value) < baseline - core_release_cycle - 5 || longint'(value) > later - core_release_cycle)
      fail($sformatf("TIME reads %0d during an access from cycle %0d to %0d, %0d cycles after the reset",
                     value, baseline, later, baseline - core_release_cycle));
  endtask

  // Reads a core register, retrying while the ring side still sees the core in reset
  task automatic read_after_reset(input bit [15:0] address, output bit [31:0] data);
    bit [1:0] status;
    bit answered;
    int tries;
    tries = 0;
    data = 32'h0;
    forever begin
      ring_access(1'b0, address, 32'h0, status, data, answered, 60);
      tries++;
      if (answered && status == STATUS_DONE)
        break;
      if (tries >= 12 || (answered && status != STATUS_CORE_RESET)) begin
        fail($sformatf("read of %04h after a reset: answered %0d status %b after %0d tries", address, answered,
                       status, tries));
        break;
      end
    end
  endtask

  task automatic poll_bist(input int limit, output bit [31:0] value, output longint done_cycle);
    longint start;
    start = cycle;
    value = 32'h0;
    done_cycle = -1;
    while (cycle - start < limit) begin
      read_register(ADDRESS_BIST_STATUS, value);
      if (value[1]) begin
        done_cycle = cycle;
        break;
      end
      if (!value[0])
        fail($sformatf("BIST_STATUS %08h shows the test neither running nor done", value));
    end
    if (done_cycle < 0)
      fail($sformatf("memory test not done %0d cycles after its start", limit));
  endtask

  // REGISTERS
  // Status 10 is kept for a missing register or a read that cannot be served, so a write to a read-only register
  // is answered done and ignored
  task automatic write_read_only(input bit [15:0] address, input bit [31:0] data);
    bit [1:0] status;
    bit [31:0] ignored;
    bit answered;
    ring_access(1'b1, address, data, status, ignored, answered);
    if (!answered)
      fail($sformatf("no response to the write of read-only %04h", address));
    else if (status != STATUS_DONE)
      fail($sformatf("write of read-only %04h answered with status %b", address, status));
  endtask

  task automatic check_read_write(input bit [15:0] address, input bit [31:0] mask, input bit [31:0] restore);
    bit [31:0] patterns[4];
    patterns = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A};
    foreach (patterns[i]) begin
      write_register(address, patterns[i]);
      expect_register(address, patterns[i] & mask);
    end
    write_register(address, restore);
    expect_register(address, restore);
  endtask

  task automatic check_forwarding();
    for (int hops = 1; hops < 16; hops++)
      void'(ring_send(request_frame(hops[0], 16'h1000 + 16'(hops), 32'hC0DE0000 + 32'(hops), 4'(hops))));
    for (int i = 0; i < 6; i++)
      void'(ring_send({1'b1, 1'(i), 4'(3 * i), 2'(i), 16'h0100 + 16'(i), 32'hFEED0000 + 32'(i)}));
    // A request for a later node must pass even when it names one of this node's registers
    void'(ring_send(request_frame(1'b1, ADDRESS_CONTROL, 32'h0, 4'd1)));
    void'(ring_send(request_frame(1'b1, ADDRESS_TIMEOUT, 32'h0, 4'd2)));
    wait_ring(32);
    if (ring_forward.num() != 0)
      fail($sformatf("%0d forwarded frames never left the node", ring_forward.num()));
    expect_register(ADDRESS_CONTROL, CONTROL_DEFAULT);
    expect_register(ADDRESS_TIMEOUT, TIMEOUT_DEFAULT);
  endtask

  task automatic check_busy();
    int first;
    int second;
    logic [55:0] frame;
    bit answered;
    first = ring_send(request_frame(1'b0, ADDRESS_TIMEOUT, 32'h0));
    second = ring_send(request_frame(1'b1, ADDRESS_CONTROL, 32'h0));
    ring_wait(second, 20, frame, answered);
    if (!answered)
      fail("no busy answer to a second request");
    ring_wait(first, 300, frame, answered);
    if (!answered || frame[49:48] != STATUS_DONE || frame[31:0] != TIMEOUT_DEFAULT)
      fail($sformatf("first request beside a busy answer: answered %0d frame %014h", answered, frame));
    expect_register(ADDRESS_CONTROL, CONTROL_DEFAULT);
  endtask

  // Forwarded frames go first, so a response due during a run of them waits for a free cycle
  task automatic check_collision();
    int token;
    logic [55:0] frame;
    bit answered;
    longint last_forward;
    token = ring_send(request_frame(1'b0, ADDRESS_CONTROL, 32'h0));
    for (int i = 0; i < 40; i++)
      void'(ring_send({1'b1, 1'b0, 4'h0, 2'b00, 16'h7000 + 16'(i), 32'(i)}));
    last_forward = ring_cycle + 42;
    ring_wait(token, 300, frame, answered);
    if (!answered || frame[49:48] != STATUS_DONE || frame[31:0] != CONTROL_DEFAULT)
      fail($sformatf("response behind forwarded frames: answered %0d frame %014h", answered, frame));
    else if (ring_answer_cycle[token] <= last_forward)
      fail("response left during a run of forwarded frames");
  endtask

  task automatic check_trace();
    bit [31:0] status;
    int written;
    for (int i = 0; i < 12; i++)
      void'(add(posted(REQUESTER_B)));
    play("trace traffic", "0 1|2 3|4 5|6 7|8 9|10 11", "0 1|2|3|4 5|6 7|_ 8|9 10|11", "");

    write_register(ADDRESS_TRACE_CONTROL, 32'h1);
    model.trace_freeze = 1'b1;
    written = model.trace_written();
    expect_register(ADDRESS_TRACE_STATUS, 32'(written % 512));
    check_trace_slots(12);

    for (int i = 0; i < 4; i++)
      void'(add(posted(REQUESTER_B)));
    play("traffic while the trace is frozen", "0 1|2 3", "0 1|2 3", "");
    expect_register(ADDRESS_TRACE_STATUS, 32'(written % 512));
    check_trace_slots(12);

    write_register(ADDRESS_TRACE_CONTROL, 32'h0);
    model.trace_freeze = 1'b0;
    expect_status(1'b0, ADDRESS_TRACE_LOW, STATUS_NO_REGISTER);
    expect_status(1'b0, ADDRESS_TRACE_HIGH, STATUS_NO_REGISTER);
    for (int i = 0; i < 3; i++)
      void'(add(posted(REQUESTER_B)));
    play("traffic after the trace thaws", "0|1 2", "0 1|2", "");
    expect_register(ADDRESS_TRACE_STATUS, 32'((written + 3) % 512));
  endtask

  task automatic test_registers();
    bit [15:0] missing[14];
    bit [31:0] value;

    // Reset values
    expect_register(ADDRESS_RING_ID, RING_IDENTITY);
    expect_register(ADDRESS_CONTROL, CONTROL_DEFAULT);
    expect_register(ADDRESS_TIMEOUT, TIMEOUT_DEFAULT);
    expect_register(ADDRESS_SKIP0, 32'h0);
    expect_register(ADDRESS_SKIP1, 32'h0);
    for (int i = 0; i < COUNTERS; i++)
      expect_register(ADDRESS_COUNTERS + 16'(i), 32'h0);
    expect_register(ADDRESS_LOG_STATUS, 32'h0);
    expect_register(ADDRESS_LOG_INDEX, 32'h0);
    expect_register(ADDRESS_TRACE_CONTROL, 32'h0);
    expect_register(ADDRESS_TRACE_STATUS, 32'h0);
    expect_register(ADDRESS_TRACE_INDEX, 32'h0);
    expect_register(ADDRESS_BIST_STATUS, 32'h0);
    expect_register(ADDRESS_STATUS, 32'h0, ~32'h00010000);
    check_time_register();

    // Addresses without a readable register
    missing = '{16'h0001, 16'h0004, 16'h00FF, 16'h0106, 16'h010F, 16'h011C, 16'h011E, 16'h0126, 16'h0127,
                16'h012D, 16'h0132, 16'h0200, 16'h8100, 16'hFFFF};
    foreach (missing[i])
      expect_status(1'b0, missing[i], STATUS_NO_REGISTER);
    expect_status(1'b1, 16'h0106, STATUS_NO_REGISTER);
    expect_status(1'b1, 16'h0200, STATUS_NO_REGISTER);
    expect_status(1'b0, ADDRESS_COUNTER_CLEAR, STATUS_NO_REGISTER);
    expect_status(1'b0, ADDRESS_BIST_CONTROL, STATUS_NO_REGISTER);
    expect_status(1'b0, ADDRESS_TRACE_LOW, STATUS_NO_REGISTER);
    expect_status(1'b0, ADDRESS_TRACE_HIGH, STATUS_NO_REGISTER);

    // Writes to read-only registers change nothing
    write_read_only(ADDRESS_RING_ID, 32'h0);
    write_read_only(ADDRESS_TIME, 32'hFFFFFFFF);
    write_read_only(ADDRESS_STATUS, 32'hFFFFFFFF);
    write_read_only(ADDRESS_COUNTERS + 16'(EGRESS_HEADERS), 32'h12345678);
    write_read_only(ADDRESS_LOG_STATUS, 32'hFFFFFFFF);
    for (int w = 0; w < 4; w++)
      write_read_only(ADDRESS_LOG_DATA0 + 16'(w), 32'hFFFFFFFF);
    write_read_only(ADDRESS_TRACE_STATUS, 32'h1FF);
    write_read_only(ADDRESS_BIST_STATUS, 32'h7);
    expect_register(ADDRESS_RING_ID, RING_IDENTITY);
    expect_register(ADDRESS_COUNTERS + 16'(EGRESS_HEADERS), 32'h0);
    expect_register(ADDRESS_LOG_STATUS, 32'h0);
    expect_register(ADDRESS_TRACE_STATUS, 32'h0);
    expect_register(ADDRESS_BIST_STATUS, 32'h0);
    check_time_register();

    // Read and write registers keep only their fields
    check_read_write(ADDRESS_CONTROL, 32'h0000011F, CONTROL_DEFAULT);
    check_read_write(ADDRESS_TIMEOUT, 32'hFFFFFFFF, TIMEOUT_DEFAULT);
    check_read_write(ADDRESS_SKIP0, 32'h0001FFFF, 32'h0);
    check_read_write(ADDRESS_SKIP1, 32'h0001FFFF, 32'h0);
    check_read_write(ADDRESS_LOG_INDEX, 32'h000000FF, 32'h0);
    check_read_write(ADDRESS_TRACE_CONTROL, 32'h00000001, 32'h0);
    check_read_write(ADDRESS_TRACE_INDEX, 32'h000001FF, 32'h0);

    // Root gates stay open with idle gating off
    write_register(ADDRESS_CONTROL, 32'h0000001F);
    wait_cycles(200);
    expect_register(ADDRESS_STATUS, 32'h00010000, 32'h00010000);
    write_register(ADDRESS_CONTROL, CONTROL_DEFAULT);

    // Ring behaviour
    check_forwarding();
    check_busy();
    check_collision();

    // Traffic for the counters and the trace
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("violation before the trace test", "0|1", "1|0", "1>0/0");
    void'(add(posted(REQUESTER_A)));
    tlp_ingress_status[0] = 16'h0002;
    play("dropped ingress header", "0", "0", "0/4");
    void'(add(read(REQUESTER_A)));
    tlp_egress_status[0] = 16'h0008;
    void'(add(tlp[0]));
    play("dropped egress header", "0", "0|1", "");
    void'(add(message(ROUTE_LOCAL, CODE_LTR, REQUESTER_C)));
    play("skipped message", "0", "0", "");
    check_trace();

    // Log slots over the ring, before and after writes to LOG_DATA0 to LOG_DATA3
    if (log_records.size() == 0)
      fail("bench: no records in the log to read back");
    check_log_slots(0, log_records.size());
    write_register(ADDRESS_LOG_INDEX, 32'h0);
    for (int w = 0; w < 4; w++)
      write_read_only(ADDRESS_LOG_DATA0 + 16'(w), 32'h0F0F0F0F << w);
    check_log_slots(0, log_records.size());

    // Counter clear
    check_counters();
    write_register(ADDRESS_COUNTER_CLEAR, 32'h0);
    write_register(ADDRESS_COUNTER_CLEAR, 32'hFFFFFFFE);
    check_counters();
    write_register(ADDRESS_COUNTER_CLEAR, 32'h1);
    model.clear_counters();
    check_counters();
    read_register(ADDRESS_TIME, value);
    if (value == 0)
      fail("COUNTER_CLEAR cleared TIME");
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("violation after the clear", "0|1", "1|0", "1>0/0");
  endtask

  // TEST MODE
  int test_edges = 0;

  always @(posedge clk) begin
    if (test_mode)
      test_edges++;
  end

  // Test procedure guard
  // Changes are found against the last value seen, since Verilator also wakes these blocks at time 0.
  logic test_mode_seen = 1'b0;
  logic scan_en_seen = 1'b0;

  always @(test_mode) begin
    if (test_mode !== test_mode_seen) begin
      if (clock_enable || ring_clock_enable || clk !== 1'b0 || ring_clk !== 1'b0)
        fail("bench: test_mode changed with a clock running");
      if (!test_mode) begin
        reset_owed = 1'b1;
        ring_reset_since_test = 1'b0;
      end
      test_mode_seen = test_mode;
    end
  end

  always @(scan_en) begin
    if (scan_en !== scan_en_seen) begin
      if (clock_enable || clk !== 1'b0)
        fail("bench: scan_en changed with clk running");
      scan_en_seen = scan_en;
    end
  end

  always @(rst_n or ring_rst_n) begin
    if (test_mode)
      fail("bench: a reset pin moved in test mode");
  end

  always @(negedge ring_rst_n) begin
    ring_reset_since_test = 1'b1;
  end

  always @(posedge rst_n) begin
    if (reset_owed && !ring_reset_since_test)
      fail("bench: core reset released after test mode with no ring reset asserted");
    reset_owed = 1'b0;
  end

  task automatic stop_clock();
    @(negedge clk);
    clock_enable = 1'b0;
    #(6.0);
  endtask

  task automatic stop_ring_clock();
    @(negedge ring_clk);
    ring_clock_enable = 1'b0;
    #(1.0);
  endtask

  task automatic test_mode_edges(input int count);
    repeat (count) begin
      int expected;
      @(posedge clk);
      #(clock_period / 4.0);
      expected = ((test_edges + 3) / 4) % 2;
      if (scan_phase !== 1'(expected))
        fail($sformatf("scan_phase %b after test clock edge %0d, expected %0d", scan_phase, test_edges, expected));
    end
  endtask

  // In test mode the ring moves on group 3 edges, every fourth test clock edge. Inputs change and outputs are
  // read half a nanosecond after such an edge.
  task automatic next_ring_edge();
    do begin
      @(posedge clk);
      #(0.5);
    end while (test_edges % 4 != 0);
  endtask

  task automatic test_mode_ring();
    logic [55:0] sent[3];
    logic [55:0] expected[3];
    logic [55:0] read_id;
    logic [55:0] read_control;
    bit answered;

    sent[0] = request_frame(1'b0, 16'h6001, 32'h13572468, 4'd3);
    sent[1] = {1'b1, 1'b1, 4'd5, STATUS_NO_REGISTER, 16'h6002, 32'h0BADF00D};
    sent[2] = request_frame(1'b1, ADDRESS_CONTROL, 32'h0, 4'd1);
    expected[0] = request_frame(1'b0, 16'h6001, 32'h13572468, 4'd2);
    expected[1] = sent[1];
    expected[2] = request_frame(1'b1, ADDRESS_CONTROL, 32'h0, 4'd0);
    read_id = request_frame(1'b0, ADDRESS_RING_ID, 32'h0);
    read_control = request_frame(1'b0, ADDRESS_CONTROL, 32'h0);

    ring_in_valid = 1'b0;
    next_ring_edge();
    answered = 1'b0;
    for (int step = 0; step < 20; step++) begin
      if (step >= 2 && step < 5) begin
        if (ring_out_valid !== 1'b1 || ring_out_frame !== expected[step - 2])
          fail($sformatf("test mode: ring frame %014h not forwarded two ring cycles later (valid %b frame %014h)",
                         expected[step - 2], ring_out_valid, ring_out_frame));
      end else if (ring_out_valid === 1'b1 && step >= 5 && !answered) begin
        answered = 1'b1;
        if (ring_out_frame !== {1'b1, read_id[54:50], STATUS_DONE, ADDRESS_RING_ID, RING_IDENTITY})
          fail($sformatf("test mode: RING_ID read answered with %014h", ring_out_frame));
      end else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("test mode: ring_out_valid %b in ring cycle %0d with no frame due", ring_out_valid, step));
      end
      ring_in_valid = step < 4;
      ring_in_frame = step < 3 ? sent[step] : (step == 3 ? read_id : 56'h00A5_5A00_FF00_33CC);
      next_ring_edge();
    end
    if (!answered)
      fail("test mode: no answer to a RING_ID read");

    // A core register read also needs the core half of the bridge, which moves on group 0 edges in test mode
    ring_in_valid = 1'b1;
    ring_in_frame = read_control;
    next_ring_edge();
    ring_in_valid = 1'b0;
    ring_in_frame = 56'h00A5_5A00_FF00_33CC;
    answered = 1'b0;
    for (int step = 0; step < 40 && !answered; step++) begin
      if (ring_out_valid === 1'b1) begin
        answered = 1'b1;
        if (ring_out_frame !== {1'b1, read_control[54:50], STATUS_DONE, ADDRESS_CONTROL, CONTROL_DEFAULT})
          fail($sformatf("test mode: CONTROL read answered with %014h", ring_out_frame));
      end else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("test mode: ring_out_valid %b while a CONTROL read waits", ring_out_valid));
      end
      next_ring_edge();
    end
    if (!answered)
      fail("test mode: no answer to a CONTROL read within 40 ring cycles");
  endtask

  task automatic test_scan();
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("before test mode", "0|1", "1|0", "1>0/0");
    drain();
    check_counters();

    // Capture, then shift, at the 400 MHz test clock
    // The ring clock stays stopped until test mode ends, since the ring domain runs on group 3 meanwhile.
    judge_outputs = 1'b0;
    ring_judge = 1'b0;
    model_live = 1'b0;
    stop_ring_clock();
    stop_clock();
    test_mode = 1'b1;
    scan_en = 1'b0;
    #(4.0);
    if (scan_phase !== 1'b0)
      fail("scan_phase not low before the first test clock edge");
    test_edges = 0;
    clock_period = 2.5;
    clock_enable = 1'b1;
    test_mode_edges(33);
    test_mode_ring();
    stop_clock();
    scan_en = 1'b1;
    scan_in = 16'hA5C3;
    #(4.0);
    clock_enable = 1'b1;
    test_mode_edges(18);
    stop_clock();
    scan_en = 1'b0;
    scan_in = 16'h0000;
    test_mode = 1'b0;
    #(4.0);
    clock_period = period_ns;
    clock_enable = 1'b1;
    ring_clock_enable = 1'b1;

    // Back in functional mode after a reset of both domains
    reset_all();
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("after test mode", "0|1", "1|0", "1>0/0");
    expect_register(ADDRESS_CONTROL, CONTROL_DEFAULT);
  endtask

  // ORDERING RULES
  task automatic test_rules();
    header_t twin;

    // Posted passes posted
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("posted passes posted", "0|1", "1|0", "1>0/0");
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A, 1'b1)));
    play("posted with RO", "0|1", "1|0", "");
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_B, 1'b0, 1'b1)));
    play("posted with IDO from another requester", "0|1", "1|0", "");
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A, 1'b0, 1'b1)));
    play("posted with IDO from the same requester", "0|1", "1|0", "1>0/0");
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_B)));
    play("posted from another requester", "0|1", "1|0", "1>0/0");

    // Non-posted passes posted
    void'(add(posted(REQUESTER_A)));
    void'(add(read(REQUESTER_A)));
    play("read passes posted", "0|1", "1|0", "1>0/1");
    void'(add(posted(REQUESTER_A)));
    void'(add(read(REQUESTER_A, 1'b1)));
    play("read with RO passes posted", "0|1", "1|0", "1>0/1");
    void'(add(posted(REQUESTER_A)));
    void'(add(read(REQUESTER_B, 1'b0, 1'b1)));
    play("read with IDO from another requester", "0|1", "1|0", "");
    void'(add(posted(REQUESTER_A)));
    void'(add(read(REQUESTER_A, 1'b0, 1'b1)));
    play("read with IDO from the same requester", "0|1", "1|0", "1>0/1");
    void'(add(posted(REQUESTER_A)));
    void'(add(io_request(1'b1, REQUESTER_A, 10'h021, 32'h0000_0C40)));
    play("I/O write passes posted", "0|1", "1|0", "1>0/1");
    void'(add(posted(REQUESTER_A)));
    void'(add(config_request(1'b1, 1'b0, REQUESTER_A, 10'h022, 16'h0300, 10'h010)));
    play("type 1 configuration passes posted", "0|1", "1|0", "1>0/1");
    void'(add(posted(REQUESTER_A)));
    void'(add(atomic_request(TYPE_CAS, REQUESTER_A, 10'h023, 64'h0000_0000_0000_0880, 1'b0, 1'b1)));
    play("AtomicOp with IDO from the same requester", "0|1", "1|0", "1>0/1");

    // Completion passes posted
    void'(add(posted(REQUESTER_A)));
    void'(add(cpl(COMPLETER, REQUESTER_B)));
    play("completion passes posted", "0|1", "1|0", "1>0/2");
    void'(add(posted(REQUESTER_A)));
    void'(add(cpl(COMPLETER, REQUESTER_B, 1'b1)));
    play("completion with RO", "0|1", "1|0", "");
    void'(add(posted(REQUESTER_A)));
    void'(add(cpl(COMPLETER, REQUESTER_A, 1'b0, 1'b1)));
    play("completion with IDO from another completer", "0|1", "1|0", "");
    void'(add(posted(REQUESTER_A)));
    void'(add(cpl(REQUESTER_A, REQUESTER_B, 1'b0, 1'b1)));
    play("completion with IDO, completer is the writer", "0|1", "1|0", "1>0/2");
    void'(add(posted(REQUESTER_A)));
    void'(add(completion(COMPLETER, REQUESTER_B, 10'h024, 13'd0, 1'b0)));
    play("completion without data passes posted", "0|1", "1|0", "1>0/2");

    // Completion order
    void'(add(completion_piece(REQUESTER_B, 10'h155, 128)));
    void'(add(completion_piece(REQUESTER_B, 10'h155, 64)));
    play("completion passes one of its request", "0|1", "1|0", "1>0/3");
    void'(add(completion_piece(REQUESTER_B, 10'h255, 128)));
    void'(add(completion_piece(REQUESTER_B, 10'h255, 64, 1'b1, 1'b1)));
    play("completion order with RO and IDO", "0|1", "1|0", "1>0/3");
    void'(add(completion_piece(REQUESTER_B, 10'h156, 128)));
    void'(add(completion_piece(REQUESTER_B, 10'h157, 64)));
    play("completions of two tags", "0|1", "1|0", "");
    void'(add(completion_piece(REQUESTER_B, 10'h158, 128)));
    void'(add(completion_piece(REQUESTER_C, 10'h158, 64)));
    play("completions of two requesters", "0|1", "1|0", "");
    void'(add(completion_piece(REQUESTER_B, 10'h159, 128)));
    void'(add(completion_piece(REQUESTER_B, 10'h059, 64)));
    play("tags that differ in T8", "0|1", "1|0", "");
    void'(add(completion_piece(REQUESTER_B, 10'h35A, 128)));
    void'(add(completion_piece(REQUESTER_B, 10'h15A, 64)));
    play("tags that differ in T9", "0|1", "1|0", "");

    // Pairs that no rule covers
    void'(add(read(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("posted passes a read", "0|1", "1|0", "");
    void'(add(cpl(COMPLETER, REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("posted passes a completion", "0|1", "1|0", "");
    void'(add(read(REQUESTER_A)));
    void'(add(read(REQUESTER_A)));
    play("read passes a read", "0|1", "1|0", "");
    void'(add(cpl(COMPLETER, REQUESTER_A)));
    void'(add(read(REQUESTER_A)));
    play("read passes a completion", "0|1", "1|0", "");
    void'(add(read(REQUESTER_A)));
    void'(add(cpl(COMPLETER, REQUESTER_A)));
    play("completion passes a read", "0|1", "1|0", "");

    // The oldest j is named
    void'(add(read(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_B)));
    void'(add(posted(REQUESTER_A)));
    play("oldest posted named", "0|1|2|3", "3|0|1|2", "3>1/0");
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_B)));
    void'(add(posted(REQUESTER_B, 1'b0, 1'b1)));
    play("IDO exempts only other requesters", "0|1|2", "2|0|1", "2>1/0");
    void'(add(posted(REQUESTER_A)));
    void'(add(completion_piece(REQUESTER_B, 10'h077, 128)));
    void'(add(completion_piece(REQUESTER_B, 10'h077, 64, 1'b1)));
    play("completion order behind an exempt write", "0|1|2", "2|0|1", "2>1/3");
    void'(add(completion_piece(REQUESTER_B, 10'h078, 128)));
    void'(add(posted(REQUESTER_A)));
    void'(add(completion_piece(REQUESTER_B, 10'h078, 64)));
    play("older completion named first", "0|1|2", "2|0|1", "2>0/3");

    // Rule enables
    set_control(32'h0000011E);
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("rule 0 off", "0|1", "1|0", "");
    void'(add(posted(REQUESTER_A)));
    void'(add(read(REQUESTER_A)));
    play("rule 0 off, read passes", "0|1", "1|0", "1>0/1");
    set_control(32'h0000011D);
    void'(add(posted(REQUESTER_A)));
    void'(add(read(REQUESTER_A)));
    play("rule 1 off", "0|1", "1|0", "");
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("rule 1 off, write passes", "0|1", "1|0", "1>0/0");
    set_control(32'h0000011B);
    void'(add(posted(REQUESTER_A)));
    void'(add(cpl(COMPLETER, REQUESTER_B)));
    play("rule 2 off", "0|1", "1|0", "");
    void'(add(completion_piece(REQUESTER_B, 10'h079, 128)));
    void'(add(completion_piece(REQUESTER_B, 10'h079, 64)));
    play("rule 2 off, completion order", "0|1", "1|0", "1>0/3");
    set_control(32'h00000117);
    void'(add(completion_piece(REQUESTER_B, 10'h07A, 128)));
    void'(add(completion_piece(REQUESTER_B, 10'h07A, 64)));
    play("rule 3 off", "0|1", "1|0", "");
    void'(add(completion_piece(REQUESTER_B, 10'h07B, 128)));
    void'(add(posted(REQUESTER_A)));
    void'(add(completion_piece(REQUESTER_B, 10'h07B, 64)));
    play("rule 3 off, completion passes posted", "0|1|2", "2|0|1", "2>1/2");
    set_control(CONTROL_DEFAULT);

    // Two headers in one cycle, with idle clock gating off
    set_control(32'h0000001F);
    for (int i = 0; i < 3; i++)
      void'(add(posted(REQUESTER_A)));
    play("lane 1 does not see what lane 0 cleared", "0|1|2", "0 2|1", "2>1/0");
    for (int i = 0; i < 3; i++)
      void'(add(posted(REQUESTER_A)));
    play("lane 0 passes", "0|1|2", "1 0|2", "1>0/0");
    for (int i = 0; i < 3; i++)
      void'(add(posted(REQUESTER_A)));
    play("both lanes pass the same record", "0|1|2", "2 1|0", "2>0/0 1>0/0");
    twin = posted(REQUESTER_A);
    void'(add(twin));
    void'(add(posted(REQUESTER_A)));
    void'(add(twin));
    play("equal keys in one cycle", "0|1|2", "0 2|1", "2>1/0");
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("lane 0 is older at ingress", "0 1", "1|0", "1>0/0");
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("lane 0 is older at ingress, swapped", "1 0", "0|1", "0>1/0");
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("pass within one egress cycle", "0|1", "1 0", "1>0/0");
    set_control(CONTROL_DEFAULT);

    // Framing status
    for (int bit_number = 0; bit_number < 5; bit_number++) begin
      void'(add(posted(REQUESTER_A)));
      tlp_ingress_status[0] = 16'(1 << bit_number);
      play($sformatf("ingress status bit %0d", bit_number), "0", "0", "0/4");
      void'(add(posted(REQUESTER_A)));
      void'(add(posted(REQUESTER_A)));
      tlp_ingress_status[1] = 16'(1 << bit_number);
      play($sformatf("lane 1 ingress status bit %0d", bit_number), "0 1", "1|0", "1/4");
      void'(add(posted(REQUESTER_A)));
      void'(add(posted(REQUESTER_A)));
      void'(add(tlp[1]));
      tlp_egress_status[2] = 16'(1 << bit_number);
      play($sformatf("egress status bit %0d", bit_number), "0|1", "2|0|1", "");
      void'(add(posted(REQUESTER_A)));
      void'(add(posted(REQUESTER_A)));
      void'(add(tlp[1]));
      tlp_egress_status[2] = 16'(1 << bit_number);
      play($sformatf("lane 1 egress status bit %0d", bit_number), "0|1", "_ 2|0 1", "");
    end
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    tlp_ingress_status[0] = 16'hFFE0;
    tlp_ingress_status[1] = 16'hFFE0;
    tlp_egress_status[0] = 16'hFFE0;
    tlp_egress_status[1] = 16'hFFE0;
    play("status bits that are not read", "0 1", "1 0", "1>0/0");

    // 64 B writes whose tag counts with the address keep distinct posted keys
    tags_with_address();

    // Unmatched reports
    void'(add(posted(REQUESTER_A)));
    play("header with no record", "", "0", "0/4");
    void'(add(cpl(COMPLETER, REQUESTER_C)));
    play("completion with no record", "", "_ 0", "0/4");
    void'(add(posted(REQUESTER_A)));
    void'(add(cpl(COMPLETER, REQUESTER_C)));
    play("two headers with no record in one cycle", "", "0 1", "0/4 1/4");
    check_counters();
    set_control(32'h0000010F);
    void'(add(posted(REQUESTER_A)));
    play("unmatched reports off", "", "0", "");
    void'(add(read(REQUESTER_B)));
    void'(add(posted(REQUESTER_B)));
    play("two unmatched headers in one cycle, reports off", "", "0 1", "");
    check_counters();
    set_control(CONTROL_DEFAULT);
  endtask

  // Writes P0 to P48 of one requester, tag i at 0xA0000000 + 64 i, RO set on all but P0 and P48. P1 to P48 leave
  // in order 13 cycles after the last ingress and P0 last, so P48 passes P0 and nothing else breaks a rule.
  task automatic tags_with_address();
    localparam bit [15:0] WRITER = 16'h0450;
    longint baseline[COUNTERS];
    longint later[COUNTERS];
    header_t writes[49];
    header_info_t info;
    string egress;
    int mark;
    int found;
    bit hashes[bit [11:0]];
    violation_t v;

    for (int i = 0; i < 49; i++) begin
      writes[i] = memory_write(WRITER, 10'(i), 64'hA000_0000 + 64'(64 * i), 10'd16, i != 0 && i != 48, 1'b0, 8'hFF);
      void'(add(writes[i]));
    end
    egress = "";
    for (int i = 1; i <= 48; i++)
      egress = {egress, $sformatf("%0d|", i)};
    for (int i = 0; i < 11; i++)
      egress = {egress, ".|"};
    egress = {egress, "0"};

    read_counters(baseline);
    mark = log_records.size();
    play("P48 passes P0 behind 47 writes with RO", sequence_layout(0, 49, 1), egress, "48>0/0", 13);
    drain();
    read_counters(later);

    expect_growth("P48 passes P0", "CHECKED", baseline[CHECKED], later[CHECKED], 49);
    expect_growth("P48 passes P0", "VIOLATIONS", baseline[VIOLATIONS], later[VIOLATIONS], 1);
    expect_growth("P48 passes P0", "UNMATCHED", baseline[UNMATCHED], later[UNMATCHED], 0);
    pick_records(mark, WRITER);
    info = decode(writes[48], 17'h0, 17'h0);
    found = 0;
    foreach (picked[i]) begin
      v = unpack_violation(picked[i]);
      if (v.kind == 4'd0 && !v.unconfirmed && v.count == 0 && v.h_key == info.key && v.h_lane == 1'b0 &&
          v.j_lane == 1'b0 && v.j_requester == WRITER && v.h_time - v.j_time == 32'd108)
        found++;
      else
        fail($sformatf("P48 passes P0: record other than h = P48, j = P0: %s", describe_violation(picked[i])));
    end
    if (found != 1)
      fail($sformatf("P48 passes P0: %0d kind-0 records with h = P48 and j = P0, expected 1", found));

    // The model keeps 4,096 writes of this pattern apart, as the Interface states in Records and keys
    for (int i = 0; i < 4096; i++) begin
      info = decode(memory_write(WRITER, 10'(i), 64'hA000_0000 + 64'(64 * i), 10'd16, 1'b0, 1'b0, 8'hFF), 17'h0,
                    17'h0);
      hashes[info.discriminator[11:0]] = 1'b1;
    end
    if (hashes.num() != 4096)
      fail($sformatf("bench self-check: 4,096 writes with the tag counting with the address give %0d posted hashes",
                     hashes.num()));
  endtask

  // COMPLETIONS AND KEY ALIASES
  task automatic test_completions();
    header_info_t first;
    header_info_t second;
    header_t a;
    header_t b;
    header_t x;
    string layout;

    // Split completions
    split_read(REQUESTER_B, 10'h0A1, 2048, 512);
    play("2 KB at 512 B in order", "0|1|2|3", "0|1|2|3", "");
    split_read(REQUESTER_B, 10'h0A2, 2048, 512);
    play("2 KB at 512 B, last piece first", "0|1|2|3", "3|0|1|2", "3>0/3");
    split_read(REQUESTER_B, 10'h0A3, 2048, 512);
    play("2 KB at 512 B, second piece first", "0 1|2 3", "1 0|2 3", "1>0/3");
    split_read(REQUESTER_B, 10'h0A4, 1024, 256);
    play("1 KB at 256 B in order", "0|1|2|3", "0 1|2 3", "");
    split_read(REQUESTER_B, 10'h0A5, 1024, 256);
    play("1 KB at 256 B, third piece first", "0|1|2|3", "2|0|1|3", "2>0/3");
    split_read(REQUESTER_B, 10'h0A6, 2048, 256);
    play("2 KB at 256 B in order", "0|1|2|3|4|5|6|7", "0|1|2|3|4|5|6|7", "");
    split_read(REQUESTER_B, 10'h0A7, 2048, 256);
    play("2 KB at 256 B, last piece first: the alias hides it but names a pass", "0|1|2|3|4|5|6|7",
         "7|0|1|2|3|4|5|6", "0>1/3");
    split_read(REQUESTER_B, 10'h0A8, 4096, 512);
    play("4 KB at 512 B in order", "0 1|2 3|4 5|6 7", "0 1|2 3|4 5|6 7", "");
    split_read(REQUESTER_B, 10'h0A9, 4096, 512);
    play("4 KB at 512 B, last piece first", "0|1|2|3|4|5|6|7", "7|0|1|2|3|4|5|6", "7>0/3");
    split_read(REQUESTER_B, 10'h0AA, 4096, 512);
    play("4 KB at 512 B, two in the middle swapped", "0|1|2|3|4|5|6|7", "0|1|2|4|3|5|6|7", "4>3/3");

    // 4 KB in 64 B pieces, the first two swapped
    first = decode(completion_piece(REQUESTER_B, 10'h0AB, 4096), 17'h0, 17'h0);
    second = decode(completion_piece(REQUESTER_B, 10'h0AB, 4032), 17'h0, 17'h0);
    if (first.key == second.key)
      fail("bench self-check: byte counts 4096 and 4032 give one key");
    split_read(REQUESTER_B, 10'h0AB, 4096, 64);
    layout = {"1 0|", sequence_layout(2, 62, 2)};
    play("4 KB at 64 B in order", sequence_layout(0, 64, 2), sequence_layout(0, 64, 2), "");
    split_read(REQUESTER_B, 10'h0AC, 4096, 64);
    play("4 KB at 64 B, first two swapped", sequence_layout(0, 64, 2), layout, "1>0/3");
    split_read(REQUESTER_B, 10'h0AD, 4096, 64);
    play("4 KB at 64 B, first two swapped across cycles", sequence_layout(0, 64, 2),
         {"1|0|", sequence_layout(2, 62, 2)}, "1>0/3");

    // Locked completions
    void'(add(completion_piece(REQUESTER_B, 10'h0AE, 128)));
    void'(add(completion(COMPLETER, REQUESTER_B, 10'h0AE, 13'd64, 1'b1, 1'b0, 1'b0, 1'b1)));
    play("locked completion passes one of its request", "0|1", "1|0", "1>0/3");
    void'(add(posted(REQUESTER_A)));
    void'(add(completion(COMPLETER, REQUESTER_B, 10'h0AF, 13'd64, 1'b0, 1'b0, 1'b0, 1'b1)));
    play("locked completion without data passes posted", "0|1", "1|0", "1>0/2");

    // Completion byte counts that alias
    void'(add(completion_piece(REQUESTER_B, 10'h0B0, 12'h200)));
    void'(add(posted(REQUESTER_A)));
    void'(add(completion_piece(REQUESTER_B, 10'h0B0, 12'h040)));
    play("byte counts 512 and 64 share a key", "0|1|2", "2|0|1", "0>1/2");

    // Posted hash aliases: A (no RO), X, B (RO) with A and B aliased, egress B, A, X
    a = memory_write(REQUESTER_A, 10'h011, 64'h0000_0000_1234_5670, 10'd1, 1'b0);
    b = memory_write(REQUESTER_A, 10'h011, 64'h0000_0000_1234_5670 ^ 64'h5D14, 10'd1, 1'b1);
    x = posted(REQUESTER_A);
    first = decode(a, 17'h0, 17'h0);
    second = decode(b, 17'h0, 17'h0);
    if (first.discriminator[11:0] != second.discriminator[11:0] || first.key == second.key)
      fail("bench self-check: A and B do not alias in the hash alone");
    void'(add(a));
    void'(add(x));
    void'(add(b));
    play("A, X, B with RO, egress B A X", "0|1|2", "2|0|1", "");
    void'(add(a));
    void'(add(x));
    void'(add(b));
    play("A, X, B with RO, egress in order", "0|1|2", "0|1|2", "");
    void'(add(a));
    void'(add(x));
    void'(add(memory_write(REQUESTER_A, 10'h011, 64'h0000_0000_1234_5670 ^ 64'h5D14, 10'd1, 1'b0)));
    play("A, X, B without RO: the alias names another pass", "0|1|2", "2|0|1", "0>1/0");

    // Aliases through each part of the hashed vector, all hiding a reordering. Each pair differs by a multiple of
    // the hash divisor, 0x1745 placed on the address word alone or x^k mod 0x1745 paired with bit k elsewhere.
    void'(add(memory_write(REQUESTER_A, 10'h012, 64'h0000_0000_0000_2000, 10'd1, 1'b0, 1'b0, 8'h0F)));
    void'(add(memory_write(REQUESTER_A, 10'h012, 64'h0000_0000_0000_2000, 10'd30, 1'b0, 1'b0, 8'hC5)));
    play("alias through length and byte enables", "0|1", "1|0", "");
    void'(add(memory_write(REQUESTER_A, 10'h013, 64'h0000_0000_0000_3000, 10'd1)));
    void'(add(memory_write(REQUESTER_A, 10'h012, 64'h0000_0000_0000_3000 ^ 64'h1BAC, 10'd1)));
    play("alias through tag bit 0 and the address", "0|1", "1|0", "");
    void'(add(memory_write(REQUESTER_A, 10'h113, 64'h0000_0000_0000_4000, 10'd1)));
    void'(add(memory_write(REQUESTER_A, 10'h013, 64'h0000_0000_0000_4000 ^ 64'h2F74, 10'd1)));
    play("alias through T8 and the address", "0|1", "1|0", "");
    void'(add(memory_write(REQUESTER_A, 10'h213, 64'h0000_0000_0000_5000, 10'd1)));
    void'(add(memory_write(REQUESTER_A, 10'h013, 64'h0000_0000_0000_5000 ^ 64'h03FC, 10'd1)));
    play("alias through T9 and the address", "0|1", "1|0", "");
    void'(add(memory_write(REQUESTER_A, 10'h001, 64'h0000_0000_0000_5040, 10'd16, 1'b0, 1'b0, 8'hFF)));
    void'(add(memory_write(REQUESTER_A, 10'h002, 64'h0000_0000_0000_5080, 10'd16, 1'b0, 1'b0, 8'hFF)));
    play("64 B writes with tags counting with the address", "0|1", "1|0", "1>0/0");
    void'(add(memory_write(REQUESTER_A, 10'h014, 64'h0000_0000_1000_6000, 10'd1)));
    void'(add(memory_write(REQUESTER_A, 10'h014, 64'h0000_0000_1000_6000 ^ 64'h5D14_0000, 10'd1)));
    play("alias through the upper address words", "0|1", "1|0", "");
    void'(add(memory_write(REQUESTER_A, 10'h015, 64'h0000_0001_0000_7000, 10'd1)));
    void'(add(memory_write(REQUESTER_A, 10'h015, 64'h0000_0002_0000_7000, 10'd1)));
    play("4 DW writes differing above bit 31", "0|1", "1|0", "");
    void'(add(memory_write(REQUESTER_A, 10'h016, 64'h0000_0000_0000_8000, 10'd1)));
    void'(add(memory_write(REQUESTER_A, 10'h016, 64'h0000_0003_0000_8000, 10'd1)));
    play("3 DW and 4 DW writes to one low address", "0|1", "1|0", "");
    void'(add(memory_write(REQUESTER_A, 10'h017, 64'h0000_0000_0000_9000, 10'd1)));
    void'(add(memory_write(REQUESTER_A, 10'h017, 64'h0000_0000_0000_9001, 10'd1)));
    play("writes differing in address bit 0", "0|1", "1|0", "");
    void'(add(memory_write(REQUESTER_A, 10'h018, 64'h0000_0000_0000_A000, 10'd1)));
    void'(add(memory_write(REQUESTER_A, 10'h018, 64'h0000_0000_0000_A004, 10'd1)));
    play("writes differing in address bit 2", "0|1", "1|0", "1>0/0");
    void'(add(memory_write(REQUESTER_A, 10'h019, 64'h0000_0000_8000_B000, 10'd1)));
    void'(add(memory_write(REQUESTER_A, 10'h019, 64'h0000_0000_0000_B000, 10'd1)));
    play("writes differing in address bit 31", "0|1", "1|0", "1>0/0");

    // Read keys: the tag and address bits 8 to 6
    void'(add(memory_read(REQUESTER_A, 10'h020, 64'h0000_0000_0000_C000)));
    void'(add(posted(REQUESTER_A)));
    void'(add(memory_read(REQUESTER_A, 10'h020, 64'h0000_0000_0000_C020)));
    play("reads aliased below address bit 6", "0|1|2", "2|0|1", "0>1/1");
    void'(add(memory_read(REQUESTER_A, 10'h021, 64'h0000_0000_0000_C000)));
    void'(add(posted(REQUESTER_A)));
    void'(add(memory_read(REQUESTER_A, 10'h021, 64'h0000_0000_0000_C040)));
    play("reads apart in address bit 6", "0|1|2", "2|0|1", "2>1/1");
    void'(add(memory_read(REQUESTER_A, 10'h022, 64'h0000_0000_0000_C000)));
    void'(add(posted(REQUESTER_A)));
    void'(add(memory_read(REQUESTER_A, 10'h022, 64'h0000_0004_0000_C100)));
    play("4 DW read apart in address bit 8", "0|1|2", "2|0|1", "2>1/1");
    void'(add(memory_read(REQUESTER_A, 10'h223, 64'h0000_0000_0000_C000)));
    void'(add(posted(REQUESTER_A)));
    void'(add(memory_read(REQUESTER_A, 10'h023, 64'h0000_0000_0000_C000)));
    play("reads apart in T9", "0|1|2", "2|0|1", "2>1/1");
  endtask

  // SKIPPED TYPES AND SKIP REGISTERS
  task automatic classify_after_write(input string label, input header_t header, input int expected_kind);
    void'(add(posted(REQUESTER_A)));
    void'(add(header));
    play(label, "0|1", "1|0", expected_kind < 0 ? "" : $sformatf("1>0/%0d", expected_kind), 24, 14);
  endtask

  task automatic test_skip();
    // TLPs that end at the device, between posted writes
    void'(add(posted(REQUESTER_A)));
    void'(add(message(ROUTE_LOCAL, CODE_LTR, REQUESTER_A)));
    void'(add(message(ROUTE_LOCAL, CODE_SET_SLOT_POWER, REQUESTER_A, 10'h0, 1'b1)));
    void'(add(config_request(1'b0, 1'b0, REQUESTER_A, 10'h031, 16'h0100, 10'h004)));
    void'(add(config_request(1'b0, 1'b1, REQUESTER_A, 10'h032, 16'h0100, 10'h004)));
    void'(add(message(ROUTE_LOCAL, CODE_ASSERT_INTA, REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("terminating TLPs between writes", "0|1|2|3 4|5|6", "0|6", "");
    void'(add(posted(REQUESTER_A)));
    void'(add(message(ROUTE_LOCAL, CODE_LTR, REQUESTER_A)));
    void'(add(config_request(1'b0, 1'b0, REQUESTER_A, 10'h033, 16'h0100, 10'h008)));
    void'(add(posted(REQUESTER_A)));
    play("terminating TLPs leave the device too", "0|1 2|3", "1|0 2|3", "");

    // The device's own TLPs at egress
    void'(add(message(ROUTE_LOCAL, CODE_LTR, REQUESTER_B)));
    void'(add(config_request(1'b0, 1'b0, REQUESTER_B, 10'h034, 16'h0200, 10'h00C)));
    void'(add(prefix(5'b00000, 32'h1234_5678)));
    play("device TLPs at egress only", "", "0|1 2", "");

    // The class of every format and type, seen by the rule it breaks against a posted write
    classify_after_write("3 DW write", memory_write(REQUESTER_B, 10'h040, 64'h0000_0000_0001_0000), 0);
    classify_after_write("4 DW write", memory_write(REQUESTER_B, 10'h041, 64'h0000_0001_0001_0000), 0);
    classify_after_write("3 DW read", memory_read(REQUESTER_B, 10'h042, 64'h0000_0000_0002_0000), 1);
    classify_after_write("4 DW read", memory_read(REQUESTER_B, 10'h043, 64'h0000_0001_0002_0000), 1);
    classify_after_write("locked read", memory_read(REQUESTER_B, 10'h044, 64'h0000_0000_0002_0040, 10'd1, 1'b0,
                                                    1'b0, 1'b1), 1);
    classify_after_write("4 DW locked read", memory_read(REQUESTER_B, 10'h045, 64'h0000_0001_0002_0040, 10'd1,
                                                         1'b0, 1'b0, 1'b1), 1);
    classify_after_write("I/O read", io_request(1'b0, REQUESTER_B, 10'h046, 32'h0000_0100), 1);
    classify_after_write("type 1 configuration write", config_request(1'b1, 1'b1, REQUESTER_B, 10'h047, 16'h0300,
                                                                      10'h001), 1);
    classify_after_write("FetchAdd", atomic_request(TYPE_FETCH_ADD, REQUESTER_B, 10'h048,
                                                    64'h0000_0000_0003_0000), 1);
    classify_after_write("4 DW Swap", atomic_request(TYPE_SWAP, REQUESTER_B, 10'h049, 64'h0000_0001_0003_0000), 1);
    classify_after_write("4 DW FetchAdd", atomic_request(TYPE_FETCH_ADD, REQUESTER_B, 10'h04A,
                                                         64'h0000_0001_0003_0040), 1);
    classify_after_write("CAS", atomic_request(TYPE_CAS, REQUESTER_B, 10'h04B, 64'h0000_0000_0003_0080), 1);
    classify_after_write("completion with data", completion(COMPLETER, REQUESTER_C, 10'h04C, 13'd64), 2);
    classify_after_write("completion without data", completion(COMPLETER, REQUESTER_C, 10'h04D, 13'd64, 1'b0), 2);
    classify_after_write("locked completion", completion(COMPLETER, REQUESTER_C, 10'h04E, 13'd64, 1'b1, 1'b0,
                                                         1'b0, 1'b1), 2);
    classify_after_write("message to the root", message(ROUTE_TO_ROOT, CODE_VENDOR_1, REQUESTER_B, 10'h04F), 0);
    classify_after_write("message by address", message(ROUTE_BY_ADDRESS, CODE_VENDOR_1, REQUESTER_B, 10'h050,
                                                       1'b1, 32'h0, 32'h0004_0000), 0);
    classify_after_write("message by ID", message(ROUTE_BY_ID, CODE_VENDOR_1, REQUESTER_B, 10'h051), 0);
    classify_after_write("broadcast message", message(ROUTE_BROADCAST, CODE_VENDOR_1, REQUESTER_B, 10'h052), 0);
    classify_after_write("gathered message", message(ROUTE_GATHER, CODE_VENDOR_1, REQUESTER_B, 10'h053), 0);
    classify_after_write("message with routing 110", raw(FMT_4DW, 5'b10110, REQUESTER_B, 10'h054), 0);
    classify_after_write("message with routing 111", raw(FMT_4DW_DATA, 5'b10111, REQUESTER_B, 10'h055), 0);
    classify_after_write("local message", message(ROUTE_LOCAL, CODE_VENDOR_1, REQUESTER_B, 10'h056), -1);
    classify_after_write("local message with data", message(ROUTE_LOCAL, CODE_VENDOR_1, REQUESTER_B, 10'h057, 1'b1),
                         -1);
    classify_after_write("type 0 configuration read", config_request(1'b0, 1'b0, REQUESTER_B, 10'h058, 16'h0200,
                                                                     10'h001), -1);
    classify_after_write("prefix", prefix(5'b10001, 32'h0000_0001), -1);
    classify_after_write("format 101", raw(3'b101, 5'b00000, REQUESTER_B, 10'h059), -1);
    classify_after_write("format 111", raw(3'b111, 5'b01010, REQUESTER_B, 10'h05A), -1);
    classify_after_write("write type 00001", raw(FMT_3DW_DATA, 5'b00001, REQUESTER_B, 10'h05B), -1);
    classify_after_write("4 DW I/O", raw(FMT_4DW, TYPE_IO, REQUESTER_B, 10'h05C), -1);
    classify_after_write("4 DW type 1 configuration", raw(FMT_4DW_DATA, TYPE_CONFIG1, REQUESTER_B, 10'h05D), -1);
    classify_after_write("AtomicOp without data", raw(FMT_3DW, TYPE_SWAP, REQUESTER_B, 10'h05E), -1);
    classify_after_write("AtomicOp type 01111", raw(FMT_3DW_DATA, 5'b01111, REQUESTER_B, 10'h05F), -1);
    classify_after_write("4 DW completion", raw(FMT_4DW_DATA, TYPE_COMPLETION, REQUESTER_B, 10'h060), -1);
    classify_after_write("3 DW message", raw(FMT_3DW, 5'b10000, REQUESTER_B, 10'h061), -1);
    classify_after_write("3 DW message with data", raw(FMT_3DW_DATA, 5'b10010, REQUESTER_B, 10'h062), -1);
    classify_after_write("type 00011", raw(FMT_3DW, 5'b00011, REQUESTER_B, 10'h063), -1);
    classify_after_write("type 11000", raw(FMT_4DW, 5'b11000, REQUESTER_B, 10'h064), -1);
    classify_after_write("type 00110", raw(FMT_3DW, 5'b00110, REQUESTER_B, 10'h065), -1);

    // Skip registers
    set_skip(0, {1'b1, 8'hFF, FMT_3DW, TYPE_MEMORY});
    classify_after_write("3 DW read skipped by SKIP0", memory_read(REQUESTER_B, 10'h066, 64'h0000_0000_0005_0000),
                         -1);
    classify_after_write("4 DW read beside SKIP0", memory_read(REQUESTER_B, 10'h067, 64'h0000_0001_0005_0000), 1);
    set_skip(0, {1'b0, 8'hFF, FMT_3DW, TYPE_MEMORY});
    classify_after_write("SKIP0 disabled", memory_read(REQUESTER_B, 10'h068, 64'h0000_0000_0005_0040), 1);
    set_skip(1, {1'b1, 8'h1F, 3'b000, TYPE_COMPLETION});
    classify_after_write("completions skipped by SKIP1 type mask", completion(COMPLETER, REQUESTER_C, 10'h069,
                                                                            13'd64), -1);
    classify_after_write("locked completion beside SKIP1", completion(COMPLETER, REQUESTER_C, 10'h06A, 13'd64, 1'b1,
                                                                    1'b0, 1'b0, 1'b1), 2);
    set_skip(1, {1'b1, 8'hE0, FMT_4DW_DATA, 5'b00000});
    void'(add(memory_write(REQUESTER_A, 10'h06B, 64'h0000_0001_0006_0000)));
    void'(add(posted(REQUESTER_A)));
    void'(add(memory_write(REQUESTER_A, 10'h06C, 64'h0000_0001_0006_0040)));
    play("4 DW writes skipped by SKIP1 format mask", "0|1|2", "2|1|0", "");
    set_skip(1, 17'h0);
    set_skip(0, {1'b1, 8'h00, 8'h5A});
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("SKIP0 with an empty mask skips everything", "0|1", "1|0", "");
    set_skip(0, {1'b1, 8'h01, 8'h01});
    classify_after_write("SKIP0 on the low type bit", memory_read(REQUESTER_B, 10'h06D, 64'h0000_0000_0007_0000, 10'd1,
                                                                 1'b0, 1'b0, 1'b1), -1);
    classify_after_write("SKIP0 on the low type bit, miss", memory_read(REQUESTER_B, 10'h06E,
                                                                       64'h0000_0000_0007_0040), 1);
    set_skip(0, 17'h0);
    classify_after_write("skip registers off", memory_read(REQUESTER_B, 10'h06F, 64'h0000_0000_0007_0080), 1);

    // Skip registers on lane 1 of both taps: matching reads are skipped, the writes beside them are checked
    for (int which = 0; which < 2; which++) begin
      set_skip(which, {1'b1, 8'hFF, FMT_3DW, TYPE_MEMORY});
      void'(add(posted(REQUESTER_A)));
      void'(add(read(REQUESTER_B)));
      void'(add(posted(REQUESTER_A)));
      void'(add(read(REQUESTER_B)));
      void'(add(memory_read(REQUESTER_B, 10'(10'h070 + which), 64'h0000_0001_0008_0000)));
      play($sformatf("SKIP%0d on lane 1", which), "0|_ 1|_ 2|3 4", "_ 1|_ 2|_ 3|_ 4|0", "2>0/0 4>0/1");
      void'(add(posted(REQUESTER_A)));
      void'(add(read(REQUESTER_B)));
      void'(add(posted(REQUESTER_A)));
      play($sformatf("SKIP%0d on lane 1, writes on lane 0", which), "0 1|2", "2 1|_ 0", "2>0/0");
      set_skip(which, 17'h0);
    end
  endtask

  // VIOLATION STREAM
  task automatic test_stream();
    header_t held;
    int held_id;
    longint last;
    longint baseline;
    int records;

    // One held posted write: both lanes violate against it every cycle
    held = posted(REQUESTER_A);
    held_id = next_id++;
    put(1'b0, cycle + 2, 1'b0, held, 16'h0, held_id);
    baseline = model.count[VIOLATIONS];
    records = log_records.size();
    last = posted_stream(cycle + 30, 240, 2, 24, REQUESTER_A);
    wait_until(last + 2);
    drain();
    if (model.count[VIOLATIONS] - baseline != 240)
      fail($sformatf("bench self-check: %0d violations for 240 headers behind a held write",
                     model.count[VIOLATIONS] - baseline));
    note($sformatf("held write with ready high: 240 violations in %0d records", log_records.size() - records));

    // Ready low until the log is full and a waiting record saturates its merge count
    ready_mode = 1;
    saturated_records = 0;
    last = posted_stream(cycle + 4, 1600, 2, 24, REQUESTER_A);
    wait_until(last + 40);
    check_log_full();
    ready_mode = 0;
    drain(4000);
    if (saturated_records == 0)
      fail("no record reached the merge count of 255 while the log was full");
    note($sformatf("held write with ready low: %0d records so far", log_records.size()));

    // Release the held write
    put(1'b1, cycle + 2, 1'b0, held, 16'h0, held_id);
    wait_cycles(30);

    unmatched_at_full_fifo();

    // Distinct j in every cycle with ready low: the FIFO and the log fill and violations are dropped
    ready_mode = 1;
    last = pair_stream(cycle + 4, 600, 1, 24);
    wait_until(last + 20);
    check_log_full();
    ready_mode = 0;
    last = pair_stream(cycle + 4, 40, 5, 24);
    wait_until(last + 2);
    drain(4000);
    note($sformatf("drop phase: %0d violations dropped by the model's count", model.count[VIOLATIONS_DROPPED]));

    // Two new records in one cycle while the FIFO fills: a write and a read pass the same older write
    ready_mode = 1;
    last = double_stream(cycle + 4, 300, 24);
    wait_until(last + 20);
    ready_mode = 0;
    last = double_stream(cycle + 4, 30, 24);
    wait_until(last + 2);
    drain(4000);

    // Bursts of one to three records with ready high stay within 12 cycles
    for (int round = 0; round < 3; round++) begin
      void'(add(posted(REQUESTER_A)));
      void'(add(completion_piece(REQUESTER_B, 10'(10'h100 + round), 128)));
      void'(add(posted(REQUESTER_A)));
      void'(add(completion_piece(REQUESTER_B, 10'(10'h100 + round), 64, 1'b1)));
      void'(add(read(REQUESTER_A)));
      play("burst of three", "0|1|2|3|4", "3 2|4|0 1", "3>1/3 2>0/0 4>0/1");
      void'(add(posted(REQUESTER_A)));
      void'(add(posted(REQUESTER_A)));
      void'(add(completion_piece(REQUESTER_B, 10'(10'h110 + round), 128)));
      void'(add(completion_piece(REQUESTER_B, 10'(10'h110 + round), 64, 1'b1)));
      play("burst of two", "0|1|2|3", "1 3|0 2", "1>0/0 3>2/3");
    end
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    void'(add(read(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    void'(add(read(REQUESTER_A)));
    play("burst of four", "0|1|2|3|4|5", "1 2|0 4|5|3", "1>0/0 2>0/1 4>3/0 5>3/1");

    // Ready patterns
    ready_mode = 2;
    ready_percent = 40;
    last = pair_stream(cycle + 4, 120, 3, 24);
    wait_until(last + 2);
    drain(3000);
    ready_mode = 3;
    ready_percent = 5;
    last = pair_stream(cycle + 4, 60, 2, 24);
    wait_until(last + 2);
    drain(3000);
    ready_mode = 0;

    // Log readout, also while the logger sends
    check_log_slots(log_records.size() - 6, 6);
    latency_checks = 1'b0;
    last = pair_stream(cycle + 4, 60, 2, 24);
    check_log_slots(log_records.size() - 4, 4);
    wait_until(last + 2);
    drain();
    latency_checks = 1'b1;
    check_log_slots(log_records.size() - 3, 3);
  endtask

  // Records come one every four cycles, slower than the log takes them, so none is dropped while the log and the
  // FIFO fill. Past 256 + 8 records only the stream's read-ahead, two at most, can leave room.
  task automatic unmatched_at_full_fifo();
    longint baseline[COUNTERS];
    longint later[COUNTERS];
    longint last;
    int first_record;
    int first_stray;
    int reports;
    int flagged;
    violation_t v;

    read_counters(baseline);
    first_record = log_records.size();
    ready_mode = 1;
    last = pair_stream(cycle + 4, 256 + 8, 4, 24);
    wait_until(last + 20);
    check_log_full();

    // Unmatched headers
    model.fifo_room = 2;
    first_stray = next_id;
    for (int i = 0; i < 6; i++)
      put(1'b1, cycle + 2 + 4 * i, 1'b0, posted(REQUESTER_C), 16'h0, next_id++);
    wait_cycles(40);
    model.fifo_room = -1;
    ready_mode = 0;
    drain();

    // The next record to enter the FIFO carries the lost flag
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("record after the dropped reports", "0|1", "1|0", "1>0/0");
    drain();

    reports = 0;
    flagged = 0;
    for (int i = first_record; i < log_records.size(); i++) begin
      v = unpack_violation(log_records[i]);
      if (v.kind == KIND_UNMATCHED)
        reports++;
      if (v.lost)
        flagged++;
    end
    v = unpack_violation(log_records[log_records.size() - 1]);
    if (log_records.size() - first_record != 264 + reports + 1 || !v.lost || flagged != 1)
      fail($sformatf("%0d records, %0d unmatched reports and %0d lost flags after the full FIFO, lost %0d on the last",
                     log_records.size() - first_record, reports, flagged, v.lost));
    read_counters(later);
    if (later[UNMATCHED] - baseline[UNMATCHED] != 6)
      fail($sformatf("UNMATCHED grew by %0d for 6 headers with no record", later[UNMATCHED] - baseline[UNMATCHED]));
    if (later[VIOLATIONS_DROPPED] - baseline[VIOLATIONS_DROPPED] != 6 - reports)
      fail($sformatf("VIOLATIONS_DROPPED grew by %0d with %0d of 6 unmatched reports sent",
                     later[VIOLATIONS_DROPPED] - baseline[VIOLATIONS_DROPPED], reports));
    note($sformatf("full FIFO: %0d of 6 unmatched reports sent, %0d dropped (headers from id %0d)", reports,
                   later[VIOLATIONS_DROPPED] - baseline[VIOLATIONS_DROPPED], first_stray));
  endtask

  // With ready held low long enough the log holds 256 records not yet sent
  task automatic check_log_full();
    bit [31:0] value;
    read_register(ADDRESS_LOG_STATUS, value);
    if (value[24:16] != 9'd256 || value[7:0] != value[15:8] || value[31:25] != 0)
      fail($sformatf("LOG_STATUS %08h with the log full while ready is held low", value));
  endtask

  // PENDING-MATCH TABLE
  task automatic deep_pass(input string label, input header_t h, input string expected, input bit lane = 1'b0);
    for (int i = 0; i < 70; i++)
      void'(add(posted(REQUESTER_B)));
    void'(add(h));
    play(label, {sequence_layout(0, 70, 2), lane ? "|_ 70" : "|70"},
         {lane ? "_ 70|" : "70|", sequence_layout(0, 70, 2)}, expected);
  endtask

  // Two headers whose records enter one queue together behind 70 writes, so they reach its head as a pair
  task automatic deep_pair(input string label, input header_t first, input header_t second, input string egress_head,
                           input string expected);
    for (int i = 0; i < 70; i++)
      void'(add(posted(REQUESTER_B)));
    void'(add(first));
    void'(add(second));
    play(label, {sequence_layout(0, 70, 2), "|70 71"}, {egress_head, "|", sequence_layout(0, 70, 2)}, expected);
  endtask

  function automatic header_t posted_key_bit(bit [15:0] requester, bit value);
    header_t h;
    header_info_t info;
    do begin
      h = posted(requester);
      info = decode(h, 17'h0, 17'h0);
    end while (info.key[0] != value);
    return h;
  endfunction

  // Address bit 6 is the lowest bit of a read's key
  function automatic header_t read_key_bit(bit [15:0] requester, bit value);
    int c;
    c = unique_count++;
    return memory_read(requester, 10'(c), {32'h0, 19'h2A800, 3'(c >> 10), 3'b000, value, 6'h00});
  endfunction

  // Headers whose key has every bit of requester and discriminator set, one per class
  function automatic header_t key_ones(bit [1:0] class_code);
    header_t h;
    header_info_t info;
    case (class_code)
      POSTED: h = memory_write(16'hFFFF, 10'h000, 64'h0000_0000_0003_DB10, 10'd1, 1'b1, 1'b0, 8'hFF);
      NON_POSTED: h = memory_read(16'hFFFF, 10'h3FF, 64'h0000_0000_0009_01C0);
      default: h = completion(COMPLETER, 16'hFFFF, 10'h3FF, 13'h1C0);
    endcase
    info = decode(h, 17'h0, 17'h0);
    if (info.key[28:0] != '1 || info.class_code != class_code)
      fail($sformatf("bench self-check: key %08h of class %0d is not all ones", info.key, class_code));
    return h;
  endfunction

  // Eight headers fill the table while their records wait behind 70 older ones. Records of the other two classes,
  // with all key bits set, wait at the heads of their own queues while the eight are claimed.
  task automatic full_table(input string label, input bit [1:0] older_class, input bit [1:0] waiting_class);
    string egress;
    for (int i = 0; i < 70; i++)
      case (older_class)
        POSTED: void'(add(posted(REQUESTER_B)));
        NON_POSTED: void'(add(read(REQUESTER_B)));
        default: void'(add(cpl(COMPLETER, REQUESTER_B)));
      endcase
    for (int i = 0; i < 8; i++)
      case (waiting_class)
        POSTED: void'(add(posted(REQUESTER_A, 1'b1)));
        NON_POSTED: void'(add(read(REQUESTER_A, 1'b0, 1'b1)));
        default: void'(add(cpl(COMPLETER, REQUESTER_A, 1'b1)));
      endcase
    for (int c = 0; c < 3; c++)
      if (2'(c) != waiting_class)
        void'(add(key_ones(2'(c))));
    egress = {sequence_layout(70, 8, 2), "|", sequence_layout(0, 70, 2), "|78 79"};
    play(label, sequence_layout(0, 80, 2), egress, "");
  endtask

  // Twelve reads queue behind 70 writes, which fill the window and the posted queue. The headers of the last eight
  // leave first, in reverse order, and fill the table with non-posted entries. Each entry must take its own record
  // at the non-posted queue's head while the posted queue's head holds a write.
  task automatic table_beside_posted_head(input string label);
    for (int i = 0; i < 70; i++)
      void'(add(posted(REQUESTER_B)));
    for (int i = 0; i < 12; i++)
      void'(add(read(REQUESTER_A, 1'b0, 1'b1)));
    play(label, sequence_layout(0, 82, 2),
         {"81 80|79 78|77 76|75 74|70 71|.|72 73|", sequence_layout(0, 70, 2)}, "");
  endtask

  // A completion with no record waits in the table behind a queued read. Once the read's header has taken it, the
  // only queued record is a younger write held at the posted queue's head by a window of stalled reads, so the
  // entry must expire. The write is stamped with TIME bit 9 set, half-way through the stamps that have it.
  task automatic expiry_beside_younger_write(input string label);
    header_t stalled[WINDOW_DEPTH];
    header_t blocker;
    header_t orphan;
    header_t younger;
    int base;
    int mark;
    longint start;
    longint orphan_at;
    longint younger_at;
    longint stamp;
    bit [31:0] status;
    string got;

    base = next_id;
    next_id += WINDOW_DEPTH + 3;
    mark = model.event_log.size();

    // TIME runs up to four cycles behind the bench's count of cycles since the reset
    start = cycle + 2;
    younger_at = start + WINDOW_DEPTH / 2 + 30;
    stamp = younger_at - core_release_cycle - 2;
    start += (768 - stamp % 1024 + 1024) % 1024;
    orphan_at = start + WINDOW_DEPTH / 2 + 24;
    younger_at = orphan_at + 6;

    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      stalled[i] = read(REQUESTER_B);
      put(1'b0, start + i / 2, 1'(i % 2), stalled[i], 16'h0, base + i);
    end
    blocker = read(REQUESTER_B);
    orphan = cpl(COMPLETER, REQUESTER_C, 1'b1);
    younger = posted(REQUESTER_A);
    put(1'b0, start + WINDOW_DEPTH / 2, 1'b0, blocker, 16'h0, base + WINDOW_DEPTH);
    put(1'b1, orphan_at, 1'b0, orphan, 16'h0, base + WINDOW_DEPTH + 1);
    put(1'b0, younger_at, 1'b0, younger, 16'h0, base + WINDOW_DEPTH + 2);
    put(1'b1, orphan_at + 20, 1'b0, blocker, 16'h0, base + WINDOW_DEPTH);

    wait_until(orphan_at + 150);
    read_register(ADDRESS_STATUS, status);
    if (status[11:8] != 0 || status[6:0] != 7'(WINDOW_DEPTH))
      fail($sformatf("%s: STATUS %08h shows %0d pending-match entries and %0d window records, expected 0 and %0d",
                     label, status, status[11:8], status[6:0], WINDOW_DEPTH));

    start = cycle + 2;
    for (int i = 0; i < WINDOW_DEPTH; i++)
      put(1'b1, start + i / 2, 1'(i % 2), stalled[i], 16'h0, base + i);
    put(1'b1, start + WINDOW_DEPTH / 2 + 10, 1'b0, younger, 16'h0, base + WINDOW_DEPTH + 2);
    wait_until(start + WINDOW_DEPTH / 2 + 30);
    got = describe_events(mark, base, next_id);
    if (got != $sformatf("%0d/4", WINDOW_DEPTH + 1))
      fail($sformatf("bench self-check, %s: model gives \"%s\"", label, got));
    scenarios_played++;
    drain();
    check_quiet_state();
  endtask

  // J is outstanding in the window when H, which never entered, leaves on egress lane h_lane in cycle 40. A read R
  // enters on the other lane offset cycles later, so only an R stamped before H makes H a header to check and hold.
  task automatic unmatched_beside_stamp(input bit h_lane, input int offset);
    localparam bit [15:0] OLDER = 16'h0418;
    localparam bit [15:0] STRAY = 16'h0420;
    localparam bit [15:0] READER = 16'h0430;
    longint baseline[COUNTERS];
    longint later[COUNTERS];
    header_t older;
    header_t stray;
    header_t request;
    string label;
    longint start;
    int mark;
    int base;
    int violations;
    int reports;
    bit checked;
    violation_t v;

    label = $sformatf("header without a match on lane %0d, read entering %0d cycles after it", h_lane, offset);
    checked = offset < 0;
    older = memory_write(OLDER, 10'd1, 64'h0000_0000_0060_0000, 10'd16, 1'b0, 1'b0, 8'hFF);
    stray = memory_write(STRAY, 10'd2, 64'h0000_0000_0061_0000, 10'd16, 1'b0, 1'b0, 8'hFF);
    request = memory_read(READER, 10'd3, 64'h0000_0000_0062_0000);
    read_counters(baseline);
    mark = log_records.size();
    base = next_id;
    next_id += 3;
    start = cycle + 2;
    put(1'b0, start, 1'b0, older, 16'h0, base);
    put(1'b1, start + 40, h_lane, stray, 16'h0, base + 1);
    put(1'b0, start + 40 + offset, !h_lane, request, 16'h0, base + 2);
    put(1'b1, start + 70, 1'b0, request, 16'h0, base + 2);
    put(1'b1, start + 80, 1'b0, older, 16'h0, base);
    wait_until(start + 100);
    drain();
    read_counters(later);

    // R passes J in every case, and H is checked only beside an older R
    expect_growth(label, "CHECKED", baseline[CHECKED], later[CHECKED], checked ? 3 : 2);
    expect_growth(label, "VIOLATIONS", baseline[VIOLATIONS], later[VIOLATIONS], checked ? 2 : 1);
    expect_growth(label, "UNMATCHED", baseline[UNMATCHED], later[UNMATCHED], 1);
    expect_growth(label, "UNCHECKED", baseline[UNCHECKED], later[UNCHECKED], 0);
    pick_records(mark, STRAY);
    violations = 0;
    reports = 0;
    foreach (picked[i]) begin
      v = unpack_violation(picked[i]);
      if (unmatched_report(picked[i], h_lane))
        reports++;
      else if (checked && v.kind == 4'd0 && v.unconfirmed && v.count == 0 && v.h_lane == h_lane &&
               v.j_requester == OLDER && v.j_lane == 1'b0 && v.h_time - v.j_time == 32'd40)
        violations++;
      else
        fail($sformatf("%s: unexpected record for H: %s", label, describe_violation(picked[i])));
    end
    if (reports != 1 || violations != (checked ? 1 : 0))
      fail($sformatf("%s: H gave %0d unmatched reports and %0d unconfirmed violations, expected 1 and %0d", label,
                     reports, violations, checked ? 1 : 0));
    pick_records(mark, READER);
    v = unpack_violation(picked.size() == 1 ? picked[0] : 128'h0);
    if (picked.size() != 1 || v.kind != 4'd1 || v.unconfirmed || v.j_requester != OLDER ||
        v.h_time - v.j_time != 32'd70)
      fail($sformatf("%s: R gave %0d records, expected one kind-1 violation against J", label, picked.size()));
    scenarios_played++;
  endtask

  // Writes Wi enter one per cycle and leave in order 10 cycles later, 14 from W30 on, which leaves egress lane 0
  // free in cycles 40 to 43. There eight writes that never entered fill the table, and X, a write with RO, enters
  // in cycle x_ingress on lane 1 and leaves in cycle x_egress on lane 0.
  task automatic forwarded_beside_full_table(input string label, input int x_ingress, input int x_egress);
    localparam bit [15:0] WRITER = 16'h0408;
    localparam bit [15:0] DEVICE = 16'h0438;
    localparam bit [15:0] FORWARDED = 16'h0440;
    longint baseline[COUNTERS];
    longint later[COUNTERS];
    header_t forwarded;
    longint start;
    int mark;
    int base;
    int merged;
    int reports;
    bit [31:0] named;
    violation_t v;

    read_counters(baseline);
    mark = log_records.size();
    base = next_id;
    next_id += 129;
    start = cycle + 2;
    for (int i = 0; i < 120; i++) begin
      header_t w;
      longint leaves;
      w = memory_write(WRITER, 10'(i), 64'h0000_0000_0090_0000 + 64'(64 * i), 10'd16, 1'b0, 1'b0, 8'hFF);
      leaves = i < 30 ? i + 10 : i + 14;
      put(1'b0, start + i, 1'b0, w, 16'h0, base + i);
      put(1'b1, start + leaves, leaves == x_egress, w, 16'h0, base + i);
    end
    for (int i = 0; i < 8; i++)
      put(1'b1, start + 40 + i / 2, 1'(i % 2),
          memory_write(DEVICE, 10'(i), 64'h0000_0000_0098_0000 + 64'(64 * i), 10'd16, 1'b0, 1'b0, 8'hFF), 16'h0,
          base + 120 + i);
    forwarded = memory_write(FORWARDED, 10'd0, 64'h0000_0000_0099_0000, 10'd16, 1'b1, 1'b0, 8'hFF);
    put(1'b0, start + x_ingress, 1'b1, forwarded, 16'h0, base + 128);
    put(1'b1, start + x_egress, 1'b0, forwarded, 16'h0, base + 128);
    wait_until(start + 140);
    drain();

    // Window and table empty once the eight entries have expired
    check_quiet_state();
    read_counters(later);

    // X is checked and held, and only the eight headers give records
    expect_growth(label, "UNCHECKED", baseline[UNCHECKED], later[UNCHECKED], 0);
    expect_growth(label, "CHECKED", baseline[CHECKED], later[CHECKED], 129);
    expect_growth(label, "VIOLATIONS", baseline[VIOLATIONS], later[VIOLATIONS], 8);
    expect_growth(label, "UNMATCHED", baseline[UNMATCHED], later[UNMATCHED], 8);
    for (int i = mark; i < log_records.size(); i++) begin
      v = unpack_violation(log_records[i]);
      if (v.kind != KIND_UNMATCHED && v.j_requester == FORWARDED)
        fail($sformatf("%s: violation names X: %s", label, describe_violation(log_records[i])));
    end
    pick_records(mark, DEVICE);
    merged = 0;
    reports = 0;
    named = 32'h0;
    foreach (picked[i]) begin
      v = unpack_violation(picked[i]);
      if (v.kind == KIND_UNMATCHED) begin
        if (unmatched_report(picked[i], v.h_lane))
          reports++;
        else
          fail($sformatf("%s: malformed unmatched report %s", label, describe_violation(picked[i])));
      end else if (v.kind == 4'd0 && v.unconfirmed && v.j_requester == WRITER && v.j_lane == 1'b0 &&
                   v.h_time - v.j_time >= 32'd10 && v.h_time - v.j_time <= 32'd13 &&
                   (merged == 0 || v.j_time == named)) begin
        merged += 1 + v.count;
        named = v.j_time;
      end else begin
        fail($sformatf("%s: unexpected record for a header without a record: %s", label,
                       describe_violation(picked[i])));
      end
    end
    if (merged != 8 || reports != 8)
      fail($sformatf("%s: %0d unconfirmed violations against W30 and %0d unmatched reports, expected 8 and 8", label,
                     merged, reports));
    if (picked.size() != log_records.size() - mark)
      fail($sformatf("%s: %0d records from the forwarded writes, expected none", label,
                     log_records.size() - mark - picked.size()));

    // X's record never enters the window, so nothing times out
    wait_until(start + x_ingress + 460);
    read_counters(later);
    expect_growth(label, "TIMEOUTS", baseline[TIMEOUTS], later[TIMEOUTS], 0);
    scenarios_played++;
  endtask

  // Forwarded writes pass a held write J on egress lane 0 in every cycle, and writes of the device's own, which never
  // entered, leave beside them on lane 1. Every header breaks rule 0 against J, so no result slot is free for an
  // unmatched report while both lanes run. Each own header waits in the table behind the forwarded records still
  // queued and expires a few cycles later. Once eight entries and eight report places are taken, every further own
  // header takes an expired entry and its report is dropped. Forwarded writes then keep lane 1 busy while the
  // counters are read, and the reports leave once both lanes are quiet.
  task automatic reports_dropped_under_load(input int own_count);
    localparam bit [15:0] HELD = 16'h0448;
    localparam bit [15:0] FORWARDED = 16'h0450;
    localparam bit [15:0] DEVICE = 16'h0458;
    localparam int LATENCY = 12;
    localparam int HELD_REPORTS = 16;            // table entries and report places
    localparam int TAIL = 400;                   // cycles of lane 1 traffic after the own headers
    longint baseline[COUNTERS];
    longint later[COUNTERS];
    longint loaded_dropped;
    longint loaded_unmatched;
    longint loaded_unchecked;
    longint fifo_dropped;
    header_t held;
    header_t h;
    header_info_t info;
    bit [30:0] own_key[$];
    bit own_seen[$];
    longint start;
    longint own_start;
    longint quiet_from;
    longint header_cycle;
    int held_id;
    int forwarded_count;
    int mark;
    int loaded_mark;
    int reports;
    int received;
    int loaded_flags;
    int later_flags;
    int early_flags;
    int missing_violations;
    int own;
    bit [31:0] value_word;
    violation_t v;

    read_counters(baseline);
    if (!model.offset_known)
      fail("bench: time stamp offset unknown before the report drop test");
    mark = log_records.size();
    model_live = 1'b0;
    stream_free = 1'b1;

    // Traffic
    start = cycle + 2;
    own_start = start + 4 + LATENCY + 4;
    quiet_from = own_start + own_count + TAIL;
    held = memory_write(HELD, 10'd0, 64'h0000_0000_00A0_0000, 10'd16, 1'b0, 1'b0, 8'hFF);
    held_id = next_id++;
    put(1'b0, start, 1'b0, held, 16'h0, held_id);
    forwarded_count = 0;
    for (longint at = start + 4 + LATENCY; at < quiet_from; at++)
      for (int lane = 0; lane < 2; lane++) begin
        if (lane == 1 && at < own_start + own_count)
          continue;
        h = posted(FORWARDED);
        put(1'b0, at - LATENCY, lane[0], h, 16'h0, next_id);
        put(1'b1, at, lane[0], h, 16'h0, next_id);
        next_id++;
        forwarded_count++;
      end
    for (int k = 0; k < own_count; k++) begin
      h = posted(DEVICE);
      info = decode(h, model.skip0, model.skip1);
      own_key.push_back(info.key);
      own_seen.push_back(1'b0);
      put(1'b1, own_start + k, 1'b1, h, 16'h0, next_id++);
    end
    put(1'b1, quiet_from + 10, 1'b0, held, 16'h0, held_id);

    // Counters while both lanes still run, before any report can leave
    wait_until(own_start + own_count + 20);
    read_register(ADDRESS_COUNTERS + 16'(VIOLATIONS_DROPPED), value_word);
    loaded_dropped = longint'(value_word) - baseline[VIOLATIONS_DROPPED];
    read_register(ADDRESS_COUNTERS + 16'(UNMATCHED), value_word);
    loaded_unmatched = longint'(value_word) - baseline[UNMATCHED];
    read_register(ADDRESS_COUNTERS + 16'(UNCHECKED), value_word);
    loaded_unchecked = longint'(value_word) - baseline[UNCHECKED];
    loaded_mark = log_records.size();
    if (cycle >= quiet_from)
      fail("bench: counter reads outlasted the loaded stretch");
    wait_until(quiet_from + 20);
    drain();
    read_counters(later);
    check_quiet_state();

    // Records: violations against J, and unmatched reports of own headers
    reports = 0;
    received = 0;
    loaded_flags = 0;
    later_flags = 0;
    early_flags = 0;
    for (int i = mark; i < log_records.size(); i++) begin
      v = unpack_violation(log_records[i]);
      header_cycle = longint'(v.h_time) - model.time_offset;
      if (v.lost) begin
        if (i < loaded_mark)
          loaded_flags++;
        else
          later_flags++;
        if (header_cycle < own_start + HELD_REPORTS - 1)
          early_flags++;
      end
      if (v.kind == 4'd0 && v.j_requester == HELD && v.j_lane == 1'b0 &&
          v.j_time == 32'(start + model.time_offset) && v.count != 8'd255 &&
          (v.h_key[28:13] == FORWARDED || (v.h_key[28:13] == DEVICE && v.unconfirmed))) begin
        received += 1 + v.count;
        continue;
      end
      own = -1;
      foreach (own_key[k])
        if (own_key[k] == v.h_key && v.h_time == 32'(own_start + k + model.time_offset))
          own = k;
      if (unmatched_report(log_records[i], 1'b1) && own >= 0 && !own_seen[own]) begin
        own_seen[own] = 1'b1;
        reports++;
      end else begin
        fail($sformatf("report drop test: unexpected record %s", describe_violation(log_records[i])));
      end
    end

    // Every own header is checked, then reported or counted as dropped
    expect_growth("report drop test", "UNCHECKED", baseline[UNCHECKED], later[UNCHECKED], 0);
    expect_growth("report drop test", "UNMATCHED", baseline[UNMATCHED], later[UNMATCHED], own_count);
    expect_growth("report drop test", "CHECKED", baseline[CHECKED], later[CHECKED], forwarded_count + own_count + 1);
    expect_growth("report drop test", "VIOLATIONS", baseline[VIOLATIONS], later[VIOLATIONS],
                  forwarded_count + own_count);
    expect_growth("report drop test", "TIMEOUTS", baseline[TIMEOUTS], later[TIMEOUTS], 0);
    missing_violations = forwarded_count + own_count - received;
    expect_growth("report drop test", "VIOLATIONS_DROPPED", baseline[VIOLATIONS_DROPPED], later[VIOLATIONS_DROPPED],
                  own_count - reports + missing_violations);

    // Reports dropped in the table while no slot was free
    if (loaded_unchecked != 0)
      fail($sformatf("report drop test: UNCHECKED grew by %0d while loaded", loaded_unchecked));
    if (loaded_dropped != own_count - HELD_REPORTS || loaded_unmatched != loaded_dropped)
      fail($sformatf("report drop test: VIOLATIONS_DROPPED grew by %0d and UNMATCHED by %0d while loaded, expected %0d",
                     loaded_dropped, loaded_unmatched, own_count - HELD_REPORTS));
    if (loaded_dropped < 1)
      fail("report drop test: no report was dropped in the table");

    // Lost flags follow the drops. The first drop comes with the 17th own header, so a record of a header that left
    // before the 16th carries none.
    fifo_dropped = later[VIOLATIONS_DROPPED] - baseline[VIOLATIONS_DROPPED] - loaded_dropped;
    if (loaded_flags == 0)
      fail("report drop test: no record after the reports dropped in the table carries the lost flag");
    if (early_flags != 0)
      fail($sformatf("report drop test: %0d records of headers before the first drop carry the lost flag",
                     early_flags));
    if (loaded_flags + later_flags > later[VIOLATIONS_DROPPED] - baseline[VIOLATIONS_DROPPED])
      fail($sformatf("report drop test: %0d lost flags for %0d drops", loaded_flags + later_flags,
                     later[VIOLATIONS_DROPPED] - baseline[VIOLATIONS_DROPPED]));
    note($sformatf("report drops: %0d own headers, %0d reported, %0d dropped in the table, %0d at the FIFO, %0d violations missing, lost flags %0d loaded and %0d later",
                   own_count, reports, loaded_dropped, fifo_dropped, missing_violations, loaded_flags, later_flags));

    // The next record carries the lost flag if a report was dropped at the FIFO after the last one taken
    adopt_counters();
    adopt_trace();
    resume_model();
    mark = log_records.size();
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("record after the report drops", "0|1", "1|0", "1>0/0");
    drain();
    if (fifo_dropped > 0 && later_flags == 0 &&
        !(log_records.size() > mark && unpack_violation(log_records[mark]).lost))
      fail($sformatf("report drop test: %0d reports dropped at the FIFO and no later record carries the lost flag",
                     fifo_dropped));
    scenarios_played++;
  endtask

  // Each case sends a write W whose egress comes 1 to 12 cycles after its ingress
  task automatic append_sweep(input string label, input bit with_held);
    header_t held;
    int held_id;
    int mark;
    int base;
    string expected;
    string got;
    held = posted(REQUESTER_A);
    held_id = next_id++;
    base = held_id;
    mark = model.event_log.size();
    expected = "";
    if (with_held) begin
      put(1'b0, cycle + 2, 1'b0, held, 16'h0, held_id);
      wait_cycles(30);
    end
    for (int lane = 0; lane < 2; lane++)
      for (int latency = 1; latency <= 12; latency++) begin
        header_t w;
        header_t companion;
        longint at;
        int w_id;
        w = posted(REQUESTER_A);
        companion = cpl(COMPLETER, REQUESTER_B, 1'b1);
        w_id = next_id;
        at = cycle + 2;
        put(1'b0, at, lane[0], w, 16'h0, w_id);
        put(1'b0, at, !lane[0], companion, 16'h0, w_id + 1);
        put(1'b1, at + latency, lane[0], w, 16'h0, w_id);
        put(1'b1, at + 30, 1'b0, companion, 16'h0, w_id + 1);
        next_id += 2;
        if (with_held) begin
          string token;
          token = $sformatf("%0d>0/0", w_id - base);
          if (latency == 1)
            token = {token, "u"};
          expected = expected == "" ? token : {expected, " ", token};
        end
        wait_cycles(44);
      end
    if (with_held) begin
      put(1'b1, cycle + 2, 1'b0, held, 16'h0, held_id);
      wait_cycles(20);
    end
    got = describe_events(mark, base, next_id);
    if (got != expected)
      fail($sformatf("bench self-check, %s: model gives \"%s\", worked out \"%s\"", label, got, expected));
  endtask

  task automatic test_pending();
    string layout;
    string expected;
    bit [31:0] value;

    // A header without a match beside a record stamped near its own egress
    for (int lane = 0; lane < 2; lane++)
      for (int offset = -2; offset <= 2; offset++)
        unmatched_beside_stamp(lane[0], offset);

    // Headers of the device's own fill the table beside a forwarded write, from a core reset
    start_core_reset();
    wait_cycles(20);
    end_core_reset();
    read_after_reset(ADDRESS_CONTROL, value);
    resume_model();
    set_timeout(400);
    forwarded_beside_full_table("write with RO leaves beside eight headers without a record", 43, 44);
    forwarded_beside_full_table("write with RO leaves two cycles after its ingress", 43, 45);
    forwarded_beside_full_table("write with RO leaves three cycles after its ingress", 43, 46);
    forwarded_beside_full_table("write with RO enters and leaves a cycle later", 44, 45);
    set_timeout(TIMEOUT_DEFAULT);

    // Deep passes: the header's record is still queued behind 70 older records
    deep_pass("completion with RO passes 70 writes", cpl(COMPLETER, REQUESTER_C, 1'b1), "");
    deep_pass("write passes 70 writes", posted(REQUESTER_C), "70>0/0u");
    deep_pass("read passes 70 writes", read(REQUESTER_C), "70>0/1u");
    deep_pass("completion passes 70 writes", cpl(COMPLETER, REQUESTER_C), "70>0/2u");

    // Table entries keep the whole key, on either lane and with either value of its lowest bit
    for (int lane = 0; lane < 2; lane++)
      for (int value = 0; value < 2; value++) begin
        deep_pass($sformatf("write passes 70 writes, lane %0d, key bit 0 at %0d", lane, value),
                  posted_key_bit(REQUESTER_C, value[0]), "70>0/0u", lane[0]);
        deep_pass($sformatf("read passes 70 writes, lane %0d, key bit 0 at %0d", lane, value),
                  read_key_bit(REQUESTER_C, value[0]), "70>0/1u", lane[0]);
        deep_pass($sformatf("completion passes 70 writes, lane %0d, key bit 0 at %0d", lane, value),
                  completion_piece(REQUESTER_C, 10'(10'h1C0 + 2 * lane + value), value ? 64 : 128), "70>0/2u",
                  lane[0]);
      end

    // Two headers without a match whose records are the first and second at a queue head
    deep_pair("two writes pass 70 writes in one cycle", posted_key_bit(REQUESTER_C, 1'b0),
              posted_key_bit(REQUESTER_C, 1'b1), "70 71", "70>0/0u 71>0/0u");
    deep_pair("two writes pass 70 writes, lanes swapped", posted_key_bit(REQUESTER_C, 1'b1),
              posted_key_bit(REQUESTER_C, 1'b0), "71 70", "71>0/0u 70>0/0u");
    deep_pair("two writes pass 70 writes in two cycles", posted(REQUESTER_C), posted(REQUESTER_C), "70|71",
              "70>0/0u 71>0/0u");
    deep_pair("two reads pass 70 writes in one cycle", read_key_bit(REQUESTER_C, 1'b1),
              read_key_bit(REQUESTER_C, 1'b0), "70 71", "70>0/1u 71>0/1u");
    deep_pair("two completions pass 70 writes in one cycle", cpl(COMPLETER, REQUESTER_C),
              cpl(COMPLETER, REQUESTER_C), "71 70", "71>0/2u 70>0/2u");

    // Every table entry in use, for each class
    full_table("eight writes wait behind 70 writes", POSTED, POSTED);
    full_table("eight reads wait behind 70 completions", COMPLETION, NON_POSTED);
    full_table("eight completions wait behind 70 reads", NON_POSTED, COMPLETION);
    table_beside_posted_head("eight reads claimed from the table beside a posted queue head");

    // An entry expires once the only queued record is younger than its header
    expiry_beside_younger_write("entry expires beside a younger write at the posted queue head");

    // Unmatched reports dropped in the table while both result slots stay in use
    reports_dropped_under_load(24);

    // A pass beyond the window is checked against the oldest records only
    for (int i = 0; i < WINDOW_DEPTH; i++)
      void'(add(read(REQUESTER_B)));
    void'(add(posted(REQUESTER_A)));
    void'(add(read(REQUESTER_A)));
    play("read passes a write behind a window of reads",
         {sequence_layout(0, WINDOW_DEPTH, 2), $sformatf("|%0d %0d", WINDOW_DEPTH, WINDOW_DEPTH + 1)},
         {$sformatf("%0d|", WINDOW_DEPTH + 1), sequence_layout(0, WINDOW_DEPTH + 1, 2)}, "");

    // A pass deep inside the window is seen and confirmed
    for (int i = 0; i < WINDOW_DEPTH - 4; i++)
      void'(add(read(REQUESTER_B)));
    void'(add(posted(REQUESTER_A)));
    void'(add(read(REQUESTER_A)));
    play("read passes a write near the window's end",
         {sequence_layout(0, WINDOW_DEPTH - 4, 2), $sformatf("|%0d %0d", WINDOW_DEPTH - 4, WINDOW_DEPTH - 3)},
         {$sformatf("%0d|", WINDOW_DEPTH - 3), sequence_layout(0, WINDOW_DEPTH - 3, 2)},
         $sformatf("%0d>%0d/1", WINDOW_DEPTH - 3, WINDOW_DEPTH - 4));

    // A header beyond the window sees the write in the window's last entry
    for (int i = 0; i < WINDOW_DEPTH - 1; i++)
      void'(add(read(REQUESTER_B)));
    void'(add(posted(REQUESTER_A)));
    void'(add(read(REQUESTER_A)));
    play("read beyond the window passes the write in its last entry",
         {sequence_layout(0, WINDOW_DEPTH + 1, 2)},
         {$sformatf("%0d|", WINDOW_DEPTH), sequence_layout(0, WINDOW_DEPTH, 2)},
         $sformatf("%0d>%0d/1u", WINDOW_DEPTH, WINDOW_DEPTH - 1));

    // Stalled reads fill the window while 20 writes pass them
    for (int i = 0; i < WINDOW_DEPTH; i++)
      void'(add(read(REQUESTER_B)));
    for (int i = 0; i < 20; i++)
      void'(add(posted(REQUESTER_A)));
    layout = "";
    for (int i = 0; i < 20; i++)
      layout = {layout, i == 0 ? "" : "|", (i % 2) ? "_ " : "", $sformatf("%0d", WINDOW_DEPTH + i)};
    play("20 writes pass a window of stalled reads", sequence_layout(0, WINDOW_DEPTH + 20, 2),
         {layout, "|", sequence_layout(0, WINDOW_DEPTH, 2)}, "");
    for (int i = 0; i < 64; i++)
      void'(add(read(REQUESTER_B)));
    for (int i = 0; i < 20; i++)
      void'(add(posted(REQUESTER_A)));
    layout = "";
    for (int i = 0; i < 20; i++)
      layout = {layout, i == 0 ? "" : "|", (i % 2) ? "_ " : "", $sformatf("%0d", 64 + i)};
    play("20 writes pass 64 stalled reads", sequence_layout(0, 84, 2), {layout, "|", sequence_layout(0, 64, 2)}, "");
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("in-order writes after the stalled reads", "0|1", "0|1", "");

    // Device latency under six cycles, in order, on both lanes and all classes
    expected = "";
    for (int i = 0; i < 48; i++) begin
      case (i % 3)
        0: void'(add(posted(REQUESTER_A)));
        1: void'(add(read(REQUESTER_B)));
        default: void'(add(cpl(COMPLETER, REQUESTER_C)));
      endcase
    end
    short_latency(48);

    // A reordering at short latency may be found or missed, never invented
    short_pairs();

    // The record is appended at every offset from the header's compare
    append_sweep("append sweep", 1'b0);
    append_sweep("append sweep behind a held write", 1'b1);
  endtask

  // Plays tlp[] in order with latencies of 2 to 4 cycles, three cycles apart
  task automatic short_latency(input int count);
    int base;
    int mark;
    string got;
    longint start;
    base = next_id;
    next_id += tlp.size();
    mark = model.event_log.size();
    start = cycle + 2;
    for (int i = 0; i < count; i++) begin
      longint at;
      at = start + 3 * i;
      put(1'b0, at, 1'(i % 2), tlp[i], 16'h0, base + i);
      put(1'b1, at + 2 + (i % 3), 1'((i / 2) % 2), tlp[i], 16'h0, base + i);
    end
    wait_until(start + 3 * count + 10);
    got = describe_events(mark, base, next_id);
    if (got != "")
      fail($sformatf("bench self-check, short latency: model gives \"%s\"", got));
    tlp.delete();
    scenarios_played++;
    wait_cycles(20);
  endtask

  // Each pair leaves swapped at latencies 3 and 4
  task automatic short_pairs();
    for (int p = 0; p < 4; p++) begin
      header_t first;
      header_t second;
      first = posted(REQUESTER_A);
      second = posted(REQUESTER_A);
      put(1'b0, cycle + 2, 1'b0, first, 16'h0, next_id);
      put(1'b0, cycle + 2, 1'b1, second, 16'h0, next_id + 1);
      put(1'b1, cycle + 5, 1'b0, second, 16'h0, next_id + 1);
      put(1'b1, cycle + 6, 1'b0, first, 16'h0, next_id);
      next_id += 2;
      wait_cycles(40);
    end
  endtask

  // TIMEOUT AND QUEUE OVERFLOW
  task automatic test_timeout();
    header_t late;
    header_t late_more[8];
    int late_id;
    int mark;
    int base;
    longint start;
    string got;

    set_timeout(300);

    // A record left alone is retired at the head of the window
    late = posted(REQUESTER_A);
    void'(add(late));
    play("record left to time out", "0", "", "", 0, 340);
    check_quiet_state();
    void'(add(late));
    play("header after its record timed out", "", "0", "0/4");

    // The header of a timed-out record while an older record is in flight
    late = posted(REQUESTER_A);
    late_id = next_id++;
    put(1'b0, cycle + 2, 1'b0, late, 16'h0, late_id);
    wait_cycles(330);
    base = next_id;
    mark = model.event_log.size();
    void'(add(read(REQUESTER_A)));
    void'(add(cpl(COMPLETER, REQUESTER_B)));
    void'(add(posted(REQUESTER_A)));
    start = cycle + 2;
    put(1'b0, start, 1'b0, tlp[0], 16'h0, base);
    put(1'b0, start + 1, 1'b1, tlp[1], 16'h0, base + 1);
    put(1'b0, start + 25, 1'b0, tlp[2], 16'h0, base + 2);
    put(1'b1, start + 26, 1'b0, late, 16'h0, late_id);
    put(1'b1, start + 60, 1'b0, tlp[0], 16'h0, base);
    put(1'b1, start + 61, 1'b1, tlp[1], 16'h0, base + 1);
    put(1'b1, start + 62, 1'b0, tlp[2], 16'h0, base + 2);
    next_id += 3;
    tlp.delete();
    wait_until(start + 80);
    got = describe_events(mark, late_id, next_id);
    if (got != "0/4")
      fail($sformatf("bench self-check, late header: model gives \"%s\"", got));
    drain();
    check_quiet_state();

    // Eight more such headers, then headers that need table entries
    base = next_id;
    for (int i = 0; i < 8; i++) begin
      late_more[i] = posted(REQUESTER_B);
      put(1'b0, cycle + 2 + i / 2, 1'(i % 2), late_more[i], 16'h0, base + i);
    end
    next_id += 8;
    wait_cycles(330);
    start = cycle + 2;
    for (int i = 0; i < 5; i++) begin
      header_t fresh;
      fresh = read(REQUESTER_C);
      put(1'b0, start + i, 1'b0, fresh, 16'h0, next_id);
      put(1'b1, start + 40 + i, 1'b0, fresh, 16'h0, next_id);
      next_id++;
    end
    for (int i = 0; i < 8; i++)
      put(1'b1, start + 1 + i / 2, 1'(i % 2), late_more[i], 16'h0, base + i);
    wait_until(start + 60);
    drain();
    check_quiet_state();
    for (int i = 0; i < 10; i++) begin
      header_t quick;
      quick = posted(REQUESTER_A);
      put(1'b0, cycle + 2, 1'(i % 2), quick, 16'h0, next_id);
      put(1'b1, cycle + 4, 1'(i % 2), quick, 16'h0, next_id);
      next_id++;
      wait_cycles(3);
    end
    drain();
    check_quiet_state();

    // A later TLP with the key of a pending header is not taken by that header's table entry
    for (int class_index = 0; class_index < 3; class_index++) begin
      header_t again;
      int again_id;
      header_t fresh;
      case (class_index)
        0: again = posted(REQUESTER_B);
        1: again = read(REQUESTER_B);
        default: again = cpl(COMPLETER, REQUESTER_B);
      endcase
      again_id = next_id;
      next_id += 3;
      put(1'b0, cycle + 2, 1'b0, again, 16'h0, again_id);
      wait_cycles(330);
      mark = model.event_log.size();
      fresh = read(REQUESTER_C);
      start = cycle + 2;
      put(1'b0, start, 1'b0, fresh, 16'h0, again_id + 1);
      put(1'b1, start + 1, 1'b0, again, 16'h0, again_id);
      put(1'b0, start + 6, 1'b1, again, 16'h0, again_id + 2);
      put(1'b1, start + 30, 1'b0, fresh, 16'h0, again_id + 1);
      put(1'b1, start + 40, 1'b1, again, 16'h0, again_id + 2);
      wait_until(start + 60);
      got = describe_events(mark, again_id, again_id + 3);
      if (got != "0/4")
        fail($sformatf("bench self-check, header of a timed-out record before its twin: model gives \"%s\"", got));
      drain();
    end
    check_quiet_state();

    // Queue overflow, with the queue filling on either lane parity
    overflow_round(0);
    overflow_round(1);
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("violation after the overflow", "0|1", "1|0", "1>0/0");
  endtask

  // Sends 20 writes more than the window and one class queue hold, the first lead of them one per cycle
  task automatic overflow_round(input int lead);
    longint baseline[COUNTERS];
    longint later[COUNTERS];
    longint overflows;
    longint start;
    bit [31:0] status;
    int capacity;
    set_timeout(TIMEOUT_DEFAULT);
    read_counters(baseline);
    model_live = 1'b0;
    stream_free = 1'b1;
    capacity = WINDOW_DEPTH + 256;
    start = cycle + 4;
    for (int i = 0; i < capacity + 20; i++) begin
      header_t fill;
      longint at;
      bit lane;
      fill = posted(REQUESTER_A);
      at = i < lead ? start + i : start + lead + (i - lead) / 2;
      lane = i < lead ? 1'b0 : 1'((i - lead) % 2);
      put(1'b0, at, lane, fill, 16'h0, next_id);
      if (i < capacity - 20)
        put(1'b1, at + 200, lane, fill, 16'h0, next_id);
      next_id++;
    end
    wait_until(start + 190);
    read_register(ADDRESS_STATUS, status);
    note($sformatf("STATUS with %0d records sent: %08h, %0d window records, full %0d", capacity + 20, status,
                   status[6:0], status[7]));
    if (status[6:0] != 7'(WINDOW_DEPTH) || !status[7])
      fail($sformatf("window holds %0d records with %0d outstanding", status[6:0], capacity + 20));
    read_counters(later);
    overflows = later[QUEUE_OVERFLOWS] - baseline[QUEUE_OVERFLOWS];
    note($sformatf("%0d writes sent, %0d dropped at the full queue", capacity + 20, overflows));
    if (overflows != 20)
      fail($sformatf("%0d records dropped at a full queue, expected 20", overflows));
    if (later[INGRESS_RECORDS] - baseline[INGRESS_RECORDS] != capacity + 20 &&
        later[INGRESS_RECORDS] - baseline[INGRESS_RECORDS] != capacity + 20 - overflows)
      fail($sformatf("INGRESS_RECORDS grew by %0d with %0d overflows",
                     later[INGRESS_RECORDS] - baseline[INGRESS_RECORDS], overflows));
    wait_until(start + 200 + capacity / 2);
    drain();
    set_timeout(100);
    wait_cycles(300);
    read_counters(later);
    if (later[TIMEOUTS] - baseline[TIMEOUTS] != 40 - overflows)
      fail($sformatf("%0d records timed out after the overflow, expected %0d", later[TIMEOUTS] - baseline[TIMEOUTS],
                     40 - overflows));
    if (later[UNMATCHED] != baseline[UNMATCHED] || later[VIOLATIONS] != baseline[VIOLATIONS] ||
        later[UNCHECKED] != baseline[UNCHECKED])
      fail("the overflow run gave violations, unmatched or unchecked headers");
    if (free_records.size() != 0)
      fail($sformatf("%0d violation records from in-order traffic through a full queue", free_records.size()));
    check_quiet_state();
    adopt_counters();
    adopt_trace();
    resume_model();
    set_timeout(TIMEOUT_DEFAULT);
  endtask

  // RESETS
  int ring_reset_delay = -1;

  // Releases the ring reset and sends a frame for a later node in each of the next six cycles. The first
  // frame that comes back through the node marks the end of its reset.
  task automatic release_ring_probing();
    longint release_cycle;
    int first;
    @(negedge ring_clk);
    #(0.2);
    ring_rst_n = 1'b1;
    release_cycle = ring_cycle;
    ring_probe_seen.delete();
    ring_node_reset = 1'b0;
    ring_probe = 1'b1;
    for (int i = 0; i < 6; i++)
      void'(ring_send({1'b0, 1'b0, 4'd1, 2'b00, 16'h5000 + 16'(i), 32'hB0B00000 + 32'(i)}));
    wait_ring(12);
    ring_probe = 1'b0;
    ring_probe_frames.delete();
    first = -1;
    for (int i = 0; i < 6; i++) begin
      bit seen;
      seen = 1'b0;
      foreach (ring_probe_seen[s])
        if (ring_probe_seen[s] == release_cycle + 1 + i)
          seen = 1'b1;
      if (seen && first < 0)
        first = i;
      if (!seen && first >= 0)
        fail($sformatf("frame %0d after the ring reset lost though frame %0d passed", i, first));
    end
    if (first < 0 || first > 2)
      fail($sformatf("ring node took no frame in the first three cycles after its reset (first %0d)", first));
    else if (ring_reset_delay < 0)
      ring_reset_delay = first;
    else if (first != ring_reset_delay)
      fail($sformatf("ring reset ended after %0d cycles, earlier after %0d", first, ring_reset_delay));
    note($sformatf("ring node takes frames from cycle %0d after its reset is released", first + 1));
  endtask

  // Releases the ring reset and sends a read in the first cycle in which the node takes frames
  task automatic release_ring_serving();
    longint release_cycle;
    int token;
    logic [55:0] frame;
    bit answered;
    @(negedge ring_clk);
    #(0.2);
    ring_rst_n = 1'b1;
    release_cycle = ring_cycle;
    while (ring_cycle < release_cycle + ring_reset_delay)
      @(posedge ring_clk);
    ring_node_reset = 1'b0;
    token = ring_send(request_frame(1'b0, ADDRESS_RING_ID, 32'h0));
    ring_wait(token, 40, frame, answered);
    if (!answered || frame[49:48] != STATUS_DONE || frame[31:0] != RING_IDENTITY)
      fail($sformatf("first request after the ring reset: answered %0d frame %014h", answered, frame));
  endtask

  task automatic core_reset_pulse(input real width_ns);
    model_live = 1'b0;
    stream_free = 1'b1;
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    offset_low = -(cycle + 4);
    offset_high = -cycle;
    model.core_reset();
    log_records.delete();
  endtask

  // A core reset at each point of a SKIP1 read, from before the node takes the request until after its answer. The
  // read answers 01 with the request's data while it is not yet done, and once it is done, the register's own value.
  task automatic core_reset_across_read();
    bit [31:0] value;
    bit [31:0] marker;
    bit answered;
    bit found_done;
    int reset_answers;
    int done_answers;
    int token;
    logic [55:0] frame;

    found_done = 1'b0;
    reset_answers = 0;
    done_answers = 0;
    for (int offset = 8; offset <= 64; offset += 2) begin
      marker = 32'h5EED0000 + 32'(offset);
      write_register(ADDRESS_SKIP1, 32'h0000A5C3);
      @(posedge ring_clk);
      token = ring_send(request_frame(1'b0, ADDRESS_SKIP1, marker));
      #(real'(offset));
      start_core_reset();
      wait_cycles(40);
      end_core_reset();
      ring_wait(token, 60, frame, answered);
      if (!answered) begin
        fail($sformatf("read of SKIP1 with a core reset %0d ns after its request was never answered", offset));
      end else if (frame[49:48] == STATUS_CORE_RESET && frame[31:0] == marker) begin
        reset_answers++;
        if (found_done)
          fail($sformatf("read of SKIP1 with a core reset %0d ns after its request answered 01, %s",
                         offset, "though an earlier reset found it done"));
      end else if (frame[49:48] == STATUS_DONE && frame[31:0] == 32'h0000A5C3) begin
        done_answers++;
        found_done = 1'b1;
      end else begin
        fail($sformatf("read of SKIP1 with a core reset %0d ns after its request: status %b data %08h, %s %08h",
                       offset, frame[49:48], frame[31:0], "expected 00 and 0000A5C3, or 01 and", marker));
      end
      read_after_reset(ADDRESS_SKIP1, value);
      if (value != 32'h0)
        fail($sformatf("SKIP1 %08h after a core reset during its read", value));
    end
    if (reset_answers == 0 || done_answers == 0)
      fail($sformatf("core resets across a read: %0d answered 01 and %0d done, both expected", reset_answers,
                     done_answers));
    note($sformatf("core resets across a read: %0d answered 01, %0d done", reset_answers, done_answers));
  endtask

  // With ready low and a new record in every cycle the log writes in every cycle, so a LOG_DATA0 read waits until the
  // records stop. A ring reset comes and goes during that read: a 0.5 ns pulse that ends just before a ring_clk edge
  // (mode 1) or one over three ring_clk edges (mode 2). Mode 0 has no reset and measures the read.
  task automatic ring_reset_in_long_read(input int mode, input bit [31:0] held_value, input bit [31:0] new_value);
    bit [31:0] value;
    bit [1:0] status;
    bit answered;
    longint last;
    longint sent;
    int token;
    logic [55:0] frame;

    set_timeout(held_value);
    ready_mode = 1;
    last = pair_stream(cycle + 4, 240, 1, 24);
    wait_until(cycle + 50);
    token = ring_send(request_frame(1'b0, ADDRESS_LOG_DATA0, 32'h10C0DA7A));
    sent = ring_cycle;
    wait_ring(6);

    case (mode)
      0: begin
        ring_wait(token, 60, frame, answered);
        if (!answered || frame[49:48] != STATUS_DONE)
          fail($sformatf("LOG_DATA0 read behind log writes: answered %0d status %b", answered, frame[49:48]));
        else if (ring_answer_cycle[token] - sent < 16)
          fail($sformatf("bench self-check: LOG_DATA0 read behind log writes took only %0d ring cycles",
                         ring_answer_cycle[token] - sent));
        note($sformatf("LOG_DATA0 read behind log writes answered after %0d ring cycles",
                       ring_answer_cycle[token] - sent));
      end
      // No core clock edge falls within the pulse, so the core half first sees the reset after the ring_clk edge.
      1: begin
        @(posedge ring_clk);
        #(9.3);
        start_ring_reset();
        #(0.5);
        ring_rst_n = 1'b1;
        wait_ring(3);
        ring_node_reset = 1'b0;
      end
      default: begin
        start_ring_reset();
        wait_ring(3);
        end_ring_reset(3);
      end
    endcase

    // The first requests after the reset are served normally
    ring_access(1'b0, ADDRESS_TIMEOUT, 32'h0, status, value, answered);
    if (!answered || status != STATUS_DONE || value != held_value)
      fail($sformatf("first read after a ring reset (mode %0d) in a long read: answered %0d status %b %s %08h",
                     mode, answered, status, $sformatf("TIMEOUT %08h, expected", value), held_value));
    ring_access(1'b1, ADDRESS_TIMEOUT, new_value, status, value, answered);
    if (!answered || status != STATUS_DONE)
      fail($sformatf("write after a ring reset (mode %0d) in a long read: answered %0d status %b", mode, answered,
                     status));
    model.timeout = new_value;
    expect_register(ADDRESS_TIMEOUT, new_value);

    ready_mode = 0;
    wait_until(last + 2);
    drain(4000);
  endtask

  // Releases the core reset 0.1 ns after a rising clk edge. The taps of cycle release_at + k are then sampled at the
  // k-th edge after the release, and the core leaves reset at the second or third of them.
  task automatic release_core_after_edge(output longint release_at);
    @(posedge clk);
    #(0.1);
    rst_n = 1'b1;
    release_at = cycle;
    core_release_cycle = cycle;
    offset_low = -(cycle + 4);
    offset_high = -cycle;
    model.core_reset();
    log_records.delete();
  endtask

  task automatic expect_counter(input int index, input int low, input int high, input string label);
    bit [31:0] value;
    read_register(ADDRESS_COUNTERS + 16'(index), value);
    if (value < low || value > high)
      fail($sformatf("%s: counter %0d reads %0d, expected %0d to %0d", label, index, value, low, high));
  endtask

  // A header at each of the first six edges after a core release, on the ingress tap and then, after a second
  // reset, on the egress tap. Those of the first two edges are ignored, that of the third may be, and the first
  // header taken is stamped 0.
  task automatic headers_at_core_release();
    header_t sent[6];
    header_info_t info;
    violation_t v;
    longint release_at;
    int ignored;
    int reports;
    int others;

    // INGRESS TAP
    start_core_reset();
    wait_cycles(10);
    plan.delete();
    free_records.delete();
    release_core_after_edge(release_at);
    for (int k = 0; k < 6; k++) begin
      sent[k] = posted(REQUESTER_A);
      put(1'b0, release_at + 1 + k, 1'b0, sent[k], 16'h0, next_id + k);
    end

    // Egress in order but for the last two, so that the sixth passes the fifth and names its stamp
    for (int k = 0; k < 6; k++) begin
      int i;
      i = k < 4 ? k : 9 - k;
      put(1'b1, release_at + 31 + k, 1'b0, sent[i], 16'h0, next_id + i);
    end
    next_id += 6;
    wait_until(release_at + 40);
    drain();

    ignored = 0;
    foreach (free_records[r])
      if (unpack_violation(free_records[r]).kind == KIND_UNMATCHED)
        ignored++;
    if (ignored < 2 || ignored > 3)
      fail($sformatf("%0d of the ingress headers at edges 1 to 6 after the core release were ignored, %s", ignored,
                     "expected those of edges 1 and 2, and perhaps 3"));
    reports = 0;
    others = 0;
    foreach (free_records[r]) begin
      v = unpack_violation(free_records[r]);
      if (v.kind == KIND_UNMATCHED) begin
        info = decode(sent[reports < 6 ? reports : 5], 17'h0, 17'h0);
        if (v.h_key != info.key || v.h_lane != 1'b0 || v.h_time != 32'(30 + reports - ignored))
          fail($sformatf("unmatched report %0d after ingress headers at the core release: %s, %s %08h time %0d",
                         reports, describe_violation(free_records[r]), "expected key", info.key,
                         30 + reports - ignored));
        reports++;
      end else begin
        info = decode(sent[5], 17'h0, 17'h0);
        if (v.kind != 4'd0 || v.h_key != info.key || v.unconfirmed || v.j_requester != REQUESTER_A ||
            v.h_time != 32'(34 - ignored) || v.j_time != 32'(4 - ignored))
          fail($sformatf("violation after the ingress headers at the core release: %s, expected h time %0d j time %0d",
                         describe_violation(free_records[r]), 34 - ignored, 4 - ignored));
        others++;
      end
    end
    if (others != 1)
      fail($sformatf("%0d violations after the ingress headers at the core release, expected 1", others));
    expect_counter(INGRESS_RECORDS, 3, 4, "ingress headers at the core release");
    expect_counter(INGRESS_RECORDS, 6 - ignored, 6 - ignored, "ingress headers at the core release");
    expect_counter(EGRESS_HEADERS, 6, 6, "ingress headers at the core release");
    expect_counter(UNMATCHED, ignored, ignored, "ingress headers at the core release");
    note($sformatf("ingress headers of the first %0d edges after a core release were ignored", ignored));

    // EGRESS TAP
    // With no record anywhere, every egress header taken is reported as unmatched at once
    start_core_reset();
    wait_cycles(10);
    free_records.delete();
    release_core_after_edge(release_at);
    for (int k = 0; k < 6; k++) begin
      sent[k] = posted(REQUESTER_B);
      put(1'b1, release_at + 1 + k, 1'b1, sent[k], 16'h0, next_id + k);
    end
    next_id += 6;
    wait_until(release_at + 10);
    drain();

    ignored = 6 - free_records.size();
    if (ignored < 2 || ignored > 3)
      fail($sformatf("%0d of the egress headers at edges 1 to 6 after the core release were ignored, %s", ignored,
                     "expected those of edges 1 and 2, and perhaps 3"));
    foreach (free_records[r]) begin
      v = unpack_violation(free_records[r]);
      info = decode(sent[ignored + r < 6 ? ignored + r : 5], 17'h0, 17'h0);
      if (v.kind != KIND_UNMATCHED || v.h_key != info.key || v.h_lane != 1'b1 || v.h_time != 32'(r))
        fail($sformatf("record %0d after egress headers at the core release: %s, %s %08h time %0d", r,
                       describe_violation(free_records[r]), "expected unmatched, key", info.key, r));
    end
    expect_counter(EGRESS_HEADERS, 3, 4, "egress headers at the core release");
    expect_counter(EGRESS_HEADERS, 6 - ignored, 6 - ignored, "egress headers at the core release");
    expect_counter(UNMATCHED, 6 - ignored, 6 - ignored, "egress headers at the core release");
    expect_counter(INGRESS_RECORDS, 0, 0, "egress headers at the core release");
    note($sformatf("egress headers of the first %0d edges after a core release were ignored", ignored));

    adopt_counters();
    adopt_trace();
    model.time_offset = -(release_at + 1 + ignored);
    model.offset_known = 1'b1;
    resume_model();
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [1:0] status;
    bit answered;
    longint last;
    longint release_at;
    int token;
    int unmatched;
    int lost;
    logic [55:0] frame;
    header_t first_headers[8];
    header_info_t info;
    violation_t v;
    bit found;
    bit [31:0] previous;

    // CORE RESET IN MID-TRAFFIC
    set_timeout(32'h00020000);
    set_skip(0, {1'b1, 8'hFF, 8'hFF});
    write_register(ADDRESS_LOG_INDEX, 32'h5);
    write_register(ADDRESS_TRACE_INDEX, 32'h7);
    write_register(ADDRESS_TRACE_CONTROL, 32'h1);
    write_register(ADDRESS_TRACE_CONTROL, 32'h0);
    last = pair_stream(cycle + 4, 150, 2, 24);
    wait_cycles(150);
    #(0.3);
    start_core_reset();
    wait_cycles(10);
    ring_access(1'b0, ADDRESS_RING_ID, 32'h0, status, value, answered);
    if (!answered || status != STATUS_DONE || value != (RING_IDENTITY | 32'h1))
      fail($sformatf("RING_ID during a core reset: answered %0d status %b value %08h", answered, status, value));
    ring_access(1'b0, ADDRESS_CONTROL, 32'h0, status, value, answered);
    if (!answered || status != STATUS_CORE_RESET)
      fail($sformatf("core register read during a core reset: answered %0d status %b", answered, status));
    ring_access(1'b1, ADDRESS_TIMEOUT, 32'h00000777, status, value, answered);
    if (!answered || status != STATUS_CORE_RESET)
      fail($sformatf("core register write during a core reset: answered %0d status %b", answered, status));
    plan.delete();
    end_core_reset();
    release_at = cycle;

    // Headers from the first cycle after the release; the first one taken is stamped 0
    for (int i = 0; i < 8; i++) begin
      first_headers[i] = posted(REQUESTER_A);
      put(1'b0, release_at + 1 + i, 1'b0, first_headers[i], 16'h0, next_id + i);
    end
    put(1'b1, release_at + 40, 1'b0, first_headers[7], 16'h0, next_id + 7);
    for (int i = 0; i < 7; i++)
      put(1'b1, release_at + 41 + i, 1'b0, first_headers[i], 16'h0, next_id + i);
    next_id += 8;
    wait_until(release_at + 60);
    drain();
    unmatched = 0;
    found = 1'b0;
    foreach (free_records[r]) begin
      v = unpack_violation(free_records[r]);
      if (v.kind == KIND_UNMATCHED) begin
        info = decode(first_headers[unmatched < 7 ? unmatched : 6], 17'h0, 17'h0);
        if (v.h_key != info.key || v.count != 0)
          fail($sformatf("unmatched report after the reset: %s, expected key %08h",
                         describe_violation(free_records[r]), info.key));
        unmatched++;
      end else begin
        info = decode(first_headers[7], 17'h0, 17'h0);
        found = 1'b1;
        if (v.kind != 4'd0 || v.h_key != info.key || v.unconfirmed || v.j_time != 32'h0)
          fail($sformatf("violation after the reset: %s", describe_violation(free_records[r])));
      end
    end
    if (!found)
      fail("no violation from the headers presented right after the core reset");
    if (unmatched > 2)
      fail($sformatf("%0d headers presented after the core reset was released were not taken", unmatched));
    foreach (free_records[r]) begin
      v = unpack_violation(free_records[r]);
      if (v.kind == 4'd0 && v.h_time != 32'(39 - unmatched))
        fail($sformatf("time stamp %0d of the header at release plus 40, with %0d headers not taken", v.h_time,
                       unmatched));
    end
    note($sformatf("%0d headers not taken after the core reset was released", unmatched));
    read_after_reset(ADDRESS_CONTROL, value);
    if (value != CONTROL_DEFAULT)
      fail($sformatf("CONTROL %08h after a core reset", value));
    expect_register(ADDRESS_TIMEOUT, TIMEOUT_DEFAULT);
    expect_register(ADDRESS_SKIP0, 32'h0);
    expect_register(ADDRESS_LOG_INDEX, 32'h0);
    expect_register(ADDRESS_TRACE_INDEX, 32'h0);
    model.count[INGRESS_RECORDS] = 8 - unmatched;
    model.count[EGRESS_HEADERS] = 8;
    model.count[CHECKED] = 8 - unmatched;
    model.slack[CHECKED] = unmatched;
    model.count[VIOLATIONS] = 1;
    model.count[UNMATCHED] = unmatched;
    check_counters();
    adopt_counters();
    for (int n = 0; n < 8; n++) begin
      int i;
      trace_entry_t t;
      i = n == 0 ? 7 : n - 1;
      info = decode(first_headers[i], 17'h0, 17'h0);
      t.cycle = release_at + 40 + n;
      t.lane = 1'b0;
      t.key = info.key;
      model.trace.push_back(t);
    end
    model.time_offset = -(release_at + 1 + unmatched);
    model.offset_known = 1'b1;
    resume_model();

    // HEADERS AT THE CORE RELEASE
    headers_at_core_release();

    // CORE RESET IN MID-ACCESS
    for (int delay = 0; delay < 7; delay++) begin
      token = ring_send(request_frame(1'b0, ADDRESS_COUNTERS + 16'(CHECKED), 32'h0));
      wait_ring(delay);
      #(1.7);
      start_core_reset();
      wait_cycles(40);
      end_core_reset();
      ring_wait(token, 60, frame, answered);
      if (answered && frame[49:48] != STATUS_DONE && frame[49:48] != STATUS_CORE_RESET)
        fail($sformatf("read across a core reset answered with status %b", frame[49:48]));
      read_after_reset(ADDRESS_CONTROL, value);
      if (value != CONTROL_DEFAULT)
        fail($sformatf("CONTROL %08h after a core reset during a read", value));
    end
    core_reset_across_read();
    resume_model();
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("after core resets during reads", "0|1", "1|0", "1>0/0");

    // 3 NS CORE RESET DURING A RING WRITE
    for (int position = 0; position < 10; position++) begin
      bit [31:0] written;
      written = 32'h00000100 | 32'(position);
      token = ring_send(request_frame(1'b1, ADDRESS_CONTROL, written));
      wait_ring(position / 2);
      #(1.3 + 4.1 * (position % 2));
      core_reset_pulse(3.0);
      ring_wait(token, 60, frame, answered);
      if (answered && frame[49:48] != STATUS_DONE && frame[49:48] != STATUS_CORE_RESET)
        fail($sformatf("write across a 3 ns core reset answered with status %b", frame[49:48]));
      read_after_reset(ADDRESS_CONTROL, value);
      if (value != CONTROL_DEFAULT && value != written)
        fail($sformatf("CONTROL %08h after a 3 ns reset during the write of %08h", value, written));
      write_register(ADDRESS_CONTROL, 32'h0000011E);
      expect_register(ADDRESS_CONTROL, 32'h0000011E);
      wait_ring(60);
      expect_register(ADDRESS_CONTROL, 32'h0000011E);
      write_register(ADDRESS_CONTROL, CONTROL_DEFAULT);
    end
    model.core_reset();
    resume_model();
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("after short core resets", "0|1", "1|0", "1>0/0");

    // RING RESET IN MID-TRAFFIC
    set_timeout(32'h00030000);
    last = pair_stream(cycle + 4, 200, 2, 24);
    wait_cycles(120);
    start_ring_reset();
    wait_ring(5);
    release_ring_probing();
    expect_register(ADDRESS_TIMEOUT, 32'h00030000);
    wait_until(last + 2);
    drain();

    // RING RESET IN MID-ACCESS
    previous = 32'h00030000;
    for (int delay = 0; delay < 6; delay++) begin
      bit [31:0] written;
      written = 32'h00040000 + 32'(delay);
      token = ring_send(request_frame(1'b1, ADDRESS_TIMEOUT, written));
      wait_ring(delay);
      #(2.3);
      start_ring_reset();
      wait_ring(3);
      if (delay % 2)
        release_ring_probing();
      else
        release_ring_serving();
      ring_wait(token, 5, frame, answered);
      read_register(ADDRESS_TIMEOUT, value);
      if (value != previous && value != written)
        fail($sformatf("TIMEOUT %08h after a ring reset during the write of %08h over %08h", value, written,
                       previous));
      previous = 32'h00050000 + 32'(delay);
      write_register(ADDRESS_TIMEOUT, previous);
      expect_register(ADDRESS_TIMEOUT, previous);
      wait_ring(40);
      expect_register(ADDRESS_TIMEOUT, previous);
    end
    token = ring_send(request_frame(1'b0, ADDRESS_COUNTERS + 16'(CHECKED), 32'h0));
    wait_ring(2);
    start_ring_reset();
    wait_ring(2);
    release_ring_serving();
    ring_wait(token, 5, frame, answered);

    // RING RESET DURING A LONG CORE ACCESS
    ring_reset_in_long_read(0, 32'h00061000, 32'h00062000);
    ring_reset_in_long_read(1, 32'h00063000, 32'h00064000);
    ring_reset_in_long_read(2, 32'h00065000, 32'h00066000);
    set_timeout(TIMEOUT_DEFAULT);
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("after the ring resets", "0|1", "1|0", "1>0/0");
  endtask

  // MEMORY TEST
  task automatic test_bist();
    bit [31:0] value;
    longint start;
    longint done_cycle;
    longint first_duration;
    longint last;
    header_t leftover[5];
    bit ignored;

    // Traffic first: log and trace slots in use, and 60 records left in the window and the queues
    last = pair_stream(cycle + 4, 20, 4, 24);
    for (int i = 0; i < 60; i++) begin
      header_t left;
      left = posted(REQUESTER_C);
      if (i < 5)
        leftover[i] = left;
      put(1'b0, last + 2 + i, 1'(i % 2), left, 16'h0, next_id);
      next_id++;
    end
    wait_until(last + 10);
    drain();
    check_log_status();

    // Idle interval, then a ring read and a memory test start
    wait_cycles(2100);
    check_time_register();
    model_live = 1'b0;
    stream_free = 1'b1;
    start = cycle;
    write_register(ADDRESS_BIST_CONTROL, 32'h1);
    read_register(ADDRESS_BIST_STATUS, value);
    if (value[1:0] != 2'b01)
      fail($sformatf("BIST_STATUS %08h just after the start", value));

    // Headers during the test are ignored
    for (int i = 0; i < 3; i++) begin
      header_t h;
      h = posted(REQUESTER_A);
      put(1'b0, cycle + 2 + i, 1'b0, h, 16'h0, next_id);
      put(1'b1, cycle + 10 - i, 1'b1, h, 16'h0, next_id);
      next_id++;
    end
    wait_cycles(20);
    read_register(ADDRESS_BIST_STATUS, value);
    ignored = value[0];
    poll_bist(6000, value, done_cycle);
    if (value != 32'h00000006)
      fail($sformatf("BIST_STATUS %08h at the end of the test", value));
    first_duration = done_cycle - start;
    if (first_duration > 4400)
      fail($sformatf("memory test done %0d cycles after its start", first_duration));
    note($sformatf("memory test seen done %0d cycles after its start", first_duration));

    // The checker starts again empty
    if (ignored && free_records.size() != 0)
      fail($sformatf("%0d violation records from headers during the memory test", free_records.size()));
    model.clear_checker();
    log_records.delete();
    resume_model();
    if (ignored)
      check_counters();
    else
      adopt_counters();
    check_quiet_state();
    check_log_status();
    check_trace_status();
    for (int i = 0; i < 5; i++) begin
      void'(add(leftover[i]));
      play("header of a record the test cleared", "", "0", "0/4", 0, 16);
    end
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("first violation after the test", "0|1", "1|0", "1>0/0");
    check_log_slots(0, log_records.size());
    write_register(ADDRESS_TRACE_CONTROL, 32'h1);
    model.trace_freeze = 1'b1;
    check_trace_slots(model.trace_written());
    write_register(ADDRESS_TRACE_CONTROL, 32'h0);
    model.trace_freeze = 1'b0;

    // A start written while the test runs is ignored
    model_live = 1'b0;
    stream_free = 1'b1;
    start = cycle;
    write_register(ADDRESS_BIST_CONTROL, 32'h1);
    read_register(ADDRESS_BIST_STATUS, value);
    if (value[1:0] != 2'b01)
      fail($sformatf("BIST_STATUS %08h just after the second start", value));
    wait_until(start + first_duration / 2);
    write_register(ADDRESS_BIST_CONTROL, 32'h1);
    poll_bist(6000, value, done_cycle);
    if (value != 32'h00000006)
      fail($sformatf("BIST_STATUS %08h at the end of the second test", value));
    if (done_cycle - start > first_duration + 400)
      fail($sformatf("a start during the test restarted it: done after %0d cycles, first test %0d",
                     done_cycle - start, first_duration));
    model.clear_checker();
    log_records.delete();
    resume_model();

    // A memory test during traffic, with records held at the port by ready low; they must stay until taken
    last = pair_stream(cycle + 4, 100, 2, 24);
    wait_cycles(60);
    ready_mode = 1;
    wait_cycles(20);
    model_live = 1'b0;
    stream_free = 1'b1;
    write_register(ADDRESS_BIST_CONTROL, 32'h1);
    poll_bist(6000, value, done_cycle);
    if (value != 32'h00000006)
      fail($sformatf("BIST_STATUS %08h after a test during traffic", value));
    if (taps_planned())
      fail("bench: traffic outlasted the memory test");
    ready_mode = 0;
    drain();
    model.clear_checker();
    log_records.delete();
    check_quiet_state();
    check_log_status();
    check_trace_status();
    adopt_counters();
    resume_model();
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("checker works after a test during traffic", "0|1", "1|0", "1>0/0");

    // Core reset on a quiet link
    wait_cycles(2100);
    start_core_reset();
    wait_cycles(20);
    end_core_reset();
    read_after_reset(ADDRESS_CONTROL, value);
    if (value != CONTROL_DEFAULT)
      fail($sformatf("CONTROL %08h after a reset on a quiet link", value));
    resume_model();
    void'(add(posted(REQUESTER_A)));
    void'(add(posted(REQUESTER_A)));
    play("after a reset on a quiet link", "0|1", "1|0", "1>0/0");
  endtask

  // WORKLOAD
  // The intervals are module variables, so that the netlist activity runs can start and stop their dumps on them.
  real load_start_ns = 0.0;
  real load_end_ns = 0.0;
  real idle_start_ns = 0.0;
  real idle_end_ns = 0.0;

  task automatic test_workload();
    localparam int LOAD_CYCLES = 3000;
    localparam int LATENCY = 40;
    bit [31:0] value;
    longint start;
    longint checked_before;
    longint checked_after;
    longint rate;

    read_register(ADDRESS_COUNTERS + 16'(CHECKED), value);
    checked_before = value;

    // Two minimum headers per cycle on both taps; every other cycle the lanes leave swapped, giving one
    // violation per two cycles against a j of its own, the rate at which the log passes records
    start = cycle + 20;
    for (int c = 0; c < LOAD_CYCLES; c++) begin
      header_t first;
      header_t second;
      first = posted(REQUESTER_A);
      case (c % 3)
        0: second = posted(REQUESTER_B);
        1: second = read(REQUESTER_B);
        default: second = cpl(COMPLETER, REQUESTER_C);
      endcase
      put(1'b0, start + c, 1'b0, first, 16'h0, next_id);
      put(1'b0, start + c, 1'b1, second, 16'h0, next_id + 1);
      put(1'b1, start + c + LATENCY, c % 2 == 0, first, 16'h0, next_id);
      put(1'b1, start + c + LATENCY, c % 2 != 0, second, 16'h0, next_id + 1);
      next_id += 2;
    end
    wait_until(start + LATENCY);
    load_start_ns = $realtime;
    wait_until(start + LATENCY + 1000);
    for (int sample = 0; sample < 3; sample++) begin
      read_register(ADDRESS_STATUS, value);
      note($sformatf("STATUS under load %08h: %0d window records, full %0d, %0d pending", value, value[6:0],
                     value[7], value[11:8]));
      if (value[6:0] < 7'(WINDOW_DEPTH - 8))
        fail($sformatf("window holds %0d records under load with 80 outstanding", value[6:0]));
    end
    wait_until(start + LOAD_CYCLES);
    load_end_ns = $realtime;
    wait_until(start + LOAD_CYCLES + LATENCY + 2);
    drain();

    read_register(ADDRESS_COUNTERS + 16'(CHECKED), value);
    checked_after = value;
    rate = (checked_after - checked_before) * 1000 / LOAD_CYCLES;
    $display("FIGURE checked_per_kcycle %0d", rate);
    $display("FIGURE load_start_ns %0d", longint'(load_start_ns));
    $display("FIGURE load_end_ns %0d", longint'(load_end_ns));

    write_register(ADDRESS_TRACE_CONTROL, 32'h1);
    model.trace_freeze = 1'b1;
    check_trace_slots(6);
    write_register(ADDRESS_TRACE_CONTROL, 32'h0);
    model.trace_freeze = 1'b0;
    check_log_slots(log_records.size() - 3, 3);

    // Idle interval: no TLPs and no ring accesses, with the ring clock and TIME running
    wait_cycles(100);
    idle_start_ns = $realtime;
    wait_cycles(10000);
    idle_end_ns = $realtime;
    $display("FIGURE idle_start_ns %0d", longint'(idle_start_ns));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end_ns));
    check_time_register();
  endtask


  // RANDOM TRAFFIC
  function automatic int free_lane(bit egress, longint at);
    longint key;
    key = 2 * at + longint'(egress);
    if (!plan.exists(key))
      return 0;
    if (!plan[key].valid[0])
      return 0;
    if (!plan[key].valid[1])
      return 1;
    return -1;
  endfunction

  // Puts a header on the first free lane at or after a cycle, and returns the cycle used
  function automatic longint put_free(bit egress, longint at, header_t header, bit [15:0] status, int id);
    int lane;
    lane = free_lane(egress, at);
    while (lane < 0) begin
      at++;
      lane = free_lane(egress, at);
    end
    put(egress, at, lane[0], header, status, id);
    return at;
  endfunction

  function automatic bit [15:0] random_requester();
    case (draw(3))
      0: return REQUESTER_A;
      1: return REQUESTER_B;
      default: return REQUESTER_C;
    endcase
  endfunction

  function automatic header_t random_header(output bit completion_group);
    int pick;
    completion_group = 1'b0;
    pick = draw(100);
    if (pick < 45)
      return posted(random_requester(), draw(100) < 15, draw(100) < 15);
    if (pick < 60)
      return read(random_requester(), draw(100) < 10, draw(100) < 20);
    if (pick < 63)
      return io_request(draw(2), random_requester(), 10'(unique_count++), 32'(unique_count) << 6);
    if (pick < 66)
      return atomic_request(TYPE_FETCH_ADD, random_requester(), 10'(unique_count++), 64'(unique_count) << 6,
                            1'b0, draw(2));
    if (pick < 72)
      return cpl(draw(2) ? COMPLETER : REQUESTER_A, random_requester(), draw(100) < 20, draw(100) < 20);
    if (pick < 75)
      return draw(2) ? message(ROUTE_LOCAL, CODE_LTR, random_requester()) :
                       config_request(1'b0, draw(2), random_requester(), 10'(draw(1024)), 16'h0100, 10'h4);
    if (pick < 78)
      return message(ROUTE_TO_ROOT, CODE_VENDOR_1, random_requester(), 10'(unique_count++), 1'b1, 32'h0,
                     32'(unique_count));
    completion_group = 1'b1;
    return header_t'(0);
  endfunction

  // Ingress in [start, start + cycles); egress mostly 20 to 40 cycles later, so that some TLPs pass others
  task automatic random_phase(input int cycles);
    longint start;
    longint last;
    start = cycle + 4;
    last = start;
    for (int c = 0; c < cycles; c++) begin
      int count;
      int pick;
      pick = draw(100);
      count = pick < 35 ? 0 : (pick < 80 ? 1 : 2);
      for (int k = 0; k < count; k++) begin
        bit group;
        header_t h;
        int fate;
        longint at;
        longint leave;
        h = random_header(group);
        if (group) begin
          // The pieces of one read, ingressed in order; each leaves on its own latency
          bit [9:0] tag;
          int pieces;
          int piece_size;
          tag = 10'(unique_count++);
          pieces = 2 + int'(draw(4));
          piece_size = 64 << draw(3);
          for (int p = 0; p < pieces; p++) begin
            header_t piece;
            piece = completion(COMPLETER, random_requester() == REQUESTER_A ? REQUESTER_A : REQUESTER_B, tag,
                               13'(pieces * piece_size - p * piece_size), 1'b1, draw(100) < 20, draw(100) < 10);
            at = put_free(1'b0, start + c + p, piece, 16'h0, next_id);
            leave = put_free(1'b1, at + 20 + draw(21), piece, 16'h0, next_id);
            next_id++;
            last = leave > last ? leave : last;
          end
          continue;
        end
        fate = draw(100);
        at = put_free(1'b0, start + c, h, fate < 2 ? 16'(1 << draw(5)) : 16'(draw(8) << 5), next_id);
        if (fate < 4)
          leave = put_free(1'b1, at + 30 + draw(20), h, fate < 3 ? 16'h0 : 16'(1 << draw(5)), next_id);
        else if (fate < 8)
          leave = put_free(1'b1, at + 80 + draw(120), h, 16'h0, next_id);
        else if (fate < 11)
          leave = put_free(1'b1, at + 1 + draw(12), h, 16'h0, next_id);
        else
          leave = put_free(1'b1, at + 20 + draw(21), h, 16'h0, next_id);
        // A header dropped at egress leaves again cleanly
        if (fate == 3)
          leave = put_free(1'b1, leave + 5, h, 16'h0, next_id);
        next_id++;
        last = leave > last ? leave : last;
      end
      // The device's own TLPs, with no ingress record
      if (draw(100) < 2) begin
        void'(put_free(1'b1, start + c + 10, posted(random_requester()), 16'h0, next_id));
        next_id++;
      end
    end
    wait_until(last + 2);
    drain(4000);
  endtask

  task automatic test_random();
    ready_mode = 2;
    ready_percent = 80;
    random_phase(1500);
    ready_mode = 0;
    set_control(32'h00000105);
    random_phase(800);
    set_control(32'h0000010A);
    ready_mode = 3;
    ready_percent = 9;
    random_phase(800);
    ready_mode = 0;
    set_control(CONTROL_DEFAULT);
    set_skip(0, {1'b1, 8'hFF, FMT_3DW, TYPE_IO});
    random_phase(600);
    set_skip(0, 17'h0);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    debug_stream = $test$plusargs("debug_stream");
    if ($value$plusargs("period_ns=%f", period_ns))
      clock_period = period_ns;
    note($sformatf("core clock period %0.3f ns", clock_period));
    reset_all();
    case (test_name)
      "registers": test_registers();
      "scan": test_scan();
      "rules": test_rules();
      "completions": test_completions();
      "skip": test_skip();
      "stream": test_stream();
      "pending": test_pending();
      "timeout": test_timeout();
      "resets": test_resets();
      "bist": test_bist();
      "workload": test_workload();
      "random": test_random();
      default: fail($sformatf("unknown test \"%s\"", test_name));
    endcase
    finish_run();
  end

endmodule
