// Action unit of one lane. It applies the entry that the pass read, or the
// exception that the pass already holds. A finished descriptor goes to its
// egress place at the closing edge, with the cycles left before its deadline;
// a context entry sends the descriptor to the recirculation register.
module lfib_action
  import lfib_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic [STAMP_BITS-1:0]   now,
  input  logic                    valid,
  input  logic                    failed,
  input  logic [DATA_BITS-1:0]    data,
  input  carried_t                carried,

  output logic                    result_valid,
  output logic [CREDIT_BITS-1:0]  result_credit,
  output result_t                 result,
  output logic [LEFT_BITS-1:0]    result_left,
  output logic                    finish,

  output logic                    recirc_valid,
  output recirc_t                 recirc
);

  pass_t desc;
  label_entry_t entry;
  logic [2:0] cause;
  logic to_recirc;
  logic [STAMP_BITS-1:0] deadline;
  logic [STAMP_BITS-1:0] left;
  recirc_t next;
  logic recirc_clk;

  assign desc = carried.desc;
  assign entry = data;

  // Exception causes in their order
  always_comb begin
    cause = desc.cause;
    to_recirc = 1'b0;
    if (cause == '0) begin
      if (failed) begin
        cause = EXC_ECC;
      end else if (entry.op == OP_INVALID || entry.op > OP_CONTEXT) begin
        cause = EXC_ENTRY;
      end else if (entry.op == OP_CONTEXT) begin
        if (desc.pass == 2'(MAX_PASSES)) begin
          cause = EXC_PASSES;
        end else if ({1'b0, desc.pass} >= desc.count) begin
          cause = EXC_STACK;
        end else begin
          to_recirc = 1'b1;
        end
      end
    end
  end

  // Result
  always_comb begin
    result = '0;
    result.slot = desc.slot;
    if (cause != '0) begin
      result.exception = 1'b1;
      result.op = cause;
    end else begin
      result.op = {1'b0, desc.pass};
      result.next_hop = {carried.page, entry.offset};
      if (entry.op != OP_POP) begin
        result.push = (entry.op == OP_PUSH) ? 2'd2 : 2'd1;
        result.label = entry.label;
        result.lse = desc.lse;
        result.lse.ttl = desc.lse.ttl - 8'd1;
      end
    end
  end

  // Cycles left in egress: the first choice is in the next cycle, and the
  // result leaves one cycle after it is chosen
  always_comb begin
    deadline = desc.stamp + STAMP_BITS'(11);
    if (desc.pass == 2'd2) begin
      deadline = desc.stamp + STAMP_BITS'(20);
    end else if (desc.pass == 2'd3) begin
      deadline = desc.stamp + STAMP_BITS'(29);
    end
    left = deadline - now - STAMP_BITS'(2);
    if (left[STAMP_BITS-1]) begin
      result_left = '0;
    end else if (left >= STAMP_BITS'(2**LEFT_BITS)) begin
      result_left = '1;
    end else begin
      result_left = left[LEFT_BITS-1:0];
    end
  end

  assign result_valid = valid & ~to_recirc;
  assign result_credit = desc.credit;
  assign finish = result_valid;

  // Next pass
  always_comb begin
    next.desc = desc;
    next.desc.pass = desc.pass + 2'd1;
    next.desc.cause = '0;
    next.desc.lse = desc.later[0];
    next.desc.later[0] = desc.later[1];
    next.desc.later[1] = '0;
    next.number = entry.label[CONTEXT_BITS-1:0];
  end

  lfib_clock_gate u_gate (
    .clk(clk),
    .enable(valid & to_recirc),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(recirc_clk)
  );

  always_ff @(posedge recirc_clk) begin
    recirc <= next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      recirc_valid <= 1'b0;
    end else begin
      recirc_valid <= valid & to_recirc;
    end
  end

endmodule
