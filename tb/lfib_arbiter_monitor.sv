// Bank grants of recirculated and new passes, checked at the arbiter
`ifdef ARBITER_MONITOR

// Bound to the ports of lfib_arbiter, so compiled only with ARBITER_MONITOR
// defined: gate-level and mutant builds have no arbiter module. A new pass is
// in its first arbitration cycle when its lane's fresh stage first asks with
// its due stamp, and its cycle since admission is that age less the smallest
// age since the arbiter was last idle, plus 2, because a new pass into an idle
// engine arbitrates in its cycle 2. A conflict counts only where the new lane
// has no retry pass ahead of the new pass.
module lfib_arbiter_monitor
  import lfib_pkg::*;
  import lfib_tb_pkg::*;
#(
  parameter int LANES = 4
) (
  input logic                             clk,
  input longint                           cycle,
  input logic                             table_force,
  input logic [2:0]                       table_bank,
  input logic [LANES-1:0]                 fresh_req,
  input logic [LANES-1:0]                 fresh_lane_only,
  input logic [LANES-1:0]                 fresh_first,
  input logic [LANES-1:0][2:0]            fresh_bank,
  input logic [LANES-1:0][STAMP_BITS-1:0] fresh_due,
  input logic [LANES-1:0]                 retry_req,
  input logic [LANES-1:0]                 retry_lane_only,
  input logic [LANES-1:0][2:0]            retry_bank,
  input logic [LANES-1:0][STAMP_BITS-1:0] retry_due,
  input logic [LANES-1:0]                 fresh_win,
  input logic [LANES-1:0]                 retry_win
);

  logic [STAMP_BITS-1:0] now = '0;
  logic [STAMP_BITS-1:0] age_offset = '0;
  bit calibrated = 0;
  int idle_cycles = 0;
  bit seen_before[NEW_LANES];
  logic [STAMP_BITS-1:0] last_due[NEW_LANES];

  initial begin
    arbiter_monitor_on = 1;
    arbiter_lanes = LANES;
  end

  // Due order of the specification: a due stamp is earlier than another
  // when the other lies less than half the stamp range after it
  function automatic bit due_before(logic [STAMP_BITS-1:0] a, logic [STAMP_BITS-1:0] b);
    int gap;
    gap = int'(STAMP_BITS'(b - a));
    return gap > 0 && gap < (1 << (STAMP_BITS - 1));
  endfunction

  // Candidate c < LANES is the retry pass of lane c, the others are fresh
  function automatic bit recirculated(int c);
    return (c % LANES) >= NEW_LANES;
  endfunction

  function automatic bit in_cycle_2(int c);
    return c >= LANES && !recirculated(c) && fresh_first[c - LANES] === 1'b1;
  endfunction

  function automatic logic [STAMP_BITS-1:0] due_of(int c);
    return c < LANES ? retry_due[c] : fresh_due[c - LANES];
  endfunction

  // Whether candidate a goes before candidate b
  function automatic bit goes_before(int a, int b);
    if (in_cycle_2(b) && recirculated(a)) return 1;
    if (in_cycle_2(a) && recirculated(b)) return 0;
    if (due_of(a) !== due_of(b)) return due_before(due_of(a), due_of(b));
    if (recirculated(a) != recirculated(b)) return recirculated(a);
    if ((a < LANES) != (b < LANES)) return a < LANES;
    return (a % LANES) < (b % LANES);
  endfunction

  function automatic bit asks_for(int c, int b);
    return c < LANES ? (retry_req[c] === 1'b1 && retry_lane_only[c] === 1'b0 && retry_bank[c] === 3'(b))
                     : (fresh_req[c - LANES] === 1'b1 && fresh_lane_only[c - LANES] === 1'b0
                        && fresh_bank[c - LANES] === 3'(b));
  endfunction

  // Retry passes that win, as the least fixed point: a retry pass wins when
  // no pass that still asks goes before it on its bank, where a fresh pass
  // asks while its lane's retry pass has not won, and a lane's own fresh pass
  // ahead of its retry pass keeps the bank
  bit retry_wins[LANES];

  function automatic bit retry_clear(int l, bit wins[LANES]);
    if (retry_req[l] !== 1'b1) return 0;
    if (retry_lane_only[l] === 1'b1) return 1;
    if (table_force === 1'b1 && table_bank === retry_bank[l]) return 0;
    for (int c = 0; c < 2 * LANES; c++) begin
      if (c != l && asks_for(c, int'(retry_bank[l])) && goes_before(c, l)
          && (c < LANES || c - LANES == l || !wins[c - LANES])) return 0;
    end
    return 1;
  endfunction

  function automatic void find_retry_wins();
    bit wins[LANES];
    bit next[LANES];
    foreach (wins[l]) wins[l] = 0;
    repeat (LANES) begin
      foreach (next[l]) next[l] = retry_clear(l, wins);
      wins = next;
    end
    retry_wins = wins;
  endfunction

  // A fresh pass left out of its bank's order
  function automatic bit left_out(int c);
    return c >= LANES && retry_wins[c - LANES];
  endfunction

  always @(posedge clk) begin
    bit first[NEW_LANES];
    int pass_cycle[NEW_LANES];

    find_retry_wins();
    for (int l = 0; l < LANES; l++) begin
      bit fresh_expected;
      fresh_expected = fresh_req[l] === 1'b1 && fresh_lane_only[l] === 1'b1 && !retry_wins[l];
      if (retry_win[l] !== retry_wins[l] || fresh_lane_only[l] === 1'b1 && fresh_win[l] !== fresh_expected) begin
        order_errors++;
        if (order_errors <= 3) begin
          $display("arbiter: lane %0d sends retry %b fresh %b, the order gives retry %b at %0t",
                   l, retry_win[l], fresh_win[l], retry_wins[l], $realtime);
        end
      end
    end

    // First requests of new passes and their cycle
    for (int l = 0; l < NEW_LANES; l++) begin
      logic [STAMP_BITS-1:0] age;
      first[l] = fresh_req[l] === 1'b1 && !(seen_before[l] && last_due[l] === fresh_due[l]);
      age = now - fresh_due[l];
      if (first[l]) begin
        if (!calibrated || idle_cycles >= 16 || STAMP_BITS'(age - age_offset) >= STAMP_BITS'(1 << (STAMP_BITS - 1))) begin
          age_offset = age;
          calibrated = 1;
        end
      end
      pass_cycle[l] = 2 + int'(STAMP_BITS'(age - age_offset));
    end

    // Conflicts by bank
    for (int l = 0; l < NEW_LANES; l++) begin
      if (first[l] && pass_cycle[l] == 2 && fresh_lane_only[l] === 1'b0 && retry_req[l] === 1'b0) begin
        bit recirculated_asks;
        bit recirculated_won;
        recirculated_asks = 0;
        recirculated_won = 0;
        for (int r = NEW_LANES; r < LANES; r++) begin
          if (retry_req[r] === 1'b1 && retry_lane_only[r] === 1'b0 && retry_bank[r] === fresh_bank[l]) begin
            recirculated_asks = 1;
            if (retry_win[r] === 1'b1) recirculated_won = 1;
          end
          if (fresh_req[r] === 1'b1 && fresh_lane_only[r] === 1'b0 && fresh_bank[r] === fresh_bank[l] && !left_out(LANES + r)) begin
            recirculated_asks = 1;
            if (fresh_win[r] === 1'b1) recirculated_won = 1;
          end
        end
        if (recirculated_asks) begin
          if (recirculated_won) begin
            conflicts_to_recirculated++;
          end else if (fresh_win[l] === 1'b1) begin
            conflicts_to_new++;
            if (conflicts_to_new <= 3) begin
              $display("arbiter: bank %0d went to the new pass of lane %0d in its cycle 2 against a recirculated pass at %0t",
                       fresh_bank[l], l, $realtime);
            end
          end else begin
            conflicts_to_neither++;
          end
        end
      end
    end

    // A new retry pass granted beside a recirculated fresh pass that is due
    // no later and asks for another bank
    for (int l = 0; l < NEW_LANES; l++) begin
      if (retry_req[l] === 1'b1 && retry_lane_only[l] === 1'b0 && retry_win[l] === 1'b1) begin
        for (int r = NEW_LANES; r < LANES; r++) begin
          if (fresh_req[r] === 1'b1 && fresh_lane_only[r] === 1'b0 && fresh_bank[r] !== retry_bank[l]
              && !due_before(retry_due[l], fresh_due[r]) && retry_win[r] !== 1'b1) begin
            fresh_beside_retry[r][l]++;
          end
        end
      end
    end

    // A forced table access on a bank that a pass sure to ask wants
    if (table_force === 1'b1) begin
      bit asked;
      asked = 0;
      for (int l = 0; l < LANES; l++) begin
        if (asks_for(l, int'(table_bank)) || retry_req[l] !== 1'b1 && asks_for(LANES + l, int'(table_bank))) asked = 1;
      end
      if (asked) forced_while_asked++;
    end

    // Bank requests, logged while a test reads them
    if (request_log_on) begin
      for (int c = 0; c < 2 * LANES; c++) begin
        bank_request_t entry;
        if (c < LANES ? (retry_req[c] === 1'b1 && retry_lane_only[c] === 1'b0)
                      : (fresh_req[c - LANES] === 1'b1 && fresh_lane_only[c - LANES] === 1'b0)) begin
          entry.cycle = cycle;
          entry.bank = int'(c < LANES ? retry_bank[c] : fresh_bank[c - LANES]);
          entry.recirculated = recirculated(c);
          entry.due = int'(due_of(c));
          entry.won = c < LANES ? retry_win[c] === 1'b1 : fresh_win[c - LANES] === 1'b1;
          request_log.push_back(entry);
        end
      end
    end

    // Grant order by bank
    for (int b = 0; b < BANKS; b++) begin
      int asking[$];
      int first_in_order;
      int order_first;
      bit due_decides;
      asking.delete();
      for (int c = 0; c < 2 * LANES; c++) begin
        if (c < LANES ? (retry_req[c] === 1'b1 && retry_lane_only[c] === 1'b0 && retry_bank[c] === 3'(b))
                      : (fresh_req[c - LANES] === 1'b1 && fresh_lane_only[c - LANES] === 1'b0
                         && fresh_bank[c - LANES] === 3'(b))) begin
          asking.push_back(c);
        end
      end
      if (asking.size() == 0 || (table_force === 1'b1 && table_bank === 3'(b))) continue;
      first_in_order = asking[0];
      foreach (asking[k]) if (goes_before(asking[k], first_in_order)) first_in_order = asking[k];

      // The bank goes to the first pass that still asks
      order_first = -1;
      foreach (asking[k]) begin
        if (!left_out(asking[k]) && (order_first < 0 || goes_before(asking[k], order_first))) order_first = asking[k];
      end
      if (order_first >= 0 && first_in_order != order_first) begin
        yields_passed_on[recirculated(first_in_order)]++;
      end

      // A bank left unused although a pass still asks for it
      if (order_first >= 0) begin
        bit used;
        used = 0;
        foreach (asking[k]) begin
          if (asking[k] < LANES ? retry_win[asking[k]] === 1'b1 : fresh_win[asking[k] - LANES] === 1'b1) used = 1;
        end
        if (!used) begin
          lane_yields[recirculated(order_first)]++;
          if (asking.size() > 1) lane_yields_blocking[recirculated(order_first)]++;
          if (request_log_on) yield_log.push_back(cycle);
        end
      end
      if (asking.size() < 2 && order_first < 0) continue;
      due_decides = 0;
      foreach (asking[k]) begin
        int c;
        bit won;
        c = asking[k];
        won = c < LANES ? retry_win[c] === 1'b1 : fresh_win[c - LANES] === 1'b1;
        if (c != first_in_order && !in_cycle_2(c) && !in_cycle_2(first_in_order) && due_of(c) !== due_of(first_in_order)) begin
          due_decides = 1;
        end
        if (won != (c == order_first)) begin
          order_errors++;
          if (order_errors <= 3) begin
            $display("arbiter: bank %0d %s candidate %0d (due %0d), first by the order is candidate %0d (due %0d), at %0t",
                     b, won ? "granted to" : "refused to", c, due_of(c), order_first, due_of(order_first), $realtime);
          end
        end
      end
      if (due_decides && asking.size() > 1) begin
        if (recirculated(first_in_order)) due_order_to_recirculated++;
        else due_order_to_new++;
      end

      // A recirculated pass due first and alone ahead of a new retry pass
      foreach (asking[k]) begin
        int i;
        int ahead[$];
        i = asking[k];
        if (i >= NEW_LANES) continue;
        ahead.delete();
        foreach (asking[m]) if (asking[m] != i && !left_out(asking[m]) && goes_before(asking[m], i)) ahead.push_back(asking[m]);
        if (ahead.size() == 1 && recirculated(ahead[0]) && due_before(due_of(ahead[0]), due_of(i))) begin
          recirculated_ahead[ahead[0] < LANES ? PASS_RETRY : PASS_FRESH][ahead[0] % LANES][i]++;
        end
      end
    end

    for (int l = 0; l < NEW_LANES; l++) begin
      if (fresh_req[l] === 1'b1) begin
        seen_before[l] = 1;
        last_due[l] = fresh_due[l];
      end
    end
    idle_cycles = (fresh_req == '0 && retry_req == '0) ? idle_cycles + 1 : 0;
    now = now + 1'b1;
  end

endmodule

bind lfib_arbiter lfib_arbiter_monitor #(
  .LANES(LANES)
) u_conflict_monitor (
  .clk(lfib_tb.clk),
  .cycle(lfib_tb.cycle),
  .*
);

`endif
