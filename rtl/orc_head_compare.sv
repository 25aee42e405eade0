// Key compares of the waiting headers against the next class queue heads, registered.
module orc_head_compare
  import orc_pkg::*;
#(
  parameter int KEYS = 12
) (
  input  logic clk,

  // next heads of each class queue: candidates and one-hot selects
  input  logic [2:0][5:0][63:0] next_candidate,
  input  logic [2:0][1:0][5:0] next_select,

  // keys and one-hot classes after the next edge
  input  logic [KEYS-1:0][KEY_WIDTH-1:0] next_key,
  input  logic [KEYS-1:0][2:0] next_class,

  output logic [KEYS-1:0][1:0] key_equal          // key k equals head h of its own queue
);

  localparam int CANDIDATES = 6;
  localparam int COMPARED = REQUESTER_MSB + 1;

  // Each key is compared with every candidate of its own class queue, and the
  // selects of that queue pick the results. A head without a select is invalid
  // after the edge, and the retire unit masks its result.
  logic [KEYS-1:0][1:0] equal_next;

  for (genvar k = 0; k < KEYS; k++) begin : g_key
    logic [CANDIDATES-1:0] candidate_equal;

    for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
      logic [COMPARED-1:0] own_candidate;

      assign own_candidate = ({COMPARED{next_class[k][0]}} & next_candidate[0][c][COMPARED-1:0])
                           | ({COMPARED{next_class[k][1]}} & next_candidate[1][c][COMPARED-1:0])
                           | ({COMPARED{next_class[k][2]}} & next_candidate[2][c][COMPARED-1:0]);
      assign candidate_equal[c] = own_candidate == next_key[k][COMPARED-1:0];
    end

    for (genvar h = 0; h < 2; h++) begin : g_head
      logic [CANDIDATES-1:0] own_select;

      assign own_select = ({CANDIDATES{next_class[k][0]}} & next_select[0][h])
                        | ({CANDIDATES{next_class[k][1]}} & next_select[1][h])
                        | ({CANDIDATES{next_class[k][2]}} & next_select[2][h]);
      assign equal_next[k][h] = |(own_select & candidate_equal);
    end
  end

  always_ff @(posedge clk) begin
    key_equal <= equal_next;
  end

endmodule
