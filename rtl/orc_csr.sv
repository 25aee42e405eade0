// Control and status registers of the checker, reached from the ring through the bridge.
module orc_csr
  import orc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // BRIDGE
  input  logic                      csr_request,
  input  logic                      csr_write,
  input  logic [15:0]               csr_address,
  input  logic [31:0]               csr_write_data,
  output logic                      csr_done,
  output logic [1:0]                csr_status,
  output logic [31:0]               csr_read_data,

  // COUNTER INCREMENTS
  input  logic [COUNTERS-1:0][2:0]  counter_increment,

  // CONTROL
  output logic [3:0]                rule_enable,
  output logic                      unmatched_enable,
  output logic                      gating_enable,
  output logic [31:0]               timeout,
  output logic [16:0]               skip0,
  output logic [16:0]               skip1,
  output logic                      trace_freeze,

  // STATUS
  input  logic [31:0]               time_now,
  input  logic [6:0]                window_count,
  input  logic                      window_full,
  input  logic [3:0]                pending_count,
  input  logic                      gates_open,
  input  logic [24:0]               log_status,
  input  logic [8:0]                trace_next_slot,

  // LOG READOUT
  output logic                      log_read_request,
  output logic [7:0]                log_read_index,
  input  logic                      log_read_done,
  input  logic [127:0]              log_read_data,

  // TRACE READOUT
  output logic                      trace_read_request,
  output logic [8:0]                trace_read_index,
  input  logic                      trace_read_done,
  input  logic [63:0]               trace_read_data,

  // MEMORY TEST
  output logic                      bist_start,
  input  logic                      bist_running,
  input  logic                      bist_done,
  input  logic                      bist_passed,
  input  logic [9:0]                bist_failing,

  output logic                      busy
);

  logic                      in_block;
  logic [5:0]                offset;
  logic                      mapped;
  logic                      write_only;
  logic                      log_word;
  logic                      trace_word;
  logic [31:0]               register_value;

  logic                      access_write;
  logic                      access_read;
  logic                      start_log;
  logic                      start_trace;
  logic                      immediate;
  logic [1:0]                immediate_status;
  logic                      log_finished;
  logic                      trace_finished;
  logic [1:0]                log_word_index;
  logic [31:0]               log_word_data;
  logic [31:0]               trace_word_data;

  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0]       overflow;
  logic [COUNTERS-1:0][31:0] counter_value;
  logic                      counter_clear;

  // DECODE
  // The block occupies word addresses 0x0100 to 0x013F.
  assign in_block = csr_address[15:6] == 10'h004;
  assign offset = csr_address[5:0];

  always_comb begin
    mapped = 1'b1;
    write_only = 1'b0;
    log_word = 1'b0;
    trace_word = 1'b0;
    register_value = '0;
    case (offset)
      6'h00: register_value = {23'd0, gating_enable, 3'd0, unmatched_enable, rule_enable};
      6'h01: register_value = timeout;
      6'h02: register_value = {15'd0, skip0};
      6'h03: register_value = {15'd0, skip1};
      6'h04: register_value = time_now;
      6'h05: register_value = {15'd0, gates_open, 4'd0, pending_count, window_full, window_count};
      6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15,
      6'h16, 6'h17, 6'h18, 6'h19, 6'h1A, 6'h1B:
        register_value = counter_value[offset[3:0]];
      6'h1F: write_only = 1'b1;
      6'h20: register_value = {7'd0, log_status};
      6'h21: register_value = {24'd0, log_read_index};
      6'h22, 6'h23, 6'h24, 6'h25: log_word = 1'b1;
      6'h28: register_value = {31'd0, trace_freeze};
      6'h29: register_value = {23'd0, trace_next_slot};
      6'h2A: register_value = {23'd0, trace_read_index};
      6'h2B, 6'h2C: trace_word = 1'b1;
      6'h30: write_only = 1'b1;
      6'h31: register_value = {14'd0, bist_failing, 5'd0, bist_passed, bist_done, bist_running};
      default: mapped = 1'b0;
    endcase
    if (!in_block) begin
      mapped = 1'b0;
      register_value = '0;
    end
  end

  // ACCESS CONTROL
  // Writes to read-only registers are ignored and answered as done.
  assign access_write = csr_request && csr_write && in_block;
  assign access_read = csr_request && !csr_write;
  assign start_log = access_read && in_block && log_word;
  assign start_trace = access_read && in_block && trace_word && trace_freeze;
  assign immediate = csr_request && !start_log && !start_trace;
  assign immediate_status = !mapped || !csr_write && (write_only || trace_word) ? STATUS_NO_REGISTER : STATUS_DONE;

  assign log_finished = log_read_request && log_read_done;
  assign trace_finished = trace_read_request && trace_read_done;

  // Address and index stay fixed while a readout waits, because the bridge holds one access at a time.
  assign log_word_index = csr_address[1:0] - 2'd2;
  assign log_word_data = log_read_data[32*log_word_index +: 32];
  assign trace_word_data = csr_address[0] ? trace_read_data[31:0] : trace_read_data[63:32];

  always_ff @(posedge clk) begin
    if (reset) begin
      csr_done <= 1'b0;
      log_read_request <= 1'b0;
      trace_read_request <= 1'b0;
    end else begin
      csr_done <= immediate || log_finished || trace_finished;

      if (start_log)
        log_read_request <= 1'b1;
      else if (log_read_done)
        log_read_request <= 1'b0;

      if (start_trace)
        trace_read_request <= 1'b1;
      else if (trace_read_done)
        trace_read_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (immediate) begin
      csr_status <= immediate_status;
      csr_read_data <= register_value;
    end else if (log_finished) begin
      csr_status <= STATUS_DONE;
      csr_read_data <= log_word_data;
    end else if (trace_finished) begin
      csr_status <= STATUS_DONE;
      csr_read_data <= trace_word_data;
    end
  end

  assign busy = log_read_request || trace_read_request;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      rule_enable <= CONTROL_RESET[3:0];
      unmatched_enable <= CONTROL_RESET[4];
      gating_enable <= CONTROL_RESET[8];
    end else if (access_write && offset == 6'h00) begin
      rule_enable <= csr_write_data[3:0];
      unmatched_enable <= csr_write_data[4];
      gating_enable <= csr_write_data[8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      timeout <= TIMEOUT_RESET;
    else if (access_write && offset == 6'h01)
      timeout <= csr_write_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      skip0 <= '0;
    else if (access_write && offset == 6'h02)
      skip0 <= csr_write_data[16:0];
  end

  always_ff @(posedge clk) begin
    if (reset)
      skip1 <= '0;
    else if (access_write && offset == 6'h03)
      skip1 <= csr_write_data[16:0];
  end

  always_ff @(posedge clk) begin
    if (reset)
      log_read_index <= '0;
    else if (access_write && offset == 6'h21)
      log_read_index <= csr_write_data[7:0];
  end

  always_ff @(posedge clk) begin
    if (reset)
      trace_freeze <= 1'b0;
    else if (access_write && offset == 6'h28)
      trace_freeze <= csr_write_data[0];
  end

  always_ff @(posedge clk) begin
    if (reset)
      trace_read_index <= '0;
    else if (access_write && offset == 6'h2A)
      trace_read_index <= csr_write_data[8:0];
  end

  // MEMORY TEST START
  always_ff @(posedge clk) begin
    if (reset)
      bist_start <= 1'b0;
    else
      bist_start <= access_write && offset == 6'h30 && csr_write_data[0];
  end

  // COUNTERS
  assign counter_clear = access_write && offset == 6'h1F && csr_write_data[0];

  // A counter that passes its top value sets its overflow bit and stops, and reads as all ones.
  // This keeps the saturation out of the carry path.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset || counter_clear)
        {overflow[index], counter[index]} <= '0;
      else if (counter_increment[index] != 3'd0 && !overflow[index])
        {overflow[index], counter[index]} <= {1'b0, counter[index]} + 33'(counter_increment[index]);
    end

    assign counter_value[index] = counter[index] | {32{overflow[index]}};
  end

endmodule
