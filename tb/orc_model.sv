package orc_model_pkg;

  localparam int WINDOW_DEPTH = 48;

  // CLASSES AND KINDS
  localparam bit [1:0] POSTED = 2'd0;
  localparam bit [1:0] NON_POSTED = 2'd1;
  localparam bit [1:0] COMPLETION = 2'd2;

  localparam bit [3:0] KIND_UNMATCHED = 4'd4;

  // COUNTERS
  localparam int INGRESS_RECORDS = 0;
  localparam int EGRESS_HEADERS = 1;
  localparam int CHECKED = 2;
  localparam int VIOLATIONS = 3;
  localparam int VIOLATIONS_DROPPED = 4;
  localparam int UNCHECKED = 5;
  localparam int UNMATCHED = 6;
  localparam int BAD_INGRESS = 7;
  localparam int BAD_EGRESS = 8;
  localparam int TIMEOUTS = 9;
  localparam int QUEUE_OVERFLOWS = 10;
  localparam int SKIPPED = 11;
  localparam int COUNTERS = 12;

  typedef struct {
    bit skipped;
    bit [1:0] class_code;
    bit [15:0] requester;
    bit [15:0] completer;
    bit [9:0] tag;
    bit ro;
    bit ido;
    bit [12:0] discriminator;
    bit [30:0] key;
  } header_info_t;

  typedef struct {
    longint cycle;
    bit lane;
    bit [1:0] class_code;
    bit [15:0] requester;
    bit [9:0] tag;
    bit [30:0] key;
    longint window_since;
    int id;
  } record_t;

  // A record taken by a header while it was still queued, retired later at its queue head
  typedef struct {
    longint cycle;
    bit lane;
    bit [1:0] class_code;
    bit certain;
    longint freed;
  } ghost_t;

  typedef struct {
    bit [3:0] kind;
    bit optional;
    bit floating;
    bit unconfirmed;
    bit unconfirmed_free;
    bit dropped;
    bit may_drop;
    bit [30:0] h_key;
    longint h_cycle;
    bit h_lane;
    longint j_cycle;
    bit j_lane;
    bit [15:0] j_requester;
    int h_id;
    int j_id;
  } event_t;

  typedef struct {
    bit [3:0] kind;
    bit lost;
    bit unconfirmed;
    bit [7:0] count;
    bit h_lane;
    bit j_lane;
    bit [15:0] j_requester;
    bit [30:0] h_key;
    bit zero;
    bit [31:0] h_time;
    bit [31:0] j_time;
  } violation_t;

  typedef struct {
    longint cycle;
    bit lane;
    bit [30:0] key;
  } trace_entry_t;

  typedef struct {
    bit [3:0] kind;
    longint j_cycle;
    bit j_lane;
  } merge_key_t;

  // HEADER DECODE
  // Remainder of p over GF(2), P[57] the coefficient of x^57, divided by x^12 + x^10 + x^9 + x^8 + x^6 + x^2 + 1
  function automatic bit [11:0] posted_hash(bit [57:0] p);
    bit [57:0] remainder;
    remainder = p;
    for (int b = 57; b >= 12; b--)
      if (remainder[b])
        remainder ^= 58'(13'h1745) << (b - 12);
    return remainder[11:0];
  endfunction

  function automatic bit skip_register_hit(bit [16:0] skip, bit [7:0] format_type);
    return skip[16] && (((format_type ^ skip[7:0]) & skip[15:8]) == 8'h00);
  endfunction

  // A class method, so that Verilator calls it rather than inlining every use
  class decoder;

    static function header_info_t decode(bit [127:0] header, bit [16:0] skip0, bit [16:0] skip1);
      header_info_t info;
      bit [31:0] dw0;
      bit [31:0] dw1;
      bit [31:0] dw2;
      bit [31:0] dw3;
      bit [2:0] fmt;
      bit [4:0] kind;
      bit [31:0] address;
      bit [11:0] byte_count;
      bit [2:0] byte_count_sum;
      bit [57:0] hashed;

      dw0 = header[31:0];
      dw1 = header[63:32];
      dw2 = header[95:64];
      dw3 = header[127:96];
      fmt = dw0[31:29];
      kind = dw0[28:24];
      address = fmt[0] ? dw3 : dw2;
      info = '{default: 0};
      info.ro = dw0[13];
      info.ido = dw0[18];

      // Classification
      info.skipped = 1'b1;
      if ((fmt == 3'b010 || fmt == 3'b011) && kind == 5'b00000) begin
        info.class_code = POSTED;
        info.skipped = 1'b0;
      end else if ((fmt == 3'b001 || fmt == 3'b011) && kind[4:3] == 2'b10) begin
        info.class_code = POSTED;
        info.skipped = kind[2:0] == 3'b100;
      end else if ((fmt == 3'b000 || fmt == 3'b001) && (kind == 5'b00000 || kind == 5'b00001)) begin
        info.class_code = NON_POSTED;
        info.skipped = 1'b0;
      end else if ((fmt == 3'b000 || fmt == 3'b010) && (kind == 5'b00010 || kind == 5'b00101)) begin
        info.class_code = NON_POSTED;
        info.skipped = 1'b0;
      end else if ((fmt == 3'b010 || fmt == 3'b011) && (kind == 5'b01100 || kind == 5'b01101 || kind == 5'b01110)) begin
        info.class_code = NON_POSTED;
        info.skipped = 1'b0;
      end else if ((fmt == 3'b000 || fmt == 3'b010) && (kind == 5'b01010 || kind == 5'b01011)) begin
        info.class_code = COMPLETION;
        info.skipped = 1'b0;
      end
      if (skip_register_hit(skip0, dw0[31:24]) || skip_register_hit(skip1, dw0[31:24]))
        info.skipped = 1'b1;

      // Fields
      if (info.class_code == COMPLETION) begin
        info.requester = dw2[31:16];
        info.tag = {dw0[23], dw0[19], dw2[15:8]};
      end else begin
        info.requester = dw1[31:16];
        info.tag = {dw0[23], dw0[19], dw1[15:8]};
      end
      info.completer = dw1[31:16];
      byte_count = dw1[11:0];
      byte_count_sum = byte_count[11:9] + byte_count[8:6];
      hashed = {info.tag, dw0[9:0], address[31:2], dw1[7:0]};
      case (info.class_code)
        NON_POSTED: info.discriminator = {info.tag, address[8:6]};
        COMPLETION: info.discriminator = {info.tag, byte_count_sum};
        default: info.discriminator = {info.ro, posted_hash(hashed)};
      endcase
      info.key = {info.class_code, info.requester, info.discriminator};
      return info;
    endfunction

  endclass

  function automatic header_info_t decode(bit [127:0] header, bit [16:0] skip0, bit [16:0] skip1);
    return decoder::decode(header, skip0, skip1);
  endfunction

  function automatic violation_t unpack_violation(bit [127:0] data);
    violation_t v;
    v.kind = data[127:124];
    v.lost = data[123];
    v.unconfirmed = data[122];
    v.count = data[121:114];
    v.h_lane = data[113];
    v.j_lane = data[112];
    v.j_requester = data[111:96];
    v.h_key = data[95:65];
    v.zero = data[64];
    v.h_time = data[63:32];
    v.j_time = data[31:0];
    return v;
  endfunction

  function automatic string describe_violation(bit [127:0] data);
    violation_t v;
    v = unpack_violation(data);
    return $sformatf("kind %0d lost %0d unconfirmed %0d count %0d h lane %0d key %08h time %0d, j lane %0d requester %04h time %0d",
                     v.kind, v.lost, v.unconfirmed, v.count, v.h_lane, v.h_key, v.h_time, v.j_lane, v.j_requester,
                     v.j_time);
  endfunction

  // REFERENCE MODEL OF THE CHECKER
  class orc_model;

    // Settings as written over the ring
    bit [3:0] rule_enable = 4'hF;
    bit unmatched_enable = 1'b1;
    longint timeout = 65536;
    bit [16:0] skip0 = '0;
    bit [16:0] skip1 = '0;
    bit trace_freeze = 1'b0;

    // Cycles after which a record among the oldest WINDOW_DEPTH is taken as surely in the window
    int settle = 16;

    // Most records that can still enter the verdict FIFO, set by the bench while the log is full and nothing is
    // taken from the stream; -1 while the FIFO may have room
    int fifo_room = -1;

    record_t outstanding[$];
    ghost_t ghosts[$];
    event_t events[$];
    event_t event_log[$];
    trace_entry_t trace[$];
    int trace_base = 0;

    longint count[COUNTERS];
    longint slack[COUNTERS];

    // Stream reconciliation
    longint time_offset = 0;
    bit offset_known = 1'b0;
    bit lost_due = 1'b0;
    bit lost_possible = 1'b0;
    merge_key_t saturated[$];
    int optional_taken = 0;
    int optional_passed = 0;

    function new();
      clear_counters();
    endfunction

    function void clear_counters();
      foreach (count[i]) begin
        count[i] = 0;
        slack[i] = 0;
      end
    endfunction

    // Core reset or memory test: the checker restarts empty
    function void clear_checker();
      outstanding.delete();
      ghosts.delete();
      events.delete();
      trace.delete();
      trace_base = 0;
      saturated.delete();
      lost_due = 1'b0;
      lost_possible = 1'b0;
      fifo_room = -1;
    endfunction

    function void core_reset();
      clear_checker();
      clear_counters();
      offset_known = 1'b0;
      rule_enable = 4'hF;
      unmatched_enable = 1'b1;
      timeout = 65536;
      skip0 = '0;
      skip1 = '0;
      trace_freeze = 1'b0;
    endfunction

    // WINDOW STATE
    // 2: surely in the window, 1: may be in it, 0: surely not
    function int window_state(int index, longint now);
      if (index >= WINDOW_DEPTH)
        return 0;
      if (outstanding[index].window_since < 0)
        return 0;
      if (now - outstanding[index].cycle <= 1)
        return 0;
      if (now - outstanding[index].window_since >= settle)
        return 2;
      return 1;
    endfunction

    function bit older(longint cycle_a, bit lane_a, longint cycle_b, bit lane_b);
      return cycle_a < cycle_b || (cycle_a == cycle_b && lane_a < lane_b);
    endfunction

    function void tick(longint now);
      for (int i = 0; i < outstanding.size() && i < WINDOW_DEPTH; i++)
        if (outstanding[i].window_since < 0)
          outstanding[i].window_since = now;

      // Ghosts leave once nothing older of their class waits outside the window
      foreach (ghosts[g]) begin
        if (ghosts[g].freed < 0) begin
          bit blocked;
          blocked = 1'b0;
          foreach (outstanding[i]) begin
            if (!older(outstanding[i].cycle, outstanding[i].lane, ghosts[g].cycle, ghosts[g].lane))
              break;
            if (outstanding[i].class_code == ghosts[g].class_code && window_state(i, now) != 2)
              blocked = 1'b1;
          end
          if (!blocked)
            ghosts[g].freed = now;
        end
      end
      for (int g = ghosts.size() - 1; g >= 0; g--)
        if (ghosts[g].freed >= 0 && now - ghosts[g].freed >= settle)
          ghosts.delete(g);

      // Window head timeout
      while (outstanding.size() > 0 && window_state(0, now) == 2 && now - outstanding[0].cycle >= timeout) begin
        outstanding.pop_front();
        count[TIMEOUTS]++;
      end
    endfunction

    // RULES
    // Kind of the rule that h breaks against record j, or -1
    function int rule_kind(header_info_t h, record_t j);
      case (h.class_code)
        POSTED:
          if (j.class_code == POSTED && rule_enable[0] && !(h.ro || (h.ido && h.requester != j.requester)))
            return 0;
        NON_POSTED:
          if (j.class_code == POSTED && rule_enable[1] && !(h.ido && h.requester != j.requester))
            return 1;
        COMPLETION: begin
          if (j.class_code == POSTED && rule_enable[2] && !(h.ro || (h.ido && h.completer != j.requester)))
            return 2;
          if (j.class_code == COMPLETION && rule_enable[3] && h.requester == j.requester && h.tag == j.tag)
            return 3;
        end
        default: ;
      endcase
      return -1;
    endfunction

    function int first_violator(header_info_t h, int limit);
      for (int i = 0; i < limit && i < outstanding.size(); i++)
        if (rule_kind(h, outstanding[i]) >= 0)
          return i;
      return -1;
    endfunction

    // EVENTS
    function void push_event(event_t e);
      events.push_back(e);
      event_log.push_back(e);
    endfunction

    function void add_violation(header_info_t h, longint now, bit lane, int id, int j, bit optional,
                                bit unconfirmed, bit unconfirmed_free);
      event_t e;
      int state;
      if (j < 0)
        return;
      state = window_state(j, now);
      if (state == 0)
        return;
      e = '{default: 0};
      e.kind = 4'(rule_kind(h, outstanding[j]));
      e.optional = optional || state == 1;
      e.unconfirmed = unconfirmed;
      e.unconfirmed_free = unconfirmed_free;
      e.h_key = h.key;
      e.h_cycle = now;
      e.h_lane = lane;
      e.j_cycle = outstanding[j].cycle;
      e.j_lane = outstanding[j].lane;
      e.j_requester = outstanding[j].requester;
      e.h_id = id;
      e.j_id = outstanding[j].id;
      push_event(e);
      if (e.optional)
        slack[VIOLATIONS]++;
      else
        count[VIOLATIONS]++;
    endfunction

    // An unmatched report never merges, so one that finds the FIFO full is dropped
    function void add_unmatched(header_info_t h, longint now, bit lane, int id, bit floating);
      event_t e;
      count[UNMATCHED]++;
      if (!unmatched_enable)
        return;
      e = '{default: 0};
      e.kind = KIND_UNMATCHED;
      e.floating = floating;
      e.unconfirmed_free = 1'b1;
      e.h_key = h.key;
      e.h_cycle = now;
      e.h_lane = lane;
      e.h_id = id;
      e.j_id = -1;
      if (fifo_room == 0) begin
        e.dropped = 1'b1;
        count[VIOLATIONS_DROPPED]++;
      end else if (fifo_room > 0) begin
        e.may_drop = 1'b1;
        slack[VIOLATIONS_DROPPED]++;
        fifo_room--;
      end
      push_event(e);
    endfunction

    function void make_ghost(int index, bit certain);
      ghost_t g;
      g.cycle = outstanding[index].cycle;
      g.lane = outstanding[index].lane;
      g.class_code = outstanding[index].class_code;
      g.certain = certain;
      g.freed = -1;
      ghosts.push_back(g);
    endfunction

    // State of older records not yet in the window: 2 surely some, 1 maybe, 0 none
    function int queued_state(longint now);
      int state;
      state = 0;
      foreach (outstanding[i]) begin
        int w;
        w = window_state(i, now);
        if (w == 0)
          return 2;
        if (w == 1)
          state = 1;
      end
      foreach (ghosts[g]) begin
        if (ghosts[g].freed < 0 && ghosts[g].certain)
          return 2;
        state = 1;
      end
      return state;
    endfunction

    // TAPS
    function void ingress(longint now, bit lane, bit [127:0] header, bit [15:0] status, int id);
      header_info_t h;
      record_t r;
      if (status[4:0] != 0) begin
        count[BAD_INGRESS]++;
        return;
      end
      h = decode(header, skip0, skip1);
      if (h.skipped) begin
        count[SKIPPED]++;
        return;
      end
      count[INGRESS_RECORDS]++;
      r.cycle = now;
      r.lane = lane;
      r.class_code = h.class_code;
      r.requester = h.requester;
      r.tag = h.tag;
      r.key = h.key;
      r.window_since = -1;
      r.id = id;
      outstanding.push_back(r);
    endfunction

    function void egress(longint now, bit lane, bit [127:0] header, bit [15:0] status, int id);
      header_info_t h;
      trace_entry_t t;
      int k;
      if (status[4:0] != 0) begin
        count[BAD_EGRESS]++;
        return;
      end
      h = decode(header, skip0, skip1);
      if (h.skipped) begin
        count[SKIPPED]++;
        return;
      end
      count[EGRESS_HEADERS]++;
      if (!trace_freeze) begin
        t.cycle = now;
        t.lane = lane;
        t.key = h.key;
        trace.push_back(t);
      end

      k = -1;
      foreach (outstanding[i])
        if (outstanding[i].key == h.key) begin
          k = i;
          break;
        end

      if (k >= 0) begin
        int state;
        state = window_state(k, now);
        count[CHECKED]++;
        case (state)
          2: add_violation(h, now, lane, id, first_violator(h, k), 1'b0, 1'b0, 1'b0);
          1: add_violation(h, now, lane, id, first_violator(h, k), 1'b0, 1'b0, 1'b1);
          default: add_violation(h, now, lane, id, first_violator(h, k), 1'b0, 1'b1, 1'b0);
        endcase
        if (state != 2)
          make_ghost(k, state == 0);
        outstanding.delete(k);
      end else begin
        case (queued_state(now))
          2: begin
            count[CHECKED]++;
            add_violation(h, now, lane, id, first_violator(h, outstanding.size()), 1'b0, 1'b1, 1'b0);
            add_unmatched(h, now, lane, id, 1'b1);
          end
          1: begin
            slack[CHECKED]++;
            add_violation(h, now, lane, id, first_violator(h, outstanding.size()), 1'b1, 1'b1, 1'b0);
            add_unmatched(h, now, lane, id, 1'b1);
          end
          default: begin
            slack[CHECKED]++;
            add_unmatched(h, now, lane, id, 1'b0);
          end
        endcase
      end
    endfunction

    // STREAM RECONCILIATION
    function bit same_merge_key(event_t a, event_t b);
      if (a.kind != b.kind || a.kind == KIND_UNMATCHED)
        return 1'b0;
      return a.j_cycle == b.j_cycle && a.j_lane == b.j_lane;
    endfunction

    function bit saturated_hit(event_t e);
      foreach (saturated[s])
        if (saturated[s].kind == e.kind && saturated[s].j_cycle == e.j_cycle && saturated[s].j_lane == e.j_lane)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit event_matches(event_t e, violation_t v);
      if (v.kind != e.kind || v.h_key != e.h_key || v.h_lane != e.h_lane)
        return 1'b0;
      if (!e.unconfirmed_free && v.unconfirmed != e.unconfirmed)
        return 1'b0;
      if (e.kind == KIND_UNMATCHED) begin
        if (v.j_lane != 1'b0 || v.j_requester != 16'h0 || v.j_time != 32'h0)
          return 1'b0;
      end else begin
        if (v.j_lane != e.j_lane || v.j_requester != e.j_requester)
          return 1'b0;
        if (32'(v.h_time - v.j_time) != 32'(e.h_cycle - e.j_cycle))
          return 1'b0;
      end
      if (offset_known && v.h_time != 32'(e.h_cycle + time_offset))
        return 1'b0;
      return 1'b1;
    endfunction

    // Accounts for one record taken from the stream. Returns an error text, empty when it fits.
    function string accept(bit [127:0] data, output event_t own);
      violation_t v;
      int index;
      int merges;
      event_t kept[$];
      string problem;
      string skipped_note;

      v = unpack_violation(data);
      skipped_note = "";
      own = '{default: 0};
      problem = "";
      index = -1;
      foreach (events[i])
        if (event_matches(events[i], v)) begin
          index = i;
          break;
        end
      if (index < 0)
        return {"unexpected violation record: ", describe_violation(data)};
      own = events[index];
      if (own.optional)
        optional_taken++;
      if (own.dropped)
        problem = " unmatched report sent though it found the FIFO full;";
      if (own.may_drop)
        slack[VIOLATIONS_DROPPED]--;
      if (!offset_known) begin
        time_offset = longint'(v.h_time) - own.h_cycle;
        offset_known = 1'b1;
      end
      if (v.zero)
        problem = {problem, " violation record bit 64 is set;"};

      // Events passed over were dropped, unless merged into a saturated record
      for (int i = 0; i < index; i++) begin
        if (events[i].floating) begin
          kept.push_back(events[i]);
        end else if (saturated_hit(events[i])) begin
        end else if (events[i].dropped || events[i].may_drop) begin
          lost_due = 1'b1;
          skipped_note = {skipped_note, $sformatf(" h id %0d unmatched at a full FIFO;", events[i].h_id)};
          if (events[i].may_drop) begin
            slack[VIOLATIONS_DROPPED]--;
            count[VIOLATIONS_DROPPED]++;
          end
        end else if (events[i].optional) begin
          optional_passed++;
          lost_possible = 1'b1;
          slack[VIOLATIONS_DROPPED]++;
        end else begin
          lost_due = 1'b1;
          skipped_note = {skipped_note, $sformatf(" h id %0d kind %0d j id %0d;", events[i].h_id, events[i].kind,
                                                  events[i].j_id)};
          if (events[i].kind == KIND_UNMATCHED)
            problem = {problem, $sformatf(" unmatched report for h id %0d missing;", events[i].h_id)};
          else
            count[VIOLATIONS_DROPPED]++;
        end
      end
      for (int i = index + 1; i < events.size(); i++)
        kept.push_back(events[i]);

      if (lost_due && !v.lost)
        problem = {problem, " records missing (or dropped with no lost flag) for", skipped_note};
      if (v.lost && !lost_due && !lost_possible)
        problem = {problem, " lost flag set with nothing dropped;"};
      lost_due = 1'b0;
      lost_possible = 1'b0;

      // Merged events follow the record's own event
      merges = v.count;
      for (int i = 0; i < kept.size() && merges > 0; i++) begin
        if (!older(kept[i].h_cycle, kept[i].h_lane, own.h_cycle, own.h_lane) && same_merge_key(kept[i], own) &&
            !(kept[i].h_cycle == own.h_cycle && kept[i].h_lane == own.h_lane)) begin
          kept.delete(i);
          i--;
          merges--;
        end
      end
      if (merges > 0)
        problem = {problem, $sformatf(" merge count %0d exceeds the later headers against that j;", v.count)};

      for (int s = saturated.size() - 1; s >= 0; s--)
        if (saturated[s].kind == own.kind && saturated[s].j_cycle == own.j_cycle &&
            saturated[s].j_lane == own.j_lane)
          saturated.delete(s);
      if (own.kind == KIND_UNMATCHED && v.count != 0)
        problem = {problem, " unmatched report carries a merge count;"};
      if (v.count == 8'd255 && own.kind != KIND_UNMATCHED) begin
        merge_key_t m;
        m.kind = own.kind;
        m.j_cycle = own.j_cycle;
        m.j_lane = own.j_lane;
        saturated.push_back(m);
      end

      events = kept;
      return problem;
    endfunction

    // Events still waiting at the end: ordered ones count as dropped, reports must have come
    function string finish_stream();
      string problem;
      problem = "";
      foreach (events[i]) begin
        if (events[i].optional || events[i].dropped || saturated_hit(events[i]))
          continue;
        if (events[i].may_drop) begin
          slack[VIOLATIONS_DROPPED]--;
          count[VIOLATIONS_DROPPED]++;
          continue;
        end
        if (events[i].kind == KIND_UNMATCHED)
          problem = {problem, $sformatf(" unmatched report for h id %0d never came;", events[i].h_id)};
        else
          count[VIOLATIONS_DROPPED]++;
      end
      events.delete();
      return problem;
    endfunction

    function int mandatory_events();
      int n;
      n = 0;
      foreach (events[i])
        if (!events[i].optional && !events[i].dropped && !events[i].may_drop && !saturated_hit(events[i]))
          n++;
      return n;
    endfunction

    // QUIESCENT STATE
    function int window_records();
      return outstanding.size() < WINDOW_DEPTH ? outstanding.size() : WINDOW_DEPTH;
    endfunction

    function int trace_written();
      return trace_base + trace.size();
    endfunction

  endclass

endpackage
