// Recirculation queue and context table. Each context half has one port and a
// queue of passes waiting for it, in arrival order. In every cycle a half's
// port serves a recirculation lane that reads its entry again, then the queue
// head, or a pass straight from the action registers when the queue is empty,
// and the table access only when no pass uses the port. The pass behind the
// head shares the head's read when it names the same context and a lane is
// free. A pass whose context number matches a posted context write waits
// until the write is issued.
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
  output logic [RECIRC_LANES-1:0]                  reread_done,
  output logic [RECIRC_LANES-1:0][DATA_BITS-1:0]   table_word,
  output logic [RECIRC_LANES-1:0]                  table_valid,
  output logic [1:0][63:0]                         context_rdata,
  output logic [2:0]                               dispatched,

  input  logic                                     table_want,
  output logic                                     table_grant,
  input  logic                                     table_write,
  input  logic [CONTEXT_BITS-1:0]                  table_index,
  input  logic [63:0]                              table_wdata,
  input  logic                                     write_pending,
  input  logic [CONTEXT_BITS-1:0]                  pending_index
);

  localparam int POINTER_BITS = $clog2(HALF_DEPTH);

  logic [1:0] want;
  logic [1:0] want_second;
  logic [1:0] go;
  logic [1:0] go_second;
  recirc_t [1:0] candidate;
  recirc_t [1:0] second;
  logic [3:0][RECIRC_LANES-1:0] lane_for;
  logic [1:0][RECIRC_LANES-1:0] reread_for;
  logic [1:0] port_free;
  logic [1:0] table_here;
  logic [RECIRC_LANES-1:0] avail;
  logic [RECIRC_LANES-1:0] reread_req;

  // A lane whose fresh pass surely leaves can take a new pass; one whose
  // fresh pass may stay has its entry read again
  assign avail = ~may_stay;
  assign reread_req = may_stay;

  // Lane assignment, in order: the older head, the other head, then the
  // passes that share a head's read. Each takes the lowest free lane.
  always_comb begin
    logic [RECIRC_LANES-1:0] left;
    logic [3:0] request;
    logic half1_first;
    half1_first = want[1] & (~want[0] | stamp_older(candidate[1].desc.stamp, candidate[0].desc.stamp));
    request = half1_first ? {want_second[0], want_second[1], want[0], want[1]}
                          : {want_second[1], want_second[0], want[1], want[0]};
    left = avail;
    lane_for = '0;
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < RECIRC_LANES; r++) begin
        if (request[k] && (k < 2 || lane_for[k-2] != '0) && lane_for[k] == '0 && left[r]) begin
          lane_for[k][r] = 1'b1;
          left[r] = 1'b0;
        end
      end
    end
    go[0] = half1_first ? (lane_for[1] != '0) : (lane_for[0] != '0);
    go[1] = half1_first ? (lane_for[0] != '0) : (lane_for[1] != '0);
    go_second[0] = half1_first ? (lane_for[3] != '0) : (lane_for[2] != '0);
    go_second[1] = half1_first ? (lane_for[2] != '0) : (lane_for[3] != '0);
  end

  assign dispatched = 3'(go[0]) + 3'(go[1]) + 3'(go_second[0]) + 3'(go_second[1]);

  for (genvar r = 0; r < RECIRC_LANES; r++) begin : gen_dispatch
    logic [63:0] word;

    recirc_t chosen;

    // Order of lane_for: older head, other head, their followers
    always_comb begin
      logic half1_first;
      half1_first = want[1] & (~want[0] | stamp_older(candidate[1].desc.stamp, candidate[0].desc.stamp));
      chosen = '0;
      if (lane_for[0][r]) chosen = half1_first ? candidate[1] : candidate[0];
      if (lane_for[1][r]) chosen = half1_first ? candidate[0] : candidate[1];
      if (lane_for[2][r]) chosen = half1_first ? second[1] : second[0];
      if (lane_for[3][r]) chosen = half1_first ? second[0] : second[1];
    end

    assign load[r] = lane_for[0][r] | lane_for[1][r] | lane_for[2][r] | lane_for[3][r];
    assign load_desc[r] = chosen.desc;
    assign load_key[r] = chosen.number;
    assign reread_done[r] = reread_for[0][r] | reread_for[1][r];

    // The half that the lane's fresh pass read
    assign word = context_rdata[fresh_key[r][0]];
    assign table_word[r] = word[DATA_BITS-1:0];
    assign table_valid[r] = word[CONTEXT_VALID_BIT];
  end

  assign table_grant = table_here != '0;

  for (genvar h = 0; h < 2; h++) begin : gen_half
    recirc_t [HALF_DEPTH-1:0] entry;
    logic [POINTER_BITS-1:0] head;
    logic [POINTER_BITS-1:0] tail;
    logic [POINTER_BITS:0] count;
    logic [LANES-1:0] arriving;
    logic [LANES-1:0] push;
    logic [LANES-1:0][POINTER_BITS-1:0] place;
    logic [POINTER_BITS:0] pushed;
    logic [POINTER_BITS:0] popped;
    logic enable;
    logic [7:0] row;

    assign table_here[h] = table_want & (table_index[0] == h) & (reread_for[h] == '0) & ~go[h];

    // Passes from the action registers that need this half
    for (genvar l = 0; l < LANES; l++) begin : gen_arriving
      assign arriving[l] = in_valid[l] & (in_rec[l].number[0] == h);
    end

    // Port: a lane that reads again, then a new pass, then the table access
    always_comb begin
      logic found;
      reread_for[h] = '0;
      found = 1'b0;
      for (int r = 0; r < RECIRC_LANES; r++) begin
        if (!found && reread_req[r] && fresh_key[r][0] == h
            && !(write_pending && fresh_key[r] == pending_index)) begin
          reread_for[h][r] = 1'b1;
          found = 1'b1;
        end
      end
      port_free[h] = !found;
    end

    always_comb begin
      logic found;
      candidate[h] = entry[head];
      found = count != '0;
      for (int l = 0; l < LANES; l++) begin
        if (!found && arriving[l]) begin
          candidate[h] = in_rec[l];
          found = 1'b1;
        end
      end
      want[h] = found && port_free[h] && !(write_pending && candidate[h].number == pending_index);
    end

    // The pass behind the head, when it names the same context
    always_comb begin
      logic found;
      logic skip;
      second[h] = entry[head + 1'b1];
      found = count >= (POINTER_BITS+1)'(2);
      skip = count == '0;
      for (int l = 0; l < LANES; l++) begin
        if (!found && arriving[l]) begin
          if (skip) begin
            skip = 1'b0;
          end else begin
            second[h] = in_rec[l];
            found = 1'b1;
          end
        end
      end
      want_second[h] = found && want[h] && second[h].number == candidate[h].number;
    end

    // Every arriving pass is written at the tail; one that goes straight to
    // a lane is popped in the same cycle, which keeps the write enables free
    // of the lane assignment
    assign popped = (POINTER_BITS+1)'(go[h]) + (POINTER_BITS+1)'(go_second[h]);
    assign push = arriving;

    always_comb begin
      logic [POINTER_BITS-1:0] next_place;
      next_place = tail;
      pushed = '0;
      for (int l = 0; l < LANES; l++) begin
        place[l] = next_place;
        if (push[l]) begin
          next_place = next_place + 1'b1;
          pushed = pushed + 1'b1;
        end
      end
    end

    for (genvar e = 0; e < HALF_DEPTH; e++) begin : gen_entry
      logic write;
      recirc_t data;
      logic entry_clk;

      always_comb begin
        write = 1'b0;
        data = '0;
        for (int l = 0; l < LANES; l++) begin
          if (push[l] && place[l] == e) begin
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

      recirc_t stored;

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

    // Context table half
    always_comb begin
      enable = table_here[h] | (reread_for[h] != '0) | go[h];
      if (table_here[h]) begin
        row = table_index[CONTEXT_BITS-1:1];
      end else if (reread_for[h] != '0) begin
        row = '0;
        for (int r = 0; r < RECIRC_LANES; r++) begin
          row = row | (reread_for[h][r] ? fresh_key[r][CONTEXT_BITS-1:1] : '0);
        end
      end else begin
        row = candidate[h].number[CONTEXT_BITS-1:1];
      end
    end

    lfib_context_ram u_context (
      .clk(clk),
      .enable(enable),
      .write(table_here[h] & table_write),
      .row(row),
      .wdata(table_wdata),
      .rdata(context_rdata[h])
    );

    // The admission limit keeps the queue from overflowing
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      (count + pushed - popped) <= (POINTER_BITS+1)'(HALF_DEPTH));

    // No context read is issued against a posted write to its entry
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(write_pending && go[h] && candidate[h].number == pending_index));
  end

endmodule
