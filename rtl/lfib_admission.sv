// Admission. prs_ready may rise only while five counts are within their
// limits. A bank counts the first passes that wait for it and the passes that
// may recirculate to it, from the cycle their read word leaves the bank. The
// context table is charged for every later pass that a stack allows, from
// arrival until the pass reads its context or the pass before it is known to
// be final. Two windows count the descriptors of the last four cycles whose
// stacks allow a second and a third pass, and a count holds the passes known
// to wait for a context read. The op bits of the raw read word tell a final
// pass a cycle before SEC-DED: pop, swap, push and op 7 differ from the
// context op in two bits or more, and two flipped bits end the descriptor
// with an ECC exception anyway. Other returns are registered and count one
// cycle late. A pass that may recirculate reaches its bank some cycles after
// it is counted there, so a second count holds the passes still on their way,
// until the cycle after they enter a recirculation lane, and admission stops
// while a bank has more than one. A posted label write charges its bank
// until it is issued, because it may take the bank ahead of every pass. The
// bank of a second pass is known from the stack at the transfer, so each
// bank also counts the second passes whose first pass has not been read yet.
// A bank whose counted passes may all sit out the next cycle behind retry
// passes that win other banks is charged that cycle in the decision.
// With one recirculation lane a sixth count, the lane load, holds the passes
// that may take the lane less one for each cycle of the lane's rate.
module lfib_admission
  import lfib_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               reset,

  input  logic [1:0]         arrive_valid,
  input  logic [1:0][2:0]   arrive_bank,
  input  logic [1:0][2:0]   arrive_second_bank,
  input  logic [1:0][2:0]   arrive_count,
  input  logic [LANES-1:0]   grant_valid,
  input  pass_t [LANES-1:0]  grant_desc,
  input  logic [BANKS-1:0]   bank_granted,
  input  logic [LANES-1:0]   read_valid,
  input  pass_t [LANES-1:0]  read_desc,
  input  logic [LANES-1:0][2:0] read_op,
  input  logic [LANES-1:0]   finish,
  input  logic [2:0]         dispatched,
  input  logic [LANES-NEW_LANES-1:0] dispatch,
  input  pass_t [LANES-NEW_LANES-1:0] dispatch_desc,
  input  logic               table_waiting,
  input  logic               label_write_pending,
  input  logic [2:0]         label_write_bank,
  input  logic               ready,

  input  logic [1:0]         head_counted,
  input  logic [1:0][2:0]    head_bank,
  input  logic [LANES-1:0]   retry_req,
  input  logic [LANES-1:0][2:0] retry_bank,
  input  logic [LANES-1:0][2:0] fresh_bank,
  input  logic [LANES-1:0]   retry_loses,
  input  logic [LANES-1:0]   fresh_loses,
  input  logic [LANES-1:0]   retry_behind_recirc,
  input  logic [LANES-1:0]   fresh_behind_recirc,

  output logic               admit_ok_next
);

  // Limits. The context table serves two reads per cycle when there are two
  // recirculation lanes or more, and one with a single lane.
  localparam int READS = (LANES - NEW_LANES) < 2 ? 1 : 2;
  localparam int BANK_LIMIT = 2;
  localparam int COMING_LIMIT = 1;
  // With one lane the lane load below holds the passes that may take the
  // lane, and the context and window limits are those of two lanes.
  localparam int CONTEXT_LIMIT = 18;
  localparam int WINDOW_LIMIT = 8;
  localparam int THIRD_LIMIT = 6;
  localparam int WAITING_LIMIT = (READS == 2) ? 4 : 3;
  localparam int SECOND_BANK_LIMIT = 7;
  // One lane: the lane load's limit
  localparam int LANE_LIMIT = 6;

  localparam int COUNT_BITS = 7;
  localparam int COMING_BITS = 4;

  logic [BANKS-1:0][COUNT_BITS-1:0] bank_count;
  logic [BANKS-1:0][COUNT_BITS-1:0] bank_next;
  logic [BANKS-1:0][COMING_BITS-1:0] coming;
  logic [BANKS-1:0][COMING_BITS-1:0] coming_next;
  logic [BANKS-1:0][COMING_BITS-1:0] on_way;
  logic [COUNT_BITS-1:0] context_count;
  logic [COUNT_BITS-1:0] context_next;
  logic [LANES-1:0] early;
  logic [LANES-1:0][1:0] later;
  logic [LANES-1:0] early_q;
  logic [LANES-1:0][1:0] later_q;
  logic [LANES-1:0][1:0] late_q;
  logic [2:0] dispatched_q;
  logic [LANES-1:0] likely;
  logic [LANES-1:0][2:0] next_bank;
  logic [LANES-1:0][2:0] next_bank_q;
  logic [LANES-1:0][2:0] late_bank_q;
  logic [2:0][1:0] window;
  logic [1:0] window_in;
  logic [3:0] window_next;
  logic [2:0][1:0] third_window;
  logic [1:0] third_in;
  logic [3:0] third_next;
  logic [1:0] second_in;
  logic [BANKS-1:0][3:0] second_on;
  logic [BANKS-1:0][3:0] second_kept;
  logic [BANKS-1:0][3:0] second_kept_next;
  logic [COUNT_BITS-1:0] waiting;
  logic [COUNT_BITS-1:0] waiting_next;

  // A stack of 1 to 4 entries; other counts end in pass 1 without a read
  function automatic logic legal(input logic [2:0] count);
    return count != 3'd0 && count <= 3'(STACK_DEPTH);
  endfunction

  // Later passes that a stack still allows after pass p
  function automatic logic [1:0] allowed_after(input logic [2:0] count, input logic [1:0] pass);
    if (!legal(count) || count <= {1'b0, pass}) begin
      return 2'd0;
    end
    if (pass == 2'd1 && count >= 3'd3) begin
      return 2'd2;
    end
    return (pass == 2'd3) ? 2'd0 : 2'd1;
  endfunction

  // A pass is final early when it holds an exception or its raw op cannot
  // be a context entry
  for (genvar l = 0; l < LANES; l++) begin : gen_early
    assign early[l] = read_valid[l]
                    & ((read_desc[l].cause != '0) || read_op[l] == OP_POP || read_op[l] == OP_SWAP
                       || read_op[l] == OP_PUSH || read_op[l] == 3'd7);
    assign later[l] = allowed_after(read_desc[l].count, read_desc[l].pass);
    assign likely[l] = read_valid[l] & ~early[l] & (later[l] != 2'd0);
    assign next_bank[l] = read_desc[l].later[0].label[2:0];

  end

  // Registered returns
  always_ff @(posedge clk) begin
    if (reset) begin
      early_q <= '0;
      dispatched_q <= '0;
      late_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        late_q[l] <= (finish[l] && !early_q[l]) ? later_q[l] : 2'd0;
      end
      early_q <= early;
      dispatched_q <= dispatched;
    end
  end

  always_ff @(posedge clk) begin
    later_q <= later;
    next_bank_q <= next_bank;
    late_bank_q <= next_bank_q;
  end

  always_comb begin
    bank_next = bank_count;
    context_next = context_count;
    waiting_next = waiting;

    // Arrivals: the first pass on its bank, later passes on the context table
    for (int d = 0; d < 2; d++) begin
      if (arrive_valid[d] && legal(arrive_count[d])) begin
        bank_next[arrive_bank[d]] = bank_next[arrive_bank[d]] + 1'b1;
        if (arrive_count[d] >= 3'd2) begin
          context_next = context_next + 1'b1;
        end
        if (arrive_count[d] >= 3'd3) begin
          context_next = context_next + 1'b1;
        end
      end
    end

    // A pass that may recirculate charges the bank of its next pass from
    // the SEC-DED cycle on; a granted pass leaves its bank
    for (int l = 0; l < LANES; l++) begin
      if (likely[l]) begin
        bank_next[next_bank[l]] = bank_next[next_bank[l]] + 1'b1;
      end
      if (grant_valid[l] && legal(grant_desc[l].count)) begin
        bank_next[grant_desc[l].lse.label[2:0]] = bank_next[grant_desc[l].lse.label[2:0]] - 1'b1;
      end
    end

    // Granted passes, passes that will not be made, context reads
    for (int l = 0; l < LANES; l++) begin
      if (early[l]) begin
        context_next = context_next - COUNT_BITS'(later[l]);
      end
      context_next = context_next - COUNT_BITS'(late_q[l]);
      if (late_q[l] != 2'd0) begin
        bank_next[late_bank_q[l]] = bank_next[late_bank_q[l]] - 1'b1;
        waiting_next = waiting_next - 1'b1;
      end
      if (likely[l]) begin
        waiting_next = waiting_next + 1'b1;
      end
    end
    context_next = context_next - COUNT_BITS'(dispatched_q);
    waiting_next = waiting_next - COUNT_BITS'(dispatched_q);
  end

  // Passes on their way to a bank: from the cycle their previous pass is
  // read until the cycle after they enter a recirculation lane, or until
  // they are known to be final. The register already leaves out the passes
  // that depart at the next edge, so that the ready logic adds only this
  // cycle's arrivals to it.
  always_comb begin
    coming_next = coming;
    for (int l = 0; l < LANES; l++) begin
      if (likely[l]) begin
        coming_next[next_bank[l]] = coming_next[next_bank[l]] + 1'b1;
      end
      if (finish[l] && !early_q[l] && later_q[l] != 2'd0) begin
        coming_next[next_bank_q[l]] = coming_next[next_bank_q[l]] - 1'b1;
      end
    end
    for (int r = 0; r < LANES - NEW_LANES; r++) begin
      if (dispatch[r]) begin
        coming_next[dispatch_desc[r].lse.label[2:0]] = coming_next[dispatch_desc[r].lse.label[2:0]] - 1'b1;
      end
    end
  end

  // Second and third passes that arrived in the last four cycles
  always_comb begin
    window_in = '0;
    for (int d = 0; d < 2; d++) begin
      if (arrive_valid[d] && legal(arrive_count[d]) && arrive_count[d] >= 3'd2) begin
        window_in = window_in + 1'b1;
      end
    end
    window_next = 4'(window_in) + 4'(window[0]) + 4'(window[1]) + 4'(window[2]);
    third_in = '0;
    for (int d = 0; d < 2; d++) begin
      if (arrive_valid[d] && legal(arrive_count[d]) && arrive_count[d] >= 3'd3) begin
        third_in = third_in + 1'b1;
      end
    end
    third_next = 4'(third_in) + 4'(third_window[0]) + 4'(third_window[1]) + 4'(third_window[2]);
  end

  // Second passes by bank
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      second_in[d] = arrive_valid[d] && legal(arrive_count[d]) && arrive_count[d] >= 3'd2;
    end
  end

  // A second pass is counted on its bank from the transfer until its first
  // pass is read, where the bank count takes it over or it is known to be
  // final. The decision does not see the transfers of its own cycle, so
  // while prs_ready is high it leaves room for two more in that cycle as well
  // as for the two of the next.
  always_comb begin
    second_on = second_kept;
    for (int d = 0; d < 2; d++) begin
      if (second_in[d]) begin
        second_on[arrive_second_bank[d]] = second_on[arrive_second_bank[d]] + 1'b1;
      end
    end
    second_kept_next = second_on;
    for (int l = 0; l < LANES; l++) begin
      if (read_valid[l] && read_desc[l].pass == 2'd1 && legal(read_desc[l].count) && read_desc[l].count >= 3'd2) begin
        second_kept_next[next_bank[l]] = second_kept_next[next_bank[l]] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_kept <= '0;
    end else begin
      second_kept <= second_kept_next;
    end
  end

  // No bank holds more unread second passes than the limit
  for (genvar b = 0; b < BANKS; b++) begin : gen_second_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      second_on[b] <= 4'(SECOND_BANK_LIMIT));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_count <= '0;
      coming <= '0;
      context_count <= '0;
      window <= '0;
      third_window <= '0;
      waiting <= '0;
    end else begin
      bank_count <= bank_next;
      coming <= coming_next;
      context_count <= context_next;
      window <= {window[1:0], window_in};
      third_window <= {third_window[1:0], third_in};
      waiting <= waiting_next;
    end
  end

  // Passes on their way for the ready logic: the count and this cycle's new
  // ones
  always_comb begin
    on_way = coming;
    for (int l = 0; l < LANES; l++) begin
      if (likely[l]) begin
        on_way[next_bank[l]] = on_way[next_bank[l]] + 1'b1;
      end
    end
  end

  // A new lane whose pass surely loses to a recirculated pass or a forced
  // bank in this cycle sends it again in the next, and the pass that the lane
  // loads behind it sits that cycle out if the retry pass wins another bank.
  // A fresh pass that stays behind such a retry pass does the same. Both
  // counted passes of a bank can sit out the cycle after the decision that
  // way and leave the bank unused, so the decision charges that cycle to the
  // bank unless a pass on it surely asks then. A sure loss to the other new
  // lane is not charged, although the pass that the other lane sends next
  // may be on another bank, because that charge stops traffic that the
  // bounds allow. A posted label write on the bank takes the idle cycle
  // itself, so the bank is charged once for both. The charge is needed only
  // while prs_ready is high: a decision made while it is low admits nothing
  // in its own cycle, and a pass that waits in the ingress buffer already
  // holds prs_ready low.
  logic [BANKS-1:0] left_out;
  logic [BANKS-1:0] asked_next;
  logic [BANKS-1:0] lost;

  always_comb begin
    left_out = '0;
    asked_next = '0;
    for (int l = 0; l < LANES; l++) begin
      if (retry_loses[l]) begin
        asked_next[retry_bank[l]] = 1'b1;
      end
      if (fresh_loses[l] && !retry_req[l]) begin
        asked_next[fresh_bank[l]] = 1'b1;
      end
    end
    for (int d = 0; d < NEW_LANES; d++) begin
      if (head_counted[d] && (retry_req[d] ? retry_behind_recirc[d] : fresh_behind_recirc[d])) begin
        left_out[head_bank[d]] = 1'b1;
      end
      if (retry_behind_recirc[d] && fresh_loses[d]) begin
        left_out[fresh_bank[d]] = 1'b1;
      end
    end
    lost = ready ? left_out & ~asked_next : '0;
  end

  // One lane: the lane load. Every pass that may take the recirculation
  // lane raises it, a possible second pass at the transfer and a possible
  // third pass at the dispatch of the second pass that it follows. A pass
  // found not to be made lowers it when that is known, and the lane's own
  // pass lowers it by one in every cycle while it is above zero. The load is
  // therefore a token bucket on the lane's rate: without passes found not
  // made, the transfers of any n cycles add at most n plus the limit. A
  // pass known to recirculate stays in it, as a pass that may take the lane.
  logic lane_ok;

  if (READS == 1) begin : gen_one_lane
    logic [COUNT_BITS-1:0] lane_load;
    logic [COUNT_BITS-1:0] lane_next;
    logic [COUNT_BITS-1:0] lane_up;
    logic [COUNT_BITS-1:0] lane_down;
    logic [1:0] handed;
    logic [1:0] handed_q;

    always_comb begin
      handed = '0;
      for (int r = 0; r < LANES - NEW_LANES; r++) begin
        if (dispatch[r] && allowed_after(dispatch_desc[r].count, dispatch_desc[r].pass) != 2'd0) begin
          handed = handed + 1'b1;
        end
      end
    end

    always_comb begin
      lane_up = COUNT_BITS'(handed_q);
      for (int d = 0; d < 2; d++) begin
        if (arrive_valid[d] && allowed_after(arrive_count[d], 2'd1) != 2'd0) begin
          lane_up = lane_up + 1'b1;
        end
      end
      lane_down = (lane_load != '0) ? COUNT_BITS'(1) : '0;
      for (int l = 0; l < LANES; l++) begin
        if (read_valid[l] && later[l] != 2'd0 && !likely[l]) begin
          lane_down = lane_down + 1'b1;
        end
        if (late_q[l] != 2'd0) begin
          lane_down = lane_down + 1'b1;
        end
      end
      lane_next = (lane_load + lane_up > lane_down) ? lane_load + lane_up - lane_down : '0;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_load <= '0;
        handed_q <= '0;
      end else begin
        lane_load <= lane_next;
        handed_q <= handed;
      end
    end

    // The decision does not see the transfers of its own cycle, so while
    // prs_ready is high it leaves room for two more in that cycle as well as
    // for the two of the next
    assign lane_ok = lane_next <= (ready ? COUNT_BITS'(LANE_LIMIT - 4) : COUNT_BITS'(LANE_LIMIT - 2));

  end else begin : gen_lanes
    assign lane_ok = 1'b1;
  end

  // The counts see a grant one cycle late. A bank that surely grants a pass
  // in this cycle, as the arbiter knows from the requests alone, is taken off
  // at once, so that the grants themselves stay off this path. The late
  // terms only select among comparisons made on the count.
  always_comb begin
    admit_ok_next = !table_waiting && lane_ok && (context_next <= COUNT_BITS'(CONTEXT_LIMIT))
                  && (window_next <= 4'(WINDOW_LIMIT)) && (third_next <= 4'(THIRD_LIMIT)) && (waiting_next <= COUNT_BITS'(WAITING_LIMIT));
    for (int b = 0; b < BANKS; b++) begin
      logic charged;
      logic [3:0] fits;
      logic [1:0] room;
      charged = label_write_pending && label_write_bank == 3'(b);
      for (int k = 0; k < 4; k++) begin
        fits[k] = bank_next[b] <= COUNT_BITS'(k);
      end
      room = 2'(BANK_LIMIT) + 2'(bank_granted[b]) - 2'(charged | lost[b]);
      if (!fits[room]) begin
        admit_ok_next = 1'b0;
      end
      if (on_way[b] > COMING_BITS'(COMING_LIMIT)) begin
        admit_ok_next = 1'b0;
      end
      if (second_on[b] > (ready ? 4'(SECOND_BANK_LIMIT - 4) : 4'(SECOND_BANK_LIMIT - 2))) begin
        admit_ok_next = 1'b0;
      end
    end
  end

endmodule
