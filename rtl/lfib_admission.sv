// Admission. Each arriving descriptor charges the bank of every pass that its
// stack allows and the context table for every pass after the first. A pass
// gives back its bank charge when it is granted, a finished descriptor gives
// back the charges of the passes it will not make, and a context read gives
// back its context charge. prs_ready is allowed while every count is within
// its limit.
module lfib_admission
  import lfib_pkg::*;
#(
  parameter int LANES = 4,
  parameter int BANK_LIMIT = 3,
  parameter int CONTEXT_LIMIT = 6
) (
  input  logic               clk,
  input  logic               reset,

  input  logic [1:0]         arrive_valid,
  input  pass_t [1:0]        arrive,
  input  logic [LANES-1:0]   grant_valid,
  input  pass_t [LANES-1:0]  grant_desc,
  input  logic [LANES-1:0]   finish,
  input  pass_t [LANES-1:0]  finish_desc,
  input  logic [1:0]         dispatched,

  output logic               admit_ok_next
);

  localparam int COUNT_BITS = 7;

  logic [BANKS-1:0][COUNT_BITS-1:0] bank_count;
  logic [BANKS-1:0][COUNT_BITS-1:0] bank_next;
  logic [COUNT_BITS-1:0] context_count;
  logic [COUNT_BITS-1:0] context_next;

  // Passes that a stack allows: none for an illegal count
  function automatic logic [1:0] passes(input logic [2:0] count);
    if (count == 3'd0 || count > 3'd4) begin
      return 2'd0;
    end
    if (count >= 3'd3) begin
      return 2'd3;
    end
    return count[1:0];
  endfunction

  always_comb begin
    bank_next = bank_count;
    context_next = context_count;

    // Charges of arriving descriptors
    for (int d = 0; d < 2; d++) begin
      logic [1:0] allowed;
      allowed = passes(arrive[d].count);
      if (arrive_valid[d] && allowed >= 2'd1) begin
        bank_next[arrive[d].lse.label[2:0]] = bank_next[arrive[d].lse.label[2:0]] + 1'b1;
      end
      if (arrive_valid[d] && allowed >= 2'd2) begin
        bank_next[arrive[d].later[0].label[2:0]] = bank_next[arrive[d].later[0].label[2:0]] + 1'b1;
        context_next = context_next + 1'b1;
      end
      if (arrive_valid[d] && allowed == 2'd3) begin
        bank_next[arrive[d].later[1].label[2:0]] = bank_next[arrive[d].later[1].label[2:0]] + 1'b1;
        context_next = context_next + 1'b1;
      end
    end

    // Granted passes
    for (int l = 0; l < LANES; l++) begin
      if (grant_valid[l] && passes(grant_desc[l].count) != 2'd0) begin
        bank_next[grant_desc[l].lse.label[2:0]] = bank_next[grant_desc[l].lse.label[2:0]] - 1'b1;
      end
    end

    // Passes a finished descriptor will not make
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] allowed;
      allowed = passes(finish_desc[l].count);
      if (finish[l] && allowed > finish_desc[l].pass) begin
        bank_next[finish_desc[l].later[0].label[2:0]] = bank_next[finish_desc[l].later[0].label[2:0]] - 1'b1;
        context_next = context_next - 1'b1;
      end
      if (finish[l] && allowed == 2'd3 && finish_desc[l].pass == 2'd1) begin
        bank_next[finish_desc[l].later[1].label[2:0]] = bank_next[finish_desc[l].later[1].label[2:0]] - 1'b1;
        context_next = context_next - 1'b1;
      end
    end

    // Context reads
    for (int h = 0; h < 2; h++) begin
      if (dispatched[h]) begin
        context_next = context_next - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_count <= '0;
      context_count <= '0;
    end else begin
      bank_count <= bank_next;
      context_count <= context_next;
    end
  end

  always_comb begin
    admit_ok_next = context_next <= COUNT_BITS'(CONTEXT_LIMIT);
    for (int b = 0; b < BANKS; b++) begin
      if (bank_next[b] > COUNT_BITS'(BANK_LIMIT)) begin
        admit_ok_next = 1'b0;
      end
    end
  end

endmodule
