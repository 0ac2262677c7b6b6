`timescale 1ns/1ps

// Scan shift through every chain of the stitched netlist
module scan_shift_tb;
  `include "chains.svh"

  // Bits shifted beyond each chain's length
  localparam int TAIL = 96;
  localparam time HALF_PERIOD = 5ns;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Every functional input is held at 0, because scan_en selects SI in every flip-flop.
  lfib dut (
    .clk(clk),
    .rst_n(1'b0),
    .pclk(pclk),
    .presetn(1'b0),
    .prs_valid(2'b0),
    .prs_lse(256'b0),
    .prs_count(6'b0),
    .prs_iface(16'b0),
    .prs_slot(12'b0),
    .prs_ready(),
    .res_valid(),
    .res_ready(1'b0),
    .res_slot(),
    .res_op(),
    .res_push(),
    .res_lse(),
    .res_next_hop(),
    .res_exception(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(18'b0),
    .apb_pwdata(32'b0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int failures = 0;
  string failing = "";
  int flops = 0;

  // Shift the chains of one clock together
  // After rising edge k the last flop of a chain of length L holds the bit driven before edge k-L+1.
  // Every SDFH cell drives its successor from QN, so a chain of odd length returns the pattern inverted.
  task automatic shift(input bit on_pclk);
    bit pattern [CHAINS][$];
    int errors [CHAINS];
    int compared [CHAINS];
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_PCLK[chain] == on_pclk) begin
        cycles = (CHAIN_LENGTH[chain] + TAIL > cycles) ? CHAIN_LENGTH[chain] + TAIL : cycles;
      end
    end

    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_ON_PCLK[chain] == on_pclk) begin
          bit value = 1'($urandom);
          pattern[chain].push_back(value);
          scan_in[chain] = value;
        end
      end
      #HALF_PERIOD;
      if (on_pclk) pclk = 1'b1;
      else clk = 1'b1;
      #HALF_PERIOD;
      if (on_pclk) pclk = 1'b0;
      else clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int length = CHAIN_LENGTH[chain];
        int first = edge_index - length + 1;
        logic expected;
        if (CHAIN_ON_PCLK[chain] != on_pclk || first < 0) begin
          continue;
        end
        expected = pattern[chain][first] ^ length[0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 4) begin
            $display("scan: chain %0d, edge %0d gave %b where bit %0d of the pattern should give %b",
                     chain, edge_index, scan_out[chain], first, expected);
          end
          errors[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_PCLK[chain] != on_pclk) begin
        continue;
      end
      $display("scan: chain %0d on %s: %0d flops, %s, %0d bits compared, %0d wrong", chain,
               on_pclk ? "pclk" : "clk", CHAIN_LENGTH[chain],
               CHAIN_LENGTH[chain] % 2 ? "inverted" : "not inverted", compared[chain], errors[chain]);
      flops += CHAIN_LENGTH[chain];
      if (errors[chain] != 0 || compared[chain] < TAIL) begin
        failures++;
        failing = {failing, $sformatf(" %0d", chain)};
      end
    end
  endtask

  initial begin
    shift(1'b0);
    shift(1'b1);
    if (failures != 0) begin
      $display("scan: FAIL, %0d of %0d chains do not shift (chain%s)", failures, CHAINS, failing);
      $error("scan chains do not shift");
    end else begin
      $display("scan: PASS, %0d chains of %0d flops shift with their own clocks", CHAINS, flops);
    end
    $finish;
  end
endmodule
