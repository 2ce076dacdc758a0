// Lane-side copy of the configuration, taken by a four-phase handshake from the ring station.
module pmon_lane_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        request,                // from clk_ring
  input  logic [69:0] transfer,               // from clk_ring, held while request is high
  output logic        acknowledge,
  output logic        enable,
  output logic [13:0] giant_max,
  output logic [55:0] bin_edges
);

  logic request_seen;

  pmon_sync u_sync_config_request (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  // HANDSHAKE
  // The acknowledge is held high in reset, so the ring side drops its request and loads the
  // transfer register afresh before the first copy after the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b1;
      enable <= 1'b0;
    end else if (request_seen & ~acknowledge) begin
      acknowledge <= 1'b1;
      enable <= 1'b1;
    end else if (~request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // COPY
  always_ff @(posedge clk) begin
    if (~rst & request_seen & ~acknowledge) begin
      giant_max <= transfer[13:0];
      bin_edges <= transfer[69:14];
    end
  end

endmodule
