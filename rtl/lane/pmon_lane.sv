// One lane: pass-through, frame analysis, record FIFO and ring station.
module pmon_lane
  import pmon_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk_lane,
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_lane_n,
  input  logic         rst_core_n,
  input  logic [2:0]   lane_id,

  // WEST
  input  logic [127:0] in_data,
  input  logic         in_valid,
  input  logic [3:0]   in_chan,

  // EAST
  output logic [127:0] out_data,
  output logic         out_valid,
  output logic [3:0]   out_chan,
  output logic [1:0]   out_mark,

  // RECORDS TO THE TOP
  output logic         rec_valid,
  output logic [3:0]   rec_chan,
  output logic [1:0]   rec_class,
  output logic [2:0]   rec_bin,
  output logic [13:0]  rec_length,
  input  logic         rec_ready,

  // RING
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_ack,
  input  logic         ring_in_reset,
  input  logic         ring_in_init,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_ack,
  output logic         ring_out_reset,
  output logic         ring_out_init,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [2:0]   scan_in,             // chains: 0 clk_lane, 1 clk_core, 2 clk_ring
  output logic [2:0]   scan_out
);
