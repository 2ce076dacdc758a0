`timescale 1ns / 1ps

module switch_tb;

  localparam int LANES = 8;
  localparam int CHANNELS = 12;
  localparam int USED_CHANNELS = 3;                // channels with frames on each lane
  localparam int CHANGES = 100;
  localparam int PARALLEL_CHANGES = 3;
  localparam int IDLE_WORDS = 10;                  // lane cycles of idle input before a select write
  localparam int LIMIT_PS = 500;
  localparam int POLL_LIMIT = 60;                  // status reads before a change is given up
  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime SONET_PERIOD = 3.215;
  localparam realtime RING_HALF = 5.0;
  localparam realtime RESET_HOLD = 400.0;
  localparam realtime WATCHDOG = 400000.0;
  localparam int LINE_SIZE = 1024;
  localparam int FLIGHT_SIZE = 64;
  localparam int RING_LOG = 1024;

  localparam logic [7:0] FLAG = 8'h7e;
  localparam logic [7:0] ESCAPE = 8'h7d;

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  function automatic int below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[47:16] % 32'(limit));
  endfunction

  function automatic logic [127:0] random_word();
    logic [127:0] word;
    for (int part = 0; part < 8; part++) word[16*part +: 16] = 16'(below(65536));
    return word;
  endfunction

  // CLOCKS
  // The ring clock's low phase is stretched by a random fraction of a nanosecond in every cycle, so
  // that select writes reach the clock muxes at a random phase of both lane clocks.
  logic clk_core = 1'b0;
  logic clk_sonet = 1'b0;
  logic clk_ring = 1'b0;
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
      #(RING_HALF + below(1000) / 1000.0);
    end
  end

  // PORTS
  logic rst_n = 1'b0;
  logic [127:0] in_data [LANES];
  logic in_valid [LANES];
  logic [3:0] in_chan [LANES];
  wire [127:0] out_data [LANES];
  wire out_valid [LANES];
  wire [3:0] out_chan [LANES];
  wire [1:0] out_mark [LANES];
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire ring_out_write;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire ring_out_ack;
  wire [25:0] scan_out;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      in_data[lane] = '0;
      in_valid[lane] = 1'b0;
      in_chan[lane] = '0;
    end
  end

  pmon_top dut (
    .clk_core        (clk_core),
    .clk_sonet       (clk_sonet),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_n),
    .rst_sonet_n     (rst_n),
    .rst_ring_n      (rst_n),
    .rst_lane_n      (rst_n),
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

  // LANE CLOCK PINS
  wire lane_clock [LANES];

  assign lane_clock[0] = dut.u_lane0.clk_lane;
  assign lane_clock[1] = dut.u_lane1.clk_lane;
  assign lane_clock[2] = dut.u_lane2.clk_lane;
  assign lane_clock[3] = dut.u_lane3.clk_lane;
  assign lane_clock[4] = dut.u_lane4.clk_lane;
  assign lane_clock[5] = dut.u_lane5.clk_lane;
  assign lane_clock[6] = dut.u_lane6.clk_lane;
  assign lane_clock[7] = dut.u_lane7.clk_lane;

  bit monitoring = 1'b0;
  int shortest_high_ps [LANES];
  int shortest_low_ps [LANES];
  int pulse_violations [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : monitor
    switch_pulse_monitor #(.LANE(lane), .LIMIT_PS(LIMIT_PS)) u_monitor (
      .clock            (lane_clock[lane]),
      .enable           (monitoring),
      .shortest_high_ps (shortest_high_ps[lane]),
      .shortest_low_ps  (shortest_low_ps[lane]),
      .violations       (pulse_violations[lane])
    );
  end

  // ERRORS
  int errors = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 30) $display("SWITCH_ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // EXPECTED COUNTERS
  longint expect_class [LANES][CHANNELS][4];
  longint expect_bin [LANES][CHANNELS][5];
  longint expect_octets [LANES][CHANNELS][2];
  int expect_runts [LANES][CHANNELS];
  int used_channel [LANES][USED_CHANNELS];
  int records_made = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int chan = 0; chan < CHANNELS; chan++) begin
        for (int index = 0; index < 4; index++) expect_class[lane][chan][index] = 0;
        for (int index = 0; index < 5; index++) expect_bin[lane][chan][index] = 0;
        for (int index = 0; index < 2; index++) expect_octets[lane][chan][index] = 0;
        expect_runts[lane][chan] = 0;
      end
    end
  end

  // LINE OCTETS
  // Each channel keeps the octets still to be sent. Bits 9:8 hold the mark of the frame that the
  // octet closes.
  logic [9:0] line [LANES][CHANNELS][LINE_SIZE];
  int line_head [LANES][CHANNELS];
  int line_count [LANES][CHANNELS];

  function automatic void put(int lane, int chan, logic [7:0] octet, logic [1:0] mark);
    line[lane][chan][(line_head[lane][chan] + line_count[lane][chan]) % LINE_SIZE] = {mark, octet};
    line_count[lane][chan]++;
  endfunction

  function automatic void put_stuffed(int lane, int chan, logic [7:0] octet);
    if (octet == FLAG || octet == ESCAPE) begin
      put(lane, chan, ESCAPE, 2'b00);
      put(lane, chan, octet ^ 8'h20, 2'b00);
    end else begin
      put(lane, chan, octet, 2'b00);
    end
  endfunction

  function automatic logic [31:0] fcs_update(logic [31:0] crc, logic [7:0] octet);
    logic [31:0] value;
    value = crc ^ {24'd0, octet};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[0] ? (value >> 1) ^ 32'hedb88320 : value >> 1;
    end
    return value;
  endfunction

  function automatic int bin_of(int length);
    return int'(length >= 64) + int'(length >= 128) + int'(length >= 512) + int'(length >= 1024);
  endfunction

  function automatic void count_record(int lane, int chan, int frame_class, int length);
    expect_class[lane][chan][frame_class]++;
    expect_bin[lane][chan][bin_of(length)]++;
    expect_octets[lane][chan][frame_class != 0] += length;
    records_made++;
  endfunction

  // One frame and its closing flag: good, FCS error, abort, runt or fill.
  function automatic void add_frame(int lane, int chan);
    int pick;
    int length;
    logic [7:0] octet;
    logic [31:0] crc;
    logic [31:0] fcs;
    int flipped;

    pick = below(100);
    if (pick < 8) begin
      put(lane, chan, FLAG, 2'b00);
    end else if (pick < 20) begin
      length = 1 + below(15);
      for (int index = 0; index < length; index++) put_stuffed(lane, chan, 8'(below(256)));
      if (below(4) == 0) put(lane, chan, ESCAPE, 2'b00);
      put(lane, chan, FLAG, 2'b00);
      expect_runts[lane][chan]++;
    end else if (pick < 30) begin
      length = 16 + below(150);
      for (int index = 0; index < length; index++) put_stuffed(lane, chan, 8'(below(256)));
      put(lane, chan, ESCAPE, 2'b00);
      put(lane, chan, FLAG, 2'b10);
      count_record(lane, chan, 2, length);
    end else begin
      length = 16 + below(150);
      crc = 32'hffffffff;
      for (int index = 0; index < length - 4; index++) begin
        octet = 8'(below(256));
        crc = fcs_update(crc, octet);
        put_stuffed(lane, chan, octet);
      end
      fcs = ~crc;
      if (pick < 45) begin
        flipped = below(32);
        fcs[flipped] = ~fcs[flipped];
      end
      for (int index = 0; index < 4; index++) put_stuffed(lane, chan, fcs[8*index +: 8]);
      if (fcs == ~crc) begin
        put(lane, chan, FLAG, 2'b00);
        count_record(lane, chan, 0, length);
      end else begin
        put(lane, chan, FLAG, 2'b01);
        count_record(lane, chan, 1, length);
      end
    end
  endfunction

  // LANE TRAFFIC
  // A quiet lane sends idle words. A draining lane finishes the frames in its lines and starts none.
  bit quiet [LANES];
  bit draining = 1'b0;
  bit checking = 1'b0;
  int idle_words [LANES];
  int lane_edges [LANES];
  int words_checked = 0;
  int marks_checked = 0;

  logic [127:0] flight_data [LANES][FLIGHT_SIZE];
  logic [3:0] flight_chan [LANES][FLIGHT_SIZE];
  logic [1:0] flight_mark [LANES][FLIGHT_SIZE];
  int flight_edge [LANES][FLIGHT_SIZE];
  int flight_head [LANES];
  int flight_count [LANES];

  function automatic void send(int lane, logic [127:0] data, logic [3:0] chan, logic [1:0] mark);
    int slot;
    slot = (flight_head[lane] + flight_count[lane]) % FLIGHT_SIZE;
    flight_data[lane][slot] = data;
    flight_chan[lane][slot] = chan;
    flight_mark[lane][slot] = mark;
    flight_edge[lane][slot] = lane_edges[lane] + 8;
    flight_count[lane]++;
    in_data[lane] = data;
    in_valid[lane] = 1'b1;
    in_chan[lane] = chan;
  endfunction

  function automatic bit lines_empty(int lane);
    for (int slot = 0; slot < USED_CHANNELS; slot++) begin
      if (line_count[lane][used_channel[lane][slot]] > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void drive_word(int lane);
    logic [127:0] data;
    logic [1:0] mark;
    logic [9:0] entry;
    int chan;
    int pick;

    data = random_word();
    pick = below(100);
    if (quiet[lane] || (draining && lines_empty(lane)) || pick < 4) begin
      in_data[lane] = data;
      in_valid[lane] = 1'b0;
      in_chan[lane] = 4'(below(16));
      idle_words[lane]++;
      return;
    end
    idle_words[lane] = 0;
    if (pick < 8 && !draining) begin
      send(lane, data, 4'(CHANNELS + below(16 - CHANNELS)), 2'b00);
      return;
    end

    do chan = used_channel[lane][below(USED_CHANNELS)]; while (draining && line_count[lane][chan] == 0);
    if (!draining) begin
      while (line_count[lane][chan] < 16) add_frame(lane, chan);
    end
    mark = 2'b00;
    for (int octet = 0; octet < 16; octet++) begin
      if (line_count[lane][chan] > 0) begin
        entry = line[lane][chan][line_head[lane][chan]];
        line_head[lane][chan] = (line_head[lane][chan] + 1) % LINE_SIZE;
        line_count[lane][chan]--;
      end else begin
        entry = {2'b00, FLAG};
      end
      data[8*octet +: 8] = entry[7:0];
      mark = mark | entry[9:8];
    end
    send(lane, data, 4'(chan), mark);
  endfunction

  // Every valid word must leave the east pins 8 lane cycles after it was sampled, unchanged and with
  // its mark. Outputs are sampled at the falling edge of the lane clock pin.
  function automatic void check_output(int lane);
    int slot;
    slot = flight_head[lane];
    if ($isunknown(out_valid[lane]) || $isunknown(out_mark[lane])) begin
      error($sformatf("lane %0d: out_valid %b out_mark %b", lane, out_valid[lane], out_mark[lane]));
      return;
    end
    if (out_valid[lane]) begin
      if (flight_count[lane] == 0) begin
        error($sformatf("lane %0d: valid word out with none expected", lane));
        return;
      end
      if (lane_edges[lane] != flight_edge[lane][slot] || out_data[lane] !== flight_data[lane][slot]
          || out_chan[lane] !== flight_chan[lane][slot]) begin
        error($sformatf("lane %0d: word out at edge %0d chan %0d data %h, expected edge %0d chan %0d data %h", lane,
                        lane_edges[lane], out_chan[lane], out_data[lane], flight_edge[lane][slot],
                        flight_chan[lane][slot], flight_data[lane][slot]));
      end
      if (out_mark[lane] !== flight_mark[lane][slot]) begin
        error($sformatf("lane %0d chan %0d: out_mark %b, expected %b", lane, flight_chan[lane][slot], out_mark[lane],
                        flight_mark[lane][slot]));
      end
      if (flight_mark[lane][slot] != 2'b00) marks_checked++;
      words_checked++;
      flight_head[lane] = (flight_head[lane] + 1) % FLIGHT_SIZE;
      flight_count[lane]--;
    end else begin
      if (out_mark[lane] !== 2'b00) error($sformatf("lane %0d: out_mark %b on an idle word", lane, out_mark[lane]));
      if (flight_count[lane] > 0 && lane_edges[lane] >= flight_edge[lane][slot]) begin
        error($sformatf("lane %0d: word expected at edge %0d is missing", lane, flight_edge[lane][slot]));
        flight_head[lane] = (flight_head[lane] + 1) % FLIGHT_SIZE;
        flight_count[lane]--;
      end
    end
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : traffic
    always @(posedge lane_clock[lane]) lane_edges[lane]++;

    always @(negedge lane_clock[lane]) begin
      if (checking) check_output(lane);
      drive_word(lane);
    end
  end

  // RING HOST
  // Requests go out one per ring cycle in order. A lane waiting for its new clock has the status
  // read whenever no request is waiting. Every word comes back 10 cycles later in the same order.
  logic request_write [RING_LOG];
  logic request_valid [RING_LOG];
  logic [15:0] request_addr [RING_LOG];
  logic [31:0] request_data [RING_LOG];
  int request_owner [RING_LOG];
  int requests_pushed = 0;
  int requests_sent = 0;

  logic [15:0] sent_addr [RING_LOG];
  logic sent_write [RING_LOG];
  int sent_ticket [RING_LOG];
  int words_sent = 0;
  int words_back = 0;

  logic [31:0] answer_data [RING_LOG];
  logic answer_ack [RING_LOG];
  bit answer_done [RING_LOG];

  typedef enum int {LANE_RUN, LANE_QUIET, LANE_WRITE, LANE_POLL} lane_state_t;
  lane_state_t lane_state [LANES];
  logic [7:0] shadow_select = '0;
  int write_sequence [LANES];
  int polls [LANES];
  int changes_started = 0;
  int changes_done = 0;
  int gap_cycles = 0;
  bit switching = 1'b0;

  function automatic int push(bit valid, bit write, logic [15:0] addr, logic [31:0] data, int owner);
    int slot;
    slot = requests_pushed % RING_LOG;
    request_valid[slot] = valid;
    request_write[slot] = write;
    request_addr[slot] = addr;
    request_data[slot] = data;
    request_owner[slot] = owner;
    answer_done[slot] = 1'b0;
    requests_pushed++;
    return requests_pushed - 1;
  endfunction

  function automatic bit any_polling();
    for (int lane = 0; lane < LANES; lane++) if (lane_state[lane] == LANE_POLL) return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk_ring) begin
    int slot;
    int owner;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_data = 32'(below(65536));
    owner = -1;
    if (requests_sent < requests_pushed) begin
      slot = requests_sent % RING_LOG;
      requests_sent++;
      if (request_valid[slot]) begin
        ring_in_valid = 1'b1;
        ring_in_write = request_write[slot];
        ring_in_addr = request_addr[slot];
        ring_in_data = request_data[slot];
        owner = request_owner[slot];
        sent_ticket[words_sent % RING_LOG] = requests_sent - 1;
      end
    end else if (any_polling()) begin
      ring_in_valid = 1'b1;
      ring_in_addr = 16'h0002;
      sent_ticket[words_sent % RING_LOG] = -1;
    end
    if (ring_in_valid) begin
      sent_addr[words_sent % RING_LOG] = ring_in_addr;
      sent_write[words_sent % RING_LOG] = ring_in_write;
      if (owner >= 0) begin
        write_sequence[owner] = words_sent;
        lane_state[owner] = LANE_POLL;
        polls[owner] = 0;
      end
      words_sent++;
    end
  end

  always @(negedge clk_ring) begin
    int slot;
    int ticket;
    if (checking && ring_out_valid === 1'b1) begin
      slot = words_back % RING_LOG;
      if (words_back >= words_sent || ring_out_addr !== sent_addr[slot] || ring_out_write !== sent_write[slot]) begin
        error($sformatf("ring returned addr %h write %b, expected word %0d addr %h", ring_out_addr, ring_out_write,
                        words_back, sent_addr[slot]));
      end
      ticket = sent_ticket[slot];
      if (ticket >= 0) begin
        answer_data[ticket % RING_LOG] = ring_out_data;
        answer_ack[ticket % RING_LOG] = ring_out_ack;
        answer_done[ticket % RING_LOG] = 1'b1;
      end
      if (ring_out_addr === 16'h0002 && ring_out_write === 1'b0) status_seen(words_back, ring_out_data);
      words_back++;
    end
  end

  // A change is done when a status read sent after its write shows the new branch enabled.
  function automatic void status_seen(int position, logic [31:0] status);
    logic wanted;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_state[lane] != LANE_POLL || position <= write_sequence[lane]) continue;
      wanted = shadow_select[lane];
      if (status[lane] === ~wanted && status[8 + lane] === wanted) begin
        lane_state[lane] = LANE_RUN;
        quiet[lane] = 1'b0;
        changes_done++;
      end else if (++polls[lane] > POLL_LIMIT) begin
        error($sformatf("lane %0d: CLOCK_STATUS %h never showed the new select %b", lane, status, wanted));
        lane_state[lane] = LANE_RUN;
        quiet[lane] = 1'b0;
        changes_done++;
      end
    end
  endfunction

  // MODE CHANGES
  always @(negedge clk_ring) begin
    int active;
    int lane;
    if (switching) begin
      active = 0;
      for (int index = 0; index < LANES; index++) active += int'(lane_state[index] != LANE_RUN);
      if (gap_cycles > 0) begin
        gap_cycles--;
      end else if (changes_started < CHANGES && active < PARALLEL_CHANGES) begin
        do lane = below(LANES); while (lane_state[lane] != LANE_RUN);
        lane_state[lane] = LANE_QUIET;
        quiet[lane] = 1'b1;
        changes_started++;
        gap_cycles = below(16);
      end
      for (int index = 0; index < LANES; index++) begin
        if (lane_state[index] == LANE_QUIET && idle_words[index] > IDLE_WORDS) begin
          shadow_select[index] = ~shadow_select[index];
          void'(push(1'b1, 1'b1, 16'h0001, {24'd0, shadow_select}, index));
          lane_state[index] = LANE_WRITE;
        end
      end
    end
  end

  // RING ACCESSES OUTSIDE THE CHANGES
  task automatic wait_answer(int ticket);
    while (!answer_done[ticket % RING_LOG]) @(negedge clk_ring);
  endtask

  task automatic ring_read(logic [15:0] addr, output logic [31:0] value);
    int ticket;
    ticket = push(1'b1, 1'b0, addr, '0, -1);
    wait_answer(ticket);
    value = answer_data[ticket % RING_LOG];
  endtask

  task automatic idle_cycles(int count);
    repeat (count) void'(push(1'b0, 1'b0, '0, '0, -1));
  endtask

  function automatic logic [15:0] lane_addr(int lane, logic [11:0] number);
    return {1'b1, 3'(lane), number};
  endfunction

  task automatic wait_configured();
    logic [31:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int attempt = 0; attempt < 20; attempt++) begin
        ring_read(lane_addr(lane, 12'h007), value);
        if (value[1]) break;
        if (attempt == 19) error($sformatf("lane %0d never showed a configuration copy", lane));
      end
    end
  endtask

  // COUNTER CHECKS
  // Counter reads go out back to back, each as an address write, a pause and the reads of status,
  // low and high. A read that was not ready in time is repeated alone with a longer pause.
  int counters_checked = 0;

  task automatic counter_batch(int lane, int bank, int first, int count, int pause, output bit all_ready);
    int tickets [32];
    longint expected;
    int index;
    int chan;
    for (int offset = 0; offset < count; offset++) begin
      void'(push(1'b1, 1'b1, 16'h0003, {21'd0, 3'(lane), 2'(bank), 6'(first + offset)}, -1));
      idle_cycles(pause);
      tickets[offset] = push(1'b1, 1'b0, 16'h0004, '0, -1);
      void'(push(1'b1, 1'b0, 16'h0005, '0, -1));
      void'(push(1'b1, 1'b0, 16'h0006, '0, -1));
    end
    all_ready = 1'b1;
    for (int offset = 0; offset < count; offset++) begin
      wait_answer(tickets[offset] + 2);
      if (!answer_data[tickets[offset] % RING_LOG][0]) begin
        all_ready = 1'b0;
        continue;
      end
      index = first + offset;
      case (bank)
        0: begin chan = index / 4; expected = expect_class[lane][chan][index % 4]; end
        1: begin chan = index / 5; expected = expect_bin[lane][chan][index % 5]; end
        default: begin chan = index / 2; expected = expect_octets[lane][chan][index % 2]; end
      endcase
      if ({answer_data[(tickets[offset] + 2) % RING_LOG], answer_data[(tickets[offset] + 1) % RING_LOG]}
          !== 64'(expected)) begin
        error($sformatf("lane %0d bank %0d index %0d: counter %0d, expected %0d", lane, bank, index,
                        {answer_data[(tickets[offset] + 2) % RING_LOG], answer_data[(tickets[offset] + 1) % RING_LOG]},
                        expected));
      end
      counters_checked++;
    end
  endtask

  task automatic check_counter(int lane, int bank, int index);
    bit ready;
    for (int pause = 9; pause < 100; pause += 15) begin
      counter_batch(lane, bank, index, 1, pause, ready);
      if (ready) return;
    end
    error($sformatf("lane %0d bank %0d index %0d: COUNTER_STATUS never ready", lane, bank, index));
  endtask

  task automatic check_counters();
    bit ready;
    int chan;
    int sizes [3];
    sizes = '{4, 5, 2};
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < USED_CHANNELS; slot++) begin
        chan = used_channel[lane][slot];
        for (int bank = 0; bank < 3; bank++) begin
          counter_batch(lane, bank, sizes[bank] * chan, sizes[bank], 9, ready);
          if (!ready) begin
            for (int offset = 0; offset < sizes[bank]; offset++) check_counter(lane, bank, sizes[bank] * chan + offset);
          end
        end
      end
    end
  endtask

  // Runt counters of the used channels, and the drop counter, through the snapshot of every lane at once.
  int snapshots_checked = 0;

  task automatic check_snapshots(int slot);
    int tickets [LANES];
    int chan [LANES];
    logic [31:0] expected;
    bit pending [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      chan[lane] = slot < USED_CHANNELS ? used_channel[lane][slot] : 15;
      void'(push(1'b1, 1'b1, lane_addr(lane, 12'h006), 32'(chan[lane]), -1));
      pending[lane] = 1'b1;
    end
    for (int attempt = 0; attempt < 10; attempt++) begin
      idle_cycles(20);
      for (int lane = 0; lane < LANES; lane++) begin
        if (!pending[lane]) continue;
        tickets[lane] = push(1'b1, 1'b0, lane_addr(lane, 12'h007), '0, -1);
        void'(push(1'b1, 1'b0, lane_addr(lane, 12'h008), '0, -1));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (!pending[lane]) continue;
        wait_answer(tickets[lane] + 1);
        if (!answer_data[tickets[lane] % RING_LOG][0]) continue;
        pending[lane] = 1'b0;
        expected = chan[lane] == 15 ? 32'd0 : 32'(expect_runts[lane][chan[lane]]);
        if (answer_data[(tickets[lane] + 1) % RING_LOG] !== expected) begin
          error($sformatf("lane %0d snapshot %0d: %0d, expected %0d", lane, chan[lane],
                          answer_data[(tickets[lane] + 1) % RING_LOG], expected));
        end
        snapshots_checked++;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (pending[lane]) error($sformatf("lane %0d snapshot %0d never ready", lane, chan[lane]));
    end
  endtask

  // SEQUENCE
  realtime started;
  realtime switch_end;
  logic [31:0] status;
  int seed = 1;
  bit picked [CHANNELS];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ 64'(seed);
    void'(below(2));
    core_phase = below(1000) / 1000.0;
    sonet_phase = below(3215) / 1000.0;
    ring_phase = below(10000) / 1000.0;
    for (int lane = 0; lane < LANES; lane++) begin
      quiet[lane] = 1'b1;
      lane_state[lane] = LANE_RUN;
      idle_words[lane] = 0;
      lane_edges[lane] = 0;
      flight_head[lane] = 0;
      flight_count[lane] = 0;
      for (int chan = 0; chan < CHANNELS; chan++) begin
        picked[chan] = 1'b0;
        line_head[lane][chan] = 0;
        line_count[lane][chan] = 0;
        put(lane, chan, FLAG, 2'b00);
      end
      for (int slot = 0; slot < USED_CHANNELS; slot++) begin
        do used_channel[lane][slot] = below(CHANNELS); while (picked[used_channel[lane][slot]]);
        picked[used_channel[lane][slot]] = 1'b1;
      end
    end
    clocks_set = 1'b1;

    // Power-on, then traffic once every lane holds its configuration.
    #(RESET_HOLD);
    rst_n = 1'b1;
    monitoring = 1'b1;
    checking = 1'b1;
    #(200.0);
    wait_configured();
    ring_read(16'h0002, status);
    if (status[16:0] !== 17'h000ff) error($sformatf("CLOCK_STATUS %h after power-on, expected 000ff", status));
    for (int lane = 0; lane < LANES; lane++) quiet[lane] = 1'b0;
    #(100.0);

    // Mode changes under traffic.
    started = $realtime;
    switching = 1'b1;
    wait (changes_done == CHANGES);
    switching = 1'b0;
    switch_end = $realtime;

    // Drain every frame, let the records reach the counters, and read them back.
    draining = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      while (!lines_empty(lane)) @(negedge clk_ring);
    end
    #(200.0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (flight_count[lane] != 0) error($sformatf("lane %0d: %0d words never came out", lane, flight_count[lane]));
    end
    ring_read(16'h0002, status);
    if (status[16:0] !== {1'b0, shadow_select, ~shadow_select}) begin
      error($sformatf("CLOCK_STATUS %h at the end, expected select %b", status, shadow_select));
    end
    check_counters();
    for (int slot = 0; slot <= USED_CHANNELS; slot++) check_snapshots(slot);

    // RESULTS
    for (int lane = 0; lane < LANES; lane++) begin
      $display("SWITCH lane %0d: shortest high %0d ps, shortest low %0d ps, %0d pulses under %0d ps", lane,
               shortest_high_ps[lane], shortest_low_ps[lane], pulse_violations[lane], LIMIT_PS);
      errors += pulse_violations[lane];
    end
    $display("SWITCH %0d mode changes from %0.1f ns to %0.1f ns, final select %b", changes_done, started, switch_end,
             shadow_select);
    $display("SWITCH %0d words and %0d marks checked, %0d records, %0d counters and %0d snapshots checked",
             words_checked, marks_checked, records_made, counters_checked, snapshots_checked);
    if (errors == 0) $display("SWITCH PASS");
    else $display("SWITCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("SWITCH_ERROR watchdog at %0.1f ns, %0d of %0d changes done", $realtime, changes_done, CHANGES);
    $display("SWITCH FAIL");
    $finish;
  end

endmodule
