// Port registers of one tap, two headers per cycle.
module orc_tap_input (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  hold,
  input  logic                  scan_en,
  input  logic [1:0]            valid_in,
  input  logic [255:0]          header_in,
  input  logic [31:0]           status_in,
  output logic [1:0]            valid,
  output logic [1:0][127:0]     header,
  output logic [1:0][15:0]      status,
  output logic                  busy
);

  // VALID BITS
  always_ff @(posedge clk) begin
    if (reset || hold) begin
      valid <= '0;
    end else begin
      valid <= valid_in;
    end
  end

  // HEADER AND STATUS
  // Each lane's registers sit behind a leaf gate opened by the lane's valid bit, because they are
  // on the always-on clock and would otherwise be clocked through every idle cycle.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic         lane_clock;
    logic [127:0] lane_header;
    logic [15:0]  lane_status;

    orc_clock_gate u_lane_gate (
      .clock_in    (clk),
      .enable      (valid_in[lane]),
      .test_enable (scan_en),
      .clock_out   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      lane_header <= header_in[lane*128 +: 128];
      lane_status <= status_in[lane*16 +: 16];
    end

    assign header[lane] = lane_header;
    assign status[lane] = lane_status;
  end

  // The port's own valid bits wake the gates through a register of their own in the clock
  // control, so busy holds the registered bits only.
  assign busy = |valid;

endmodule
