// Core side of the APB crossing: request capture, decode, the posted table
// access buffer and the held response. A new request is copied from the pclk
// side's held registers at the rising edge of the synchronized request and
// decoded in the next cycle. Register accesses answer at once, table writes
// answer as soon as they are posted in the buffer, and table reads answer when
// the core reports the access done. Every request waits until the buffer is
// empty, so transfers take effect in order, except that while the core is in
// reset each one is answered at once with an error and no effect.
module lfib_apb_core
  import lfib_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  core_reset,
  input  logic                  scan_en,

  // Crossing
  input  logic                  request,
  input  logic                  held_write,
  input  logic [15:0]           held_address,
  input  logic [31:0]           held_wdata,
  output logic                  acknowledge,
  output logic                  response_error,
  output logic [31:0]           response_data,

  // Register block
  output logic [4:0]            register_index,
  output logic                  register_write,
  output logic [31:0]           register_wdata,
  input  logic [31:0]           register_rdata,
  input  logic                  register_readable,
  input  logic                  register_writable,
  output logic                  label_check_load,
  output logic [CHECK_BITS-1:0] label_check_value,
  output logic                  masks_clear,
  input  logic [DATA_BITS-1:0]  inject_data,
  input  logic [CHECK_BITS-1:0] inject_check,

  // Table access port
  output logic                  ta_valid,
  output logic                  ta_write,
  output logic [1:0]            ta_table,
  output logic [13:0]           ta_index,
  output logic [CODE_BITS-1:0]  ta_wdata,
  input  logic                  ta_done,
  input  logic [CODE_BITS-1:0]  ta_rdata
);

  logic request_sync;
  logic request_previous;
  logic start;
  logic busy;
  logic reading;
  logic request_clk;
  logic write;
  logic [15:0] address;
  logic [31:0] wdata;

  logic is_label;
  logic is_space;
  logic is_context;
  logic is_register;
  logic is_table;
  logic decode;
  logic decode_error;
  logic post;
  logic read_done;
  logic respond;
  logic respond_error;
  logic [31:0] respond_data;
  logic [31:0] table_data;

  logic response_clk;
  logic buffer_clk;
  logic wdata_clk;
  logic [CODE_BITS-1:0] label_word;

  lfib_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // The previous value resets to 1, so a request that was already up when
  // the reset ended is ignored until it falls and rises again.
  assign start = request_sync & ~request_previous;

  // Request copy
  lfib_clock_gate u_request_gate (
    .clk(clk),
    .enable(start),
    .reset(1'b0),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    write <= held_write;
    address <= held_address;
    wdata <= held_wdata;
  end

  // Decode, on word address paddr[17:2]
  assign is_label = (address[15:14] == 2'b00);
  assign is_space = (address[15:8] == 8'h40);
  assign is_context = (address[15:9] == 7'b0100010);
  assign is_register = (address[15:5] == 11'h240);
  assign is_table = is_label | is_space | is_context;

  assign decode = busy & ~reading & ~core_reset & ~ta_valid;
  assign decode_error = ~is_table & ~(is_register & (write ? register_writable : register_readable));
  assign post = decode & is_table & ~decode_error;
  assign read_done = reading & ta_done;

  assign respond = busy & (core_reset | read_done | (decode & ~(post & ~write)));
  assign respond_error = core_reset | decode_error;

  // Read data: a register, or the table word that the core returned
  assign table_data = ta_rdata[DATA_BITS-1:0];

  always_comb begin
    if (respond_error | write) begin
      respond_data = '0;
    end else if (reading) begin
      respond_data = table_data;
    end else begin
      respond_data = register_rdata;
    end
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      request_previous <= 1'b1;
      busy <= 1'b0;
      reading <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_previous <= request_sync;
      if (start) begin
        busy <= 1'b1;
      end else if (respond) begin
        busy <= 1'b0;
      end
      if (post & ~write) begin
        reading <= 1'b1;
      end else if (respond) begin
        reading <= 1'b0;
      end
      if (respond) begin
        acknowledge <= 1'b1;
      end else if (~request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Held response
  lfib_clock_gate u_response_gate (
    .clk(clk),
    .enable(respond),
    .reset(1'b0),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= respond_error;
    response_data <= respond_data;
  end

  // Register block
  assign register_index = address[4:0];
  assign register_write = decode & is_register & write & register_writable;
  assign register_wdata = wdata;
  assign label_check_load = read_done & is_label;
  assign label_check_value = ta_rdata[CODE_BITS-1:DATA_BITS];
  assign masks_clear = ta_done & ta_write & (ta_table == TABLE_LABEL);

  // Posted table access. A pending access is kept through an APB reset alone
  // because its transfer may already have ended without error. It is dropped
  // only while the core is in reset too, when the core is not serving it.
  always_ff @(posedge clk) begin
    if (reset & core_reset) begin
      ta_valid <= 1'b0;
    end else if (post) begin
      ta_valid <= 1'b1;
    end else if (ta_done) begin
      ta_valid <= 1'b0;
    end
  end

  lfib_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(post),
    .reset(1'b0),
    .scan_en(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    ta_write <= write;
    if (is_label) begin
      ta_table <= TABLE_LABEL;
      ta_index <= address[13:0];
    end else if (is_space) begin
      ta_table <= TABLE_SPACE;
      ta_index <= 14'(address[7:0]);
    end else begin
      ta_table <= TABLE_CONTEXT;
      ta_index <= 14'(address[8:0]);
    end
  end

  // Write word: check bits above the data, with the injection masks applied
  assign label_word = secded_encode(wdata) ^ {inject_check, inject_data};

  lfib_clock_gate u_wdata_gate (
    .clk(clk),
    .enable(post & write),
    .reset(1'b0),
    .scan_en(scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (is_label) begin
      ta_wdata <= label_word;
    end else begin
      ta_wdata <= CODE_BITS'(wdata);
    end
  end

endmodule
