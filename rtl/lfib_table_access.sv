// Table access port of the core. A request from the control plane is issued
// once, in a cycle where its bank, the label space port or its context half
// has no lookup to serve, so that a table access never delays a lookup.
// ta_done follows three cycles later with any read data registered. While a
// request has waited two cycles, admission stops so that the lookups drain
// and leave it a cycle. Nothing is issued while the core is in reset.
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
  output logic [63:0]          ta_rdata,

  output logic                 label_want,
  output logic                 space_want,
  output logic                 context_want,
  input  logic                 label_grant,
  input  logic                 space_grant,
  input  logic                 context_grant,
  output logic                 label_issue,
  output logic                 waiting,
  output logic                 label_write_pending,
  output logic                 context_write_pending,

  input  logic [31:0]          space_rdata,
  input  logic [1:0][63:0]     context_rdata,
  input  logic                 context_half,
  input  logic [CODE_BITS-1:0] label_rdata
);

  logic busy;
  logic issue;
  logic want;
  logic space_issue;
  logic context_issue;
  logic [1:0] age;
  logic [2:0] stage;
  logic [1:0] kind;
  logic [63:0] held;
  logic held_clk;

  assign want = ta_valid & ~busy;
  assign label_want = want & (ta_table == TABLE_LABEL);
  assign space_want = want & (ta_table == TABLE_SPACE);
  assign context_want = want & (ta_table == TABLE_CONTEXT);
  assign label_issue = label_want & label_grant;
  assign space_issue = space_want & space_grant;
  assign context_issue = context_want & context_grant;
  assign issue = label_issue | space_issue | context_issue | (want & (ta_table == 2'd3));

  // Posted writes that recirculated reads wait for, until they are issued
  assign label_write_pending = label_want & ta_write;
  assign context_write_pending = context_want & ta_write;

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
    held <= (kind == TABLE_CONTEXT) ? context_rdata[context_half] : {32'd0, space_rdata};
  end

  assign ta_done = stage[2];
  assign ta_rdata = (kind == TABLE_LABEL) ? {{(64-CODE_BITS){1'b0}}, label_rdata} : held;

endmodule
