// Egress. Every admitted descriptor owns one place of the result pool from
// admission until its result is transferred, so a finished pass is written
// straight into its place and results never wait in the lanes. In every
// cycle the two results with the fewest cycles left before their deadlines
// move to the output registers, the one written first on a tie; a skid
// register takes them when res_ready was low, and no result is chosen while
// it is full.
module lfib_egress
  import lfib_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic [LANES-1:0]                write,
  input  logic [LANES-1:0][CREDIT_BITS-1:0] write_credit,
  input  result_t [LANES-1:0]             write_result,
  input  logic [LANES-1:0][LEFT_BITS-1:0] write_left,

  input  logic                            credit_take,
  input  logic [1:0]                      credit_return,
  output logic [1:0][CREDIT_BITS-1:0]     credit_pick,
  output logic                            credit_ok_next,
  input  logic [1:0]                      arrive_valid,
  output logic [5:0]                      inflight,

  output logic [1:0]                      res_valid,
  input  logic                            res_ready,
  output logic [11:0]                     res_slot,
  output logic [5:0]                      res_op,
  output logic [3:0]                      res_push,
  output logic [127:0]                    res_lse,
  output logic [31:0]                     res_next_hop,
  output logic [1:0]                      res_exception
);

  logic [CREDITS-1:0] pool_valid;
  result_t [CREDITS-1:0] pool;
  logic [CREDITS-1:0][LEFT_BITS-1:0] pool_left;
  logic [CREDITS-1:0][2:0] urgency_next;
  // Packed, so that every reading of the RTL maps these flip-flops as
  // registers under one name each, never as a memory
  logic [CREDITS-1:0][CREDITS-1:0] ahead;
  logic [CREDITS-1:0][CREDITS-1:0] older;
  logic [CREDITS-1:0][CREDITS-1:0] older_next;
  logic [CREDITS-1:0] pool_write;
  logic [CREDITS-1:0] choose_first;
  logic [CREDITS-1:0] choose_second;
  logic [CREDITS-1:0] chosen;
  logic [CREDITS-1:0] transferred;
  logic choose;
  logic [1:0][CREDIT_BITS-1:0] new_place;
  logic [1:0][CREDIT_BITS-1:0] skid_place;
  logic [1:0][CREDIT_BITS-1:0] next_place;
  logic [1:0][CREDIT_BITS-1:0] output_place;
  logic backlog;
  logic ready_seen;

  logic [CREDITS-1:0] free;
  logic [1:0] pick_valid;
  logic [1:0][CREDIT_BITS-1:0] last_pick;
  logic [CREDITS-1:0] returned;
  logic repick;
  logic [1:0] pick_valid_next;
  logic [1:0][CREDIT_BITS-1:0] pick_next;
  logic [CREDITS-1:0] free_next;
  logic [CREDITS-1:0] first_free;
  logic [CREDITS-1:0] second_free;

  logic [1:0] new_valid;
  result_t [1:0] new_result;
  logic [1:0] skid_valid;
  result_t [1:0] skid;
  logic skid_clk;
  logic load_output;
  logic output_clk;
  result_t [1:0] next_output;
  logic [1:0] next_valid;

  // Pool writes
  for (genvar e = 0; e < CREDITS; e++) begin : gen_pool
    result_t data;
    logic [LEFT_BITS-1:0] left;
    logic [LEFT_BITS-1:0] left_next;
    logic entry_clk;

    always_comb begin
      pool_write[e] = 1'b0;
      data = '0;
      left = '0;
      for (int l = 0; l < LANES; l++) begin
        if (write[l] && write_credit[l] == CREDIT_BITS'(e)) begin
          pool_write[e] = 1'b1;
          data = data | write_result[l];
          left = left | write_left[l];
        end
      end
    end

    lfib_clock_gate u_gate (
      .clk(clk),
      .enable(pool_write[e]),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    result_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= data;
    end

    assign pool[e] = stored;

    always_comb begin
      left_next = pool_left[e];
      if (pool_write[e]) begin
        left_next = left;
      end else if (pool_left[e] != '0) begin
        left_next = pool_left[e] - 1'b1;
      end
    end

    // Seven cycles or more compare as seven
    assign urgency_next[e] = left_next[LEFT_BITS-1] ? 3'd7 : left_next[2:0];

    always_ff @(posedge clk) begin
      if (reset) begin
        pool_valid[e] <= 1'b0;
        pool_left[e] <= '0;
      end else begin
        pool_valid[e] <= pool_write[e] | (pool_valid[e] & ~chosen[e]);
        pool_left[e] <= left_next;
      end
    end
  end

  // Earliest deadline first: an entry goes when fewer than two valid
  // entries have less time left, ties to the result written first. The
  // order of every pair is registered from the next cycle's counts, so that
  // the choice starts from flip-flops; seven cycles or more compare as
  // seven, which keeps the order of every result closer to its deadline
  // exact.
  assign choose = skid_valid == '0;

  // Write order of every pair of places. Counts stop at 0, so under
  // backpressure every waiting result is due, and the write order keeps a
  // result from being passed by later results without limit.
  always_comb begin
    for (int i = 0; i < CREDITS; i++) begin
      for (int j = 0; j < i; j++) begin
        older_next[j][i] = older[j][i];
        if (pool_write[i]) begin
          older_next[j][i] = 1'b1;
        end else if (pool_write[j]) begin
          older_next[j][i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CREDITS; i++) begin
      for (int j = 0; j < i; j++) begin
        older[j][i] <= older_next[j][i];
        if (older_next[j][i]) begin
          ahead[j][i] <= urgency_next[j] <= urgency_next[i];
        end else begin
          ahead[j][i] <= urgency_next[j] < urgency_next[i];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CREDITS; i++) begin
      logic one_ahead;
      logic two_ahead;
      one_ahead = 1'b0;
      two_ahead = 1'b0;
      for (int j = 0; j < CREDITS; j++) begin
        if (j != i && pool_valid[j] && ((j < i) ? ahead[j][i] : !ahead[i][j])) begin
          two_ahead = two_ahead | one_ahead;
          one_ahead = 1'b1;
        end
      end
      choose_first[i] = choose & pool_valid[i] & ~one_ahead;
      choose_second[i] = choose & pool_valid[i] & one_ahead & ~two_ahead;
    end
  end

  assign chosen = choose_first | choose_second;

  always_comb begin
    new_result = '0;
    new_place = '0;
    for (int i = 0; i < CREDITS; i++) begin
      new_result[0] = new_result[0] | (choose_first[i] ? pool[i] : '0);
      new_result[1] = new_result[1] | (choose_second[i] ? pool[i] : '0);
      new_place[0] = new_place[0] | (choose_first[i] ? CREDIT_BITS'(i) : '0);
      new_place[1] = new_place[1] | (choose_second[i] ? CREDIT_BITS'(i) : '0);
    end
    new_valid[0] = choose_first != '0;
    new_valid[1] = choose_second != '0;
  end

  // Output registers and their skid register, with the place of each result
  assign load_output = res_ready | (res_valid == '0);
  assign next_output = (skid_valid != '0) ? skid : new_result;
  assign next_valid = (skid_valid != '0) ? skid_valid : new_valid;
  assign next_place = (skid_valid != '0) ? skid_place : new_place;

  lfib_clock_gate u_skid_gate (
    .clk(clk),
    .enable(~load_output & choose),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= new_result;
    skid_place <= new_place;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= '0;
      res_valid <= '0;
    end else if (load_output) begin
      skid_valid <= '0;
      res_valid <= next_valid;
    end else begin
      skid_valid <= skid_valid | new_valid;
    end
  end

  lfib_clock_gate u_output_gate (
    .clk(clk),
    .enable(load_output),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_place <= next_place;
  end

  for (genvar r = 0; r < 2; r++) begin : gen_output
    result_t out;
    logic [31:0] top_lse;
    logic [31:0] second_lse;

    assign out = next_output[r];
    assign top_lse = (out.push == 2'd0) ? '0 : {out.label, out.lse.tc, (out.push == 2'd1) & out.lse.bottom, out.lse.ttl};
    assign second_lse = (out.push == 2'd2) ? out.lse : '0;

    always_ff @(posedge output_clk) begin
      res_slot[r*SLOT_BITS +: SLOT_BITS] <= out.slot;
      res_op[r*3 +: 3] <= out.op;
      res_push[r*2 +: 2] <= out.push;
      res_lse[(2*r)*32 +: 32] <= top_lse;
      res_lse[(2*r+1)*32 +: 32] <= second_lse;
      res_next_hop[r*NEXT_HOP_BITS +: NEXT_HOP_BITS] <= out.next_hop;
      res_exception[r] <= out.exception;
    end
  end

  // Egress places: two are picked ahead for the next parser transfer; a
  // place comes back at the edge that transfers its result, or one cycle
  // after the parser did not use it
  for (genvar e = 0; e < CREDITS; e++) begin : gen_return
    assign returned[e] = (credit_return[0] && last_pick[0] == CREDIT_BITS'(e))
                       | (credit_return[1] && last_pick[1] == CREDIT_BITS'(e));
    assign transferred[e] = res_ready & ((res_valid[0] && output_place[0] == CREDIT_BITS'(e))
                                       | (res_valid[1] && output_place[1] == CREDIT_BITS'(e)));
  end

  // Picks come from the registered free places only, so that a returned
  // place is offered again one cycle later
  assign repick = credit_take | (pick_valid != 2'b11);

  // The first two free places, as one-hot vectors
  always_comb begin
    logic seen_first;
    logic seen_second;
    seen_first = 1'b0;
    seen_second = 1'b0;
    for (int e = 0; e < CREDITS; e++) begin
      first_free[e] = free[e] & ~seen_first;
      second_free[e] = free[e] & seen_first & ~seen_second;
      seen_second = seen_second | (free[e] & seen_first);
      seen_first = seen_first | free[e];
    end
  end

  always_comb begin
    pick_valid_next = {second_free != '0, first_free != '0};
    pick_next = '0;
    for (int e = 0; e < CREDITS; e++) begin
      pick_next[0] = pick_next[0] | (first_free[e] ? CREDIT_BITS'(e) : '0);
      pick_next[1] = pick_next[1] | (second_free[e] ? CREDIT_BITS'(e) : '0);
    end
    free_next = free | returned | transferred;
    if (repick) begin
      free_next = free_next & ~first_free & ~second_free;
      for (int d = 0; d < 2; d++) begin
        if (!credit_take && pick_valid[d]) begin
          free_next[credit_pick[d]] = 1'b1;
        end
      end
    end else begin
      pick_valid_next = pick_valid;
      pick_next = credit_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free <= '1;
      pick_valid <= '0;
      credit_pick <= '0;
      last_pick <= '0;
    end else begin
      free <= free_next;
      pick_valid <= pick_valid_next;
      credit_pick <= pick_next;
      if (credit_take) begin
        last_pick <= credit_pick;
      end
    end
  end

  // Results held in egress after a stall. Admission stops while res_ready
  // was low at the last edge or while more results are held than egress
  // holds with res_ready high, so that a descriptor is taken only when its
  // result can leave in time. Both come from registers.
  localparam int HELD_LIMIT = 8;

  always_ff @(posedge clk) begin
    if (reset) begin
      backlog <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      backlog <= $countones({pool_valid, skid_valid, res_valid}) > HELD_LIMIT;
      ready_seen <= res_ready;
    end
  end

  assign credit_ok_next = (pick_valid_next == 2'b11) & ~backlog & ready_seen;

  // Descriptors in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      inflight <= '0;
    end else begin
      inflight <= inflight + 6'(arrive_valid[0]) + 6'(arrive_valid[1])
                - 6'(res_valid[0] & res_ready) - 6'(res_valid[1] & res_ready);
    end
  end

endmodule
