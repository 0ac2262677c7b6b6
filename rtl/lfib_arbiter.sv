// Bank arbiter. Every bank grants one pass per cycle. A recirculated pass goes
// before a new pass that is in its first arbitration cycle; otherwise the pass
// that is due first goes first (admission stamp plus nine cycles per earlier
// pass), and on equal due cycles a recirculation lane goes before a new lane
// and a retry pass before a fresh one. The table access gets a bank when no
// pass asks for it, or ahead of every pass when it is forced. A lane sends
// one pass a cycle, so its fresh pass goes only when its retry pass does not.
// A pass that already holds an exception needs no bank and takes only its
// lane.
module lfib_arbiter
  import lfib_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                              table_req,
  input  logic                              table_force,
  input  logic [2:0]                        table_bank,

  input  logic [LANES-1:0]                  fresh_req,
  input  logic [LANES-1:0]                  fresh_lane_only,
  input  logic [LANES-1:0]                  fresh_first,
  input  logic [LANES-1:0][2:0]             fresh_bank,
  input  logic [LANES-1:0][STAMP_BITS-1:0]  fresh_due,
  input  logic [LANES-1:0]                  retry_req,
  input  logic [LANES-1:0]                  retry_lane_only,
  input  logic [LANES-1:0][2:0]             retry_bank,
  input  logic [LANES-1:0][STAMP_BITS-1:0]  retry_due,

  output logic [LANES-1:0]                  fresh_win,
  output logic [LANES-1:0]                  retry_win,
  output logic                              table_win
);

  localparam int CANDIDATES = 2 * LANES;

  // Candidate c < LANES is the retry pass of lane c, the others are fresh
  logic [CANDIDATES-1:0] request;
  logic [CANDIDATES-1:0] lane_only;
  logic [CANDIDATES-1:0][2:0] bank;
  logic [CANDIDATES-1:0][STAMP_BITS-1:0] due;
  logic [CANDIDATES-1:0][1:0] group;
  logic [CANDIDATES-1:0] first;
  logic [CANDIDATES-1:0] bank_free;

  for (genvar l = 0; l < LANES; l++) begin : gen_candidate
    localparam bit NEW_LANE = l < NEW_LANES;

    assign request[l] = retry_req[l];
    assign lane_only[l] = retry_lane_only[l];
    assign bank[l] = retry_bank[l];
    assign due[l] = retry_due[l];
    assign group[l] = NEW_LANE ? 2'd2 : 2'd0;
    assign first[l] = 1'b0;

    assign request[LANES+l] = fresh_req[l];
    assign lane_only[LANES+l] = fresh_lane_only[l];
    assign bank[LANES+l] = fresh_bank[l];
    assign due[LANES+l] = fresh_due[l];
    assign group[LANES+l] = NEW_LANE ? 2'd3 : 2'd1;
    assign first[LANES+l] = NEW_LANE & fresh_first[l];
  end

  // The bank of candidate i is taken when a candidate j that goes first asks
  // for it, or by a forced table access. Groups 0 and 1 are recirculated.
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      bank_free[i] = !(table_force && bank[i] == table_bank);
      for (int j = 0; j < CANDIDATES; j++) begin
        logic earlier;
        if (first[i] && !group[j][1]) begin
          earlier = 1'b1;
        end else if (first[j] && !group[i][1]) begin
          earlier = 1'b0;
        end else if (due[j] != due[i]) begin
          earlier = stamp_older(due[j], due[i]);
        end else if (group[j] != group[i]) begin
          earlier = group[j] < group[i];
        end else begin
          earlier = j < i;
        end
        if (j != i && request[j] && !lane_only[j] && bank[j] == bank[i] && earlier) begin
          bank_free[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    table_win = table_req;
    for (int i = 0; i < CANDIDATES; i++) begin
      if (request[i] && !lane_only[i] && bank[i] == table_bank && !table_force) begin
        table_win = 1'b0;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_win
    assign retry_win[l] = request[l] & (lane_only[l] | bank_free[l]);
    assign fresh_win[l] = request[LANES+l] & (lane_only[LANES+l] | bank_free[LANES+l]) & ~retry_win[l];
  end

endmodule
