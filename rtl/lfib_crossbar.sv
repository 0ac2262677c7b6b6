// Crossbar and label banks. The granted passes and the table access are
// registered at the end of the arbitration cycle; in the next cycle each bank
// takes its row straight from those registers through an AND-OR select, and
// samples it at the closing edge. A lane's lookup is stored whenever the lane
// asks, used only after a grant, and a grant withdrawn late for a posted
// write only leaves it invalid.
module lfib_crossbar
  import lfib_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic [LANES-1:0]               store,
  input  logic [LANES-1:0]               go,
  input  lookup_t [LANES-1:0]            lookup,

  input  logic                           table_want,
  input  logic                           table_go,
  input  logic                           table_write,
  input  logic [INDEX_BITS-1:0]          table_index,
  input  logic [CODE_BITS-1:0]           table_wdata,

  output logic [LANES-1:0]               lane_valid,
  output logic [LANES-1:0]               lane_read,
  output logic [LANES-1:0][BANKS-1:0]    lane_select,
  output carried_t [LANES-1:0]           lane_carried,
  output logic [CODE_BITS-1:0]           table_rdata,
  output logic [BANKS-1:0][CODE_BITS-1:0] bank_rdata
);

  logic [BANKS-1:0] table_select;
  logic [BANKS-1:0] table_return_select;
  logic table_return_clk;
  logic table_we;
  logic [ROW_BITS-1:0] table_row;
  logic [CODE_BITS-1:0] table_data;
  logic table_clk;
  logic [LANES-1:0][ROW_BITS-1:0] lane_row;

  // Granted passes
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic lane_clk;
    logic read;

    assign read = lookup[l].carried.desc.cause == '0;

    lfib_clock_gate u_gate (
      .clk(clk),
      .enable(store[l]),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(lane_clk)
    );

    lookup_t stored;

    always_ff @(posedge lane_clk) begin
      stored <= lookup[l];
    end

    assign lane_row[l] = stored.row;
    assign lane_carried[l] = stored.carried;

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_valid[l] <= 1'b0;
        lane_read[l] <= 1'b0;
        lane_select[l] <= '0;
      end else begin
        lane_valid[l] <= go[l];
        lane_read[l] <= go[l] & read;
        lane_select[l] <= (go[l] & read) ? (BANKS'(1) << lookup[l].carried.desc.lse.label[2:0]) : '0;
      end
    end
  end

  // Table access, held while it waits, because its issue can come late
  lfib_clock_gate u_table_gate (
    .clk(clk),
    .enable(table_want),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_we <= table_write;
    table_row <= table_index[INDEX_BITS-1:3];
    table_data <= table_wdata;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_select <= '0;
      table_return_select <= '0;
    end else begin
      table_select <= table_go ? (BANKS'(1) << table_index[2:0]) : '0;
      table_return_select <= table_select;
    end
  end

  // Read word of the table access, registered as it leaves the mux
  lfib_clock_gate u_table_return_gate (
    .clk(clk),
    .enable(table_return_select != '0),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(table_return_clk)
  );

  always_ff @(posedge table_return_clk) begin
    table_rdata <= bank_word(table_return_select, bank_rdata);
  end

  // Bank pins
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic enable;
    logic [ROW_BITS-1:0] row;

    always_comb begin
      enable = table_select[b];
      row = table_select[b] ? table_row : '0;
      for (int l = 0; l < LANES; l++) begin
        enable = enable | lane_select[l][b];
        row = row | (lane_select[l][b] ? lane_row[l] : '0);
      end
    end

    lfib_label_bank u_bank (
      .clk(clk),
      .enable(enable),
      .write(table_select[b] & table_we),
      .row(row),
      .wdata(table_data),
      .rdata(bank_rdata[b])
    );
  end

endmodule
