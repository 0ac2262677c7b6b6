// Reference model of the lookup engine: table images with their write history, and the expected result of a descriptor

package lfib_model;

  // Descriptor as offered on the parser interface
  typedef struct packed {
    logic [3:0][31:0] lse;
    logic [2:0] count;
    logic [7:0] iface;
    logic [5:0] slot;
  } descriptor_t;

  // Result fields as seen at the result interface, slot aside
  typedef struct packed {
    logic exception;
    logic [2:0] op;
    logic [1:0] push;
    logic [1:0][31:0] lse;
    logic [15:0] next_hop;
  } result_t;

  typedef struct {
    result_t result;
    int passes;
    int ecc_fixed;
    int ecc_failed;
    bit predictable;
    string reason;
  } outcome_t;

  typedef enum int {
    TABLE_LABEL = 0,
    TABLE_SPACE = 1,
    TABLE_CONTEXT = 2
  } table_t;

  // Exception causes
  localparam logic [2:0] CAUSE_STACK = 3'd1;
  localparam logic [2:0] CAUSE_RANGE = 3'd2;
  localparam logic [2:0] CAUSE_ENTRY = 3'd3;
  localparam logic [2:0] CAUSE_ECC = 3'd4;
  localparam logic [2:0] CAUSE_TTL = 3'd5;
  localparam logic [2:0] CAUSE_CONTEXT = 3'd6;
  localparam logic [2:0] CAUSE_PASSES = 3'd7;

  // Label entry ops
  localparam logic [2:0] OP_INVALID = 3'd0;
  localparam logic [2:0] OP_POP = 3'd1;
  localparam logic [2:0] OP_SWAP = 3'd2;
  localparam logic [2:0] OP_PUSH = 3'd3;
  localparam logic [2:0] OP_CONTEXT = 3'd4;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // Entry builders
  function automatic logic [31:0] space_word(int base, int limit, int page);
    logic [31:0] word;
    word[10:0] = 11'(base);
    word[24:11] = 14'(limit);
    word[31:25] = 7'(page);
    return word;
  endfunction

  // A context not in use has a limit of 0
  function automatic logic [31:0] context_word(int base, int limit, int page, bit valid);
    return space_word(base, valid ? limit : 0, page);
  endfunction

  function automatic bit context_in_use(logic [31:0] entry);
    return entry[24:11] != '0;
  endfunction

  function automatic logic [31:0] label_word(logic [2:0] op, logic [19:0] label, logic [8:0] offset);
    return {op, label, offset};
  endfunction

  function automatic logic [31:0] context_label_word(int number, logic [8:0] offset = '0);
    return {OP_CONTEXT, 11'd0, 9'(number), offset};
  endfunction

  function automatic logic [31:0] make_lse(logic [19:0] label, logic [2:0] tc, logic bottom, logic [7:0] ttl);
    return {label, tc, bottom, ttl};
  endfunction

  // Entry index of a label in a space; the caller checks the row carry
  function automatic int label_index(logic [10:0] base, logic [19:0] label);
    return (int'(base) + int'(label[13:3])) * 8 + int'(label[2:0]);
  endfunction

  // One stored version of a table entry. A version is in effect from the
  // start of its write transfer (it may be seen) and certainly from the end
  // of that transfer; it stops being seen for certain at the end of the next
  // performed write's transfer.
  typedef struct {
    logic [31:0] value;
    logic [31:0] inject_data;
    logic [6:0] inject_check;
    bit known;
    longint opened;
    longint closed;
  } version_t;

  class entry_history;
    version_t versions[$];

    function new();
      version_t start;
      start.value = '0;
      start.inject_data = '0;
      start.inject_check = '0;
      start.known = 0;
      start.opened = -NEVER;
      start.closed = -NEVER;
      versions.push_back(start);
    endfunction

    // Versions that a lookup living from accepted to finished may have read
    function void candidates(longint accepted, longint finished, ref version_t found[$]);
      found.delete();
      for (int k = 0; k < versions.size(); k++) begin
        bit superseded;
        superseded = 0;
        for (int later = k + 1; later < versions.size(); later++) begin
          if (versions[later].closed != NEVER && accepted >= versions[later].closed + 2) begin
            superseded = 1;
          end
        end
        if (!superseded && versions[k].opened <= finished) begin
          found.push_back(versions[k]);
        end
      end
    endfunction

    function version_t latest();
      for (int k = versions.size() - 1; k >= 0; k--) begin
        if (versions[k].closed != NEVER) begin
          return versions[k];
        end
      end
      return versions[0];
    endfunction

    // Old versions go once a later one has been certain for long enough
    function void prune(longint oldest_in_flight);
      while (versions.size() > 1 && versions[1].closed != NEVER && oldest_in_flight >= versions[1].closed + 2) begin
        void'(versions.pop_front());
      end
    endfunction
  endclass

  class lfib_reference;
    entry_history label_table[int];
    entry_history space_table[int];
    entry_history context_table[int];

    // APB-side registers as the model sees them
    logic [31:0] inject_data;
    logic [6:0] inject_check;

    // Counters, compared only while they are known
    longint unsigned ecc_fixed;
    longint unsigned ecc_failed;
    longint unsigned exceptions[8];
    bit counters_known;

    function new();
      inject_data = '0;
      inject_check = '0;
      clear_counters(1);
    endfunction

    function void clear_counters(bit known);
      ecc_fixed = 0;
      ecc_failed = 0;
      for (int k = 0; k < 8; k++) begin
        exceptions[k] = 0;
      end
      counters_known = known;
    endfunction

    function entry_history history(table_t which, int index);
      case (which)
        TABLE_LABEL: begin
          if (!label_table.exists(index)) label_table[index] = new();
          return label_table[index];
        end
        TABLE_SPACE: begin
          if (!space_table.exists(index)) space_table[index] = new();
          return space_table[index];
        end
        default: begin
          if (!context_table.exists(index)) context_table[index] = new();
          return context_table[index];
        end
      endcase
    endfunction

    // Table writes: opened when the transfer starts, closed when it ends
    function void write_open(table_t which, int index, logic [31:0] value, longint opened);
      version_t next;
      entry_history entry;
      entry = history(which, index);
      next.value = value;
      next.inject_data = (which == TABLE_LABEL) ? inject_data : '0;
      next.inject_check = (which == TABLE_LABEL) ? inject_check : '0;
      next.known = 1;
      next.opened = opened;
      next.closed = NEVER;
      entry.versions.push_back(next);
    endfunction

    // performed = 0 takes the open version back (PSLVERR)
    function void write_close(table_t which, int index, bit performed, longint closed);
      entry_history entry;
      entry = history(which, index);
      for (int k = entry.versions.size() - 1; k >= 0; k--) begin
        if (entry.versions[k].closed == NEVER) begin
          if (performed) begin
            entry.versions[k].closed = closed;
          end else begin
            entry.versions.delete(k);
          end
          break;
        end
      end
      if (performed && which == TABLE_LABEL) begin
        inject_data = '0;
        inject_check = '0;
      end
    endfunction

    // A write reported as performed that a reset lost after all
    function void take_back_last(table_t which, int index);
      entry_history entry;
      entry = history(which, index);
      if (entry.versions.size() > 1) void'(entry.versions.pop_back());
    endfunction

    // Whether a write still waits for its outcome
    function bit write_pending(table_t which, int index);
      entry_history entry;
      entry = history(which, index);
      foreach (entry.versions[k]) begin
        if (entry.versions[k].closed == NEVER) return 1;
      end
      return 0;
    endfunction

    function version_t latest(table_t which, int index);
      return history(which, index).latest();
    endfunction

    function void prune(longint oldest_in_flight);
      foreach (label_table[k]) label_table[k].prune(oldest_in_flight);
      foreach (space_table[k]) space_table[k].prune(oldest_in_flight);
      foreach (context_table[k]) context_table[k].prune(oldest_in_flight);
    endfunction

    // Check bits that a LABEL read leaves in LABEL_CHECK
    function logic [6:0] label_read_check(int index);
      version_t version;
      version = latest(TABLE_LABEL, index);
      return lfib_pkg::secded_check(version.value) ^ version.inject_check;
    endfunction

    // One path through the lookup. At read number k the path takes
    // candidate choice[k] (0 past the end of choice) and records how many
    // there were in counts[k].
    function outcome_t walk(descriptor_t descriptor, longint accepted, longint finished, int choice[$], ref int counts[$]);
      outcome_t outcome;
      version_t found[$];
      version_t picked;
      logic [31:0] lse;
      logic [19:0] label;
      logic [7:0] ttl;
      logic [31:0] space;
      logic [31:0] entry;
      logic [31:0] context_entry;
      int pass;
      int index;
      int row;
      int flips;
      int reads;

      outcome.result = '0;
      outcome.passes = 1;
      outcome.ecc_fixed = 0;
      outcome.ecc_failed = 0;
      outcome.predictable = 1;
      outcome.reason = "";
      counts.delete();
      reads = 0;

      // Stack depth
      if (descriptor.count == 0 || descriptor.count > 4) begin
        return raise(outcome, CAUSE_STACK);
      end

      pass = 1;
      space = '0;
      forever begin
        outcome.passes = pass;
        lse = descriptor.lse[pass - 1];
        label = lse[31:12];
        ttl = lse[7:0];

        // TTL
        if (ttl <= 1) begin
          return raise(outcome, CAUSE_TTL);
        end

        // Label space of the first pass
        if (pass == 1) begin
          history(TABLE_SPACE, int'(descriptor.iface)).candidates(accepted, finished, found);
          picked = pick(found, choice, counts, reads);
          if (!picked.known) begin
            return unknown(outcome, $sformatf("label space entry %0d was never written", descriptor.iface));
          end
          space = picked.value;
        end

        // Range and row carry
        row = int'(space[10:0]) + int'(label[13:3]);
        if (label >= 20'(space[24:11]) || row > 2047) begin
          return raise(outcome, CAUSE_RANGE);
        end
        index = row * 8 + int'(label[2:0]);

        // Label entry and its SEC-DED state
        history(TABLE_LABEL, index).candidates(accepted, finished, found);
        picked = pick(found, choice, counts, reads);
        if (!picked.known) begin
          return unknown(outcome, $sformatf("label entry %0d was never written", index));
        end
        flips = $countones(picked.inject_data) + $countones(picked.inject_check);
        if (flips == 1) begin
          outcome.ecc_fixed++;
        end else if (flips == 2) begin
          outcome.ecc_failed++;
          return raise(outcome, CAUSE_ECC);
        end else if (flips > 2) begin
          return unknown(outcome, $sformatf("label entry %0d has %0d flipped bits", index, flips));
        end
        entry = picked.value;

        // Entry op
        case (entry[31:29])
          OP_POP: begin
            outcome.result.op = 3'(pass);
            outcome.result.push = 2'd0;
            outcome.result.next_hop = {space[31:25], entry[8:0]};
            return outcome;
          end
          OP_SWAP: begin
            outcome.result.op = 3'(pass);
            outcome.result.push = 2'd1;
            outcome.result.lse[0] = {entry[28:9], lse[11:9], lse[8], ttl - 8'd1};
            outcome.result.next_hop = {space[31:25], entry[8:0]};
            return outcome;
          end
          OP_PUSH: begin
            outcome.result.op = 3'(pass);
            outcome.result.push = 2'd2;
            outcome.result.lse[0] = {entry[28:9], lse[11:9], 1'b0, ttl - 8'd1};
            outcome.result.lse[1] = {label, lse[11:9], lse[8], ttl - 8'd1};
            outcome.result.next_hop = {space[31:25], entry[8:0]};
            return outcome;
          end
          OP_CONTEXT: begin
            if (pass == 3) begin
              return raise(outcome, CAUSE_PASSES);
            end
            if (pass >= int'(descriptor.count)) begin
              return raise(outcome, CAUSE_STACK);
            end
          end
          default: begin
            return raise(outcome, CAUSE_ENTRY);
          end
        endcase

        // Context of the next pass
        history(TABLE_CONTEXT, int'(entry[17:9])).candidates(accepted, finished, found);
        picked = pick(found, choice, counts, reads);
        if (!picked.known) begin
          return unknown(outcome, $sformatf("context entry %0d was never written", entry[17:9]));
        end
        context_entry = picked.value;
        pass++;
        outcome.passes = pass;
        if (!context_in_use(context_entry)) begin
          lse = descriptor.lse[pass - 1];
          if (lse[7:0] <= 1) begin
            return unknown(outcome, "invalid context met with a TTL fault in the same pass");
          end
          // A limit of 0 fails every label, and the context cause stands for it
          return raise(outcome, CAUSE_CONTEXT);
        end
        space = context_entry;
      end
    endfunction

    function version_t pick(ref version_t found[$], ref int choice[$], ref int counts[$], ref int reads);
      int taken;
      counts.push_back(found.size());
      taken = (reads < choice.size()) ? choice[reads] : 0;
      reads++;
      return found[taken];
    endfunction

    function outcome_t raise(outcome_t outcome, logic [2:0] cause);
      outcome_t raised;
      raised = outcome;
      raised.result = '0;
      raised.result.exception = 1'b1;
      raised.result.op = cause;
      return raised;
    endfunction

    function outcome_t unknown(outcome_t outcome, string reason);
      outcome_t marked;
      marked = outcome;
      marked.predictable = 0;
      marked.reason = reason;
      return marked;
    endfunction

    // Every outcome that the tables allow for a descriptor in flight from
    // accepted to finished (clk cycle numbers)
    function void outcomes(descriptor_t descriptor, longint accepted, longint finished, ref outcome_t allowed[$]);
      int choice[$];
      int counts[$];
      outcome_t outcome;
      int position;

      allowed.delete();
      choice.delete();
      forever begin
        outcome = walk(descriptor, accepted, finished, choice, counts);
        allowed.push_back(outcome);

        // Next path: step the last read that has another candidate
        position = counts.size() - 1;
        while (position >= 0) begin
          int current;
          current = (position < choice.size()) ? choice[position] : 0;
          if (current + 1 < counts[position]) break;
          position--;
        end
        if (position < 0) break;
        while (choice.size() < position + 1) choice.push_back(0);
        while (choice.size() > position + 1) void'(choice.pop_back());
        choice[position]++;
      end
    endfunction

    // Counters follow each matched result
    function void count_result(outcome_t outcome);
      ecc_fixed += outcome.ecc_fixed;
      ecc_failed += outcome.ecc_failed;
      if (outcome.result.exception) begin
        exceptions[outcome.result.op]++;
      end
    endfunction
  endclass

  function automatic string describe(result_t result);
    if (result.exception) begin
      return $sformatf("exception cause %0d (op %0d push %0d lse %h %h next hop %h)",
                       result.op, result.op, result.push, result.lse[0], result.lse[1], result.next_hop);
    end
    return $sformatf("op %0d push %0d lse %h %h next hop %h", result.op, result.push, result.lse[0],
                     result.lse[1], result.next_hop);
  endfunction

endpackage
