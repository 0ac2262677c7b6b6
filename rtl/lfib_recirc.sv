// Recirculation queue and context table. Each of the two context macros holds
// the whole table, two entries to a row, so either port serves any context.
// In every cycle the table access goes first, and the free ports serve the
// waiting passes in arrival order: the queue, then passes straight from the
// action registers. A pass that names the same context as the one ahead of
// it shares that read. A pass whose context matches a posted context write
// waits until the write is done. A lane whose fresh pass stays keeps its
// word in the resolver and reads nothing again.
module lfib_recirc
  import lfib_pkg::*;
#(
  parameter int LANES = 4,
  parameter int RECIRC_LANES = 2
) (
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     scan_en,

  input  logic [LANES-1:0]                         in_valid,
  input  recirc_t [LANES-1:0]                      in_rec,

  input  logic [RECIRC_LANES-1:0]                  may_stay,
  input  logic [RECIRC_LANES-1:0][CONTEXT_BITS-1:0] fresh_key,
  output logic [RECIRC_LANES-1:0]                  load,
  output pass_t [RECIRC_LANES-1:0]                 load_desc,
  output logic [RECIRC_LANES-1:0][CONTEXT_BITS-1:0] load_key,
  output logic [RECIRC_LANES-1:0][DATA_BITS-1:0]   table_word,
  output logic [2:0]                               dispatched,

  // Table access: port 0 reads in the first cycle, both ports write the
  // merged row in the next
  input  logic                                     access_read,
  input  logic                                     access_write,
  input  logic [CONTEXT_BITS-1:0]                  access_index,
  input  logic [DATA_BITS-1:0]                     access_wdata,
  output logic [DATA_BITS-1:0]                     access_word,
  input  logic                                     write_pending,
  input  logic [CONTEXT_BITS-1:0]                  pending_index
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int PORTS = 2;

  recirc_t [QUEUE_DEPTH-1:0] entry;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0] count;
  logic [POINTER_BITS:0] pushed;
  logic [POINTER_BITS:0] popped;
  logic [LANES-1:0][POINTER_BITS-1:0] place;

  logic [PORTS-1:0][63:0] rdata;
  logic [PORTS-1:0] port_enable;
  logic [PORTS-1:0][7:0] port_row;
  logic [PORTS-1:0] table_use;
  logic [RECIRC_LANES-1:0] lane_port;

  logic [RECIRC_LANES-1:0] candidate_valid;
  recirc_t [RECIRC_LANES-1:0] candidate;
  logic [RECIRC_LANES-1:0] candidate_go;
  logic [RECIRC_LANES-1:0] candidate_port;
  logic [RECIRC_LANES-1:0] candidate_reads;
  logic [RECIRC_LANES-1:0][RECIRC_LANES-1:0] lane_for;
  logic [POINTER_BITS:0] taken;

  // Table access
  assign table_use = access_write ? 2'b11 : {1'b0, access_read};

  // Candidates in arrival order: the queue, then the passes arriving from
  // the action registers, which are written at the tail in lane order
  always_comb begin
    int position;
    int skip;
    position = 0;
    skip = 0;
    for (int k = 0; k < RECIRC_LANES; k++) begin
      candidate_valid[k] = 1'b0;
      candidate[k] = '0;
      position = k;
      if (position < int'(count)) begin
        candidate_valid[k] = 1'b1;
        candidate[k] = entry[head + POINTER_BITS'(position)];
      end else begin
        skip = position - int'(count);
        for (int l = 0; l < LANES; l++) begin
          if (in_valid[l]) begin
            if (skip == 0) begin
              candidate_valid[k] = 1'b1;
              candidate[k] = in_rec[l];
            end
            skip = skip - 1;
          end
        end
      end
    end
  end

  // Dispatch in order. Each pass needs a free lane, and a port unless it
  // shares the read of the pass ahead of it.
  always_comb begin
    logic [PORTS-1:0] port_left;
    logic [RECIRC_LANES-1:0] lane_left;
    logic going;
    port_left = ~table_use;
    lane_left = ~may_stay;
    going = 1'b1;
    lane_for = '0;
    candidate_go = '0;
    candidate_port = '0;
    candidate_reads = '0;
    for (int k = 0; k < RECIRC_LANES; k++) begin
      logic share;
      logic lane_found;
      share = (k > 0) && candidate[k].number == candidate[k > 0 ? k - 1 : 0].number;
      lane_found = lane_left != '0;
      going = going && candidate_valid[k] && lane_found
              && !(write_pending && candidate[k].number == pending_index)
              && (share || port_left != '0);
      if (going) begin
        candidate_go[k] = 1'b1;
        if (share) begin
          candidate_port[k] = candidate_port[k > 0 ? k - 1 : 0];
        end else begin
          candidate_reads[k] = 1'b1;
          candidate_port[k] = !port_left[0];
          port_left[!port_left[0]] = 1'b0;
        end
        for (int r = RECIRC_LANES - 1; r >= 0; r--) begin
          if (lane_left[r]) begin
            lane_for[k] = '0;
            lane_for[k][r] = 1'b1;
          end
        end
        lane_left = lane_left & ~lane_for[k];
      end
    end
  end

  // Lane loads
  for (genvar r = 0; r < RECIRC_LANES; r++) begin : gen_lane
    recirc_t chosen;
    logic port;
    logic [63:0] word;

    always_comb begin
      chosen = '0;
      port = 1'b0;
      for (int k = 0; k < RECIRC_LANES; k++) begin
        if (lane_for[k][r]) begin
          chosen = candidate[k];
          port = candidate_port[k];
        end
      end
    end

    always_comb begin
      load[r] = 1'b0;
      for (int k = 0; k < RECIRC_LANES; k++) begin
        load[r] = load[r] | lane_for[k][r];
      end
    end

    assign load_desc[r] = chosen.desc;
    assign load_key[r] = chosen.number;

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_port[r] <= 1'b0;
      end else if (load[r]) begin
        lane_port[r] <= port;
      end
    end

    // The port that the fresh pass read, and its entry's half of the row
    assign word = rdata[lane_port[r]];
    assign table_word[r] = fresh_key[r][0] ? word[63:32] : word[31:0];
  end

  // Passes that read their context for the first time
  always_comb begin
    taken = '0;
    dispatched = '0;
    for (int k = 0; k < RECIRC_LANES; k++) begin
      if (candidate_go[k]) begin
        taken = taken + 1'b1;
        dispatched = dispatched + 1'b1;
      end
    end
  end

  // Queue. Every arriving pass is written at the tail; one that goes straight
  // to a lane is popped in the same cycle, which keeps the write enables free
  // of the lane assignment.
  assign popped = taken;

  always_comb begin
    logic [POINTER_BITS-1:0] next_place;
    next_place = tail;
    pushed = '0;
    for (int l = 0; l < LANES; l++) begin
      place[l] = next_place;
      if (in_valid[l]) begin
        next_place = next_place + 1'b1;
        pushed = pushed + 1'b1;
      end
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_entry
    logic write;
    recirc_t data;
    logic entry_clk;
    recirc_t stored;

    always_comb begin
      write = 1'b0;
      data = '0;
      for (int l = 0; l < LANES; l++) begin
        if (in_valid[l] && place[l] == e) begin
          write = 1'b1;
          data = data | in_rec[l];
        end
      end
    end

    lfib_clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= data;
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + popped[POINTER_BITS-1:0];
      tail <= tail + pushed[POINTER_BITS-1:0];
      count <= count + pushed - popped;
    end
  end

  // Context table copies. A write merges the new word into the row that
  // port 0 read in the cycle before, because the macro has no write mask.
  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    logic [63:0] merged;

    always_comb begin
      port_row[p] = '0;
      if (table_use[p]) begin
        port_row[p] = access_index[CONTEXT_BITS-1:1];
      end else begin
        for (int k = 0; k < RECIRC_LANES; k++) begin
          if (candidate_reads[k] && candidate_port[k] == 1'(p)) begin
            port_row[p] = port_row[p] | candidate[k].number[CONTEXT_BITS-1:1];
          end
        end
      end
    end

    always_comb begin
      port_enable[p] = table_use[p];
      for (int k = 0; k < RECIRC_LANES; k++) begin
        if (candidate_reads[k] && candidate_port[k] == 1'(p)) begin
          port_enable[p] = 1'b1;
        end
      end
    end

    assign merged = access_index[0] ? {access_wdata, rdata[0][31:0]} : {rdata[0][63:32], access_wdata};

    lfib_context_ram u_context (
      .clk(clk),
      .enable(port_enable[p]),
      .write(access_write),
      .row(port_row[p]),
      .wdata(merged),
      .rdata(rdata[p])
    );
  end

  assign access_word = access_index[0] ? rdata[0][63:32] : rdata[0][31:0];

  // The admission limits keep the queue from overflowing
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (count + pushed - popped) <= (POINTER_BITS+1)'(QUEUE_DEPTH));

  // No context read is issued against a posted write to its entry
  for (genvar k = 0; k < RECIRC_LANES; k++) begin : gen_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(write_pending && candidate_go[k] && candidate[k].number == pending_index));
  end

endmodule
