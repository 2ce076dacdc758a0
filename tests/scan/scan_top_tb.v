`timescale 1ns / 1ps

module scan_top_tb;

  parameter CYCLES = 1024;

  reg clk = 1'b0;
  reg [25:0] scan_in = 26'd0;
  wire [25:0] scan_out;
  reg [25:0] stimulus [0:CYCLES-1];
  reg [1023:0] stimulus_file;
  integer cycle;

  always #5 clk = ~clk;

  // Every clock runs from one 10 ns source, and test_mode sends clk_core to every lane.
  pmon_top dut (
    .clk_core          (clk),
    .clk_sonet         (clk),
    .clk_ring          (clk),
    .rst_core_n        (1'b1),
    .rst_sonet_n       (1'b1),
    .rst_ring_n        (1'b1),
    .rst_lane_n        (1'b1),
    .lane0_in_data     (128'd0),
    .lane0_in_valid    (1'b0),
    .lane0_in_chan     (4'd0),
    .lane1_in_data     (128'd0),
    .lane1_in_valid    (1'b0),
    .lane1_in_chan     (4'd0),
    .lane2_in_data     (128'd0),
    .lane2_in_valid    (1'b0),
    .lane2_in_chan     (4'd0),
    .lane3_in_data     (128'd0),
    .lane3_in_valid    (1'b0),
    .lane3_in_chan     (4'd0),
    .lane4_in_data     (128'd0),
    .lane4_in_valid    (1'b0),
    .lane4_in_chan     (4'd0),
    .lane5_in_data     (128'd0),
    .lane5_in_valid    (1'b0),
    .lane5_in_chan     (4'd0),
    .lane6_in_data     (128'd0),
    .lane6_in_valid    (1'b0),
    .lane6_in_chan     (4'd0),
    .lane7_in_data     (128'd0),
    .lane7_in_valid    (1'b0),
    .lane7_in_chan     (4'd0),
    .lane0_out_data    (),
    .lane0_out_valid   (),
    .lane0_out_chan    (),
    .lane0_out_mark    (),
    .lane1_out_data    (),
    .lane1_out_valid   (),
    .lane1_out_chan    (),
    .lane1_out_mark    (),
    .lane2_out_data    (),
    .lane2_out_valid   (),
    .lane2_out_chan    (),
    .lane2_out_mark    (),
    .lane3_out_data    (),
    .lane3_out_valid   (),
    .lane3_out_chan    (),
    .lane3_out_mark    (),
    .lane4_out_data    (),
    .lane4_out_valid   (),
    .lane4_out_chan    (),
    .lane4_out_mark    (),
    .lane5_out_data    (),
    .lane5_out_valid   (),
    .lane5_out_chan    (),
    .lane5_out_mark    (),
    .lane6_out_data    (),
    .lane6_out_valid   (),
    .lane6_out_chan    (),
    .lane6_out_mark    (),
    .lane7_out_data    (),
    .lane7_out_valid   (),
    .lane7_out_chan    (),
    .lane7_out_mark    (),
    .ring_in_valid     (1'b0),
    .ring_in_write     (1'b0),
    .ring_in_addr      (16'd0),
    .ring_in_data      (32'd0),
    .ring_out_valid    (),
    .ring_out_write    (),
    .ring_out_addr     (),
    .ring_out_data     (),
    .ring_out_ack      (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // SHIFT
  // scan_out is sampled at each falling edge, before the next bit is applied.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $display("SCAN_ERROR no +stimulus file");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      $display("SCAN_OUT %b", scan_out);
      scan_in = stimulus[cycle];
    end
    $finish;
  end

endmodule
