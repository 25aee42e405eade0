// Builds violation records and holds them in the merging 8-entry FIFO ahead of the log.
module orc_verdict
  import orc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  flush,
  input  logic [1:0]            result_valid,
  input  logic [1:0][3:0]       result_kind,
  input  logic [1:0]            result_unconfirmed,
  input  logic [1:0][63:0]      result_h_record,
  input  logic [1:0][63:0]      result_j_record,
  input  logic                  report_dropped,        // an unmatched report was dropped in the pending-match table
  output logic                  fifo_valid,
  output logic [127:0]          fifo_record,
  input  logic                  fifo_take,
  output logic [1:0]            violation_count,
  output logic [1:0]            dropped_count,
  output logic                  busy
);

  localparam int ENTRIES = 8;
  localparam int STORED_COUNT_MSB = V_COUNT_MSB - 1;   // bit 64 of a record is always zero and not stored
  localparam int STORED_COUNT_LSB = V_COUNT_LSB - 1;

  logic [ENTRIES-1:0][126:0] entry;
  logic [ENTRIES-1:0][127:0] entry_record;
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0]        head;                 // one-hot
  logic [2:0]                tail;
  logic [3:0]                occupancy;
  logic                      lost_pending;

  logic [1:0][127:0]         new_record;
  logic [1:0][36:0]          new_key;
  logic [ENTRIES-1:0][36:0]  entry_key;
  logic [1:0][ENTRIES-1:0]   match;
  logic [1:0]                head_match;
  logic [1:0]                other_match;
  logic [1:0]                any_match;
  logic [1:0]                merge;
  logic                      lane1_joins_lane0;
  logic [3:0]                occupancy_after_take;
  logic                      room_one;
  logic                      room_two;
  logic [1:0]                insert;
  logic [1:0]                drop;
  logic                      insert_one;
  logic                      insert_two;
  logic [2:0]                second_slot;
  logic [127:0]              first_record;
  logic [127:0]              second_record;
  logic [127:0]              even_record;
  logic [127:0]              odd_record;

  // RECORD BUILD
  for (genvar lane = 0; lane < 2; lane++) begin : g_build
    assign new_record[lane] = {
      result_kind[lane],
      1'b0,
      result_unconfirmed[lane],
      8'd0,
      result_h_record[lane][LANE_BIT],
      result_j_record[lane][LANE_BIT],
      result_j_record[lane][REQUESTER_MSB:REQUESTER_LSB],
      result_h_record[lane][KEY_WIDTH-1:0],
      1'b0,
      result_h_record[lane][TIME_MSB:TIME_LSB],
      result_j_record[lane][TIME_MSB:TIME_LSB]
    };
    assign new_key[lane] = {result_kind[lane], result_j_record[lane][LANE_BIT], result_j_record[lane][TIME_MSB:TIME_LSB]};
  end

  // MERGE COMPARE
  // The head is leaving for the log in a take cycle, so nothing merges into it then.
  // The take arrives last, so the head's match is kept apart and the take masks it
  // just before the merge decision.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_compare
    assign entry_record[i] = {entry[i][126:64], 1'b0, entry[i][63:0]};
    assign entry_key[i] = {entry_record[i][V_KIND_MSB:V_KIND_LSB], entry_record[i][V_J_LANE_BIT], entry_record[i][V_J_TIME_MSB:V_J_TIME_LSB]};
    assign match[0][i] = entry_valid[i] && entry_key[i] == new_key[0];
    assign match[1][i] = entry_valid[i] && entry_key[i] == new_key[1];
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_match
    assign head_match[lane] = |(match[lane] & head);
    assign other_match[lane] = |(match[lane] & ~head);
    assign any_match[lane] = other_match[lane] || (head_match[lane] && !fifo_take);
  end

  // INSERT OR DROP
  // Both room tests are made on the occupancy before the take, and the take selects.
  assign occupancy_after_take = occupancy - {3'd0, fifo_take};
  assign room_one = fifo_take || occupancy != 4'd8;
  assign room_two = fifo_take ? occupancy != 4'd8 : occupancy < 4'd7;
  // Unmatched reports carry no j, so they never merge.
  assign merge[0] = result_valid[0] && result_kind[0] != KIND_UNMATCHED && any_match[0];
  assign insert[0] = result_valid[0] && !merge[0] && room_one;
  assign drop[0] = result_valid[0] && !merge[0] && !room_one;
  assign lane1_joins_lane0 = insert[0] && result_kind[1] != KIND_UNMATCHED && new_key[1] == new_key[0];
  assign merge[1] = result_valid[1] && result_kind[1] != KIND_UNMATCHED && (any_match[1] || lane1_joins_lane0);
  assign insert[1] = result_valid[1] && !merge[1] && (insert[0] ? room_two : room_one);
  assign drop[1] = result_valid[1] && !merge[1] && !(insert[0] ? room_two : room_one);
  assign insert_one = insert[0] || insert[1];
  assign insert_two = insert[0] && insert[1];
  assign second_slot = tail + 3'd1;

  // NEW ENTRIES
  // Record data is written into the free slots at the tail before the merge decision settles,
  // and only the valid bits and pointers wait for it. The first record to enter takes the tail
  // and carries a pending lost flag. Consecutive slots alternate in parity, so each entry takes
  // one of two parity-sorted records.
  always_comb begin
    first_record = (result_valid[0] && !merge[0]) ? new_record[0] : new_record[1];
    first_record[V_LOST_BIT] = lost_pending;
    first_record[V_COUNT_LSB] = lane1_joins_lane0 && result_valid[1];
    second_record = new_record[1];
  end

  assign even_record = tail[0] ? second_record : first_record;
  assign odd_record = tail[0] ? first_record : second_record;

  // ENTRIES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic       leaving;
    logic [1:0] increment;
    logic [8:0] count_sum;
    logic       writable;
    logic       data_write;
    logic       claimed;

    assign leaving = fifo_take && head[i];
    assign increment = {1'b0, match[0][i] && merge[0] && !leaving} + {1'b0, match[1][i] && merge[1] && !leaving};
    assign count_sum = {1'b0, entry_record[i][V_COUNT_MSB:V_COUNT_LSB]} + {7'd0, increment};

    assign writable = !entry_valid[i] || leaving;
    assign data_write = (result_valid != 2'b00) && writable && (tail == i[2:0] || second_slot == i[2:0]);
    assign claimed = (insert_one && tail == i[2:0]) || (insert_two && second_slot == i[2:0]);

    always_ff @(posedge clk) begin
      if (data_write && i % 2 == 0) begin
        entry[i] <= {even_record[127:65], even_record[63:0]};
      end else if (data_write) begin
        entry[i] <= {odd_record[127:65], odd_record[63:0]};
      end else if (increment != 2'd0) begin
        entry[i][STORED_COUNT_MSB:STORED_COUNT_LSB] <= count_sum[8] ? 8'hFF : count_sum[7:0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset || flush) begin
        entry_valid[i] <= 1'b0;
      end else if (claimed) begin
        entry_valid[i] <= 1'b1;
      end else if (leaving) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      head <= ENTRIES'(1);
      tail <= '0;
      occupancy <= '0;
      lost_pending <= 1'b0;
    end else begin
      head <= fifo_take ? {head[ENTRIES-2:0], head[ENTRIES-1]} : head;
      tail <= tail + {2'd0, insert[0]} + {2'd0, insert[1]};
      occupancy <= occupancy_after_take + {3'd0, insert[0]} + {3'd0, insert[1]};
      lost_pending <= (lost_pending && !insert[0] && !insert[1]) || drop[0] || drop[1] || report_dropped;
    end
  end

  assign fifo_valid = occupancy != 4'd0;

  // HEAD RECORD
  // The head is kept one-hot so that its bits select the record directly. A binary head
  // had to be decoded, and each decoded select drives 128 bits of the log's write data.
  always_comb begin
    fifo_record = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      fifo_record = fifo_record | (entry_record[i] & {128{head[i]}});
    end
  end

  // COUNTS
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      violation_count <= '0;
      dropped_count <= '0;
    end else begin
      violation_count <= {1'b0, result_valid[0] && result_kind[0] != KIND_UNMATCHED}
                       + {1'b0, result_valid[1] && result_kind[1] != KIND_UNMATCHED};
      dropped_count <= {1'b0, drop[0]} + {1'b0, drop[1]};
    end
  end

  assign busy = fifo_valid || violation_count != 2'd0 || dropped_count != 2'd0;

endmodule
