// Crossing of one register access at a time between the ring domain and the core domain.
module orc_ring_bridge (
  // RING SIDE
  input  logic        ring_clock,
  input  logic        ring_reset,
  input  logic        request,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] write_data,
  output logic        done,
  output logic [1:0]  status,
  output logic [31:0] read_data,
  output logic        core_in_reset,

  // CORE SIDE
  input  logic        clk,
  input  logic        reset,
  output logic        csr_request,
  output logic        csr_write,
  output logic [15:0] csr_address,
  output logic [31:0] csr_write_data,
  input  logic        csr_done,
  input  logic [1:0]  csr_status,
  input  logic [31:0] csr_read_data,
  output logic        busy
);

  import orc_pkg::STATUS_CORE_RESET;

  logic ring_request;                     // four-phase request, ring domain
  logic ring_clearing;                    // ring half waits for the acknowledge to fall
  logic ring_settling;                    // first edge after the ring reset
  logic acknowledge_sync;

  logic core_acknowledge;                 // four-phase acknowledge, core domain
  logic served;                           // the acknowledge answers an access done in the core
  logic pending;                          // register access in the core
  logic request_sync;
  logic ring_in_reset;
  logic start;

  // RESETS SEEN ACROSS
  // Each half takes the other domain's synchronized reset through a synchronizer, assertion
  // included. A core reset shorter than a ring_clk period can pass unseen by the ring half,
  // which then learns of it from the acknowledge alone.
  orc_sync u_core_reset_to_ring (
    .clk     (ring_clock),
    .data_in (reset),
    .data_out(core_in_reset)
  );

  orc_sync u_ring_reset_to_core (
    .clk     (clk),
    .data_in (ring_reset),
    .data_out(ring_in_reset)
  );

  // HANDSHAKE SYNCHRONIZERS
  orc_sync u_request_sync (
    .clk     (clk),
    .data_in (ring_request),
    .data_out(request_sync)
  );

  orc_sync u_acknowledge_sync (
    .clk     (ring_clock),
    .data_in (core_acknowledge),
    .data_out(acknowledge_sync)
  );

  // RING HALF
  // After a ring reset the half stays clearing until it sees the acknowledge low. It skips the
  // first edge after the reset, because the acknowledge synchronizer may still hold a sample
  // taken before the core half saw the reset.
  always_ff @(posedge ring_clock) begin
    ring_settling <= ring_reset;
  end

  always_ff @(posedge ring_clock) begin
    if (ring_reset || ring_settling) begin
      ring_request <= 1'b0;
      ring_clearing <= 1'b1;
    end else if (ring_clearing) begin
      ring_clearing <= acknowledge_sync;
    end else if (!ring_request) begin
      ring_request <= request;
    end else if (acknowledge_sync) begin
      ring_request <= 1'b0;
      ring_clearing <= 1'b1;
    end
  end

  // The core holds served, csr_status and csr_read_data from its acknowledge until the next
  // request. An acknowledge given by a core reset carries status 01 and the request's data.
  assign done = request && ring_request && acknowledge_sync;
  assign status = served ? csr_status : STATUS_CORE_RESET;
  assign read_data = served ? csr_read_data : write_data;

  // CORE HALF
  // A reset raises the acknowledge only while a request is seen or an access is under way, so
  // that a request still high from before the reset is never taken as a new one, and an idle
  // ring half never sees an acknowledge that it did not ask for.
  assign start = request_sync && !core_acknowledge && !pending && !ring_in_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_acknowledge <= core_acknowledge || request_sync || pending;
      pending <= 1'b0;
      csr_request <= 1'b0;
    end else begin
      csr_request <= start;

      if (start)
        pending <= 1'b1;
      else if (csr_done)
        pending <= 1'b0;

      if (ring_in_reset || csr_done)
        core_acknowledge <= 1'b1;
      else if (!request_sync && !pending)
        core_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_acknowledge)
      served <= csr_done;
  end

  // Access fields, held by the ring node while the request is high
  always_ff @(posedge clk) begin
    if (start) begin
      csr_write <= write;
      csr_address <= address;
      csr_write_data <= write_data;
    end
  end

  // start counts too, so that the registered wake opens the gates for the access that
  // follows the edge which sets pending.
  assign busy = pending || start;

endmodule
