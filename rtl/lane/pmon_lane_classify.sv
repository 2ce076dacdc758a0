// Stage L6: FCS check, class, length bin, record and mark of the frame that closes in a word.
module pmon_lane_classify
  import pmon_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   residue_valid,
  input  logic [3:0]             residue_chan,
  input  logic                   residue_closes,
  input  logic                   residue_abort,
  input  logic [31:0]            close_residue,
  input  logic [LENGTH_BITS-1:0] close_length,
  input  logic [13:0]            giant_max,
  input  logic [4*14-1:0]        bin_edges,
  output logic [1:0]             mark,
  output logic                   record_valid,
  output logic [3:0]             record_chan,
  output logic [1:0]             record_class,
  output logic [2:0]             record_bin,
  output logic [13:0]            record_length
);

  // FRAME CHECKS
  logic       full_frame;                   // 16 octets or more
  logic       record;
  logic       fcs_wrong;
  logic       giant;
  logic [1:0] frame_class;
  logic [2:0] frame_bin;

  assign full_frame = |close_length[LENGTH_BITS-1:4];
  assign record = residue_valid & residue_closes & full_frame;
  assign fcs_wrong = (close_residue != FCS_GOOD_RESIDUE);
  assign giant = (close_length > giant_max);

  always_comb begin
    if (residue_abort) begin
      frame_class = CLASS_ABORT;
    end else if (giant) begin
      frame_class = CLASS_GIANT;
    end else if (fcs_wrong) begin
      frame_class = CLASS_FCS_ERROR;
    end else begin
      frame_class = CLASS_GOOD;
    end
  end

  always_comb begin
    frame_bin = 3'd0;
    for (int k = 1; k <= 4; k++) begin
      frame_bin = frame_bin + 3'(bin_edges[14*k-1 -: 14] <= close_length);
    end
  end

  // L6 REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      mark <= 2'b00;
      record_valid <= 1'b0;
    end else begin
      mark <= {record & residue_abort, record & ~residue_abort & fcs_wrong};
      record_valid <= record;
    end
  end

  always_ff @(posedge clk) begin
    record_chan <= residue_chan;
    record_class <= frame_class;
    record_bin <= frame_bin;
    record_length <= close_length;
  end

endmodule
