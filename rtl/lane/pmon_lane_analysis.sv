// Frame analysis of a lane, stages L1 to L6.
module pmon_lane_analysis
  import pmon_pkg::*;
(
  input  logic                   clk,            // clk_lane
  input  logic                   rst,            // synchronous, active high
  input  logic                   enable,         // words are analysed only while high
  input  logic [127:0]           word_data,      // from the L0 input register
  input  logic                   word_valid,
  input  logic [3:0]             word_chan,
  input  logic [13:0]            giant_max,
  input  logic [4*14-1:0]        bin_edges,      // edge k (1..4) in bits [14*k-1 -: 14]
  output logic [1:0]             mark,           // for the word in pass-through stage L6
  output logic                   record_valid,
  output logic [3:0]             record_chan,
  output logic [1:0]             record_class,
  output logic [2:0]             record_bin,
  output logic [13:0]            record_length,
  input  logic [3:0]             runt_select,
  output logic [31:0]            runt_count      // 0 for runt_select >= CHANNELS
);

  // L1 FINDER
  logic         found_valid;
  logic [3:0]   found_chan;
  logic         found_in_frame;
  logic [127:0] found_data;
  logic [15:0]  found_flag;
  logic [15:0]  found_escape;
  logic [15:0]  found_escaped;
  logic [15:0]  found_before_first;
  logic [15:0]  found_after_last;

  pmon_lane_finder u_finder (
    .clk            (clk),
    .rst            (rst),
    .enable         (enable),
    .word_data      (word_data),
    .word_valid     (word_valid),
    .word_chan      (word_chan),
    .found_valid    (found_valid),
    .found_chan     (found_chan),
    .found_in_frame (found_in_frame),
    .found_data     (found_data),
    .found_flag     (found_flag),
    .found_escape   (found_escape),
    .found_escaped      (found_escaped),
    .found_before_first (found_before_first),
    .found_after_last   (found_after_last)
  );

  // L2 DESTUFF
  logic             destuff_valid;
  logic [3:0]       destuff_chan;
  logic             destuff_closes;
  logic             destuff_opens;
  logic             destuff_abort;
  logic [2:0]       destuff_runts;
  logic [127:0]     destuff_data;
  logic [15:0]      close_mask;
  logic [15:0]      open_mask;
  logic [63:0]      close_shift;
  logic [63:0]      open_shift;

  pmon_lane_destuff u_destuff (
    .clk            (clk),
    .rst            (rst),
    .found_valid    (found_valid),
    .found_chan     (found_chan),
    .found_in_frame (found_in_frame),
    .found_data     (found_data),
    .found_flag     (found_flag),
    .found_escape   (found_escape),
    .found_escaped      (found_escaped),
    .found_before_first (found_before_first),
    .found_after_last   (found_after_last),
    .destuff_valid  (destuff_valid),
    .destuff_chan   (destuff_chan),
    .destuff_closes (destuff_closes),
    .destuff_opens  (destuff_opens),
    .destuff_abort  (destuff_abort),
    .destuff_runts  (destuff_runts),
    .destuff_data   (destuff_data),
    .close_mask     (close_mask),
    .open_mask      (open_mask),
    .close_shift    (close_shift),
    .open_shift     (open_shift)
  );

  // L3 COMPACT
  logic         packed_valid;
  logic [3:0]   packed_chan;
  logic         packed_closes;
  logic         packed_opens;
  logic         packed_abort;
  logic [2:0]   packed_runts;
  logic [127:0] packed_close;
  logic [127:0] packed_open;
  logic [4:0]   packed_close_count;
  logic [4:0]   packed_open_count;

  pmon_lane_compact u_compact (
    .clk                (clk),
    .rst                (rst),
    .destuff_valid      (destuff_valid),
    .destuff_chan       (destuff_chan),
    .destuff_closes     (destuff_closes),
    .destuff_opens      (destuff_opens),
    .destuff_abort      (destuff_abort),
    .destuff_runts      (destuff_runts),
    .destuff_data       (destuff_data),
    .close_mask         (close_mask),
    .open_mask          (open_mask),
    .close_shift        (close_shift),
    .open_shift         (open_shift),
    .packed_valid       (packed_valid),
    .packed_chan        (packed_chan),
    .packed_closes      (packed_closes),
    .packed_opens       (packed_opens),
    .packed_abort       (packed_abort),
    .packed_runts       (packed_runts),
    .packed_close       (packed_close),
    .packed_open        (packed_open),
    .packed_close_count (packed_close_count),
    .packed_open_count  (packed_open_count)
  );

  // L4 CRC TERMS
  logic        term_valid;
  logic [3:0]  term_chan;
  logic        term_closes;
  logic        term_opens;
  logic        term_abort;
  logic [2:0]  term_runts;
  logic [31:0] close_term;
  logic [31:0] open_residue;
  logic [16:0] advance_select;
  logic [4:0]  term_close_count;
  logic [4:0]  term_open_count;

  pmon_lane_crc_terms u_crc_terms (
    .clk                (clk),
    .rst                (rst),
    .packed_valid       (packed_valid),
    .packed_chan        (packed_chan),
    .packed_closes      (packed_closes),
    .packed_opens       (packed_opens),
    .packed_abort       (packed_abort),
    .packed_runts       (packed_runts),
    .packed_close       (packed_close),
    .packed_open        (packed_open),
    .packed_close_count (packed_close_count),
    .packed_open_count  (packed_open_count),
    .term_valid         (term_valid),
    .term_chan          (term_chan),
    .term_closes        (term_closes),
    .term_opens         (term_opens),
    .term_abort         (term_abort),
    .term_runts         (term_runts),
    .close_term         (close_term),
    .open_residue       (open_residue),
    .advance_select     (advance_select),
    .term_close_count   (term_close_count),
    .term_open_count    (term_open_count)
  );

  // L4 AND L5 RESIDUE
  logic                   residue_valid;
  logic [3:0]             residue_chan;
  logic                   residue_closes;
  logic                   residue_abort;
  logic [2:0]             residue_runts;
  logic [31:0]            close_residue;
  logic [LENGTH_BITS-1:0] close_length;

  pmon_lane_residue u_residue (
    .clk              (clk),
    .rst              (rst),
    .packed_chan      (packed_chan),
    .term_valid       (term_valid),
    .term_chan        (term_chan),
    .term_closes      (term_closes),
    .term_opens       (term_opens),
    .term_abort       (term_abort),
    .term_runts       (term_runts),
    .close_term       (close_term),
    .open_residue     (open_residue),
    .advance_select   (advance_select),
    .term_close_count (term_close_count),
    .term_open_count  (term_open_count),
    .residue_valid    (residue_valid),
    .residue_chan     (residue_chan),
    .residue_closes   (residue_closes),
    .residue_abort    (residue_abort),
    .residue_runts    (residue_runts),
    .close_residue    (close_residue),
    .close_length     (close_length)
  );

  // L6 CLASSIFY
  pmon_lane_classify u_classify (
    .clk            (clk),
    .rst            (rst),
    .residue_valid  (residue_valid),
    .residue_chan   (residue_chan),
    .residue_closes (residue_closes),
    .residue_abort  (residue_abort),
    .close_residue  (close_residue),
    .close_length   (close_length),
    .giant_max      (giant_max),
    .bin_edges      (bin_edges),
    .mark           (mark),
    .record_valid   (record_valid),
    .record_chan    (record_chan),
    .record_class   (record_class),
    .record_bin     (record_bin),
    .record_length  (record_length)
  );

  // L6 RUNT COUNTERS
  pmon_lane_runt_counters u_runt_counters (
    .clk            (clk),
    .rst            (rst),
    .term_valid     (term_valid),
    .term_chan      (term_chan),
    .residue_closes (residue_closes),
    .residue_runts  (residue_runts),
    .close_length   (close_length),
    .runt_select    (runt_select),
    .runt_count     (runt_count)
  );

endmodule
