// Stages L4 and L5: per-channel residue and length of the open frame.
module pmon_lane_residue
  import pmon_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [3:0]             packed_chan,
  input  logic                   term_valid,
  input  logic [3:0]             term_chan,
  input  logic                   term_closes,
  input  logic                   term_opens,
  input  logic                   term_abort,
  input  logic [2:0]             term_runts,
  input  logic [31:0]            close_term,
  input  logic [31:0]            open_residue,
  input  logic [16:0]            advance_select,
  input  logic [4:0]             term_close_count,
  input  logic [4:0]             term_open_count,
  output logic                   residue_valid,
  output logic [3:0]             residue_chan,
  output logic                   residue_closes,
  output logic                   residue_abort,
  output logic [2:0]             residue_runts,
  output logic [31:0]            close_residue,
  output logic [LENGTH_BITS-1:0] close_length
);

  // CRC CONSTANTS
  localparam logic [31:0] FCS_POLYNOMIAL = 32'hedb88320;
  localparam logic [LENGTH_BITS-1:0] LENGTH_LIMIT = '1;

  function automatic logic [31:0] crc_step(input logic [31:0] state);
    logic [31:0] next;
    next = state >> 1;
    if (state[0]) begin
      next = next ^ FCS_POLYNOMIAL;
    end
    return next;
  endfunction

  // Row r of advance n gives bit r of the state after n zero octets. The
  // rows form one flat vector because Icarus takes no packed array parameters.
  function automatic logic [17*32*32-1:0] advance_rows();
    logic [17*32*32-1:0] rows;
    logic [31:0]         state;
    for (int column = 0; column < 32; column++) begin
      state = 32'h1 << column;
      for (int n = 0; n < 17; n++) begin
        for (int r = 0; r < 32; r++) begin
          rows[1024*n + 32*r + column] = state[r];
        end
        for (int b = 0; b < 8; b++) begin
          state = crc_step(state);
        end
      end
    end
    return rows;
  endfunction

  localparam logic [17*32*32-1:0] ADVANCE_ROWS = advance_rows();

  // CHANNEL CONTEXT
  logic [CHANNELS-1:0][31:0]            residue_context;
  logic [CHANNELS-1:0][LENGTH_BITS-1:0] length_context;
  logic [31:0]                          next_residue;
  logic [LENGTH_BITS-1:0]               next_length;

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (term_valid & (term_chan == 4'(ch))) begin
        residue_context[ch] <= next_residue;
        length_context[ch] <= next_length;
      end
    end
  end

  // CONTEXT READ IN L4
  // The word now in L5 writes its context at the edge that ends this read,
  // so a word of the same channel right behind it takes that result instead.
  logic [31:0]            read_residue;
  logic [LENGTH_BITS-1:0] read_length;
  logic                   forward;
  logic [31:0]            residue_in;
  logic [LENGTH_BITS-1:0] length_in;

  always_comb begin
    read_residue = 32'h0;
    read_length = '0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      read_residue = read_residue | (residue_context[ch] & {32{packed_chan == 4'(ch)}});
      read_length = read_length | (length_context[ch] & {LENGTH_BITS{packed_chan == 4'(ch)}});
    end
  end

  assign forward = term_valid & (packed_chan == term_chan);

  always_ff @(posedge clk) begin
    residue_in <= forward ? next_residue : read_residue;
    length_in <= forward ? next_length : read_length;
  end

  // RESIDUE LOOP IN L5
  logic [17*32-1:0] product;
  logic [31:0]      advanced;
  logic [31:0]      closing_residue;

  for (genvar n = 0; n < 17; n++) begin : g_advance
    for (genvar r = 0; r < 32; r++) begin : g_row
      assign product[32*n + r] = ^(residue_in & ADVANCE_ROWS[1024*n + 32*r +: 32]);
    end
  end

  always_comb begin
    advanced = 32'h0;
    for (int n = 0; n < 17; n++) begin
      advanced = advanced | (product[32*n +: 32] & {32{advance_select[n]}});
    end
  end

  assign closing_residue = advanced ^ close_term;
  assign next_residue = term_opens ? open_residue : closing_residue;

  // LENGTH
  logic [LENGTH_BITS:0]   length_sum;
  logic [LENGTH_BITS-1:0] closing_length;

  assign length_sum = {1'b0, length_in} + (LENGTH_BITS + 1)'(term_close_count);
  assign closing_length = length_sum[LENGTH_BITS] ? LENGTH_LIMIT : length_sum[LENGTH_BITS-1:0];
  assign next_length = term_opens ? LENGTH_BITS'(term_open_count) : closing_length;

  // L5 REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      residue_valid <= 1'b0;
    end else begin
      residue_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    residue_chan <= term_chan;
    residue_closes <= term_closes;
    residue_abort <= term_abort;
    residue_runts <= term_runts;
    close_residue <= closing_residue;
    close_length <= closing_length;
  end

endmodule
