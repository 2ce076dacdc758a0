// Self-checking top-level testbench of pmon_top.
`timescale 1ns / 1ps

module pmon_tb;

  import pmon_tb_pkg::*;

  // LIMITS
  localparam realtime WATCHDOG_NS = 400000.0;
  localparam int RING_SLOTS = 4096;
  localparam realtime SONET_PERIOD_NS = 3.215;
  localparam realtime RING_PERIOD_NS = 10.0;
  localparam realtime RESET_MIN_NS = 300.0;
  localparam realtime ANALYSIS_BACK_NS = 300.0;   // lane analyses again after its reset ends
  localparam realtime POWER_ON_SETTLE_NS = 60.0;  // lane clocks and outputs free after power-on starts
  localparam realtime SONET_HOLD_DELAY_NS = 40.0; // rst_sonet_n to the lane pin, both edges
  localparam realtime SONET_HOLD_NS = 300.0;      // shortest lane reset from rst_sonet_n
  localparam realtime FIFO_BACK_NS = 30.0;        // record FIFO takes records again after rst_core_n ends
  localparam int RECORD_LANE_CYCLES = 16;         // closing word to counter unit, with
  localparam int RECORD_CORE_CYCLES = 8;          // these core cycles on top
  localparam int READ_BOUND_CORE_CYCLES = 16 * CHANNELS + 16;
  localparam int READ_CROSSING_RING_CYCLES = 5;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_sonet = 1'b0;
  logic clk_ring = 1'b0;
  realtime core_period = 1.0;
  realtime power_on_start = -1.0e9;
  realtime core_phase;
  realtime sonet_phase;
  realtime ring_phase;
  bit sonet_running = 1'b1;

  // RESETS
  logic rst_core_n = 1'b0;
  logic rst_sonet_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_lane_n = 1'b0;

  // LANE PORTS
  logic [LANES-1:0][127:0] in_data;
  logic [LANES-1:0] in_valid;
  logic [LANES-1:0][3:0] in_chan;
  logic [LANES-1:0][127:0] out_data;
  logic [LANES-1:0] out_valid;
  logic [LANES-1:0][3:0] out_chan;
  logic [LANES-1:0][1:0] out_mark;

  // RING PORTS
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
  logic test_mode = 1'b0;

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
    .test_mode       (test_mode),
    .scan_in         (26'd0),
    .scan_out        (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  longint seed = 1;
  realtime workload_ns = 4000.0;
  int reads_during_traffic = 24;

  // REGISTERS AS WRITTEN
  logic [7:0] shadow_select;
  logic [10:0] shadow_counter_addr;
  logic [13:0] shadow_giant [LANES];
  logic [13:0] shadow_edge [LANES][4];
  logic [3:0] shadow_snap [LANES];

  // ERRORS
  int errors = 0;
  int error_limit = 40;                         // errors printed

  function automatic void error(string text);
    errors++;
    if (errors <= error_limit) $display("ERROR %0.3f ns %s: %s", $realtime, test_name, text);
  endfunction

  // CLOCK GENERATION
  bit clocks_set = 1'b0;

  initial begin
    wait (clocks_set);
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    wait (clocks_set);
    #(sonet_phase);
    forever begin
      #(SONET_PERIOD_NS / 2.0);
      if (sonet_running || clk_sonet) clk_sonet = ~clk_sonet;
    end
  end

  initial begin
    wait (clocks_set);
    #(ring_phase);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // Resets change at least 30 ps away from every clock edge, so that each synchronizer
  // takes them at a known edge and the bench can tell which transfers a reset reaches.
  function automatic bit clear_of_edges(realtime when);
    realtime half [3];
    realtime phase [3];
    realtime offset;
    half = '{core_period / 2.0, SONET_PERIOD_NS / 2.0, RING_PERIOD_NS / 2.0};
    phase = '{core_phase, sonet_phase, ring_phase};
    for (int clock = 0; clock < 3; clock++) begin
      offset = when - phase[clock];
      offset = offset - half[clock] * $floor(offset / half[clock]);
      if (offset < 0.03 || offset > half[clock] - 0.03) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_clear();
    while (!clear_of_edges($realtime)) #0.011;
  endtask

  // LANE STATE
  typedef enum int {LANE_RUN, LANE_SWITCHING, LANE_LOOSE, LANE_FREE} lane_state_t;
  typedef enum int {GROUP_NONE, GROUP_PRE, GROUP_DEAD, GROUP_POST, GROUP_ANY, GROUP_LOST} group_t;

  LaneModel model [LANES];
  LaneTraffic traffic [LANES];
  Random bench_random;
  bit lane_sonet [LANES];
  lane_state_t lane_state [LANES];
  int lane_edges [LANES];
  bit pin_surely [LANES][64];                   // lane reset pin surely low at each lane edge
  bit pin_possibly [LANES][64];                 // lane reset pin possibly low at each lane edge
  bit sonet_reached [LANES];                    // lane held in reset by rst_sonet_n
  realtime sonet_fall [LANES];
  realtime sonet_rise [LANES];

  logic [127:0] history_data [LANES][16];       // words by sampling edge
  bit history_valid [LANES][16];
  logic [3:0] history_chan [LANES][16];
  logic [1:0] history_mark [LANES][16];
  int history_edge [LANES][16];

  bit case_active [LANES];
  int case_index [LANES];
  int case_count [LANES];
  logic [139:0] case_words [LANES][2048];

  bit measure = 1'b0;                           // throughput window
  int measure_cycles [LANES];
  int measure_words [LANES];

  // SCOREBOARD
  logic [63:0] expect_class [LANES][CLASS_COUNTERS];
  logic [63:0] expect_bin [LANES][BIN_COUNTERS];
  logic [63:0] expect_octets [LANES][OCTET_COUNTERS];
  logic [31:0] expect_runts [LANES][CHANNELS];
  int records_total [LANES];
  int words_checked = 0;
  int counters_checked = 0;
  int marks_total [LANES];

  group_t group_phase [LANES];
  group_t group_next [LANES];                   // phase taken when the lane reaches MODE_UNIFORM
  Record pre_list [LANES][$];
  Record post_list [LANES][$];
  Record any_list [LANES][$];
  realtime pre_cut [LANES];
  realtime post_definite [LANES];
  realtime any_sure;
  logic [31:0] drops_base [LANES];              // drop counter when the last rst_core_n window opened
  int any_near [LANES];                         // open records that closed just before rst_core_n

  bit logging = 1'b0;
  Record record_log [LANES][$];

  // Results of the last counter and snapshot readback.
  logic [63:0] actual_class [LANES][CLASS_COUNTERS];
  logic [63:0] actual_bin [LANES][BIN_COUNTERS];
  logic [63:0] actual_octets [LANES][OCTET_COUNTERS];
  logic [31:0] actual_runts [LANES][CHANNELS];
  logic [31:0] actual_drops [LANES];

  // The top holds a lane's reset pin from rst_sonet_n with a flop on clk_ring, which follows the pin
  // within SONET_HOLD_DELAY_NS and stays set for SONET_HOLD_NS after it was set.
  function automatic bit lane_surely_low(int lane);
    if (!rst_lane_n) return 1'b1;
    return sonet_reached[lane] && $realtime >= sonet_fall[lane] + SONET_HOLD_DELAY_NS
           && ($realtime < sonet_fall[lane] + SONET_HOLD_NS || $realtime < sonet_rise[lane]);
  endfunction

  function automatic bit lane_possibly_low(int lane);
    if (!rst_lane_n) return 1'b1;
    return sonet_reached[lane] && $realtime >= sonet_fall[lane]
           && ($realtime < sonet_fall[lane] + SONET_HOLD_NS + 2 * SONET_HOLD_DELAY_NS
               || $realtime < sonet_rise[lane] + SONET_HOLD_DELAY_NS);
  endfunction

  function automatic realtime lane_period(int lane);
    return lane_sonet[lane] ? SONET_PERIOD_NS : core_period;
  endfunction

  function automatic void add_definite(int lane, Record record);
    int index;
    index = 4 * record.chan + record.cls;
    expect_class[lane][index] = expect_class[lane][index] + 1;
    index = 5 * record.chan + record.bin;
    expect_bin[lane][index] = expect_bin[lane][index] + 1;
    index = 2 * record.chan + (record.cls != 0 ? 1 : 0);
    expect_octets[lane][index] = (expect_octets[lane][index] + 64'(record.length)) & 64'h3fff_ffff_ffff;
    if (logging) record_log[lane].push_back(record);
  endfunction

  function automatic void route_record(int lane, Record record);
    records_total[lane]++;
    if (group_phase[lane] == GROUP_NONE || record.chan != traffic[lane].uniform_chan) begin
      add_definite(lane, record);
      return;
    end
    case (group_phase[lane])
      GROUP_PRE: pre_list[lane].push_back(record);
      GROUP_POST: begin
        if (record.opened >= post_definite[lane]) add_definite(lane, record);
        else post_list[lane].push_back(record);
      end
      GROUP_ANY: any_list[lane].push_back(record);
      GROUP_LOST: ;
      default: error($sformatf("lane %0d: model closed a frame while the lane was in reset", lane));
    endcase
  endfunction

  // LANE EDGES
  task automatic lane_posedge(int lane);
    lane_edges[lane]++;
    pin_surely[lane][lane_edges[lane] & 63] = lane_surely_low(lane);
    pin_possibly[lane][lane_edges[lane] & 63] = lane_possibly_low(lane);
    if (measure && lane_state[lane] == LANE_RUN) measure_cycles[lane]++;
  endtask

  // The word sampled at edge s is on the east pins from edge s+7 to s+8. A lane takes words for up
  // to three edges after its reset pin falls and again from the fourth edge after it rises, and a
  // reset removes every word still in the pipeline.
  function automatic bit surely_in_force(int lane, int edge_number);
    return pin_surely[lane][(edge_number - 3) & 63] && pin_surely[lane][(edge_number - 2) & 63]
           && pin_surely[lane][(edge_number - 1) & 63];
  endfunction

  task automatic check_output(int lane, int sample);
    int slot;
    bit must_vanish;
    bit may_vanish;
    slot = sample & 15;
    if (history_edge[lane][slot] != sample) return;

    // From a random start the clock selects, and so the lane clocks, are free until power-on has
    // reached the top's station, and a lane's reset acts only once its clock runs.
    if ($realtime < power_on_start + POWER_ON_SETTLE_NS) return;
    must_vanish = 1'b0;
    may_vanish = 1'b0;
    for (int edge_number = sample; edge_number <= sample + 7; edge_number++) begin
      if (surely_in_force(lane, edge_number)) must_vanish = 1'b1;
    end
    for (int edge_number = sample - 3; edge_number <= sample + 7; edge_number++) begin
      if (pin_possibly[lane][edge_number & 63]) may_vanish = 1'b1;
    end
    words_checked++;

    if (must_vanish || may_vanish && out_valid[lane] === 1'b0) begin
      if (out_valid[lane] !== 1'b0 || out_mark[lane] !== 2'b00) begin
        error($sformatf("lane %0d: out_valid %b out_mark %b, expected 0 0 because a reset removed the word sampled %0d edges ago",
                        lane, out_valid[lane], out_mark[lane], lane_edges[lane] - sample));
      end
      return;
    end
    if (out_valid[lane] !== history_valid[lane][slot] || out_chan[lane] !== history_chan[lane][slot]
        || out_data[lane] !== history_data[lane][slot]) begin
      error($sformatf("lane %0d: word out valid %b chan %0d data %h, expected valid %b chan %0d data %h%s",
                      lane, out_valid[lane], out_chan[lane], out_data[lane], history_valid[lane][slot],
                      history_chan[lane][slot], history_data[lane][slot], may_vanish ? " or none" : ""));
    end
    if (out_mark[lane] !== history_mark[lane][slot] && !(may_vanish && out_mark[lane] === 2'b00)) begin
      error($sformatf("lane %0d chan %0d: out_mark %b, expected %b (data %h)", lane, history_chan[lane][slot],
                      out_mark[lane], history_mark[lane][slot], history_data[lane][slot]));
    end
    if (measure && out_valid[lane] === 1'b1) measure_words[lane]++;
  endtask

  task automatic drive_word(int lane, int sample);
    logic [127:0] data;
    bit valid;
    logic [3:0] tag;
    logic [1:0] mark;
    bit garbage;
    int slot;

    garbage = lane_possibly_low(lane) || lane_state[lane] != LANE_RUN;
    for (int edge_number = sample - 3; edge_number < sample; edge_number++) begin
      if (pin_possibly[lane][edge_number & 63]) garbage = 1'b1;
    end
    mark = 2'b00;

    // Words for a lane in reset. They carry flags only where the reset is surely in force, since a
    // frame that closed before the reset took hold would be counted. There every other octet is a
    // flag, which makes seven runts that no counter may see.
    if (garbage) begin
      data = {bench_random.next(), bench_random.next(), bench_random.next(), bench_random.next()};
      if (lane_state[lane] == LANE_RUN && surely_in_force(lane, sample)) begin
        for (int index = 0; index < WORD_OCTETS; index++) begin
          if (index % 2 == 0) data[8*index +: 8] = FLAG_OCTET;
          else if (data[8*index +: 8] == FLAG_OCTET || data[8*index +: 8] == ESCAPE_OCTET) data[8*index +: 8] = 8'h00;
        end
      end else begin
        for (int index = 0; index < WORD_OCTETS; index++) begin
          if (data[8*index +: 8] == FLAG_OCTET) data[8*index +: 8] = 8'h00;
        end
      end
      valid = 1'b1;
      tag = 4'(bench_random.below(16));
    end else begin
      if (case_active[lane]) begin
        if (case_index[lane] < case_count[lane]) begin
          data = case_words[lane][case_index[lane]][127:0];
          tag = case_words[lane][case_index[lane]][131:128];
          valid = case_words[lane][case_index[lane]][132];
        end else begin
          data = '0;
          tag = 4'd0;
          valid = 1'b0;
        end
      end else begin
        traffic[lane].next_word(data, valid, tag);
        if (group_next[lane] != GROUP_NONE && traffic[lane].mode == MODE_UNIFORM) begin
          group_phase[lane] = group_next[lane];
          group_next[lane] = GROUP_NONE;
        end
      end
      model[lane].word(data, valid, tag, $realtime);
      mark = model[lane].mark;
      if (mark != 2'b00) marks_total[lane]++;
      foreach (model[lane].records[index]) route_record(lane, model[lane].records[index]);
      foreach (model[lane].runts[index]) expect_runts[lane][model[lane].runts[index]]++;
      if (case_active[lane] && case_index[lane] < case_count[lane]) begin
        if (mark != case_words[lane][case_index[lane]][134:133]) begin
          error($sformatf("lane %0d word %0d: testbench model mark %b, case file %b", lane, case_index[lane],
                          mark, case_words[lane][case_index[lane]][134:133]));
        end
        case_index[lane]++;
      end
    end

    in_data[lane] = data;
    in_valid[lane] = valid;
    in_chan[lane] = tag;
    slot = sample & 15;
    history_data[lane][slot] = data;
    history_valid[lane][slot] = valid;
    history_chan[lane][slot] = tag;
    history_mark[lane][slot] = mark;
    history_edge[lane][slot] = sample;
  endtask

  task automatic lane_negedge(int lane);
    if (lane_state[lane] == LANE_SWITCHING) begin
      check_quiet(lane);
      return;
    end
    if (lane_state[lane] == LANE_RUN) check_output(lane, lane_edges[lane] - 7);
    else if (lane_state[lane] == LANE_LOOSE && out_mark[lane] !== 2'b00) error($sformatf("lane %0d: out_mark %b while its clock restarts", lane, out_mark[lane]));
    drive_word(lane, lane_edges[lane] + 1);
  endtask

  task automatic check_quiet(int lane);
    if (out_valid[lane] !== 1'b0 || out_mark[lane] !== 2'b00) begin
      error($sformatf("lane %0d: out_valid %b out_mark %b during a clock switch", lane, out_valid[lane], out_mark[lane]));
    end
  endtask

  // After a clock switch or restart every word in the pipeline is known: idle, or removed by reset.
  task automatic restart_lane(int lane, bit in_reset);
    int first;
    first = lane_edges[lane] - 9;
    for (int sample = first; sample <= lane_edges[lane]; sample++) begin
      history_data[lane][sample & 15] = '0;
      history_valid[lane][sample & 15] = 1'b0;
      history_chan[lane][sample & 15] = 4'd0;
      history_mark[lane][sample & 15] = 2'b00;
      history_edge[lane][sample & 15] = sample;
      pin_surely[lane][sample & 63] = in_reset;
      pin_possibly[lane][sample & 63] = in_reset;
    end
    lane_state[lane] = LANE_RUN;
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_process
    always @(posedge clk_core) if (!lane_sonet[lane]) lane_posedge(lane);
    always @(posedge clk_sonet) if (lane_sonet[lane]) lane_posedge(lane);

    always @(negedge clk_core) begin
      if (!lane_sonet[lane] || lane_state[lane] == LANE_SWITCHING) lane_negedge(lane);
    end

    always @(negedge clk_sonet) begin
      if (lane_sonet[lane] || lane_state[lane] == LANE_SWITCHING) lane_negedge(lane);
    end
  end

  task automatic wait_lane_cycles(int lane, int cycles);
    if (lane_sonet[lane] && !sonet_running) begin
      #(cycles * SONET_PERIOD_NS);
      return;
    end
    repeat (cycles) begin
      if (lane_sonet[lane]) @(negedge clk_sonet);
      else @(negedge clk_core);
    end
  endtask

  // RING SHADOW
  function automatic void shadow_defaults();
    shadow_select = '0;
    shadow_counter_addr = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      shadow_giant[lane] = GIANT_MAX_DEFAULT;
      foreach (shadow_edge[lane][index]) shadow_edge[lane][index] = 14'(BIN_EDGE_DEFAULT[index]);
      shadow_snap[lane] = '0;
    end
  endfunction

  // Expected ack and data of a ring word, and the shadow's update by a write.
  function automatic void ring_expect(bit write, logic [15:0] addr, logic [31:0] data,
                                      output bit ack, output bit check, output logic [31:0] value);
    int station;
    int number;
    int lane;
    station = int'(addr[15:12]);
    number = int'(addr[11:0]);
    ack = 1'b1;
    check = 1'b1;
    value = 32'd0;

    if (station == 0) begin
      case (number)
        0: value = {20'd0, 4'(CHANNELS), 4'd0, 4'(LANES)};
        1: begin
          value = {24'd0, shadow_select};
          if (write) shadow_select = data[7:0];
        end
        2: check = 1'b0;
        3: begin
          value = {21'd0, shadow_counter_addr};
          if (write) shadow_counter_addr = data[10:0];
        end
        4, 5, 6: check = 1'b0;
        default: value = 32'd0;
      endcase
    end else if (station >= 8) begin
      lane = station - 8;
      case (number)
        0: value = {20'd0, 4'(CHANNELS), 5'd0, 3'(lane)};
        1: begin
          value = {18'd0, shadow_giant[lane]};
          if (write) shadow_giant[lane] = data[13:0];
        end
        2, 3, 4, 5: begin
          value = {18'd0, shadow_edge[lane][number - 2]};
          if (write) shadow_edge[lane][number - 2] = data[13:0];
        end
        6: begin
          value = {28'd0, shadow_snap[lane]};
          if (write) shadow_snap[lane] = data[3:0];
        end
        7, 8: check = 1'b0;
        default: value = 32'd0;
      endcase
    end else begin
      ack = 1'b0;
      value = data;
    end
    if (write && ack) value = data;
  endfunction

  // RING TRANSFERS
  typedef struct packed {
    logic valid;
    logic write;
    logic [15:0] addr;
    logic [31:0] data;
  } ring_word_t;

  ring_word_t ring_queue [$];
  int ring_queue_seq [$];
  int ring_next_seq = 0;
  int ring_negedges = 0;
  int ring_posedges = 0;
  bit ring_pin_low [64];

  ring_word_t slot_word [32];
  int slot_seq [32];
  int slot_edge [32];

  bit reply_driven [RING_SLOTS];
  bit reply_done [RING_SLOTS];
  bit reply_lost [RING_SLOTS];
  logic [31:0] reply_data [RING_SLOTS];
  realtime reply_time [RING_SLOTS];             // when the top's station sampled the word

  always @(posedge clk_ring) begin
    ring_posedges++;
    ring_pin_low[ring_posedges & 63] = !rst_ring_n;
  end

  always @(negedge clk_ring) ring_step();

  task automatic ring_step();
    int negedge_number;
    int slot;
    ring_word_t word;
    int seq;
    ring_negedges++;
    negedge_number = ring_negedges;
    if (negedge_number > 10) check_slot(negedge_number - 10);

    slot = negedge_number & 31;
    if (ring_queue.size() > 0) begin
      word = ring_queue.pop_front();
      seq = ring_queue_seq.pop_front();
    end else begin
      word = {1'b0, bench_random.next() % 2 == 1, 16'(bench_random.next()), bench_random.next()};
      seq = -1;
    end
    slot_word[slot] = word;
    slot_seq[slot] = seq;
    slot_edge[slot] = negedge_number;
    if (seq >= 0) begin
      reply_time[seq % RING_SLOTS] = $realtime + RING_PERIOD_NS / 2.0;
      reply_driven[seq % RING_SLOTS] = 1'b1;
    end

    ring_in_valid = word.valid;
    ring_in_write = word.write;
    ring_in_addr = word.addr;
    ring_in_data = word.data;
  endtask

  // A word is checked when it returns, in the order in which words were sent, so the shadow sees
  // writes and reads in ring order. The ring takes words for up to three edges after rst_ring_n
  // falls and again from the fourth edge after it rises.
  task automatic check_slot(int negedge_number);
    int slot;
    ring_word_t word;
    int seq;
    int sample;
    bit must_lose;
    bit may_lose;
    bit ack;
    bit check;
    logic [31:0] value;
    slot = negedge_number & 31;
    if (slot_edge[slot] != negedge_number) return;
    word = slot_word[slot];
    seq = slot_seq[slot];
    sample = negedge_number + 1;
    must_lose = 1'b1;
    may_lose = 1'b0;
    for (int edge_number = sample - 3; edge_number <= sample; edge_number++) begin
      if (!ring_pin_low[edge_number & 63]) must_lose = 1'b0;
      if (ring_pin_low[edge_number & 63]) may_lose = 1'b1;
    end

    if (!word.valid || must_lose || may_lose && ring_out_valid === 1'b0) begin
      if (ring_out_valid !== 1'b0) begin
        error($sformatf("ring: ring_out_valid %b for a word %s (addr %h), expected 0", ring_out_valid,
                        word.valid ? "sampled while rst_ring_n was in force" : "that was idle", word.addr));
      end
      if (seq >= 0) reply_lost[seq % RING_SLOTS] = 1'b1;
    end else begin
      ring_expect(word.write, word.addr, word.data, ack, check, value);
      if (ring_out_valid !== 1'b1 || ring_out_write !== word.write || ring_out_addr !== word.addr) begin
        error($sformatf("ring: returned valid %b write %b addr %h, expected 1 %b %h", ring_out_valid,
                        ring_out_write, ring_out_addr, word.write, word.addr));
      end else if (ring_out_ack !== ack) begin
        error($sformatf("ring: addr %h %s ack %b, expected %b", word.addr, word.write ? "write" : "read",
                        ring_out_ack, ack));
      end else if (check && ring_out_data !== value) begin
        error($sformatf("ring: addr %h %s data %h, expected %h", word.addr, word.write ? "write" : "read",
                        ring_out_data, value));
      end
      if (seq >= 0) reply_lost[seq % RING_SLOTS] = 1'b0;
    end
    if (seq >= 0) begin
      reply_data[seq % RING_SLOTS] = ring_out_data;
      reply_done[seq % RING_SLOTS] = 1'b1;
    end
  endtask

  task automatic ring_post(bit write, logic [15:0] addr, logic [31:0] data, output int seq);
    seq = ring_next_seq++;
    reply_driven[seq % RING_SLOTS] = 1'b0;
    reply_done[seq % RING_SLOTS] = 1'b0;
    ring_queue.push_back({1'b1, write, addr, data});
    ring_queue_seq.push_back(seq);
  endtask

  task automatic ring_post_idle();
    ring_queue.push_back({1'b0, 1'b0, 16'd0, 32'd0});
    ring_queue_seq.push_back(-1);
  endtask

  task automatic ring_wait(int seq);
    while (!reply_done[seq % RING_SLOTS]) @(negedge clk_ring);
  endtask

  // Waits close_time the top's station has sampled the word, and then for the given time more.
  task automatic wait_sampled(int seq, realtime after);
    while (!reply_driven[seq % RING_SLOTS]) #0.5;
    #(reply_time[seq % RING_SLOTS] - $realtime + after);
  endtask

  // A word lost to rst_ring_n is sent again, as a host would on seeing it return invalid.
  task automatic ring_read(logic [15:0] addr, output logic [31:0] data);
    int seq;
    do begin
      ring_post(1'b0, addr, 32'd0, seq);
      ring_wait(seq);
    end while (reply_lost[seq % RING_SLOTS]);
    data = reply_data[seq % RING_SLOTS];
  endtask

  task automatic ring_write(logic [15:0] addr, logic [31:0] data);
    int seq;
    do begin
      ring_post(1'b1, addr, data, seq);
      ring_wait(seq);
    end while (reply_lost[seq % RING_SLOTS]);
  endtask

  function automatic logic [15:0] lane_addr(int lane, logic [11:0] number);
    return {4'(8 + lane), number};
  endfunction

  // STATUS POLLING
  task automatic wait_counter_idle();
    logic [31:0] status;
    do ring_read({4'd0, TOP_REG_COUNTER_STATUS}, status); while (status[1] !== 1'b0);
  endtask

  task automatic wait_configured(int lane);
    logic [31:0] status;
    do ring_read(lane_addr(lane, LANE_REG_SNAP_STATUS), status); while (status[1] !== 1'b1);
  endtask

  // A lane in reset holds no configuration copy, so SNAP_STATUS must not show configured.
  task automatic check_unconfigured(logic [7:0] lanes);
    int status_seq [LANES];
    int last;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane]) continue;
      ring_post(1'b0, lane_addr(lane, LANE_REG_SNAP_STATUS), 32'd0, status_seq[lane]);
      last = status_seq[lane];
    end
    ring_wait(last);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane]) continue;
      if (reply_lost[status_seq[lane] % RING_SLOTS] || reply_data[status_seq[lane] % RING_SLOTS][1] !== 1'b0) begin
        error($sformatf("lane %0d: SNAP_STATUS %h%s while the lane is in reset, expected not configured", lane,
                        reply_data[status_seq[lane] % RING_SLOTS], reply_lost[status_seq[lane] % RING_SLOTS] ? " lost" : ""));
      end
    end
  endtask

  task automatic wait_clock_status(logic [7:0] select, logic [7:0] lanes);
    logic [31:0] status;
    int polls = 0;
    do begin
      ring_read({4'd0, TOP_REG_CLOCK_STATUS}, status);
      polls++;
    end while ((status[15:0] & {lanes, lanes}) !== ({select, ~select} & {lanes, lanes}) && polls < 200);
    if ((status[15:0] & {lanes, lanes}) !== ({select, ~select} & {lanes, lanes})) begin
      error($sformatf("CLOCK_STATUS %h after a select of %h, expected branches %h for lanes %b", status, select,
                      {select, ~select}, lanes));
    end
  endtask

  // COUNTER READS
  function automatic logic [31:0] counter_addr_word(int lane, int bank, int index);
    return {21'd0, 3'(lane), 2'(bank), 6'(index)};
  endfunction

  int read_delay = 5;
  logic [7:0] all_bins = 8'hff;                 // lanes whose length-bin counters are all read

  // Reads many counters of one lane. Each read is a write of COUNTER_ADDR, a wait, and reads of
  // COUNTER_STATUS, COUNTER_LOW and COUNTER_HIGH in consecutive cycles. A read whose status shows no
  // ready bit is repeated with a longer wait.
  task automatic read_counters(int lane);
    int bank_list [$];
    int index_list [$];
    int status_seq [$];
    int retry_bank [$];
    int retry_index [$];
    int seq;
    int last;
    logic [63:0] value;

    for (int index = 0; index < CLASS_COUNTERS; index++) begin
      bank_list.push_back(BANK_CLASS);
      index_list.push_back(index);
    end
    for (int index = 0; index < BIN_COUNTERS; index++) begin
      if (!all_bins[lane] && index / 5 != traffic[lane].uniform_chan) continue;
      bank_list.push_back(BANK_LENGTH_BIN);
      index_list.push_back(index);
    end
    for (int index = 0; index < OCTET_COUNTERS; index++) begin
      bank_list.push_back(BANK_OCTETS);
      index_list.push_back(index);
    end

    while (bank_list.size() > 0) begin
      status_seq.delete();
      foreach (bank_list[entry]) begin
        ring_post(1'b1, {4'd0, TOP_REG_COUNTER_ADDR}, counter_addr_word(lane, bank_list[entry], index_list[entry]), seq);
        repeat (read_delay - 1) ring_post_idle();
        ring_post(1'b0, {4'd0, TOP_REG_COUNTER_STATUS}, 32'd0, seq);
        status_seq.push_back(seq);
        ring_post(1'b0, {4'd0, TOP_REG_COUNTER_LOW}, 32'd0, seq);
        ring_post(1'b0, {4'd0, TOP_REG_COUNTER_HIGH}, 32'd0, last);
      end
      ring_wait(last);
      retry_bank.delete();
      retry_index.delete();
      foreach (bank_list[entry]) begin
        seq = status_seq[entry];
        if (reply_data[seq % RING_SLOTS][0] !== 1'b1) begin
          retry_bank.push_back(bank_list[entry]);
          retry_index.push_back(index_list[entry]);
          continue;
        end
        value = {reply_data[(seq + 2) % RING_SLOTS], reply_data[(seq + 1) % RING_SLOTS]};
        case (bank_list[entry])
          BANK_CLASS: actual_class[lane][index_list[entry]] = value;
          BANK_LENGTH_BIN: actual_bin[lane][index_list[entry]] = value;
          default: actual_octets[lane][index_list[entry]] = value;
        endcase
      end
      bank_list = retry_bank;
      index_list = retry_index;
      if (bank_list.size() > 0) read_delay++;
      if (read_delay > 60) begin
        error($sformatf("lane %0d: COUNTER_STATUS never showed ready", lane));
        break;
      end
    end
  endtask

  function automatic bit any_set(bit flags [LANES]);
    foreach (flags[index]) if (flags[index]) return 1'b1;
    return 1'b0;
  endfunction

  // Snapshots of the runt counters and the drop counter of several lanes at once.
  task automatic read_snapshots(logic [7:0] lanes, bit drops_only);
    int select_list [$];
    int seq;
    int last;
    int status_seq [LANES];
    bit pending [LANES];
    int attempts;
    logic [31:0] value;

    if (!drops_only) for (int chan = 0; chan < CHANNELS; chan++) select_list.push_back(chan);
    select_list.push_back(SNAP_SELECT_DROPS);

    foreach (select_list[entry]) begin
      for (int lane = 0; lane < LANES; lane++) pending[lane] = lanes[lane];
      attempts = 0;
      while (any_set(pending) && attempts < 20) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (pending[lane]) ring_post(1'b1, lane_addr(lane, LANE_REG_SNAP_SELECT), select_list[entry], seq);
        end
        repeat (read_delay + attempts) ring_post_idle();
        for (int lane = 0; lane < LANES; lane++) begin
          if (!pending[lane]) continue;
          ring_post(1'b0, lane_addr(lane, LANE_REG_SNAP_STATUS), 32'd0, status_seq[lane]);
          ring_post(1'b0, lane_addr(lane, LANE_REG_SNAP_DATA), 32'd0, last);
        end
        ring_wait(last);
        for (int lane = 0; lane < LANES; lane++) begin
          if (!pending[lane]) continue;
          seq = status_seq[lane];
          if (reply_data[seq % RING_SLOTS][0] !== 1'b1) continue;
          value = reply_data[(seq + 1) % RING_SLOTS];
          if (select_list[entry] == SNAP_SELECT_DROPS) actual_drops[lane] = value;
          else actual_runts[lane][select_list[entry]] = value;
          pending[lane] = 1'b0;
        end
        attempts++;
      end
      if (any_set(pending)) error($sformatf("SNAP_STATUS never showed ready for select %0d", select_list[entry]));
    end
  endtask

  // The value of a counter after the first records of a lane's log.
  function automatic logic [63:0] logged_value(int lane, int bank, int index, int records);
    logic [63:0] value = 0;
    Record record;
    for (int entry = 0; entry < records; entry++) begin
      record = record_log[lane][entry];
      if (bank == BANK_CLASS && 4 * record.chan + record.cls == index) value++;
      if (bank == BANK_LENGTH_BIN && 5 * record.chan + record.bin == index) value++;
      if (bank == BANK_OCTETS && 2 * record.chan + (record.cls != 0 ? 1 : 0) == index) value += 64'(record.length);
    end
    return value;
  endfunction

  // One counter read that polls COUNTER_STATUS every ring cycle, measures the latency from the
  // write's sampling to the first status read that shows ready, and checks the value against the
  // records that may have reached the counter by then.
  realtime read_latency_max = 0.0;

  task automatic read_during_traffic(int lane, int bank, int index);
    int write_seq;
    int seq;
    int status_seq [$];
    int ready_seq;
    realtime write_time;
    realtime ready_time;
    realtime latency;
    realtime stale_before;
    int low_seq;
    int high_seq;
    int again_seq;
    int final_seq;
    logic [63:0] value;
    int first;
    int last;
    bit found;

    do begin
      ring_post(1'b1, {4'd0, TOP_REG_COUNTER_ADDR}, counter_addr_word(lane, bank, index), write_seq);
      ring_post(1'b0, {4'd0, TOP_REG_COUNTER_STATUS}, 32'd0, seq);
      ring_post(1'b0, {4'd0, TOP_REG_COUNTER_LOW}, 32'd0, low_seq);
      ring_wait(low_seq);
    end while (reply_lost[write_seq % RING_SLOTS]);
    if (reply_data[seq % RING_SLOTS][0] !== 1'b0 || reply_data[low_seq % RING_SLOTS] !== 32'd0) begin
      error($sformatf("COUNTER_STATUS %h and COUNTER_LOW %h in the cycle after a write of COUNTER_ADDR, expected not ready and 0",
                      reply_data[seq % RING_SLOTS], reply_data[low_seq % RING_SLOTS]));
    end
    ready_seq = -1;
    while (ready_seq < 0) begin
      ring_post(1'b0, {4'd0, TOP_REG_COUNTER_STATUS}, 32'd0, seq);
      status_seq.push_back(seq);
      @(negedge clk_ring);
      while (status_seq.size() > 0 && reply_done[status_seq[0] % RING_SLOTS]) begin
        seq = status_seq.pop_front();
        if (ready_seq < 0 && reply_data[seq % RING_SLOTS][0] === 1'b1) ready_seq = seq;
      end
      if (status_seq.size() > 400) begin
        error($sformatf("lane %0d: counter read bank %0d index %0d never ready", lane, bank, index));
        return;
      end
    end
    write_time = reply_time[write_seq % RING_SLOTS];
    ready_time = reply_time[ready_seq % RING_SLOTS];
    latency = ready_time - write_time;
    if (latency > read_latency_max) read_latency_max = latency;
    if (latency > READ_BOUND_CORE_CYCLES * core_period + READ_CROSSING_RING_CYCLES * RING_PERIOD_NS) begin
      error($sformatf("lane %0d: counter read ready after %0.1f ns, bound %0.1f ns", lane, latency,
                      READ_BOUND_CORE_CYCLES * core_period + READ_CROSSING_RING_CYCLES * RING_PERIOD_NS));
    end

    ring_post(1'b0, {4'd0, TOP_REG_COUNTER_LOW}, 32'd0, low_seq);
    ring_post(1'b0, {4'd0, TOP_REG_COUNTER_HIGH}, 32'd0, high_seq);
    ring_post(1'b0, {4'd0, TOP_REG_COUNTER_LOW}, 32'd0, again_seq);
    ring_post(1'b0, {4'd0, TOP_REG_COUNTER_STATUS}, 32'd0, final_seq);
    ring_wait(final_seq);
    value = {reply_data[high_seq % RING_SLOTS], reply_data[low_seq % RING_SLOTS]};
    if (reply_data[again_seq % RING_SLOTS] !== reply_data[low_seq % RING_SLOTS] || reply_data[final_seq % RING_SLOTS][0] !== 1'b1) begin
      error($sformatf("lane %0d: snapshot changed while held: COUNTER_LOW %h then %h, status %h", lane,
                      reply_data[low_seq % RING_SLOTS], reply_data[again_seq % RING_SLOTS], reply_data[final_seq % RING_SLOTS]));
    end

    stale_before = write_time - RECORD_LANE_CYCLES * lane_period(lane) - RECORD_CORE_CYCLES * core_period;
    first = 0;
    last = 0;
    foreach (record_log[lane][entry]) begin
      if (record_log[lane][entry].closed <= stale_before) first = entry + 1;
      if (record_log[lane][entry].closed <= ready_time) last = entry + 1;
    end
    found = 1'b0;
    for (int records = first; records <= last && !found; records++) begin
      if (logged_value(lane, bank, index, records) == value) found = 1'b1;
    end
    if (!found) begin
      error($sformatf("lane %0d bank %0d index %0d: read %0d, expected %0d to %0d (after records %0d to %0d)",
                      lane, bank, index, value, logged_value(lane, bank, index, first),
                      logged_value(lane, bank, index, last), first, last));
    end
  endtask

  // FINAL CHECK
  task automatic finish_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      traffic[lane].after_drain = MODE_IDLE;
      if (traffic[lane].mode != MODE_IDLE) traffic[lane].mode = MODE_DRAIN;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      while (traffic[lane].mode != MODE_IDLE || case_active[lane] && case_index[lane] < case_count[lane]) begin
        wait_lane_cycles(lane, 1);
      end
    end
    #200;
  endtask

  function automatic void group_counters(int lane, int pre_count, int post_count, int any_count,
                                         output logic [63:0] class_counts [4], output logic [63:0] bin_counts [5],
                                         output logic [63:0] octet_counts [2]);
    int chan;
    Record record;
    chan = traffic[lane].uniform_chan;
    for (int index = 0; index < 4; index++) class_counts[index] = expect_class[lane][4 * chan + index];
    for (int index = 0; index < 5; index++) bin_counts[index] = expect_bin[lane][5 * chan + index];
    for (int index = 0; index < 2; index++) octet_counts[index] = expect_octets[lane][2 * chan + index];
    for (int entry = 0; entry < pre_count + post_count + any_count; entry++) begin
      if (entry < pre_count) record = pre_list[lane][entry];
      else if (entry < pre_count + post_count) record = post_list[lane][post_list[lane].size() - post_count + entry - pre_count];
      else record = any_list[lane][entry - pre_count - post_count];
      class_counts[record.cls]++;
      bin_counts[record.bin]++;
      octet_counts[record.cls != 0 ? 1 : 0] += 64'(record.length);
    end
  endfunction

  task automatic check_lane(int lane);
    int chan;
    bit grouped;
    int pre_low;
    int any_low;
    int any_high;
    int any_sure_count;
    int drops;
    bit found;
    logic [63:0] class_counts [4];
    logic [63:0] bin_counts [5];
    logic [63:0] octet_counts [2];

    chan = traffic[lane].uniform_chan;
    grouped = pre_list[lane].size() + post_list[lane].size() + any_list[lane].size() > 0;

    counters_checked += CLASS_COUNTERS + (all_bins[lane] ? BIN_COUNTERS : 5) + OCTET_COUNTERS + CHANNELS + 1;
    for (int index = 0; index < CHANNELS; index++) begin
      if (actual_runts[lane][index] !== expect_runts[lane][index]) begin
        error($sformatf("lane %0d chan %0d: runt counter %0d, expected %0d", lane, index, actual_runts[lane][index], expect_runts[lane][index]));
      end
    end
    for (int index = 0; index < CLASS_COUNTERS; index++) begin
      if (grouped && index / 4 == chan) continue;
      if (actual_class[lane][index] !== expect_class[lane][index]) begin
        error($sformatf("lane %0d chan %0d class %0d: counter %0d, expected %0d", lane, index / 4, index % 4,
                        actual_class[lane][index], expect_class[lane][index]));
      end
    end
    for (int index = 0; index < BIN_COUNTERS; index++) begin
      if (grouped && index / 5 == chan || !all_bins[lane] && index / 5 != chan) continue;
      if (actual_bin[lane][index] !== expect_bin[lane][index]) begin
        error($sformatf("lane %0d chan %0d bin %0d: counter %0d, expected %0d", lane, index / 5, index % 5,
                        actual_bin[lane][index], expect_bin[lane][index]));
      end
    end
    for (int index = 0; index < OCTET_COUNTERS; index++) begin
      if (grouped && index / 2 == chan) continue;
      if (actual_octets[lane][index] !== expect_octets[lane][index]) begin
        error($sformatf("lane %0d chan %0d %s octets: counter %0d, expected %0d", lane, index / 2,
                        index % 2 ? "other" : "good", actual_octets[lane][index], expect_octets[lane][index]));
      end
    end

    drops = int'(actual_drops[lane] - drops_base[lane]);
    if (any_list[lane].size() == 0 && (drops < 0 || drops > any_near[lane])) begin
      error($sformatf("lane %0d: drop counter %0d, expected %0d to %0d", lane, actual_drops[lane], drops_base[lane],
                      drops_base[lane] + any_near[lane]));
    end
    if (!grouped) return;

    // Records around a reset: a prefix of those before it, a suffix of those after it, and any number
    // of the equal records around rst_core_n that were neither lost nor dropped.
    pre_low = 0;
    foreach (pre_list[lane][entry]) if (pre_list[lane][entry].closed < pre_cut[lane]) pre_low = entry + 1;
    any_sure_count = 0;
    foreach (any_list[lane][entry]) begin
      if (any_list[lane][entry].closed >= any_sure && any_list[lane][entry].opened >= post_definite[lane]) any_sure_count++;
    end
    any_high = any_list[lane].size() - drops + any_near[lane];
    any_low = any_sure_count - drops;
    if (any_low < 0) any_low = 0;
    if (any_high < 0) begin
      error($sformatf("lane %0d: %0d drops, above the %0d records that could be dropped", lane,
                      drops, any_list[lane].size() + any_near[lane]));
      any_high = 0;
    end

    found = 1'b0;
    for (int pre_count = pre_low; pre_count <= pre_list[lane].size() && !found; pre_count++) begin
      for (int post_count = 0; post_count <= post_list[lane].size() && !found; post_count++) begin
        for (int any_count = any_low; any_count <= any_high && !found; any_count++) begin
          group_counters(lane, pre_count, post_count, any_count, class_counts, bin_counts, octet_counts);
          found = 1'b1;
          for (int index = 0; index < 4; index++) if (actual_class[lane][4 * chan + index] !== class_counts[index]) found = 1'b0;
          for (int index = 0; index < 5; index++) if (actual_bin[lane][5 * chan + index] !== bin_counts[index]) found = 1'b0;
          for (int index = 0; index < 2; index++) if (actual_octets[lane][2 * chan + index] !== octet_counts[index]) found = 1'b0;
        end
      end
    end
    if (!found) begin
      group_counters(lane, 0, 0, 0, class_counts, bin_counts, octet_counts);
      error($sformatf("lane %0d chan %0d: counters around resets do not fit the open records (before %0d, at least %0d, after %0d, around rst_core_n %0d, %0d to %0d, drops %0d)",
                      lane, chan, pre_list[lane].size(), pre_low, post_list[lane].size(), any_list[lane].size(),
                      any_low, any_high, drops));
      for (int index = 0; index < 4; index++) begin
        $display("  class %0d: counter %0d, definite records %0d", index, actual_class[lane][4 * chan + index], class_counts[index]);
      end
      for (int index = 0; index < 5; index++) begin
        $display("  bin %0d: counter %0d, definite records %0d", index, actual_bin[lane][5 * chan + index], bin_counts[index]);
      end
      for (int index = 0; index < 2; index++) begin
        $display("  octets %0d: counter %0d, definite records %0d", index, actual_octets[lane][2 * chan + index], octet_counts[index]);
      end
      foreach (any_list[lane][entry]) begin
        if (entry < 3 || !any_list[lane][entry].same(any_list[lane][0])) begin
          $display("  open record %0d: class %0d bin %0d length %0d closed %0.1f ns", entry, any_list[lane][entry].cls,
                   any_list[lane][entry].bin, any_list[lane][entry].length, any_list[lane][entry].closed);
        end
      end
    end
  endtask

  task automatic check_all(logic [7:0] lanes);
    finish_traffic();
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) read_counters(lane);
    read_snapshots(lanes, 1'b0);
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) check_lane(lane);
  endtask

  // SCOREBOARD RESETS
  // Records that closed within a few lane cycles before rst_core_n may still be dropped and counted.
  function automatic void clear_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      any_near[lane] = 0;
      foreach (any_list[lane][entry]) begin
        if (any_list[lane][entry].closed > $realtime - 6 * lane_period(lane)) any_near[lane]++;
      end
      foreach (expect_class[lane][index]) expect_class[lane][index] = 0;
      foreach (expect_bin[lane][index]) expect_bin[lane][index] = 0;
      foreach (expect_octets[lane][index]) expect_octets[lane][index] = 0;
      pre_list[lane].delete();
      post_list[lane].delete();
      any_list[lane].delete();
      record_log[lane].delete();
    end
  endfunction

  function automatic void lane_reset_begin(int lane);
    model[lane].reset();
    foreach (expect_runts[lane][index]) expect_runts[lane][index] = 0;
    drops_base[lane] = 0;
    any_near[lane] = 0;
    if (group_phase[lane] == GROUP_PRE) begin
      pre_cut[lane] = $realtime - RECORD_LANE_CYCLES * lane_period(lane) - RECORD_CORE_CYCLES * core_period;
      group_phase[lane] = GROUP_DEAD;
    end
    if (group_phase[lane] == GROUP_LOST) group_phase[lane] = GROUP_DEAD;
  endfunction

  // The lane pin rises with rst_lane_n, or up to SONET_HOLD_DELAY_NS after rst_sonet_n and not before
  // the hold has run out.
  function automatic void lane_reset_end(int lane);
    realtime release_time;
    release_time = $realtime;
    if (sonet_reached[lane]) begin
      if (sonet_rise[lane] + SONET_HOLD_DELAY_NS > release_time) release_time = sonet_rise[lane] + SONET_HOLD_DELAY_NS;
      if (sonet_fall[lane] + SONET_HOLD_NS + 2 * SONET_HOLD_DELAY_NS > release_time) begin
        release_time = sonet_fall[lane] + SONET_HOLD_NS + 2 * SONET_HOLD_DELAY_NS;
      end
    end
    post_definite[lane] = release_time + ANALYSIS_BACK_NS;
    if (group_phase[lane] == GROUP_DEAD) group_phase[lane] = GROUP_POST;
  endfunction

  // WINDOWS AROUND RESETS
  // Each lane first finishes every open frame, then sends only good frames on one channel, whose
  // records the final check treats as open.
  task automatic window_open(logic [7:0] lanes, bit any);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane]) continue;
      traffic[lane].uniform_fixed = any;
      traffic[lane].after_drain = MODE_UNIFORM;
      traffic[lane].mode = MODE_DRAIN;
      group_next[lane] = any ? GROUP_ANY : GROUP_PRE;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane]) continue;
      while (group_phase[lane] != (any ? GROUP_ANY : GROUP_PRE)) wait_lane_cycles(lane, 1);
    end
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) wait_lane_cycles(lane, 2 * RECORD_LANE_CYCLES + RECORD_CORE_CYCLES);
    if (any) begin
      read_snapshots(lanes, 1'b1);
      for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) drops_base[lane] = actual_drops[lane];
    end
  endtask

  task automatic window_close(logic [7:0] lanes);
    realtime close_time;
    close_time = any_sure + 300.0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane] && post_definite[lane] + 200.0 > close_time) close_time = post_definite[lane] + 200.0;
    end
    if (close_time > $realtime) #(close_time - $realtime);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane]) continue;
      traffic[lane].mode = MODE_RANDOM;
      group_phase[lane] = GROUP_NONE;
    end
  endtask

  // RESET PULSES

  task automatic assert_resets(bit core, bit lane, bit sonet, bit ring);
    wait_clear();
    for (int index = 0; index < LANES; index++) begin
      if (sonet && shadow_select[index]) begin
        sonet_reached[index] = 1'b1;
        sonet_fall[index] = $realtime;
        sonet_rise[index] = 1.0e15;
      end
      if (lane || sonet && shadow_select[index]) lane_reset_begin(index);
    end
    if (core) clear_counters();
    if (core && lane && sonet && ring) begin
      shadow_defaults();
      for (int index = 0; index < LANES; index++) model[index].set_defaults();
    end
    if (core) rst_core_n = 1'b0;
    if (lane) rst_lane_n = 1'b0;
    if (sonet) rst_sonet_n = 1'b0;
    if (ring) rst_ring_n = 1'b0;
  endtask

  task automatic release_resets(bit core, bit lane, bit sonet, bit ring);
    wait_clear();
    if (core) rst_core_n = 1'b1;
    if (lane) rst_lane_n = 1'b1;
    if (sonet) rst_sonet_n = 1'b1;
    if (ring) rst_ring_n = 1'b1;
    for (int index = 0; index < LANES; index++) begin
      if (sonet && sonet_reached[index] && sonet_rise[index] > $realtime) begin
        sonet_rise[index] = $realtime;
        lane_reset_end(index);
      end else if (lane) begin
        lane_reset_end(index);
      end
    end
    if (core) any_sure = $realtime + FIFO_BACK_NS;
  endtask

  // Asserts the chosen resets together, holds them for the given time and releases them.
  task automatic reset_pulse(bit core, bit lane, bit sonet, bit ring, realtime width);
    assert_resets(core, lane, sonet, ring);
    #(width);
    release_resets(core, lane, sonet, ring);
  endtask

  // The lane reset comes 35 ns after rst_core_n is released. Even on clk_sonet it reaches the read
  // side of the FIFO by 53 ns, before the 64-cycle clear ends, so the records then waiting in the
  // FIFOs must be lost. Frames that close between the two resets are error frames, which the
  // counters must never show.
  task automatic reset_during_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      group_phase[lane] = GROUP_LOST;
      traffic[lane].uniform_kind = KIND_FCS_ERROR;
    end
    reset_pulse(1'b1, 1'b0, 1'b0, 1'b0, RESET_MIN_NS);
    #35.0;
    assert_resets(1'b0, 1'b1, 1'b0, 1'b0);
    for (int lane = 0; lane < LANES; lane++) traffic[lane].uniform_kind = KIND_GOOD;
    #(RESET_MIN_NS);
    release_resets(1'b0, 1'b1, 1'b0, 1'b0);
  endtask

  // CLOCK SELECTS
  // A lane changes clock with its input idle from ten lane cycles before the write of CLOCK_SELECT
  // until CLOCK_STATUS shows the new branch. Frames open on its channels continue afterwards.
  task automatic set_clocks(logic [7:0] select);
    logic [7:0] changed;
    mode_t saved [LANES];
    changed = select ^ shadow_select;
    for (int lane = 0; lane < LANES; lane++) begin
      saved[lane] = traffic[lane].mode;
      if (changed[lane]) traffic[lane].mode = MODE_IDLE;
    end
    for (int lane = 0; lane < LANES; lane++) if (changed[lane]) wait_lane_cycles(lane, 12);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!changed[lane]) continue;
      lane_state[lane] = LANE_SWITCHING;
      in_valid[lane] = 1'b0;
      in_data[lane] = '0;
      in_chan[lane] = 4'd0;
    end

    ring_write({4'd0, TOP_REG_CLOCK_SELECT}, {24'd0, select});
    wait_clock_status(select, changed);

    for (int lane = 0; lane < LANES; lane++) begin
      if (!changed[lane]) continue;
      lane_sonet[lane] = select[lane];
      restart_lane(lane, lane_surely_low(lane));
    end
    for (int lane = 0; lane < LANES; lane++) if (changed[lane]) wait_lane_cycles(lane, 2);
    for (int lane = 0; lane < LANES; lane++) if (changed[lane]) traffic[lane].mode = saved[lane];
  endtask

  task automatic switch_lane(int lane);
    set_clocks(shadow_select ^ (8'd1 << lane));
  endtask

  // LANE CONFIGURATION
  task automatic configure_lane(int lane, int giant_max, int edge1, int edge2, int edge3, int edge4);
    ring_write(lane_addr(lane, LANE_REG_GIANT_MAX), giant_max);
    ring_write(lane_addr(lane, LANE_REG_BIN_EDGE1), edge1);
    ring_write(lane_addr(lane, LANE_REG_BIN_EDGE1 + 1), edge2);
    ring_write(lane_addr(lane, LANE_REG_BIN_EDGE1 + 2), edge3);
    ring_write(lane_addr(lane, LANE_REG_BIN_EDGE1 + 3), edge4);
    #400;
    wait_configured(lane);
    model[lane].giant_max = giant_max;
    model[lane].bin_edge = '{edge1, edge2, edge3, edge4};
  endtask

  // POWER-ON
  task automatic check_defaults();
    logic [31:0] value;
    ring_read({4'd0, TOP_REG_INFO}, value);
    ring_read({4'd0, TOP_REG_CLOCK_SELECT}, value);
    ring_read({4'd0, TOP_REG_COUNTER_ADDR}, value);
    ring_read({4'd0, TOP_REG_CLOCK_STATUS}, value);
    if (value !== 32'h0000_00ff) error($sformatf("CLOCK_STATUS %h after power-on, expected 000000ff", value));
    for (int lane = 0; lane < LANES; lane++) begin
      for (int number = 0; number <= 6; number++) ring_read(lane_addr(lane, 12'(number)), value);
      ring_read(lane_addr(lane, LANE_REG_SNAP_DATA), value);
      if (value !== 32'd0) error($sformatf("lane %0d: SNAP_DATA %h after power-on, expected 0", lane, value));
      ring_read(lane_addr(lane, LANE_REG_SNAP_STATUS), value);
      if (value[1] !== 1'b1) error($sformatf("lane %0d: SNAP_STATUS %h after power-on, expected configured", lane, value));
    end
  endtask

  task automatic power_on(realtime width);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_sonet[lane]) begin
        lane_state[lane] = LANE_SWITCHING;
        in_valid[lane] = 1'b0;
      end
      group_phase[lane] = GROUP_NONE;
      group_next[lane] = GROUP_NONE;
    end
    power_on_start = $realtime;
    reset_pulse(1'b1, 1'b1, 1'b1, 1'b1, width);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_state[lane] == LANE_SWITCHING) begin
        lane_sonet[lane] = 1'b0;
        restart_lane(lane, 1'b0);
      end
      if (lane_state[lane] == LANE_FREE) restart_lane(lane, 1'b1);
      post_definite[lane] = 0.0;
    end
    any_sure = 0.0;
    #(ANALYSIS_BACK_NS);
    wait_counter_idle();
    for (int lane = 0; lane < LANES; lane++) wait_configured(lane);
  endtask

  // PROCEDURE CALLS
  // Tasks are expanded at every call when Verilator builds the bench, so the long procedures run
  // in one process of their own and the tests call them through it. This keeps the model small.
  typedef enum int {
    PROC_NONE,
    PROC_WINDOW_OPEN,
    PROC_WINDOW_CLOSE,
    PROC_RESET_PULSE,
    PROC_SET_CLOCKS,
    PROC_SWITCH_LANE,
    PROC_CONFIGURE_LANE,
    PROC_CHECK_DEFAULTS,
    PROC_POWER_ON,
    PROC_CHECK_ALL,
    PROC_HOLD_RESET,
    PROC_RELEASE_WITH_READ,
    PROC_CHECK_READ_AFTER_RELEASE,
    PROC_RELEASE_LANE_WITH_SNAPSHOT,
    PROC_SNAPSHOT_AFTER_RELEASE,
    PROC_RING_RESET_RELEASE,
    PROC_WAIT_CLOCK_STATUS,
    PROC_SELECT_DURING_SONET_RESET,
    PROC_READ_DURING_TRAFFIC,
    PROC_WAIT_CONFIGURED,
    PROC_RESET_DURING_CLEAR
  } procedure_t;

  procedure_t procedure;
  int argument [6];
  realtime argument_time;
  int calls_made = 0;
  int calls_done = 0;

  task automatic call(procedure_t which, int first = 0, int second = 0, int third = 0, int fourth = 0,
                      int fifth = 0, int sixth = 0, realtime duration = 0.0);
    procedure = which;
    argument = '{first, second, third, fourth, fifth, sixth};
    argument_time = duration;
    calls_made++;
    wait (calls_done == calls_made);
  endtask

  initial begin : procedures
    forever begin
      wait (calls_made != calls_done);
      case (procedure)
        PROC_WINDOW_OPEN: window_open(argument[0], argument[1]);
        PROC_WINDOW_CLOSE: window_close(argument[0]);
        PROC_RESET_PULSE: reset_pulse(argument[0], argument[1], argument[2], argument[3], argument_time);
        PROC_SET_CLOCKS: set_clocks(argument[0]);
        PROC_SWITCH_LANE: switch_lane(argument[0]);
        PROC_CONFIGURE_LANE: configure_lane(argument[0], argument[1], argument[2], argument[3], argument[4], argument[5]);
        PROC_CHECK_DEFAULTS: check_defaults();
        PROC_POWER_ON: power_on(argument_time);
        PROC_CHECK_ALL: check_all(argument[0]);
        PROC_HOLD_RESET: hold_reset(argument[0], argument[1], argument[2], argument_time);
        PROC_RELEASE_WITH_READ: release_with_read(argument[0], argument[1], argument[2], argument[3], argument[4]);
        PROC_CHECK_READ_AFTER_RELEASE: check_read_after_release(argument[0], argument[1], argument[2]);
        PROC_RELEASE_LANE_WITH_SNAPSHOT: release_lane_with_snapshot(argument[0], argument[1], argument[2]);
        PROC_SNAPSHOT_AFTER_RELEASE: snapshot_after_release(argument[0], argument[1]);
        PROC_RING_RESET_RELEASE: ring_reset_release(argument[0]);
        PROC_WAIT_CLOCK_STATUS: wait_clock_status(argument[0], argument[1]);
        PROC_SELECT_DURING_SONET_RESET: select_during_sonet_reset(argument[0]);
        PROC_READ_DURING_TRAFFIC: read_during_traffic(argument[0], argument[1], argument[2]);
        PROC_WAIT_CONFIGURED: wait_configured(argument[0]);
        PROC_RESET_DURING_CLEAR: reset_during_clear();
        default: error("unknown procedure");
      endcase
      calls_done++;
    end
  end

  // TESTS
  task automatic start_random(logic [7:0] lanes);
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) traffic[lane].mode = MODE_RANDOM;
  endtask

  task automatic test_workload();
    for (int lane = 0; lane < LANES; lane++) begin
      traffic[lane].idle_percent = 0;
      traffic[lane].untagged_percent = 3;
    end
    start_random(8'hff);
    #300;
    measure = 1'b1;
    #(workload_ns);
    measure = 1'b0;
    call(PROC_CHECK_ALL, 8'hff);
  endtask

  task automatic test_cases();
    string names [LANES];
    localparam int CLASS_AT = 6;
    localparam int BIN_AT = CLASS_AT + CLASS_COUNTERS;
    localparam int OCTET_AT = BIN_AT + BIN_COUNTERS;
    localparam int RUNT_AT = OCTET_AT + OCTET_COUNTERS;
    localparam int TOTALS_AT = RUNT_AT + CHANNELS;
    logic [63:0] expected [TOTALS_AT + 2];
    logic [139:0] case_file [2048];
    names = '{"classes", "giants", "config", "escapes", "runts", "two_frames", "short_bad", "random"};
    for (int lane = 0; lane < LANES; lane++) begin
      $readmemh({"tests/cases/", names[lane], ".words"}, case_file);
      for (int index = 0; index < 2048; index++) case_words[lane][index] = case_file[index];
      $readmemh({"tests/cases/", names[lane], ".expect"}, expected);
      case_count[lane] = int'(expected[0]);
      if (expected[1] != GIANT_MAX_DEFAULT || expected[2] != BIN_EDGE_DEFAULT[0] || expected[3] != BIN_EDGE_DEFAULT[1]
          || expected[4] != BIN_EDGE_DEFAULT[2] || expected[5] != BIN_EDGE_DEFAULT[3]) begin
        call(PROC_CONFIGURE_LANE, lane, int'(expected[1]), int'(expected[2]), int'(expected[3]), int'(expected[4]), int'(expected[5]));
      end
    end
    for (int lane = 0; lane < LANES; lane++) case_active[lane] = 1'b1;
    finish_traffic();

    for (int lane = 0; lane < LANES; lane++) begin
      $readmemh({"tests/cases/", names[lane], ".expect"}, expected);
      for (int index = 0; index < CLASS_COUNTERS; index++) begin
        if (expect_class[lane][index] != expected[CLASS_AT + index]) error($sformatf("case %s: testbench model and case file differ in class counter %0d", names[lane], index));
      end
      for (int index = 0; index < BIN_COUNTERS; index++) begin
        if (expect_bin[lane][index] != expected[BIN_AT + index]) error($sformatf("case %s: testbench model and case file differ in bin counter %0d", names[lane], index));
      end
      for (int index = 0; index < OCTET_COUNTERS; index++) begin
        if (expect_octets[lane][index] != expected[OCTET_AT + index]) error($sformatf("case %s: testbench model and case file differ in octet counter %0d", names[lane], index));
      end
      for (int index = 0; index < CHANNELS; index++) begin
        if (expect_runts[lane][index] != expected[RUNT_AT + index]) error($sformatf("case %s: testbench model and case file differ in runt counter %0d", names[lane], index));
      end
      if (records_total[lane] != int'(expected[TOTALS_AT]) || marks_total[lane] != int'(expected[TOTALS_AT + 1])) begin
        error($sformatf("case %s: testbench model has %0d records and %0d marks, case file %0d and %0d", names[lane],
                        records_total[lane], marks_total[lane], expected[TOTALS_AT], expected[TOTALS_AT + 1]));
      end
    end
    call(PROC_CHECK_ALL, 8'hff);
  endtask

  task automatic test_back_to_back();
    for (int lane = 0; lane < LANES; lane++) begin
      traffic[lane].uniform_chan = (3 * lane) % CHANNELS;
      traffic[lane].single_kind = lane % 3 == 0 ? KIND_GOOD : lane % 3 == 1 ? KIND_FCS_ERROR : KIND_ABORT;
      traffic[lane].mode = MODE_SINGLE;
    end
    #1500;

    // Records wait in the FIFOs while the counters clear and then leave back to back.
    for (int lane = 0; lane < LANES; lane++) group_phase[lane] = GROUP_ANY;
    call(PROC_RESET_PULSE, 1'b1, 1'b0, 1'b0, 1'b0, .duration(RESET_MIN_NS));
    #1500;
    call(PROC_CHECK_ALL, 8'hff);
  endtask

  task automatic test_counter_reads();
    int lane;
    int chan;
    int bank;
    int index;
    logging = 1'b1;

    // Test mode with scan_en low bypasses the reset synchronizers and must change nothing else.
    wait_clear();
    test_mode = 1'b1;
    for (int number = 0; number < LANES; number++) traffic[number].mode = MODE_LONGEST;
    #400;
    repeat (reads_during_traffic) begin
      #(bench_random.range(0, 170));
      lane = bench_random.below(LANES);
      chan = bench_random.below(CHANNELS);
      bank = bench_random.below(3);
      case (bank)
        BANK_CLASS: index = 4 * chan + (chan % 3 == 1 ? 1 : 0);
        BANK_LENGTH_BIN: index = 5 * chan;
        default: index = 2 * chan + (chan % 3 == 1 ? 1 : 0);
      endcase
      call(PROC_READ_DURING_TRAFFIC, lane, bank, index);
    end
    $display("FIGURE read_latency_ns %0.1f", read_latency_max);
    call(PROC_CHECK_ALL, 8'hff);
  endtask

  task automatic test_mixed();
    logic [31:0] value;
    int seq;

    // Ring words that no station owns, unlisted and read-only registers, idle cycles.
    for (int station = 1; station < 8; station++) begin
      ring_write({4'(station), 12'h001}, 32'h1234_5678 + station);
      ring_read({4'(station), 12'h003}, value);
    end
    ring_write({4'd0, TOP_REG_INFO}, 32'hffff_ffff);
    ring_write({4'd0, TOP_REG_COUNTER_LOW}, 32'hffff_ffff);
    ring_read({4'd0, 12'h7ff}, value);
    ring_write({4'd0, 12'h07f}, 32'hffff_ffff);
    ring_read({4'd0, 12'h07f}, value);
    for (int lane = 0; lane < LANES; lane++) begin
      ring_write(lane_addr(lane, LANE_REG_INFO), 32'hffff_ffff);
      ring_write(lane_addr(lane, LANE_REG_SNAP_DATA), 32'hffff_ffff);
      ring_write(lane_addr(lane, 12'h040), 32'hffff_ffff);
      ring_read(lane_addr(lane, 12'h040), value);
      ring_read(lane_addr(lane, LANE_REG_INFO), value);
    end
    repeat (20) ring_post_idle();

    // A snapshot of an unused channel number, and counters that do not exist.
    ring_post(1'b1, lane_addr(3, LANE_REG_SNAP_SELECT), 32'd14, seq);
    ring_wait(seq);
    #200;
    ring_read(lane_addr(3, LANE_REG_SNAP_STATUS), value);
    ring_read(lane_addr(3, LANE_REG_SNAP_DATA), value);
    if (value !== 32'd0) error($sformatf("lane 3: snapshot of select 14 reads %h, expected 0", value));
    for (int index = 0; index < 3; index++) begin
      ring_write({4'd0, TOP_REG_COUNTER_ADDR}, index == 0 ? counter_addr_word(5, 3, 7) : counter_addr_word(index, BANK_OCTETS, 31 + 16 * index));
      #200;
      ring_read({4'd0, TOP_REG_COUNTER_STATUS}, value);
      ring_read({4'd0, TOP_REG_COUNTER_LOW}, value);
      ring_read({4'd0, TOP_REG_COUNTER_HIGH}, seq);
      if (index > 0 && value !== 32'd0 || seq !== 0) error($sformatf("counter read %0d of a place with no counter returned %h %h", index, seq, value));
    end

    call(PROC_CONFIGURE_LANE, 2, 200, 32, 32, 100, 150);
    call(PROC_CONFIGURE_LANE, 6, 5000, 16, 300, 200, 2000);
    call(PROC_SET_CLOCKS, 8'h0f);
    for (int lane = 0; lane < LANES; lane++) traffic[lane].long_percent = 6;
    start_random(8'hff);
    #(workload_ns);
    call(PROC_CHECK_ALL, 8'hff);
  endtask

  task automatic test_clock_switch();
    int order [LANES];
    int pick;
    int swap;
    call(PROC_SET_CLOCKS, 8'h0f);
    start_random(8'hff);
    #500;
    order = '{0, 1, 2, 3, 4, 5, 6, 7};
    for (int index = LANES - 1; index > 0; index--) begin
      pick = bench_random.below(index + 1);
      swap = order[index];
      order[index] = order[pick];
      order[pick] = swap;
    end
    for (int round = 0; round < 2; round++) begin
      foreach (order[index]) begin
        #(bench_random.range(50, 400) + bench_random.below(1000) / 1000.0);
        call(PROC_SWITCH_LANE, order[index]);
      end
    end
    #500;
    call(PROC_CHECK_ALL, 8'hff);
  endtask

  // Lanes 0 to 3 run on clk_sonet, which stops. Lane 3 is idle and moves to clk_core while
  // rst_sonet_n is asserted, so the SONET reset hold keeps it in reset until the release.
  task automatic test_sonet_stop();
    logic [31:0] value;
    realtime stop_time;
    call(PROC_SET_CLOCKS, 8'h0f);
    start_random(8'hff);
    #800;

    traffic[3].after_drain = MODE_IDLE;
    traffic[3].mode = MODE_DRAIN;
    call(PROC_WINDOW_OPEN, 8'h07, 1'b0);
    while (traffic[3].mode != MODE_IDLE) wait_lane_cycles(3, 1);
    wait_lane_cycles(3, 40);

    wait_clear();
    sonet_running = 1'b0;
    stop_time = $realtime;
    #(SONET_PERIOD_NS);
    for (int lane = 0; lane < 3; lane++) lane_state[lane] = LANE_LOOSE;
    lane_state[3] = LANE_SWITCHING;
    #100;
    ring_read({4'd0, TOP_REG_CLOCK_STATUS}, value);
    if (value[16] !== 1'b1 || value[15:8] !== 8'h00) error($sformatf("CLOCK_STATUS %h with clk_sonet stopped, expected stopped and no SONET branch", value));

    assert_resets(1'b0, 1'b0, 1'b1, 1'b0);
    for (int lane = 0; lane < 3; lane++) pre_cut[lane] = stop_time - RECORD_LANE_CYCLES * SONET_PERIOD_NS - RECORD_CORE_CYCLES * core_period;
    #50;
    call(PROC_SET_CLOCKS, 8'h07);
    traffic[3].uniform_fixed = 1'b0;
    traffic[3].mode = MODE_UNIFORM;
    group_phase[3] = GROUP_DEAD;
    #1000;

    // clk_sonet returns with rst_sonet_n still asserted, so lanes 0 to 2 are reset with their clock running.
    wait_clear();
    sonet_running = 1'b1;
    repeat (12) @(negedge clk_sonet);
    for (int lane = 0; lane < 3; lane++) restart_lane(lane, 1'b1);
    #(RESET_MIN_NS);
    release_resets(1'b0, 1'b0, 1'b1, 1'b0);
    ring_read({4'd0, TOP_REG_CLOCK_STATUS}, value);
    if (value[16] !== 1'b0) error($sformatf("CLOCK_STATUS %h after clk_sonet returned, expected running", value));
    call(PROC_WAIT_CLOCK_STATUS, 8'h07, 8'hff);
    call(PROC_WINDOW_CLOSE, 8'h0f);
    #800;
    call(PROC_CHECK_ALL, 8'hff);
  endtask

  // A counter read whose write is sampled at the first ring edge after a reset is released.
  task automatic release_with_read(bit core, bit lane, bit sonet, int read_lane, int read_index);
    int seq;
    @(negedge clk_ring);
    #1;
    ring_post(1'b1, {4'd0, TOP_REG_COUNTER_ADDR}, counter_addr_word(read_lane, BANK_CLASS, read_index), seq);
    @(negedge clk_ring);
    #(0.2 + bench_random.below(4000) / 1000.0);
    release_resets(core, lane, sonet, 1'b0);
  endtask

  task automatic hold_reset(bit core, bit lane, bit sonet, realtime width);
    assert_resets(core, lane, sonet, 1'b0);
    #(width);
  endtask

  task automatic check_read_after_release(int read_lane, int read_index, logic [63:0] expected);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    int polls = 0;
    do begin
      ring_read({4'd0, TOP_REG_COUNTER_STATUS}, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 100);
    ring_read({4'd0, TOP_REG_COUNTER_LOW}, low);
    ring_read({4'd0, TOP_REG_COUNTER_HIGH}, high);
    if (status[0] !== 1'b1 || {high, low} !== expected) begin
      error($sformatf("lane %0d: counter %0d read in the first ring cycle after a reset: status %h value %h, expected ready and %h",
                      read_lane, read_index, status, {high, low}, expected));
    end
  endtask

  task automatic test_core_reset();
    int read_lane;
    int read_index;
    call(PROC_SET_CLOCKS, 8'h0f);
    start_random(8'hff);
    for (int round = 0; round < 3; round++) begin
      #(600 + bench_random.range(0, 200));
      read_lane = bench_random.below(LANES);
      read_index = 4 * ((traffic[read_lane].uniform_chan + 1) % CHANNELS);
      call(PROC_WINDOW_OPEN, 8'hff, 1'b1);
      call(PROC_HOLD_RESET, 1'b1, 1'b0, 1'b0, .duration(RESET_MIN_NS + 100.0 * round + bench_random.below(1000) / 100.0));
      call(PROC_RELEASE_WITH_READ, 1'b1, 1'b0, 1'b0, read_lane, read_index);
      call(PROC_CHECK_READ_AFTER_RELEASE, read_lane, read_index, 0);
      call(PROC_WINDOW_CLOSE, 8'hff);
    end

    #(bench_random.range(300, 500));
    call(PROC_WINDOW_OPEN, 8'hff, 1'b0);
    call(PROC_RESET_DURING_CLEAR);
    call(PROC_WINDOW_CLOSE, 8'hff);
    #600;
    call(PROC_CHECK_ALL, 8'hff);
  endtask

  task automatic snapshot_after_release(int lane, logic [31:0] expected);
    logic [31:0] status;
    logic [31:0] value;
    int polls = 0;
    do begin
      ring_read(lane_addr(lane, LANE_REG_SNAP_STATUS), status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 100);
    ring_read(lane_addr(lane, LANE_REG_SNAP_DATA), value);
    if (status[0] !== 1'b1 || value !== expected) begin
      error($sformatf("lane %0d: snapshot requested in the first ring cycle after a reset: status %h value %h, expected ready and %h",
                      lane, status, value, expected));
    end
  endtask

  // A snapshot request sampled at the first ring edge after a lane reset is released.
  task automatic release_lane_with_snapshot(bit lane, bit sonet, int snap_lane);
    int seq;
    @(negedge clk_ring);
    #1;
    ring_post(1'b1, lane_addr(snap_lane, LANE_REG_SNAP_SELECT), 32'(traffic[snap_lane].uniform_chan), seq);
    @(negedge clk_ring);
    #(0.2 + bench_random.below(4000) / 1000.0);
    release_resets(1'b0, lane, sonet, 1'b0);
  endtask

  // A select write that moves an idle lane to clk_sonet shortly before rst_sonet_n is released.
  task automatic select_during_sonet_reset(int lane);
    int seq;
    traffic[lane].after_drain = MODE_IDLE;
    traffic[lane].mode = MODE_DRAIN;
    while (traffic[lane].mode != MODE_IDLE) wait_lane_cycles(lane, 1);
    wait_lane_cycles(lane, 40);
    lane_state[lane] = LANE_SWITCHING;
    in_valid[lane] = 1'b0;
    in_data[lane] = '0;
    in_chan[lane] = 4'd0;
    ring_post(1'b1, {4'd0, TOP_REG_CLOCK_SELECT}, {24'd0, shadow_select | (8'd1 << lane)}, seq);
    wait_sampled(seq, 0.5);
    sonet_reached[lane] = 1'b1;
    sonet_fall[lane] = $realtime;
    sonet_rise[lane] = 1.0e15;
    lane_reset_begin(lane);
    release_resets(1'b0, 1'b0, 1'b1, 1'b0);
    wait_clock_status(shadow_select, 8'd1 << lane);
    lane_sonet[lane] = 1'b1;
    restart_lane(lane, lane_surely_low(lane));
    traffic[lane].uniform_fixed = 1'b0;
    traffic[lane].mode = MODE_UNIFORM;
    group_phase[lane] = GROUP_POST;
  endtask

  task automatic test_lane_reset();
    logic [31:0] value;
    call(PROC_SET_CLOCKS, 8'h0f);
    start_random(8'hff);
    #800;

    // rst_lane_n alone, with a configuration write while it is held.
    call(PROC_WINDOW_OPEN, 8'hff, 1'b0);
    call(PROC_HOLD_RESET, 1'b0, 1'b1, 1'b0, .duration(RESET_MIN_NS + bench_random.below(1000) / 100.0));
    check_unconfigured(8'hff);
    ring_write(lane_addr(6, LANE_REG_GIANT_MAX), 32'd30);
    model[6].giant_max = 30;
    call(PROC_RELEASE_LANE_WITH_SNAPSHOT, 1'b1, 1'b0, 5);
    call(PROC_SNAPSHOT_AFTER_RELEASE, 5, 0);
    call(PROC_WINDOW_CLOSE, 8'hff);
    #800;

    // rst_sonet_n alone, on the SONET lanes with their clock running.
    call(PROC_WINDOW_OPEN, 8'h0f, 1'b0);
    call(PROC_HOLD_RESET, 1'b0, 1'b0, 1'b1, .duration(RESET_MIN_NS + bench_random.below(1000) / 100.0));
    ring_read({4'd0, TOP_REG_CLOCK_STATUS}, value);
    if (value[16:0] !== 17'h0_0ff0) error($sformatf("CLOCK_STATUS %h during rst_sonet_n, expected 00000ff0", value));
    check_unconfigured(8'h0f);
    call(PROC_RELEASE_LANE_WITH_SNAPSHOT, 1'b0, 1'b1, 2);
    call(PROC_SNAPSHOT_AFTER_RELEASE, 2, 0);
    call(PROC_WINDOW_CLOSE, 8'h0f);
    #800;

    // rst_sonet_n again, and lane 4 moved to clk_sonet just before its release.
    call(PROC_WINDOW_OPEN, 8'h0f, 1'b0);
    call(PROC_HOLD_RESET, 1'b0, 1'b0, 1'b1, .duration(RESET_MIN_NS));
    call(PROC_SELECT_DURING_SONET_RESET, 4);
    call(PROC_WINDOW_CLOSE, 8'h1f);
    #800;

    // Both sides of every record FIFO at once, with lane 6's threshold restored while held.
    call(PROC_WINDOW_OPEN, 8'hff, 1'b1);
    call(PROC_HOLD_RESET, 1'b1, 1'b1, 1'b0, .duration(RESET_MIN_NS + bench_random.below(1000) / 100.0));
    ring_write(lane_addr(6, LANE_REG_GIANT_MAX), GIANT_MAX_DEFAULT);
    model[6].giant_max = GIANT_MAX_DEFAULT;
    call(PROC_RELEASE_WITH_READ, 1'b1, 1'b1, 1'b0, 6, 4 * ((traffic[6].uniform_chan + 2) % CHANNELS));
    call(PROC_CHECK_READ_AFTER_RELEASE, 6, 4 * ((traffic[6].uniform_chan + 2) % CHANNELS), 0);
    call(PROC_WINDOW_CLOSE, 8'hff);
    #800;
    call(PROC_CHECK_ALL, 8'hff);
  endtask

  // A burst of ring words around the release of rst_ring_n. The words up to the third edge after
  // the release may be lost, and those from the fourth must be handled.
  task automatic ring_reset_release(int phase);
    int seq;
    logic [31:0] value;
    wait_clear();
    rst_ring_n = 1'b0;
    #(RESET_MIN_NS + bench_random.range(0, 50));
    @(posedge clk_ring);
    for (int number = 0; number < 6; number++) begin
      ring_post(1'b1, lane_addr(number, LANE_REG_SNAP_SELECT), 32'(phase + number), seq);
      ring_post(1'b0, {4'd0, TOP_REG_CLOCK_SELECT}, 32'd0, seq);
    end
    #(phase + 0.5);
    rst_ring_n = 1'b1;
    ring_wait(seq);
    for (int number = 0; number < 6; number++) ring_read(lane_addr(number, LANE_REG_SNAP_SELECT), value);
  endtask

  task automatic test_ring_reset();
    int seq;
    logic [31:0] value;
    logging = 1'b1;
    call(PROC_SET_CLOCKS, 8'h0f);
    start_random(8'hff);
    #500;

    for (int phase = 0; phase < 10; phase++) begin
      #(bench_random.range(100, 300));
      call(PROC_RING_RESET_RELEASE, phase);
      call(PROC_WAIT_CLOCK_STATUS, 8'h0f, 8'hff);
    end

    // A counter read and a snapshot pending when rst_ring_n comes, then new requests.
    for (int delay = 0; delay < 4; delay++) begin
      ring_post(1'b1, {4'd0, TOP_REG_COUNTER_ADDR}, counter_addr_word(delay, BANK_CLASS, 0), seq);
      ring_post(1'b1, lane_addr(delay, LANE_REG_SNAP_SELECT), 32'd0, seq);
      repeat (delay * 3) @(negedge clk_ring);
      #2;
      call(PROC_RESET_PULSE, 1'b0, 1'b0, 1'b0, 1'b1, .duration(RESET_MIN_NS));
      ring_read(lane_addr(delay, LANE_REG_SNAP_STATUS), value);
      if (value[0] !== 1'b0) error($sformatf("lane %0d: SNAP_STATUS %h after rst_ring_n abandoned the snapshot, expected not ready", delay, value));
      call(PROC_READ_DURING_TRAFFIC, (delay + 4) % LANES, BANK_CLASS, 4 * delay);
      ring_write(lane_addr(delay, LANE_REG_SNAP_SELECT), 32'd13);
      call(PROC_SNAPSHOT_AFTER_RELEASE, delay, 0);
      call(PROC_WAIT_CLOCK_STATUS, 8'h0f, 8'hff);
    end
    #300;
    call(PROC_CHECK_ALL, 8'hff);
  endtask

  // Lane 7 is idle while its GIANT_MAX is written and rst_ring_n follows before the copy can have
  // reached the lane. The lane must then classify with the value that the ring reads back.
  task automatic test_config();
    logic [31:0] value;
    int seq;
    call(PROC_SET_CLOCKS, 8'h0f);
    start_random(8'h7f);
    for (int delay = 0; delay < 6; delay++) begin
      traffic[7].after_drain = MODE_IDLE;
      traffic[7].mode = MODE_DRAIN;
      while (traffic[7].mode != MODE_IDLE) wait_lane_cycles(7, 1);
      wait_lane_cycles(7, 40);
      ring_post(1'b1, lane_addr(7, LANE_REG_GIANT_MAX), delay % 2 == 0 ? 32'd150 : 32'd1600, seq);
      wait_sampled(seq, (1 + 3 * delay) * RING_PERIOD_NS + 1.3);
      call(PROC_RESET_PULSE, 1'b0, 1'b0, 1'b0, 1'b1, .duration(RESET_MIN_NS));
      ring_read(lane_addr(7, LANE_REG_GIANT_MAX), value);
      call(PROC_WAIT_CONFIGURED, 7);
      model[7].giant_max = int'(value);
      traffic[7].long_percent = 30;
      traffic[7].mode = MODE_RANDOM;
      #(bench_random.range(300, 600));
    end

    // A write just before a long rst_ring_n reaches the lane while the ring is still in reset.
    traffic[6].after_drain = MODE_IDLE;
    traffic[6].mode = MODE_DRAIN;
    while (traffic[6].mode != MODE_IDLE) wait_lane_cycles(6, 1);
    wait_lane_cycles(6, 40);
    ring_write(lane_addr(6, LANE_REG_GIANT_MAX), 32'd120);
    assert_resets(1'b0, 1'b0, 1'b0, 1'b1);
    #400;
    model[6].giant_max = 120;
    traffic[6].long_percent = 30;
    traffic[6].mode = MODE_RANDOM;
    #2600;
    release_resets(1'b0, 1'b0, 1'b0, 1'b1);
    #300;
    call(PROC_CHECK_ALL, 8'hff);
  endtask

  task automatic test_reset_min();
    int seq;
    int lane;

    // rst_core_n alone at each cycle after a counter read's write.
    logging = 1'b1;
    start_random(8'hff);
    for (int offset = 0; offset < 4; offset++) begin
      #(bench_random.range(200, 400));
      call(PROC_WINDOW_OPEN, 8'hff, 1'b1);
      ring_post(1'b1, {4'd0, TOP_REG_COUNTER_ADDR}, counter_addr_word(offset, BANK_CLASS, 0), seq);
      wait_sampled(seq, offset * core_period + 0.25);
      call(PROC_RESET_PULSE, 1'b1, 1'b0, 1'b0, 1'b0, .duration(RESET_MIN_NS));
      wait_counter_idle();
      call(PROC_WINDOW_CLOSE, 8'hff);
    end

    // rst_lane_n alone at each cycle after a frame closes.
    for (int offset = 0; offset < 4; offset++) begin
      #(bench_random.range(200, 400));
      call(PROC_WINDOW_OPEN, 8'hff, 1'b0);
      wait_lane_cycles(0, offset);
      call(PROC_RESET_PULSE, 1'b0, 1'b1, 1'b0, 1'b0, .duration(RESET_MIN_NS));
      call(PROC_WINDOW_CLOSE, 8'hff);
    end

    // rst_ring_n alone at each cycle of a snapshot and of a counter read, then a counter read
    // sampled at the first ring edge that is handled.
    logging = 1'b1;
    for (int offset = 0; offset < 6; offset++) begin
      lane = offset % LANES;
      ring_post(1'b1, lane_addr(lane, LANE_REG_SNAP_SELECT), 32'd3, seq);
      ring_post(1'b1, {4'd0, TOP_REG_COUNTER_ADDR}, counter_addr_word(lane, BANK_OCTETS, 1), seq);
      wait_sampled(seq, offset * RING_PERIOD_NS + 1.0);
      assert_resets(1'b0, 1'b0, 1'b0, 1'b1);
      #(RESET_MIN_NS);
      release_resets(1'b0, 1'b0, 1'b0, 1'b1);
      @(posedge clk_ring);
      ring_post_idle();
      ring_post_idle();
      call(PROC_READ_DURING_TRAFFIC, (lane + 1) % LANES, BANK_CLASS, 4 * offset);
    end

    // rst_sonet_n alone on SONET lanes, at each cycle after a snapshot request.
    call(PROC_SET_CLOCKS, 8'hf0);
    for (int offset = 0; offset < 4; offset++) begin
      #(bench_random.range(200, 400));
      call(PROC_WINDOW_OPEN, 8'hf0, 1'b0);
      ring_post(1'b1, lane_addr(4 + offset, LANE_REG_SNAP_SELECT), 32'd1, seq);
      wait_sampled(seq, (5 + offset) * RING_PERIOD_NS + offset * SONET_PERIOD_NS);
      call(PROC_RESET_PULSE, 1'b0, 1'b0, 1'b1, 1'b0, .duration(RESET_MIN_NS));
      call(PROC_WINDOW_CLOSE, 8'hf0);
    end

    // Pairs, then all four together in mid-traffic.
    #300;
    call(PROC_WINDOW_OPEN, 8'hff, 1'b1);
    call(PROC_RESET_PULSE, 1'b1, 1'b1, 1'b0, 1'b0, .duration(RESET_MIN_NS));
    call(PROC_WINDOW_CLOSE, 8'hff);
    #300;
    call(PROC_WINDOW_OPEN, 8'hff, 1'b0);
    call(PROC_RESET_PULSE, 1'b0, 1'b1, 1'b0, 1'b1, .duration(RESET_MIN_NS));
    call(PROC_WINDOW_CLOSE, 8'hff);
    #300;
    call(PROC_WINDOW_OPEN, 8'hff, 1'b1);
    call(PROC_RESET_PULSE, 1'b1, 1'b0, 1'b0, 1'b1, .duration(RESET_MIN_NS));
    call(PROC_WINDOW_CLOSE, 8'hff);
    #300;
    finish_traffic();
    call(PROC_POWER_ON, .duration(RESET_MIN_NS));
    call(PROC_CHECK_DEFAULTS);
    start_random(8'hff);
    #600;
    call(PROC_CHECK_ALL, 8'hff);
  endtask

  // COUNTER PRELOAD
  // A counter reaches bit 26 only after 2^26 updates. This run writes every counter of every lane just
  // below 2^26 into the SRAM models, adds the same values to the scoreboard and lets random traffic
  // carry them across. It reaches inside the design, so it is built only with PMON_TB_PRELOAD and is
  // not one of the sign-off runs.
`ifdef PMON_TB_PRELOAD
  localparam logic [63:0] CARRY_VALUE = 64'd1 << 26;

  logic [63:0] preload_class [LANES][CLASS_COUNTERS];
  logic [63:0] preload_bin [LANES][BIN_COUNTERS];
  logic [63:0] preload_octets [LANES][OCTET_COUNTERS];

