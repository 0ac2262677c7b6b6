// Arbiter alone: cases of a bank left unused, and invariants on random requests
module lfib_arbiter_case_tb;
  import lfib_pkg::*;

  localparam int LANES = 4;

  logic table_req;
  logic table_force;
  logic [2:0] table_bank;
  logic [LANES-1:0] fresh_req;
  logic [LANES-1:0] fresh_lane_only;
  logic [LANES-1:0] fresh_first;
  logic [LANES-1:0][2:0] fresh_bank;
  logic [LANES-1:0][STAMP_BITS-1:0] fresh_due;
  logic [LANES-1:0] retry_req;
  logic [LANES-1:0] retry_lane_only;
  logic [LANES-1:0][2:0] retry_bank;
  logic [LANES-1:0][STAMP_BITS-1:0] retry_due;
  logic [LANES-1:0] fresh_win;
  logic [LANES-1:0] retry_win;
  logic table_win;
  logic [7:0] bank_granted;
  logic [LANES-1:0] retry_loses;
  logic [LANES-1:0] fresh_loses;
  logic [LANES-1:0] retry_behind_recirc;
  logic [LANES-1:0] fresh_behind_recirc;
  int errors = 0;

  lfib_arbiter #(.LANES(LANES)) dut (.*);

  task automatic clear();
    table_req = 0;
    table_force = 0;
    table_bank = 0;
    fresh_req = '0;
    fresh_lane_only = '0;
    fresh_first = '0;
    fresh_bank = '0;
    fresh_due = '0;
    retry_req = '0;
    retry_lane_only = '0;
    retry_bank = '0;
    retry_due = '0;
  endtask

  task automatic show(string name);
    #1;
    $display("%s: retry_win %b fresh_win %b table_win %b", name, retry_win, fresh_win, table_win);
  endtask

  // A bank is used when a pass or the table access is granted on it
  function automatic bit used(int bank);
    if (table_win && table_bank == 3'(bank)) return 1;
    for (int l = 0; l < LANES; l++) begin
      if (retry_win[l] && !retry_lane_only[l] && retry_bank[l] == 3'(bank)) return 1;
      if (fresh_win[l] && !fresh_lane_only[l] && fresh_bank[l] == 3'(bank)) return 1;
    end
    return 0;
  endfunction

  // A bank that a pass still asks for, or the table access, is granted
  function automatic int unused_banks();
    int count;
    count = 0;
    for (int b = 0; b < 8; b++) begin
      bit wanted;
      wanted = table_req && table_bank == 3'(b);
      for (int l = 0; l < LANES; l++) begin
        if (retry_req[l] && !retry_lane_only[l] && retry_bank[l] == 3'(b)) wanted = 1;
        if (fresh_req[l] && !fresh_lane_only[l] && !retry_win[l] && fresh_bank[l] == 3'(b)) wanted = 1;
      end
      if (wanted && !used(b)) count++;
    end
    return count;
  endfunction

  task automatic expect_used(string name, int bank);
    if (used(bank)) begin
      $display("%s: bank %0d used", name, bank);
    end else begin
      errors++;
      $display("%s: bank %0d UNUSED in this cycle although it is asked for", name, bank);
    end
  endtask

  initial begin
    // Cycle t = 40. Lane 0: retry of t - 3 on bank 1, fresh of t - 2 on bank 0
    // in its first cycle. Lane 1: fresh of t - 2 on bank 0 in its first cycle.
    // Recirculation lane 2: retry (due t) on bank 2, alone; fresh (due t - 3)
    // on bank 1, which goes before lane 0's retry on the equal due cycle.
    clear();
    retry_req[0] = 1; retry_bank[0] = 1; retry_due[0] = 37;
    fresh_req[0] = 1; fresh_bank[0] = 0; fresh_due[0] = 38; fresh_first[0] = 1;
    fresh_req[1] = 1; fresh_bank[1] = 0; fresh_due[1] = 38; fresh_first[1] = 1;
    retry_req[2] = 1; retry_bank[2] = 2; retry_due[2] = 40;
    fresh_req[2] = 1; fresh_bank[2] = 1; fresh_due[2] = 37;
    show("case 1, chain over lanes 2, 0, 1");
    expect_used("case 1", 0);

    // The same through the first-cycle rule. Lane 0: retry (due 36) on bank 2,
    // alone; fresh (due 37, not first) on bank 1. Lane 2: retry (due 40) on
    // bank 1; fresh (due 41) on bank 0. Lane 1: fresh (due 38) on bank 0 in
    // its first cycle, behind lane 2's fresh pass, which is not sent.
    clear();
    retry_req[0] = 1; retry_bank[0] = 2; retry_due[0] = 36;
    fresh_req[0] = 1; fresh_bank[0] = 1; fresh_due[0] = 37;
    retry_req[2] = 1; retry_bank[2] = 1; retry_due[2] = 40;
    fresh_req[2] = 1; fresh_bank[2] = 0; fresh_due[2] = 41;
    fresh_req[1] = 1; fresh_bank[1] = 0; fresh_due[1] = 38; fresh_first[1] = 1;
    show("case 2, first-cycle rule to a pass that is not sent");
    expect_used("case 2", 0);

    // A non-forced table access on a bank whose only request is a fresh pass
    // that left the order
    clear();
    retry_req[0] = 1; retry_bank[0] = 1; retry_due[0] = 37;
    fresh_req[0] = 1; fresh_bank[0] = 0; fresh_due[0] = 38; fresh_first[0] = 1;
    table_req = 1; table_bank = 0;
    show("case 3, table access behind a pass that left the order");
    expect_used("case 3", 0);

    // Invariants on random requests. A new pass in its first cycle is due
    // after every new pass that is not, as in the pipeline.
    for (int n = 0; n < 200000; n++) begin
      int per_bank[8];
      clear();
      table_req = 1'($urandom);
      table_force = table_req & ($urandom % 4 == 0);
      table_bank = 3'($urandom);
      for (int l = 0; l < LANES; l++) begin
        retry_req[l] = 1'($urandom);
        retry_lane_only[l] = $urandom % 8 == 0;
        retry_bank[l] = 3'($urandom % 4);
        retry_due[l] = STAMP_BITS'(30 + $urandom % 6);
        fresh_req[l] = 1'($urandom);
        fresh_lane_only[l] = $urandom % 8 == 0;
        fresh_bank[l] = 3'($urandom % 4);
        fresh_due[l] = STAMP_BITS'(30 + $urandom % 6);
        fresh_first[l] = l < NEW_LANES && $urandom % 2;
        if (l < NEW_LANES) begin
          retry_due[l] = STAMP_BITS'(30 + $urandom % 5);
          fresh_due[l] = fresh_first[l] ? STAMP_BITS'(35) : STAMP_BITS'(30 + $urandom % 5);
        end
      end
      #1;
      per_bank = '{default: 0};
      if (table_win) per_bank[table_bank]++;
      for (int l = 0; l < LANES; l++) begin
        if (retry_win[l] && fresh_win[l]) begin errors++; $display("two wins in lane %0d", l); end
        if (retry_win[l] && !retry_req[l] || fresh_win[l] && !fresh_req[l]) begin errors++; $display("win without request"); end
        if (retry_win[l] && !retry_lane_only[l]) per_bank[retry_bank[l]]++;
        if (fresh_win[l] && !fresh_lane_only[l]) per_bank[fresh_bank[l]]++;
        if (table_force && (retry_win[l] && !retry_lane_only[l] && retry_bank[l] == table_bank
                            || fresh_win[l] && !fresh_lane_only[l] && fresh_bank[l] == table_bank)) begin
          errors++; $display("pass granted on a forced bank");
        end
      end
      foreach (per_bank[b]) if (per_bank[b] > 1) begin errors++; $display("bank %0d granted twice", b); end
      if (table_force && !table_win) begin errors++; $display("forced access refused"); end
      // A bank that admission takes off at once grants a pass
      for (int b = 0; b < 8; b++) begin
        if (bank_granted[b] && per_bank[b] == (table_win && table_bank == 3'(b) ? 1 : 0)) begin
          errors++;
          $display("bank %0d counted as granting, but no pass is granted on it", b);
        end
      end
      if (unused_banks() > 0) begin
        errors++;
        $display("a bank left unused although it is asked for: table %b force %b bank %0d", table_req, table_force, table_bank);
        for (int l = 0; l < LANES; l++) begin
          $display("  lane %0d retry req %b only %b bank %0d due %0d win %b, fresh req %b only %b first %b bank %0d due %0d win %b", l,
                   retry_req[l], retry_lane_only[l], retry_bank[l], retry_due[l], retry_win[l],
                   fresh_req[l], fresh_lane_only[l], fresh_first[l], fresh_bank[l], fresh_due[l], fresh_win[l]);
        end
      end
      // A pass that admission takes as a sure loser never wins
      for (int l = 0; l < LANES; l++) begin
        if (retry_loses[l] && retry_win[l] || fresh_loses[l] && fresh_win[l]) begin
          errors++; $display("lane %0d: a pass counted as losing whatever the order wins", l);
        end
        if (retry_behind_recirc[l] && !retry_loses[l] || fresh_behind_recirc[l] && !fresh_loses[l]) begin
          errors++; $display("lane %0d: a loss to a recirculated pass not counted as a loss", l);
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (retry_req[l] && retry_lane_only[l] && !retry_win[l]) begin errors++; $display("lane-only retry pass refused"); end
        if (fresh_req[l] && fresh_lane_only[l] && !retry_win[l] && !fresh_win[l]) begin errors++; $display("lane-only fresh pass refused"); end
      end
      if (errors > 20) break;
    end
    $display("arbiter cases and random invariants: %0d errors", errors);
    if (errors == 0) $display("ARBITER PASS");
    else $display("ARBITER FAIL");
    $finish;
  end
endmodule
