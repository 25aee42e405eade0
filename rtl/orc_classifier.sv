// Classifies the headers of one tap and builds their records and keys.
module orc_classifier
  import orc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  hold,
  input  logic [31:0]           port_time,
  input  logic [16:0]           skip0,
  input  logic [16:0]           skip1,
  input  logic [1:0]            valid,
  input  logic [1:0][127:0]     header,
  input  logic [1:0][15:0]      status,
  output logic [1:0]            record_valid,
  output logic [1:0][63:0]      record,
  output logic [1:0]            ro,
  output logic [1:0]            ido,
  output logic [1:0][15:0]      completer_id,
  output logic [1:0]            bad_count,
  output logic [1:0]            skipped_count,
  output logic [1:0]            accepted_count,
  output logic                  busy
);

  logic [1:0]            bad;
  logic [1:0]            skipped;
  logic [1:0]            accepted;
  logic [1:0][1:0]       header_class;
  logic [1:0][15:0]      requester_id;
  logic [1:0][12:0]      discriminator;
  logic [1:0]            header_ro;
  logic [1:0]            header_ido;
  logic [1:0][15:0]      header_completer_id;
  logic [1:0]            bad_flag;
  logic [1:0]            skipped_flag;

  // POSTED HASH
  // Remainder of the input divided by x^12 + x^10 + x^9 + x^8 + x^6 + x^2 + 1. Bit b of
  // the input adds x^b mod the divisor, so each hash bit is the XOR of the input bits
  // whose column has it set. Written as a division loop, synthesis built a chain of
  // 58 dependent steps instead of an XOR tree.
  localparam logic [11:0] HASH_POLYNOMIAL = 12'h745;

  function automatic logic [57:0][11:0] hash_columns();
    logic [11:0] power;
    power = 12'h001;
    for (int b = 0; b < 58; b++) begin
      hash_columns[b] = power;
      power = {power[10:0], 1'b0} ^ (power[11] ? HASH_POLYNOMIAL : 12'h000);
    end
  endfunction

  localparam logic [57:0][11:0] HASH_COLUMN = hash_columns();

  function automatic logic [11:0] posted_hash(input logic [57:0] data);
    logic [11:0] hash;
    for (int k = 0; k < 12; k++) begin
      logic [57:0] mask;
      for (int b = 0; b < 58; b++) begin
        mask[b] = HASH_COLUMN[b][k];
      end
      hash[k] = ^(data & mask);
    end
    return hash;
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    logic [31:0] dw3;
    logic [2:0]  fmt;
    logic [4:0]  kind;
    logic [9:0]  tag;
    logic [31:0] address_word;
    logic [57:0] hash_input;
    logic [11:0] hash;
    logic [2:0]  byte_count_sum;
    logic        posted;
    logic        non_posted;
    logic        completion;
    logic        skip0_hit;
    logic        skip1_hit;

    assign dw0 = header[lane][31:0];
    assign dw1 = header[lane][63:32];
    assign dw2 = header[lane][95:64];
    assign dw3 = header[lane][127:96];
    assign fmt = dw0[31:29];
    assign kind = dw0[28:24];

    // CLASS DECODE
    always_comb begin
      posted = 1'b0;
      non_posted = 1'b0;
      completion = 1'b0;
      if ((fmt == 3'b010 || fmt == 3'b011) && kind == 5'b00000) begin
        posted = 1'b1;
      end
      if ((fmt == 3'b001 || fmt == 3'b011) && kind[4:3] == 2'b10 && kind[2:0] != 3'b100) begin
        posted = 1'b1;
      end
      if ((fmt == 3'b000 || fmt == 3'b001) && (kind == 5'b00000 || kind == 5'b00001)) begin
        non_posted = 1'b1;
      end
      if ((fmt == 3'b000 || fmt == 3'b010) && (kind == 5'b00010 || kind == 5'b00101)) begin
        non_posted = 1'b1;
      end
      if ((fmt == 3'b010 || fmt == 3'b011) && (kind == 5'b01100 || kind == 5'b01101 || kind == 5'b01110)) begin
        non_posted = 1'b1;
      end
      if ((fmt == 3'b000 || fmt == 3'b010) && (kind == 5'b01010 || kind == 5'b01011)) begin
        completion = 1'b1;
      end
    end

    // SKIP REGISTERS
    assign skip0_hit = skip0[16] && (((dw0[31:24] ^ skip0[7:0]) & skip0[15:8]) == 8'h00);
    assign skip1_hit = skip1[16] && (((dw0[31:24] ^ skip1[7:0]) & skip1[15:8]) == 8'h00);

    assign bad[lane] = valid[lane] && (status[lane][4:0] != 5'b00000);
    assign skipped[lane] = valid[lane] && !bad[lane] && (!(posted || non_posted || completion) || skip0_hit || skip1_hit);
    assign accepted[lane] = valid[lane] && !bad[lane] && !skipped[lane];

    // FIELDS
    assign tag = completion ? {dw0[23], dw0[19], dw2[15:8]} : {dw0[23], dw0[19], dw1[15:8]};
    assign requester_id[lane] = completion ? dw2[31:16] : dw1[31:16];
    assign address_word = fmt[0] ? dw3 : dw2;
    assign header_ro[lane] = dw0[13];
    assign header_ido[lane] = dw0[18];
    assign header_completer_id[lane] = dw1[31:16];

    // DISCRIMINATOR
    // The hash is a remainder modulo a primitive polynomial, not a fold, so a tag that
    // counts in step with the address at any power-of-two stride cannot cancel it.
    assign hash_input = {tag, dw0[9:0], address_word[31:2], dw1[7:0]};
    assign hash = posted_hash(hash_input);
    assign byte_count_sum = dw1[11:9] + dw1[8:6];

    always_comb begin
      if (completion) begin
        header_class[lane] = CLASS_COMPLETION;
        discriminator[lane] = {tag, byte_count_sum};
      end else if (non_posted) begin
        header_class[lane] = CLASS_NON_POSTED;
        discriminator[lane] = {tag, address_word[8:6]};
      end else begin
        header_class[lane] = CLASS_POSTED;
        discriminator[lane] = {dw0[13], hash};
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset || hold) begin
      record_valid <= '0;
      bad_flag <= '0;
      skipped_flag <= '0;
    end else begin
      record_valid <= accepted;
      bad_flag <= bad;
      skipped_flag <= skipped;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_record
    always_ff @(posedge clk) begin
      if (accepted[lane]) begin
        record[lane] <= {port_time, lane[0], header_class[lane], requester_id[lane], discriminator[lane]};
        ro[lane] <= header_ro[lane];
        ido[lane] <= header_ido[lane];
        completer_id[lane] <= header_completer_id[lane];
      end
    end
  end

  // COUNTS
  assign bad_count = {bad_flag[0] && bad_flag[1], bad_flag[0] ^ bad_flag[1]};
  assign skipped_count = {skipped_flag[0] && skipped_flag[1], skipped_flag[0] ^ skipped_flag[1]};
  assign accepted_count = {record_valid[0] && record_valid[1], record_valid[0] ^ record_valid[1]};

  assign busy = |{record_valid, bad_flag, skipped_flag};

endmodule
