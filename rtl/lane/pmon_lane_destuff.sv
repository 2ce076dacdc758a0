// Stage L2: keep mask, unescape, segment masks and shift counts, and the runts inside a word.
module pmon_lane_destuff (
  input  logic         clk,
  input  logic         rst,
  input  logic         found_valid,
  input  logic [3:0]   found_chan,
  input  logic         found_in_frame,
  input  logic [127:0] found_data,
  input  logic [15:0]  found_flag,
  input  logic [15:0]  found_escape,
  input  logic [15:0]  found_escaped,
  input  logic [15:0]  found_before_first,
  input  logic [15:0]  found_after_last,
  output logic         destuff_valid,
  output logic [3:0]   destuff_chan,
  output logic         destuff_closes,      // the first flag closes an open frame
  output logic         destuff_opens,       // the word holds a flag
  output logic         destuff_abort,       // the first flag follows an escape
  output logic [2:0]   destuff_runts,       // runts between flags of this word
  output logic [127:0] destuff_data,        // unescaped octets
  output logic [15:0]  close_mask,          // kept octets before the first flag
  output logic [15:0]  open_mask,           // kept octets after the last flag
  output logic [63:0]      close_shift,
  output logic [63:0]      open_shift
);

  // KEEP AND UNESCAPE
  logic [15:0]  keep;
  logic [127:0] unescaped;

  assign keep = ~found_flag & ~found_escape;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      unescaped[8*i +: 8] = found_data[8*i +: 8] ^ {2'b00, found_escaped[i], 5'b00000};
    end
  end

  // SEGMENTS
  logic [15:0] closing_mask;
  logic [15:0] opening_mask;
  logic        has_flag;
  logic        abort;

  assign has_flag = |found_flag;
  assign abort = |(found_flag & found_before_first & found_escaped);
  assign closing_mask = keep & found_before_first;
  assign opening_mask = keep & found_after_last;

  // SHIFT COUNTS
  // A kept octet moves up by the number of octets above it that its segment
  // drops, which packs the segment against octet 15 in its own order.
  logic [63:0]      closing_shift;
  logic [63:0]      opening_shift;

  pmon_lane_suffix_count u_close_shift (
    .mask  (closing_mask),
    .shift (closing_shift)
  );

  pmon_lane_suffix_count u_open_shift (
    .mask  (opening_mask),
    .shift (opening_shift)
  );

  // RUNTS BETWEEN FLAGS
  // A flag ends a runt when an earlier flag of the word precedes it and an
  // octet was kept since the last flag. At most seven fit in 16 octets.
  logic [15:0] since_set [5];
  logic [15:0] since_pass [5];
  logic [15:0] runt_end;
  logic [2:0]  runt_total;

  assign since_set[0] = keep;
  assign since_pass[0] = ~found_flag;

  for (genvar level = 0; level < 4; level++) begin : g_since
    for (genvar i = 0; i < 16; i++) begin : g_octet
      if (i >= (1 << level)) begin : g_merge
        assign since_set[level+1][i] = since_set[level][i] | (since_pass[level][i] & since_set[level][i - (1 << level)]);
        assign since_pass[level+1][i] = since_pass[level][i] & since_pass[level][i - (1 << level)];
      end else begin : g_copy
        assign since_set[level+1][i] = since_set[level][i];
        assign since_pass[level+1][i] = since_pass[level][i];
      end
    end
  end

  assign runt_end[0] = 1'b0;

  for (genvar i = 1; i < 16; i++) begin : g_runt_end
    assign runt_end[i] = found_flag[i] & ~found_before_first[i] & since_set[4][i-1];
  end

  logic [1:0] pair_sum [8];
  logic [2:0] quad_sum [4];
  logic [2:0] half_sum [2];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      pair_sum[j] = 2'(runt_end[2*j]) + 2'(runt_end[2*j+1]);
    end
    for (int j = 0; j < 4; j++) begin
      quad_sum[j] = 3'(pair_sum[2*j]) + 3'(pair_sum[2*j+1]);
    end
    for (int j = 0; j < 2; j++) begin
      half_sum[j] = quad_sum[2*j] + quad_sum[2*j+1];
    end
  end

  assign runt_total = half_sum[0] + half_sum[1];

  // L2 REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      destuff_valid <= 1'b0;
    end else begin
      destuff_valid <= found_valid;
    end
  end

  always_ff @(posedge clk) begin
    destuff_chan <= found_chan;
    destuff_closes <= found_in_frame & has_flag;
    destuff_opens <= has_flag;
    destuff_abort <= abort;
    destuff_runts <= runt_total;
    destuff_data <= unescaped;
    close_mask <= closing_mask;
    open_mask <= opening_mask;
    close_shift <= closing_shift;
    open_shift <= opening_shift;
  end

endmodule
