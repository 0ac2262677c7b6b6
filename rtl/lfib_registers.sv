// Core-domain registers of the register map: ID, STATUS, the error injection
// masks, LABEL_CHECK, CONTROL and the error and exception counters.
// Accesses come from the core side of the APB crossing, one at a time, and
// read data is selected combinationally from the word index. Events are
// registered once before they are counted, so that the result port's late
// res_ready never reaches a 32-bit adder in the same cycle.
module lfib_registers
  import lfib_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  // Access from the crossing
  input  logic [4:0]            register_index,
  input  logic                  register_write,
  input  logic [31:0]           register_wdata,
  output logic [31:0]           register_rdata,
  output logic                  register_readable,
  output logic                  register_writable,

  // Label table side effects
  input  logic                  label_check_load,
  input  logic [CHECK_BITS-1:0] label_check_value,
  input  logic                  masks_clear,
  output logic [DATA_BITS-1:0]  inject_data,
  output logic [CHECK_BITS-1:0] inject_check,

  // Events and status
  input  logic [2:0]            ecc_fixed_events,
  input  logic [2:0]            ecc_failed_events,
  input  logic [1:0]            res_valid,
  input  logic                  res_ready,
  input  logic [1:0]            res_exception,
  input  logic [5:0]            res_op,
  input  logic [5:0]            inflight
);

  localparam logic [31:0] ID_VALUE = 32'h4C46_4942;

  // Word index within the register block
  localparam logic [4:0] INDEX_ID = 5'd0;
  localparam logic [4:0] INDEX_STATUS = 5'd1;
  localparam logic [4:0] INDEX_INJECT_DATA = 5'd2;
  localparam logic [4:0] INDEX_INJECT_CHECK = 5'd3;
  localparam logic [4:0] INDEX_LABEL_CHECK = 5'd4;
  localparam logic [4:0] INDEX_CONTROL = 5'd5;
  localparam logic [4:0] INDEX_ECC_FIXED = 5'd8;
  localparam logic [4:0] INDEX_ECC_FAILED = 5'd9;
  localparam logic [4:0] INDEX_EXCEPTION = 5'd16;

  localparam int CAUSES = 7;

  logic [2:0] fixed_step;
  logic [2:0] failed_step;
  logic [1:0] exception_event;
  logic [5:0] exception_op;
  logic [1:0] exception_step [1:CAUSES];
  logic counters_clear;
  logic [31:0] ecc_fixed_count;
  logic [31:0] ecc_failed_count;
  logic [31:0] exception_count [1:CAUSES];
  logic mask_clk;
  logic [CHECK_BITS-1:0] label_check;

  // Event registers
  always_ff @(posedge clk) begin
    fixed_step <= ecc_fixed_events;
    failed_step <= ecc_failed_events;
    exception_event <= res_valid & {2{res_ready}} & res_exception;
    exception_op <= res_op;
  end

  // Counters
  assign counters_clear = register_write & (register_index == INDEX_CONTROL) & register_wdata[0];

  // The ECC events arrive as a count of the cycle's passes
  lfib_event_counter #(
    .STEP_BITS(3)
  ) u_ecc_fixed (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .clear(counters_clear),
    .step(fixed_step),
    .count(ecc_fixed_count)
  );

  lfib_event_counter #(
    .STEP_BITS(3)
  ) u_ecc_failed (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .clear(counters_clear),
    .step(failed_step),
    .count(ecc_failed_count)
  );

  for (genvar k = 1; k <= CAUSES; k++) begin : gen_exception
    assign exception_step[k] = 2'(exception_event[0] & (exception_op[2:0] == 3'(k)))
                             + 2'(exception_event[1] & (exception_op[5:3] == 3'(k)));

    lfib_event_counter u_count (
      .clk(clk),
      .reset(core_reset),
      .scan_en(scan_en),
      .clear(counters_clear),
      .step(exception_step[k]),
      .count(exception_count[k])
    );
  end

  // Injection masks
  lfib_clock_gate u_mask_gate (
    .clk(clk),
    .enable(masks_clear | (register_write & (register_index == INDEX_INJECT_DATA))),
    .reset(core_reset),
    .scan_en(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (core_reset | masks_clear) begin
      inject_data <= '0;
    end else begin
      inject_data <= register_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | masks_clear) begin
      inject_check <= '0;
    end else if (register_write & (register_index == INDEX_INJECT_CHECK)) begin
      inject_check <= register_wdata[CHECK_BITS-1:0];
    end
  end

  // Check bits of the last label read
  always_ff @(posedge clk) begin
    if (core_reset) begin
      label_check <= '0;
    end else if (label_check_load) begin
      label_check <= label_check_value;
    end
  end

  // Read data and access rights
  always_comb begin
    register_rdata = '0;
    register_readable = 1'b1;
    register_writable = 1'b0;
    case (register_index)
      INDEX_ID: begin
        register_rdata = ID_VALUE;
      end
      INDEX_STATUS: begin
        register_rdata = 32'(inflight);
      end
      INDEX_INJECT_DATA: begin
        register_rdata = inject_data;
        register_writable = 1'b1;
      end
      INDEX_INJECT_CHECK: begin
        register_rdata = 32'(inject_check);
        register_writable = 1'b1;
      end
      INDEX_LABEL_CHECK: begin
        register_rdata = 32'(label_check);
      end
      INDEX_CONTROL: begin
        register_readable = 1'b0;
        register_writable = 1'b1;
      end
      INDEX_ECC_FIXED: begin
        register_rdata = ecc_fixed_count;
      end
      INDEX_ECC_FAILED: begin
        register_rdata = ecc_failed_count;
      end
      default: begin
        if ((register_index > INDEX_EXCEPTION) && (register_index <= INDEX_EXCEPTION + 5'(CAUSES))) begin
          register_rdata = exception_count[register_index - INDEX_EXCEPTION];
        end else begin
          register_readable = 1'b0;
        end
      end
    endcase
  end

endmodule
