// Stage L4: CRC data terms of both segments, the opening residue and the advance select.
module pmon_lane_crc_terms (
  input  logic         clk,
  input  logic         rst,
  input  logic         packed_valid,
  input  logic [3:0]   packed_chan,
  input  logic         packed_closes,
  input  logic         packed_opens,
  input  logic         packed_abort,
  input  logic [2:0]   packed_runts,
  input  logic [127:0] packed_close,
  input  logic [127:0] packed_open,
  input  logic [4:0]   packed_close_count,
  input  logic [4:0]   packed_open_count,
  output logic         term_valid,
  output logic [3:0]   term_chan,
  output logic         term_closes,
  output logic         term_opens,
  output logic         term_abort,
  output logic [2:0]   term_runts,
  output logic [31:0]  close_term,          // closing segment from a zero state
  output logic [31:0]  open_residue,        // CRC state after the opening segment
  output logic [16:0]  advance_select,      // one-hot on the closing segment length
  output logic [4:0]   term_close_count,
  output logic [4:0]   term_open_count
);

  // CRC CONSTANTS
  localparam logic [31:0] FCS_POLYNOMIAL = 32'hedb88320;

  function automatic logic [31:0] crc_step(input logic [31:0] state, input logic data_bit);
    logic [31:0] next;
    next = state >> 1;
    if (state[0] ^ data_bit) begin
      next = next ^ FCS_POLYNOMIAL;
    end
    return next;
  endfunction

  // Bit r of the term is the parity of the segment bits in row r. Octet 0
  // enters first and each octet enters from bit 0. The constants are flat
  // vectors because Icarus takes no packed array parameters.
  function automatic logic [32*128-1:0] term_rows();
    logic [32*128-1:0] rows;
    logic [31:0]       state;
    for (int position = 0; position < 128; position++) begin
      state = crc_step(32'h0, 1'b1);
      for (int later = position + 1; later < 128; later++) begin
        state = crc_step(state, 1'b0);
      end
      for (int r = 0; r < 32; r++) begin
        rows[128*r + position] = state[r];
      end
    end
    return rows;
  endfunction

  // The preset 0xFFFFFFFF advanced over m zero octets.
  function automatic logic [17*32-1:0] preset_advances();
    logic [17*32-1:0] presets;
    logic [31:0]      state;
    state = 32'hffffffff;
    for (int m = 0; m < 17; m++) begin
      presets[32*m +: 32] = state;
      for (int b = 0; b < 8; b++) begin
        state = crc_step(state, 1'b0);
      end
    end
    return presets;
  endfunction

  localparam logic [32*128-1:0] TERM_ROWS = term_rows();
  localparam logic [17*32-1:0] PRESET_ADVANCE = preset_advances();

  // DATA TERMS
  logic [31:0] closing_term;
  logic [31:0] opening_term;
  logic [31:0] opening_preset;
  logic [16:0] closing_select;

  for (genvar r = 0; r < 32; r++) begin : g_row
    assign closing_term[r] = ^(packed_close & TERM_ROWS[128*r +: 128]);
    assign opening_term[r] = ^(packed_open & TERM_ROWS[128*r +: 128]);
  end

  always_comb begin
    opening_preset = 32'h0;
    for (int m = 0; m < 17; m++) begin
      if (packed_open_count == 5'(m)) begin
        opening_preset = PRESET_ADVANCE[32*m +: 32];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 17; n++) begin
      closing_select[n] = (packed_close_count == 5'(n));
    end
  end

  // L4 REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= packed_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_chan <= packed_chan;
    term_closes <= packed_closes;
    term_opens <= packed_opens;
    term_abort <= packed_abort;
    term_runts <= packed_runts;
    close_term <= closing_term;
    open_residue <= opening_term ^ opening_preset;
    advance_select <= closing_select;
    term_close_count <= packed_close_count;
    term_open_count <= packed_open_count;
  end

endmodule
