// Counter update in blocks, with all-ones flags of the middle blocks kept beside the counter.
module pmon_counter_adder #(
  parameter int WIDTH = 64,
  parameter int ADDEND_BITS = 1,
  parameter int BLOCK_BITS = 16,
  localparam int BLOCKS = (WIDTH + BLOCK_BITS - 1) / BLOCK_BITS
) (
  input  logic [WIDTH-1:0]       operand,
  input  logic [BLOCKS-3:0]      operand_ones,   // bit k: block k+1 of operand is all ones
  input  logic [ADDEND_BITS-1:0] addend,
  output logic [WIDTH-1:0]       sum
);

  localparam int TOP_BITS = WIDTH - BLOCK_BITS * (BLOCKS - 1);

  // BLOCK 0
  // The addend enters only the low block. The blocks above it can only be incremented, so their carry
  // is the low block's carry ANDed with the flags, and no carry ripples across the whole counter.
  logic [BLOCKS-1:1] carry;
  logic              low_carry;

  assign {low_carry, sum[BLOCK_BITS-1:0]} = {1'b0, operand[BLOCK_BITS-1:0]} + (BLOCK_BITS+1)'(addend);

  // CARRIES INTO THE UPPER BLOCKS
  for (genvar block = 1; block < BLOCKS; block++) begin : gen_carry
    if (block == 1) begin : gen_first
      assign carry[block] = low_carry;
    end else begin : gen_next
      assign carry[block] = low_carry & (&operand_ones[block-2:0]);
    end
  end

  // MIDDLE BLOCKS
  for (genvar block = 1; block < BLOCKS - 1; block++) begin : gen_middle
    assign sum[BLOCK_BITS*block +: BLOCK_BITS] = operand[BLOCK_BITS*block +: BLOCK_BITS] + BLOCK_BITS'(carry[block]);
  end

  // TOP BLOCK
  assign sum[WIDTH-1 -: TOP_BITS] = operand[WIDTH-1 -: TOP_BITS] + TOP_BITS'(carry[BLOCKS-1]);

endmodule
