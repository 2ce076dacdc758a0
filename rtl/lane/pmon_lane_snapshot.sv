// Lane side of a snapshot: takes a runt or drop count on request from the ring station.
module pmon_lane_snapshot
  import pmon_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        request,                // from clk_ring
  input  logic [3:0]  request_select,         // from clk_ring, held while request is high
  output logic        acknowledge,
  output logic [31:0] value,
  output logic [3:0]  runt_select,
  input  logic [31:0] runt_count,
  input  logic [31:0] drop_count
);

  logic       request_seen;
  logic [1:0] step;

  pmon_sync u_sync_snapshot_request (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  // SEQUENCE
  // The count is taken two cycles after the select is registered, which allows for a registered runt_count.
  always_ff @(posedge clk) begin
    if (rst | ~request_seen) begin
      acknowledge <= 1'b0;
      step <= 2'd0;
    end else if (~acknowledge) begin
      case (step)
        2'd0:    step <= 2'd1;
        2'd1:    step <= 2'd2;
        default: begin
          step <= 2'd0;
          acknowledge <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (request_seen & ~acknowledge & (step == 2'd0)) begin
      runt_select <= request_select;
    end
  end

  // CAPTURE
  always_ff @(posedge clk) begin
    if (request_seen & ~acknowledge & (step == 2'd2)) begin
      if (runt_select == SNAP_SELECT_DROPS) begin
        value <= drop_count;
      end else if (runt_select < 4'(CHANNELS)) begin
        value <= runt_count;
      end else begin
        value <= '0;
      end
    end
  end

endmodule
