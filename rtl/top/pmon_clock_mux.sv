// Glitch-free choice of clk_core or clk_sonet for one lane.
module pmon_clock_mux (
  input  logic clk_core,
  input  logic clk_sonet,
  input  logic select,                 // clk_ring, set for clk_sonet
  input  logic sonet_stopped,          // clk_core, clears the SONET branch asynchronously
  input  logic test_mode,
  output logic clk_lane,
  output logic core_enabled,           // clk_core
  output logic sonet_enabled           // clk_sonet
);

  // The kit flops have only an inverted output, so every D below carries the inverse of the next state.

  // CORE BRANCH
  logic core_first;
  logic core_first_d;
  logic core_enabled_d;

  assign core_first_d = select | sonet_enabled;
  assign core_enabled_d = ~core_first;

  DFFLQNx1_ASAP7_75t_R u_core_first (
    .CLK (clk_core),
    .D   (core_first_d),
    .QN  (core_first)
  );

  DFFLQNx1_ASAP7_75t_R u_core_enable (
    .CLK (clk_core),
    .D   (core_enabled_d),
    .QN  (core_enabled)
  );

  // SONET BRANCH
  // SETN forces QN low, which clears both flops while clk_sonet has no edges.
  logic clk_sonet_n;
  logic sonet_running;
  logic sonet_first;
  logic sonet_first_d;
  logic sonet_enabled_d;

  assign sonet_running = ~sonet_stopped;
  assign sonet_first_d = ~select | core_enabled;
  assign sonet_enabled_d = ~sonet_first;

  INVx1_ASAP7_75t_R u_invert_sonet (
    .A (clk_sonet),
    .Y (clk_sonet_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sonet_first (
    .CLK    (clk_sonet_n),
    .D      (sonet_first_d),
    .QN     (sonet_first),
    .RESETN (1'b1),
    .SETN   (sonet_running)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sonet_enable (
    .CLK    (clk_sonet_n),
    .D      (sonet_enabled_d),
    .QN     (sonet_enabled),
    .RESETN (1'b1),
    .SETN   (sonet_running)
  );

  // GATING
  logic core_gate;
  logic sonet_gate;
  logic core_branch;
  logic sonet_branch;

  assign core_gate = core_enabled | test_mode;
  assign sonet_gate = sonet_enabled & ~test_mode;

  AND2x2_ASAP7_75t_R u_gate_core (
    .A (clk_core),
    .B (core_gate),
    .Y (core_branch)
  );

  AND2x2_ASAP7_75t_R u_gate_sonet (
    .A (clk_sonet),
    .B (sonet_gate),
    .Y (sonet_branch)
  );

  OR2x2_ASAP7_75t_R u_gate_lane (
    .A (core_branch),
    .B (sonet_branch),
    .Y (clk_lane)
  );

endmodule
