`timescale 1ns / 1ps

module xprop_top_tb;

  localparam int LANES = 8;
  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime SONET_PERIOD = 3.215;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RESET_HOLD = 300.0;

  // CLOCKS
  // With +sonet_idle=low or +sonet_idle=high, clk_sonet holds that level for the whole run. Its
  // initial value comes from the plusarg, so that the high run has no rising edge at time 0.
  string sonet_idle = "";
  logic clk_core = 1'b0;
  logic clk_sonet = $test$plusargs("sonet_idle=high");
  logic clk_ring = 1'b0;
  integer seed = 1;
  realtime core_phase;
  realtime sonet_phase;
  realtime ring_phase;
  bit clocks_set = 1'b0;

  initial begin
    wait (clocks_set);
    #(core_phase);
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_set);
    if (sonet_idle == "") begin
      #(sonet_phase);
      forever #(SONET_PERIOD / 2.0) clk_sonet = ~clk_sonet;
    end
  end

  initial begin
    wait (clocks_set);
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // PORTS
  logic rst_core_n = 1'b0;
  logic rst_sonet_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_lane_n = 1'b0;
  logic [LANES-1:0][127:0] in_data = '0;
  logic [LANES-1:0] in_valid = '0;
  logic [LANES-1:0][3:0] in_chan = '0;
  logic [LANES-1:0][127:0] out_data;
  logic [LANES-1:0] out_valid;
  logic [LANES-1:0][3:0] out_chan;
  logic [LANES-1:0][1:0] out_mark;
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_write;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic ring_out_ack;
  logic [25:0] scan_out;

  pmon_top dut (
    .clk_core        (clk_core),
    .clk_sonet       (clk_sonet),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_sonet_n     (rst_sonet_n),
    .rst_ring_n      (rst_ring_n),
    .rst_lane_n      (rst_lane_n),
    .lane0_in_data   (in_data[0]),
    .lane0_in_valid  (in_valid[0]),
    .lane0_in_chan   (in_chan[0]),
    .lane1_in_data   (in_data[1]),
    .lane1_in_valid  (in_valid[1]),
    .lane1_in_chan   (in_chan[1]),
    .lane2_in_data   (in_data[2]),
    .lane2_in_valid  (in_valid[2]),
    .lane2_in_chan   (in_chan[2]),
    .lane3_in_data   (in_data[3]),
    .lane3_in_valid  (in_valid[3]),
    .lane3_in_chan   (in_chan[3]),
    .lane4_in_data   (in_data[4]),
    .lane4_in_valid  (in_valid[4]),
    .lane4_in_chan   (in_chan[4]),
    .lane5_in_data   (in_data[5]),
    .lane5_in_valid  (in_valid[5]),
    .lane5_in_chan   (in_chan[5]),
    .lane6_in_data   (in_data[6]),
    .lane6_in_valid  (in_valid[6]),
    .lane6_in_chan   (in_chan[6]),
    .lane7_in_data   (in_data[7]),
    .lane7_in_valid  (in_valid[7]),
    .lane7_in_chan   (in_chan[7]),
    .lane0_out_data  (out_data[0]),
    .lane0_out_valid (out_valid[0]),
    .lane0_out_chan  (out_chan[0]),
    .lane0_out_mark  (out_mark[0]),
    .lane1_out_data  (out_data[1]),
    .lane1_out_valid (out_valid[1]),
    .lane1_out_chan  (out_chan[1]),
    .lane1_out_mark  (out_mark[1]),
    .lane2_out_data  (out_data[2]),
    .lane2_out_valid (out_valid[2]),
    .lane2_out_chan  (out_chan[2]),
    .lane2_out_mark  (out_mark[2]),
    .lane3_out_data  (out_data[3]),
    .lane3_out_valid (out_valid[3]),
    .lane3_out_chan  (out_chan[3]),
    .lane3_out_mark  (out_mark[3]),
    .lane4_out_data  (out_data[4]),
    .lane4_out_valid (out_valid[4]),
    .lane4_out_chan  (out_chan[4]),
    .lane4_out_mark  (out_mark[4]),
    .lane5_out_data  (out_data[5]),
    .lane5_out_valid (out_valid[5]),
    .lane5_out_chan  (out_chan[5]),
    .lane5_out_mark  (out_mark[5]),
    .lane6_out_data  (out_data[6]),
    .lane6_out_valid (out_valid[6]),
    .lane6_out_chan  (out_chan[6]),
    .lane6_out_mark  (out_mark[6]),
    .lane7_out_data  (out_data[7]),
    .lane7_out_valid (out_valid[7]),
    .lane7_out_chan  (out_chan[7]),
    .lane7_out_mark  (out_mark[7]),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .ring_out_ack    (ring_out_ack),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (26'd0),
    .scan_out        (scan_out)
  );

  // UNKNOWN CONTROL OUTPUTS
  bit checking = 1'b0;
  int errors = 0;
  int checks = 0;

  task automatic report(string name, string value);
    errors++;
    if (errors <= 20) $display("XPROP_ERROR %0.3f ns: %s is %s", $realtime, name, value);
  endtask

  task automatic check_controls();
    checks++;
    for (int lane = 0; lane < LANES; lane++) begin
      if ($isunknown(out_valid[lane])) begin
        report($sformatf("lane%0d_out_valid", lane), $sformatf("%b", out_valid[lane]));
      end
      if ($isunknown(out_mark[lane])) begin
        report($sformatf("lane%0d_out_mark", lane), $sformatf("%b", out_mark[lane]));
      end
    end
    if ($isunknown(ring_out_valid)) report("ring_out_valid", $sformatf("%b", ring_out_valid));
    if ($isunknown(ring_out_write)) report("ring_out_write", $sformatf("%b", ring_out_write));
    if ($isunknown(ring_out_addr)) report("ring_out_addr", $sformatf("%b", ring_out_addr));
    if ($isunknown(ring_out_data)) report("ring_out_data", $sformatf("%b", ring_out_data));
    if ($isunknown(ring_out_ack)) report("ring_out_ack", $sformatf("%b", ring_out_ack));
    if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));
  endtask

  // Sampled every core cycle, and again on any change so that a short unknown is seen too.
  always @(posedge clk_core) if (checking) check_controls();
  always @(out_valid or out_mark or ring_out_valid or ring_out_write or ring_out_addr or ring_out_data
           or ring_out_ack or scan_out) begin
    if (checking) check_controls();
  end

  // RANDOM NUMBERS
  function automatic int below(int limit);
    return int'($unsigned($random(seed)) % limit);
  endfunction

  // ACTIVITY
  int words_out = 0;
  int marks_out = 0;
  int ring_acks = 0;
  int lane_words[LANES];

  always @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (out_valid[lane] === 1'b1) words_out++;
      if (out_valid[lane] === 1'b1) lane_words[lane]++;
      if (out_mark[lane] !== 2'b00 && out_valid[lane] === 1'b1) marks_out++;
    end
  end

  always @(posedge clk_ring) if (ring_out_valid === 1'b1 && ring_out_ack === 1'b1) ring_acks++;

  // LANE TRAFFIC
  // Random words with frequent flags and escapes give runts, records and marks on every class.
  bit [LANES-1:0] lane_sonet = '0;
  bit [LANES-1:0] lane_quiet = '1;

  function automatic logic [7:0] random_octet();
    int pick;
    pick = below(100);
    if (pick < 6) return 8'h7e;
    if (pick < 8) return 8'h7d;
    return 8'(below(256));
  endfunction

  task automatic drive_lane(int lane);
    logic [127:0] word;
    if (lane_quiet[lane]) begin
      in_valid[lane] = 1'b0;
      return;
    end
    for (int octet = 0; octet < 16; octet++) word[8*octet +: 8] = random_octet();
    in_data[lane] = word;
    in_valid[lane] = below(100) < 85;
    in_chan[lane] = below(100) < 90 ? 4'(below(12)) : 4'(12 + below(4));
  endtask

  always @(negedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) if (!lane_sonet[lane]) drive_lane(lane);
  end

  always @(negedge clk_sonet) begin
    for (int lane = 0; lane < LANES; lane++) if (lane_sonet[lane]) drive_lane(lane);
  end

  // RING HOST
  logic [31:0] read_data;

  task automatic ring_access(bit write, logic [15:0] addr, logic [31:0] data);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr = addr;
    ring_in_data = data;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_data = 32'($random(seed));
    repeat (12) begin
      @(negedge clk_ring);
      if (ring_out_valid === 1'b1 && ring_out_addr === addr) break;
    end
    read_data = ring_out_data;
  endtask

  task automatic wait_status(logic [7:0] select);
    repeat (50) begin
      ring_access(1'b0, 16'h0002, '0);
      if (read_data[7:0] === ~select && read_data[15:8] === select) return;
    end
    $display("XPROP_ERROR %0.3f ns: CLOCK_STATUS %h never showed select %h", $realtime, read_data, select);
    errors++;
  endtask

  // Words go out back to back, and the last returns 10 ring cycles after it was sent.
  task automatic ring_post(bit write, logic [15:0] addr, logic [31:0] data);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr = addr;
    ring_in_data = data;
  endtask

  task automatic ring_traffic();
    ring_post(1'b0, 16'h0000, '0);
    ring_post(1'b1, 16'h9001, 32'd200);
    ring_post(1'b0, 16'h9001, '0);
    ring_post(1'b0, 16'h8007, '0);
    ring_post(1'b1, 16'ha006, 32'd15);
    ring_post(1'b1, 16'h0003, {21'd0, 3'd2, 2'd0, 6'd9});
    ring_post(1'b0, 16'h0004, '0);
    ring_post(1'b0, 16'ha008, '0);
    ring_post(1'b0, 16'h0005, '0);
    ring_post(1'b0, 16'h0006, '0);
    ring_post(1'b0, 16'h5123, '0);
    ring_post(1'b1, 16'hf00a, 32'hdeadbeef);
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    repeat (11) @(negedge clk_ring);
  endtask

  task automatic switch_lanes(logic [7:0] select);
    for (int lane = 0; lane < LANES; lane++) if (select[lane] != lane_sonet[lane]) lane_quiet[lane] = 1'b1;
    #(12 * SONET_PERIOD);
    ring_access(1'b1, 16'h0001, {24'd0, select});
    wait_status(select);
    for (int lane = 0; lane < LANES; lane++) lane_sonet[lane] = select[lane];
    lane_quiet = '0;
  endtask

  // Resets change between clock edges so that each synchronizer takes them at a known edge.
  task automatic reset_pulse(bit core, bit lane, bit sonet, bit ring);
    #(below(1000) / 100.0);
    if (core) rst_core_n = 1'b0;
    if (lane) rst_lane_n = 1'b0;
    if (sonet) rst_sonet_n = 1'b0;
    if (ring) rst_ring_n = 1'b0;
    #(RESET_HOLD + 20.0);
    rst_core_n = 1'b1;
    rst_lane_n = 1'b1;
    rst_sonet_n = 1'b1;
    rst_ring_n = 1'b1;
    #(200.0);
  endtask

  // CLK_SONET IDLE
  // These errors bypass the limit in report(), so that they still show after a flood of unknown outputs.
  logic [7:0] parked = '0;                     // lanes selected to the idle clk_sonet

  task automatic expect_bits(string name, string value, string expected);
    if (value != expected) begin
      errors++;
      $display("XPROP_ERROR %0.3f ns: %s is %s, %s expected", $realtime, name, value, expected);
    end
  endtask

  task automatic check_power_on();
    expect_bits("sonet_stopped", $sformatf("%b", dut.sonet_stopped), "1");
    expect_bits("sonet_enabled", $sformatf("%b", dut.sonet_enabled), "00000000");
    expect_bits("core_enabled", $sformatf("%b", dut.core_enabled), "11111111");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_bits($sformatf("lane%0d_out_valid", lane), $sformatf("%b", out_valid[lane]), "0");
      expect_bits($sformatf("lane%0d_out_mark", lane), $sformatf("%b", out_mark[lane]), "00");
    end
  endtask

  task automatic wait_clock_status(logic [16:0] status);
    repeat (50) begin
      ring_access(1'b0, 16'h0002, '0);
      if (read_data === {15'd0, status}) return;
    end
    $display("XPROP_ERROR %0.3f ns: CLOCK_STATUS is %h, %h expected", $realtime, read_data, {15'd0, status});
    errors++;
  endtask

  // A parked lane has both branches off, so its clock and its outputs must stay low.
  task automatic check_parked();
    for (int lane = 0; lane < LANES; lane++) begin
      if (parked[lane] && dut.clk_lane[lane] !== 1'b0) begin
        report($sformatf("parked lane%0d clk_lane", lane), $sformatf("%b", dut.clk_lane[lane]));
      end
      if (parked[lane] && out_valid[lane] !== 1'b0) begin
        report($sformatf("parked lane%0d_out_valid", lane), $sformatf("%b", out_valid[lane]));
      end
    end
  endtask

  always @(dut.clk_lane or out_valid) check_parked();

  // A lane leaves the parked set before its select is written, because its clock restarts before
  // CLOCK_STATUS shows it.
  task automatic select_idle(logic [7:0] select, logic [16:0] status);
    lane_quiet = lane_quiet | (select ^ parked);
    parked = parked & select;
    #(12 * CORE_PERIOD);
    ring_access(1'b1, 16'h0001, {24'd0, select});
    wait_clock_status(status);
    parked = select;
    lane_quiet = select;
    check_parked();
  endtask

  task automatic idle_sequence();
    wait_clock_status({1'b1, 8'h00, 8'hff});
    lane_quiet = '0;
    ring_traffic();

    // Lanes 4 to 7 lose their clock, and come back to clk_core although clk_sonet has no edge.
    select_idle(8'hf0, {1'b1, 8'h00, 8'h0f});
    ring_traffic();
    wait_clock_status({1'b1, 8'h00, 8'h0f});
    select_idle(8'h00, {1'b1, 8'h00, 8'hff});
    ring_traffic();

    // Each reset alone. Only power-on reaches the detector, so it must stay stopped.
    reset_pulse(1'b0, 1'b1, 1'b0, 1'b0);
    ring_traffic();
    reset_pulse(1'b1, 1'b0, 1'b0, 1'b0);
    ring_traffic();
    reset_pulse(1'b0, 1'b0, 1'b1, 1'b0);
    reset_pulse(1'b0, 1'b0, 1'b0, 1'b1);
    ring_traffic();
    wait_clock_status({1'b1, 8'h00, 8'hff});

    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_words[lane] == 0) begin
        $display("XPROP_ERROR lane %0d gave no valid word", lane);
        errors++;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sonet_idle=%s", sonet_idle));
    if (sonet_idle != "" && sonet_idle != "low" && sonet_idle != "high") begin
      $display("XPROP_ERROR +sonet_idle=%s is neither low nor high", sonet_idle);
      $display("XPROP FAIL");
      $finish;
    end
    core_phase = below(1000) / 1000.0;
    sonet_phase = below(3215) / 1000.0;
    ring_phase = below(10000) / 1000.0;
    clocks_set = 1'b1;

    // Power-on from an unknown state. The resets have acted once they have been held for the minimum.
    #(RESET_HOLD);
    if (sonet_idle != "") check_power_on();
    checking = 1'b1;
    #(20.0 + below(1000) / 100.0);
    rst_ring_n = 1'b1;
    #(below(1000) / 100.0);
    rst_core_n = 1'b1;
    #(below(1000) / 100.0);
    rst_lane_n = 1'b1;
    rst_sonet_n = 1'b1;
    #(100.0);

    if (sonet_idle != "") begin
      idle_sequence();
    end else begin
      lane_quiet = '0;
      ring_traffic();
      switch_lanes(8'hf0);
      ring_traffic();
      reset_pulse(1'b0, 1'b1, 1'b0, 1'b0);
      ring_traffic();
      reset_pulse(1'b1, 1'b0, 1'b0, 1'b0);
      ring_traffic();
      reset_pulse(1'b0, 1'b0, 1'b1, 1'b0);
      reset_pulse(1'b0, 1'b0, 1'b0, 1'b1);
      ring_traffic();
      switch_lanes(8'h0f);
      ring_traffic();
    end

    $display("XPROP %0d checks from %0.1f ns to %0.1f ns, %0d unknown", checks, RESET_HOLD, $realtime, errors);
    $display("XPROP activity: %0d valid words out, %0d marks, %0d ring words acknowledged", words_out, marks_out,
             ring_acks);
    if (errors != 0) $display("XPROP FAIL");
    else if (sonet_idle != "") $display("XPROP PASS clk_sonet held %s", sonet_idle);
    else $display("XPROP PASS");
    $finish;
  end

  initial begin
    #(100000.0);
    $display("XPROP_ERROR watchdog");
    $display("XPROP FAIL");
    $finish;
  end

endmodule
