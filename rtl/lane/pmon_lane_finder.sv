// Stage L1: flags and escapes of a word, with the escape carry and in-frame state of every channel.
module pmon_lane_finder
  import pmon_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic [127:0] word_data,
  input  logic         word_valid,
  input  logic [3:0]   word_chan,
  output logic         found_valid,         // the word is analysed
  output logic [3:0]   found_chan,
  output logic         found_in_frame,      // its channel had a frame open before it
  output logic [127:0] found_data,
  output logic [15:0]  found_flag,
  output logic [15:0]  found_escape,        // escape octets, removed later
  output logic [15:0]  found_escaped,       // octets that follow an escape
  output logic [15:0]  found_before_first,  // no flag below this octet
  output logic [15:0]  found_after_last     // no flag at or above this octet
);

  // CHANNEL SELECT
  logic [CHANNELS-1:0] channel_select;
  logic                analysed;

  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      channel_select[ch] = (word_chan == 4'(ch));
    end
  end

  assign analysed = word_valid & enable & (|channel_select);

  // OCTET COMPARES
  logic [15:0] flag;
  logic [15:0] escape_octet;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      flag[i] = (word_data[8*i +: 8] == FLAG_OCTET);
      escape_octet[i] = (word_data[8*i +: 8] == ESCAPE_OCTET);
    end
  end

  // FLAG BOUNDARIES
  logic [15:0] before_first;
  logic [15:0] after_last;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      before_first[i] = ~(|(flag & ((16'h1 << i) - 16'h1)));
      after_last[i] = ~(|(flag >> i));
    end
  end

  // ESCAPE SCAN
  // Octet i maps the escape state before it to toggle ^ (pass & state), with
  // both bits set for 0x7D and clear otherwise. The prefix composes the maps in
  // four levels so that the channel carry enters only at the last gate.
  logic [15:0] scan_toggle [5];
  logic [15:0] scan_pass [5];

  assign scan_toggle[0] = escape_octet;
  assign scan_pass[0] = escape_octet;

  for (genvar level = 0; level < 4; level++) begin : g_scan
    for (genvar i = 0; i < 16; i++) begin : g_octet
      if (i >= (1 << level)) begin : g_merge
        assign scan_toggle[level+1][i] = scan_toggle[level][i] ^ (scan_pass[level][i] & scan_toggle[level][i - (1 << level)]);
        assign scan_pass[level+1][i] = scan_pass[level][i] & scan_pass[level][i - (1 << level)];
      end else begin : g_copy
        assign scan_toggle[level+1][i] = scan_toggle[level][i];
        assign scan_pass[level+1][i] = scan_pass[level][i];
      end
    end
  end

  // CHANNEL CONTEXT
  logic [CHANNELS-1:0] escape_carry;
  logic [CHANNELS-1:0] in_frame;
  logic                carry_in;
  logic                frame_open;
  logic [16:0]         escaped;

  assign carry_in = |(escape_carry & channel_select);
  assign frame_open = |(in_frame & channel_select);
  assign escaped[0] = carry_in;

  for (genvar i = 0; i < 16; i++) begin : g_escaped
    assign escaped[i+1] = scan_toggle[4][i] ^ (scan_pass[4][i] & carry_in);
  end

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (rst) begin
        escape_carry[ch] <= 1'b0;
      end else if (analysed & channel_select[ch]) begin
        escape_carry[ch] <= escaped[16];
      end

      if (rst | ~enable) begin
        in_frame[ch] <= 1'b0;
      end else if (analysed & channel_select[ch] & (|flag)) begin
        in_frame[ch] <= 1'b1;
      end
    end
  end

  // L1 REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= analysed;
    end
  end

  always_ff @(posedge clk) begin
    found_chan <= word_chan;
    found_in_frame <= frame_open;
    found_data <= word_data;
    found_flag <= flag;
    found_escape <= escape_octet & ~escaped[15:0];
    found_escaped <= escaped[15:0];
    found_before_first <= before_first;
    found_after_last <= after_last;
  end

endmodule
