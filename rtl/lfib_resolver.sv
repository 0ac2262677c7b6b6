// Context resolver of one lane. The fresh stage holds a pass while its space
// entry (label space for a new lane, context entry for a recirculation lane)
// is on the macro output; it checks TTL and range, adds the row and asks for
// the bank. A pass that loses goes to the retry register with its row, so
// the lane behind it moves on. When both lose, the fresh pass stays and the
// table owner reads its entry again, because a macro output is valid for one
// cycle only.
module lfib_resolver
  import lfib_pkg::*;
#(
  parameter int KEY_BITS = IFACE_BITS
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Table owner
  input  logic                  load,
  input  pass_t                 load_desc,
  input  logic [KEY_BITS-1:0]   load_key,
  input  logic                  reread_done,
  output logic                  may_stay,
  output logic [KEY_BITS-1:0]   fresh_key,
  input  logic [DATA_BITS-1:0]  table_word,
  input  logic                  table_valid,

  // Posted label write, for recirculated passes only
  input  logic                  label_write_pending,
  input  logic [INDEX_BITS-1:0] ta_index,

  // Arbitration
  output logic                  fresh_req,
  output logic                  fresh_lane_only,
  output logic [2:0]            fresh_bank,
  output logic [STAMP_BITS-1:0] fresh_due,
  output logic                  retry_req,
  output logic                  retry_lane_only,
  output logic [2:0]            retry_bank,
  output logic [STAMP_BITS-1:0] retry_due,
  input  logic                  fresh_win,
  input  logic                  retry_win,

  // Winner, to the crossbar
  output lookup_t               lane_lookup
);

  logic fresh_valid;
  logic fresh_loaded;
  pass_t fresh_desc;
  logic fresh_clk;
  logic fresh_leave;
  logic fresh_to_retry;

  logic retry_valid;
  lookup_t retry;
  logic retry_clk;

  logic [10:0] base;
  logic [13:0] limit;
  logic [PAGE_BITS-1:0] page;
  lookup_t fresh;
  logic [LABEL_BITS-1:0] label;
  logic [ROW_BITS:0] row_sum;
  logic range_bad;
  logic fresh_block;
  logic retry_block;

  // The fresh pass may have to stay: it has no table data, or the retry
  // register is taken and may not leave
  assign may_stay = fresh_valid & (retry_valid | ~fresh_loaded);
  assign fresh_to_retry = fresh_valid & fresh_loaded & ~fresh_win & (~retry_valid | retry_win);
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

  // Space, checks and row
  assign base = table_word[BASE_LSB +: 11];
  assign limit = table_word[LIMIT_LSB +: 14];
  assign page = table_word[PAGE_LSB +: PAGE_BITS];
  assign label = fresh_desc.lse.label;
  assign row_sum = {1'b0, base} + {1'b0, label[13:3]};
  assign range_bad = (label >= {6'd0, limit}) | (row_sum >= (ROW_BITS+1)'(BANK_ROWS));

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
  // well before the edge.
  lfib_clock_gate u_retry_gate (
    .clk(clk),
    .enable(fresh_valid & fresh_loaded),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(retry_clk)
  );

  always_ff @(posedge retry_clk) begin
    if (fresh_to_retry) begin
      retry <= fresh;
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

  // A recirculated read waits while a label write to its entry is posted.
  // The fresh pass compares only the bank, so that its request does not
  // wait for the row addition.
  assign fresh_block = label_write_pending & (label[2:0] == ta_index[2:0]);
  assign retry_block = label_write_pending & ({retry.row, retry.carried.desc.lse.label[2:0]} == ta_index);

  // Requests, with the cycle by which the pass is due at its bank: the
  // admission stamp plus nine cycles for every earlier pass
  function automatic logic [STAMP_BITS-1:0] due(input logic [STAMP_BITS-1:0] stamp, input logic [1:0] pass);
    return stamp + ((pass == 2'd3) ? STAMP_BITS'(18) : (pass == 2'd2) ? STAMP_BITS'(9) : '0);
  endfunction

  // The fresh request depends on registers only, so arbitration runs beside
  // the table read. A pass that fails the range check or finds its context
  // invalid still takes its bank slot and reads nothing.
  assign fresh_lane_only = (fresh_desc.cause != '0) | (fresh_desc.lse.ttl <= 8'd1);
  assign fresh_req = fresh_valid & fresh_loaded & (fresh_lane_only | ~fresh_block);
  assign fresh_bank = label[2:0];
  assign fresh_due = due(fresh_desc.stamp, fresh_desc.pass);

  assign retry_lane_only = retry.carried.desc.cause != '0;
  assign retry_req = retry_valid & (retry_lane_only | ~retry_block);
  assign retry_bank = retry.carried.desc.lse.label[2:0];
  assign retry_due = due(retry.carried.desc.stamp, retry.carried.desc.pass);

  assign lane_lookup = retry_win ? retry : fresh;

  // No recirculated read is issued against a posted write to its entry
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(label_write_pending && retry_win && retry.carried.desc.cause == '0
      && {retry.row, retry.carried.desc.lse.label[2:0]} == ta_index)
    && !(label_write_pending && fresh_win && fresh.carried.desc.cause == '0
      && {fresh.row, label[2:0]} == ta_index));

endmodule
