// Shared sizes, entry formats and the SEC-DED code of the label table
package lfib_pkg;

  // Sizes
  localparam int NEW_LANES = 2;
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 2048;
  localparam int ROW_BITS = 11;
  localparam int INDEX_BITS = 14;
  localparam int STACK_DEPTH = 4;
  localparam int MAX_PASSES = 3;
  localparam int SLOT_BITS = 6;
  localparam int IFACE_BITS = 8;
  localparam int CONTEXT_BITS = 9;
  localparam int NEXT_HOP_BITS = 16;
  localparam int DATA_BITS = 32;
  localparam int CHECK_BITS = 7;
  localparam int CODE_BITS = DATA_BITS + CHECK_BITS;
  localparam int SCAN_CHAINS = 8;

  // Label space and context entry fields
  localparam int BASE_LSB = 0;
  localparam int LIMIT_LSB = 11;
  localparam int PAGE_LSB = 25;

  typedef struct packed {
    logic [6:0] page;
    logic [13:0] limit;
    logic [10:0] base;
  } space_t;

  // Label entry fields
  typedef enum logic [2:0] {
    OP_INVALID = 3'd0,
    OP_POP = 3'd1,
    OP_SWAP = 3'd2,
    OP_PUSH = 3'd3,
    OP_CONTEXT = 3'd4
  } entry_op_t;

  typedef struct packed {
    logic [2:0] op;
    logic [19:0] label;
    logic [8:0] offset;
  } label_entry_t;

  // Label stack entry
  typedef struct packed {
    logic [19:0] label;
    logic [2:0] tc;
    logic bottom;
    logic [7:0] ttl;
  } lse_t;

  // Exception causes, carried in the result's op field
  localparam logic [2:0] EXC_STACK = 3'd1;
  localparam logic [2:0] EXC_RANGE = 3'd2;
  localparam logic [2:0] EXC_ENTRY = 3'd3;
  localparam logic [2:0] EXC_ECC = 3'd4;
  localparam logic [2:0] EXC_TTL = 3'd5;
  localparam logic [2:0] EXC_CONTEXT = 3'd6;
  localparam logic [2:0] EXC_PASSES = 3'd7;

  // Table access port targets
  localparam logic [1:0] TABLE_LABEL = 2'd0;
  localparam logic [1:0] TABLE_SPACE = 2'd1;
  localparam logic [1:0] TABLE_CONTEXT = 2'd2;

  // SEC-DED column of data bit i: the i-th 7-bit value of weight 3, in
  // increasing order. Check bit j has the column with only bit j set.
  function automatic logic [CHECK_BITS-1:0] secded_column(input int index);
    int found;
    logic [CHECK_BITS-1:0] column;
    found = 0;
    column = '0;
    for (int value = 0; value < 128; value++) begin
      if ($countones(value) == 3) begin
        if (found == index) begin
          column = CHECK_BITS'(value);
        end
        found++;
      end
    end
    return column;
  endfunction

  function automatic logic [CHECK_BITS-1:0] secded_check(input logic [DATA_BITS-1:0] data);
    logic [CHECK_BITS-1:0] check;
    check = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      if (data[i]) begin
        check = check ^ secded_column(i);
      end
    end
    return check;
  endfunction

  // Stored word: check bits above the data
  function automatic logic [CODE_BITS-1:0] secded_encode(input logic [DATA_BITS-1:0] data);
    return {secded_check(data), data};
  endfunction

  // Core sizes
  localparam int CREDITS = 24;
  localparam int CREDIT_BITS = 5;
  localparam int STAMP_BITS = 6;
  localparam int PAGE_BITS = 7;
  localparam int LEFT_BITS = 4;
  localparam int QUEUE_DEPTH = 8;
  localparam int LABEL_BITS = 20;

  // One pass of a descriptor: the entry looked up now and those left for
  // later passes
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [CREDIT_BITS-1:0] credit;
    logic [STAMP_BITS-1:0] stamp;
    logic [1:0] pass;
    logic [2:0] count;
    logic [2:0] cause;
    lse_t lse;
    lse_t [1:0] later;
  } pass_t;

  // A pass with the page of its space, as it moves from the bank to action
  typedef struct packed {
    pass_t desc;
    logic [PAGE_BITS-1:0] page;
  } carried_t;

  // A pass with its space resolved, as it asks for its bank
  typedef struct packed {
    carried_t carried;
    logic [ROW_BITS-1:0] row;
  } lookup_t;

  // A pass waiting for its context entry
  typedef struct packed {
    pass_t desc;
    logic [CONTEXT_BITS-1:0] number;
  } recirc_t;

  // A finished descriptor as egress holds it; lse carries TTL - 1
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic exception;
    logic [2:0] op;
    logic [1:0] push;
    logic [NEXT_HOP_BITS-1:0] next_hop;
    logic [LABEL_BITS-1:0] label;
    lse_t lse;
  } result_t;

  // Stamp a was taken before stamp b; stamps in flight span less than half
  // the counter
  function automatic logic stamp_older(input logic [STAMP_BITS-1:0] a, input logic [STAMP_BITS-1:0] b);
    logic [STAMP_BITS-1:0] difference;
    difference = b - a;
    return (difference != '0) && !difference[STAMP_BITS-1];
  endfunction

  // Read word of the one selected bank
  function automatic logic [CODE_BITS-1:0] bank_word(input logic [BANKS-1:0] select,
                                                     input logic [BANKS-1:0][CODE_BITS-1:0] rdata);
    logic [CODE_BITS-1:0] word;
    word = '0;
    for (int b = 0; b < BANKS; b++) begin
      word = word | (select[b] ? rdata[b] : '0);
    end
    return word;
  endfunction

endpackage
