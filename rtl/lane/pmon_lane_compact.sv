// Stage L3: packs the closing and the opening segment of a word.
module pmon_lane_compact (
  input  logic             clk,
  input  logic             rst,
  input  logic             destuff_valid,
  input  logic [3:0]       destuff_chan,
  input  logic             destuff_closes,
  input  logic             destuff_opens,
  input  logic             destuff_abort,
  input  logic [2:0]       destuff_runts,
  input  logic [127:0]     destuff_data,
  input  logic [15:0]      close_mask,
  input  logic [15:0]      open_mask,
  input  logic [63:0]      close_shift,
  input  logic [63:0]      open_shift,
  output logic             packed_valid,
  output logic [3:0]       packed_chan,
  output logic             packed_closes,
  output logic             packed_opens,
  output logic             packed_abort,
  output logic [2:0]       packed_runts,
  output logic [127:0]     packed_close,
  output logic [127:0]     packed_open,
  output logic [4:0]       packed_close_count,
  output logic [4:0]       packed_open_count
);

  // SEGMENT LENGTHS
  function automatic logic [4:0] count_kept(input logic [15:0] mask);
    logic [2:0] quarter [4];
    for (int j = 0; j < 4; j++) begin
      quarter[j] = 3'(mask[4*j]) + 3'(mask[4*j+1]) + 3'(mask[4*j+2]) + 3'(mask[4*j+3]);
    end
    return (5'(quarter[0]) + 5'(quarter[1])) + (5'(quarter[2]) + 5'(quarter[3]));
  endfunction

  // PACKING
  logic [127:0] closing_segment;
  logic [127:0] opening_segment;

  pmon_lane_pack u_close_pack (
    .data        (destuff_data),
    .mask        (close_mask),
    .shift       (close_shift),
    .packed_data (closing_segment)
  );

  pmon_lane_pack u_open_pack (
    .data        (destuff_data),
    .mask        (open_mask),
    .shift       (open_shift),
    .packed_data (opening_segment)
  );

  // L3 REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      packed_valid <= 1'b0;
    end else begin
      packed_valid <= destuff_valid;
    end
  end

  always_ff @(posedge clk) begin
    packed_chan <= destuff_chan;
    packed_closes <= destuff_closes;
    packed_opens <= destuff_opens;
    packed_abort <= destuff_abort;
    packed_runts <= destuff_runts;
    packed_close <= closing_segment;
    packed_open <= opening_segment;
    packed_close_count <= count_kept(close_mask);
    packed_open_count <= count_kept(open_mask);
  end

endmodule
