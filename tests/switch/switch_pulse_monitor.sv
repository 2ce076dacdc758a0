module switch_pulse_monitor #(
  parameter int LANE = 0,
  parameter int LIMIT_PS = 500
) (
  input  logic clock,
  input  logic enable,
  output int   shortest_high_ps,
  output int   shortest_low_ps,
  output int   violations
);

  realtime last_change = 0.0;
  bit      running = 1'b0;
  int      width_ps;
  string   level;

  initial begin
    shortest_high_ps = 1000000;
    shortest_low_ps = 1000000;
    violations = 0;
  end

  // The level that has just ended is the inverse of the new one.
  always @(clock) begin
    if (running && enable) begin
      width_ps = int'(($realtime - last_change) * 1000.0);
      if (clock !== 1'b0 && clock !== 1'b1) begin
        violations++;
        level = "unknown after";
      end else if (clock == 1'b0) begin
        if (width_ps < shortest_high_ps) shortest_high_ps = width_ps;
        if (width_ps < LIMIT_PS) violations++;
        level = "high for";
      end else begin
        if (width_ps < shortest_low_ps) shortest_low_ps = width_ps;
        if (width_ps < LIMIT_PS) violations++;
        level = "low for";
      end
      if ((width_ps < LIMIT_PS || level == "unknown after") && violations <= 10) begin
        $display("SWITCH_ERROR %0.3f ns: lane %0d clk_lane %s %0d ps", $realtime, LANE, level, width_ps);
      end
    end
    last_change = $realtime;
    running = enable;
  end

endmodule
