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
  localparam int IFACE_MAIN = 1;
  localparam int IFACE_NARROW = 2;
  localparam int IFACE_OTHER = 3;
  localparam int IFACE_BURST = 4;
  localparam int IFACE_SWEEP = 5;
  localparam int MAIN_BASE = 64;
  localparam int OTHER_BASE = 1024;
  localparam int BURST_BASE = 1280;
  localparam int BASE_A = 512;
  localparam int BASE_B = 640;
  localparam int NARROW_LIMIT = 40;
  localparam int PAGE_MAIN = 'h05;
  localparam int PAGE_NARROW = 'h06;
  localparam int PAGE_OTHER = 'h07;
  localparam int PAGE_BURST = 'h08;

  // Main space labels: 16..63 actions, 64..79 contexts 2 and 3, 80..87 the
  // invalid context 4, 88..95 invalid and reserved ops. Context spaces:
  // 16..31 actions, 32..39 context 5, whose pass-3 lookup faults.
  localparam int MAIN_ACTION = 16;
  localparam int MAIN_CONTEXT = 64;
  localparam int MAIN_INVALID_CONTEXT = 80;
  localparam int MAIN_BAD_OP = 88;
  localparam int INNER_ACTION = 16;
  localparam int INNER_CONTEXT = 32;

  // Descriptor mixes
  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_MIXED = 2;
  localparam int GEN_ONE_BANK = 3;
  localparam int GEN_ONE_LABEL = 4;
  localparam int GEN_CONTEXT_BURST = 5;
  localparam int GEN_DEEP_BURST = 6;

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

    function int single(descriptor_t descriptor);
      beat_t beat;
      beat = make(2'b01, descriptor, descriptor);
      beats.push_back(beat);
      return beat.id0;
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

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h2545f491 : seed;
      hot_bank = 0;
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
    function descriptor_t workload();
      if (below(4) == 0) return two_pass_main();
      return one_pass_main();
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
      if (kind < 96) return build(IFACE_MAIN, 1, MAIN_CONTEXT + below(16));
      if (kind < 97) return build(IFACE_MAIN, count_at_least(3), MAIN_CONTEXT + below(16), INNER_CONTEXT + below(8),
                                  INNER_CONTEXT + below(8));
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

    function descriptor_t generated(int kind);
      case (kind)
        GEN_WORKLOAD: return workload();
        GEN_MIXED: return mixed();
        GEN_ONE_BANK: return one_bank();
        GEN_ONE_LABEL: return build(IFACE_MAIN, count_at_least(1), MAIN_ACTION + hot_bank);
        GEN_CONTEXT_BURST: return build(IFACE_BURST, count_at_least(2), 16 + below(16), INNER_ACTION + below(16));
        default: return three_pass_main();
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
    return ADDR_CONTEXT + 18'(number * 8);
  endfunction


  // Table words behind register addresses
  class register_map;
    static function bit table_address(logic [17:0] address, output table_t which, output int index, output bit upper);
      upper = 0;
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
      if (address >= ADDR_CONTEXT && address < ADDR_CONTEXT + 18'h1000) begin
        which = TABLE_CONTEXT;
        index = int'(address[11:3]);
        upper = address[2];
        return 1;
      end
      return 0;
    endfunction

    // What an APB read of a table word returns
    static function logic [31:0] read_value(lfib_reference model, logic [17:0] address);
      table_t which;
      int index;
      bit upper;
      version_t version;
      void'(table_address(address, which, index, upper));
      version = model.latest(which, index);
      if (which == TABLE_LABEL) return version.value[31:0] ^ version.inject_data;
      if (which == TABLE_CONTEXT && upper) return version.value[63:32];
      return version.value[31:0];
    endfunction
  endclass

  function automatic string describe_descriptor(descriptor_t descriptor);
    return $sformatf("iface %0d count %0d lse %h %h %h %h", descriptor.iface, descriptor.count,
                     descriptor.lse[0], descriptor.lse[1], descriptor.lse[2], descriptor.lse[3]);
  endfunction

endpackage
