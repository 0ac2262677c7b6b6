`timescale 1ns/1ps

// Register map, table plan and descriptor builders of the testbench
package lfib_tb_pkg;
  import lfib_model::*;

  // Register map
  localparam logic [17:0] ADDR_SPACE = 18'h10000;
  localparam logic [17:0] ADDR_CONTEXT = 18'h11000;
  localparam logic [17:0] ADDR_ID = 18'h12000;
  localparam logic [17:0] ADDR_STATUS = 18'h12004;
  localparam logic [17:0] ADDR_INJECT_DATA = 18'h12008;
  localparam logic [17:0] ADDR_INJECT_CHECK = 18'h1200C;
  localparam logic [17:0] ADDR_LABEL_CHECK = 18'h12010;
  localparam logic [17:0] ADDR_CONTROL = 18'h12014;
  localparam logic [17:0] ADDR_ECC_FIXED = 18'h12020;
  localparam logic [17:0] ADDR_ECC_FAILED = 18'h12024;
  localparam logic [17:0] ADDR_EXCEPTION = 18'h12040;
  localparam logic [31:0] ID_VALUE = 32'h4C464942;

  // Table plan shared by the tests
  localparam int IFACE_MAIN = 'h81;
  localparam int IFACE_NARROW = 'h42;
  localparam int IFACE_OTHER = 'h23;
  localparam int IFACE_BURST = 'h14;
  localparam int IFACE_SWEEP = 'h0D;
  localparam int IFACE_CARRY = 'h9B;
  localparam int IFACE_DISABLED = 'h5C;
  localparam int IFACE_TOP_ROW = 'h3D;
  localparam int IFACE_SWAP = 'hEE;
  localparam int IFACE_SPREAD = 'h27;
  localparam int MAIN_BASE = 64;
  localparam int OTHER_BASE = 1024;
  localparam int BURST_BASE = 1280;
  localparam int SPREAD_BASE = 768;
  localparam int SPREAD_INNER_BASE = 896;
  localparam int BASE_A = 512;
  localparam int BASE_B = 640;
  localparam int NARROW_LIMIT = 40;
  localparam int PAGE_MAIN = 'h05;
  localparam int PAGE_NARROW = 'h06;
  localparam int PAGE_OTHER = 'h07;
  localparam int PAGE_BURST = 'h08;
  localparam int IFACE_POP = 'h03;
  localparam int POP_BASE = 40;

  // Recirculation lane runs. Interface 3 pops on labels 0..31 and names
  // context 9 on 32..63. Context 9 swaps on 0..31 and names context 10 on
  // 32..63, and context 10 swaps on 0..63. Interface 'h34 pops on 0..31 and
  // names one of contexts 64 to 95 on 32..63, each with the space of
  // context 9. Every space has a limit of 64, so label 8k + j is row k of
  // the space in bank j.
  localparam int LANE_CONTEXT = 9;
  localparam int LANE_CONTEXT_BASE = 48;
  localparam int LANE_DEEP_CONTEXT = 10;
  localparam int LANE_DEEP_BASE = 56;
  localparam int IFACE_LANE_SPREAD = 'h34;
  localparam int LANE_SPREAD_BASE = 32;
  localparam int LANE_SPREAD_CONTEXT = 64;

  // Main space labels: 16..63 actions, 64..79 the contexts below, 80..87 an
  // invalid context, 88..95 invalid and reserved ops. Context spaces A and B:
  // 16..31 actions, 32..39 the deep context, whose pass-3 lookups fault on
  // 32..39 again, 40..43 invalid and reserved ops. The context numbers use
  // every bit of the 9-bit number.
  localparam int MAIN_ACTION = 16;
  localparam int MAIN_CONTEXT = 64;
  localparam int MAIN_INVALID_CONTEXT = 80;
  localparam int MAIN_BAD_OP = 88;
  localparam int INNER_ACTION = 16;
  localparam int INNER_CONTEXT = 32;
  localparam int INNER_BAD_OP = 40;
  localparam int CONTEXTS_A[4] = '{2, 130, 258, 386};
  localparam int CONTEXTS_B[4] = '{3, 131, 259, 387};
  localparam int CONTEXT_DEEP = 501;
  localparam int CONTEXT_INVALID = 252;

  // Distinct contexts whose numbers share the low bit. Labels 16..31 of
  // interface 'h27 name the first sixteen, whose space holds actions at
  // 16..31 and names the second sixteen at 32..47, whose space is A.
  function automatic int spread_context(int k);
    return 4 + 32 * k;
  endfunction

  function automatic int spread_deep_context(int k);
    return 8 + 32 * k;
  endfunction

  // Descriptor mixes
  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_MIXED = 2;
  localparam int GEN_ONE_BANK = 3;
  localparam int GEN_ONE_LABEL = 4;
  localparam int GEN_CONTEXT_BURST = 5;
  localparam int GEN_DEEP_BURST = 6;
  localparam int GEN_MIXED_FULL = 7;
  localparam int GEN_ONE_BANK_MIXED = 8;
  localparam int GEN_SPREAD_BURST = 9;
  localparam int GEN_DEEP_SHARED = 10;
  localparam int GEN_DEEP_SPREAD = 11;
  localparam int GEN_SPREAD_ONE_BANK = 12;
  localparam int GEN_LATE_SECOND = 13;
  localparam int GEN_POP_SPREAD = 14;
  localparam int GEN_SECOND_30 = 15;
  localparam int GEN_HEAVY_RECIRC = 16;
  localparam int GEN_FINAL_FLOOD = 17;
  localparam int GEN_ROTATE = 18;

  function automatic int main_context(int k);
    return (k < 8) ? CONTEXTS_A[k % 4] : CONTEXTS_B[k % 4];
  endfunction

  function automatic int context_page(int number);
    return (number % 2) ? 'h0B + 16 * (number / 128) : 'h0A + 16 * (number / 128);
  endfunction

  // One cycle of the parser interface
  typedef struct {
    bit [1:0] valid;
    descriptor_t lane0;
    descriptor_t lane1;
    int id0;
    int id1;
    bit slotted;
  } beat_t;

  // Offers waiting for the parser lanes, and the ids that tests look results up by
  class offer_queue;
    beat_t beats[$];
    int next_id;

    function new();
      next_id = 1;
    endfunction

    function beat_t make(bit [1:0] valid, descriptor_t lane0, descriptor_t lane1);
      beat_t beat;
      beat.valid = valid;
      beat.lane0 = lane0;
      beat.lane1 = lane1;
      beat.id0 = 0;
      beat.id1 = 0;
      if (valid[0]) begin
        beat.id0 = next_id;
        next_id++;
      end
      if (valid[1]) begin
        beat.id1 = next_id;
        next_id++;
      end
      beat.slotted = 0;
      return beat;
    endfunction

    function int single(descriptor_t descriptor, int lane = 0);
      beat_t beat;
      beat = make(lane ? 2'b10 : 2'b01, descriptor, descriptor);
      beats.push_back(beat);
      return lane ? beat.id1 : beat.id0;
    endfunction

    function void pair(descriptor_t first, descriptor_t second, output int first_id, output int second_id);
      beat_t beat;
      beat = make(2'b11, first, second);
      beats.push_back(beat);
      first_id = beat.id0;
      second_id = beat.id1;
    endfunction

    // An empty beat holds the lanes idle for one cycle
    function void idle(int cycles);
      beat_t beat;
      for (int k = 0; k < cycles; k++) begin
        beat.valid = 2'b00;
        beat.slotted = 0;
        beats.push_back(beat);
      end
    endfunction

    function int size();
      return beats.size();
    endfunction

    function beat_t pop();
      return beats.pop_front();
    endfunction

    function void push(beat_t beat);
      beats.push_back(beat);
    endfunction
  endclass

  // APB transfers, performed in order by one requester process
  typedef struct {
    int id;
    bit write;
    logic [17:0] address;
    logic [31:0] wdata;
  } apb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit error;
    bit abandoned;
  } apb_outcome_t;

  class apb_queue;
    apb_request_t requests[$];
    apb_outcome_t outcomes[int];
    int issued;

    function new();
      issued = 0;
    endfunction

    function int submit(bit write, logic [17:0] address, logic [31:0] wdata);
      apb_request_t request;
      issued++;
      request.id = issued;
      request.write = write;
      request.address = address;
      request.wdata = wdata;
      requests.push_back(request);
      return issued;
    endfunction

    function apb_request_t next();
      return requests.pop_front();
    endfunction

    function void finish(int id, apb_outcome_t outcome);
      outcomes[id] = outcome;
    endfunction

    function void take(int id, output logic [31:0] rdata, output bit error, output bit abandoned);
      rdata = outcomes[id].rdata;
      error = outcomes[id].error;
      abandoned = outcomes[id].abandoned;
      outcomes.delete(id);
    endfunction
  endclass

  class stimulus;
    int unsigned state;
    int hot_bank;
    // Label of the last one-pass lookup on rotating banks
    int rotation;
    int heavy_context_percent;
    int heavy_third_percent;
    int heavy_banks[$];
    int shared_label;
    int lane_number;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h2545f491 : seed;
      hot_bank = 0;
      rotation = 0;
      heavy_context_percent = 100;
      heavy_third_percent = 50;
      shared_label = -1;
      lane_number = 0;
    endfunction

    // Random numbers
    function int unsigned word();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(word() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function real fraction();
      return 0.1 + 0.8 * real'(below(1000)) / 1000.0;
    endfunction

    // Table entries
    function logic [31:0] action_word();
      logic [2:0] op;
      op = 3'(1 + below(3));
      return label_word(op, 20'(word()), 9'(word()));
    endfunction

    // Context entry with junk in the label bits above the context number
    function logic [31:0] context_entry_word(int number);
      logic [31:0] entry;
      entry = context_label_word(number, 9'(word()));
      entry[28:18] = 11'(word());
      return entry;
    endfunction

    // Descriptors
    function logic [31:0] stack_entry(int label, int ttl = -1);
      logic [7:0] value;
      value = (ttl < 0) ? 8'(2 + below(254)) : 8'(ttl);
      return make_lse(20'(label), 3'(word()), 1'(word()), value);
    endfunction

    // Entries at and above the count hold junk, which the block must ignore
    function descriptor_t build(int iface, int count, int label0, int label1 = 0, int label2 = 0,
                                int ttl0 = -1, int ttl1 = -1, int ttl2 = -1);
      descriptor_t descriptor;
      descriptor.iface = 8'(iface);
      descriptor.count = 3'(count);
      descriptor.slot = '0;
      descriptor.lse[0] = stack_entry(label0, ttl0);
      descriptor.lse[1] = stack_entry(label1, ttl1);
      descriptor.lse[2] = stack_entry(label2, ttl2);
      descriptor.lse[3] = word();
      for (int e = 1; e < 4; e++) begin
        if (e >= count) descriptor.lse[e] = word();
      end
      return descriptor;
    endfunction

    function descriptor_t junk();
      descriptor_t descriptor;
      for (int e = 0; e < 4; e++) descriptor.lse[e] = word();
      descriptor.count = 3'(word());
      descriptor.iface = 8'(word());
      descriptor.slot = 6'(word());
      return descriptor;
    endfunction

    function int count_at_least(int passes);
      return passes + below(5 - passes);
    endfunction

    function descriptor_t one_pass_main();
      return build(IFACE_MAIN, count_at_least(1), MAIN_ACTION + below(48));
    endfunction

    function descriptor_t two_pass_main();
      return build(IFACE_MAIN, count_at_least(2), MAIN_CONTEXT + below(16), INNER_ACTION + below(16));
    endfunction

    function descriptor_t three_pass_main();
      return build(IFACE_MAIN, count_at_least(3), MAIN_CONTEXT + below(16), INNER_CONTEXT + below(8),
                   INNER_ACTION + below(16));
    endfunction

    // Labels even over the banks, a quarter of descriptors on a second pass
    // The entries below the last one looked up hold labels spread over the banks as well, since admission
    // counts the bank of stack entry 1 for every stack that allows a second pass.
    function descriptor_t workload();
      descriptor_t descriptor;
      int passes;
      passes = 1;
      if (below(4) == 0) passes = 2;
      descriptor = (passes == 2) ? two_pass_main() : one_pass_main();
      for (int e = passes; e < 4; e++) begin
        if (e < descriptor.count) descriptor.lse[e][31:12] = 20'(word());
      end
      // With a shared label set, every one-pass stack of two entries or more carries it in entry 1
      if (shared_label >= 0 && passes == 1 && descriptor.count >= 2) descriptor.lse[1][31:12] = 20'(shared_label);
      return descriptor;
    endfunction

    // Descriptors that end in pass 1 without a later pass: a label count of 5 to 7, TTL 0 or 1, a label out of
    // range or a disabled interface, each with stack entry 1 on the hot bank
    function descriptor_t final_flood();
      descriptor_t descriptor;
      int label1;
      label1 = hot_bank + 8 * below(4096);
      case (below(4))
        0: begin
          descriptor = build(IFACE_MAIN, 2, MAIN_ACTION + below(48), label1);
          descriptor.count = 3'(5 + below(3));
        end
        1: descriptor = build(IFACE_MAIN, count_at_least(2), MAIN_ACTION + below(48), label1, 0, below(2));
        2: descriptor = build(IFACE_MAIN, count_at_least(2), 4096 + below(1 << 19), label1);
        default: descriptor = build(IFACE_DISABLED, count_at_least(2), below(4096), label1);
      endcase
      return descriptor;
    endfunction

    // Every kind of result, exceptions included
    function descriptor_t mixed();
      int kind;
      descriptor_t descriptor;
      kind = below(100);
      if (kind < 48) return one_pass_main();
      if (kind < 66) return two_pass_main();
      if (kind < 72) return three_pass_main();
      if (kind < 78) return build(IFACE_OTHER, count_at_least(1), 16 + below(8));
      if (kind < 82) return build(IFACE_NARROW, count_at_least(1), 16 + below(24));
      if (kind < 84) return build(IFACE_NARROW, count_at_least(1), NARROW_LIMIT + below(24));
      if (kind < 86) begin
        descriptor = one_pass_main();
        descriptor.count = below(2) ? 3'd0 : 3'(5 + below(3));
        return descriptor;
      end
      if (kind < 88) return build(IFACE_MAIN, count_at_least(1), MAIN_ACTION + below(48), 0, 0, below(2));
      if (kind < 90) return build(IFACE_MAIN, count_at_least(1), 4096 + below(1 << 19));
      if (kind < 92) return build(IFACE_MAIN, count_at_least(1), MAIN_BAD_OP + below(8));
      if (kind < 94) return build(IFACE_MAIN, count_at_least(2), MAIN_INVALID_CONTEXT + below(8), INNER_ACTION + below(16));
      if (kind < 95) return build(IFACE_MAIN, 1, MAIN_CONTEXT + below(16));
      if (kind < 96) return build(IFACE_MAIN, count_at_least(2), MAIN_CONTEXT + below(16), INNER_BAD_OP + below(4));
      if (kind < 97) begin
        if (below(2)) return build(IFACE_MAIN, count_at_least(3), MAIN_CONTEXT + below(16), INNER_CONTEXT + below(8),
                                   INNER_BAD_OP + below(4));
        return build(IFACE_MAIN, count_at_least(3), MAIN_CONTEXT + below(16), INNER_CONTEXT + below(8),
                     INNER_CONTEXT + below(8));
      end
      if (kind < 98) return build(IFACE_MAIN, count_at_least(2), MAIN_CONTEXT + below(16), INNER_ACTION + below(16),
                                  0, -1, below(2));
      return build(IFACE_MAIN, count_at_least(2), MAIN_CONTEXT + below(16), 4096 + below(4096));
    endfunction

    // Labels of one bank only
    function descriptor_t one_bank();
      int kind;
      kind = below(100);
      if (kind < 60) return build(IFACE_MAIN, count_at_least(1), MAIN_ACTION + hot_bank + 8 * below(6));
      if (kind < 90) return build(IFACE_MAIN, count_at_least(2), MAIN_CONTEXT + hot_bank + 8 * below(2),
                                  INNER_ACTION + hot_bank + 8 * below(2));
      return build(IFACE_MAIN, count_at_least(3), MAIN_CONTEXT + hot_bank + 8 * below(2), INNER_CONTEXT + hot_bank,
                   INNER_ACTION + hot_bank + 8 * below(2));
    endfunction

    // Lookups of one bank among descriptors that end without a bank read
    function descriptor_t one_bank_mixed();
      descriptor_t descriptor;
      case (below(8))
        0: begin
          descriptor = one_bank();
          descriptor.count = below(2) ? 3'd0 : 3'(5 + below(3));
          return descriptor;
        end
        1: return build(IFACE_MAIN, count_at_least(1), MAIN_ACTION + hot_bank + 8 * below(6), 0, 0, below(2));
        2: return build(IFACE_MAIN, count_at_least(1), 4096 + hot_bank + 8 * below(4000));
        default: return one_bank();
      endcase
    endfunction

    // Heavy recirculation on a few banks, with the mix drawn by heavy_mix
    function void heavy_mix();
      int count;
      int start;
      heavy_context_percent = 60 + below(41);
      heavy_third_percent = 30 + below(41);
      count = 2 + below(7);
      start = below(8);
      heavy_banks = {};
      for (int k = 0; k < count; k++) heavy_banks.push_back((start + 3 * k) % 8);
    endfunction

    function int heavy_bank();
      return heavy_banks[below(heavy_banks.size())];
    endfunction

    // Stacks hold as many entries as the lookups use, so that admission sees
    // no later pass that will not be made
    function descriptor_t heavy_recirc();
      int kind;
      descriptor_t descriptor;
      kind = below(100);
      if (kind < 2) return build(IFACE_MAIN, 1, MAIN_ACTION + heavy_bank() + 8 * below(6), 0, 0, below(2));
      if (kind < 4) return build(IFACE_MAIN, 1, 4096 + heavy_bank() + 8 * below(4000));
      if (kind < 6) begin
        descriptor = build(IFACE_MAIN, 2, MAIN_CONTEXT + heavy_bank(), INNER_ACTION + heavy_bank());
        descriptor.count = below(2) ? 3'd0 : 3'(5 + below(3));
        return descriptor;
      end
      if (kind < 8) return build(IFACE_MAIN, 2, MAIN_INVALID_CONTEXT + heavy_bank(), INNER_ACTION + heavy_bank());
      if (below(100) >= heavy_context_percent) return build(IFACE_MAIN, 1, MAIN_ACTION + heavy_bank() + 8 * below(6));
      if (below(100) >= heavy_third_percent) begin
        return build(IFACE_MAIN, 2, MAIN_CONTEXT + heavy_bank(), INNER_ACTION + heavy_bank() + 8 * below(2));
      end
      return build(IFACE_MAIN, 3, MAIN_CONTEXT + heavy_bank(), INNER_CONTEXT + heavy_bank(),
                   INNER_ACTION + heavy_bank() + 8 * below(2));
    endfunction

    // Stacks of the recirculation lane runs, with TTL 64 in every entry. Entry 0, the top of the stack, is looked
    // up in pass 1, entry 1 in pass 2 and entry 2 in pass 3. lane_number counts the stacks built.
    function descriptor_t lane_stack(int iface, int count, int label0, int label1, int label2);
      descriptor_t descriptor;
      descriptor.iface = 8'(iface);
      descriptor.count = 3'(count);
      descriptor.slot = '0;
      descriptor.lse[0] = stack_entry(label0, 64);
      descriptor.lse[1] = stack_entry(label1, 64);
      descriptor.lse[2] = stack_entry(label2, 64);
      descriptor.lse[3] = stack_entry(below(64), 64);
      lane_number++;
      return descriptor;
    endfunction

    // Stack n pops in row n mod 4 and bank n mod 8 of interface 3. Its count of 2 allows a second pass, which
    // admission counts on the bank of entry 1.
    function descriptor_t lane_pop();
      int n;
      n = lane_number;
      return lane_stack(IFACE_POP, 2, 8 * (n % 4) + n % 8, 8 * (n % 4) + (n + 3) % 8, below(64));
    endfunction

    function int lane_bank(int bank);
      return (bank < 0) ? below(8) : bank;
    endfunction

    // Two or three passes, with every label on the given bank, or on any bank for -1. Entry 0 names context 9,
    // or one of contexts 64 to 95 when spread; entry 1 swaps there or names context 10, where entry 2 swaps.
    function descriptor_t lane_recirculated(int passes, int bank, bit spread);
      int label0;
      int label1;
      int label2;
      label0 = 32 + 8 * below(4) + lane_bank(bank);
      label1 = ((passes == 3) ? 32 : 0) + 8 * below(4) + lane_bank(bank);
      label2 = 8 * below(8) + lane_bank(bank);
      return lane_stack(spread ? IFACE_LANE_SPREAD : IFACE_POP, passes, label0, label1, label2);
    endfunction

    // A later pass in second_percent of stacks, and a third in third_percent of those
    function descriptor_t lane_mixed(int second_percent, int third_percent);
      int passes;
      if (!chance(second_percent)) return lane_pop();
      passes = chance(third_percent) ? 3 : 2;
      return lane_recirculated(passes, -1, 0);
    endfunction

    function descriptor_t generated(int kind);
      case (kind)
        GEN_WORKLOAD: return workload();
        GEN_MIXED: return mixed();
        GEN_ONE_BANK: return one_bank();
        GEN_ONE_LABEL: return build(IFACE_MAIN, count_at_least(1), MAIN_ACTION + hot_bank);
        GEN_CONTEXT_BURST: return build(IFACE_BURST, count_at_least(2), 16 + below(16), INNER_ACTION + below(16));
        GEN_MIXED_FULL: return mixed();
        GEN_ONE_BANK_MIXED: return one_bank_mixed();
        GEN_SPREAD_BURST: return build(IFACE_SPREAD, count_at_least(2), 16 + below(16), INNER_ACTION + below(16));
        GEN_DEEP_SHARED: return build(IFACE_BURST, count_at_least(3), 16 + below(16), INNER_CONTEXT + below(8),
                                      INNER_ACTION + below(16));
        GEN_DEEP_SPREAD: return build(IFACE_SPREAD, count_at_least(3), 16 + below(16), 32 + below(16),
                                      INNER_ACTION + below(16));
        GEN_SPREAD_ONE_BANK: begin
          if (below(2)) return build(IFACE_SPREAD, 2, 16 + below(16), INNER_ACTION + hot_bank + 8 * below(2));
          return build(IFACE_MAIN, 1, MAIN_ACTION + hot_bank + 8 * below(6));
        end
        GEN_HEAVY_RECIRC: return heavy_recirc();
        GEN_FINAL_FLOOD: return final_flood();
        GEN_LATE_SECOND: begin
          if (below(5) < 3) return build(IFACE_MAIN, 2, MAIN_CONTEXT + below(16), INNER_ACTION + hot_bank + 8 * below(2));
          return build(IFACE_MAIN, 1, MAIN_ACTION + hot_bank + 8 * below(6));
        end
        GEN_POP_SPREAD: return build(IFACE_POP, 1, below(64), 0, 0, 64);
        // One-pass lookups whose labels step through the banks, so that no bank holds back admission
        GEN_ROTATE: begin
          rotation = (rotation + 1) % 64;
          return build(IFACE_POP, 1, rotation, 0, 0, 64);
        end
        GEN_SECOND_30: begin
          if (below(10) < 3) return two_pass_main();
          return build(IFACE_POP, 1, below(64), 0, 0, 64);
        end
        default: return build(IFACE_MAIN, 4, MAIN_CONTEXT + below(16), INNER_CONTEXT + below(8), INNER_ACTION + below(16));
      endcase
    endfunction
  endclass

  // Register addresses
  function automatic logic [17:0] label_address(int index);
    return 18'(index * 4);
  endfunction

  function automatic logic [17:0] space_address(int iface);
    return ADDR_SPACE + 18'(iface * 4);
  endfunction

  function automatic logic [17:0] context_address(int number);
    return ADDR_CONTEXT + 18'(number * 4);
  endfunction


  // Table words behind register addresses
  class register_map;
    static function bit table_address(logic [17:0] address, output table_t which, output int index);
      index = 0;
      which = TABLE_LABEL;
      if (address < 18'h10000) begin
        index = int'(address[15:2]);
        return 1;
      end
      if (address >= ADDR_SPACE && address < ADDR_SPACE + 18'h400) begin
        which = TABLE_SPACE;
        index = int'(address[9:2]);
        return 1;
      end
      if (address >= ADDR_CONTEXT && address < ADDR_CONTEXT + 18'h800) begin
        which = TABLE_CONTEXT;
        index = int'(address[10:2]);
        return 1;
      end
      return 0;
    endfunction

    // What an APB read of a table word returns
    static function logic [31:0] read_value(lfib_reference model, logic [17:0] address);
      table_t which;
      int index;
      version_t version;
      void'(table_address(address, which, index));
      version = model.latest(which, index);
      if (which == TABLE_LABEL) return version.value ^ version.inject_data;
      return version.value;
    endfunction
  endclass

  // Bank conflicts of a recirculated pass and a new pass in its cycle 2, by
  // the pass granted, as the arbiter monitor counts them when it is compiled in
  bit arbiter_monitor_on = 0;
  int conflicts_to_recirculated = 0;
  int conflicts_to_new = 0;
  int conflicts_to_neither = 0;
  // Banks asked for by passes of different due cycles, by the kind of pass
  // that is due first, and grants against the arbitration order
  int due_order_to_recirculated = 0;
  int due_order_to_new = 0;
  int order_errors = 0;
  // Cycles where a recirculated pass, due first, is the only pass ahead of a
  // new lane's retry pass on its bank, by the recirculated pass (retry or
  // fresh, and its lane) and the new lane
  localparam int PASS_RETRY = 0;
  localparam int PASS_FRESH = 1;
  int arbiter_lanes = 0;
  int recirculated_ahead[2][8][2];
  // Cycles where a new lane's retry pass is granted while a recirculated
  // fresh pass, due no later, asks for another bank and its lane sends no
  // retry pass, by the recirculation lane and the new lane
  int fresh_beside_retry[8][2];
  // Cycles where a forced table access takes a bank that a retry pass, or a
  // fresh pass whose lane sends no retry pass, asks for
  int forced_while_asked = 0;

  // Bank requests of passes that take a bank, with the bench cycle in which
  // they were made, logged by the arbiter monitor while request_log_on is set
  typedef struct {
    longint cycle;
    int bank;
    bit recirculated;
    int due;
    bit won;
  } bank_request_t;
  bit request_log_on = 0;
  bank_request_t request_log[$];

  // A bank left unused in a cycle although a pass that still asks wants it.
  // The monitor counts such cycles by the lane kind of the first pass that
  // still asks, and those where more than one pass asked for the bank, and
  // logs them with the request log. A fresh pass first by the order that
  // gives its lane to its own retry pass passes its bank on.
  int lane_yields[2] = '{0, 0};
  int lane_yields_blocking[2] = '{0, 0};
  int yields_passed_on[2] = '{0, 0};
  longint yield_log[$];

  // Those cycles as one line of the run's summary
  function automatic string ahead_summary();
    string text;
    text = "";
    for (int kind = 0; kind < 2; kind++) begin
      for (int lane = 0; lane < 8; lane++) begin
        for (int new_lane = 0; new_lane < 2; new_lane++) begin
          if (recirculated_ahead[kind][lane][new_lane] > 0) begin
            text = {text, text == "" ? "" : ", ", $sformatf("%0d by the %s pass of lane %0d before lane %0d",
                    recirculated_ahead[kind][lane][new_lane], kind == PASS_FRESH ? "fresh" : "retry", lane, new_lane)};
          end
        end
      end
    end
    return text == "" ? "none" : text;
  endfunction

  function automatic string describe_descriptor(descriptor_t descriptor);
    return $sformatf("iface %0d count %0d lse %h %h %h %h", descriptor.iface, descriptor.count,
                     descriptor.lse[0], descriptor.lse[1], descriptor.lse[2], descriptor.lse[3]);
  endfunction

endpackage

// Self-checking top-level testbench of the lookup engine
module lfib_tb;
  import lfib_model::*;
  import lfib_tb_pkg::*;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_TOGGLE = 3;

  localparam int RESET_CORE = 0;
  localparam int RESET_APB = 1;
  localparam int RESET_BOTH = 2;

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.889;
  real clk_high_ns = 0.444;
  real clk_low_ns = 0.445;
  real pclk_offset_ns = 3.7137;
  int errors = 0;
  lfib_reference model = new();
  stimulus stim;

  // LABEL_CHECK as the next read must return it
  logic [6:0] label_check_expected = '0;

  // Ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [1:0] prs_valid = '0;
  logic prs_ready;
  logic [255:0] prs_lse = '0;
  logic [5:0] prs_count = '0;
  logic [15:0] prs_iface = '0;
  logic [11:0] prs_slot = '0;
  logic [1:0] res_valid;
  logic res_ready = 1'b0;
  logic [11:0] res_slot;
  logic [5:0] res_op;
  logic [3:0] res_push;
  logic [127:0] res_lse;
  logic [31:0] res_next_hop;
  logic [1:0] res_exception;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [17:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  lfib dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .prs_valid(prs_valid),
    .prs_ready(prs_ready),
    .prs_lse(prs_lse),
    .prs_count(prs_count),
    .prs_iface(prs_iface),
    .prs_slot(prs_slot),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_slot(res_slot),
    .res_op(res_op),
    .res_push(res_push),
    .res_lse(res_lse),
    .res_next_hop(res_next_hop),
    .res_exception(res_exception),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Cycle counts
  longint cycle = 0;
  realtime clk_rise_time = 0.0;
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk) clk_rise_time = $realtime;

  // Reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic void phase(string name);
    $display("phase %s at cycle %0d", name, cycle);
  endfunction

  function automatic void stop_run(string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  //--------------------------------------------------------------------------
  // Reset bookkeeping
  //--------------------------------------------------------------------------

  bit checks_on = 0;
  bit apb_checks_on = 0;
  bit core_window = 0;
  bit core_dropped = 0;
  bit core_rise_watch = 0;
  longint core_fall_cycle = 0;
  longint core_rise_cycle = 0;
  int core_resets = 0;
  int apb_resets = 0;
  int presetn_low_edges = 0;

  // rst_n falls between two edges; the first edge after it is edge 1
  function automatic void core_reset_falls();
    rst_n = 1'b0;
    core_fall_cycle = cycle;
    core_window = 1;
    core_dropped = 0;
    core_rise_watch = 0;
    core_resets++;
  endfunction

  function automatic void core_reset_rises();
    rst_n = 1'b1;
    core_rise_cycle = cycle;
  endfunction

  task automatic pulse_core_reset(int cycles);
    core_reset_falls();
    #(period_ns * cycles);
    core_reset_rises();
  endtask

  task automatic pulse_apb_reset(int pclk_cycles);
    presetn = 1'b0;
    apb_resets++;
    #(10.0 * pclk_cycles);
    presetn = 1'b1;
  endtask

  // Both at their minimum lengths, starting at the same instant
  task automatic pulse_both_resets();
    fork
      pulse_core_reset(4);
      pulse_apb_reset(4);
    join
  endtask

  //--------------------------------------------------------------------------
  // Parser driver
  //--------------------------------------------------------------------------

  offer_queue offers = new();
  beat_t held_beat;
  bit beat_held = 0;
  bit presenting = 0;
  bit driver_on = 0;
  bit scrambling = 0;
  int generator = GEN_NONE;
  int gap_percent = 0;
  int withdraw_percent = 0;

  // Scoreboard by slot tag
  bit slot_reserved[64];
  bit in_flight[64];
  descriptor_t flight_descriptor[64];
  longint flight_accepted[64];
  int flight_id[64];
  int in_flight_count = 0;
  int accepted_total = 0;

  // Per-descriptor record, by id
  result_t result_of[int];
  longint latency_of[int];
  longint accepted_of[int];
  int passes_of[int];

  // Results transferred in each cycle
  int transfers_at[longint];

  function automatic bit allocate_slots(ref beat_t beat);
    int needed;
    int found[$];
    int start;
    if (beat.slotted) return 1;
    needed = int'(beat.valid[0]) + int'(beat.valid[1]);
    start = stim.below(64);
    for (int k = 0; k < 64 && found.size() < needed; k++) begin
      int slot;
      slot = (start + k) % 64;
      if (!slot_reserved[slot]) found.push_back(slot);
    end
    if (found.size() < needed) return 0;
    if (beat.valid[0]) begin
      beat.lane0.slot = 6'(found.pop_front());
      slot_reserved[beat.lane0.slot] = 1;
    end
    if (beat.valid[1]) begin
      beat.lane1.slot = 6'(found.pop_front());
      slot_reserved[beat.lane1.slot] = 1;
    end
    beat.slotted = 1;
    return 1;
  endfunction

  function automatic descriptor_t lane_descriptor(int lane);
    descriptor_t descriptor;
    for (int e = 0; e < 4; e++) descriptor.lse[e] = prs_lse[(4 * lane + e) * 32 +: 32];
    descriptor.count = prs_count[lane * 3 +: 3];
    descriptor.iface = prs_iface[lane * 8 +: 8];
    descriptor.slot = prs_slot[lane * 6 +: 6];
    return descriptor;
  endfunction

  function automatic void accept_lane(int lane);
    descriptor_t descriptor;
    int id;
    descriptor = lane_descriptor(lane);
    id = (lane == 0) ? held_beat.id0 : held_beat.id1;
    if (in_flight[descriptor.slot]) begin
      fail($sformatf("bench offered slot %0d while it was in flight", descriptor.slot));
    end
    in_flight[descriptor.slot] = 1;
    flight_descriptor[descriptor.slot] = descriptor;
    flight_accepted[descriptor.slot] = cycle;
    flight_id[descriptor.slot] = id;
    accepted_of[id] = cycle;
    in_flight_count++;
    accepted_total++;
  endfunction

  logic [1:0] next_valid;
  descriptor_t next_lane0;
  descriptor_t next_lane1;

  always @(posedge clk) begin : parser_driver
    beat_t fetched;
    bit have_beat;

    // Transfers at this edge
    if (presenting && prs_ready === 1'b1) begin
      if (prs_valid[0]) accept_lane(0);
      if (prs_valid[1]) accept_lane(1);
      presenting = 0;
      beat_held = 0;
    end

    next_valid = 2'b00;
    next_lane0 = stim.junk();
    next_lane1 = stim.junk();
    if (scrambling) begin
      next_valid = 2'(stim.word());
    end else if (driver_on) begin
      if (presenting && withdraw_percent > 0 && stim.chance(withdraw_percent)) begin
        // Withdraw the offer for a cycle, sometimes for good
        presenting = 0;
        if (offers.size() > 0 && stim.chance(50)) begin
          offers.push(held_beat);
          held_beat = offers.pop();
        end
      end else if (!presenting) begin
        if (!beat_held) begin
          have_beat = 0;
          if (offers.size() > 0) begin
            fetched = offers.pop();
            have_beat = 1;
          end else if (generator != GEN_NONE) begin
            fetched = offers.make((generator == GEN_MIXED) ? 2'(1 + stim.below(3)) : 2'b11, stim.generated(generator),
                                  stim.generated(generator));
            have_beat = 1;
          end
          if (have_beat && fetched.valid != 2'b00) begin
            held_beat = fetched;
            beat_held = 1;
          end
        end
        if (beat_held && !(gap_percent > 0 && stim.chance(gap_percent))) begin
          if (allocate_slots(held_beat)) presenting = 1;
        end
      end
      if (presenting) begin
        next_valid = held_beat.valid;
        if (held_beat.valid[0]) next_lane0 = held_beat.lane0;
        if (held_beat.valid[1]) next_lane1 = held_beat.lane1;
      end
    end
    prs_valid <= next_valid;
    prs_lse <= {next_lane1.lse, next_lane0.lse};
    prs_count <= {next_lane1.count, next_lane0.count};
    prs_iface <= {next_lane1.iface, next_lane0.iface};
    prs_slot <= {next_lane1.slot, next_lane0.slot};
  end

  //--------------------------------------------------------------------------
  // Result side
  //--------------------------------------------------------------------------

  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  longint last_ready_low = -1;
  longint last_result_cycle = 0;
  int results_total = 0;

  // Latency figures, over descriptors that saw res_ready high throughout
  bit print_figures = 0;
  int max_first_pass = 0;
  real max_recirc = 0.0;
  int one_pass_results = 0;
  int multi_pass_results = 0;
  longint window_start = -1;
  longint window_end = -1;
  int window_results = 0;

  bit held_valid[2];
  result_t held_result[2];
  logic [5:0] held_slot[2];

  // res_ready is sampled low at the next ready_low_edges edges, whatever the mode
  int ready_low_edges = 0;

  always @(posedge clk) begin : ready_driver
    if (ready_low_edges > 0) begin
      res_ready <= 1'b0;
      ready_low_edges <= ready_low_edges - 1;
    end else case (ready_mode)
      READY_HIGH: res_ready <= 1'b1;
      READY_RANDOM: res_ready <= stim.chance(ready_percent);
      READY_LOW: res_ready <= 1'b0;
      default: res_ready <= ~res_ready;
    endcase
  end

  // Results that pass a result waiting in egress. A result is passed by
  // another when the other is transferred at an edge after its deadline (its
  // transfer edge plus 11 + 9 (n - 1) cycles) and before its own transfer.
  // From its deadline on, every pass is done and the result waits in egress.
  int bound_misses = 0;
  int passed_most = 0;
  string passed_worst = "";

  // Write order in egress. A result is written into its place no earlier
  // than 6 cycles per pass after its transfer edge (the uncontended pass) and
  // no later than its deadline less the 2 cycles of egress. A passing result
  // whose earliest write is after the waiting result's latest write was
  // written later and has a later deadline, so it can never go first.
  typedef struct {
    int slot;
    longint accepted;
    int passes;
  } transfer_t;

  transfer_t transfer_log[longint][$];
  int write_order_misses = 0;
  string write_order_first = "";

  function automatic longint earliest_write(longint accepted, int passes);
    return accepted + 6 * passes;
  endfunction

  function automatic longint latest_write(longint accepted, int passes);
    return accepted + 11 + 9 * (passes - 1) - 2;
  endfunction

  function automatic void note_passed(int slot, int passes);
    longint deadline;
    longint written_by;
    int passed;
    deadline = flight_accepted[slot] + 11 + 9 * (passes - 1);
    written_by = latest_write(flight_accepted[slot], passes);
    passed = 0;
    for (longint c = deadline + 1; c < cycle; c++) begin
      if (transfers_at.exists(c)) passed += transfers_at[c];
      if (transfer_log.exists(c)) begin
        foreach (transfer_log[c][k]) begin
          transfer_t other;
          other = transfer_log[c][k];
          if (earliest_write(other.accepted, other.passes) > written_by) begin
            write_order_misses++;
            if (write_order_first == "") begin
              write_order_first = {$sformatf("slot %0d (%0d passes, accepted at cycle %0d, written by cycle %0d)", slot,
                                             passes, flight_accepted[slot], written_by),
                                   $sformatf(" at cycle %0d by slot %0d (%0d passes, accepted at cycle %0d, written from %0d)",
                                             c, other.slot, other.passes, other.accepted,
                                             earliest_write(other.accepted, other.passes))};
            end
          end
        end
      end
    end
    if (passed > passed_most) begin
      passed_most = passed;
      passed_worst = $sformatf("slot %0d (%s), %0d passes, accepted at cycle %0d, %0d cycles in flight", slot,
                               describe_descriptor(flight_descriptor[slot]), passes, flight_accepted[slot],
                               cycle - flight_accepted[slot]);
    end
    transfer_log[cycle].push_back('{slot: slot, accepted: flight_accepted[slot], passes: passes});
  endfunction

  // A waiting result is passed only by results written before it, which
  // hold at most the other egress places and the output and skid registers
  localparam int EGRESS_PLACES = 24;
  localparam int PASSED_BOUND = EGRESS_PLACES + 4;

  function automatic void check_egress_order(string where);
    $display("%s: most results passing one waiting result: %0d, %s", where, passed_most, passed_worst);
    $display("%s: results passed by a result written after them: %0d", where, write_order_misses);
    if (passed_most > PASSED_BOUND) begin
      fail($sformatf("%s: a result waiting in egress was passed by %0d results, over %0d", where, passed_most,
                     PASSED_BOUND));
    end
    if (write_order_misses > 0) begin
      fail($sformatf("%s: %0d results were passed by a result written after them, first %s", where,
                     write_order_misses, write_order_first));
    end
  endfunction

  function automatic result_t port_result(int r);
    result_t result;
    result.exception = res_exception[r];
    result.op = res_op[r * 3 +: 3];
    result.push = res_push[r * 2 +: 2];
    result.lse = res_lse[r * 64 +: 64];
    result.next_hop = res_next_hop[r * 16 +: 16];
    return result;
  endfunction

  function automatic void take_result(int r);
    result_t seen;
    int slot;
    int id;
    outcome_t allowed[$];
    int matched;
    longint latency;
    int passes;
    int bound;

    seen = port_result(r);
    slot = int'(res_slot[r * 6 +: 6]);
    last_result_cycle = cycle;
    results_total++;
    transfers_at[cycle]++;
    if ($isunknown(res_slot[r * 6 +: 6]) || !in_flight[slot]) begin
      fail($sformatf("result on port %0d for slot %0d, which has no descriptor in flight (%s)", r, slot,
                     describe(seen)));
      return;
    end
    id = flight_id[slot];

    // Compare with every outcome that the table history allows
    model.outcomes(flight_descriptor[slot], flight_accepted[slot], cycle, allowed);
    matched = -1;
    foreach (allowed[i]) begin
      if (!allowed[i].predictable) begin
        fail($sformatf("bench fault: slot %0d (%s) looks up an entry it cannot predict: %s", slot,
                       describe_descriptor(flight_descriptor[slot]), allowed[i].reason));
      end else if (matched < 0 && allowed[i].result === seen) begin
        matched = i;
      end
    end
    latency = cycle - flight_accepted[slot];
    if (matched < 0) begin
      fail($sformatf("slot %0d (%s) accepted at cycle %0d: expected %s, seen %s", slot,
                     describe_descriptor(flight_descriptor[slot]), flight_accepted[slot],
                     describe(allowed[0].result), describe(seen)));
      passes = allowed[0].passes;
    end else begin
      passes = allowed[matched].passes;
      model.count_result(allowed[matched]);
    end

    // Latency bound while res_ready stayed high
    if (last_ready_low < flight_accepted[slot]) begin
      bound = 11 + 9 * (passes - 1);
      if (latency > bound) begin
        bound_misses++;
        fail($sformatf("slot %0d (%s): %0d passes took %0d cycles, over the bound of %0d", slot,
                       describe_descriptor(flight_descriptor[slot]), passes, latency, bound));
      end
      if (passes == 1) begin
        one_pass_results++;
        if (latency > max_first_pass) max_first_pass = int'(latency);
      end else begin
        real per_pass;
        per_pass = real'(latency - 11) / real'(passes - 1);
        if (multi_pass_results == 0 || per_pass > max_recirc) max_recirc = per_pass;
        multi_pass_results++;
      end
    end
    if (cycle >= window_start && cycle < window_end) window_results++;
    note_passed(slot, passes);

    result_of[id] = seen;
    latency_of[id] = latency;
    passes_of[id] = passes;
    in_flight[slot] = 0;
    slot_reserved[slot] = 0;
    in_flight_count--;
  endfunction

  function automatic void drop_in_flight();
    for (int slot = 0; slot < 64; slot++) begin
      if (in_flight[slot]) begin
        in_flight[slot] = 0;
        slot_reserved[slot] = 0;
      end
    end
    in_flight_count = 0;
    model.clear_counters(1);
    model.inject_data = '0;
    model.inject_check = '0;
    label_check_expected = '0;
  endfunction

  always @(posedge clk) begin : result_monitor
    longint edge_number;

    // Results transferred at this edge
    for (int r = 0; r < 2; r++) begin
      if (checks_on && res_ready === 1'b1 && res_valid[r] === 1'b1) take_result(r);
    end

    // An offered result stays offered, unchanged
    for (int r = 0; r < 2; r++) begin
      if (checks_on && held_valid[r] && !core_window) begin
        if (res_valid[r] !== 1'b1 || port_result(r) !== held_result[r] || res_slot[r * 6 +: 6] !== held_slot[r]) begin
          fail($sformatf("result %0d for slot %0d changed or was withdrawn before its transfer", r, held_slot[r]));
        end
      end
      held_valid[r] = checks_on && !core_window && res_valid[r] === 1'b1 && res_ready !== 1'b1;
      held_result[r] = port_result(r);
      held_slot[r] = res_slot[r * 6 +: 6];
    end

    // Control outputs are known once reset has acted
    if (checks_on && !core_window && ($isunknown(prs_ready) || $isunknown(res_valid))) begin
      fail($sformatf("control output unknown: prs_ready %b res_valid %b", prs_ready, res_valid));
    end

    // From the fifth edge of a core reset to the first edge after it, nothing moves
    if (core_window) begin
      edge_number = cycle - core_fall_cycle + 1;
      if (edge_number >= 5) begin
        if (prs_ready !== 1'b0 || res_valid !== 2'b00) begin
          fail($sformatf("core reset: prs_ready %b res_valid %b at edge %0d after rst_n fell", prs_ready,
                         res_valid, edge_number));
        end
        if (!core_dropped) begin
          drop_in_flight();
          core_dropped = 1;
        end
        if (rst_n === 1'b1) begin
          core_window = 0;
          checks_on = 1;
          core_rise_watch = 1;
        end
      end
    end

    // prs_ready rises within 8 cycles of rst_n rising
    if (core_rise_watch) begin
      if (prs_ready === 1'b1) begin
        core_rise_watch = 0;
      end else if (cycle - core_rise_cycle + 1 >= 9) begin
        fail("prs_ready did not rise within 8 cycles of rst_n rising");
        core_rise_watch = 0;
      end
    end

    if (res_ready !== 1'b1) last_ready_low = cycle;

    // Table history that no descriptor in flight can still see
    if (cycle % 4096 == 0) begin
      longint oldest;
      oldest = cycle;
      for (int slot = 0; slot < 64; slot++) begin
        if (in_flight[slot] && flight_accepted[slot] < oldest) oldest = flight_accepted[slot];
      end
      model.prune(oldest);
    end

    // Progress
    if (in_flight_count == 0 || res_ready !== 1'b1 || core_window) last_result_cycle = cycle;
    if (cycle - last_result_cycle > 3000) begin
      stop_run($sformatf("no result for 3000 cycles with %0d descriptors in flight", in_flight_count));
    end
  end

  //--------------------------------------------------------------------------
  // APB requester
  //--------------------------------------------------------------------------

  event apb_setup_event;
  longint apb_setup_cycle = 0;
  longint apb_done_cycle = 0;
  longint apb_access_cycle = 0;
  // pclk cycles of the access phase of the last transfer that completed
  int apb_phase_cycles = 0;
  int presetn_recent = 0;

  // Completer outputs, checked at every pclk edge once reset has acted
  always @(posedge pclk) begin : apb_monitor
    if (presetn !== 1'b1) begin
      presetn_recent = 0;
      presetn_low_edges++;
    end else if (presetn_recent < 4) begin
      presetn_recent++;
    end
    if (presetn === 1'b1 && presetn_low_edges >= 4) begin
      apb_checks_on = 1;
    end
    if (apb_checks_on) begin
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        fail($sformatf("control output unknown: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
      end
      if (presetn_recent >= 4 && apb_prdata !== 32'd0
          && !(apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && apb_pslverr === 1'b0)) begin
        fail($sformatf("apb_prdata is %h outside a completing read", apb_prdata));
      end
    end
  end

  // One process performs every transfer, in the order requested
  apb_queue apb = new();
  int apb_issued = 0;
  int apb_started = 0;
  int apb_completed = 0;
  bit apb_busy = 0;
  bit apb_hold = 0;

  initial begin : apb_requester
    apb_request_t request;
    apb_outcome_t outcome;
    table_t which;
    int index;
    bit is_table;
    bit opened;
    int access_cycles;
    logic [17:0] word;

    forever begin
      wait (apb_issued > apb_started && !apb_hold);
      request = apb.next();
      apb_started = request.id;
      apb_busy = 1;
      outcome.rdata = '0;
      outcome.error = 0;
      outcome.abandoned = 0;
      opened = 0;
      word = {request.address[17:2], 2'b00};
      is_table = register_map::table_address(word, which, index);

      // Setup phase
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        outcome.abandoned = 1;
      end else begin
        apb_setup_cycle = cycle;
        ->apb_setup_event;
        #(1.0);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = request.write;
        apb_paddr = request.address;
        apb_pwdata = request.wdata;
        if (request.write && is_table) begin
          model.write_open(which, index, request.wdata, cycle);
          opened = 1;
        end

        // Access phase
        @(posedge pclk);
        if (presetn !== 1'b1) begin
          outcome.abandoned = 1;
        end else begin
          #(1.0);
          apb_penable = 1'b1;
          access_cycles = 0;
          forever begin
            @(posedge pclk);
            access_cycles++;
            if (access_cycles == 1) apb_access_cycle = cycle;
            if (presetn !== 1'b1) begin
              outcome.abandoned = 1;
              break;
            end
            if (apb_pready === 1'b1) begin
              outcome.rdata = apb_prdata;
              outcome.error = apb_pslverr;
              break;
            end
            if (access_cycles >= 64) stop_run($sformatf("APB access to %h never ended", request.address));
          end
          if (!outcome.abandoned) apb_phase_cycles = access_cycles;
          if (!outcome.abandoned && access_cycles > 12) begin
            fail($sformatf("APB access to %h took %0d pclk cycles in its access phase", request.address, access_cycles));
          end
          if (!outcome.abandoned && $isunknown(outcome.error)) begin
            fail($sformatf("APB access to %h ended with apb_pslverr unknown", request.address));
            outcome.error = 1;
          end
        end
        apb_done_cycle = cycle;
        #(1.0);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end

      // What the model learns from the outcome
      if (!outcome.abandoned) begin
        if (opened) model.write_close(which, index, !outcome.error, cycle);
        if (request.write && !outcome.error) begin
          if (word == ADDR_INJECT_DATA) model.inject_data = request.wdata;
          if (word == ADDR_INJECT_CHECK) model.inject_check = request.wdata[6:0];
          if (word == ADDR_CONTROL && request.wdata[0]) model.clear_counters(in_flight_count == 0 && !driver_busy());
        end
        if (!request.write && !outcome.error && is_table && which == TABLE_LABEL) begin
          label_check_expected = model.label_read_check(index);
        end
      end
      apb.finish(request.id, outcome);
      apb_busy = 0;
      apb_completed = request.id;
    end
  end

  task automatic apb_access(input bit write, input logic [17:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit abandoned);
    int id;
    id = apb.submit(write, address, wdata);
    apb_issued = id;
    wait (apb_completed >= id);
    apb.take(id, rdata, error, abandoned);
  endtask

  task automatic wait_apb_idle();
    wait (apb_completed == apb_issued && !apb_busy);
  endtask

  function automatic bit driver_busy();
    return offers.size() != 0 || beat_held || presenting || generator != GEN_NONE;
  endfunction

  task automatic apb_write(logic [17:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit abandoned;
    apb_access(1, address, data, rdata, error, abandoned);
    if (error || abandoned) fail($sformatf("APB write of %h to %h failed", data, address));
  endtask

  task automatic apb_read(logic [17:0] address, output logic [31:0] data);
    bit error;
    bit abandoned;
    apb_access(0, address, '0, data, error, abandoned);
    if (error || abandoned) fail($sformatf("APB read of %h failed", address));
  endtask

  task automatic apb_read_expect(logic [17:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, data & mask, address, expected & mask));
    end
  endtask

  // The map refuses the access: PSLVERR, read data 0 and no effect
  task automatic apb_expect_refused(bit write, logic [17:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit abandoned;
    apb_access(write, address, data, rdata, error, abandoned);
    if (!error) fail($sformatf("APB %s at %h ended without PSLVERR", write ? "write" : "read", address));
    if (rdata !== 32'd0) fail($sformatf("APB error at %h returned data %h", address, rdata));
  endtask

  // Expected value of a table word as a read returns it
  function automatic logic [31:0] table_read_value(logic [17:0] address);
    return register_map::read_value(model, address);
  endfunction

  task automatic read_table_expect(logic [17:0] address, string what);
    apb_read_expect(address, table_read_value(address), '1, what);
  endtask

  //--------------------------------------------------------------------------
  // Tables
  //--------------------------------------------------------------------------

  task automatic write_label(int index, logic [31:0] word);
    apb_write(label_address(index), word);
  endtask

  task automatic write_space(int iface, int base, int limit, int page);
    apb_write(space_address(iface), space_word(base, limit, page));
  endtask

  task automatic write_context(int number, logic [31:0] word);
    apb_write(context_address(number), word);
  endtask

  task automatic program_standard_tables();
    logic [2:0] bad_ops[4] = '{3'd0, 3'd5, 3'd6, 3'd7};
    write_space(IFACE_MAIN, MAIN_BASE, 4096, PAGE_MAIN);
    write_space(IFACE_NARROW, MAIN_BASE, NARROW_LIMIT, PAGE_NARROW);
    write_space(IFACE_OTHER, OTHER_BASE, 4096, PAGE_OTHER);
    for (int k = 0; k < 4; k++) begin
      write_context(CONTEXTS_A[k], context_word(BASE_A, 4096, context_page(CONTEXTS_A[k]), 1));
      write_context(CONTEXTS_B[k], context_word(BASE_B, 4096, context_page(CONTEXTS_B[k]), 1));
    end
    write_context(CONTEXT_INVALID, context_word(BASE_A, 4096, 'h0D, 0));
    write_context(CONTEXT_DEEP, context_word(BASE_A, 4096, 'h0C, 1));
    for (int label = MAIN_ACTION; label < MAIN_CONTEXT; label++) begin
      write_label(label_index(MAIN_BASE, 20'(label)), stim.action_word());
    end
    for (int k = 0; k < 16; k++) begin
      write_label(label_index(MAIN_BASE, 20'(MAIN_CONTEXT + k)), stim.context_entry_word(main_context(k)));
    end
    for (int k = 0; k < 8; k++) begin
      write_label(label_index(MAIN_BASE, 20'(MAIN_INVALID_CONTEXT + k)), stim.context_entry_word(CONTEXT_INVALID));
      write_label(label_index(MAIN_BASE, 20'(MAIN_BAD_OP + k)),
                  label_word(bad_ops[k % 4], 20'(stim.word()), 9'(stim.word())));
    end
    for (int space = 0; space < 2; space++) begin
      int base;
      base = space ? BASE_B : BASE_A;
      for (int label = INNER_ACTION; label < INNER_CONTEXT; label++) begin
        write_label(label_index(11'(base), 20'(label)), stim.action_word());
      end
      for (int label = INNER_CONTEXT; label < INNER_CONTEXT + 8; label++) begin
        write_label(label_index(11'(base), 20'(label)), stim.context_entry_word(CONTEXT_DEEP));
      end
      for (int k = 0; k < 4; k++) begin
        write_label(label_index(11'(base), 20'(INNER_BAD_OP + k)), label_word(bad_ops[k], 20'(stim.word()), 9'(stim.word())));
      end
    end
    for (int label = 16; label < 24; label++) begin
      write_label(label_index(OTHER_BASE, 20'(label)), stim.action_word());
    end
  endtask

  // Interface 'h14 names context 0 on every label, interface 'h27 a context of its own on each
  task automatic program_burst_tables();
    write_space(IFACE_BURST, BURST_BASE, 4096, PAGE_BURST);
    write_context(0, context_word(BASE_A, 4096, 'h0E, 1));
    for (int label = 16; label < 32; label++) begin
      write_label(label_index(BURST_BASE, 20'(label)), stim.context_entry_word(0));
    end
    write_space(IFACE_SPREAD, SPREAD_BASE, 4096, PAGE_BURST);
    for (int k = 0; k < 16; k++) begin
      write_context(spread_context(k), context_word(SPREAD_INNER_BASE, 4096, 'h20 + k, 1));
      write_context(spread_deep_context(k), context_word(BASE_A, 4096, 'h40 + k, 1));
      write_label(label_index(SPREAD_BASE, 20'(16 + k)), stim.context_entry_word(spread_context(k)));
      write_label(label_index(SPREAD_INNER_BASE, 20'(INNER_ACTION + k)), stim.action_word());
      write_label(label_index(SPREAD_INNER_BASE, 20'(32 + k)), stim.context_entry_word(spread_deep_context(k)));
    end
  endtask

  //--------------------------------------------------------------------------
  // Descriptors
  //--------------------------------------------------------------------------

  // Idle: nothing queued, offered or in flight for four cycles
  int idle_cycles = 0;
  longint offer_cycles = 0;

  always @(posedge clk) begin : idle_monitor
    if (offers.size() == 0 && !beat_held && !presenting && in_flight_count == 0 && generator == GEN_NONE) begin
      idle_cycles <= idle_cycles + 1;
    end else begin
      idle_cycles <= 0;
    end
    offer_cycles <= (presenting && prs_ready !== 1'b1) ? offer_cycles + 1 : 0;
    if (offer_cycles > 20000) stop_run("a descriptor was offered for 20000 cycles without a transfer");
  end

  task automatic wait_idle();
    longint after;
    after = cycle + 2;
    wait (cycle >= after && idle_cycles >= 4);
  endtask

  task automatic run_traffic(int kind, int cycles);
    generator = kind;
    repeat (cycles) @(posedge clk);
    generator = GEN_NONE;
  endtask

  //--------------------------------------------------------------------------
  // Checks shared by the tests
  //--------------------------------------------------------------------------

  task automatic check_counters(string where);
    wait_idle();
    repeat (16) @(posedge clk);
    if (!model.counters_known) return;
    apb_read_expect(ADDR_ECC_FIXED, 32'(model.ecc_fixed), '1, {where, ": ECC_FIXED"});
    apb_read_expect(ADDR_ECC_FAILED, 32'(model.ecc_failed), '1, {where, ": ECC_FAILED"});
    for (int cause = 1; cause < 8; cause++) begin
      apb_read_expect(ADDR_EXCEPTION + 18'(4 * cause), 32'(model.exceptions[cause]), '1,
                      $sformatf("%s: EXCEPTION[%0d]", where, cause));
    end
  endtask

  task automatic check_idle_status(string where);
    wait_idle();
    repeat (16) @(posedge clk);
    apb_read_expect(ADDR_STATUS, 32'd0, 32'h3F, {where, ": STATUS"});
  endtask

  task automatic clear_counters();
    wait_idle();
    apb_write(ADDR_CONTROL, 32'd1);
    model.clear_counters(1);
  endtask

  task automatic expect_exception(int id, int cause, string what);
    if (!result_of.exists(id)) begin
      fail({what, ": no result"});
    end else if (result_of[id].exception !== 1'b1 || result_of[id].op !== 3'(cause)) begin
      fail($sformatf("%s: expected exception cause %0d, seen %s", what, cause, describe(result_of[id])));
    end
  endtask

  task automatic expect_action(int id, int op, int push, string what);
    if (!result_of.exists(id)) begin
      fail({what, ": no result"});
    end else if (result_of[id].exception !== 1'b0 || result_of[id].op !== 3'(op) || result_of[id].push !== 2'(push)) begin
      fail($sformatf("%s: expected op %0d push %0d, seen %s", what, op, push, describe(result_of[id])));
    end
  endtask

  task automatic expect_latency(int id, int cycles, string what);
    if (!latency_of.exists(id)) begin
      fail({what, ": no result"});
    end else if (latency_of[id] != cycles) begin
      fail($sformatf("%s: latency %0d, expected %0d", what, latency_of[id], cycles));
    end
  endtask

  // Cycle in which the last pass of a descriptor was granted its bank, or -1
  // where egress may have held its result back. A result leaves 6 cycles
  // after its grant unless egress had more than two results ready, and then
  // both result ports were busy in the cycle before.
  function automatic longint last_grant(int id);
    longint finished;
    finished = accepted_of[id] + latency_of[id];
    if (transfers_at.exists(finished - 1) && transfers_at[finished - 1] >= 2) return -1;
    return finished - 6;
  endfunction

  // A lone descriptor in an idle engine
  task automatic send_alone(descriptor_t descriptor, output int id);
    wait_idle();
    repeat (20) @(posedge clk);
    id = offers.single(descriptor);
    wait_idle();
  endtask

  //--------------------------------------------------------------------------
  // Workload
  //--------------------------------------------------------------------------

  task automatic test_workload();
    real rate;
    program_standard_tables();
    check_idle_status("before traffic");
    window_start = cycle + 400;
    window_end = window_start + 2000;
    generator = GEN_WORKLOAD;
    wait (cycle >= window_end);
    generator = GEN_NONE;
    wait_idle();
    rate = real'(window_results) / real'(window_end - window_start);
    $display("FIGURE desc_per_cycle %0.3f", rate);
    if (rate < 1.5) fail($sformatf("throughput %0.3f descriptors per cycle, under 1.5", rate));
    check_counters("after the workload");
    check_idle_status("after the workload");
  endtask

  // The workload's rate with both lanes offered in every cycle and an APB read of STATUS or ECC_FIXED about
  // every 500 cycles, over a start and a measured window; fails under the specification's 1.5
  task automatic measure_workload(string figure, int start, int measured);
    real rate;
    bit reading;
    window_results = 0;
    window_start = cycle + start;
    window_end = window_start + measured;
    generator = GEN_WORKLOAD;
    reading = 1;
    fork
      while (reading) begin
        logic [31:0] data;
        repeat (400 + stim.below(200)) @(posedge clk);
        if (reading) apb_read(stim.below(2) ? ADDR_STATUS : ADDR_ECC_FIXED, data);
      end
      begin
        wait (cycle >= window_end);
        reading = 0;
      end
    join
    generator = GEN_NONE;
    wait_idle();
    rate = real'(window_results) / real'(window_end - window_start);
    $display("FIGURE %s %0.3f", figure, rate);
    if (rate < 1.5) fail($sformatf("%s: throughput %0.3f descriptors per cycle, under 1.5", figure, rate));
  endtask

  // The workload in which entry 1 of every one-pass stack of two entries or more holds one shared label, so that
  // every second pass that such a stack allows but does not make falls on one bank
  task automatic test_shared_entry1();
    program_standard_tables();
    stim.shared_label = INNER_ACTION + 8 * stim.below(2) + stim.below(8);
    $display("shared label %0d in entry 1, bank %0d", stim.shared_label, stim.shared_label % 8);
    measure_workload("shared_entry1_per_cycle", 500, 12000);
    check_counters("after the shared entry 1 workload");
    check_idle_status("after the shared entry 1 workload");
  endtask

  // 4,000 cycles of descriptors that end in pass 1 with stack entry 1 on one bank, then the workload
  task automatic test_final_flood();
    program_standard_tables();
    write_space(IFACE_DISABLED, 0, 0, 'h13);
    stim.hot_bank = stim.below(8);
    $display("flood with entry 1 on bank %0d", stim.hot_bank);
    generator = GEN_FINAL_FLOOD;
    repeat (4000) @(posedge clk);
    measure_workload("after_flood_per_cycle", 500, 12000);
    check_counters("after the flood and the workload");
    check_idle_status("after the flood and the workload");
  endtask

  //--------------------------------------------------------------------------
  // Backpressure on the result interface, with table rewrites in the background
  //--------------------------------------------------------------------------

  bit background_on = 0;
  bit background_pause = 0;
  int background_kind = 0;

  task automatic background_apb();
    logic [31:0] data;
    bit error;
    bit abandoned;
    while (background_on) begin
      int choice;
      wait (presetn === 1'b1 && !background_pause);
      choice = stim.below(10);
      if (background_kind == 1) begin
        // Writes to rows of the hot bank that no lookup reads
        apb_access(1, label_address((1900 + stim.below(140)) * 8 + stim.hot_bank), stim.word(), data, error, abandoned);
      end else if (background_kind == 3) begin
        // The contexts that the hot bank's passes read, rewritten unchanged
        int number;
        number = (choice < 7) ? main_context(stim.hot_bank + 8 * stim.below(2)) : CONTEXT_DEEP;
        write_context(number, model.latest(TABLE_CONTEXT, number).value);
      end else if (background_kind == 4) begin
        // Entries that the hot bank's later passes read, so that the write can hold a recirculated pass
        write_label(label_index(11'(choice < 5 ? BASE_A : BASE_B), 20'(INNER_ACTION + stim.hot_bank + 8 * stim.below(2))),
                    stim.action_word());
      end else if (background_kind == 2) begin
        // Entries that no lookup reads, and register reads
        if (choice < 5) apb_access(1, label_address(15000 + stim.below(1000)), stim.word(), data, error, abandoned);
        else apb_access(0, ADDR_ID, '0, data, error, abandoned);
        if (!abandoned && !error && choice >= 5 && data !== ID_VALUE) fail($sformatf("ID read %h", data));
      end else if (choice < 4) begin
        write_label(label_index(MAIN_BASE, 20'(MAIN_ACTION + stim.below(48))), stim.action_word());
      end else if (choice < 6) begin
        write_label(label_index(MAIN_BASE, 20'(MAIN_CONTEXT + stim.below(16))), stim.context_entry_word(main_context(stim.below(16))));
      end else if (choice < 7) begin
        write_context(main_context(stim.below(16)), context_word(stim.below(2) ? BASE_A : BASE_B, 4096, stim.below(128), 1));
      end else if (choice < 8) begin
        write_space(IFACE_OTHER, OTHER_BASE, 4096, stim.below(128));
      end else begin
        apb_read_expect(ADDR_ID, ID_VALUE, '1, "ID during traffic");
        apb_read(ADDR_STATUS, data);
      end
      if (error && background_kind != 0) fail("background APB access failed");
    end
  endtask

  task automatic test_backpressure();
    logic [31:0] status;
    int stalled;
    program_standard_tables();

    // Random backpressure, offers that come and go, tables rewritten
    ready_mode = READY_RANDOM;
    ready_percent = 55;
    gap_percent = 15;
    withdraw_percent = 20;
    background_on = 1;
    fork
      background_apb();
    join_none
    run_traffic(GEN_MIXED, 2500);
    ready_percent = 15;
    run_traffic(GEN_MIXED, 800);
    background_on = 0;

    // Long stall: admission stops and STATUS counts what is held
    gap_percent = 0;
    withdraw_percent = 0;
    ready_mode = READY_LOW;
    generator = GEN_WORKLOAD;
    repeat (400) @(posedge clk);
    generator = GEN_NONE;
    repeat (100) @(posedge clk);
    wait_apb_idle();
    stalled = in_flight_count;
    apb_read(ADDR_STATUS, status);
    if (status[5:0] !== 6'(stalled)) begin
      fail($sformatf("STATUS shows %0d in flight while %0d are held by backpressure", status[5:0], stalled));
    end
    if (stalled == 0) fail("nothing was held during the stall");

    // Ready toggling every cycle, then high
    ready_mode = READY_TOGGLE;
    run_traffic(GEN_MIXED, 600);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    withdraw_percent = 30;
    run_traffic(GEN_MIXED, 600);
    withdraw_percent = 0;

    // Sustained backpressure after full-rate traffic. Each round fills the
    // egress pool, stalls until every result is due and then lets results
    // out in a random 60% of cycles while descriptors keep arriving, so that
    // due results of different ages wait side by side in low and high places.
    phase("sustained backpressure");
    for (int round = 0; round < 10; round++) begin
      ready_mode = READY_HIGH;
      generator = GEN_WORKLOAD;
      repeat (80) @(posedge clk);
      ready_mode = READY_LOW;
      repeat (60) @(posedge clk);
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      repeat (150) @(posedge clk);
    end
    generator = GEN_NONE;
    ready_mode = READY_HIGH;
    wait_idle();
    check_egress_order("backpressure");
    check_counters("after backpressure");
    check_idle_status("after backpressure");
  endtask

  //--------------------------------------------------------------------------
  // SEC-DED through the injection registers, and the register map
  //--------------------------------------------------------------------------

  task automatic check_register_map();
    logic [31:0] data;
    logic [17:0] unlisted[] = '{18'h10400, 18'h10FFC, 18'h12018, 18'h1201C, 18'h12040, 18'h12060,
                               18'h12FFC, 18'h13000, 18'h20000, 18'h3FFFC};
    logic [17:0] read_only[] = '{ADDR_ID, ADDR_STATUS, ADDR_LABEL_CHECK, ADDR_ECC_FIXED, ADDR_ECC_FAILED,
                                ADDR_EXCEPTION + 4, ADDR_EXCEPTION + 12, ADDR_EXCEPTION + 28};
    int index;

    apb_read_expect(ADDR_ID, ID_VALUE, '1, "ID");
    apb_read_expect(ADDR_ID + 3, ID_VALUE, '1, "ID with address bits [1:0] set");
    apb_read_expect(ADDR_STATUS, 32'd0, 32'h3F, "STATUS idle");
    apb_read_expect(ADDR_INJECT_DATA, 32'd0, '1, "INJECT_DATA after reset");
    apb_read_expect(ADDR_INJECT_CHECK, 32'd0, 32'h7F, "INJECT_CHECK after reset");
    foreach (unlisted[k]) begin
      apb_expect_refused(0, unlisted[k], '0);
      apb_expect_refused(1, unlisted[k], stim.word());
    end
    foreach (read_only[k]) apb_expect_refused(1, read_only[k], stim.word());
    apb_expect_refused(0, ADDR_CONTROL, '0);
    apb_read_expect(ADDR_ID, ID_VALUE, '1, "ID after a refused write");
    check_counters("after refused writes");

    // Masks read back
    apb_write(ADDR_INJECT_DATA, 32'hA5C3_0F01);
    apb_write(ADDR_INJECT_CHECK, 32'h55);
    apb_read_expect(ADDR_INJECT_DATA, 32'hA5C3_0F01, '1, "INJECT_DATA");
    apb_read_expect(ADDR_INJECT_CHECK, 32'h55, 32'h7F, "INJECT_CHECK");
    apb_write(ADDR_INJECT_DATA, 32'd0);
    apb_write(ADDR_INJECT_CHECK, 32'd0);

    // Address bits [1:0] are ignored
    index = label_index(MAIN_BASE, 20'd300);
    apb_write(label_address(index) + 3, label_word(OP_SWAP, 20'h12345, 9'h1AB));
    apb_read_expect(label_address(index) + 1, label_word(OP_SWAP, 20'h12345, 9'h1AB), '1, "LABEL at an unaligned address");
    apb_read_expect(ADDR_LABEL_CHECK, 32'(lfib_pkg::secded_check(label_word(OP_SWAP, 20'h12345, 9'h1AB))), 32'h7F,
                    "LABEL_CHECK of a clean entry");

    // Space and context words
    write_space(200, 1234, 5678, 'h5A);
    read_table_expect(space_address(200), "SPACE");
    // One word per context entry: neighbours keep their words, and 0x11800 on is not mapped
    write_context(300, context_word(111, 2222, 'h33, 1));
    write_context(301, context_word(7, 8, 9, 1));
    write_context(299, context_word(10, 0, 11, 0));
    read_table_expect(context_address(300), "CONTEXT");
    read_table_expect(context_address(301), "CONTEXT beside another");
    read_table_expect(context_address(299), "CONTEXT with limit 0");
    write_context(511, context_word(2047, 16383, 'h7F, 1));
    read_table_expect(context_address(511), "last CONTEXT");
    read_table_expect(context_address(300), "CONTEXT after a write to another entry");
    apb_expect_refused(0, ADDR_CONTEXT + 18'h800, '0);
    apb_expect_refused(1, ADDR_CONTEXT + 18'hFFC, stim.word());

    // Contexts 0 and 1, 2, 4 to 256 hold distinct words, so that two of them
    // that share a place in copy 0 show
    for (int k = 0; k < 10; k++) begin
      write_context(k ? 1 << (k - 1) : 0, context_word(k + 1, 100 + k, 'h40 + k, 1));
    end
    for (int k = 0; k < 10; k++) begin
      read_table_expect(context_address(k ? 1 << (k - 1) : 0), $sformatf("CONTEXT %0d among single-bit numbers", k ? 1 << (k - 1) : 0));
    end

    // LABEL_CHECK holds the last LABEL read through other reads and writes
    apb_read_expect(ADDR_LABEL_CHECK, 32'(label_check_expected), 32'h7F, "LABEL_CHECK after other accesses");
    write_label(index + 8, label_word(OP_POP, 20'h0F0F0, 9'h155));
    apb_read_expect(ADDR_LABEL_CHECK, 32'(label_check_expected), 32'h7F, "LABEL_CHECK after a LABEL write");
    read_table_expect(label_address(index + 8), "LABEL read back");
    apb_read_expect(ADDR_LABEL_CHECK, 32'(lfib_pkg::secded_check(label_word(OP_POP, 20'h0F0F0, 9'h155))), 32'h7F,
                    "LABEL_CHECK of the next LABEL read");
  endtask

  task automatic write_injected(int index, logic [31:0] word, logic [31:0] flip_data, logic [6:0] flip_check);
    apb_write(ADDR_INJECT_DATA, flip_data);
    apb_write(ADDR_INJECT_CHECK, 32'(flip_check));
    write_label(index, word);
    apb_read_expect(ADDR_INJECT_DATA, 32'd0, '1, "INJECT_DATA after the label write");
    apb_read_expect(ADDR_INJECT_CHECK, 32'd0, 32'h7F, "INJECT_CHECK after the label write");
    read_table_expect(label_address(index), "LABEL with flipped bits");
    apb_read_expect(ADDR_LABEL_CHECK, 32'(label_check_expected), 32'h7F, "LABEL_CHECK with flipped bits");
  endtask

  task automatic test_ecc();
    int ids[$];
    int id;
    int pairs[8][2] = '{'{0, 1}, '{3, 31}, '{12, 32}, '{33, 38}, '{20, 37}, '{28, 29}, '{7, 35}, '{16, 17}};
    logic [31:0] data;

    check_register_map();
    write_space(IFACE_MAIN, MAIN_BASE, 4096, PAGE_MAIN);
    write_context(2, context_word(BASE_A, 4096, 'h0A, 1));
    write_label(label_index(11'(BASE_A), 20'd19), stim.action_word());

    // One flipped bit in each of the 39 stored bits
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      logic [31:0] flip_data;
      logic [6:0] flip_check;
      flip_data = (bit_index < 32) ? (32'd1 << bit_index) : 32'd0;
      flip_check = (bit_index < 32) ? 7'd0 : (7'd1 << (bit_index - 32));
      write_injected(label_index(MAIN_BASE, 20'(16 + bit_index)), stim.action_word(), flip_data, flip_check);
    end
    for (int bit_index = 0; bit_index < 39; bit_index += 2) begin
      int first;
      int second;
      if (bit_index + 1 < 39) begin
        offers.pair(stim.build(IFACE_MAIN, stim.count_at_least(1), 16 + bit_index), stim.build(IFACE_MAIN, stim.count_at_least(1), 17 + bit_index),
                   first, second);
      end else begin
        void'(offers.single(stim.build(IFACE_MAIN, stim.count_at_least(1), 16 + bit_index)));
      end
    end
    check_counters("single-bit errors");

    // Corrected on the context path: a context entry and a second-pass entry
    write_injected(label_index(MAIN_BASE, 20'd64), stim.context_entry_word(2), 32'd1 << 12, 7'd0);
    write_injected(label_index(BASE_A, 20'd16), stim.action_word(), 32'd1 << 30, 7'd0);
    write_injected(label_index(BASE_A, 20'd17), stim.action_word(), 32'd0, 7'd1 << 4);
    for (int k = 0; k < 4; k++) begin
      void'(offers.single(stim.build(IFACE_MAIN, stim.count_at_least(2), 64, 16 + (k % 2))));
    end
    check_counters("single-bit errors on the context path");

    // Two flipped bits: uncorrectable, and found before the entry's op
    for (int k = 0; k < 8; k++) begin
      logic [31:0] flip_data;
      logic [6:0] flip_check;
      flip_data = '0;
      flip_check = '0;
      for (int side = 0; side < 2; side++) begin
        if (pairs[k][side] < 32) flip_data[pairs[k][side]] = 1'b1;
        else flip_check[pairs[k][side] - 32] = 1'b1;
      end
      write_injected(label_index(MAIN_BASE, 20'(80 + k)), (k == 5) ? label_word(3'd0, 20'h1, 9'h2) :
                     (k == 6) ? stim.context_entry_word(2) : stim.action_word(), flip_data, flip_check);
      ids.push_back(offers.single(stim.build(IFACE_MAIN, stim.count_at_least(2), 80 + k, 20)));
    end
    write_injected(label_index(BASE_A, 20'd18), stim.action_word(), 32'h0000_0300, 7'd0);
    ids.push_back(offers.single(stim.build(IFACE_MAIN, stim.count_at_least(2), 64, 18)));
    wait_idle();
    foreach (ids[k]) expect_exception(ids[k], CAUSE_ECC, $sformatf("double error %0d", k));
    check_counters("double errors");

    // CONTROL: bit 0 clears, other bits do not
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    check_counters("CONTROL without bit 0");
    clear_counters();
    check_counters("CONTROL clear");

    // A core reset clears the masks and the counters
    void'(offers.single(stim.build(IFACE_MAIN, stim.count_at_least(1), 16)));
    void'(offers.single(stim.build(IFACE_MAIN, 0, 16)));
    wait_idle();
    apb_write(ADDR_INJECT_DATA, 32'h0000_00F0);
    apb_write(ADDR_INJECT_CHECK, 32'h3);
    repeat (40) @(posedge clk);
    pulse_core_reset(4);
    apb_read_expect(ADDR_INJECT_DATA, 32'd0, '1, "INJECT_DATA after a core reset");
    apb_read_expect(ADDR_INJECT_CHECK, 32'd0, 32'h7F, "INJECT_CHECK after a core reset");
    apb_read_expect(ADDR_LABEL_CHECK, 32'd0, 32'h7F, "LABEL_CHECK after a core reset");
    write_label(label_index(MAIN_BASE, 20'd40), stim.action_word());
    read_table_expect(label_address(label_index(MAIN_BASE, 20'd40)), "LABEL written after a core reset");
    apb_read_expect(ADDR_LABEL_CHECK, 32'(label_check_expected), 32'h7F, "LABEL_CHECK after a core reset");
    check_counters("after a core reset");
    id = offers.single(stim.build(IFACE_MAIN, stim.count_at_least(1), 40));
    void'(offers.single(stim.build(IFACE_MAIN, 2, 64, 19)));
    check_counters("lookups after a core reset");
  endtask

  //--------------------------------------------------------------------------
  // Exception causes, their order, and the three-pass limit
  //--------------------------------------------------------------------------

  task automatic test_exceptions();
    int id;
    int first;
    int second;
    int label_a;
    int label_b;
    int label_x;
    descriptor_t descriptor;
    logic [31:0] a_entry;
    logic [31:0] b_entry;

    program_standard_tables();
    write_space(IFACE_CARRY, 2000, 1000, 'h12);
    write_space(IFACE_DISABLED, 0, 0, 'h13);
    write_space(IFACE_TOP_ROW, 2047, 16, 'h14);
    write_space(IFACE_SWAP, 1536, 4096, 'h15);
    write_label(label_index(11'd2000, 20'd100), stim.action_word());
    write_label(label_index(11'd2047, 20'd7), stim.action_word());
    clear_counters();

    // Stack depth, checked before everything else
    for (int count = 5; count < 8; count++) begin
      send_alone(stim.build(IFACE_MAIN, count, 16, 17, 18), id);
      expect_exception(id, CAUSE_STACK, $sformatf("count %0d", count));
    end
    send_alone(stim.build(IFACE_MAIN, 0, 16), id);
    expect_exception(id, CAUSE_STACK, "count 0");
    send_alone(stim.build(IFACE_MAIN, 0, 16, 0, 0, 0), id);
    expect_exception(id, CAUSE_STACK, "count 0 with TTL 0");

    // TTL, before range and entry
    send_alone(stim.build(IFACE_MAIN, 1, 16, 0, 0, 0), id);
    expect_exception(id, CAUSE_TTL, "TTL 0");
    send_alone(stim.build(IFACE_MAIN, 2, 17, 0, 0, 1), id);
    expect_exception(id, CAUSE_TTL, "TTL 1");
    send_alone(stim.build(IFACE_MAIN, 1, 5000, 0, 0, 1), id);
    expect_exception(id, CAUSE_TTL, "TTL 1 on a label out of range");
    send_alone(stim.build(IFACE_MAIN, 1, MAIN_BAD_OP, 0, 0, 0), id);
    expect_exception(id, CAUSE_TTL, "TTL 0 on an invalid entry");

    // Range and row carry
    send_alone(stim.build(IFACE_MAIN, 1, 4096), id);
    expect_exception(id, CAUSE_RANGE, "label at the limit");
    send_alone(stim.build(IFACE_MAIN, 1, 'hFFFFF), id);
    expect_exception(id, CAUSE_RANGE, "largest label");
    send_alone(stim.build(IFACE_DISABLED, 1, 16), id);
    expect_exception(id, CAUSE_RANGE, "limit 0");
    send_alone(stim.build(IFACE_CARRY, 1, 500), id);
    expect_exception(id, CAUSE_RANGE, "base 2000 limit 1000 label 500");
    send_alone(stim.build(IFACE_CARRY, 1, 100), id);
    if (result_of[id].exception !== 1'b0) fail("base 2000 label 100 must reach row 2012");
    send_alone(stim.build(IFACE_TOP_ROW, 1, 7), id);
    if (result_of[id].exception !== 1'b0) fail("base 2047 label 7 must reach row 2047");
    send_alone(stim.build(IFACE_TOP_ROW, 1, 8), id);
    expect_exception(id, CAUSE_RANGE, "base 2047 label 8 carries past row 2047");
    send_alone(stim.build(IFACE_NARROW, 1, NARROW_LIMIT - 1), id);
    if (result_of[id].exception !== 1'b0) fail("label just under the limit");
    send_alone(stim.build(IFACE_NARROW, 1, NARROW_LIMIT), id);
    expect_exception(id, CAUSE_RANGE, "label at a small limit");

    // Invalid and reserved ops
    for (int k = 0; k < 4; k++) begin
      send_alone(stim.build(IFACE_MAIN, 1, MAIN_BAD_OP + k), id);
      expect_exception(id, CAUSE_ENTRY, $sformatf("entry op of label %0d", MAIN_BAD_OP + k));
    end
    for (int k = 0; k < 4; k++) begin
      send_alone(stim.build(IFACE_MAIN, 2, MAIN_CONTEXT + 3 * k, INNER_BAD_OP + k), id);
      expect_exception(id, CAUSE_ENTRY, $sformatf("entry op of label %0d in pass 2", INNER_BAD_OP + k));
      send_alone(stim.build(IFACE_MAIN, 3, MAIN_CONTEXT + 8 + k, INNER_CONTEXT + k, INNER_BAD_OP + k), id);
      expect_exception(id, CAUSE_ENTRY, $sformatf("entry op of label %0d in pass 3", INNER_BAD_OP + k));
    end

    // Context entries: the three-pass limit, the bottom label, invalid contexts
    send_alone(stim.build(IFACE_MAIN, 3, 64, 32, 33), id);
    expect_exception(id, CAUSE_PASSES, "context entry in pass 3, count 3");
    send_alone(stim.build(IFACE_MAIN, 4, 72, 35, 39), id);
    expect_exception(id, CAUSE_PASSES, "context entry in pass 3, count 4");
    send_alone(stim.build(IFACE_MAIN, 1, 64), id);
    expect_exception(id, CAUSE_STACK, "context entry on the bottom label");
    send_alone(stim.build(IFACE_MAIN, 2, 64, 32), id);
    expect_exception(id, CAUSE_STACK, "context entry on the bottom label in pass 2");
    send_alone(stim.build(IFACE_MAIN, 2, MAIN_INVALID_CONTEXT, 20), id);
    expect_exception(id, CAUSE_CONTEXT, "invalid context");
    send_alone(stim.build(IFACE_MAIN, 1, MAIN_INVALID_CONTEXT + 3), id);
    expect_exception(id, CAUSE_STACK, "invalid context on the bottom label");
    send_alone(stim.build(IFACE_MAIN, 3, 65, 20, 0, -1, 1), id);
    expect_exception(id, CAUSE_TTL, "TTL 1 in pass 2");
    send_alone(stim.build(IFACE_MAIN, 2, 66, 5000), id);
    expect_exception(id, CAUSE_RANGE, "range in pass 2");
    send_alone(stim.build(IFACE_MAIN, 3, 67, 34, 21), id);
    if (result_of[id].exception !== 1'b0 || result_of[id].op !== 3'd3) fail("three passes");
    send_alone(stim.build(IFACE_MAIN, 4, 68, 36, 22), id);
    if (result_of[id].op !== 3'd3) fail("three passes with four labels");

    // Stack A, B, C: A swapped in one pass, or A a context and B swapped in pass 2
    label_a = 64;
    label_b = 48;
    label_x = 20'hABCDE;
    write_label(label_index(11'd1536, 20'(label_a)), label_word(OP_SWAP, 20'(label_x), 9'h101));
    write_label(label_index(11'(BASE_A), 20'(label_b)), label_word(OP_SWAP, 20'(label_x), 9'h102));
    descriptor = stim.build(IFACE_SWAP, 3, label_a, label_b, 99);
    send_alone(descriptor, first);
    descriptor.iface = IFACE_MAIN;
    send_alone(descriptor, second);
    expect_action(first, 1, 1, "A swapped to X in one pass");
    expect_action(second, 2, 1, "A a context, B swapped to X in pass 2");
    if (result_of[first].lse[0] !== {20'(label_x), descriptor.lse[0][11:0] - 12'd1}) fail("A swapped: label 0");
    if (result_of[second].lse[0] !== {20'(label_x), descriptor.lse[1][11:0] - 12'd1}) fail("B swapped: label 0");

    // Pop and push in every pass
    write_label(label_index(MAIN_BASE, 20'd300), label_word(OP_PUSH, 20'h54321, 9'h0AA));
    write_label(label_index(11'(BASE_A), 20'd301), label_word(OP_POP, 20'h0, 9'h0BB));
    write_label(label_index(11'(BASE_A), 20'd302), label_word(OP_PUSH, 20'h11111, 9'h0CC));
    send_alone(stim.build(IFACE_MAIN, 1, 300), id);
    expect_action(id, 1, 2, "push in pass 1");
    send_alone(stim.build(IFACE_MAIN, 2, 70, 301), id);
    expect_action(id, 2, 0, "pop in pass 2");
    send_alone(stim.build(IFACE_MAIN, 4, 70, 302, 5), id);
    expect_action(id, 2, 2, "push in pass 2");

    // Everything at once, two per cycle
    for (int k = 0; k < 200; k++) begin
      offers.pair(stim.mixed(), stim.mixed(), first, second);
    end
    check_counters("exception counters");

    // Stacks of 5 to 7 entries end in pass 1, so they count in neither pass
    // window, and beside one-pass lookups on rotating banks whose stacks
    // allow a second pass on rotating banks too admission never holds a pair
    // back
    wait_idle();
    repeat (20) @(posedge clk);
    for (int k = 0; k < 200; k++) begin
      offers.pair(stim.build(IFACE_MAIN, 2, MAIN_ACTION + 8 * (k % 6) + k % 8, 16 + (k + 3) % 8),
                 stim.build(IFACE_MAIN, 5 + k % 3, 16 + k % 8, 17, 18), first, second);
      if (k == 0) id = first;
    end
    wait_idle();
    if (accepted_of[second] - accepted_of[id] != 199) begin
      fail($sformatf("200 pairs with stack faults on lane 1 took %0d cycles to admit, not 200",
                     accepted_of[second] - accepted_of[id] + 1));
    end
    check_counters("stack faults at full rate");
  endtask

  //--------------------------------------------------------------------------
  // Latency: uncontended passes, one bank, one label, context bursts
  //--------------------------------------------------------------------------

  task automatic check_uncontended();
    int id;
    int first;
    int second;
    for (int k = 0; k < 8; k++) begin
      send_alone(stim.build(IFACE_MAIN, stim.count_at_least(1), MAIN_ACTION + k * 5), id);
      expect_latency(id, 8, "one pass");
    end
    for (int k = 0; k < 4; k++) begin
      send_alone(stim.build(IFACE_MAIN, stim.count_at_least(2), MAIN_CONTEXT + k * 3, INNER_ACTION + k * 5), id);
      expect_latency(id, 14, "two passes");
    end
    for (int k = 0; k < 2; k++) begin
      send_alone(stim.build(IFACE_MAIN, stim.count_at_least(3), MAIN_CONTEXT + 9 * k, INNER_CONTEXT + k, INNER_ACTION + 3 * k), id);
      expect_latency(id, 20, "three passes");
    end
    wait_idle();
    repeat (20) @(posedge clk);
    offers.pair(stim.build(IFACE_MAIN, 1, 16), stim.build(IFACE_OTHER, 1, 17), first, second);
    wait_idle();
    expect_latency(first, 8, "pair on two banks, lane 0");
    expect_latency(second, 8, "pair on two banks, lane 1");
  endtask

  // A second pass in its cycle 8 and a new pass in its cycle 2 ask for one
  // bank in the same cycle. Uncontended they take 14 and 8 cycles, so the
  // latencies show which went first, and it must be the recirculated pass.
  task automatic recirculation_meets_new_pass();
    int first;
    int second;
    for (int bank = 0; bank < 8; bank++) begin
      wait_idle();
      repeat (20) @(posedge clk);
      first = offers.single(stim.build(IFACE_MAIN, 2, MAIN_CONTEXT + (bank + 1) % 8, INNER_ACTION + bank + 8 * (bank % 2)));
      offers.idle(5);
      second = offers.single(stim.build(IFACE_MAIN, 1, MAIN_ACTION + 8 * (bank % 6) + bank));
      wait_idle();
      if (accepted_of[second] - accepted_of[first] != 6) begin
        fail($sformatf("bank %0d: new pass accepted %0d cycles after the two-pass descriptor, not 6", bank,
                       accepted_of[second] - accepted_of[first]));
      end
      expect_latency(first, 14, $sformatf("second pass against a new pass on bank %0d", bank));
      expect_latency(second, 9, $sformatf("new pass against a second pass on bank %0d", bank));
    end
  endtask

  // Two second passes that share a context read go to both recirculation
  // lanes in their cycle 8 and ask for one bank with equal due cycles. The
  // pass in the lower lane goes first, so they take 14 and 15 cycles.
  task automatic recirculated_pair();
    int first;
    int second;
    int context_label;
    for (int bank = 0; bank < 8; bank++) begin
      wait_idle();
      repeat (20) @(posedge clk);
      context_label = MAIN_CONTEXT + (bank + 1) % 4;
      offers.pair(stim.build(IFACE_MAIN, 2, context_label, INNER_ACTION + bank),
                  stim.build(IFACE_MAIN, 2, context_label + 4, INNER_ACTION + bank + 8), first, second);
      wait_idle();
      if (accepted_of[second] != accepted_of[first]) begin
        fail($sformatf("bank %0d: pair accepted %0d cycles apart", bank, accepted_of[second] - accepted_of[first]));
      end
      expect_latency(first, 14, $sformatf("second pass in the first lane on bank %0d", bank));
      expect_latency(second, 15, $sformatf("second pass in the other lane on bank %0d", bank));
    end
  endtask

  // One-pass lookups on one bank among two-pass descriptors whose second
  // pass is on that bank
  task automatic late_second_passes();
    stim.hot_bank = 5;
    for (int burst = 0; burst < 8; burst++) begin
      run_traffic(GEN_LATE_SECOND, 40);
      wait_idle();
      repeat (30) @(posedge clk);
    end
  endtask

  task automatic test_latency();
    program_standard_tables();
    program_burst_tables();
    check_uncontended();
    phase("recirculated pass meets a new pass");
    recirculation_meets_new_pass();
    recirculated_pair();
    late_second_passes();

    // Every label on one bank, then one label back to back
    stim.hot_bank = 3;
    run_traffic(GEN_ONE_BANK, 500);
    wait_idle();
    stim.hot_bank = 6;
    run_traffic(GEN_ONE_LABEL, 300);
    wait_idle();

    // Context bursts into an idle engine: two passes on one context, then on
    // distinct contexts of one low bit
    phase("two-pass bursts");
    for (int burst = 0; burst < 3; burst++) begin
      run_traffic(GEN_CONTEXT_BURST, 24 + 8 * burst);
      wait_idle();
      repeat (30) @(posedge clk);
    end
    for (int burst = 0; burst < 3; burst++) begin
      run_traffic(GEN_SPREAD_BURST, 24 + 8 * burst);
      wait_idle();
      repeat (30) @(posedge clk);
    end

    // Second passes delayed by the context reads meet first passes on their bank
    stim.hot_bank = 1;
    for (int burst = 0; burst < 4; burst++) begin
      run_traffic(GEN_SPREAD_ONE_BANK, 60);
      wait_idle();
      repeat (30) @(posedge clk);
    end

    // Three passes: a shared context for both later passes, one shared
    // context for the last, and distinct contexts for both
    phase("three-pass bursts");
    run_traffic(GEN_DEEP_SHARED, 40);
    wait_idle();
    run_traffic(GEN_DEEP_BURST, 40);
    wait_idle();
    run_traffic(GEN_DEEP_SPREAD, 40);
    wait_idle();
    check_counters("latency runs");
  endtask

  //--------------------------------------------------------------------------
  // Collisions: table writes against lookups, lost arbitration
  //--------------------------------------------------------------------------

  // Recirculation to context 6 in each cycle around a write to context 6
  task automatic context_write_race();
    logic [31:0] words[2];
    int ids[$];
    int pages[2];
    words[0] = context_word(BASE_A, 4096, 'h31, 1);
    words[1] = context_word(BASE_B, 2048, 'h32, 1);
    pages[0] = 'h31;
    pages[1] = 'h32;
    write_context(6, words[0]);
    write_label(label_index(MAIN_BASE, 20'd96), stim.context_entry_word(6));
    for (int round = 0; round < 4; round++) begin
      int target;
      bit seen_new;
      longint first_new;
      longint write_access;
      target = (round + 1) % 2;
      wait_idle();
      ids.delete();
      fork
        begin
          for (int k = 0; k < 150; k++) begin
            if (round >= 2) begin
              int first;
              int second;
              offers.pair(stim.build(IFACE_MAIN, 2, 96, INNER_ACTION + stim.below(16)),
                         stim.build(IFACE_MAIN, 2, 96, INNER_ACTION + stim.below(16)), first, second);
              ids.push_back(first);
              ids.push_back(second);
            end else begin
              ids.push_back(offers.single(stim.build(IFACE_MAIN, 2, 96, INNER_ACTION + stim.below(16))));
            end
          end
        end
        begin
          repeat (25 + round) @(posedge clk);
          write_context(6, words[target]);
          write_access = apb_access_cycle;
        end
      join
      wait_idle();
      // Once a pass has read the new entry, passes that start well after it read it too
      seen_new = 0;
      first_new = 0;
      foreach (ids[k]) begin
        int page;
        if (!result_of.exists(ids[k])) continue;
        page = int'(result_of[ids[k]].next_hop[15:9]);

        // The write is posted by the sixth clk edge after the first pclk edge
        // of its access phase. A second pass arbitrates in cycle 8 at the
        // earliest, so every descriptor accepted from one cycle before that
        // pclk edge on arbitrates while the write is posted or later.
        if (page != pages[target] && accepted_of[ids[k]] >= write_access - 1) begin
          fail($sformatf("context write race: descriptor accepted %0d cycles into the write's access phase read the old context",
                         accepted_of[ids[k]] - write_access));
        end
        if (page == pages[target]) begin
          if (!seen_new) first_new = accepted_of[ids[k]];
          seen_new = 1;
        end else if (seen_new && accepted_of[ids[k]] >= first_new + 12) begin
          fail($sformatf("context write race: descriptor accepted at cycle %0d read the old context, one accepted at %0d the new",
                         accepted_of[ids[k]], first_new));
        end
      end
      if (!seen_new) fail("context write race: no descriptor read the new context");
    end
  endtask

  // Traffic mixes of the context write sweep
  typedef enum int {SWEEP_ONE_LANE, SWEEP_MIXED, SWEEP_TWO_PASS} sweep_mix_t;

  // Context 2 rewritten with a page of its own while one-bank traffic starts
  // at each clk offset from the write, so that passes on it, on its row
  // neighbour 3 and on context 130 of another row stay, wait or are resolved
  // again while the write is posted. Only bank 0 grants, apart from the first
  // passes on context 130, so each result shows when its last pass was granted.
  // The one-lane mix offers at most one two-pass descriptor in a beat. In the
  // mixed and two-pass mixes both lanes may offer one, so that a burst of
  // second passes on bank 0 meets the admission limit by bank.
  task automatic context_write_sweep(sweep_mix_t mix);
    logic [31:0] words[2];
    int pages[2];
    words[0] = context_word(BASE_A, 4096, 'h33, 1);
    words[1] = context_word(BASE_A, 4096, 'h34, 1);
    pages[0] = 'h33;
    pages[1] = 'h34;
    write_label(label_index(MAIN_BASE, 20'(MAIN_CONTEXT)), stim.context_entry_word(2));
    write_label(label_index(MAIN_BASE, 20'(MAIN_CONTEXT + 8)), stim.context_entry_word(3));
    write_label(label_index(MAIN_BASE, 20'(MAIN_CONTEXT + 1)), stim.context_entry_word(130));
    for (int offset = 8; offset < 36; offset++) begin
      int target;
      int on_written[$];
      longint write_access;
      target = offset % 2;
      wait_idle();
      wait_apb_idle();
      @(posedge pclk);
      #(0.5);
      fork
        begin
          write_context(2, words[target]);
          write_access = apb_access_cycle;
        end
        begin
          repeat (offset) @(posedge clk);
          for (int k = 0; k < 10; k++) begin
            int kinds[2];
            int lane_of_any;
            descriptor_t lanes[2];
            int first;
            int second;
            // Kinds below 4 take two passes
            lane_of_any = stim.below(2);
            kinds[lane_of_any] = stim.below(mix == SWEEP_TWO_PASS ? 4 : 6);
            kinds[1 - lane_of_any] = mix == SWEEP_ONE_LANE ? 4 : stim.below(mix == SWEEP_TWO_PASS ? 4 : 6);
            for (int lane = 0; lane < 2; lane++) begin
              // Second TTLs of 1, 4 and 5, where 4 and 5 differ from a fault in bit 2 only
              if (kinds[lane] < 2) begin
                lanes[lane] = stim.build(IFACE_MAIN, stim.count_at_least(2), MAIN_CONTEXT, INNER_ACTION + 8 * stim.below(2), 0,
                                         -1, stim.below(4) ? 4 + stim.below(2) : 1);
              end else if (kinds[lane] == 2) begin
                lanes[lane] = stim.build(IFACE_MAIN, stim.count_at_least(2), MAIN_CONTEXT + 8, INNER_ACTION + 8 * stim.below(2));
              end else if (kinds[lane] == 3) begin
                lanes[lane] = stim.build(IFACE_MAIN, stim.count_at_least(2), MAIN_CONTEXT + 1, INNER_ACTION + 8 * stim.below(2));
              end else begin
                lanes[lane] = stim.build(IFACE_MAIN, stim.count_at_least(1), MAIN_ACTION + 8 * stim.below(6));
              end
            end
            offers.pair(lanes[0], lanes[1], first, second);
            if (kinds[0] < 2) on_written.push_back(first);
            if (kinds[1] < 2) on_written.push_back(second);
          end
        end
      join
      wait_idle();

      // The write is posted by the sixth clk edge after the first pclk edge of its access phase
      foreach (on_written[k]) begin
        longint granted;
        int id;
        id = on_written[k];
        if (!result_of.exists(id)) continue;
        granted = last_grant(id);
        if (granted >= write_access + 6 && !result_of[id].exception && int'(result_of[id].next_hop[15:9]) != pages[target]) begin
          fail($sformatf("context write at offset %0d: a second pass granted %0d cycles after the write's access phase began read the old context",
                         offset, granted - write_access));
        end
      end
    end
    write_context(2, context_word(BASE_A, 4096, context_page(2), 1));
  endtask

  // Second passes due before a new retry pass on their bank. A two-pass
  // descriptor is the last of six new passes on bank 1, so its first pass
  // waits three cycles, and its second pass then waits for its context read
  // behind a context write. It first asks for bank 3 in its cycle 12 or 13,
  // due before a new pass that has just lost its first cycle there, and must
  // be granted alone. In the fresh case it asks from recirculation lane 0's
  // fresh stage against new lane 0's retry pass. In the retry case it enters
  // recirculation lane 1 beside another second pass, is pushed into the retry
  // register when a third pass that a new retry pass held off bank 6 for a
  // cycle takes the lane, and then meets new lane 1's retry pass. The two rows
  // OR to a row that the run never writes, so a bank granted to both passes
  // shows as wrong results. The traffic must start a set number of clk edges
  // before the write's request rises, so the bench works that edge out from
  // the clock periods and tries a few numbers around the one that lines the
  // passes up.
  localparam int DUE_FIRST_FRESH = 0;
  localparam int DUE_FIRST_RETRY = 1;

  // Clk edges from now up to time t
  function automatic int clk_edges_until(realtime t);
    realtime next_edge;
    next_edge = clk_rise_time + period_ns;
    if (t < next_edge) return 0;
    return int'($floor((t - next_edge) / period_ns)) + 1;
  endfunction

  // Waits until the engine and APB are idle and then for a pclk edge after
  // which a write can start. A write issued just after a pclk edge raises its
  // request at the third edge after it. That edge must fall well inside a clk
  // cycle, so that the first clk edge after it is known. Returns the number
  // of clk edges up to that request edge.
  task automatic wait_write_start(output int edges);
    realtime request_time;
    realtime request_phase;
    wait_idle();
    wait_apb_idle();
    do begin
      @(posedge pclk);
      request_time = $realtime + 30.0;
      request_phase = request_time - clk_rise_time - period_ns * clk_edges_until(request_time);
    end while (request_phase < 0.1 || request_phase > 0.7);
    #(0.5);
    edges = clk_edges_until(request_time);
  endtask

  task automatic due_first_traffic(int kind);
    int first;
    int second;
    if (kind == DUE_FIRST_FRESH) begin
      // Six passes on bank 1, the last a two-pass descriptor
      offers.pair(stim.build(IFACE_MAIN, 1, MAIN_ACTION + 1), stim.build(IFACE_MAIN, 1, MAIN_ACTION + 9), first, second);
      offers.pair(stim.build(IFACE_MAIN, 1, MAIN_ACTION + 17), stim.build(IFACE_MAIN, 1, MAIN_ACTION + 25), first, second);
      offers.pair(stim.build(IFACE_MAIN, 1, MAIN_ACTION + 33), stim.build(IFACE_MAIN, 2, MAIN_CONTEXT + 1, INNER_ACTION + 3),
                  first, second);
      offers.idle(8);
      // A pair on bank 3 that takes the new pass's first cycle, and the new pass
      offers.pair(stim.build(IFACE_MAIN, 1, MAIN_ACTION + 11), stim.build(IFACE_MAIN, 1, MAIN_ACTION + 19), first, second);
      void'(offers.single(stim.build(IFACE_MAIN, 1, MAIN_ACTION + 3)));
    end else begin
      // A third pass on bank 6
      void'(offers.single(stim.build(IFACE_MAIN, 3, MAIN_CONTEXT + 2, INNER_CONTEXT + 4, INNER_ACTION + 6)));
      offers.idle(2);

      // Six passes on bank 1, the last three with second passes
      offers.pair(stim.build(IFACE_MAIN, 1, MAIN_ACTION + 1), stim.build(IFACE_MAIN, 1, MAIN_ACTION + 9), first, second);
      offers.pair(stim.build(IFACE_MAIN, 1, MAIN_ACTION + 17), stim.build(IFACE_MAIN, 2, MAIN_CONTEXT + 9, INNER_ACTION + 5),
                  first, second);
      offers.pair(stim.build(IFACE_MAIN, 2, MAIN_CONTEXT + 1, INNER_ACTION + 7),
                  stim.build(IFACE_MAIN, 2, MAIN_CONTEXT + 1, INNER_ACTION + 3), first, second);
      offers.idle(6);

      // Lane 1's retry pass on bank 2 pushes the pass on bank 6 into its retry register
      offers.pair(stim.build(IFACE_MAIN, 1, MAIN_ACTION + 2), stim.build(IFACE_MAIN, 1, MAIN_ACTION + 10), first, second);
      void'(offers.single(stim.build(IFACE_MAIN, 1, MAIN_ACTION + 6), 1));
      offers.idle(1);

      // The new pass, which loses its first cycle to the pass beside it in
      // lane 0
      offers.pair(stim.build(IFACE_MAIN, 1, MAIN_ACTION + 19), stim.build(IFACE_MAIN, 1, MAIN_ACTION + 11), first, second);
    end
  endtask

  task automatic recirculated_due_first();
    int numbers[2];
    string names[2];
    int context_labels[3] = '{1, 2, 9};
    numbers[DUE_FIRST_FRESH] = main_context(1);
    numbers[DUE_FIRST_RETRY] = main_context(9);
    names[DUE_FIRST_FRESH] = "recirculation lane 0's fresh pass due first and alone ahead of new lane 0's retry pass";
    names[DUE_FIRST_RETRY] = "recirculation lane 1's retry pass due first and alone ahead of new lane 1's retry pass";
    // The context labels and contexts in use, as first programmed
    foreach (context_labels[k]) begin
      int number;
      number = main_context(context_labels[k]);
      write_label(label_index(MAIN_BASE, 20'(MAIN_CONTEXT + context_labels[k])), stim.context_entry_word(number));
      write_context(number, context_word(context_labels[k] < 8 ? BASE_A : BASE_B, 4096, context_page(number), 1));
    end
    for (int kind = 0; kind < 2; kind++) begin
      int counted;
      counted = (kind == DUE_FIRST_FRESH) ? recirculated_ahead[PASS_FRESH][2][0] : recirculated_ahead[PASS_RETRY][3][1];
      for (int lead = 6; lead < 12; lead++) begin
        int edges;
        wait_write_start(edges);
        fork
          write_context(numbers[kind], model.latest(TABLE_CONTEXT, numbers[kind]).value);
          begin
            repeat (edges - lead) @(posedge clk);
            due_first_traffic(kind);
          end
        join
      end
      wait_idle();

      // The arbiter monitor counts the cycles, at two recirculation lanes
      if (arbiter_monitor_on && arbiter_lanes == 4) begin
        int reached;
        reached = (kind == DUE_FIRST_FRESH) ? recirculated_ahead[PASS_FRESH][2][0] : recirculated_ahead[PASS_RETRY][3][1];
        if (reached == counted) fail($sformatf("the context write sweep reached no cycle with %s", names[kind]));
      end
    end
  endtask

  // A new request loses its bank with a different interface right behind it
  task automatic lost_new_request();
    int first;
    int second;
    for (int k = 0; k < 40; k++) begin
      int bank;
      bank = k % 8;
      wait_idle();
      repeat (12) @(posedge clk);
      if (k % 2 == 0) begin
        offers.pair(stim.build(IFACE_MAIN, 1, MAIN_ACTION + bank), stim.build(IFACE_NARROW, 1, MAIN_ACTION + 8 + bank), first, second);
      end else begin
        offers.pair(stim.build(IFACE_NARROW, 1, MAIN_ACTION + 16 + bank), stim.build(IFACE_MAIN, 1, MAIN_ACTION + bank), first, second);
      end
      offers.pair(stim.build(IFACE_OTHER, 1, 16 + (bank + 1) % 8), stim.build(IFACE_OTHER, 1, 16 + (bank + 3) % 8), first, second);
      offers.pair(stim.build(IFACE_MAIN, 1, MAIN_ACTION + 8 * (k % 6) + (bank + 2) % 8), stim.build(IFACE_NARROW, 1, 20), first, second);
    end
    // Lost to a recirculated pass on the same bank, at each offset
    for (int offset = 2; offset < 12; offset++) begin
      for (int bank = 0; bank < 8; bank += 3) begin
        wait_idle();
        repeat (12) @(posedge clk);
        void'(offers.single(stim.build(IFACE_MAIN, 2, MAIN_CONTEXT + (bank + 1) % 8, INNER_ACTION + bank)));
        offers.idle(offset - 1);
        offers.pair(stim.build(IFACE_MAIN, 1, MAIN_ACTION + 8 + bank), stim.build(IFACE_NARROW, 1, MAIN_ACTION + 16 + bank), first, second);
        offers.pair(stim.build(IFACE_OTHER, 1, 16 + (bank + 4) % 8), stim.build(IFACE_MAIN, 1, MAIN_ACTION + (bank + 5) % 8), first, second);
      end
    end
  endtask

  // A TTL fault loses lane 0 to that lane's retry pass and waits in the retry
  // register. It needs no bank, so a younger pass of lane 1 on the bank of its
  // label goes at once. The pair and the pass behind it meet on one bank, and
  // the fault and the younger pass on another.
  task automatic lane_only_retry();
    int pair_first;
    int pair_second;
    int behind;
    int fault;
    int younger;
    for (int bank = 0; bank < 8; bank++) begin
      int other;
      other = (bank + 3) % 8;
      wait_idle();
      repeat (20) @(posedge clk);
      offers.pair(stim.build(IFACE_MAIN, 1, MAIN_ACTION + bank), stim.build(IFACE_MAIN, 1, MAIN_ACTION + 8 + bank),
                  pair_first, pair_second);
      behind = offers.single(stim.build(IFACE_MAIN, 1, MAIN_ACTION + 16 + bank));
      fault = offers.single(stim.build(IFACE_MAIN, 1, MAIN_ACTION + other, 0, 0, 1));
      younger = offers.single(stim.build(IFACE_MAIN, 1, MAIN_ACTION + 24 + other), 1);
      wait_idle();
      if (accepted_of[pair_second] != accepted_of[pair_first] || accepted_of[behind] != accepted_of[pair_first] + 1
          || accepted_of[fault] != accepted_of[pair_first] + 2 || accepted_of[younger] != accepted_of[pair_first] + 3) begin
        fail($sformatf("lane-only retry case on bank %0d: beats were not accepted in four consecutive cycles", bank));
      end
      expect_latency(pair_first, 8, $sformatf("lane-only retry case on bank %0d, first of the pair", bank));
      expect_latency(pair_second, 9, $sformatf("lane-only retry case on bank %0d, second of the pair", bank));
      expect_latency(behind, 9, $sformatf("lane-only retry case on bank %0d, pass behind the pair", bank));
      expect_latency(fault, 9, $sformatf("lane-only retry case on bank %0d, TTL fault", bank));
      expect_latency(younger, 8, $sformatf("lane-only retry case on bank %0d, pass on the fault's bank", bank));
      expect_exception(fault, CAUSE_TTL, "lane-only retry case, TTL fault");
    end
  endtask

  // One-bank traffic for 1500 cycles with background writes of the given kind
  task automatic busy_bank_writes(int kind, int bank);
    background_kind = kind;
    stim.hot_bank = bank;
    background_on = 1;
    fork
      background_apb();
    join_none
    run_traffic(GEN_ONE_BANK, 1500);
    background_on = 0;
    wait_apb_idle();
    wait_idle();
  endtask

  // A label write that holds a recirculated retry pass is forced onto its
  // bank in the cycle it is posted, while one-bank traffic keeps other passes
  // asking for that bank. Every result is checked against the old or new
  // entry and its bound, and every write must complete.
  task automatic forced_writes_on_busy_bank();
    int counted;
    counted = forced_while_asked;
    busy_bank_writes(4, 6);
    if (arbiter_monitor_on) begin
      $display("forced label writes on a bank that a pass asked for: %0d", forced_while_asked - counted);
      if (arbiter_lanes == 4 && forced_while_asked == counted) begin
        fail("no label write was forced onto a bank that a pass asked for");
      end
    end
  endtask

  task automatic test_forced_write();
    program_standard_tables();
    phase("label writes forced onto a busy bank");
    for (int round = 0; round < 3; round++) begin
      forced_writes_on_busy_bank();
    end
  endtask

  // Table accesses among one-pass lookups at the full rate. A label access
  // waits for a cycle in which no pass asks for its bank, and a label space
  // access for one in which neither new lane reads its copy, so each is
  // issued only because admission stops once it has waited two cycles. The
  // access phase is held to the bound that the crossing document derives
  // from that stop (*Sanglier-LFIB APB crossing and resets*, "Latency": at
  // most 9 pclk cycles). Lookups on banks in turn leave admission nothing
  // else to stop for, so the new lanes read the space copy in every cycle;
  // lookups of one label keep one bank asked for.
  task automatic table_access_phase(string what, inout int longest);
    longest = (apb_phase_cycles > longest) ? apb_phase_cycles : longest;
    if (apb_phase_cycles > 9) begin
      fail($sformatf("%s: access phase of %0d pclk cycles, over the bound of 9", what, apb_phase_cycles));
    end
  endtask

  task automatic table_accesses_in_traffic(int kind, int accesses, inout int longest);
    int row;
    logic [31:0] word;
    generator = kind;
    repeat (40) @(posedge clk);
    for (int k = 0; k < accesses; k++) begin
      // A row of the drawn bank that no lookup reads: a write, then a read of it
      row = (1900 + stim.below(140)) * 8 + stim.hot_bank;
      word = stim.word();
      write_label(row, word);
      table_access_phase($sformatf("label write on bank %0d", stim.hot_bank), longest);
      read_table_expect(label_address(row), "label read among lookups");
      table_access_phase($sformatf("label read on bank %0d", stim.hot_bank), longest);
      // The space word of an interface that the lookups do not use, rewritten unchanged, then read
      write_space(IFACE_OTHER, OTHER_BASE, 4096, PAGE_OTHER);
      table_access_phase("label space write", longest);
      read_table_expect(space_address(IFACE_OTHER), "label space read among lookups");
      table_access_phase("label space read", longest);
    end
    generator = GEN_NONE;
    wait_idle();
  endtask

  task automatic test_table_wait();
    int longest;
    program_standard_tables();
    program_pop_tables();
    longest = 0;
    stim.hot_bank = stim.below(8);
    phase($sformatf("table accesses among one-pass lookups on banks in turn, label rows on bank %0d", stim.hot_bank));
    table_accesses_in_traffic(GEN_ROTATE, 6, longest);
    stim.hot_bank = stim.below(8);
    phase($sformatf("table accesses among lookups of one label on bank %0d", stim.hot_bank));
    table_accesses_in_traffic(GEN_ONE_LABEL, 6, longest);
    $display("table accesses among one-pass lookups: longest access phase %0d pclk cycles (bound 9)", longest);
  endtask

  task automatic test_collisions();
    program_standard_tables();
    phase("uncontended");
    check_uncontended();
    phase("lost new requests");
    lost_new_request();

    // Recirculations that lose with another context behind: all second passes on one bank
    phase("lost recirculations");
    for (int bank = 0; bank < 8; bank += 5) begin
      wait_idle();
      stim.hot_bank = bank;
      for (int k = 0; k < 40; k++) begin
        int first;
        int second;
        offers.pair(stim.build(IFACE_MAIN, 2, MAIN_CONTEXT + (2 * k) % 16, INNER_ACTION + bank + 8 * (k % 2)),
                   stim.build(IFACE_MAIN, 2, MAIN_CONTEXT + (2 * k + 9) % 16, INNER_ACTION + bank + 8 * ((k + 1) % 2)),
                   first, second);
      end
    end
    wait_idle();

    // Four-way collisions with table writes to the same bank
    phase("table writes on the busy bank");
    for (int round = 0; round < 3; round++) begin
      busy_bank_writes(1, 5 - 2 * round);
    end
    phase("workload with table rewrites");
    background_kind = 0;
    background_on = 1;
    fork
      background_apb();
    join_none
    run_traffic(GEN_WORKLOAD, 3000);
    background_on = 0;
    wait_idle();
    wait_apb_idle();

    // Full load of every kind, and one bank among lookups that end without a read
    phase("full mixed load");
    run_traffic(GEN_MIXED_FULL, 1200);
    wait_idle();
    stim.hot_bank = 2;
    phase("one bank with lane-only passes");
    run_traffic(GEN_ONE_BANK_MIXED, 800);
    wait_idle();

    phase("context write race");
    context_write_race();
    phase("context writes at every offset of one-bank traffic");
    context_write_sweep(SWEEP_ONE_LANE);
    phase("context writes at every offset of one-bank traffic, two-pass descriptors in both lanes");
    context_write_sweep(SWEEP_MIXED);
    phase("context writes at every offset of one-bank traffic, two passes in every lane");
    context_write_sweep(SWEEP_TWO_PASS);
    phase("recirculated passes due first against new retry passes");
    recirculated_due_first();
    phase("lane-only retry");
    lane_only_retry();

    // The contexts in use rewritten against one-bank traffic
    phase("context writes on the busy bank");
    busy_bank_writes(3, 4);
    check_counters("collisions");
  endtask

  //--------------------------------------------------------------------------
  // Burst: eight second passes on one bank
  //--------------------------------------------------------------------------

  // Eight two-pass descriptors offered in four beats, every stack entry 1 on
  // one bank and every entry 0 a context label on another bank. Their
  // deadlines would fall in the cycles 14 to 17 after the first beat's
  // transfer, and the bank grants one pass a cycle, so with all eight second
  // passes at the bank from cycle 11 on the last would be granted late.
  // Admission counts at most 7 second passes on a bank, so no attempt may
  // transfer all eight in four cycles. The traffic offered before the burst
  // tries to hold the first passes, and the arbiter monitor's request log
  // shows how far each attempt got.
  localparam int BURST_LEAD_KINDS = 8;
  localparam int BURST_RANDOM_ATTEMPTS = 120;

  int burst_stamp_offset = 0;
  int burst_best_waits = 0;
  int burst_longest_wait = 0;
  int burst_best_late = 0;
  int burst_best_attempt = 0;
  int burst_latency_max = 0;
  int burst_together = 0;
  int burst_attempts = 0;

  // The offset of the design's stamps from the bench cycles, from one pass
  // in an idle engine, which asks for its bank in its cycle 2
  task automatic burst_calibrate();
    int id;
    bit found;
    request_log.delete();
    request_log_on = 1;
    send_alone(stim.build(IFACE_MAIN, 1, MAIN_ACTION), id);
    request_log_on = 0;
    found = 0;
    foreach (request_log[k]) begin
      if (!found && !request_log[k].recirculated && request_log[k].cycle == accepted_of[id] + 2) begin
        burst_stamp_offset = int'((accepted_of[id] - longint'(request_log[k].due)) % 64);
        found = 1;
      end
    end
    if (!found) fail("burst: the lone pass made no bank request in its cycle 2");
  endtask

  // Stamps are six bits wide
  function automatic int burst_due(longint stamp, int pass);
    return int'(((stamp - longint'(burst_stamp_offset) + 9 * (pass - 1)) % 64 + 64) % 64);
  endfunction

  // First logged grant of a pass, or -1
  function automatic longint burst_grant(bit recirculated, int bank, int due);
    foreach (request_log[k]) begin
      if (request_log[k].recirculated == recirculated && request_log[k].bank == bank && request_log[k].due == due
          && request_log[k].won) begin
        return request_log[k].cycle;
      end
    end
    return -1;
  endfunction

  // First logged request of a pass, or -1
  function automatic longint burst_request(bit recirculated, int bank, int due);
    foreach (request_log[k]) begin
      if (request_log[k].recirculated == recirculated && request_log[k].bank == bank && request_log[k].due == due) begin
        return request_log[k].cycle;
      end
    end
    return -1;
  endfunction

  function automatic descriptor_t burst_one_pass(int bank);
    return stim.build(IFACE_MAIN, 1, MAIN_ACTION + bank + 8 * stim.below(6));
  endfunction

  function automatic descriptor_t burst_two_pass(int first_bank, int second_bank);
    return stim.build(IFACE_MAIN, 2, MAIN_CONTEXT + first_bank + 8 * stim.below(2), INNER_ACTION + second_bank + 8 * stim.below(2));
  endfunction

  // Traffic before the burst, on the banks of its first passes
  task automatic burst_lead(int kind, int first_banks[8], int bank);
    int first;
    int second;
    case (kind)
      // One to three pairs on the first beat's banks
      1, 2, 3: begin
        repeat (kind) offers.pair(burst_one_pass(first_banks[0]), burst_one_pass(first_banks[1]), first, second);
      end
      // A pair on the first beat's banks, then one on the second beat's
      4: begin
        offers.pair(burst_one_pass(first_banks[0]), burst_one_pass(first_banks[1]), first, second);
        offers.pair(burst_one_pass(first_banks[2]), burst_one_pass(first_banks[3]), first, second);
      end
      // Second passes that reach the first beat's banks with the burst's first
      // passes, then a pair on those banks
      5: begin
        offers.pair(burst_two_pass(first_banks[4], first_banks[0]), burst_two_pass(first_banks[6], first_banks[1]), first, second);
        offers.idle(4);
        offers.pair(burst_one_pass(first_banks[0]), burst_one_pass(first_banks[1]), first, second);
      end
      // Second passes on the first two beats' banks, two beats apart
      6: begin
        offers.pair(burst_two_pass(first_banks[6], first_banks[0]), burst_two_pass(first_banks[7], first_banks[1]), first, second);
        offers.idle(1);
        offers.pair(burst_two_pass(first_banks[4], first_banks[2]), burst_two_pass(first_banks[5], first_banks[3]), first, second);
        offers.idle(2);
        offers.pair(burst_one_pass(first_banks[0]), burst_one_pass(first_banks[1]), first, second);
      end
      // Two second passes meet on another bank, so that one recirculation lane
      // holds a retry pass. A second pass on the first beat's lane-0 bank
      // follows into that lane and asks beside the retry pass, which takes the
      // lane, so the bank may lose a cycle.
      7: begin
        int others[$];
        for (int k = 0; k < 8; k++) begin
          if (k != bank && k != first_banks[0] && k != first_banks[1]) others.push_back(k);
        end
        offers.pair(burst_two_pass(others[0], others[2]), burst_two_pass(others[1], others[2]), first, second);
        offers.pair(burst_two_pass(others[3], others[4]), burst_two_pass(others[1], first_banks[0]), first, second);
      end
      // Random beats of one-pass lookups and second passes on the burst's first
      // banks, with idle beats between them
      default: begin
        int beats;
        beats = 2 + stim.below(7);
        for (int k = 0; k < beats; k++) begin
          descriptor_t lanes[2];
          bit [1:0] valid;
          valid = 2'(1 + stim.below(3));
          for (int lane = 0; lane < 2; lane++) begin
            int target;
            target = first_banks[stim.below(4)];
            if (stim.chance(30)) begin
              lanes[lane] = burst_two_pass(first_banks[stim.below(8)], stim.chance(15) ? bank : target);
            end else begin
              lanes[lane] = burst_one_pass(target);
            end
          end
          if (stim.chance(20)) begin
            offers.idle(1 + stim.below(3));
          end else if (valid == 2'b11) begin
            offers.pair(lanes[0], lanes[1], first, second);
          end else begin
            void'(offers.single(lanes[valid == 2'b10], valid == 2'b10));
          end
        end
      end
    endcase
  endtask

  task automatic burst_attempt(int number, int kind, int gap, int bank, int first_banks[8]);
    int ids[8];
    longint stamps[8];
    int waits[8];
    longint reached[8];
    int latencies[8];
    bit together;
    int waited_three;
    int late;
    longint start;
    string text;
    string spread;

    wait_idle();
    repeat (8) @(posedge clk);
    request_log.delete();
    request_log_on = 1;
    burst_lead(kind, first_banks, bank);
    offers.idle(gap);
    for (int beat = 0; beat < 4; beat++) begin
      offers.pair(burst_two_pass(first_banks[2 * beat], bank), burst_two_pass(first_banks[2 * beat + 1], bank),
                  ids[2 * beat], ids[2 * beat + 1]);
    end
    wait_idle();
    request_log_on = 0;
    burst_attempts++;

    // Transfers, first-pass waits and second passes on the bank. The two
    // descriptors of a beat share their due cycles, so a second pass counts as
    // reaching the bank with the first request of its beat.
    start = accepted_of[ids[0]];
    together = 1;
    waited_three = 0;
    late = 0;
    for (int k = 0; k < 8; k++) begin
      longint first_grant;
      stamps[k] = accepted_of[ids[k]];
      if (stamps[k] != start + k / 2) together = 0;
      first_grant = burst_grant(0, first_banks[k], burst_due(stamps[k], 1));
      reached[k] = burst_request(1, bank, burst_due(stamps[k], 2));
      latencies[k] = int'(latency_of[ids[k]]);
      if (first_grant < 0 || reached[k] < 0) begin
        fail($sformatf("burst attempt %0d: descriptor %0d has no logged grant on its first or second bank", number, k));
      end
      waits[k] = int'(first_grant - stamps[k] - 2);
      if (waits[k] == 3) waited_three++;
      if (waits[k] > burst_longest_wait) burst_longest_wait = waits[k];
      if (reached[k] >= start + 11) late++;
      if (latencies[k] > burst_latency_max) begin
        burst_latency_max = latencies[k];
        burst_best_attempt = number;
      end
    end
    if (together) burst_together++;
    if (!together) late = 0;

    text = "";
    for (int k = 0; k < 8; k++) begin
      text = {text, $sformatf(" %0d/%0d/%0d/%0d", stamps[k] - start, waits[k], reached[k] - start, latencies[k])};
    end
    spread = together ? "" : " not in four cycles";
    $display("burst attempt %0d (lead %0d, gap %0d, bank %0d, first banks %0d %0d %0d %0d %0d %0d %0d %0d)%s:%s",
             number, kind, gap, bank, first_banks[0], first_banks[1], first_banks[2], first_banks[3], first_banks[4],
             first_banks[5], first_banks[6], first_banks[7], spread, text);
    if (waited_three > burst_best_waits) burst_best_waits = waited_three;
    if (late > burst_best_late) burst_best_late = late;
  endtask

  // Banks of entry 0 other than the burst's bank, the same in each lane or
  // new in every beat
  function automatic void burst_banks(int bank, bit rotate, output int first_banks[8]);
    int offset;
    offset = 1 + stim.below(7);
    for (int k = 0; k < 8; k++) begin
      int step;
      step = rotate ? k : k % 2;
      first_banks[k] = (bank + 1 + (offset + step) % 7) % 8;
    end
  endfunction

  task automatic test_burst();
    int number;
    int first_banks[8];
    program_standard_tables();
    if (!arbiter_monitor_on) begin
      fail("the burst run measures its passes with the arbiter monitor, which this build leaves out");
      return;
    end
    burst_calibrate();

    // Lead traffic of each kind, with and without an idle beat before the burst
    phase("burst after lead traffic of each kind");
    number = 0;
    for (int kind = 0; kind < BURST_LEAD_KINDS; kind++) begin
      for (int gap = (kind == 7) ? 2 : 0; gap < ((kind == 7) ? 8 : 2); gap++) begin
        for (int rotate = 0; rotate < 2; rotate++) begin
          int bank;
          bank = number % 8;
          burst_banks(bank, rotate, first_banks);
          burst_attempt(number, kind, gap, bank, first_banks);
          number++;
        end
      end
    end

    phase("burst after random lead traffic");
    for (int k = 0; k < BURST_RANDOM_ATTEMPTS; k++) begin
      int bank;
      bank = stim.below(8);
      burst_banks(bank, stim.below(2), first_banks);
      burst_attempt(number, BURST_LEAD_KINDS, stim.below(3), bank, first_banks);
      number++;
    end

    $display("burst: %0d of %0d attempts transferred the eight descriptors in four cycles, attempt %0d took longest",
             burst_together, burst_attempts, burst_best_attempt);
    $display("FIGURE burst_first_waits_3 %0d", burst_best_waits);
    $display("FIGURE burst_first_wait_max %0d", burst_longest_wait);
    $display("FIGURE burst_second_late %0d", burst_best_late);
    $display("FIGURE burst_latency %0d", burst_latency_max);
    if (burst_together != 0) begin
      fail($sformatf("admission let eight second passes on one bank through in four cycles in %0d of %0d attempts",
                     burst_together, burst_attempts));
    end
    check_counters("burst");
  endtask

  //--------------------------------------------------------------------------
  // Worst-case waits: lane yields and egress
  //--------------------------------------------------------------------------

  // Cycles from a pass's due cycle to a logged request, in bench cycles. A
  // pass granted d cycles after its due cycle reaches egress 5 cycles later
  // with 5 - d cycles left, so d = 5 leaves no cycle.
  function automatic int since_due(longint at, int due);
    int x;
    x = int'(((at - longint'(burst_stamp_offset) - longint'(due)) % 64 + 64) % 64);
    return (x >= 32) ? x - 64 : x;
  endfunction

  // Passes granted with no cycle left, at most in one cycle, and the cycle
  function automatic int no_slack_most(output longint at);
    int count[longint];
    int most;
    most = 0;
    at = -1;
    foreach (request_log[k]) begin
      if (request_log[k].won && since_due(request_log[k].cycle, request_log[k].due) == 5) count[request_log[k].cycle]++;
    end
    foreach (count[c]) begin
      if (count[c] > most) begin
        most = count[c];
        at = c;
      end
    end
    return most;
  endfunction

  // Egress chooses two results per cycle, earliest deadline first. Over every
  // window of choice cycles, the results that reach egress in the window and
  // must leave it in the window are counted against its two places a cycle.
  // A positive excess means a result is late whatever the order.
  function automatic int egress_excess();
    longint arrive[$];
    longint last[$];
    int worst;
    foreach (request_log[k]) begin
      if (request_log[k].won) begin
        int d;
        d = since_due(request_log[k].cycle, request_log[k].due);
        arrive.push_back(request_log[k].cycle + 5);
        last.push_back(request_log[k].cycle + 10 - d);
      end
    end
    worst = -99;
    foreach (arrive[i]) begin
      foreach (last[j]) begin
        if (last[j] >= arrive[i]) begin
          int demand;
          demand = 0;
          foreach (arrive[k]) if (arrive[k] >= arrive[i] && last[k] <= last[j]) demand++;
          if (demand - 2 * int'(last[j] - arrive[i] + 1) > worst) worst = demand - 2 * int'(last[j] - arrive[i] + 1);
        end
      end
    end
    return worst;
  endfunction

  // Largest wait past its due cycle of a recirculated grant
  function automatic int recirculated_latest();
    int latest;
    latest = -99;
    foreach (request_log[k]) begin
      if (request_log[k].won && request_log[k].recirculated && since_due(request_log[k].cycle, request_log[k].due) > latest) begin
        latest = since_due(request_log[k].cycle, request_log[k].due);
      end
    end
    return latest;
  endfunction

  // The request log from a cycle on, relative to it, with the passes' waits
  function automatic string request_trace(longint from, longint to);
    string text;
    text = "";
    foreach (request_log[k]) begin
      if (request_log[k].cycle >= from && request_log[k].cycle <= to) begin
        text = {text, $sformatf(" %0d:b%0d%s%0d%s", request_log[k].cycle - from, request_log[k].bank,
                                request_log[k].recirculated ? "r" : "n", since_due(request_log[k].cycle, request_log[k].due),
                                request_log[k].won ? "+" : "-")};
      end
    end
    foreach (yield_log[k]) if (yield_log[k] >= from && yield_log[k] <= to) text = {text, $sformatf(" yield@%0d", yield_log[k] - from)};
    return text;
  endfunction

  // Twelve beats, x - 11 to x. A two-pass descriptor in lane 0, sent lead idle
  // beats before x - 3, has its second pass on bank B. With 5 idle beats it is
  // sent at x - 9 and that pass reaches B in cycle x - 1, where it takes the
  // first cycle of a pass on B sent in lane 0 at x - 3. That pass wins B at x,
  // so the fresh pass behind it, sent at x - 2 and first on bank A by the
  // order, gives up its lane and A is left unused for a cycle although two
  // passes ask for it. Beats x - 2 and x - 1 send two passes on A each, and
  // beat x the pair under test.
  localparam int PLAN_BEATS = 12;
  localparam int PLAN_X = PLAN_BEATS - 1;

  typedef struct {
    bit [1:0] valid[PLAN_BEATS];
    descriptor_t lane0[PLAN_BEATS];
    descriptor_t lane1[PLAN_BEATS];
    int id0[PLAN_BEATS];
    int id1[PLAN_BEATS];
  } yield_plan_t;

  function automatic void yield_plan(ref yield_plan_t plan, input int a_bank, int b_bank, int lead_bank, int lead);
    for (int k = 0; k < PLAN_BEATS; k++) plan.valid[k] = 2'b00;
    plan.valid[PLAN_X - 4 - lead] = 2'b01;
    plan.lane0[PLAN_X - 4 - lead] = burst_two_pass(lead_bank, b_bank);
    plan.valid[PLAN_X - 3] = 2'b01;
    plan.lane0[PLAN_X - 3] = burst_one_pass(b_bank);
    for (int k = PLAN_X - 2; k < PLAN_X; k++) begin
      plan.valid[k] = 2'b11;
      plan.lane0[k] = burst_one_pass(a_bank);
      plan.lane1[k] = burst_one_pass(a_bank);
    end
  endfunction

  task automatic offer_plan(ref yield_plan_t plan);
    for (int k = 0; k < PLAN_BEATS; k++) begin
      if (plan.valid[k] == 2'b00) begin
        offers.idle(1);
        plan.id0[k] = 0;
        plan.id1[k] = 0;
      end else begin
        beat_t beat;
        beat = offers.make(plan.valid[k], plan.lane0[k], plan.lane1[k]);
        offers.push(beat);
        plan.id0[k] = beat.id0;
        plan.id1[k] = beat.id1;
      end
    end
  endtask

  // Runs a plan with the request log on; the last beat's transfer cycle, or -1
  task automatic run_plan(ref yield_plan_t plan, output longint x);
    wait_idle();
    repeat (8) @(posedge clk);
    request_log.delete();
    yield_log.delete();
    request_log_on = 1;
    offer_plan(plan);
    wait_idle();
    request_log_on = 0;
    x = accepted_of.exists(plan.id0[PLAN_X]) ? accepted_of[plan.id0[PLAN_X]] : -1;
  endtask

  // Cycles over its bound of one planned descriptor, or -99 without a result
  function automatic int plan_over(int id, int passes);
    if (id == 0 || !latency_of.exists(id)) return -99;
    return int'(latency_of[id]) - (11 + 9 * (passes - 1));
  endfunction

  //--------------------------------------------------------------------------
  // Lane yield: the first-pass bank wait with a fresh pass that gives its lane
  // to an older retry pass of the same lane
  //--------------------------------------------------------------------------

  localparam int YIELD_RANDOM_ATTEMPTS = 200;

  int yield_misses = 0;
  int yield_latency = 0;
  int yield_attempts = 0;
  int yield_unused = 0;
  string yield_first_miss = "";

  task automatic yield_attempt(int number, int a_bank, int b_bank, int lead_bank, int lead, bit extra);
    yield_plan_t plan;
    longint x;
    int worst;
    string text;
    yield_plan(plan, a_bank, b_bank, lead_bank, lead);
    plan.valid[PLAN_X] = 2'b11;
    plan.lane0[PLAN_X] = burst_one_pass(a_bank);
    plan.lane1[PLAN_X] = burst_one_pass(a_bank);
    // A pass in lane 1 beside the one on B, on a bank of its own
    if (extra) begin
      plan.valid[PLAN_X - 3] = 2'b11;
      plan.lane1[PLAN_X - 3] = burst_one_pass(lead_bank);
    end
    run_plan(plan, x);
    yield_attempts++;
    yield_unused += yield_log.size();

    worst = -99;
    text = " x - 3 to x transfer/latency";
    for (int k = PLAN_X - 3; k <= PLAN_X; k++) begin
      for (int lane = 0; lane < 2; lane++) begin
        int id;
        id = lane ? plan.id1[k] : plan.id0[k];
        if (id != 0 && latency_of.exists(id)) begin
          text = {text, $sformatf(" %0d/%0d", accepted_of[id] - x, latency_of[id])};
          if (latency_of[id] > yield_latency) yield_latency = int'(latency_of[id]);
          if (plan_over(id, 1) > worst) worst = plan_over(id, 1);
        end
      end
    end
    if (worst > 0) begin
      yield_misses++;
      if (yield_first_miss == "") begin
        yield_first_miss = $sformatf("attempt %0d (A %0d, B %0d, lead %0d), from x - 1:%s", number, a_bank, b_bank, lead,
                                     request_trace(x - 1, x + 7));
      end
    end
    if (extra) text = {", lane 1 at x - 3):", text};
    else text = {"):", text};
    if (worst > 0) text = {text, " over the bound"};
    $display("yield attempt %0d (A %0d, B %0d, lead bank %0d, lead %0d%s", number, a_bank, b_bank, lead_bank, lead, text);
  endtask

  // Tables and the stamp offset, for a run that reads the request log
  task automatic plan_start(string run, output bit ready);
    program_standard_tables();
    ready = arbiter_monitor_on;
    if (!ready) begin
      fail({"the ", run, " run reads the arbiter monitor's request log, which this build leaves out"});
      return;
    end
    burst_calibrate();
  endtask

  task automatic test_lane_yield();
    int number;
    bit ready;
    plan_start("lane yield", ready);
    if (!ready) return;

    phase("fresh passes that yield their lane, every bank and lead");
    number = 0;
    for (int a_bank = 0; a_bank < 8; a_bank++) begin
      for (int lead = 3; lead <= 7; lead++) begin
        yield_attempt(number, a_bank, (a_bank + 3) % 8, (a_bank + 5) % 8, lead, lead == 5 && a_bank % 2 == 1);
        number++;
      end
    end

    phase("fresh passes that yield their lane, random banks");
    for (int k = 0; k < YIELD_RANDOM_ATTEMPTS; k++) begin
      int a_bank;
      int b_bank;
      int lead_bank;
      a_bank = stim.below(8);
      b_bank = (a_bank + 1 + stim.below(7)) % 8;
      lead_bank = b_bank;
      while (lead_bank == a_bank || lead_bank == b_bank) lead_bank = stim.below(8);
      yield_attempt(number, a_bank, b_bank, lead_bank, 4 + stim.below(3), stim.below(2));
      number++;
    end

    $display("lane yield: %0d of %0d attempts took a descriptor past its bound; first: %s", yield_misses, yield_attempts,
             yield_first_miss == "" ? "none" : yield_first_miss);
    $display("FIGURE yield_latency %0d", yield_latency);
    $display("FIGURE yield_misses %0d", yield_misses);
    $display("FIGURE yield_unused %0d", yield_unused);
    check_counters("lane yield");
  endtask

  // Transfer cycle and latency of the plan's one-pass lookups from beat
  // first on, with the worst latency and the lookups over the bound
  task automatic score_plan(yield_plan_t plan, longint x, int first, inout string text, inout int worst_latency,
                            inout int misses);
    text = "";
    for (int k = first; k <= PLAN_X; k++) begin
      for (int lane = 0; lane < 2; lane++) begin
        int id;
        id = lane ? plan.id1[k] : plan.id0[k];
        if (id != 0 && latency_of.exists(id)) begin
          text = {text, $sformatf(" %0d/%0d", accepted_of[id] - x, latency_of[id])};
          if (latency_of[id] > worst_latency) worst_latency = int'(latency_of[id]);
          if (plan_over(id, 1) > 0) misses++;
        end
      end
    end
  endtask

  // Both new lanes give their lanes to their retry passes on other banks, so
  // that the passes first on bank A do not ask and A stays unused with no
  // pass asking for it
  task automatic test_lane_yield_both();
    int number;
    bit ready;
    int misses;
    int worst_latency;
    plan_start("lane yield both", ready);
    if (!ready) return;
    misses = 0;
    worst_latency = 0;
    number = 0;
    for (int a_bank = 0; a_bank < 8; a_bank++) begin
      for (int lead = 4; lead <= 6; lead++) begin
        yield_plan_t plan;
        longint x;
        string text;
        int b_bank;
        int c_bank;
        b_bank = (a_bank + 3) % 8;
        c_bank = (a_bank + 4) % 8;
        yield_plan(plan, a_bank, b_bank, (a_bank + 5) % 8, lead);
        plan.valid[PLAN_X - 4 - lead] = 2'b11;
        plan.lane1[PLAN_X - 4 - lead] = burst_two_pass((a_bank + 6) % 8, c_bank);
        plan.valid[PLAN_X - 3] = 2'b11;
        plan.lane1[PLAN_X - 3] = burst_one_pass(c_bank);
        plan.valid[PLAN_X] = 2'b11;
        plan.lane0[PLAN_X] = burst_one_pass(a_bank);
        plan.lane1[PLAN_X] = burst_one_pass(a_bank);
        run_plan(plan, x);
        score_plan(plan, x, PLAN_X - 3, text, worst_latency, misses);
        $display("both lanes yield, attempt %0d (A %0d lead %0d):%s trace:%s", number, a_bank, lead, text, request_trace(x - 2, x + 7));
        number++;
      end
    end
    $display("both lanes yield: %0d descriptors over the bound, worst one-pass latency %0d", misses, worst_latency);
    $display("FIGURE both_yield_latency %0d", worst_latency);
    $display("FIGURE both_yield_misses %0d", misses);
  endtask

  // Two more ways for both passes of x - 2 on bank A to sit out cycle x, each
  // lined up with 6 idle beats. In the first, lane 1's pass of x - 4 on C
  // loses its first cycle to a second pass and wins C at x - 1 against lane
  // 0's pass of x - 3 by due order, so lane 0 sends that pass again at x,
  // while lane 1's pass of x - 2 waits in the buffer behind the pass of x - 3
  // that gave its lane to the retry pass. In the second, both new lanes'
  // passes of x - 4 lose their first cycle to second passes, so that both
  // passes of x - 2 wait in the buffers. A pass that waits in a buffer holds
  // prs_ready low, and the lined-up attempts send the pair of x later.
  task automatic test_lane_yield_held();
    int number;
    bit ready;
    int misses;
    int worst_latency;
    plan_start("lane yield held", ready);
    if (!ready) return;
    misses = 0;
    worst_latency = 0;
    number = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int a_bank = 0; a_bank < 8; a_bank++) begin
        for (int lead = 5; lead <= 7; lead++) begin
          yield_plan_t plan;
          longint x;
          string text;
          int c_bank;
          int d_bank;
          for (int k = 0; k < PLAN_BEATS; k++) plan.valid[k] = 2'b00;
          c_bank = (a_bank + 3) % 8;
          d_bank = (a_bank + 4) % 8;
          if (kind == 0) begin
            plan.valid[PLAN_X - 4 - lead] = 2'b01;
            plan.lane0[PLAN_X - 4 - lead] = burst_two_pass((a_bank + 1) % 8, c_bank);
            plan.valid[PLAN_X - 4] = 2'b10;
            plan.lane1[PLAN_X - 4] = burst_one_pass(c_bank);
            plan.valid[PLAN_X - 3] = 2'b11;
            plan.lane0[PLAN_X - 3] = burst_one_pass(c_bank);
            plan.lane1[PLAN_X - 3] = burst_one_pass((a_bank + 5) % 8);
          end else begin
            plan.valid[PLAN_X - 4 - lead] = 2'b11;
            plan.lane0[PLAN_X - 4 - lead] = burst_two_pass((a_bank + 1) % 8, c_bank);
            plan.lane1[PLAN_X - 4 - lead] = burst_two_pass((a_bank + 2) % 8, d_bank);
            plan.valid[PLAN_X - 4] = 2'b11;
            plan.lane0[PLAN_X - 4] = burst_one_pass(c_bank);
            plan.lane1[PLAN_X - 4] = burst_one_pass(d_bank);
            plan.valid[PLAN_X - 3] = 2'b11;
            plan.lane0[PLAN_X - 3] = burst_one_pass((a_bank + 5) % 8);
            plan.lane1[PLAN_X - 3] = burst_one_pass((a_bank + 6) % 8);
          end
          for (int k = PLAN_X - 2; k <= PLAN_X; k++) begin
            plan.valid[k] = 2'b11;
            plan.lane0[k] = burst_one_pass(a_bank);
            plan.lane1[k] = burst_one_pass(a_bank);
          end
          run_plan(plan, x);
          score_plan(plan, x, PLAN_X - 4, text, worst_latency, misses);
          $display("lane yield %s, attempt %0d (A %0d lead %0d):%s trace:%s", kind ? "both held" : "one held", number,
                   a_bank, lead, text, request_trace(x - 3, x + 7));
          number++;
        end
      end
    end
    $display("lane yield held: %0d descriptors over the bound, worst one-pass latency %0d", misses, worst_latency);
    $display("FIGURE held_yield_latency %0d", worst_latency);
    $display("FIGURE held_yield_misses %0d", misses);
  endtask

  // A pass that surely loses to the other new lane's retry pass, on every
  // bank A. Lane 1's pass of x - 4 on C loses its first cycle to lane 0's
  // pass of the same cycle and wins C at x - 1, ahead of lane 0's pass of
  // x - 3, so lane 0 sends that pass again at x while its pass of x - 2 on A
  // waits behind it. Lane 1's pass of x - 2 goes to another bank, and a two-pass
  // descriptor of x - 9 whose first pass waited two cycles brings its second
  // pass to A, counted there but still in its context read at x. Both passes
  // counted on A then sit out cycle x.
  task automatic test_lane_yield_other();
    bit ready;
    int misses;
    int worst_latency;
    plan_start("lane yield other", ready);
    if (!ready) return;
    misses = 0;
    worst_latency = 0;
    for (int a_bank = 0; a_bank < 8; a_bank++) begin
      yield_plan_t plan;
      longint x;
      string text;
      int c_bank;
      int e_bank;
      int k_bank;
      c_bank = (a_bank + 3) % 8;
      e_bank = (a_bank + 5) % 8;
      k_bank = (a_bank + 6) % 8;
      for (int k = 0; k < PLAN_BEATS; k++) plan.valid[k] = 2'b00;
      plan.valid[PLAN_X - 10] = 2'b11;
      plan.lane0[PLAN_X - 10] = burst_one_pass(e_bank);
      plan.lane1[PLAN_X - 10] = burst_one_pass(e_bank);
      plan.valid[PLAN_X - 9] = 2'b11;
      plan.lane0[PLAN_X - 9] = burst_one_pass(e_bank);
      plan.lane1[PLAN_X - 9] = burst_two_pass(e_bank, a_bank);
      plan.valid[PLAN_X - 4] = 2'b11;
      plan.lane0[PLAN_X - 4] = burst_one_pass(c_bank);
      plan.lane1[PLAN_X - 4] = burst_one_pass(c_bank);
      plan.valid[PLAN_X - 3] = 2'b01;
      plan.lane0[PLAN_X - 3] = burst_one_pass(c_bank);
      plan.valid[PLAN_X - 2] = 2'b11;
      plan.lane0[PLAN_X - 2] = burst_one_pass(a_bank);
      plan.lane1[PLAN_X - 2] = burst_one_pass(k_bank);
      for (int k = PLAN_X - 1; k <= PLAN_X; k++) begin
        plan.valid[k] = 2'b11;
        plan.lane0[k] = burst_one_pass(a_bank);
        plan.lane1[k] = burst_one_pass(a_bank);
      end
      run_plan(plan, x);
      score_plan(plan, x, PLAN_X - 2, text, worst_latency, misses);
      $display("lane yield other, A %0d:%s trace:%s", a_bank, text, request_trace(x - 4, x + 7));
    end
    $display("lane yield other: %0d descriptors over the bound, worst one-pass latency %0d", misses, worst_latency);
    $display("FIGURE other_yield_latency %0d", worst_latency);
    $display("FIGURE other_yield_misses %0d", misses);
  endtask

  //--------------------------------------------------------------------------
  // Egress: results with no cycle left
  //--------------------------------------------------------------------------

  localparam int EGRESS_RANDOM_ATTEMPTS = 400;

  int egress_no_slack = 0;
  int egress_excess_max = -99;
  int egress_pairs = 0;
  int egress_recirculated = -99;
  int egress_attempts = 0;
  string egress_best = "";

  // The pair at x goes to banks A and C. A two-pass descriptor in lane 1 of a
  // free beat x - back has its passes on the given banks, and lane 1 of other
  // free beats may carry more of them.
  task automatic egress_attempt(int number, int a_bank, int b_bank, int c_bank, int lead_bank, int back, int first_bank,
                                int second_bank, int more);
    yield_plan_t plan;
    longint x;
    longint at;
    int most;
    int excess;
    int latest;
    bit pair_done;
    yield_plan(plan, a_bank, b_bank, lead_bank, 5);
    plan.valid[PLAN_X] = 2'b11;
    plan.lane0[PLAN_X] = burst_one_pass(a_bank);
    plan.lane1[PLAN_X] = burst_one_pass(c_bank);
    if (back >= 3 && back <= PLAN_X) begin
      plan.valid[PLAN_X - back] = plan.valid[PLAN_X - back] | 2'b10;
      plan.lane1[PLAN_X - back] = burst_two_pass(first_bank, second_bank);
    end
    for (int k = 0; k < PLAN_X - 3 && more > 0; k++) begin
      if (plan.valid[k][1] == 1'b0 && stim.chance(50)) begin
        plan.valid[k] = plan.valid[k] | 2'b10;
        plan.lane1[k] = burst_two_pass(stim.chance(50) ? a_bank : c_bank, stim.chance(50) ? second_bank : a_bank);
        more--;
      end
    end
    run_plan(plan, x);
    egress_attempts++;

    most = no_slack_most(at);
    excess = egress_excess();
    latest = recirculated_latest();
    pair_done = 0;
    if (latency_of.exists(plan.id0[PLAN_X]) && latency_of.exists(plan.id1[PLAN_X])) begin
      pair_done = latency_of[plan.id0[PLAN_X]] == 11 && latency_of[plan.id1[PLAN_X]] == 11;
    end
    if (pair_done) egress_pairs++;
    if (latest > egress_recirculated) egress_recirculated = latest;
    if (excess > egress_excess_max || (excess == egress_excess_max && most > egress_no_slack)) begin
      egress_best = $sformatf("attempt %0d (A %0d, C %0d, back %0d, second bank %0d), from x - 1:%s", number, a_bank, c_bank,
                              back, second_bank, request_trace(x - 1, x + 7));
    end
    if (excess > egress_excess_max) egress_excess_max = excess;
    if (most > egress_no_slack) egress_no_slack = most;
    $display("egress attempt %0d (A %0d, C %0d, back %0d, banks %0d %0d): pair latencies %0d %0d, most with no cycle left %0d, excess %0d, latest recirculated %0d",
             number, a_bank, c_bank, back, first_bank, second_bank,
             latency_of.exists(plan.id0[PLAN_X]) ? latency_of[plan.id0[PLAN_X]] : -1,
             latency_of.exists(plan.id1[PLAN_X]) ? latency_of[plan.id1[PLAN_X]] : -1, most, excess, latest);
  endtask

  task automatic test_egress();
    int number;
    bit ready;
    plan_start("egress", ready);
    if (!ready) return;

    phase("a pair with no cycle left on two banks, with a two-pass descriptor behind");
    number = 0;
    for (int a_bank = 0; a_bank < 8; a_bank++) begin
      for (int back = 3; back <= PLAN_X; back++) begin
        int c_bank;
        int e_bank;
        c_bank = (a_bank + 1) % 8;
        e_bank = (a_bank + 2) % 8;
        egress_attempt(number, a_bank, (a_bank + 3) % 8, c_bank, (a_bank + 5) % 8, back, a_bank, e_bank, 0);
        number++;
        egress_attempt(number, a_bank, (a_bank + 3) % 8, c_bank, (a_bank + 5) % 8, back, e_bank, a_bank, 0);
        number++;
      end
    end

    phase("a pair with no cycle left, random banks and two-pass descriptors");
    for (int k = 0; k < EGRESS_RANDOM_ATTEMPTS; k++) begin
      int a_bank;
      int b_bank;
      int c_bank;
      int lead_bank;
      a_bank = stim.below(8);
      b_bank = (a_bank + 1 + stim.below(7)) % 8;
      c_bank = b_bank;
      while (c_bank == a_bank || c_bank == b_bank) c_bank = stim.below(8);
      lead_bank = c_bank;
      while (lead_bank == a_bank || lead_bank == b_bank || lead_bank == c_bank) lead_bank = stim.below(8);
      egress_attempt(number, a_bank, b_bank, c_bank, lead_bank, 3 + stim.below(PLAN_X - 2), stim.below(8), stim.below(8),
                     stim.below(4));
      number++;
    end

    $display("egress: %0d of %0d attempts gave both passes of the pair 11 cycles; closest: %s", egress_pairs, egress_attempts,
             egress_best);
    $display("FIGURE egress_no_slack %0d", egress_no_slack);
    $display("FIGURE egress_excess %0d", egress_excess_max);
    $display("FIGURE egress_pairs %0d", egress_pairs);
    $display("FIGURE egress_recirculated_wait %0d", egress_recirculated);
    check_counters("egress");
  endtask

  //--------------------------------------------------------------------------
  // Recirculated-pass bank wait: second passes behind new passes that lost
  // their first cycle
  //--------------------------------------------------------------------------

  // The beats of the egress case send a pair of two-pass descriptors at x - 8
  // whose first passes, on banks A and C, are granted at x - 3 with no cycle
  // left. Their second passes, due at x + 1, ask for bank D from x + 3. The
  // decision for beat x does not see them yet, so one-pass pairs on D at
  // x - 2, x - 1 and x pass admission, and those six new passes are due
  // before the second passes.
  localparam int RECIRC_RANDOM_ATTEMPTS = 200;

  int recirc_wait_misses = 0;
  int recirc_wait_latency = 0;
  int recirc_wait_latest = -99;
  int recirc_wait_attempts = 0;
  string recirc_wait_first_miss = "";

  task automatic recirc_wait_attempt(int number, int a_bank, int b_bank, int c_bank, int d_bank, int lead_bank, int gap,
                                     int beats, bit split);
    yield_plan_t plan;
    longint x;
    int ids[6];
    int worst;
    int latest;
    string text;
    yield_plan(plan, a_bank, b_bank, lead_bank, 5);
    plan.valid[PLAN_X] = 2'b11;
    plan.lane0[PLAN_X] = burst_two_pass(a_bank, d_bank);
    plan.lane1[PLAN_X] = burst_two_pass(c_bank, split ? lead_bank : d_bank);
    wait_idle();
    repeat (8) @(posedge clk);
    request_log.delete();
    yield_log.delete();
    request_log_on = 1;
    offer_plan(plan);
    offers.idle(gap);
    for (int k = 0; k < beats; k++) offers.pair(burst_one_pass(d_bank), burst_one_pass(d_bank), ids[2 * k], ids[2 * k + 1]);
    wait_idle();
    request_log_on = 0;
    recirc_wait_attempts++;

    x = accepted_of.exists(ids[2 * beats - 2]) ? accepted_of[ids[2 * beats - 2]] : -1;
    worst = -99;
    text = "";
    for (int lane = 0; lane < 2; lane++) begin
      int id;
      id = lane ? plan.id1[PLAN_X] : plan.id0[PLAN_X];
      if (latency_of.exists(id)) begin
        text = {text, $sformatf(" %0d/%0d", accepted_of[id] - x, latency_of[id])};
        if (latency_of[id] > recirc_wait_latency) recirc_wait_latency = int'(latency_of[id]);
        if (plan_over(id, 2) > worst) worst = plan_over(id, 2);
      end
    end
    for (int k = 0; k < 2 * beats; k++) begin
      if (latency_of.exists(ids[k])) begin
        text = {text, $sformatf(" %0d/%0d", accepted_of[ids[k]] - x, latency_of[ids[k]])};
        if (plan_over(ids[k], 1) > worst) worst = plan_over(ids[k], 1);
      end
    end
    latest = recirculated_latest();
    if (latest > recirc_wait_latest) recirc_wait_latest = latest;
    if (worst > 0) begin
      recirc_wait_misses++;
      if (recirc_wait_first_miss == "") begin
        recirc_wait_first_miss = $sformatf("attempt %0d (A %0d, C %0d, D %0d, gap %0d), from x - 3:%s", number, a_bank,
                                           c_bank, d_bank, gap, request_trace(x - 3, x + 8));
      end
    end
    if (split) text = {", one second pass elsewhere): transfer from x/latency", text};
    else text = {"): transfer from x/latency", text};
    if (worst > 0) text = {text, " over the bound"};
    $display("recirculated wait attempt %0d (A %0d, C %0d, D %0d, gap %0d, %0d beats on D%s", number, a_bank, c_bank, d_bank,
             gap, beats, text);
  endtask

  task automatic test_recirc_wait();
    int number;
    bit ready;
    plan_start("recirculated wait", ready);
    if (!ready) return;

    phase("second passes behind new passes on their bank, every bank and gap");
    number = 0;
    for (int a_bank = 0; a_bank < 8; a_bank++) begin
      for (int gap = 3; gap <= 7; gap++) begin
        recirc_wait_attempt(number, a_bank, (a_bank + 3) % 8, (a_bank + 1) % 8, (a_bank + 2) % 8, (a_bank + 5) % 8, gap, 3, 0);
        number++;
      end
    end

    phase("second passes behind new passes on their bank, random banks");
    for (int k = 0; k < RECIRC_RANDOM_ATTEMPTS; k++) begin
      int banks[5];
      for (int b = 0; b < 5; b++) begin
        bit taken;
        do begin
          banks[b] = stim.below(8);
          taken = 0;
          for (int other = 0; other < b; other++) if (banks[other] == banks[b]) taken = 1;
        end while (taken);
      end
      recirc_wait_attempt(number, banks[0], banks[1], banks[2], banks[3], banks[4], 3 + stim.below(5), 1 + stim.below(3),
                          stim.chance(25));
      number++;
    end

    $display("recirculated wait: %0d of %0d attempts took a descriptor past its bound; first: %s", recirc_wait_misses,
             recirc_wait_attempts, recirc_wait_first_miss == "" ? "none" : recirc_wait_first_miss);
    $display("FIGURE recirc_wait_latency %0d", recirc_wait_latency);
    $display("FIGURE recirc_wait_misses %0d", recirc_wait_misses);
    $display("FIGURE recirc_wait_latest %0d", recirc_wait_latest);
    check_counters("recirculated wait");
  endtask

  //--------------------------------------------------------------------------
  // Retry passes alone: admission's same-cycle count, and a new retry pass
  // beside a late recirculated fresh pass
  //--------------------------------------------------------------------------

  // A decision takes a bank off its count at once only where a pass that
  // asks whatever the order wants it: a retry pass, or a fresh pass whose lane
  // has no retry pass. With 3 passes counted on bank b, over the limit of 2,
  // prs_ready stays high only through that rule. Each case builds one such
  // decision on b in which a single retry pass, of the lane named, is the only
  // pass that surely asks for b, and every other decision of the case is
  // within the limits. Every beat must then be transferred in its own
  // consecutive cycle, x + k for beat k, so a decision that missed the retry
  // pass shows as a late beat. No lane buffer may hold two descriptors while
  // its lane's retry pass waits, or the lane buffers would stop admission
  // instead, so some beats leave a lane empty.
  beat_t alone_plan[$];
  int alone_cases = 0;
  int alone_late = 0;

  function automatic void alone_beat(bit [1:0] valid, descriptor_t lane0, descriptor_t lane1);
    alone_plan.push_back(offers.make(valid, lane0, lane1));
  endfunction

  task automatic alone_case(string name);
    longint x;
    string text;
    bit late;
    wait_idle();
    repeat (12) @(posedge clk);
    foreach (alone_plan[k]) offers.push(alone_plan[k]);
    wait_idle();
    alone_cases++;
    x = -1;
    late = 0;
    text = "";
    foreach (alone_plan[k]) begin
      int id;
      if (alone_plan[k].valid == 2'b00) continue;
      id = alone_plan[k].valid[0] ? alone_plan[k].id0 : alone_plan[k].id1;
      if (x < 0) x = accepted_of[id] - k;
      text = {text, $sformatf(" %0d", accepted_of[id] - x)};
      if (accepted_of[id] != x + k) late = 1;
    end
    if (late) begin
      alone_late++;
      fail($sformatf("%s: beats transferred at x +%s, not in consecutive cycles", name, text));
    end
    alone_plan.delete();
  endtask

  // New lane 1. The pair of x meets on b at x + 2, where lane 0 wins by lane
  // order and lane 1's pass R takes its retry register. At x + 3 R asks for b
  // and wins, lane 1's pass of x + 1 waits behind it in the fresh stage, and
  // lane 0's pass of x + 1 asks for another bank. The decision at x + 3
  // counts R, lane 1's pass of x + 1 and lane 0's pass of x + 2 on b, with R
  // alone sure to ask, so prs_ready stays high at x + 4.
  task automatic alone_new_lane_1(int bank);
    descriptor_t none;
    none = stim.junk();
    alone_beat(2'b11, burst_one_pass(bank), burst_one_pass(bank));
    alone_beat(2'b11, burst_one_pass((bank + 1) % 8), burst_one_pass(bank));
    alone_beat(2'b01, burst_one_pass(bank), none);
    alone_beat(2'b11, burst_one_pass((bank + 2) % 8), burst_one_pass((bank + 3) % 8));
    alone_beat(2'b11, burst_one_pass((bank + 4) % 8), burst_one_pass((bank + 5) % 8));
    alone_case($sformatf("retry pass of new lane 1 alone on bank %0d", bank));
  endtask

  // New lane 0. Lane 1's pass of x retries at x + 3 and wins b, due before
  // lane 0's pass P of x + 1 in its first cycle, so P asks from lane 0's
  // retry register at x + 4. There lane 0's pass of x + 2 waits behind P, lane
  // 1's pass of x + 1 asks for another bank and lane 1's pass of x + 3 is in
  // its buffer. The decision at x + 4 counts those three on b, with P alone
  // sure to ask, so prs_ready stays high at x + 5.
  task automatic alone_new_lane_0(int bank);
    descriptor_t none;
    none = stim.junk();
    alone_beat(2'b11, burst_one_pass(bank), burst_one_pass(bank));
    alone_beat(2'b11, burst_one_pass(bank), burst_one_pass((bank + 1) % 8));
    alone_beat(2'b01, burst_one_pass(bank), none);
    alone_beat(2'b10, none, burst_one_pass(bank));
    alone_beat(2'b11, burst_one_pass((bank + 2) % 8), burst_one_pass((bank + 3) % 8));
    alone_beat(2'b11, burst_one_pass((bank + 4) % 8), burst_one_pass((bank + 5) % 8));
    alone_case($sformatf("retry pass of new lane 0 alone on bank %0d", bank));
  endtask

  // Recirculation lane 0 or 1. The second pass S of x, on b, asks from its
  // recirculation lane at x + 8, due at x + 9. Recirculation lane 1 takes it
  // when another second pass, on another bank, reads its context beside it.
  // Lane 1's pass of the pair of x + 5 lost b at x + 7 and retries at x + 8,
  // due at x + 5, so it goes before S, and S asks from its retry register at
  // x + 9. The beats of x + 6 and x + 7 are idle, since the decision at x + 6
  // counts S and the pair while no pass asks for b yet. The decision at x + 9
  // counts S and the pair of x + 8, with S alone sure to ask, so prs_ready
  // stays high at x + 10.
  task automatic alone_recirculation_lane(int lane, int bank);
    descriptor_t none;
    none = stim.junk();
    if (lane == 0) begin
      alone_beat(2'b01, burst_two_pass((bank + 1) % 8, bank), none);
    end else begin
      alone_beat(2'b11, burst_two_pass((bank + 1) % 8, (bank + 6) % 8), burst_two_pass((bank + 7) % 8, bank));
    end
    for (int k = 1; k < 5; k++) alone_beat(2'b00, none, none);
    alone_beat(2'b11, burst_one_pass(bank), burst_one_pass(bank));
    alone_beat(2'b00, none, none);
    alone_beat(2'b00, none, none);
    alone_beat(2'b11, burst_one_pass(bank), burst_one_pass(bank));
    alone_beat(2'b11, burst_one_pass((bank + 2) % 8), burst_one_pass((bank + 3) % 8));
    alone_beat(2'b11, burst_one_pass((bank + 4) % 8), burst_one_pass((bank + 5) % 8));
    alone_case($sformatf("retry pass of recirculation lane %0d alone on bank %0d", lane, bank));
  endtask

  // A stack fault behind a pass that surely loses. The second pass of x, on
  // bank b + 3, takes the first cycle of lane 0's pass P of x + 6 at x + 8.
  // Lane 0 then loads its descriptor of x + 7, a stack fault with a label
  // count of 5 and its first label on b, while P's count of 1 stays in the
  // other place of the buffer. The fault takes only its lane, so the decision
  // at x + 8 charges nothing for it. It counts lane 1's pass of x + 7 and the
  // second pass of x + 1 on b, which asks at x + 9, within the limit, so
  // prs_ready stays high at x + 9.
  task automatic alone_fault_behind_loser(int bank);
    descriptor_t none;
    none = stim.junk();
    alone_beat(2'b01, burst_two_pass((bank + 6) % 8, (bank + 3) % 8), none);
    alone_beat(2'b10, none, burst_two_pass((bank + 7) % 8, bank));
    for (int k = 2; k < 6; k++) alone_beat(2'b00, none, none);
    alone_beat(2'b01, burst_one_pass((bank + 3) % 8), none);
    alone_beat(2'b11, stim.build(IFACE_MAIN, 5, MAIN_ACTION + bank), burst_one_pass(bank));
    alone_beat(2'b11, burst_one_pass((bank + 1) % 8), burst_one_pass((bank + 2) % 8));
    alone_beat(2'b11, burst_one_pass((bank + 4) % 8), burst_one_pass((bank + 5) % 8));
    alone_case($sformatf("stack fault behind a sure loss, first label on bank %0d", bank));
  endtask

  // A new retry pass N beside recirculated fresh passes that are due in the
  // same cycle and ask for other banks. A three-pass descriptor of x - 5 has
  // its third pass on bank 6. Six first passes on bank 1 from x - 2 to x hold
  // H (lane 1 of x - 1) until x + 3, and X and F (x) until x + 4 and x + 5.
  // H's second pass reads context 131 for bank 5, X's reads context 130 for
  // bank 7 and has a third pass after it, and F's reads context 130 for
  // bank 3. Where the write to context 131 lines the passes up, it holds H's
  // read, the queue fills with H, that third pass and the second passes of X
  // and F, and it releases two a cycle. X and F then take recirculation lanes
  // 0 and 1 at x + 11 and ask at x + 12, in their cycle 12, due at x + 9 like
  // N, which is sent alone at x + 9 on bank 5. H asks for bank 5 at x + 11
  // and takes N's first cycle, so N asks from its retry register at x + 12.
  // X and F go before N by the order only on banks 7 and 3, so N is granted
  // at x + 12. X recirculates once more, so only F and N reach egress at
  // x + 18, and N takes 9 cycles. At other write timings N is granted in its
  // first or second cycle, as only H also asks for bank 5. N must therefore
  // never take more than 9 cycles.
  task automatic late_fresh_traffic(int lane, output int id);
    int first;
    int second;
    void'(offers.single(stim.build(IFACE_MAIN, 3, MAIN_CONTEXT + 2, INNER_CONTEXT + 4, INNER_ACTION + 6)));
    offers.idle(2);
    offers.pair(stim.build(IFACE_MAIN, 1, MAIN_ACTION + 1), stim.build(IFACE_MAIN, 1, MAIN_ACTION + 9), first, second);
    offers.pair(stim.build(IFACE_MAIN, 1, MAIN_ACTION + 17), stim.build(IFACE_MAIN, 2, MAIN_CONTEXT + 9, INNER_ACTION + 5),
                first, second);
    offers.pair(stim.build(IFACE_MAIN, 3, MAIN_CONTEXT + 1, INNER_CONTEXT + 7, INNER_ACTION),
                stim.build(IFACE_MAIN, 2, MAIN_CONTEXT + 1, INNER_ACTION + 3), first, second);
    offers.idle(8);
    id = offers.single(stim.build(IFACE_MAIN, 1, MAIN_ACTION + 5 + 8 * stim.below(6)), lane);
  endtask

  task automatic late_fresh_beside_retry();
    int number;
    int counted[2][2];
    number = main_context(9);
    for (int r = 0; r < 2; r++) begin
      for (int l = 0; l < 2; l++) counted[r][l] = fresh_beside_retry[2 + r][l];
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int lead = 6; lead < 12; lead++) begin
        int edges;
        int id;
        wait_write_start(edges);
        fork
          write_context(number, model.latest(TABLE_CONTEXT, number).value);
          begin
            repeat (edges - lead) @(posedge clk);
            late_fresh_traffic(lane, id);
          end
        join
        wait_idle();
        if (latency_of[id] > 9) begin
          fail($sformatf("new pass in lane %0d beside late recirculated fresh passes (lead %0d) took %0d cycles, over 9", lane,
                         lead, latency_of[id]));
        end
      end
    end

    // The arbiter monitor counts the cycles, at two recirculation lanes
    $display("new retry passes granted beside a recirculated fresh pass due no later on another bank: %0d, %0d (recirculation lane 0, new lanes 0, 1), %0d, %0d (recirculation lane 1)",
             fresh_beside_retry[2][0], fresh_beside_retry[2][1], fresh_beside_retry[3][0], fresh_beside_retry[3][1]);
    if (arbiter_monitor_on && arbiter_lanes == 4) begin
      for (int r = 0; r < 2; r++) begin
        for (int l = 0; l < 2; l++) begin
          if (fresh_beside_retry[2 + r][l] == counted[r][l]) begin
            fail($sformatf("the late fresh pass case reached no cycle with recirculation lane %0d's fresh pass beside new lane %0d's retry pass",
                           r, l));
          end
        end
      end
    end
  endtask

  task automatic test_retry_alone();
    program_standard_tables();
    phase("retry passes alone on their bank, every bank and lane");
    for (int bank = 0; bank < 8; bank++) begin
      alone_new_lane_0(bank);
      alone_new_lane_1(bank);
      alone_recirculation_lane(0, bank);
      alone_recirculation_lane(1, bank);
      alone_fault_behind_loser(bank);
    end
    $display("retry passes alone: %0d of %0d cases transferred a beat late", alone_late, alone_cases);
    phase("new retry passes beside late recirculated fresh passes");
    late_fresh_beside_retry();
    check_counters("retry passes alone");
  endtask

  //--------------------------------------------------------------------------
  // Results held in egress by res_ready stalls
  //--------------------------------------------------------------------------

  // Interface 3 has base 40, so labels 0 to 63 read entries 320 to 383,
  // which pop on every bank
  task automatic program_pop_tables();
    write_space(IFACE_POP, POP_BASE, 64, 1);
    for (int label = 0; label < 64; label++) begin
      write_label(label_index(11'(POP_BASE), 20'(label)), label_word(OP_POP, 20'(stim.word()), 9'(stim.word())));
    end
  endtask

  // res_ready sampled low at the given number of edges, then high again
  task automatic stall_results(int edges);
    ready_low_edges = edges;
    wait (ready_low_edges == 0);
  endtask

  // Descriptors transferred after a stall must keep their bound, because
  // prs_ready is the block's own control. take_result counts every result
  // over its bound among those that saw res_ready high from their transfer.
  task automatic test_stall_latency();
    int misses;
    program_pop_tables();
    phase("a stall of 1 to 8 edges in pop traffic on every bank");
    for (int edges = 1; edges <= 8; edges++) begin
      misses = bound_misses;
      generator = GEN_POP_SPREAD;
      repeat (60) @(posedge clk);
      stall_results(edges);
      repeat (40) @(posedge clk);
      generator = GEN_NONE;
      wait_idle();
      $display("stall of %0d edges: %0d results over their bound", edges, bound_misses - misses);
    end

    program_standard_tables();
    phase("random stalls of 1 to 8 edges, 30% of descriptors on a second pass");
    misses = bound_misses;
    generator = GEN_SECOND_30;
    for (int stall = 0; stall < 150; stall++) begin
      repeat (10 + stim.below(30)) @(posedge clk);
      stall_results(1 + stim.below(8));
    end
    generator = GEN_NONE;
    wait_idle();
    $display("random stalls: %0d results over their bound", bound_misses - misses);
    $display("FIGURE stall_bound_misses %0d", bound_misses);
    check_counters("stalls");
  endtask

  // Every descriptor owns its egress place until its result is transferred,
  // so a long stall holds at most 24 in flight, and STATUS shows that count
  task automatic test_stall_status();
    logic [31:0] status;
    int most;
    program_pop_tables();
    most = 0;
    for (int stall = 0; stall < 3; stall++) begin
      phase($sformatf("stall %0d of 100 edges in pop traffic", stall));
      generator = GEN_POP_SPREAD;
      repeat (60 + stim.below(8)) @(posedge clk);
      ready_mode = READY_LOW;
      repeat (100) begin
        @(posedge clk);
        if (in_flight_count > most) most = in_flight_count;
      end
      wait_apb_idle();
      apb_read(ADDR_STATUS, status);
      if (in_flight_count > most) most = in_flight_count;
      $display("stall %0d: %0d in flight, STATUS %0d", stall, in_flight_count, status[5:0]);
      if (status[5:0] !== 6'(in_flight_count)) begin
        fail($sformatf("STATUS shows %0d in flight while %0d are held by the stall", status[5:0], in_flight_count));
      end
      if (int'(status[5:0]) > EGRESS_PLACES) begin
        fail($sformatf("STATUS shows %0d in flight, over the %0d egress places", status[5:0], EGRESS_PLACES));
      end
      ready_mode = READY_HIGH;
      generator = GEN_NONE;
      wait_idle();
    end
    $display("FIGURE stall_in_flight %0d", most);
    if (most > EGRESS_PLACES) begin
      fail($sformatf("%0d descriptors in flight with no result transferred, over the %0d egress places", most,
                     EGRESS_PLACES));
    end
    check_counters("long stalls");
  endtask

  // Under sustained backpressure each result must leave after a bounded
  // number of others. A result waiting in egress can be passed only by
  // results that reached egress before it became due, and those hold at most
  // the egress places and the output and skid registers.
  task automatic test_stall_order();
    program_standard_tables();
    program_pop_tables();
    passed_most = 0;
    phase("res_ready in 10% of cycles");
    ready_mode = READY_RANDOM;
    ready_percent = 10;
    generator = GEN_SECOND_30;
    repeat (3000) @(posedge clk);
    phase("res_ready in 30% of cycles");
    ready_percent = 30;
    repeat (3000) @(posedge clk);
    generator = GEN_NONE;
    ready_mode = READY_HIGH;
    wait_idle();
    $display("FIGURE stall_passed_most %0d", passed_most);
    check_egress_order("sustained backpressure");
    check_counters("sustained backpressure");
  endtask

  //--------------------------------------------------------------------------
  // Heavy recirculation
  //--------------------------------------------------------------------------

  // Both lanes offered in every cycle, most descriptors naming a context in
  // entry 0 and many again in entry 1, on a few banks. Traffic restarts from
  // an idle engine in every round, because admission knows least about the
  // descriptors it takes before the first of them is read.
  task automatic test_heavy_recirc();
    int worst[4];
    int results[4];
    string banks;
    program_standard_tables();
    stim.heavy_mix();
    banks = "";
    foreach (stim.heavy_banks[k]) banks = {banks, $sformatf(" %0d", stim.heavy_banks[k])};
    $display("mix: %0d%% with a context in entry 0, %0d%% of those again in entry 1, banks%s",
             stim.heavy_context_percent, stim.heavy_third_percent, banks);
    for (int round = 0; round < 10; round++) begin
      phase($sformatf("round %0d", round));
      run_traffic(GEN_HEAVY_RECIRC, 100 + stim.below(150));
      wait_idle();
    end
    worst = '{0, 0, 0, 0};
    results = '{0, 0, 0, 0};
    foreach (latency_of[id]) begin
      if (passes_of.exists(id) && passes_of[id] >= 1 && passes_of[id] <= 3) begin
        results[passes_of[id]]++;
        if (latency_of[id] > worst[passes_of[id]]) worst[passes_of[id]] = int'(latency_of[id]);
      end
    end
    for (int passes = 1; passes <= 3; passes++) begin
      $display("%0d-pass results: %0d, largest latency %0d (bound %0d)", passes, results[passes], worst[passes],
               11 + 9 * (passes - 1));
    end
    if (results[3] == 0) fail("no three-pass descriptor finished");
    check_counters("heavy recirculation");
  endtask

  //--------------------------------------------------------------------------
  // Recirculation lane runs
  //--------------------------------------------------------------------------

  task automatic program_lane_tables(bit spread);
    write_space(IFACE_POP, POP_BASE, 64, 'h11);
    write_context(LANE_CONTEXT, context_word(LANE_CONTEXT_BASE, 64, 'h12, 1));
    write_context(LANE_DEEP_CONTEXT, context_word(LANE_DEEP_BASE, 64, 'h13, 1));
    for (int label = 0; label < 64; label++) begin
      if (label < 32) begin
        write_label(label_index(11'(POP_BASE), 20'(label)), label_word(OP_POP, 20'(stim.word()), 9'(stim.word())));
        write_label(label_index(11'(LANE_CONTEXT_BASE), 20'(label)), label_word(OP_SWAP, 20'(stim.word()), 9'(stim.word())));
      end else begin
        write_label(label_index(11'(POP_BASE), 20'(label)), stim.context_entry_word(LANE_CONTEXT));
        write_label(label_index(11'(LANE_CONTEXT_BASE), 20'(label)), stim.context_entry_word(LANE_DEEP_CONTEXT));
      end
      write_label(label_index(11'(LANE_DEEP_BASE), 20'(label)), label_word(OP_SWAP, 20'(stim.word()), 9'(stim.word())));
    end
    if (spread) begin
      write_space(IFACE_LANE_SPREAD, LANE_SPREAD_BASE, 64, 'h14);
      for (int k = 0; k < 32; k++) begin
        write_context(LANE_SPREAD_CONTEXT + k, context_word(LANE_CONTEXT_BASE, 64, 'h20 + k, 1));
        write_label(label_index(11'(LANE_SPREAD_BASE), 20'(k)), label_word(OP_POP, 20'(stim.word()), 9'(stim.word())));
        write_label(label_index(11'(LANE_SPREAD_BASE), 20'(32 + k)), stim.context_entry_word(LANE_SPREAD_CONTEXT + k));
      end
    end
  endtask

  // Offered cycles and transfers, counted while lane_counting is set
  bit lane_counting = 0;
  longint lane_offered = 0;
  longint lane_taken = 0;

  always @(posedge clk) begin : lane_offer_count
    if (lane_counting && checks_on && prs_valid != 2'b00) begin
      lane_offered++;
      if (prs_ready === 1'b1) lane_taken += $countones(prs_valid);
    end
  end

  function automatic void lane_count_start();
    lane_offered = 0;
    lane_taken = 0;
    lane_counting = 1;
  endfunction

  function automatic real lane_rate();
    return (lane_offered > 0) ? real'(lane_taken) / real'(lane_offered) : 0.0;
  endfunction

  // Beats of two, behind the beats already queued
  task automatic offer_pops(int beats);
    descriptor_t first;
    descriptor_t second;
    int first_id;
    int second_id;
    for (int k = 0; k < beats; k++) begin
      first = stim.lane_pop();
      second = stim.lane_pop();
      offers.pair(first, second, first_id, second_id);
    end
  endtask

  // count stacks of two passes, or three in third_percent of them; an odd count ends beside a pop
  task automatic offer_recirculated(int count, int third_percent, int bank, bit spread);
    descriptor_t first;
    descriptor_t second;
    int first_id;
    int second_id;
    for (int k = 0; k < count; k += 2) begin
      first = stim.lane_recirculated(stim.chance(third_percent) ? 3 : 2, bank, spread);
      if (k + 1 < count) second = stim.lane_recirculated(stim.chance(third_percent) ? 3 : 2, bank, spread);
      else second = stim.lane_pop();
      offers.pair(first, second, first_id, second_id);
    end
  endtask

  task automatic offer_mixed(int beats, int second_percent, int third_percent);
    descriptor_t first;
    descriptor_t second;
    int first_id;
    int second_id;
    for (int k = 0; k < beats; k++) begin
      first = stim.lane_mixed(second_percent, third_percent);
      second = stim.lane_mixed(second_percent, third_percent);
      offers.pair(first, second, first_id, second_id);
    end
  endtask

  task automatic wait_offers_low();
    while (offers.size() >= 4) @(posedge clk);
  endtask

  // Worst latency by passes over ids first_id to last_id - 1, as FIGURE lines or as a plain line. A switch is a
  // stack that recirculates right after a pop, transferred while an earlier pop is still in flight.
  function automatic int lane_summary(string name, int first_id, int last_id, bit figures, bit three_expected,
                                      bit switch_expected);
    int worst[4];
    int results[4];
    longint pops_done;
    int switches;
    int previous_passes;
    worst = '{0, 0, 0, 0};
    results = '{0, 0, 0, 0};
    pops_done = -1;
    switches = 0;
    previous_passes = 0;
    for (int id = first_id; id < last_id; id++) begin
      if (!passes_of.exists(id)) begin
        fail($sformatf("%s: descriptor %0d has no result", name, id));
      end else begin
        int passes;
        passes = passes_of[id];
        if (result_of[id].exception !== 1'b0) fail($sformatf("%s: descriptor %0d ended with %s", name, id, describe(result_of[id])));
        if (passes >= 1 && passes <= 3) begin
          results[passes]++;
          if (latency_of[id] > worst[passes]) worst[passes] = int'(latency_of[id]);
        end
        if (passes == 1) begin
          if (accepted_of[id] + latency_of[id] > pops_done) pops_done = accepted_of[id] + latency_of[id];
        end else if (previous_passes == 1 && accepted_of[id] < pops_done) begin
          switches++;
        end
        previous_passes = passes;
      end
    end
    if (figures) begin
      $display("FIGURE %s_one_pass_worst %0d", name, worst[1]);
      $display("FIGURE %s_two_pass_worst %0d", name, worst[2]);
      if (three_expected) $display("FIGURE %s_three_pass_worst %0d", name, worst[3]);
    end
    $display("%s: %0d, %0d and %0d results of one, two and three passes, largest latencies %0d, %0d and %0d (bounds 11, 20 and 29), %0d switches",
             name, results[1], results[2], results[3], worst[1], worst[2], worst[3], switches);
    if (results[2] == 0) fail($sformatf("%s: no two-pass result", name));
    if (three_expected && results[3] == 0) fail($sformatf("%s: no three-pass result", name));
    if (switch_expected && switches == 0) fail($sformatf("%s: no stack recirculated while pops were in flight", name));
    return switches;
  endfunction

  // From an idle block, 60 beats of pops, then 16 stacks whose entry 0 names
  // context 9 and whose entry 1 swaps there, then pops. The first pops'
  // count of 2 lets admission expect a second pass that is never made, and
  // the 16 all make it.
  task automatic test_lane_switch();
    int first_id;
    int switch_ids[$];
    string text;
    descriptor_t pair[2];
    int ids[2];
    program_lane_tables(0);
    wait_idle();
    repeat (20) @(posedge clk);
    first_id = offers.next_id;
    stim.lane_number = 0;
    lane_count_start();
    offer_pops(60);
    for (int beat = 0; beat < 8; beat++) begin
      for (int lane = 0; lane < 2; lane++) begin
        int n;
        n = stim.lane_number;
        pair[lane] = stim.lane_stack(IFACE_POP, 2, 8 * (4 + n % 4) + n % 8, 8 * (n % 4) + (n + 3) % 8, stim.below(64));
      end
      offers.pair(pair[0], pair[1], ids[0], ids[1]);
      switch_ids.push_back(ids[0]);
      switch_ids.push_back(ids[1]);
    end
    offer_pops(40);
    wait_idle();
    lane_counting = 0;

    text = "";
    foreach (switch_ids[k]) begin
      int id;
      id = switch_ids[k];
      text = {text, (k > 0) ? "," : "", latency_of.exists(id) ? $sformatf("%0d", latency_of[id]) : "none"};
      if (!passes_of.exists(id) || passes_of[id] != 2) fail($sformatf("stack %0d of the switch made no second pass", k));
    end
    $display("two-pass latencies in transfer order: %s", text);
    $display("FIGURE lane_switch_latencies %s", text);
    void'(lane_summary("lane_switch", first_id, offers.next_id, 1, 0, 1));
    $display("FIGURE lane_switch_per_cycle %0.3f", lane_rate());
    check_counters("lane switch");
  endtask

  // Rounds of 60 beats of pops, 2 to 24 stacks of two or three passes with
  // labels on any bank, and pops again, half of them from an idle block
  task automatic test_lane_switch_random();
    int first_id;
    program_lane_tables(0);
    first_id = offers.next_id;
    lane_count_start();
    for (int round = 0; round < 40; round++) begin
      int count;
      int third_percent;
      if (stim.chance(50)) wait_idle();
      else wait_offers_low();
      count = 2 + stim.below(23);
      third_percent = 50 * stim.below(3);
      phase($sformatf("round %0d: %0d stacks, %0d%% of them on three passes", round, count, third_percent));
      offer_pops(60);
      offer_recirculated(count, third_percent, -1, 0);
      offer_pops(20 + stim.below(41));
    end
    wait_idle();
    lane_counting = 0;
    void'(lane_summary("lane_switch_random", first_id, offers.next_id, 1, 1, 1));
    $display("FIGURE lane_switch_random_per_cycle %0.3f", lane_rate());
    check_counters("lane switch rounds");
  endtask

  // Rounds of 40 to 100 beats of pops and 4 to 34 beats of stacks that all
  // make two passes, or all three
  task automatic test_lane_rounds();
    int first_id;
    program_lane_tables(0);
    first_id = offers.next_id;
    lane_count_start();
    for (int round = 0; round < 30; round++) begin
      int pops;
      int beats;
      int passes;
      wait_offers_low();
      pops = 40 + stim.below(61);
      beats = 4 + stim.below(31);
      passes = 2 + stim.below(2);
      phase($sformatf("round %0d: %0d beats of pops, %0d beats of %0d passes", round, pops, beats, passes));
      offer_pops(pops);
      offer_recirculated(2 * beats, (passes == 3) ? 100 : 0, -1, 0);
    end
    offer_pops(40);
    wait_idle();
    lane_counting = 0;
    void'(lane_summary("lane_rounds", first_id, offers.next_id, 1, 1, 1));
    $display("FIGURE lane_rounds_per_cycle %0.3f", lane_rate());
    check_counters("lane rounds");
  endtask

  // Bursts of 16 to 64 stacks that all recirculate, on context 9 or on
  // contexts 64 to 95, on one bank or every bank, after an idle gap or pops
  task automatic test_recirc_bursts();
    int first_id;
    program_lane_tables(1);
    first_id = offers.next_id;
    lane_count_start();
    for (int burst = 0; burst < 30; burst++) begin
      int count;
      int third_percent;
      int bank;
      bit spread;
      wait_offers_low();
      count = 16 + stim.below(49);
      third_percent = 50 * stim.below(3);
      bank = stim.chance(50) ? stim.below(8) : -1;
      spread = stim.chance(50);
      if (stim.chance(50)) begin
        wait_idle();
        offers.idle(stim.below(40));
      end else begin
        offer_pops(20 + stim.below(61));
      end
      phase($sformatf("burst %0d: %0d stacks, %0d%% on three passes, %s, %s", burst, count, third_percent,
                      (bank < 0) ? "every bank" : $sformatf("bank %0d", bank), spread ? "contexts 64 to 95" : "context 9"));
      offer_recirculated(count, third_percent, bank, spread);
    end
    wait_idle();
    lane_counting = 0;
    void'(lane_summary("recirc_bursts", first_id, offers.next_id, 1, 1, 0));
    $display("FIGURE recirc_bursts_per_cycle %0.3f", lane_rate());
    check_counters("recirculation bursts");
  endtask

  // Two context writes back to back: both are queued before the first starts
  task automatic context_write_pair(int first, int second);
    int ids[2];
    int numbers[2];
    logic [31:0] rdata;
    bit error;
    bit abandoned;
    numbers = '{first, second};
    for (int k = 0; k < 2; k++) begin
      ids[k] = apb.submit(1, context_address(numbers[k]), model.latest(TABLE_CONTEXT, numbers[k]).value);
    end
    apb_issued = ids[1];
    wait (apb_completed >= ids[1]);
    for (int k = 0; k < 2; k++) begin
      apb.take(ids[k], rdata, error, abandoned);
      if (error || abandoned) fail($sformatf("context write to %0d failed", numbers[k]));
    end
  endtask

  // One flipped bit, of the 39 stored, in the entry's own word
  task automatic flip_one_bit(int index);
    int flip;
    flip = stim.below(39);
    if (flip < 32) apb_write(ADDR_INJECT_DATA, 32'd1 << flip);
    else apb_write(ADDR_INJECT_CHECK, 32'd1 << (flip - 32));
    write_label(index, model.latest(TABLE_LABEL, index).value);
  endtask

  // Random mixes of second and third passes, then context writes in pairs
  // under second passes, then a single-bit error in every label entry read
  int context_pairs = 0;
  bit context_writing = 0;
  bit context_writer_done = 0;

  task automatic test_lane_mixes();
    int first_id;
    int part_id;
    program_lane_tables(0);
    first_id = offers.next_id;

    phase("random mixes");
    lane_count_start();
    for (int mix = 0; mix < 12; mix++) begin
      int second_percent;
      int third_percent;
      int beats;
      wait_offers_low();
      if (stim.chance(25)) wait_idle();
      second_percent = stim.below(101);
      third_percent = stim.below(101);
      beats = 60 + stim.below(141);
      phase($sformatf("mix %0d: %0d beats, %0d%% later passes, %0d%% of them third passes", mix, beats,
                      second_percent, third_percent));
      offer_mixed(beats, second_percent, third_percent);
    end
    wait_idle();
    lane_counting = 0;
    void'(lane_summary("random mixes", first_id, offers.next_id, 0, 1, 0));
    $display("FIGURE lane_mixes_random_per_cycle %0.3f", lane_rate());

    // Contexts 9 and 10 rewritten unchanged, so that results stay predictable
    phase("context writes in pairs, 80% second passes");
    part_id = offers.next_id;
    context_pairs = 0;
    context_writing = 1;
    context_writer_done = 0;
    lane_count_start();
    fork
      begin
        while (context_writing) begin
          int first;
          first = stim.chance(50) ? LANE_CONTEXT : LANE_DEEP_CONTEXT;
          context_write_pair(first, stim.chance(50) ? LANE_CONTEXT : LANE_DEEP_CONTEXT);
          context_pairs++;
          repeat (stim.below(40)) @(posedge clk);
        end
        context_writer_done = 1;
      end
    join_none
    offer_mixed(1500, 80, 15);
    while (offers.size() > 0) @(posedge clk);
    context_writing = 0;
    wait (context_writer_done);
    wait_idle();
    lane_counting = 0;
    $display("context write pairs: %0d", context_pairs);
    if (context_pairs == 0) fail("no context write pair during the traffic");
    void'(lane_summary("context writes in pairs", part_id, offers.next_id, 0, 1, 0));
    $display("FIGURE lane_mixes_writes_per_cycle %0.3f", lane_rate());

    // Every entry that a lookup reads holds one flipped bit, which is corrected and counted
    phase("single-bit errors in every label entry read");
    for (int label = 0; label < 64; label++) begin
      flip_one_bit(label_index(11'(POP_BASE), 20'(label)));
      flip_one_bit(label_index(11'(LANE_CONTEXT_BASE), 20'(label)));
      flip_one_bit(label_index(11'(LANE_DEEP_BASE), 20'(label)));
    end
    part_id = offers.next_id;
    lane_count_start();
    for (int mix = 0; mix < 4; mix++) begin
      wait_offers_low();
      offer_mixed(150, 40 + 20 * mix, 50);
    end
    wait_idle();
    lane_counting = 0;
    void'(lane_summary("single-bit errors", part_id, offers.next_id, 0, 1, 0));
    $display("FIGURE lane_mixes_ecc_per_cycle %0.3f", lane_rate());
    $display("FIGURE lane_mixes_ecc_fixed %0d", model.ecc_fixed);
    if (model.ecc_fixed == 0) fail("no single-bit error was corrected");

    void'(lane_summary("lane_mixes", first_id, offers.next_id, 1, 1, 0));
    check_counters("lane mixes");
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  // Random pins without reset, so that the first reset starts from a random state
  task automatic scramble(bit core, bit apb, int cycles);
    if (core) scrambling = 1;
    if (core) ready_mode = READY_RANDOM;
    for (int k = 0; k < cycles; k++) begin
      @(posedge clk);
      if (apb && k % 11 == 0) begin
        // Reads only, so that no table or register changes
        #(0.1);
        apb_psel = 1'(stim.word());
        apb_penable = 1'(stim.word());
        apb_pwrite = 1'b0;
        apb_paddr = 18'(stim.word());
      end
    end
    scrambling = 0;
    ready_mode = READY_HIGH;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // A lookup whose result shows the target entry
  function automatic descriptor_t target_lookup(table_t which);
    if (which == TABLE_LABEL) return stim.build(IFACE_MAIN, 1, 200);
    return stim.build(IFACE_SWEEP, 1, MAIN_ACTION + stim.below(48));
  endfunction

  // Settle the model after a write whose fate a reset left open
  function automatic void settle_write(table_t which, int index, logic [31:0] old_value, logic [31:0] new_value,
                                       logic [31:0] seen, bit may_be_lost, string what);
    version_t latest;
    latest = model.latest(which, index);
    if (model.write_pending(which, index)) begin
      if (seen === new_value) model.write_close(which, index, 1, cycle);
      else if (seen === old_value) model.write_close(which, index, 0, cycle);
      else fail($sformatf("%s: read %h, neither the old %h nor the new %h", what, seen, old_value, new_value));
    end else if (seen !== latest.value) begin
      if (may_be_lost && seen === old_value && latest.value === new_value) begin
        model.take_back_last(which, index);
      end else begin
        fail($sformatf("%s: read %h, expected %h", what, seen, latest.value));
      end
    end
  endfunction

  // Outcomes of the transfers in a reset sweep
  int sweep_completed = 0;
  int sweep_refused = 0;
  int sweep_abandoned = 0;

  // One access with a reset at a given clk cycle of its crossing; then the
  // first access after the reset, a counter read and a lookup of the entry
  task automatic reset_in_crossing(int kind, bit write, int offset, table_t which);
    logic [17:0] address;
    int index;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] seen;
    bit error;
    bit abandoned;
    int id;

    index = (which == TABLE_LABEL) ? label_index(MAIN_BASE, 20'd200) : IFACE_SWEEP;
    address = (which == TABLE_LABEL) ? label_address(index) : space_address(index);
    old_value = model.latest(which, index).value;
    new_value = (which == TABLE_LABEL) ? stim.action_word() : space_word(MAIN_BASE, 4096, stim.below(128));

    // An exception result, so that a stale counter would show
    if (kind != RESET_APB) begin
      void'(offers.single(stim.build(IFACE_MAIN, 0, 16)));
      wait_idle();
    end

    fork
      apb_access(write, address, new_value, rdata, error, abandoned);
      begin
        @(apb_setup_event);
        repeat (offset) @(posedge clk);
        #(stim.fraction() * period_ns);
        case (kind)
          RESET_CORE: pulse_core_reset(4);
          RESET_APB: pulse_apb_reset(4);
          default: pulse_both_resets();
        endcase
      end
    join
    if (abandoned) sweep_abandoned++;
    else if (error) sweep_refused++;
    else sweep_completed++;

    if (kind == RESET_CORE && abandoned) fail("a core reset abandoned an APB transfer");
    if (kind == RESET_APB && error) fail($sformatf("APB reset at offset %0d: transfer ended with PSLVERR", offset));
    if (!write && !error && !abandoned && rdata !== table_read_value(address)) begin
      fail($sformatf("read across a reset at offset %0d returned %h, expected %h", offset, rdata, table_read_value(address)));
    end

    // First access after the reset: it must work normally
    apb_access(0, address, '0, seen, error, abandoned);
    if (error || abandoned) begin
      fail($sformatf("%s reset at offset %0d: the first access after it failed", kind == RESET_CORE ? "core" :
                     kind == RESET_APB ? "APB" : "double", offset));
    end else if (write) begin
      settle_write(which, index, old_value, new_value, seen, kind == RESET_BOTH,
                   $sformatf("write with a reset at offset %0d", offset));
    end else if (seen !== table_read_value(address)) begin
      fail($sformatf("read after a reset at offset %0d returned %h", offset, seen));
    end
    if (kind != RESET_APB) begin
      apb_read_expect(ADDR_EXCEPTION + 4, 32'(model.exceptions[1]), '1, $sformatf("EXCEPTION[1] after a reset at offset %0d", offset));
    end

    // Both copies of a space entry, or the label entry, through lookups
    if (which == TABLE_LABEL) begin
      id = offers.single(target_lookup(which));
    end else begin
      int first;
      int second;
      offers.pair(target_lookup(which), target_lookup(which), first, second);
    end
    wait_idle();
  endtask

  task automatic sweep_crossing(int kind);
    longint span;
    logic [31:0] data;
    write_label(label_index(MAIN_BASE, 20'd200), stim.action_word());
    write_space(IFACE_SWEEP, MAIN_BASE, 4096, 'h41);
    for (int write = 0; write < 2; write++) begin
      // Length of an undisturbed transfer, in clk cycles
      if (write) write_label(label_index(MAIN_BASE, 20'd200), stim.action_word());
      else apb_read(label_address(label_index(MAIN_BASE, 20'd200)), data);
      span = apb_done_cycle - apb_setup_cycle;
      sweep_completed = 0;
      sweep_refused = 0;
      sweep_abandoned = 0;
      for (int offset = 0; offset <= span + 24; offset++) begin
        reset_in_crossing(kind, write[0], offset, (offset % 2) ? TABLE_SPACE : TABLE_LABEL);
      end
      $display("%s sweep over %0d offsets: %0d completed, %0d with PSLVERR, %0d abandoned", write ? "write" : "read",
               span + 25, sweep_completed, sweep_refused, sweep_abandoned);
    end
  endtask

  // Resets at random points of mixed traffic, each followed at once by an access
  task automatic resets_in_traffic(int kind, int count);
    int lengths[6] = '{4, 4, 5, 9, 30, 4};
    for (int k = 0; k < count; k++) begin
      logic [31:0] data;
      generator = GEN_MIXED;
      repeat (150 + stim.below(200)) @(posedge clk);
      background_pause = 1;
      #(stim.fraction() * period_ns);
      case (kind)
        RESET_CORE: pulse_core_reset(lengths[k % 6]);
        RESET_APB: pulse_apb_reset(lengths[k % 6]);
        default: pulse_both_resets();
      endcase
      wait (presetn === 1'b1 && rst_n === 1'b1);
      read_table_expect(label_address(label_index(MAIN_BASE, 20'(MAIN_ACTION + k))), "first access after a reset");
      background_pause = 0;
      repeat (100) @(posedge clk);
    end
    generator = GEN_NONE;
    wait_idle();
  endtask

  task automatic test_core_reset();
    int id;
    logic [31:0] data;
    logic [31:0] old_value;
    bit error;
    bit abandoned;
    int index;

    program_standard_tables();
    resets_in_traffic(RESET_CORE, 6);
    check_counters("after core resets in traffic");

    // A long core reset: offers are refused and APB transfers end in PSLVERR
    index = label_index(MAIN_BASE, 20'd21);
    old_value = table_read_value(label_address(index));
    generator = GEN_MIXED;
    repeat (100) @(posedge clk);
    fork
      pulse_core_reset(600);
      begin
        repeat (30) @(posedge clk);
        apb_access(1, label_address(index), ~old_value, data, error, abandoned);
        if (!error) fail("write during a core reset ended without PSLVERR");
        apb_access(0, label_address(index), '0, data, error, abandoned);
        if (!error || data !== 32'd0) fail("read during a core reset ended without PSLVERR, or with data");
        apb_access(0, ADDR_ID, '0, data, error, abandoned);
        if (!error) fail("ID read during a core reset ended without PSLVERR");
      end
    join
    generator = GEN_NONE;
    read_table_expect(label_address(index), "entry written during a core reset");
    check_counters("after a long core reset");

    sweep_crossing(RESET_CORE);
    check_counters("after the core reset sweep");
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    program_standard_tables();

    // Lookups go on through APB resets, with transfers in progress
    background_kind = 2;
    background_on = 1;
    fork
      background_apb();
    join_none
    resets_in_traffic(RESET_APB, 6);
    background_on = 0;
    background_pause = 0;
    wait_apb_idle();
    check_counters("after APB resets in traffic");

    // No transfer completes while the APB side is held in reset
    apb_hold = 1;
    wait_apb_idle();
    @(posedge pclk);
    #(2.5) presetn = 1'b0;
    apb_resets++;
    for (int edge_number = 1; edge_number <= 10; edge_number++) begin
      @(posedge pclk);
      if (edge_number >= 6 && apb_pready === 1'b1) fail("an APB transfer completed while presetn was low");
      #(1.0);
      if (edge_number == 3) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = ADDR_ID;
      end
      if (edge_number == 4) apb_penable = 1'b1;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(posedge pclk);
    #(3.0) presetn = 1'b1;
    apb_hold = 0;
    apb_read_expect(ADDR_ID, ID_VALUE, '1, "first access after a long APB reset");

    sweep_crossing(RESET_APB);
    check_counters("after the APB reset sweep");
  endtask

  task automatic test_both_resets();
    program_standard_tables();
    resets_in_traffic(RESET_BOTH, 4);
    check_counters("after double resets in traffic");
    sweep_crossing(RESET_BOTH);
    check_counters("after the double reset sweep");
  endtask

  //--------------------------------------------------------------------------
  // Short run for the four-state simulation
  //--------------------------------------------------------------------------

  task automatic test_xcheck();
    int id;
    write_space(IFACE_MAIN, MAIN_BASE, 4096, PAGE_MAIN);
    write_label(label_index(MAIN_BASE, 20'd16), stim.action_word());
    write_label(label_index(MAIN_BASE, 20'd17), stim.context_entry_word(2));
    write_context(2, context_word(BASE_A, 4096, 'h0A, 1));
    write_label(label_index(11'(BASE_A), 20'd18), stim.action_word());
    send_alone(stim.build(IFACE_MAIN, 1, 16), id);
    send_alone(stim.build(IFACE_MAIN, 2, 17, 18), id);
    apb_read_expect(ADDR_ID, ID_VALUE, '1, "ID");
  endtask

  //--------------------------------------------------------------------------
  // Run
  //--------------------------------------------------------------------------

  function automatic void read_settings();
    real value;
    int unsigned text_hash;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    pclk_offset_ns = 3.7137 + 0.0731 * real'(seed % 53);
    text_hash = 32'h811c9dc5;
    for (int k = 0; k < test_name.len(); k++) text_hash = (text_hash ^ 32'(test_name[k])) * 32'h01000193;
    stim = new(text_hash ^ (seed * 32'h9e3779b9));
  endfunction

  initial begin : main
    read_settings();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // A run starts with both resets at their minimum lengths, except where a
    // reset test first scrambles the state through the ports
    if (test_name == "both_resets" || test_name == "core_reset") rst_n = 1'b1;
    if (test_name == "both_resets" || test_name == "apb_reset") presetn = 1'b1;
    core_window = !rst_n;
    fork
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      begin
        #(pclk_offset_ns);
        forever begin
          pclk = 1'b1;
          #5.0;
          pclk = 1'b0;
          #5.0;
        end
      end
      begin
        #2000000.0;
        stop_run("watchdog: the run took over 2 ms of simulated time");
      end
    join_none

    if (test_name == "both_resets") begin
      scramble(1, 1, 300);
      pulse_both_resets();
    end else begin
      fork
        if (!rst_n) begin
          #(4.2 * period_ns);
          core_reset_rises();
        end else begin
          scramble(1, 0, 200);
          pulse_core_reset(4);
        end
        if (!presetn) begin
          #(pclk_offset_ns + 33.0);
          presetn = 1'b1;
        end else begin
          scramble(0, 1, 300);
          @(posedge pclk);
          #(1.7) pulse_apb_reset(4);
        end
      join
    end
    wait (checks_on && apb_checks_on);
    driver_on = 1;
    print_figures = 1;

    case (test_name)
      "workload": test_workload();
      "backpressure": begin
        print_figures = 0;
        test_backpressure();
      end
      "ecc": test_ecc();
      "exceptions": test_exceptions();
      "latency": test_latency();
      "collisions": test_collisions();
      "burst": test_burst();
      "lane_yield": test_lane_yield();
      "lane_yield_both": test_lane_yield_both();
      "lane_yield_held": test_lane_yield_held();
      "lane_yield_other": test_lane_yield_other();
      "forced_write": test_forced_write();
      "table_wait": begin
        print_figures = 0;
        test_table_wait();
      end
      "egress": test_egress();
      "recirc_wait": test_recirc_wait();
      "retry_alone": test_retry_alone();
      "stall_latency": test_stall_latency();
      "stall_status": begin
        print_figures = 0;
        test_stall_status();
      end
      "stall_order": begin
        print_figures = 0;
        test_stall_order();
      end
      "heavy_recirc": test_heavy_recirc();
      "lane_switch": test_lane_switch();
      "lane_switch_random": test_lane_switch_random();
      "lane_rounds": test_lane_rounds();
      "recirc_bursts": test_recirc_bursts();
      "lane_mixes": test_lane_mixes();
      "shared_entry1": test_shared_entry1();
      "final_flood": test_final_flood();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "xcheck": test_xcheck();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    generator = GEN_NONE;
    wait_idle();
    $display("%0d descriptors accepted, %0d results, %0d core resets, %0d APB resets", accepted_total, results_total,
             core_resets, apb_resets);
    if (arbiter_monitor_on) begin
      $display("bank conflicts of a recirculated pass and a new pass in its cycle 2: %0d went to the recirculated pass, %0d to the new pass, %0d to neither",
               conflicts_to_recirculated, conflicts_to_new, conflicts_to_neither);
      if (conflicts_to_new > 0) begin
        fail($sformatf("a new pass in its cycle 2 took the bank from a recirculated pass %0d times", conflicts_to_new));
      end
      $display("banks asked for by passes of different due cycles: %0d went first to a recirculated pass, %0d to a new pass",
               due_order_to_recirculated, due_order_to_new);
      $display("bank grants against the arbitration order: %0d", order_errors);
      $display("cycles with a recirculated pass due first and alone ahead of a new lane's retry pass: %s", ahead_summary());
      $display("banks left unused although a pass still asked: %0d first in new lanes (%0d with another pass asking), %0d in recirculation lanes (%0d)",
               lane_yields[0], lane_yields_blocking[0], lane_yields[1], lane_yields_blocking[1]);
      $display("banks passed on by a fresh pass first by the order that gave its lane to its retry pass: %0d in new lanes, %0d in recirculation lanes",
               yields_passed_on[0], yields_passed_on[1]);
      if (order_errors > 0) begin
        fail($sformatf("%0d bank grants against the arbitration order", order_errors));
      end
      if (lane_yields[0] + lane_yields[1] > 0) begin
        fail($sformatf("%0d banks left unused although a pass still asked", lane_yields[0] + lane_yields[1]));
      end
    end
    if (print_figures) begin
      $display("FIGURE first_pass_latency %0d", max_first_pass);
      if (multi_pass_results > 0) begin
        $display("FIGURE recirc_latency %0.2f", max_recirc);
      end else begin
        fail("no multi-pass descriptor finished with res_ready high");
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
