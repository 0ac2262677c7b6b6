// SEC-DED decoder for the (39,32) code of the label table
module lfib_secded_decode
  import lfib_pkg::*;
(
  input  logic [CODE_BITS-1:0] code,
  output logic [DATA_BITS-1:0] data,
  output logic                 fixed,
  output logic                 failed
);

  // Data bits covered by check bit j
  function automatic logic [DATA_BITS-1:0] check_mask(input int j);
    logic [DATA_BITS-1:0] mask;
    for (int i = 0; i < DATA_BITS; i++) begin
      mask[i] = |(secded_column(i) & (CHECK_BITS'(1) << j));
    end
    return mask;
  endfunction

  logic [CHECK_BITS-1:0] syndrome;
  logic [DATA_BITS-1:0] flip;
  logic check_bit_error;

  // Columns are folded into constants at elaboration so that simulation
  // does not search the code for every evaluation.
  for (genvar j = 0; j < CHECK_BITS; j++) begin : gen_syndrome
    localparam logic [DATA_BITS-1:0] MASK = check_mask(j);
    assign syndrome[j] = (^(code[DATA_BITS-1:0] & MASK)) ^ code[DATA_BITS+j];
  end

  // Data bit in error: its column equals the syndrome
  for (genvar i = 0; i < DATA_BITS; i++) begin : gen_flip
    localparam logic [CHECK_BITS-1:0] COLUMN = secded_column(i);
    assign flip[i] = (syndrome == COLUMN);
  end

  // Check bit in error: syndrome of weight one
  assign check_bit_error = (syndrome != '0) && ((syndrome & (syndrome - 1'b1)) == '0);

  assign data = code[DATA_BITS-1:0] ^ flip;
  assign fixed = check_bit_error | (|flip);
  assign failed = (syndrome != '0) & ~fixed;

endmodule
