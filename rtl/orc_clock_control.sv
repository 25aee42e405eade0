// Root clock gates of the core, test phase generator and ring clock selection.
module orc_clock_control (
  input  logic clk,
  input  logic test_mode,
  input  logic reset,
  input  logic gating_enable,
  input  logic wake,
  input  logic port_wake,          // a header at either tap port
  input  logic ring_clk,
  output logic clk_aon,
  output logic clk_g0,
  output logic clk_g1,
  output logic clk_g2,
  output logic clk_g3,
  output logic ring_clock,
  output logic scan_phase,
  output logic gates_open
);

  logic [1:0] phase;
  logic       open_next;
  logic       open_held;
  logic       header_arriving;
  logic       aon_enable;
  logic [3:0] group_enable;

  // PHASE GENERATOR
  // No reset here, so that a reset pulse during capture cannot shift the order of the groups.
  always_ff @(posedge clk) begin
    if (test_mode)
      phase <= phase + 2'd1;
    else
      phase <= 2'd0;
  end

  // ENABLES
  // The group enable comes from one register on clk_aon beside the root gates, so the
  // gates' enable path starts at a register and not at the units' leaf registers deep in
  // the tree. Wake terms that can rise while the gates are closed enter it a cycle early
  // (see the wake conditions of the specification); the others keep the gates open for
  // one edge after they fall. A header at a tap port is registered apart from the other
  // terms and ORed after the register: it arrives 400 ps into the cycle, and synthesis put
  // it at the far end of the chain of busy terms (-134 ps after the tree in r23).
  assign open_next = !gating_enable || wake || reset;

  always_ff @(posedge clk_aon) begin
    open_held <= open_next;
    header_arriving <= port_wake;
  end

  assign gates_open = open_held || header_arriving;

  assign aon_enable = test_mode ? phase == 2'd0 : 1'b1;

  always_comb begin
    for (int group = 0; group < 4; group++)
      group_enable[group] = test_mode ? phase == 2'(group) : gates_open;
  end

  // ROOT GATES
  orc_clock_gate u_root_aon (
    .clock_in   (clk),
    .enable     (aon_enable),
    .test_enable(1'b0),
    .clock_out  (clk_aon)
  );

  orc_clock_gate u_root_g0 (
    .clock_in   (clk),
    .enable     (group_enable[0]),
    .test_enable(1'b0),
    .clock_out  (clk_g0)
  );

  orc_clock_gate u_root_g1 (
    .clock_in   (clk),
    .enable     (group_enable[1]),
    .test_enable(1'b0),
    .clock_out  (clk_g1)
  );

  orc_clock_gate u_root_g2 (
    .clock_in   (clk),
    .enable     (group_enable[2]),
    .test_enable(1'b0),
    .clock_out  (clk_g2)
  );

  orc_clock_gate u_root_g3 (
    .clock_in   (clk),
    .enable     (group_enable[3]),
    .test_enable(1'b0),
    .clock_out  (clk_g3)
  );

  // SCAN PHASE
  always_ff @(posedge clk_g0) begin
    if (test_mode)
      scan_phase <= !scan_phase;
    else
      scan_phase <= 1'b0;
  end

  // RING CLOCK
  orc_clock_mux u_ring_mux (
    .clock_0  (ring_clk),
    .clock_1  (clk_g3),
    .select   (test_mode),
    .clock_out(ring_clock)
  );

endmodule
