// Log shifter that packs the octets of one segment against octet 15.
module pmon_lane_pack (
  input  logic [127:0] data,
  input  logic [15:0]  mask,
  input  logic [63:0]  shift,               // four bits an octet
  output logic [127:0] packed_data          // zeros below the segment
);

  // Octets outside the segment enter as zeros with no shift, so an OR can
  // merge the two sources of every position. Shifting by 1, 2, 4 and then 8
  // keeps the kept octets from ever landing on each other.
  logic [7:0] octet [5][16];
  logic [3:0] amount [5][16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      octet[0][i] = mask[i] ? data[8*i +: 8] : 8'h00;
      amount[0][i] = mask[i] ? shift[4*i +: 4] : 4'd0;
    end

    for (int stage = 0; stage < 4; stage++) begin
      for (int i = 0; i < 16; i++) begin
        octet[stage+1][i] = amount[stage][i][stage] ? 8'h00 : octet[stage][i];
        amount[stage+1][i] = amount[stage][i][stage] ? 4'd0 : amount[stage][i];
        if (i >= (1 << stage)) begin
          if (amount[stage][i - (1 << stage)][stage]) begin
            octet[stage+1][i] = octet[stage+1][i] | octet[stage][i - (1 << stage)];
            amount[stage+1][i] = amount[stage+1][i] | amount[stage][i - (1 << stage)];
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      packed_data[8*i +: 8] = octet[4][i];
    end
  end

endmodule
