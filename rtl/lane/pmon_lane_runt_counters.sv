// Stage L6: the runt counter of every channel and its snapshot select.
module pmon_lane_runt_counters
  import pmon_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   term_valid,
  input  logic [3:0]             term_chan,
  input  logic                   residue_closes,
  input  logic [2:0]             residue_runts,
  input  logic [LENGTH_BITS-1:0] close_length,
  input  logic [3:0]             runt_select,
  output logic [31:0]            runt_count
);

  logic [CHANNELS-1:0][31:0] runts;

  // CHANNEL SELECT
  // Decoded in L5 so that L6 starts with a one-hot select.
  logic [CHANNELS-1:0] update;

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (rst) begin
        update[ch] <= 1'b0;
      end else begin
        update[ch] <= term_valid & (term_chan == 4'(ch));
      end
    end
  end

  // RUNTS OF THE WORD
  logic       closing_runt;
  logic [3:0] word_runts;

  assign closing_runt = residue_closes & (close_length[LENGTH_BITS-1:4] == '0) & (close_length[3:0] != 4'd0);
  assign word_runts = {1'b0, residue_runts} + {3'b000, closing_runt};

  // COUNTER UPDATE
  logic [31:0] current;

  always_comb begin
    current = 32'h0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      current = current | (runts[ch] & {32{update[ch]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (rst) begin
        runts[ch] <= 32'h0;
      end else if (update[ch]) begin
        runts[ch] <= current + 32'(word_runts);
      end
    end
  end

  // SNAPSHOT SELECT
  always_comb begin
    runt_count = 32'h0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      runt_count = runt_count | (runts[ch] & {32{runt_select == 4'(ch)}});
    end
  end

endmodule
