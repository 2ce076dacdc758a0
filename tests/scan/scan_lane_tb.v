`timescale 1ns / 1ps

module scan_lane_tb;

  parameter CYCLES = 1024;

  reg clk = 1'b0;
  reg [2:0] scan_in = 3'b000;
  wire [2:0] scan_out;
  reg [2:0] stimulus [0:CYCLES-1];
  reg [1023:0] stimulus_file;
  integer cycle;

  always #5 clk = ~clk;

  // All three chain clocks run together in shift.
  pmon_lane dut (
    .clk_lane       (clk),
    .clk_core       (clk),
    .clk_ring       (clk),
    .rst_lane_n     (1'b1),
    .rst_core_n     (1'b1),
    .lane_id        (3'd0),
    .in_data        (128'd0),
    .in_valid       (1'b0),
    .in_chan        (4'd0),
    .out_data       (),
    .out_valid      (),
    .out_chan       (),
    .out_mark       (),
    .rec_valid      (),
    .rec_chan       (),
    .rec_class      (),
    .rec_bin        (),
    .rec_length     (),
    .rec_ready      (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_addr   (16'd0),
    .ring_in_data   (32'd0),
    .ring_in_ack    (1'b0),
    .ring_in_reset  (1'b0),
    .ring_in_init   (1'b0),
    .ring_out_valid (),
    .ring_out_write (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .ring_out_ack   (),
    .ring_out_reset (),
    .ring_out_init  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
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
