// Table access port of the core. A request from the control plane is issued
// once, into the bank arbiter (where it always wins its bank) or onto the
// port of the label space copies or of a context half, and ta_done follows
// three cycles later with any read data registered. Nothing is issued while
// the core is in reset.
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

  output logic                 label_issue,
  output logic                 space_issue,
  output logic                 context_issue,
  output logic                 label_write_pending,
  output logic                 context_write_pending,

  input  logic [31:0]          space_rdata,
  input  logic [1:0][63:0]     context_rdata,
  input  logic                 context_half,
  input  logic [CODE_BITS-1:0] label_rdata
);

  logic busy;
  logic issue;
  logic [2:0] stage;
  logic [1:0] kind;
  logic [63:0] held;
  logic held_clk;

  assign issue = ta_valid & ~busy;
  assign label_issue = issue & (ta_table == TABLE_LABEL);
  assign space_issue = issue & (ta_table == TABLE_SPACE);
  assign context_issue = issue & (ta_table == TABLE_CONTEXT);

  // Posted writes that recirculated reads compare against
  assign label_write_pending = ta_valid & ta_write & (ta_table == TABLE_LABEL);
  assign context_write_pending = ta_valid & ta_write & (ta_table == TABLE_CONTEXT);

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
