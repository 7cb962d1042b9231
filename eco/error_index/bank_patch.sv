// Logic that the ECO adds to the routed 1.0 bank, written against its nets.
// The scan flops of the bank give only QN, so the register inputs come in
// inverted. Each payload output replaces the D net of one b3_payload bit.
module rfu_bank_error_index_patch
  import rfu_pkg::*;
(
  input  logic                         clk,
  input  logic                         bank_reset,
  input  logic                         uncorrectable,
  input  logic                         b2_valid_n,
  input  logic [3:0]                   b2_op_n,
  input  logic [BUCKET_INDEX_BITS-1:0] b2_index_n,
  input  logic [11:0]                  payload_next,
  output logic [11:0]                  payload_next_patched
);

  logic valid;
  logic [3:0] op;
  logic [BUCKET_INDEX_BITS-1:0] index;

  assign valid = !b2_valid_n;
  assign op = ~b2_op_n;
  assign index = ~b2_index_n;

  // Error index register, as in rfu_bank_regs
  logic error_clear;
  logic error_valid;
  logic error_more;
  logic [BUCKET_INDEX_BITS-1:0] error_index;

  assign error_clear = valid && (op == OP_REG_WRITE) && (index[3:0] == BANK_REG_UNCORRECTABLE);

  always_ff @(posedge clk) begin
    if (bank_reset || error_clear) begin
      error_valid <= 1'b0;
      error_more <= 1'b0;
      error_index <= '0;
    end else if (uncorrectable) begin
      error_valid <= 1'b1;
      error_more <= error_more || error_valid;
      if (!error_valid) begin
        error_index <= index;
      end
    end
  end

  // Register read of address 11, which read 0 before the ECO
  logic read_error_index;
  logic [11:0] error_word;

  assign read_error_index = (op == OP_REG_READ) && (index[3:0] == BANK_REG_ERROR_INDEX);
  assign error_word = {error_valid, error_more, 10'(error_index)};
  assign payload_next_patched = payload_next | ({12{read_error_index}} & error_word);

endmodule
