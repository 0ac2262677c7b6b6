// Context resolver of one lane. The fresh stage holds a pass while its space
// entry (label space for a new lane, context entry for a recirculation lane)
// is on the macro output; it checks TTL and range, adds the row and asks for
// the bank. A pass that loses goes to the retry register with its row, so
// the lane behind it moves on. When both lose, the fresh pass stays. In a new
// lane the table owner then reads its entry again, because a macro output is
// valid for one cycle only, and a recirculation lane keeps its context word in
// a register instead. While a context write is posted, a recirculated pass on
// that context takes the posted word in place of the one it holds, in the
// fresh stage and in the retry register alike, and asks for its bank with it.
module lfib_resolver
  import lfib_pkg::*;
#(
  parameter int KEY_BITS = IFACE_BITS,
  parameter bit RECIRC = 1'b0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [STAMP_BITS-1:0] now,

  // Table owner
  input  logic                  load,
  input  pass_t                 load_desc,
  input  logic [KEY_BITS-1:0]   load_key,
  input  logic                  reread_done,
  output logic                  may_stay,
  output logic [KEY_BITS-1:0]   fresh_key,
  input  logic [DATA_BITS-1:0]  table_word,

  // Posted writes, for recirculated passes only
  input  logic                  label_write_pending,
  input  logic [INDEX_BITS-1:0] ta_index,
  input  logic                  context_write_pending,
  input  logic [DATA_BITS-1:0]  context_write_word,

  // Arbitration
  output logic                  fresh_req,
  output logic                  fresh_lane_only,
  output logic                  fresh_first,
  output logic [2:0]            fresh_bank,
  output logic [STAMP_BITS-1:0] fresh_due,
  output logic                  retry_req,
  output logic                  retry_lane_only,
  output logic                  retry_held,
  output logic [2:0]            retry_bank,
  output logic [STAMP_BITS-1:0] retry_due,
  input  logic                  fresh_grant,
  input  logic                  retry_win,
  output logic                  fresh_withdrawn,
  output logic                  lane_go,

  // Winner, to the crossbar
  output lookup_t               lane_lookup
);

  logic fresh_valid;
  logic fresh_loaded;
  logic fresh_ready;
  pass_t fresh_desc;
  logic fresh_clk;
  logic fresh_leave;
  logic fresh_to_retry;
  logic retry_load;
  logic fresh_win;

  logic retry_valid;
  lookup_t retry;
  logic [KEY_BITS-1:0] retry_key;
  logic retry_clk;

  logic [10:0] base;
  logic [13:0] limit;
  logic [PAGE_BITS-1:0] page;
  lookup_t fresh;
  logic [LABEL_BITS-1:0] label;
  logic [ROW_BITS:0] row_sum;
  logic range_bad;
  logic table_valid;
  logic [ROW_BITS-1:0] write_base;
  logic fresh_match;
  logic retry_block;
  logic retry_match;
  logic [DATA_BITS-1:0] word;
  logic forward;
  lookup_t refresh;
  lookup_t retry_now;
  logic retry_refresh_only;

  // The fresh pass may have to stay: it has no table data, or the retry
  // register is taken and may not leave
  assign may_stay = fresh_valid & (retry_valid | ~fresh_ready);
  assign fresh_to_retry = fresh_valid & fresh_ready & ~fresh_win & (~retry_valid | retry_win);
  assign retry_load = fresh_valid & fresh_ready & (~retry_valid | retry_win);
  assign fresh_leave = fresh_valid & (fresh_win | fresh_to_retry);

  // Fresh stage
  lfib_clock_gate u_fresh_gate (
    .clk(clk),
    .enable(load),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    fresh_desc <= load_desc;
    fresh_key <= load_key;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh_valid <= 1'b0;
      fresh_loaded <= 1'b0;
    end else if (load) begin
      fresh_valid <= 1'b1;
      fresh_loaded <= 1'b1;
    end else begin
      fresh_valid <= fresh_valid & ~fresh_leave;
      fresh_loaded <= reread_done;
    end
  end

  // A new pass straight from the ingress head is in its first arbitration
  // cycle, two cycles after its transfer
  if (RECIRC) begin : gen_no_first
    assign fresh_first = 1'b0;
  end else begin : gen_first
    logic first;

    always_ff @(posedge clk) begin
      if (reset) begin
        first <= 1'b0;
      end else begin
        first <= load & (load_desc.stamp + STAMP_BITS'(1) == now);
      end
    end

    assign fresh_first = first;
  end

  // Table word: the macro output in the cycle after a read, else the word
  // that a recirculation lane holds, and a posted context write before both
  if (RECIRC) begin : gen_held
    logic [DATA_BITS-1:0] held;
    logic held_clk;

    lfib_clock_gate u_held_gate (
      .clk(clk),
      .enable(fresh_valid),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      held <= word;
    end

    assign fresh_ready = 1'b1;
    assign word = (fresh_loaded & ~forward) ? table_word : forward ? context_write_word : held;
  end else begin : gen_reread
    assign fresh_ready = fresh_loaded;
    assign word = table_word;
  end

  // Space, checks and row. A context entry with a limit of 0 is not in use.
  assign base = word[BASE_LSB +: 11];
  assign limit = word[LIMIT_LSB +: 14];
  assign page = word[PAGE_LSB +: PAGE_BITS];
  assign label = fresh_desc.lse.label;
  assign row_sum = {1'b0, base} + {1'b0, label[13:3]};
  assign range_bad = (label >= {6'd0, limit}) | (row_sum >= (ROW_BITS+1)'(BANK_ROWS));
  assign table_valid = !RECIRC || limit != '0;

  always_comb begin
    fresh.carried.desc = fresh_desc;
    fresh.carried.page = page;
    fresh.row = row_sum[ROW_BITS-1:0];
    if (fresh_desc.cause == '0) begin
      if (!table_valid) begin
        fresh.carried.desc.cause = EXC_CONTEXT;
      end else if (fresh_desc.lse.ttl <= 8'd1) begin
        fresh.carried.desc.cause = EXC_TTL;
      end else if (range_bad) begin
        fresh.carried.desc.cause = EXC_RANGE;
      end
    end
  end

  // Retry register. Its clock opens whenever the fresh pass has data, and
  // the late choice only selects the data, because a gate enable must settle
  // well before the edge. It takes the fresh pass whenever it is free or
  // leaving, whether or not the fresh pass wins, because the pass is valid
  // there only when it lost; the fresh grant then stays off the select.
  lfib_clock_gate u_retry_gate (
    .clk(clk),
    .enable((fresh_valid & fresh_ready) | retry_match),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(retry_clk)
  );

  always_ff @(posedge retry_clk) begin
    if (retry_load) begin
      retry <= fresh;
    end else if (retry_match) begin
      retry <= refresh;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retry_valid <= 1'b0;
    end else if (fresh_to_retry) begin
      retry_valid <= 1'b1;
    end else if (retry_win) begin
      retry_valid <= 1'b0;
    end
  end

  // Context writes
  if (RECIRC) begin : gen_context_write
    always_ff @(posedge retry_clk) begin
      if (retry_load) begin
        retry_key <= fresh_key;
      end
    end

    logic [ROW_BITS:0] refresh_sum;
    logic [13:0] refresh_limit;

    assign forward = context_write_pending & (fresh_key == KEY_BITS'(ta_index));
    assign retry_match = retry_valid & context_write_pending & (retry_key == KEY_BITS'(ta_index));

    // A retry pass resolved on the old word is resolved again on the posted
    // word in every cycle of the write, with its own row adder, which starts
    // from registers
    assign refresh_limit = context_write_word[LIMIT_LSB +: 14];
    assign refresh_sum = {1'b0, context_write_word[BASE_LSB +: 11]} + {1'b0, retry.carried.desc.lse.label[13:3]};

    always_comb begin
      refresh = retry;
      refresh.carried.desc.cause = '0;
      refresh.carried.page = context_write_word[PAGE_LSB +: PAGE_BITS];
      refresh.row = refresh_sum[ROW_BITS-1:0];
      if (refresh_limit == '0) begin
        refresh.carried.desc.cause = EXC_CONTEXT;
      end else if (retry.carried.desc.lse.ttl <= 8'd1) begin
        refresh.carried.desc.cause = EXC_TTL;
      end else if (retry.carried.desc.lse.label >= {6'd0, refresh_limit}
                   || refresh_sum >= (ROW_BITS+1)'(BANK_ROWS)) begin
        refresh.carried.desc.cause = EXC_RANGE;
      end
    end

    // A pass resolved again takes only its lane slot for a TTL exception,
    // known from registers; one that fails the range check or finds its
    // context invalid on the posted word takes its bank slot and reads nothing
    assign retry_refresh_only = retry.carried.desc.lse.ttl <= 8'd1;

  end else begin : gen_no_context_write
    assign retry_key = '0;
    assign forward = 1'b0;
    assign refresh = '0;
    assign retry_match = 1'b0;
    assign retry_refresh_only = 1'b0;
  end

  assign retry_now = retry_match ? refresh : retry;

  // Posted label writes. A retry pass compares its index and does not ask
  // for its bank on a match. A fresh recirculated pass asks before its row
  // is added, so only a full match withdraws its grant late; the row matches
  // when the space base equals the write's row less the label's row bits,
  // which keeps the adder off the macro output's path.
  assign write_base = ta_index[INDEX_BITS-1:3] - label[13:3];
  assign fresh_match = RECIRC & label_write_pending & ~fresh_lane_only & (label[2:0] == ta_index[2:0])
                     & (base == write_base);
  assign retry_block = RECIRC & label_write_pending
                     & ({retry.row, retry.carried.desc.lse.label[2:0]} == ta_index);

  // Requests, with the cycle by which the pass is due at its bank: the
  // admission stamp plus nine cycles for every earlier pass
  function automatic logic [STAMP_BITS-1:0] due(input logic [STAMP_BITS-1:0] stamp, input logic [1:0] pass);
    return stamp + ((pass == 2'd3) ? STAMP_BITS'(18) : (pass == 2'd2) ? STAMP_BITS'(9) : '0);
  endfunction

  // The fresh request depends on registers only, so arbitration runs beside
  // the table read. A pass that fails the range check or finds its context
  // invalid still takes its bank slot and reads nothing.
  assign fresh_lane_only = (fresh_desc.cause != '0) | (fresh_desc.lse.ttl <= 8'd1);
  assign fresh_req = fresh_valid & fresh_ready;
  assign fresh_bank = label[2:0];
  assign fresh_due = due(fresh_desc.stamp, fresh_desc.pass);
  assign fresh_win = fresh_grant & ~fresh_match;
  assign fresh_withdrawn = fresh_grant & fresh_match;

  assign retry_lane_only = retry_match ? retry_refresh_only : retry.carried.desc.cause != '0;
  assign retry_req = retry_valid & (retry_lane_only | ~retry_block);
  assign retry_held = retry_valid & ~retry_lane_only & retry_block;
  assign retry_bank = retry.carried.desc.lse.label[2:0];
  assign retry_due = due(retry.carried.desc.stamp, retry.carried.desc.pass);

  assign lane_lookup = retry_win ? retry_now : fresh;
  assign lane_go = retry_win | fresh_win;

  // No recirculated read is issued against a posted write to its entry
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(label_write_pending && retry_win && retry.carried.desc.cause == '0
      && {retry.row, retry.carried.desc.lse.label[2:0]} == ta_index)
    && !(label_write_pending && fresh_win && fresh.carried.desc.cause == '0
      && {fresh.row, label[2:0]} == ta_index));

endmodule
