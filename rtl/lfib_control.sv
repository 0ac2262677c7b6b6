// Control plane: the APB completer, its crossing into the core clock, the
// table access port and the core-domain registers. presetn is synchronized
// into both clocks here. Its clk copy resets the core side of the crossing,
// which keeps answering while the core is in reset, and the register block is
// cleared by the core reset alone.
module lfib_control
  import lfib_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [17:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Table access port
  output logic        ta_valid,
  output logic        ta_write,
  output logic [1:0]  ta_table,
  output logic [13:0] ta_index,
  output logic [CODE_BITS-1:0] ta_wdata,
  input  logic        ta_done,
  input  logic [CODE_BITS-1:0] ta_rdata,

  // Events and status
  input  logic [2:0]  ecc_fixed_events,
  input  logic [2:0]  ecc_failed_events,
  input  logic [1:0]  res_valid,
  input  logic        res_ready,
  input  logic [1:0]  res_exception,
  input  logic [5:0]  res_op,
  input  logic [5:0]  inflight
);

  logic presetn_pclk;
  logic presetn_clk;
  logic port_reset;
  logic bridge_reset;

  logic request;
  logic held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;
  logic acknowledge;
  logic response_error;
  logic [31:0] response_data;

  logic [4:0] register_index;
  logic register_write;
  logic [31:0] register_wdata;
  logic [31:0] register_rdata;
  logic register_readable;
  logic register_writable;
  logic label_check_load;
  logic [CHECK_BITS-1:0] label_check_value;
  logic masks_clear;
  logic [DATA_BITS-1:0] inject_data;
  logic [CHECK_BITS-1:0] inject_check;

  // APB reset in each clock
  lfib_sync u_presetn_pclk (
    .clk(pclk),
    .d(presetn),
    .q(presetn_pclk)
  );

  lfib_sync u_presetn_clk (
    .clk(clk),
    .d(presetn),
    .q(presetn_clk)
  );

  assign port_reset = ~presetn_pclk;
  assign bridge_reset = ~presetn_clk;

  // Ports connect by name
  lfib_apb_port u_apb_port (
    .reset(port_reset),
    .*
  );

  lfib_apb_core u_apb_core (
    .reset(bridge_reset),
    .*
  );

  lfib_registers u_registers (
    .*
  );

endmodule
