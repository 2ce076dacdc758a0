`timescale 1ns / 1ps

module xprop_lane_tb;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime LANE_PERIOD = 3.215;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RESET_HOLD = 300.0;
  localparam logic [2:0] LANE_ID = 3'd5;

  // CLOCKS
  // The lane runs on the SONET period here, so that every crossing is asynchronous.
  logic clk_lane = 1'b0;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  integer seed = 1;
  realtime lane_phase;
  realtime core_phase;
  realtime ring_phase;
  bit clocks_set = 1'b0;

  initial begin
    wait (clocks_set);
    #(lane_phase);
    forever #(LANE_PERIOD / 2.0) clk_lane = ~clk_lane;
  end

  initial begin
    wait (clocks_set);
    #(core_phase);
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_set);
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // PORTS
  logic rst_lane_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic [127:0] in_data = '0;
  logic in_valid = 1'b0;
  logic [3:0] in_chan = '0;
  logic [127:0] out_data;
  logic out_valid;
  logic [3:0] out_chan;
  logic [1:0] out_mark;
  logic rec_valid;
  logic [3:0] rec_chan;
  logic [1:0] rec_class;
  logic [2:0] rec_bin;
  logic [13:0] rec_length;
  logic rec_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_in_ack = 1'b0;
  logic ring_in_reset = 1'b1;             // the top's station sends reset and init through power-on
  logic ring_in_init = 1'b1;
  logic ring_out_valid;
  logic ring_out_write;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic ring_out_ack;
  logic ring_out_reset;
  logic ring_out_init;
  logic [2:0] scan_out;

  pmon_lane dut (
    .clk_lane       (clk_lane),
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_lane_n     (rst_lane_n),
    .rst_core_n     (rst_core_n),
    .lane_id        (LANE_ID),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_chan        (in_chan),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_chan       (out_chan),
    .out_mark       (out_mark),
    .rec_valid      (rec_valid),
    .rec_chan       (rec_chan),
    .rec_class      (rec_class),
    .rec_bin        (rec_bin),
    .rec_length     (rec_length),
    .rec_ready      (rec_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_in_ack    (ring_in_ack),
    .ring_in_reset  (ring_in_reset),
    .ring_in_init   (ring_in_init),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_out_ack   (ring_out_ack),
    .ring_out_reset (ring_out_reset),
    .ring_out_init  (ring_out_init),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (3'd0),
    .scan_out       (scan_out)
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
    if ($isunknown(out_valid)) report("out_valid", $sformatf("%b", out_valid));
    if ($isunknown(out_mark)) report("out_mark", $sformatf("%b", out_mark));
    if ($isunknown(rec_valid)) report("rec_valid", $sformatf("%b", rec_valid));
    if ($isunknown(ring_out_valid)) report("ring_out_valid", $sformatf("%b", ring_out_valid));
    if ($isunknown(ring_out_write)) report("ring_out_write", $sformatf("%b", ring_out_write));
    if ($isunknown(ring_out_addr)) report("ring_out_addr", $sformatf("%b", ring_out_addr));
    if ($isunknown(ring_out_data)) report("ring_out_data", $sformatf("%b", ring_out_data));
    if ($isunknown(ring_out_ack)) report("ring_out_ack", $sformatf("%b", ring_out_ack));
    if ($isunknown(ring_out_reset)) report("ring_out_reset", $sformatf("%b", ring_out_reset));
    if ($isunknown(ring_out_init)) report("ring_out_init", $sformatf("%b", ring_out_init));
    if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));
  endtask

  always @(posedge clk_core) if (checking) check_controls();
  always @(out_valid or out_mark or rec_valid or ring_out_valid or ring_out_write or ring_out_addr
           or ring_out_data or ring_out_ack or ring_out_reset or ring_out_init or scan_out) begin
    if (checking) check_controls();
  end

  // ACTIVITY
  int words_out = 0;
  int marks_out = 0;
  int records = 0;
  int ring_acks = 0;

  always @(posedge clk_lane) begin
    if (out_valid === 1'b1) words_out++;
    if (out_valid === 1'b1 && out_mark !== 2'b00) marks_out++;
  end

  always @(posedge clk_core) if (rec_valid === 1'b1 && rec_ready === 1'b1) records++;
  always @(posedge clk_ring) if (ring_out_valid === 1'b1 && ring_out_ack === 1'b1) ring_acks++;

  // RANDOM NUMBERS
  function automatic int below(int limit);
    return int'($unsigned($random(seed)) % limit);
  endfunction

  // LANE TRAFFIC
  function automatic logic [7:0] random_octet();
    int pick;
    pick = below(100);
    if (pick < 6) return 8'h7e;
    if (pick < 8) return 8'h7d;
    return 8'(below(256));
  endfunction

  always @(negedge clk_lane) begin
    for (int octet = 0; octet < 16; octet++) in_data[8*octet +: 8] = random_octet();
    in_valid = below(100) < 85;
    in_chan = below(100) < 90 ? 4'(below(12)) : 4'(12 + below(4));
  end

  // The top takes records in bursts, which fills the FIFO now and then.
  always @(negedge clk_core) rec_ready = below(100) < 40;

  // RING
  logic [15:0] lane_base;

  task automatic ring_post(bit write, logic [11:0] number, logic [31:0] data);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr = lane_base | 16'(number);
    ring_in_data = data;
  endtask

  task automatic ring_traffic();
    ring_post(1'b0, 12'h000, '0);
    ring_post(1'b1, 12'h001, 32'd300);
    ring_post(1'b1, 12'h003, 32'd100);
    ring_post(1'b0, 12'h007, '0);
    ring_post(1'b1, 12'h006, 32'd15);
    ring_post(1'b0, 12'h008, '0);
    ring_post(1'b1, 12'h006, 32'd3);
    ring_post(1'b0, 12'h00c, '0);
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_data = 32'($random(seed));
    repeat (30) @(negedge clk_ring);
    ring_post(1'b0, 12'h007, '0);
    ring_post(1'b0, 12'h008, '0);
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    repeat (3) @(negedge clk_ring);
  endtask

  task automatic reset_pulse(bit lane, bit core, bit ring);
    #(below(1000) / 100.0);
    if (lane) rst_lane_n = 1'b0;
    if (core) rst_core_n = 1'b0;
    if (ring) begin
      @(negedge clk_ring);
      ring_in_reset = 1'b1;
    end
    #(RESET_HOLD + 20.0);
    rst_lane_n = 1'b1;
    rst_core_n = 1'b1;
    @(negedge clk_ring);
    ring_in_reset = 1'b0;
    #(200.0);
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    lane_base = {1'b1, LANE_ID, 12'h000};
    lane_phase = below(3215) / 1000.0;
    core_phase = below(1000) / 1000.0;
    ring_phase = below(10000) / 1000.0;
    clocks_set = 1'b1;

    #(RESET_HOLD);
    checking = 1'b1;
    #(20.0 + below(1000) / 100.0);
    rst_core_n = 1'b1;
    #(below(1000) / 100.0);
    rst_lane_n = 1'b1;
    @(negedge clk_ring);
    ring_in_reset = 1'b0;
    ring_in_init = 1'b0;
    #(100.0);

    ring_traffic();
    reset_pulse(1'b1, 1'b0, 1'b0);
    ring_traffic();
    reset_pulse(1'b0, 1'b1, 1'b0);
    ring_traffic();
    reset_pulse(1'b0, 1'b0, 1'b1);
    ring_traffic();

    $display("XPROP %0d checks from %0.1f ns to %0.1f ns, %0d unknown", checks, RESET_HOLD, $realtime, errors);
    $display("XPROP activity: %0d valid words out, %0d marks, %0d records, %0d ring words acknowledged",
             words_out, marks_out, records, ring_acks);
    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL");
    $finish;
  end

  initial begin
    #(100000.0);
    $display("XPROP_ERROR watchdog");
    $display("XPROP FAIL");
    $finish;
  end

endmodule
