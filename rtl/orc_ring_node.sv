// Register ring node that forwards frames, serves RING_ID and passes core accesses to the bridge.
module orc_ring_node
  import orc_pkg::*;
(
  input  logic                   ring_clock,
  input  logic                   ring_reset,
  input  logic                   ring_in_valid,
  input  logic [FRAME_WIDTH-1:0] ring_in_frame,
  output logic                   ring_out_valid,
  output logic [FRAME_WIDTH-1:0] ring_out_frame,
  input  logic                   core_in_reset,
  output logic                   bridge_request,
  output logic                   bridge_write,
  output logic [15:0]            bridge_address,
  output logic [31:0]            bridge_write_data,
  input  logic                   bridge_done,
  input  logic [1:0]             bridge_status,
  input  logic [31:0]            bridge_read_data
);

  logic                   in_valid;
  logic [FRAME_WIDTH-1:0] in_frame;
  logic                   in_write;
  logic [3:0]             in_hops;
  logic [15:0]            in_address;
  logic [31:0]            in_data;

  logic                   response_ready;
  logic                   serving;
  logic [1:0]             held_status;

  logic                   targeted;
  logic                   ring_id;
  logic                   accept;
  logic                   pass_on;
  logic [1:0]             answer_status;
  logic [31:0]            answer_data;
  logic [FRAME_WIDTH-1:0] answer_frame;
  logic [FRAME_WIDTH-1:0] forward_frame;
  logic [FRAME_WIDTH-1:0] response_frame;

  // INPUT STAGE
  always_ff @(posedge ring_clock) begin
    if (ring_reset)
      in_valid <= 1'b0;
    else
      in_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clock) begin
    if (ring_in_valid)
      in_frame <= ring_in_frame;
  end

  assign in_write = in_frame[F_WRITE_BIT];
  assign in_hops = in_frame[F_HOPS_MSB:F_HOPS_LSB];
  assign in_address = in_frame[F_ADDRESS_MSB:F_ADDRESS_LSB];
  assign in_data = in_frame[F_DATA_MSB:F_DATA_LSB];

  // DECODE
  assign serving = bridge_request || response_ready;
  assign targeted = in_valid && !in_frame[F_RESPONSE_BIT] && in_hops == 4'd0;
  assign ring_id = in_address == ADDRESS_RING_ID;
  assign accept = targeted && !serving && !core_in_reset && !ring_id;
  assign pass_on = in_valid && !accept;

  // Answers given at once: busy, core in reset, or RING_ID
  always_comb begin
    answer_data = in_data;
    if (serving)
      answer_status = STATUS_BUSY;
    else if (!ring_id)
      answer_status = STATUS_CORE_RESET;
    else begin
      answer_status = STATUS_DONE;
      if (!in_write)
        answer_data = RING_IDENTITY | 32'(core_in_reset);
    end
  end

  assign answer_frame = {1'b1, in_write, 4'd0, answer_status, in_address, answer_data};
  assign forward_frame = in_frame[F_RESPONSE_BIT] ? in_frame
                       : {in_frame[F_RESPONSE_BIT:F_WRITE_BIT], in_hops - 4'd1, in_frame[F_STATUS_MSB:0]};
  assign response_frame = {1'b1, bridge_write, 4'd0, held_status, bridge_address, bridge_write_data};

  // SERVED ACCESS
  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      bridge_request <= 1'b0;
      response_ready <= 1'b0;
    end else if (accept) begin
      bridge_request <= 1'b1;
    end else if (bridge_done) begin
      bridge_request <= 1'b0;
      response_ready <= 1'b1;
    end else if (!pass_on) begin
      response_ready <= 1'b0;
    end
  end

  // The write data field takes the read data when a read is done.
  always_ff @(posedge ring_clock) begin
    if (accept) begin
      bridge_write <= in_write;
      bridge_address <= in_address;
      bridge_write_data <= in_data;
    end else if (bridge_done) begin
      held_status <= bridge_status;
      if (!bridge_write)
        bridge_write_data <= bridge_read_data;
    end
  end

  // OUTPUT STAGE
  // A frame from the input goes first, and a finished response takes the next free cycle.
  always_ff @(posedge ring_clock) begin
    if (ring_reset)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= pass_on || response_ready;
  end

  always_ff @(posedge ring_clock) begin
    if (pass_on)
      ring_out_frame <= targeted ? answer_frame : forward_frame;
    else if (response_ready)
      ring_out_frame <= response_frame;
  end

endmodule
