// Per-octet count of the octets above it that a segment drops.
module pmon_lane_suffix_count (
  input  logic [15:0] mask,
  output logic [63:0] shift                 // four bits an octet
);

  // Kogge-Stone sums of dropped octets from i to 15. Position 0 of the last
  // level would need five bits, but no shift uses it.
  logic [3:0] partial [5][16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      partial[0][i] = {3'b000, ~mask[i]};
    end

    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (i + (1 << level) < 16) begin
          partial[level+1][i] = partial[level][i] + partial[level][i + (1 << level)];
        end else begin
          partial[level+1][i] = partial[level][i];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      shift[4*i +: 4] = partial[4][i+1];
    end
    shift[63:60] = 4'd0;
  end

endmodule
