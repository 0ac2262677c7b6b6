// APB completer on the pclk side of the register crossing.
// A transfer is latched into the held request registers in its first access
// cycle once the crossing is idle, and the request is raised at the same edge. The
// address and data stay unchanged until the next transfer, so the core side
// can sample them at any time while the request is up. When the synchronized
// acknowledge arrives the held response is copied to the APB outputs and the
// request falls, and a new request waits until the acknowledge has fallen.
module lfib_apb_port (
  input  logic        pclk,
  input  logic        reset,
  input  logic        scan_en,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Byte offset bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Crossing
  output logic        request,
  output logic        held_write,
  output logic [15:0] held_address,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  logic acknowledge_sync;
  logic start;
  logic finish;
  logic held_clk;

  lfib_sync u_acknowledge_sync (
    .clk(pclk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  assign start = apb_psel & apb_penable & ~request & ~apb_pready & ~acknowledge_sync;
  assign finish = request & acknowledge_sync;

  // Held request
  lfib_clock_gate u_held_gate (
    .clk(pclk),
    .enable(start),
    .reset(1'b0),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= apb_pwrite;
    held_address <= apb_paddr[17:2];
    held_wdata <= apb_pwdata;
  end

  // Handshake and completion
  always_ff @(posedge pclk) begin
    if (reset) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      apb_pready <= finish;
      apb_pslverr <= finish & response_error;
    end
  end

  // Read data is 0 outside the completing cycle. It needs no reset of its
  // own because the request is already low one edge into a reset.
  always_ff @(posedge pclk) begin
    if (finish) begin
      apb_prdata <= response_data;
    end else begin
      apb_prdata <= '0;
    end
  end

endmodule
