// Crossing of one register access at a time between the ring domain and the core domain.
module orc_ring_bridge (
  // RING SIDE
  input  logic        ring_clock,
  input  logic        ring_reset,
  input  logic        rst_n,              // core reset port, taken asynchronously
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
  input  logic        ring_rst_n,         // ring reset port, taken asynchronously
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
  logic acknowledge_sync;
  logic core_reset_n_ring;

  logic core_acknowledge;                 // four-phase acknowledge, core domain
  logic pending;                          // register access in the core
  logic request_sync;
  logic ring_reset_n_core;
  logic ring_in_reset;
  logic start;

  // RESETS SEEN ACROSS
  orc_reset_sync u_core_reset_to_ring (
    .clk        (ring_clock),
    .reset_n_in (rst_n),
    .reset_n_out(core_reset_n_ring)
  );

  orc_reset_sync u_ring_reset_to_core (
    .clk        (clk),
    .reset_n_in (ring_rst_n),
    .reset_n_out(ring_reset_n_core)
  );

  assign core_in_reset = !core_reset_n_ring;
  assign ring_in_reset = !ring_reset_n_core;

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
  // Either reset leaves the ring half clearing, with the request low, until it sees the acknowledge low.
  always_ff @(posedge ring_clock) begin
    if (ring_reset || core_in_reset) begin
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

  // The core holds csr_status and csr_read_data from its acknowledge until the next request.
  assign done = request && (core_in_reset || ring_request && acknowledge_sync);
  assign status = core_in_reset ? STATUS_CORE_RESET : csr_status;
  assign read_data = csr_read_data;

  // CORE HALF
  // Reset leaves the acknowledge high, the last phase of a handshake, so that a request still
  // high from before the reset is never taken as a new one.
  assign start = request_sync && !core_acknowledge && !pending && !ring_in_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_acknowledge <= 1'b1;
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
