// Table access port of the core. A label or label space access is issued once,
// in a cycle where its bank or the space port has no lookup to serve. A label
// write that holds a recirculated pass takes its bank at once instead, ahead
// of every pass. A context access takes port 0 for its read in its first
// cycle, and a context write then takes both ports in the next cycle for the
// merged row, ahead of every pass. ta_done follows three cycles after the
// issue with any read data registered. While a request has waited two cycles,
// admission stops so that the lookups drain and leave it a cycle. Nothing is
// issued while the core is in reset.
module lfib_table_access
  import lfib_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 ta_valid,
  input  logic                 ta_write,
  input  logic [1:0]           ta_table,
  output logic                 ta_done,
  output logic [CODE_BITS-1:0] ta_rdata,

  output logic                 label_want,
  output logic                 space_want,
  input  logic                 label_grant,
  input  logic                 label_withdrawn,
  input  logic                 space_grant,
  output logic                 label_issue,
  output logic                 context_read,
  output logic                 context_write,
  output logic                 waiting,
  output logic                 label_write_pending,
  output logic                 context_write_pending,

  input  logic [31:0]          space_rdata,
  input  logic [DATA_BITS-1:0] context_word,
  input  logic [CODE_BITS-1:0] label_rdata
);

  logic busy;
  logic issue;
  logic want;
  logic space_issue;
  logic context_want;
  logic context_issue;
  logic [1:0] age;
  logic [2:0] stage;
  logic [1:0] kind;
  logic [DATA_BITS-1:0] held;
  logic held_clk;

  assign want = ta_valid & ~busy;
  assign label_want = want & (ta_table == TABLE_LABEL);
  assign space_want = want & (ta_table == TABLE_SPACE);
  assign context_want = want & (ta_table == TABLE_CONTEXT);
  // A fresh recirculated pass whose grant is withdrawn for a posted write to
  // its entry leaves its bank to the write in the same cycle
  assign label_issue = label_want & (label_grant | label_withdrawn);
  assign space_issue = space_want & space_grant;
  assign context_issue = context_want;
  assign issue = label_issue | space_issue | context_issue | (want & (ta_table == 2'd3));
  assign context_read = context_want;

  // Merged row of a context write, one cycle after its read
  always_ff @(posedge clk) begin
    if (reset) begin
      context_write <= 1'b0;
    end else begin
      context_write <= context_want & ta_write;
    end
  end

  // Posted writes: a label write until its issue, a context write in its
  // read cycle and in its write cycle, after which both copies hold it
  assign label_write_pending = label_want & ta_write;
  assign context_write_pending = (context_want & ta_write) | context_write;

  // Cycles a request has waited for its port
  always_ff @(posedge clk) begin
    if (reset || !want || issue) begin
      age <= '0;
    end else if (age != 2'd2) begin
      age <= age + 1'b1;
    end
  end

  assign waiting = age == 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      stage <= '0;
      kind <= TABLE_LABEL;
    end else begin
      stage <= {stage[1:0], issue};
      if (issue) begin
        busy <= 1'b1;
        kind <= ta_table;
      end else if (stage[2]) begin
        busy <= 1'b0;
      end
    end
  end

  // Space and context words are on the macro output one cycle after issue
  lfib_clock_gate u_gate (
    .clk(clk),
    .enable(stage[0]),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= (kind == TABLE_CONTEXT) ? context_word : space_rdata;
  end

  assign ta_done = stage[2];
  assign ta_rdata = (kind == TABLE_LABEL) ? label_rdata : {{CHECK_BITS{1'b0}}, held};

endmodule
