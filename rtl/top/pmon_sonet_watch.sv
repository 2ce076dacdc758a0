// Detector of a stopped clk_sonet, watched from clk_core.
module pmon_sonet_watch (
  input  logic clk_sonet,
  input  logic clk_core,
  input  logic power_on_n,             // low while all four reset pins are asserted
  input  logic test_mode,
  output logic sonet_stopped
);

  // TOGGLE ON CLK_SONET
  // Only power-on resets the toggle and the detector. A toggle held by rst_sonet_n would read as a
  // stopped clock and take the clock away from every lane set to clk_sonet while it is being reset.
  logic power_on_sonet;
  logic toggle;

  pmon_reset_sync u_reset_sync_power_sonet (
    .clk         (clk_sonet),
    .rst_async_n (power_on_n),
    .test_mode   (test_mode),
    .rst_sync    (power_on_sonet)
  );

  always_ff @(posedge clk_sonet) begin
    if (power_on_sonet) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  // QUIET CYCLES ON CLK_CORE
  logic       power_on_core;
  logic       toggle_core;
  logic       toggle_seen;
  logic       change;
  logic [3:0] quiet_cycles;

  pmon_reset_sync u_reset_sync_power_core (
    .clk         (clk_core),
    .rst_async_n (power_on_n),
    .test_mode   (test_mode),
    .rst_sync    (power_on_core)
  );

  pmon_sync u_sync_toggle (
    .clk      (clk_core),
    .async_in (toggle),
    .sync_out (toggle_core)
  );

  always_ff @(posedge clk_core) begin
    toggle_seen <= toggle_core;
  end

  assign change = toggle_core ^ toggle_seen;

  // sonet_stopped rises on the sixteenth cycle in a row without a change. It powers up set, so that
  // the SONET branches are cleared until clk_sonet is seen to run.
  always_ff @(posedge clk_core) begin
    if (power_on_core) begin
      quiet_cycles <= 4'd15;
      sonet_stopped <= 1'b1;
    end else if (change) begin
      quiet_cycles <= '0;
      sonet_stopped <= 1'b0;
    end else if (quiet_cycles == 4'd15) begin
      sonet_stopped <= 1'b1;
    end else begin
      quiet_cycles <= quiet_cycles + 4'd1;
    end
  end

endmodule
