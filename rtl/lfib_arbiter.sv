// Bank arbiter. Every bank grants one request per cycle: the table access
// first, then recirculation lanes, then new lanes, retry earlier fresh in each,
// and the older stamp first within a group. A lane sends one pass a cycle,
// so its fresh pass goes only when its retry pass does not. A pass that
// already holds an exception needs no bank and takes only its lane.
module lfib_arbiter
  import lfib_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                              table_req,
  input  logic [2:0]                        table_bank,

  input  logic [LANES-1:0]                  fresh_req,
  input  logic [LANES-1:0]                  fresh_lane_only,
  input  logic [LANES-1:0][2:0]             fresh_bank,
  input  logic [LANES-1:0][STAMP_BITS-1:0]  fresh_stamp,
  input  logic [LANES-1:0]                  retry_req,
  input  logic [LANES-1:0]                  retry_lane_only,
  input  logic [LANES-1:0][2:0]             retry_bank,
  input  logic [LANES-1:0][STAMP_BITS-1:0]  retry_stamp,

  output logic [LANES-1:0]                  fresh_win,
  output logic [LANES-1:0]                  retry_win
);

  localparam int CANDIDATES = 2 * LANES;

  // Candidate c < LANES is the retry pass of lane c, the others are fresh
  logic [CANDIDATES-1:0] request;
  logic [CANDIDATES-1:0] lane_only;
  logic [CANDIDATES-1:0][2:0] bank;
  logic [CANDIDATES-1:0][STAMP_BITS-1:0] stamp;
  logic [CANDIDATES-1:0][2:0] group;
  logic [CANDIDATES-1:0] bank_free;

  for (genvar l = 0; l < LANES; l++) begin : gen_candidate
    localparam bit NEW_LANE = l < NEW_LANES;

    assign request[l] = retry_req[l];
    assign lane_only[l] = retry_lane_only[l];
    assign bank[l] = retry_bank[l];
    assign stamp[l] = retry_stamp[l];
    assign group[l] = NEW_LANE ? 3'd3 : 3'd1;

    assign request[LANES+l] = fresh_req[l];
    assign lane_only[LANES+l] = fresh_lane_only[l];
    assign bank[LANES+l] = fresh_bank[l];
    assign stamp[LANES+l] = fresh_stamp[l];
    assign group[LANES+l] = NEW_LANE ? 3'd4 : 3'd2;
  end

  // Candidate j goes earlier candidate i, then the bank of i is taken by an
  // earlier request or by the table access
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      bank_free[i] = !(table_req && table_bank == bank[i]);
      for (int j = 0; j < CANDIDATES; j++) begin
        logic earlier;
        if (group[j] != group[i]) begin
          earlier = group[j] < group[i];
        end else if (stamp[j] != stamp[i]) begin
          earlier = stamp_older(stamp[j], stamp[i]);
        end else begin
          earlier = j < i;
        end
        if (j != i && request[j] && !lane_only[j] && bank[j] == bank[i] && earlier) begin
          bank_free[i] = 1'b0;
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_win
    assign retry_win[l] = request[l] & (lane_only[l] | bank_free[l]);
    assign fresh_win[l] = request[LANES+l] & (lane_only[LANES+l] | bank_free[LANES+l]) & ~retry_win[l];
  end

endmodule
