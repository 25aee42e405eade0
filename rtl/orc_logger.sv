// Violation stream output register with a skid register behind it.
module orc_logger (
  input  logic          clk,
  input  logic          reset,

  input  logic          log_valid,
  input  logic [127:0]  log_record,
  output logic          log_take,
  output logic          log_sent,

  output logic          violation_valid,
  input  logic          violation_ready,
  output logic [127:0]  violation_data,
  output logic          busy
);

  logic          skid_valid;
  logic [127:0]  skid_record;
  logic          taken;

  logic          ready_valid;
  logic [127:0]  ready_data;
  logic          stall_valid;
  logic [127:0]  stall_data;
  logic          stall_skid_valid;
  logic [127:0]  stall_skid_record;

  assign taken = violation_valid && violation_ready;

  // NEXT STATE WITH READY HIGH
  // The ready input arrives late in the cycle, so every register's next value is formed from
  // flops and the log's read data for both levels of ready, and ready only selects between them.
  // A record never arrives while the skid register holds one, because the log reads only
  // while it is empty, so with ready high the skid register always empties.
  assign ready_valid = skid_valid || log_valid;

  always_comb begin
    if (skid_valid) begin
      ready_data = skid_record;
    end else if (log_valid) begin
      ready_data = log_record;
    end else begin
      ready_data = violation_data;
    end
  end

  // NEXT STATE WITH READY LOW
  assign stall_valid = violation_valid || skid_valid || log_valid;
  assign stall_skid_valid = violation_valid ? (skid_valid || log_valid) : (skid_valid && log_valid);

  always_comb begin
    if (violation_valid) begin
      stall_data = violation_data;
    end else begin
      stall_data = ready_data;
    end
  end

  always_comb begin
    if (log_valid && (skid_valid || violation_valid)) begin
      stall_skid_record = log_record;
    end else begin
      stall_skid_record = skid_record;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      violation_valid <= 1'b0;
    end else begin
      violation_valid <= violation_ready ? ready_valid : stall_valid;
    end
  end

  always_ff @(posedge clk) begin
    violation_data <= violation_ready ? ready_data : stall_data;
  end

  // SKID REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= violation_ready ? 1'b0 : stall_skid_valid;
    end
  end

  always_ff @(posedge clk) begin
    skid_record <= violation_ready ? skid_record : stall_skid_record;
  end

  // The log reads only while the skid register is empty, and a record arrives the cycle after.
  assign log_take = !skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      log_sent <= 1'b0;
    end else begin
      log_sent <= taken;
    end
  end

  assign busy = violation_valid || skid_valid || log_sent;

endmodule
