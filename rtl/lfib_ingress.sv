// Parser ingress and the label space copies. Each lane has a two-entry
// buffer that the pins write directly, so that a descriptor arriving while
// the lane head is held still has a place. The head moves into the lane's
// fresh stage while its copy of the label space table reads its interface.
// prs_ready is a flop: it is set only when every lane can take a descriptor
// whatever the lane does in the next cycle, when two egress places are
// reserved and egress has caught up with res_ready, and when admission
// allows.
module lfib_ingress
  import lfib_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic [1:0]                    prs_valid,
  output logic                          prs_ready,
  // Stack entry 3 is never looked up, because a descriptor makes at most
  // three passes
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0]                  prs_lse,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [5:0]                    prs_count,
  input  logic [15:0]                   prs_iface,
  input  logic [11:0]                   prs_slot,

  output logic [STAMP_BITS-1:0]         now,
  input  logic [1:0][CREDIT_BITS-1:0]   credit_pick,
  input  logic                          credit_ok_next,
  output logic [1:0]                    credit_return,
  input  logic                          admit_ok_next,

  input  logic                          space_want,
  output logic                          space_grant,
  input  logic                          space_write,
  input  logic [IFACE_BITS-1:0]         space_index,
  input  logic [31:0]                   space_wdata,
  output logic [31:0]                   space_rdata,

  input  logic [1:0]                    may_stay,
  input  logic [1:0][IFACE_BITS-1:0]    fresh_key,
  output logic [1:0]                    load,
  output pass_t [1:0]                   load_desc,
  output logic [1:0][IFACE_BITS-1:0]    load_key,
  output logic [1:0]                    reread_done,
  output logic [1:0][DATA_BITS-1:0]     table_word,

  output logic [1:0]                    arrive_valid,
  output logic [1:0][2:0]               arrive_bank,
  output logic [1:0][2:0]               arrive_second_bank,
  output logic [1:0][2:0]               arrive_count,

  output logic [1:0]                    head_counted,
  output logic [1:0][2:0]               head_bank
);

  logic [1:0] lane_ok;
  logic [1:0] lane_reads;
  logic space_access;
  logic ready_next;
  logic [1:0] taken;

  // Cycle counter that stamps each descriptor at its transfer
  always_ff @(posedge clk) begin
    if (reset) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  for (genvar d = 0; d < NEW_LANES; d++) begin : gen_lane
    logic [1:0] entry_valid;
    pass_t [1:0] entry;
    logic [1:0][IFACE_BITS-1:0] entry_iface;
    logic write_pointer;
    logic read_pointer;
    logic [1:0] entry_clk;
    logic [1:0] stay;
    pass_t pin_desc;
    logic head_valid;
    logic head_take;
    logic space_enable;
    logic [IFACE_BITS-1:0] space_address;

    // Descriptor fields straight from the pins
    always_comb begin
      pin_desc.slot = prs_slot[d*SLOT_BITS +: SLOT_BITS];
      pin_desc.credit = credit_pick[d];
      pin_desc.stamp = now;
      pin_desc.pass = 2'd1;
      pin_desc.count = prs_count[d*3 +: 3];
      pin_desc.cause = '0;
      pin_desc.lse = prs_lse[(4*d)*32 +: 32];
      pin_desc.later[0] = prs_lse[(4*d+1)*32 +: 32];
      pin_desc.later[1] = prs_lse[(4*d+2)*32 +: 32];
    end

    // Buffer entries, written only from the pins
    for (genvar e = 0; e < 2; e++) begin : gen_entry
      logic write_here;

      assign write_here = prs_ready & (write_pointer == e);

      lfib_clock_gate u_gate (
        .clk(clk),
        .enable(write_here),
        .reset(reset),
        .scan_en(scan_en),
        .gated_clk(entry_clk[e])
      );

      pass_t stored;
      logic [IFACE_BITS-1:0] stored_iface;

      always_ff @(posedge entry_clk[e]) begin
        stored <= pin_desc;
        stored_iface <= prs_iface[d*IFACE_BITS +: IFACE_BITS];
      end

      assign entry[e] = stored;
      assign entry_iface[e] = stored_iface;

      always_ff @(posedge clk) begin
        if (reset) begin
          entry_valid[e] <= 1'b0;
        end else if (write_here) begin
          entry_valid[e] <= prs_valid[d];
        end else if (head_take && read_pointer == e) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end

    // The write pointer moves only when a descriptor arrives, so a place
    // that was offered to the parser and not used is offered again.
    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
      end else begin
        if (prs_ready && prs_valid[d]) begin
          write_pointer <= ~write_pointer;
        end
        if (head_take) begin
          read_pointer <= ~read_pointer;
        end
      end
    end

    assign head_valid = entry_valid[read_pointer];

    // The head's bank, for admission, where its stack is counted
    assign head_counted[d] = head_valid && entry[read_pointer].count != 3'd0
                             && entry[read_pointer].count <= 3'(STACK_DEPTH);
    assign head_bank[d] = entry[read_pointer].lse.label[2:0];
    assign load_key[d] = entry_iface[read_pointer];

    // Label count check of the first pass
    always_comb begin
      load_desc[d] = entry[read_pointer];
      if (load_desc[d].count == 3'd0 || load_desc[d].count > 3'(STACK_DEPTH)) begin
        load_desc[d].cause = EXC_STACK;
      end
    end

    // The fresh pass is read again when it may stay, or the head moves in;
    // the table access takes the port only when neither lane reads
    assign head_take = ~may_stay[d] & head_valid;
    assign reread_done[d] = may_stay[d];
    assign lane_reads[d] = head_take | reread_done[d];
    assign load[d] = head_take;
    assign space_enable = space_access | head_take | reread_done[d];
    assign space_address = space_access ? space_index : (may_stay[d] ? fresh_key[d] : load_key[d]);

    lfib_space_ram u_space (
      .clk(clk),
      .enable(space_enable),
      .write(space_access & space_write),
      .iface(space_address),
      .wdata(space_wdata),
      .rdata(table_word[d])
    );

    // Entries held after this edge, counting an arrival at every ready edge
    assign stay = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]} - {1'b0, head_take};
    assign lane_ok[d] = (stay + {1'b0, prs_ready}) <= 2'd1;
  end

  // Arrivals seen by admission and unused egress places
  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= '0;
    end else begin
      taken <= {2{prs_ready}} & prs_valid;
    end
  end

  // Banks and label count of the last arrivals, kept apart from the buffer
  // so that admission sees them without the buffer's read mux
  always_ff @(posedge clk) begin
    if (prs_ready) begin
      for (int d = 0; d < NEW_LANES; d++) begin
        arrive_bank[d] <= prs_lse[(4*d)*32 + 12 +: 3];
        arrive_second_bank[d] <= prs_lse[(4*d+1)*32 + 12 +: 3];
        arrive_count[d] <= prs_count[d*3 +: 3];
      end
    end
  end

  assign arrive_valid = taken;
  assign space_rdata = table_word[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= '0;
    end else begin
      credit_return <= {2{prs_ready}} & ~prs_valid;
    end
  end

  assign space_grant = lane_reads == '0;
  assign space_access = space_want & space_grant;

  assign ready_next = &lane_ok & credit_ok_next & admit_ok_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      prs_ready <= 1'b0;
    end else begin
      prs_ready <= ready_next;
    end
  end

endmodule
