// Bank arbiter. Every bank grants one pass per cycle. A recirculated pass goes
// before a new pass that is in its first arbitration cycle; otherwise the pass
// that is due first goes first (admission stamp plus nine cycles per earlier
// pass), and on equal due cycles a recirculation lane goes before a new lane
// and a retry pass before a fresh one. A lane sends one pass a cycle, so its
// fresh pass asks only when its retry pass does not win, and a bank goes to
// the first pass that still asks. The table access gets a bank when no pass
// asks for it, or ahead of every pass when it is forced. A pass that already
// holds an exception needs no bank and takes only its lane.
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
  output logic                              table_win,
  output logic [BANKS-1:0]                  bank_granted,
  output logic [LANES-1:0]                  retry_loses,
  output logic [LANES-1:0]                  fresh_loses,
  output logic [LANES-1:0]                  retry_behind_recirc,
  output logic [LANES-1:0]                  fresh_behind_recirc
);

  localparam int CANDIDATES = 2 * LANES;

  // Candidate c < LANES is the retry pass of lane c, the others are fresh
  logic [CANDIDATES-1:0] request;
  logic [CANDIDATES-1:0] lane_only;
  logic [CANDIDATES-1:0][2:0] bank;
  logic [CANDIDATES-1:0][STAMP_BITS-1:0] due;
  logic [CANDIDATES-1:0][1:0] group;
  logic [CANDIDATES-1:0] first;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] ahead;
  logic [CANDIDATES-1:0] bank_forced;
  logic [LANES-1:0] retry_blocked;
  logic [LANES-1:0][LANES-1:0] needs;
  logic [LANES:0][LANES-1:0] retry_step;
  logic [CANDIDATES-1:0] asking;
  logic [CANDIDATES-1:0] bank_free;
  logic [CANDIDATES-1:0] sure_ask;
  logic [CANDIDATES-1:0] recirc_ask;
  logic [CANDIDATES-1:0] sure_lose;
  logic [CANDIDATES-1:0] recirc_lose;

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

  // Candidate j goes before candidate i on i's bank
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      bank_forced[i] = table_force && bank[i] == table_bank;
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
        ahead[i][j] = j != i && !lane_only[j] && bank[j] == bank[i] && earlier;
      end
    end
  end

  // A retry pass is blocked by a retry pass ahead, or by a fresh pass ahead
  // that asks whatever happens: the lane's own, or one whose retry pass does
  // not ask. It needs lane k to send its retry pass when only lane k's fresh
  // pass is ahead of it.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      retry_blocked[l] = bank_forced[l] || (ahead[l][LANES-1:0] & request[LANES-1:0]) != '0
                         || (ahead[l][LANES+l] && request[LANES+l]);
      for (int k = 0; k < LANES; k++) begin
        if (k == l) begin
          needs[l][k] = 1'b0;
        end else begin
          retry_blocked[l] = retry_blocked[l] || (ahead[l][LANES+k] && request[LANES+k] && !request[k]);
          needs[l][k] = ahead[l][LANES+k] && request[LANES+k] && request[k];
        end
      end
    end
  end

  // Retry passes that win. Step s finds every retry pass whose chain of needs
  // is shorter than s; a chain has at most LANES - 1 links, and the retry
  // passes on a loop of needs all lose, so their fresh passes take the banks.
  assign retry_step[0] = '0;
  for (genvar s = 0; s < LANES; s++) begin : gen_step
    for (genvar l = 0; l < LANES; l++) begin : gen_lane
      assign retry_step[s+1][l] = request[l] & (lane_only[l] | (!retry_blocked[l] && (needs[l] & ~retry_step[s]) == '0));
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_asking
    assign asking[l] = request[l];
    assign asking[LANES+l] = request[LANES+l] & ~retry_step[LANES][l];
  end

  for (genvar i = 0; i < CANDIDATES; i++) begin : gen_free
    assign bank_free[i] = !bank_forced[i] && (ahead[i] & asking) == '0;
  end

  always_comb begin
    table_win = table_req;
    for (int i = 0; i < CANDIDATES; i++) begin
      if (asking[i] && !lane_only[i] && bank[i] == table_bank && !table_force) begin
        table_win = 1'b0;
      end
    end
  end

  // Banks that grant a pass whatever the order: a pass that asks in any case
  // wants it, and the first pass still asking on a bank always wins
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_granted[b] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (retry_req[l] && !retry_lane_only[l] && retry_bank[l] == 3'(b)
            || fresh_req[l] && !fresh_lane_only[l] && !retry_req[l] && fresh_bank[l] == 3'(b)) begin
          bank_granted[b] = 1'b1;
        end
      end
      if (table_force && table_bank == 3'(b)) begin
        bank_granted[b] = 1'b0;
      end
    end
  end

  // Passes that lose whatever the order: a pass that asks in any case is
  // ahead of them on their bank, or the bank is forced. Admission also takes
  // the losses to a recirculated pass or a forced bank alone.
  for (genvar c = 0; c < CANDIDATES; c++) begin : gen_sure_ask
    if (c < LANES) begin : gen_retry
      assign sure_ask[c] = request[c] & ~lane_only[c];
    end else begin : gen_fresh
      assign sure_ask[c] = request[c] & ~lane_only[c] & ~request[c-LANES];
    end
    assign recirc_ask[c] = sure_ask[c] & ~group[c][1];
  end

  for (genvar i = 0; i < CANDIDATES; i++) begin : gen_sure_lose
    assign sure_lose[i] = request[i] & ~lane_only[i] & (bank_forced[i] | (ahead[i] & sure_ask) != '0);
    assign recirc_lose[i] = request[i] & ~lane_only[i] & (bank_forced[i] | (ahead[i] & recirc_ask) != '0);
  end

  assign retry_loses = sure_lose[LANES-1:0];
  assign fresh_loses = sure_lose[CANDIDATES-1:LANES];
  assign retry_behind_recirc = recirc_lose[LANES-1:0];
  assign fresh_behind_recirc = recirc_lose[CANDIDATES-1:LANES];

  for (genvar l = 0; l < LANES; l++) begin : gen_win
    assign retry_win[l] = retry_step[LANES][l];
    assign fresh_win[l] = asking[LANES+l] & (lane_only[LANES+l] | bank_free[LANES+l]);
  end

endmodule
