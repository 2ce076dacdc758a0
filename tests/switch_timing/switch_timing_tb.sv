`timescale 1ps / 1fs

// The lane is a black box at the top, so only its clock pin is kept.
module pmon_lane (
  input clk_lane
);
endmodule

module switch_timing_tb;

  localparam int LANES = 8;
  localparam int PARALLEL_CHANGES = 3;
  localparam realtime CORE_PERIOD = 1000.0;
  localparam realtime SONET_PERIOD = 3215.0;
  localparam realtime RING_HALF = 5000.0;
  localparam realtime CHANGE_LIMIT = 200000.0;     // select write to new branch enabled
  localparam realtime WATCHDOG = 50000000.0;
  localparam int STEADY_CYCLES = 20;
  localparam int PRINTED_ERRORS = 1000;             // width errors printed; all are counted

  int changes = 100;
  realtime limit_ps = 500.0;
  bit fixed_limit = 1'b0;        // +fixed_limit: the limit is never lowered to a steady width
  string sdf_file;
  int seed = 1;

  // CLOCKS
  // As in the switch test, every ring low phase is stretched by 0 to 999 ps, so that select changes
  // reach the muxes at a random phase of both source clocks.
  logic clk_core = 1'b0;
  logic clk_sonet = 1'b0;
  logic clk_ring = 1'b0;
  bit clocks_set = 1'b0;
  realtime core_phase;
  realtime sonet_phase;
  realtime ring_phase;

  initial begin
    wait (clocks_set);
    #(core_phase);
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_set);
    #(sonet_phase);
    forever #(SONET_PERIOD / 2.0) clk_sonet = ~clk_sonet;
  end

  initial begin
    wait (clocks_set);
    #(ring_phase);
    forever begin
      clk_ring = 1'b1;
      #(RING_HALF);
      clk_ring = 1'b0;
      #(RING_HALF + $urandom_range(999));
    end
  end

  // CLOCK CONE
  logic test_mode = 1'b0;
  logic stopped_d = 1'b1;
  logic [LANES-1:0] select_d = '0;
  wire [LANES-1:0] core_enabled;
  wire [LANES-1:0] sonet_enabled;

  pmon_top_clock_cone dut (
    .clk_core      (clk_core),
    .clk_sonet     (clk_sonet),
    .clk_ring      (clk_ring),
    .test_mode     (test_mode),
    .select_d      (select_d),
    .stopped_d     (stopped_d),
    .core_enabled  (core_enabled),
    .sonet_enabled (sonet_enabled)
  );

  wire [LANES-1:0] lane_clock = {dut.u_lane7.clk_lane, dut.u_lane6.clk_lane, dut.u_lane5.clk_lane,
                                 dut.u_lane4.clk_lane, dut.u_lane3.clk_lane, dut.u_lane2.clk_lane,
                                 dut.u_lane1.clk_lane, dut.u_lane0.clk_lane};

  // PULSE WIDTHS
  // The rise and fall delays of the clock path shift every clk_core phase by the same amount, so the
  // limit of a level is lowered to that level's steady width when it is under 500 ps. The steady
  // widths are taken on every lane before the first change and must add up to the period. Static
  // timing judges their distortion. With +fixed_limit the limit stays at limit_ps, which is the
  // requirement's own reading, and then the steady distortion itself fails.
  bit monitoring = 1'b0;
  bit calibrated = 1'b0;
  realtime last_edge [LANES];
  realtime steady_high [LANES];
  realtime steady_low [LANES];
  realtime shortest_high [LANES];
  realtime shortest_low [LANES];
  realtime shortest_insertion [LANES];
  realtime last_core_rise = 0.0;
  int violations = 0;
  int lane_changes [LANES];

  always @(posedge clk_core) last_core_rise = $realtime;

  function automatic realtime level_limit(realtime steady);
    return (steady < limit_ps && !fixed_limit ? steady : limit_ps) - 0.01;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : monitor
    always @(lane_clock[lane]) begin
      realtime width;
      width = $realtime - last_edge[lane];
      if (monitoring && !calibrated) begin
        if (lane_clock[lane] === 1'b0 && width < steady_high[lane]) steady_high[lane] = width;
        if (lane_clock[lane] === 1'b1 && width < steady_low[lane]) steady_low[lane] = width;
      end else if (monitoring) begin
        if (lane_clock[lane] !== 1'b0 && lane_clock[lane] !== 1'b1) begin
          violations++;
          $display("SWITCH_TIMING_ERROR %0.3f ns: lane %0d clk_lane unknown", $realtime / 1000.0, lane);
        end else if (lane_clock[lane] == 1'b0) begin
          if (width < shortest_high[lane]) shortest_high[lane] = width;
          if (width < level_limit(steady_high[lane])) begin
            violations++;
            if (violations <= PRINTED_ERRORS)
              $display("SWITCH_TIMING_ERROR %0.3f ns: lane %0d clk_lane high for %0.1f ps", $realtime / 1000.0,
                     lane, width);
          end
        end else begin
          if (width < shortest_low[lane]) shortest_low[lane] = width;
          if (width < level_limit(steady_low[lane])) begin
            violations++;
            if (violations <= PRINTED_ERRORS)
              $display("SWITCH_TIMING_ERROR %0.3f ns: lane %0d clk_lane low for %0.1f ps", $realtime / 1000.0,
                     lane, width);
          end
          if (core_enabled[lane] && !sonet_enabled[lane]
              && $realtime - last_core_rise < shortest_insertion[lane]) begin
            shortest_insertion[lane] = $realtime - last_core_rise;
          end
        end
      end
      last_edge[lane] = $realtime;
    end
  end

  // SELECT CHANGES
  bit pending [LANES];
  int in_flight = 0;

  task automatic change_lane(int lane);
    logic target;
    target = ~select_d[lane];
    select_d[lane] = target;
    fork
      wait (target ? (sonet_enabled[lane] === 1'b1 && core_enabled[lane] === 1'b0)
                   : (core_enabled[lane] === 1'b1 && sonet_enabled[lane] === 1'b0));
      #(CHANGE_LIMIT) begin
        violations++;
        $display("SWITCH_TIMING_ERROR %0.3f ns: lane %0d did not reach its new branch", $realtime / 1000.0, lane);
      end
    join_any
    disable fork;
    lane_changes[lane]++;
    pending[lane] = 1'b0;
    in_flight--;
  endtask

  function automatic int idle_lane();
    int lane;
    do lane = $urandom_range(LANES - 1); while (pending[lane]);
    return lane;
  endfunction

  initial begin
    int lane;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("changes=%d", changes));
    void'($value$plusargs("limit_ps=%f", limit_ps));
    fixed_limit = $test$plusargs("fixed_limit");
    $display("limit %0.1f ps, %0s", limit_ps, fixed_limit ? "fixed" : "lowered to a shorter steady width");
    if (!$value$plusargs("sdf=%s", sdf_file)) $fatal(1, "SWITCH_TIMING_ERROR no +sdf= given");
    $sdf_annotate(sdf_file, dut);
    $display("seed %0d", seed);
    void'($urandom(seed));
    core_phase = $urandom_range(999);
    sonet_phase = $urandom_range(3214);
    ring_phase = $urandom_range(9999);
    for (int index = 0; index < LANES; index++) begin
      steady_high[index] = 1.0e9;
      steady_low[index] = 1.0e9;
      shortest_high[index] = 1.0e9;
      shortest_low[index] = 1.0e9;
      shortest_insertion[index] = 1.0e9;
      lane_changes[index] = 0;
      pending[index] = 1'b0;
    end
    clocks_set = 1'b1;
    $display("clk_core from %0.0f ps, clk_sonet from %0.0f ps, clk_ring from %0.0f ps", core_phase, sonet_phase,
             ring_phase);

    // The stop detector first holds the SONET branches clear, as at power-on.
    repeat (3) @(posedge clk_ring);
    stopped_d = 1'b0;
    repeat (3) @(posedge clk_ring);
    if (core_enabled !== '1 || sonet_enabled !== '0) begin
      $fatal(1, "SWITCH_TIMING_ERROR muxes not on clk_core after start: core %b sonet %b", core_enabled,
             sonet_enabled);
    end
    monitoring = 1'b1;
    repeat (STEADY_CYCLES) @(posedge clk_core);
    calibrated = 1'b1;
    for (int index = 0; index < LANES; index++) begin
      if (steady_high[index] + steady_low[index] > CORE_PERIOD + 0.1
          || steady_high[index] + steady_low[index] < CORE_PERIOD - 0.1) begin
        violations++;
        $display("SWITCH_TIMING_ERROR lane %0d: clk_core phases of %0.1f and %0.1f ps before the first change",
                 index, steady_high[index], steady_low[index]);
        steady_high[index] = limit_ps;
        steady_low[index] = limit_ps;
      end
    end

    for (int change = 0; change < changes; change++) begin
      wait (in_flight < PARALLEL_CHANGES);
      @(negedge clk_ring);
      lane = idle_lane();
      pending[lane] = 1'b1;
      in_flight++;
      fork
        change_lane(lane);
      join_none
      repeat ($urandom_range(3)) @(negedge clk_ring);
    end
    wait (in_flight == 0);
    repeat (3) @(posedge clk_ring);
    monitoring = 1'b0;

    // RESULTS
    $display("lane  steady high  steady low  shortest high  shortest low  insertion  changes");
    for (int index = 0; index < LANES; index++) begin
      $display("%4d  %11.1f  %10.1f  %13.1f  %12.1f  %9.1f  %7d", index, steady_high[index], steady_low[index],
               shortest_high[index], shortest_low[index], shortest_insertion[index], lane_changes[index]);
      if (shortest_insertion[index] < 1.0 || shortest_insertion[index] >= CORE_PERIOD) begin
        violations++;
        $display("SWITCH_TIMING_ERROR lane %0d: clk_core insertion of %0.1f ps, so delays are missing",
                 index, shortest_insertion[index]);
      end
    end
    if (violations != 0) $fatal(1, "SWITCH_TIMING FAIL: %0d violations", violations);
    $display("SWITCH_TIMING PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $fatal(1, "SWITCH_TIMING_ERROR watchdog at %0.3f ns", $realtime / 1000.0);
  end

endmodule