`define PMON_TB_PRELOAD_UNIT(k) \
    k: begin \
      if (bank == BANK_CLASS) dut.u_counter_unit``k.u_sram_class.u_macro.memory[index] = value; \
      else if (bank == BANK_LENGTH_BIN) dut.u_counter_unit``k.u_sram_bin.u_macro.memory[index] = value; \
      else dut.u_counter_unit``k.u_sram_octets.u_macro.memory[index] = value[45:0]; \
    end

  task automatic preload_word(int lane, logic [1:0] bank, int index, logic [63:0] value);
    case (lane)
      `PMON_TB_PRELOAD_UNIT(0)
      `PMON_TB_PRELOAD_UNIT(1)
      `PMON_TB_PRELOAD_UNIT(2)
      `PMON_TB_PRELOAD_UNIT(3)
      `PMON_TB_PRELOAD_UNIT(4)
      `PMON_TB_PRELOAD_UNIT(5)
      `PMON_TB_PRELOAD_UNIT(6)
      `PMON_TB_PRELOAD_UNIT(7)
      default: error($sformatf("no counter unit for lane %0d", lane));
    endcase
  endtask

  // Frame counters start 1 to 4 below the carry and octet counters 1 to 1500 below it. The lanes are
  // idle and the counters clear, so no update is in flight when the words are written.
  task automatic preload_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < CLASS_COUNTERS; index++) begin
        preload_class[lane][index] = CARRY_VALUE - 64'(bench_random.range(1, 4));
        preload_word(lane, BANK_CLASS, index, preload_class[lane][index]);
        expect_class[lane][index] = preload_class[lane][index];
      end
      for (int index = 0; index < BIN_COUNTERS; index++) begin
        preload_bin[lane][index] = CARRY_VALUE - 64'(bench_random.range(1, 4));
        preload_word(lane, BANK_LENGTH_BIN, index, preload_bin[lane][index]);
        expect_bin[lane][index] = preload_bin[lane][index];
      end
      for (int index = 0; index < OCTET_COUNTERS; index++) begin
        preload_octets[lane][index] = CARRY_VALUE - 64'(bench_random.range(1, 1500));
        preload_word(lane, BANK_OCTETS, index, preload_octets[lane][index]);
        expect_octets[lane][index] = preload_octets[lane][index];
      end
    end
  endtask

  // Every lane must carry at least one counter of each bank across bit 26, or the run shows nothing.
  task automatic check_carries();
    int crossed [3];
    for (int lane = 0; lane < LANES; lane++) begin
      crossed = '{0, 0, 0};
      foreach (preload_class[lane][index]) if (actual_class[lane][index] >= CARRY_VALUE) crossed[0]++;
      foreach (preload_bin[lane][index]) if (actual_bin[lane][index] >= CARRY_VALUE) crossed[1]++;
      foreach (preload_octets[lane][index]) if (actual_octets[lane][index] >= CARRY_VALUE) crossed[2]++;
      $display("NOTE lane %0d: %0d class, %0d length-bin and %0d octet counters read at 2^26 or above", lane,
               crossed[0], crossed[1], crossed[2]);
      if (crossed[0] == 0 || crossed[1] == 0 || crossed[2] == 0) begin
        error($sformatf("lane %0d: a bank has no counter across 2^26 (class %0d, bin %0d, octets %0d)", lane,
                        crossed[0], crossed[1], crossed[2]));
      end
    end
  endtask

  task automatic test_counter_carry();
    preload_counters();
    for (int lane = 0; lane < LANES; lane++) traffic[lane].idle_percent = 0;
    start_random(8'hff);
    #2000;
    call(PROC_CHECK_ALL, 8'hff);
    check_carries();
  endtask
`endif

  // MAIN
  initial begin : progress
    realtime step;
    if ($value$plusargs("progress_ns=%f", step)) begin
      forever begin
        #(step);
        $display("PROGRESS %0.1f ns %s, %0d errors", $realtime, test_name, errors);
      end
    end
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog at %0.1f ns in %s", $realtime, test_name);
    $finish;
  end

  initial begin : main
    real period;
    string text;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if ($value$plusargs("workload_ns=%f", period)) workload_ns = period;
    bench_random = new(seed * 7919 + 13);
    core_phase = 0.1;
    sonet_phase = 0.2 + bench_random.below(1000) / 1000.0;
    ring_phase = 0.3 + bench_random.below(5000) / 1000.0;
    clocks_set = 1'b1;
    shadow_defaults();
    for (int lane = 0; lane < LANES; lane++) begin
      model[lane] = new(lane);
      traffic[lane] = new(seed * 1000 + lane);
      traffic[lane].uniform_chan = (lane + 3) % CHANNELS;
      lane_sonet[lane] = 1'b0;
      lane_state[lane] = LANE_RUN;
      in_valid[lane] = 1'b0;
      in_data[lane] = '0;
      in_chan[lane] = 4'd0;
      for (int slot = 0; slot < 16; slot++) history_edge[lane][slot] = -100;
    end

    if (test_name == "reset_min") begin
      // Random start: resets released and random words before the first, shortest power-on.
      rst_core_n = 1'b1;
      rst_lane_n = 1'b1;
      rst_sonet_n = 1'b1;
      rst_ring_n = 1'b1;
      for (int lane = 0; lane < LANES; lane++) lane_state[lane] = LANE_FREE;
      #300;
      call(PROC_POWER_ON, .duration(RESET_MIN_NS));
    end else begin
      call(PROC_POWER_ON, .duration(300.0));
    end
    call(PROC_CHECK_DEFAULTS);

    // Length-bin counters are read in full where bins are the subject, and otherwise only for the
    // channel whose records are open, which keeps the runs short.
    case (test_name)
      "workload", "cases", "counter_carry": all_bins = 8'hff;
      "mixed": all_bins = 8'h44;
      default: all_bins = 8'h00;
    endcase
    case (test_name)
      "workload": test_workload();
      "cases": test_cases();
      "back_to_back": test_back_to_back();
      "counter_reads": test_counter_reads();
      "mixed": test_mixed();
      "clock_switch": test_clock_switch();
      "sonet_stop": test_sonet_stop();
      "core_reset": test_core_reset();
      "lane_reset": test_lane_reset();
      "ring_reset": test_ring_reset();
      "reset_min": test_reset_min();
      "config": test_config();
`ifdef PMON_TB_PRELOAD
      "counter_carry": test_counter_carry();
`endif
      default: error($sformatf("unknown test %s", test_name));
    endcase

    if (measure_cycles[0] > 0) begin
      real lowest = 16.0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (16.0 * measure_words[lane] / measure_cycles[lane] < lowest) lowest = 16.0 * measure_words[lane] / measure_cycles[lane];
      end
      $display("FIGURE lane_bytes_per_cycle %0.2f", lowest);
    end
    $display("NOTE %0d words and %0d counter values checked, %0d records and %0d marks modelled, counter read wait %0d ring cycles",
             words_checked, counters_checked, records_total.sum(), marks_total.sum(), read_delay);
    $display("FIGURE cycles %0d", int'($realtime / core_period));
    if (errors > 0) $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
