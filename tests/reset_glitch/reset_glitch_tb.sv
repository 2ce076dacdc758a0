`timescale 1ns / 1fs

module reset_glitch_tb;

  localparam int LANES = 8;
  localparam logic [LANES-1:0] SONET_LANES = 8'h0f;
  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime SONET_PERIOD = 3.215;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RESET_HOLD = 300.0;
  localparam realtime SETTLE = 400.0;            // configuration copy after a lane reset ends
  localparam realtime WINDOW = 0.1;              // pulses are counted this close to the flop's edge
  localparam int FRAMES = 3;

  // CLOCKS
  // A rising edge of clk_sonet can be placed at sonet_target. The low phase before it is stretched,
  // never shortened, so no lane clock pulse gets shorter than half a period.
  logic clk_core = 1'b0;
  logic clk_sonet = 1'b0;
  logic clk_ring = 1'b0;
  realtime sonet_target = -1.0;

  initial begin
    #(0.1);
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    realtime rise;
    #(0.2);
    forever begin
      clk_sonet = 1'b1;
      rise = $realtime;
      #(SONET_PERIOD / 2.0);
      clk_sonet = 1'b0;
      if (sonet_target >= rise + SONET_PERIOD && sonet_target < rise + 2.0 * SONET_PERIOD) begin
        #(sonet_target - $realtime);
      end else begin
        #(SONET_PERIOD / 2.0);
      end
    end
  end

  initial begin
    #(0.3);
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

  // PROBES
  logic [LANES-1:0] lane_input;                  // rst_lane_n at each lane instance
  logic [LANES-1:0] lane_reset;                  // its synchronizer output
  logic [LANES-1:0] lane_reset_local;
  logic [LANES-1:0] clk_lane;
  logic [LANES-1:0][3:0] write_binary;
  logic [LANES-1:0][3:0] write_gray;
  logic [LANES-1:0][3:0] read_binary;
  logic [LANES-1:0][3:0] read_gray;
  logic [LANES-1:0] read_valid;

`define LANE_PROBE(k) \
  assign lane_input[k] = dut.u_lane``k.rst_lane_n; \
  assign lane_reset[k] = dut.u_lane``k.lane_reset; \
  assign lane_reset_local[k] = dut.u_lane``k.lane_reset_local; \
  assign clk_lane[k] = dut.u_lane``k.clk_lane; \
  assign write_binary[k] = dut.u_lane``k.u_record_fifo.write_binary; \
  assign write_gray[k] = dut.u_lane``k.u_record_fifo.write_gray; \
  assign read_binary[k] = dut.u_lane``k.u_record_fifo.read_binary; \
  assign read_gray[k] = dut.u_lane``k.u_record_fifo.read_gray; \
  assign read_valid[k] = dut.u_lane``k.u_record_fifo.read_valid;

  `LANE_PROBE(0)
  `LANE_PROBE(1)
  `LANE_PROBE(2)
  `LANE_PROBE(3)
  `LANE_PROBE(4)
  `LANE_PROBE(5)
  `LANE_PROBE(6)
  `LANE_PROBE(7)

  // ERRORS
  int errors = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 40) $display("GLITCH_ERROR %0.6f ns: %s", $realtime, text);
  endfunction

  // PULSES AT THE LANE PINS
  // Rising and falling edges are counted by separate processes, so a change and its return in the
  // same time step are both seen.
  realtime window_start = 1.0e15;
  realtime window_end = -1.0;
  int rises [LANES];
  int falls [LANES];
  realtime rise_time [LANES];
  realtime widest [LANES];
  int pulses [LANES];

  function automatic bit in_window();
    return $realtime >= window_start && $realtime <= window_end;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_pins
    always @(posedge lane_input[lane]) begin
      if (in_window()) begin
        rises[lane]++;
        rise_time[lane] = $realtime;
      end
    end

    always @(negedge lane_input[lane]) begin
      if (in_window()) begin
        falls[lane]++;
        if (rises[lane] == falls[lane]) begin
          pulses[lane]++;
          if ($realtime - rise_time[lane] > widest[lane]) widest[lane] = $realtime - rise_time[lane];
        end
      end
    end
  end

  // SYNCHRONIZER DIPS
  // While a lane is held in reset, any release of its synchronizer output is a dip, measured in
  // lane clock cycles.
  bit [LANES-1:0] holding = '0;
  int dips [LANES];
  int dip_cycles [LANES];
  int local_dips [LANES];
  int local_dip_cycles [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_dips
    always @(posedge clk_lane[lane]) begin
      #(0.001);
      if (holding[lane]) begin
        if (!lane_reset[lane]) dip_cycles[lane]++;
        if (!lane_reset_local[lane]) local_dip_cycles[lane]++;
      end
    end

    always @(negedge lane_reset[lane]) if (holding[lane]) dips[lane]++;
    always @(negedge lane_reset_local[lane]) if (holding[lane]) local_dips[lane]++;
  end

  // RECORDS
  // Every record that the counter units take is counted per lane, and none may come while a lane is
  // in reset.
  int taken [LANES];
  bit [LANES-1:0] quiet = '0;

  always @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.rec_valid[lane] === 1'b1 && dut.rec_ready[lane] === 1'b1) begin
        taken[lane]++;
        if (quiet[lane]) error($sformatf("lane %0d: record taken while the lane is held in reset", lane));
      end
    end
  end

  // LANE TRAFFIC
  // Frames of 32 octets between words of flags, with any FCS. Each closes exactly one record, and
  // the octet order within a word does not matter.
  int words_left [LANES];
  int word_number [LANES];

  task automatic drive_lane(int lane);
    if (words_left[lane] == 0) begin
      in_valid[lane] = 1'b0;
      return;
    end
    case (word_number[lane] % 3)
      0: in_data[lane] = {16{8'h7e}};
      1: in_data[lane] = {16{8'h11}};
      default: in_data[lane] = {16{8'h22}};
    endcase
    in_valid[lane] = 1'b1;
    in_chan[lane] = 4'(lane);
    word_number[lane]++;
    words_left[lane]--;
  endtask

  always @(negedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) if (!SONET_LANES[lane]) drive_lane(lane);
  end

  always @(negedge clk_sonet) begin
    for (int lane = 0; lane < LANES; lane++) if (SONET_LANES[lane]) drive_lane(lane);
  end

  // Sends the frames on every lane and checks that each lane's FIFO passed exactly those records.
  task automatic send_frames();
    int taken_before [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      taken_before[lane] = taken[lane];
      word_number[lane] = 0;
      words_left[lane] = 3 * FRAMES + 1;
    end
    #(200.0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (words_left[lane] != 0) error($sformatf("lane %0d: frames not sent", lane));
      if (taken[lane] - taken_before[lane] != FRAMES) begin
        error($sformatf("lane %0d: %0d records taken, expected %0d", lane, taken[lane] - taken_before[lane], FRAMES));
      end
      if (write_binary[lane] !== read_binary[lane] || write_gray[lane] !== read_gray[lane] || read_valid[lane] !== 1'b0) begin
        error($sformatf("lane %0d: FIFO not empty after the frames (write %h/%h, read %h/%h, read_valid %b)", lane,
                        write_binary[lane], write_gray[lane], read_binary[lane], read_gray[lane], read_valid[lane]));
      end
    end
  endtask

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
    repeat (12) begin
      @(negedge clk_ring);
      if (ring_out_valid === 1'b1 && ring_out_addr === addr) break;
    end
    read_data = ring_out_data;
  endtask

  // Resets that are not under test change halfway between ring edges, away from every clock edge.
  task automatic between_edges();
    @(negedge clk_ring);
    #(2.45);
  endtask

  // STATE AT REST
  // A lane out of reset has both synchronizer outputs low, and its FIFO pointers agree.
  task automatic check_running(string when);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_input[lane] !== 1'b1 || lane_reset[lane] !== 1'b0 || lane_reset_local[lane] !== 1'b0) begin
        error($sformatf("lane %0d %s: pin %b, reset %b, local %b, expected 1 0 0", lane, when, lane_input[lane],
                        lane_reset[lane], lane_reset_local[lane]));
      end
    end
  endtask

  // A lane held in reset has both synchronizer outputs high and both FIFO pointers cleared.
  task automatic check_held(logic [LANES-1:0] lanes, string when);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane]) continue;
      if (lane_input[lane] !== 1'b0 || lane_reset[lane] !== 1'b1 || lane_reset_local[lane] !== 1'b1) begin
        error($sformatf("lane %0d %s: pin %b, reset %b, local %b, expected 0 1 1", lane, when, lane_input[lane],
                        lane_reset[lane], lane_reset_local[lane]));
      end
      if (write_binary[lane] !== 4'd0 || write_gray[lane] !== 4'd0 || read_binary[lane] !== 4'd0
          || read_gray[lane] !== 4'd0 || read_valid[lane] !== 1'b0) begin
        error($sformatf("lane %0d %s: FIFO write %h/%h, read %h/%h, read_valid %b, expected all cleared", lane, when,
                        write_binary[lane], write_gray[lane], read_binary[lane], read_gray[lane], read_valid[lane]));
      end
    end
  endtask

  // FLOP EDGE PREDICTION
  // The station's SONET reset flops of the SONET lanes change together. Sampled just after a ring
  // edge, their inputs tell whether they change at the next edge.
  function automatic bit flop_sets_next();
    return dut.u_station.sonet_reset && !dut.u_station.power_on && dut.u_station.clock_select[0]
           && !dut.u_station.lane_sonet_reset[0];
  endfunction

  function automatic bit flop_clears_next();
    return dut.u_station.lane_sonet_reset[0] && dut.u_station.hold_cycles[0] == 5'd0 && !dut.u_station.sonet_reset
           && !dut.u_station.power_on;
  endfunction

  task automatic next_flop_edge(bit setting, output realtime edge_time);
    int cycles = 0;
    do begin
      @(posedge clk_ring);
      #(0.001);
      cycles++;
    end while ((setting ? !flop_sets_next() : !flop_clears_next()) && cycles < 60);
    if (cycles >= 60) error($sformatf("station flop never about to %s", setting ? "set" : "clear"));
    edge_time = $realtime - 0.001 + RING_PERIOD;
  endtask

  // GLITCH EVENTS
  // Pin and flop change in opposite directions at flop_edge and flop_edge + skew. The lane pin of a
  // SONET lane is then high from the earlier to the later change if the releasing input moves first:
  // for the pin asserting as the flop releases (kind A) when skew > 0, for the pin releasing as the
  // flop asserts (kind B) when skew < 0. With edge_inside set, a clk_sonet rising edge is placed halfway
  // between the two changes, otherwise half a SONET period after the flop's edge.
  int events = 0;
  int zero_width_glitches = 0;
  int edges_in_glitch = 0;

  task automatic open_window(realtime flop_edge, realtime skew, bit edge_inside);
    for (int lane = 0; lane < LANES; lane++) begin
      rises[lane] = 0;
      falls[lane] = 0;
      pulses[lane] = 0;
      widest[lane] = 0.0;
      dips[lane] = 0;
      dip_cycles[lane] = 0;
      local_dips[lane] = 0;
      local_dip_cycles[lane] = 0;
    end
    window_start = flop_edge - WINDOW;
    window_end = flop_edge + WINDOW;
    sonet_target = edge_inside ? flop_edge + skew / 2.0 : flop_edge + SONET_PERIOD / 2.0;
  endtask

  task automatic check_pulses(string kind, realtime skew, bit edge_inside, bit glitch_side);
    realtime width;
    string text;
    bit zero_width;
    width = glitch_side ? (skew < 0.0 ? -skew : skew) : 0.0;
    text = "";
    for (int lane = 0; lane < LANES; lane++) begin
      if (!SONET_LANES[lane]) begin
        if (kind == "A" && (rises[lane] != 0 || falls[lane] != 1)) begin
          error($sformatf("lane %0d: %0d rises and %0d falls at the pin, expected one fall", lane, rises[lane], falls[lane]));
        end
        if (kind == "B" && (rises[lane] != 1 || falls[lane] != 0)) begin
          error($sformatf("lane %0d: %0d rises and %0d falls at the pin, expected one rise", lane, rises[lane], falls[lane]));
        end
        continue;
      end
      zero_width = pulses[lane] > 0 && widest[lane] == 0.0;
      if (rises[lane] != falls[lane]) begin
        error($sformatf("lane %0d: %0d rises and %0d falls at the pin around the flop edge", lane, rises[lane], falls[lane]));
      end else if (width > 0.0 && (pulses[lane] != 1 || widest[lane] < width - 1.0e-6 || widest[lane] > width + 1.0e-6)) begin
        error($sformatf("lane %0d: %0d pulses, widest %0.3f ps, expected one of %0.3f ps", lane, pulses[lane],
                        1000.0 * widest[lane], 1000.0 * width));
      end else if (width == 0.0 && pulses[lane] > 0 && (!zero_width || skew != 0.0)) begin
        error($sformatf("lane %0d: %0d pulses, widest %0.3f ps, expected none", lane, pulses[lane], 1000.0 * widest[lane]));
      end
      if (zero_width) zero_width_glitches++;
      text = {text, $sformatf(" %0d:%0d/%0.3f", lane, pulses[lane], 1000.0 * widest[lane])};
    end
    $display("GLITCH %s skew %0.0f ps clk_sonet %s: pulses/width ps%s", kind, 1000.0 * skew,
             edge_inside ? "inside" : "away", text);
  endtask

  // A SONET lane whose clock edge fell inside a pulse of some width must show one dip of one lane
  // cycle in each synchronizer output. With no edge inside, or with no pulse, there must be none. A
  // zero-width glitch may or may not be sampled, which depends on the order of events in the step.
  task automatic check_dips(realtime skew, bit edge_inside, bit glitch_side);
    int expected;
    string text;
    text = "";
    for (int lane = 0; lane < LANES; lane++) begin
      if (!SONET_LANES[lane]) continue;
      expected = edge_inside && glitch_side && skew != 0.0 ? 1 : 0;
      if (expected == 1) edges_in_glitch++;
      if (edge_inside && skew == 0.0 && pulses[lane] > 0) begin
        if (dips[lane] > 1 || dip_cycles[lane] != dips[lane] || local_dips[lane] != dips[lane]
            || local_dip_cycles[lane] != dips[lane]) begin
          error($sformatf("lane %0d: %0d dips of %0d cycles, local %0d of %0d, expected at most one of one cycle", lane,
                          dips[lane], dip_cycles[lane], local_dips[lane], local_dip_cycles[lane]));
        end
      end else if (dips[lane] != expected || dip_cycles[lane] != expected || local_dips[lane] != expected
                   || local_dip_cycles[lane] != expected) begin
        error($sformatf("lane %0d: %0d dips of %0d cycles, local %0d of %0d, expected %0d of %0d", lane, dips[lane],
                        dip_cycles[lane], local_dips[lane], local_dip_cycles[lane], expected, expected));
      end
      text = {text, $sformatf(" %0d:%0d", lane, dip_cycles[lane])};
    end
    $display("GLITCH   synchronizer released for lane cycles%s, then held", text);
  endtask

  // Kind A: the pin asserts as the flop releases, at the end of a SONET reset.
  task automatic event_pin_asserts(realtime skew, bit edge_inside);
    realtime flop_edge;
    events++;
    send_frames();
    between_edges();
    quiet = SONET_LANES;
    rst_sonet_n = 1'b0;
    #(RESET_HOLD);
    check_held(SONET_LANES, "in the SONET reset");
    between_edges();
    rst_sonet_n = 1'b1;

    next_flop_edge(1'b0, flop_edge);
    open_window(flop_edge, skew, edge_inside);
    #(flop_edge + skew - $realtime);
    rst_lane_n = 1'b0;
    #(WINDOW + flop_edge - $realtime);
    if (dut.u_station.lane_sonet_reset !== 8'h00) error("station flops not cleared at the predicted edge");
    holding = SONET_LANES;
    quiet = '1;
    check_pulses("A", skew, edge_inside, skew > 0.0);

    #(RESET_HOLD);
    check_dips(skew, edge_inside, skew > 0.0);
    holding = '0;
    check_held('1, "before rst_lane_n is released");
    between_edges();
    rst_lane_n = 1'b1;
    #(SETTLE);
    quiet = '0;
    check_running("after rst_lane_n");
  endtask

  // Kind B: the pin releases as the flop asserts, at the start of a SONET reset.
  task automatic event_pin_releases(realtime skew, bit edge_inside);
    realtime flop_edge;
    events++;
    send_frames();
    between_edges();
    quiet = '1;
    rst_lane_n = 1'b0;
    #(RESET_HOLD);
    check_held('1, "in rst_lane_n");
    between_edges();
    rst_sonet_n = 1'b0;

    next_flop_edge(1'b1, flop_edge);
    open_window(flop_edge, skew, edge_inside);
    #(flop_edge + skew - $realtime);
    rst_lane_n = 1'b1;
    #(WINDOW + flop_edge - $realtime);
    if (dut.u_station.lane_sonet_reset !== SONET_LANES) error("station flops not set at the predicted edge");
    holding = SONET_LANES;
    quiet = SONET_LANES;
    check_pulses("B", skew, edge_inside, skew < 0.0);

    #(RESET_HOLD);
    check_dips(skew, edge_inside, skew < 0.0);
    holding = '0;
    check_held(SONET_LANES, "before rst_sonet_n is released");
    between_edges();
    rst_sonet_n = 1'b1;
    #(SETTLE);
    quiet = '0;
    check_running("after rst_sonet_n");
  endtask

  // SEQUENCE
  realtime skews [7] = '{-0.005, -0.002, -0.001, 0.0, 0.001, 0.002, 0.005};

  initial begin
    #(RESET_HOLD);
    between_edges();
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    rst_lane_n = 1'b1;
    rst_sonet_n = 1'b1;
    #(200.0);
    ring_access(1'b1, 16'h0001, {24'd0, SONET_LANES});
    #(400.0);
    ring_access(1'b0, 16'h0002, '0);
    if (read_data[16:0] !== {1'b0, SONET_LANES, ~SONET_LANES}) begin
      error($sformatf("CLOCK_STATUS %h, expected lanes %b on clk_sonet", read_data, SONET_LANES));
    end
    check_running("after power-on");

    foreach (skews[index]) begin
      event_pin_asserts(skews[index], 1'b1);
      event_pin_asserts(skews[index], 1'b0);
      event_pin_releases(skews[index], 1'b1);
      event_pin_releases(skews[index], 1'b0);
    end
    send_frames();

    $display("GLITCH %0d events, %0d lane pulses of zero width, %0d lane clock edges inside a pulse", events,
             zero_width_glitches, edges_in_glitch);
    if (events != 28 || edges_in_glitch != 24) error("not every event ran");
    if (errors != 0) $display("GLITCH FAIL %0d errors", errors);
    else $display("GLITCH PASS");
    $finish;
  end

  initial begin
    #(100000.0);
    error("watchdog");
    $display("GLITCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
