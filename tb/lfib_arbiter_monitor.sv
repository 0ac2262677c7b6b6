// Bank conflicts of recirculated and new passes, counted at the arbiter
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
  input logic [LANES-1:0]                 fresh_req,
  input logic [LANES-1:0]                 fresh_lane_only,
  input logic [LANES-1:0][2:0]            fresh_bank,
  input logic [LANES-1:0][STAMP_BITS-1:0] fresh_due,
  input logic [LANES-1:0]                 retry_req,
  input logic [LANES-1:0]                 retry_lane_only,
  input logic [LANES-1:0][2:0]            retry_bank,
  input logic [LANES-1:0]                 fresh_win,
  input logic [LANES-1:0]                 retry_win
);

  logic [STAMP_BITS-1:0] now = '0;
  logic [STAMP_BITS-1:0] age_offset = '0;
  bit calibrated = 0;
  int idle_cycles = 0;
  bit seen_before[NEW_LANES];
  logic [STAMP_BITS-1:0] last_due[NEW_LANES];

  initial arbiter_monitor_on = 1;

  always @(posedge clk) begin
    bit first[NEW_LANES];
    int pass_cycle[NEW_LANES];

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
          if (fresh_req[r] === 1'b1 && fresh_lane_only[r] === 1'b0 && fresh_bank[r] === fresh_bank[l]) begin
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
  .*
);

`endif
