// Eight lanes, their counters in SRAM, clock muxes and the ring's head station.
module pmon_top
  import pmon_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_sonet,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_sonet_n,
  input  logic         rst_ring_n,
  input  logic         rst_lane_n,

  // WEST
  input  logic [127:0] lane0_in_data,
  input  logic         lane0_in_valid,
  input  logic [3:0]   lane0_in_chan,
  input  logic [127:0] lane1_in_data,
  input  logic         lane1_in_valid,
  input  logic [3:0]   lane1_in_chan,
  input  logic [127:0] lane2_in_data,
  input  logic         lane2_in_valid,
  input  logic [3:0]   lane2_in_chan,
  input  logic [127:0] lane3_in_data,
  input  logic         lane3_in_valid,
  input  logic [3:0]   lane3_in_chan,
  input  logic [127:0] lane4_in_data,
  input  logic         lane4_in_valid,
  input  logic [3:0]   lane4_in_chan,
  input  logic [127:0] lane5_in_data,
  input  logic         lane5_in_valid,
  input  logic [3:0]   lane5_in_chan,
  input  logic [127:0] lane6_in_data,
  input  logic         lane6_in_valid,
  input  logic [3:0]   lane6_in_chan,
  input  logic [127:0] lane7_in_data,
  input  logic         lane7_in_valid,
  input  logic [3:0]   lane7_in_chan,

  // EAST
  output logic [127:0] lane0_out_data,
  output logic         lane0_out_valid,
  output logic [3:0]   lane0_out_chan,
  output logic [1:0]   lane0_out_mark,
  output logic [127:0] lane1_out_data,
  output logic         lane1_out_valid,
  output logic [3:0]   lane1_out_chan,
  output logic [1:0]   lane1_out_mark,
  output logic [127:0] lane2_out_data,
  output logic         lane2_out_valid,
  output logic [3:0]   lane2_out_chan,
  output logic [1:0]   lane2_out_mark,
  output logic [127:0] lane3_out_data,
  output logic         lane3_out_valid,
  output logic [3:0]   lane3_out_chan,
  output logic [1:0]   lane3_out_mark,
  output logic [127:0] lane4_out_data,
  output logic         lane4_out_valid,
  output logic [3:0]   lane4_out_chan,
  output logic [1:0]   lane4_out_mark,
  output logic [127:0] lane5_out_data,
  output logic         lane5_out_valid,
  output logic [3:0]   lane5_out_chan,
  output logic [1:0]   lane5_out_mark,
  output logic [127:0] lane6_out_data,
  output logic         lane6_out_valid,
  output logic [3:0]   lane6_out_chan,
  output logic [1:0]   lane6_out_mark,
  output logic [127:0] lane7_out_data,
  output logic         lane7_out_valid,
  output logic [3:0]   lane7_out_chan,
  output logic [1:0]   lane7_out_mark,

  // RING
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_ack,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [25:0]  scan_in,             // 3k+0..3k+2 lane k (clk_lane, clk_core, clk_ring), 24 top clk_core, 25 top clk_ring
  output logic [25:0]  scan_out
);

  // RESETS
  logic core_reset;
  logic power_on_n;

  pmon_reset_sync u_reset_sync_core (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync    (core_reset)
  );

  // Power-on is all four reset pins asserted together.
  assign power_on_n = rst_core_n | rst_sonet_n | rst_ring_n | rst_lane_n;

  // RING
  // Index k is the word into lane k, and index LANES the word out of lane 7.
  logic [LANES:0]       ring_valid;
  logic [LANES:0]       ring_write;
  logic [LANES:0][15:0] ring_addr;
  logic [LANES:0][31:0] ring_data;
  logic [LANES:0]       ring_ack;
  logic [LANES:0]       ring_reset;
  logic [LANES-1:0]     ring_init;

  // CLOCKS
  logic [LANES-1:0] clock_select;
  logic [LANES-1:0] core_enabled;
  logic [LANES-1:0] sonet_enabled;
  logic [LANES-1:0] clk_lane;
  logic [LANES-1:0] lane_sonet_reset;
  logic [LANES-1:0] lane_reset_n;
  logic             sonet_stopped;

  pmon_sonet_watch u_sonet_watch (
    .clk_sonet     (clk_sonet),
    .clk_core      (clk_core),
    .power_on_n    (power_on_n),
    .test_mode     (test_mode),
    .sonet_stopped (sonet_stopped)
  );

  assign lane_reset_n = {LANES{rst_lane_n}} & ~lane_sonet_reset;

  // RECORDS AND COUNTER READS
  logic [LANES-1:0]                         rec_valid;
  logic [LANES-1:0][3:0]                    rec_chan;
  logic [LANES-1:0][1:0]                    rec_class;
  logic [LANES-1:0][2:0]                    rec_bin;
  logic [LANES-1:0][13:0]                   rec_length;
  logic [LANES-1:0]                         rec_ready;
  logic [LANES-1:0]                         read_request;
  logic [1:0]                               read_bank;
  logic [5:0]                               read_index;
  logic [LANES-1:0][FRAME_COUNTER_BITS-1:0] snapshot;
  logic [LANES-1:0]                         snapshot_ready;
  logic [LANES-1:0]                         unit_busy;

  // TOP STATION
  pmon_top_station u_station (
    .clk_ring         (clk_ring),
    .clk_core         (clk_core),
    .rst_ring_n       (rst_ring_n),
    .rst_sonet_n      (rst_sonet_n),
    .power_on_n       (power_on_n),
    .test_mode        (test_mode),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .chain_out_valid  (ring_valid[0]),
    .chain_out_write  (ring_write[0]),
    .chain_out_addr   (ring_addr[0]),
    .chain_out_data   (ring_data[0]),
    .chain_out_ack    (ring_ack[0]),
    .chain_out_reset  (ring_reset[0]),
    .chain_out_init   (ring_init[0]),
    .chain_in_valid   (ring_valid[LANES]),
    .chain_in_write   (ring_write[LANES]),
    .chain_in_addr    (ring_addr[LANES]),
    .chain_in_data    (ring_data[LANES]),
    .chain_in_ack     (ring_ack[LANES]),
    .chain_in_reset   (ring_reset[LANES]),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .ring_out_ack     (ring_out_ack),
    .clock_select     (clock_select),
    .lane_sonet_reset (lane_sonet_reset),
    .core_enabled     (core_enabled),
    .sonet_enabled    (sonet_enabled),
    .sonet_stopped    (sonet_stopped),
    .read_request     (read_request),
    .read_bank        (read_bank),
    .read_index       (read_index),
    .snapshot         (snapshot),
    .snapshot_ready   (snapshot_ready),
    .unit_busy        (unit_busy)
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[24] = scan_in[24];
  assign scan_out[25] = scan_in[25];

  // LANE 0
  pmon_clock_mux u_clock_mux0 (
    .clk_core      (clk_core),
    .clk_sonet     (clk_sonet),
    .select        (clock_select[0]),
    .sonet_stopped (sonet_stopped),
    .test_mode     (test_mode),
    .clk_lane      (clk_lane[0]),
    .core_enabled  (core_enabled[0]),
    .sonet_enabled (sonet_enabled[0])
  );

  pmon_lane u_lane0 (
    .clk_lane       (clk_lane[0]),
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_lane_n     (lane_reset_n[0]),
    .rst_core_n     (rst_core_n),
    .lane_id        (3'd0),
    .in_data        (lane0_in_data),
    .in_valid       (lane0_in_valid),
    .in_chan        (lane0_in_chan),
    .out_data       (lane0_out_data),
    .out_valid      (lane0_out_valid),
    .out_chan       (lane0_out_chan),
    .out_mark       (lane0_out_mark),
    .rec_valid      (rec_valid[0]),
    .rec_chan       (rec_chan[0]),
    .rec_class      (rec_class[0]),
    .rec_bin        (rec_bin[0]),
    .rec_length     (rec_length[0]),
    .rec_ready      (rec_ready[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_write  (ring_write[0]),
    .ring_in_addr   (ring_addr[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_ack    (ring_ack[0]),
    .ring_in_reset  (ring_reset[0]),
    .ring_in_init   (ring_init[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_write (ring_write[1]),
    .ring_out_addr  (ring_addr[1]),
    .ring_out_data  (ring_data[1]),
    .ring_out_ack   (ring_ack[1]),
    .ring_out_reset (ring_reset[1]),
    .ring_out_init  (ring_init[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2:0]),
    .scan_out       (scan_out[2:0])
  );

  pmon_counter_unit u_counter_unit0 (
    .clk_core       (clk_core),
    .rst_core       (core_reset),
    .rec_valid      (rec_valid[0]),
    .rec_chan       (rec_chan[0]),
    .rec_class      (rec_class[0]),
    .rec_bin        (rec_bin[0]),
    .rec_length     (rec_length[0]),
    .rec_ready      (rec_ready[0]),
    .read_request   (read_request[0]),
    .read_bank      (read_bank),
    .read_index     (read_index),
    .snapshot       (snapshot[0]),
    .snapshot_ready (snapshot_ready[0]),
    .busy           (unit_busy[0])
  );

  // LANE 1
  pmon_clock_mux u_clock_mux1 (
    .clk_core      (clk_core),
    .clk_sonet     (clk_sonet),
    .select        (clock_select[1]),
    .sonet_stopped (sonet_stopped),
    .test_mode     (test_mode),
    .clk_lane      (clk_lane[1]),
    .core_enabled  (core_enabled[1]),
    .sonet_enabled (sonet_enabled[1])
  );

  pmon_lane u_lane1 (
    .clk_lane       (clk_lane[1]),
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_lane_n     (lane_reset_n[1]),
    .rst_core_n     (rst_core_n),
    .lane_id        (3'd1),
    .in_data        (lane1_in_data),
    .in_valid       (lane1_in_valid),
    .in_chan        (lane1_in_chan),
    .out_data       (lane1_out_data),
    .out_valid      (lane1_out_valid),
    .out_chan       (lane1_out_chan),
    .out_mark       (lane1_out_mark),
    .rec_valid      (rec_valid[1]),
    .rec_chan       (rec_chan[1]),
    .rec_class      (rec_class[1]),
    .rec_bin        (rec_bin[1]),
    .rec_length     (rec_length[1]),
    .rec_ready      (rec_ready[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_write  (ring_write[1]),
    .ring_in_addr   (ring_addr[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_ack    (ring_ack[1]),
    .ring_in_reset  (ring_reset[1]),
    .ring_in_init   (ring_init[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_write (ring_write[2]),
    .ring_out_addr  (ring_addr[2]),
    .ring_out_data  (ring_data[2]),
    .ring_out_ack   (ring_ack[2]),
    .ring_out_reset (ring_reset[2]),
    .ring_out_init  (ring_init[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:3]),
    .scan_out       (scan_out[5:3])
  );

  pmon_counter_unit u_counter_unit1 (
    .clk_core       (clk_core),
    .rst_core       (core_reset),
    .rec_valid      (rec_valid[1]),
    .rec_chan       (rec_chan[1]),
    .rec_class      (rec_class[1]),
    .rec_bin        (rec_bin[1]),
    .rec_length     (rec_length[1]),
    .rec_ready      (rec_ready[1]),
    .read_request   (read_request[1]),
    .read_bank      (read_bank),
    .read_index     (read_index),
    .snapshot       (snapshot[1]),
    .snapshot_ready (snapshot_ready[1]),
    .busy           (unit_busy[1])
  );

  // LANE 2
  pmon_clock_mux u_clock_mux2 (
    .clk_core      (clk_core),
    .clk_sonet     (clk_sonet),
    .select        (clock_select[2]),
    .sonet_stopped (sonet_stopped),
    .test_mode     (test_mode),
    .clk_lane      (clk_lane[2]),
    .core_enabled  (core_enabled[2]),
    .sonet_enabled (sonet_enabled[2])
  );

  pmon_lane u_lane2 (
    .clk_lane       (clk_lane[2]),
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_lane_n     (lane_reset_n[2]),
    .rst_core_n     (rst_core_n),
    .lane_id        (3'd2),
    .in_data        (lane2_in_data),
    .in_valid       (lane2_in_valid),
    .in_chan        (lane2_in_chan),
    .out_data       (lane2_out_data),
    .out_valid      (lane2_out_valid),
    .out_chan       (lane2_out_chan),
    .out_mark       (lane2_out_mark),
    .rec_valid      (rec_valid[2]),
    .rec_chan       (rec_chan[2]),
    .rec_class      (rec_class[2]),
    .rec_bin        (rec_bin[2]),
    .rec_length     (rec_length[2]),
    .rec_ready      (rec_ready[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_write  (ring_write[2]),
    .ring_in_addr   (ring_addr[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_ack    (ring_ack[2]),
    .ring_in_reset  (ring_reset[2]),
    .ring_in_init   (ring_init[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_write (ring_write[3]),
    .ring_out_addr  (ring_addr[3]),
    .ring_out_data  (ring_data[3]),
    .ring_out_ack   (ring_ack[3]),
    .ring_out_reset (ring_reset[3]),
    .ring_out_init  (ring_init[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8:6]),
    .scan_out       (scan_out[8:6])
  );

  pmon_counter_unit u_counter_unit2 (
    .clk_core       (clk_core),
    .rst_core       (core_reset),
    .rec_valid      (rec_valid[2]),
    .rec_chan       (rec_chan[2]),
    .rec_class      (rec_class[2]),
    .rec_bin        (rec_bin[2]),
    .rec_length     (rec_length[2]),
    .rec_ready      (rec_ready[2]),
    .read_request   (read_request[2]),
    .read_bank      (read_bank),
    .read_index     (read_index),
    .snapshot       (snapshot[2]),
    .snapshot_ready (snapshot_ready[2]),
    .busy           (unit_busy[2])
  );

  // LANE 3
  pmon_clock_mux u_clock_mux3 (
    .clk_core      (clk_core),
    .clk_sonet     (clk_sonet),
    .select        (clock_select[3]),
    .sonet_stopped (sonet_stopped),
    .test_mode     (test_mode),
    .clk_lane      (clk_lane[3]),
    .core_enabled  (core_enabled[3]),
    .sonet_enabled (sonet_enabled[3])
  );

  pmon_lane u_lane3 (
    .clk_lane       (clk_lane[3]),
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_lane_n     (lane_reset_n[3]),
    .rst_core_n     (rst_core_n),
    .lane_id        (3'd3),
    .in_data        (lane3_in_data),
    .in_valid       (lane3_in_valid),
    .in_chan        (lane3_in_chan),
    .out_data       (lane3_out_data),
    .out_valid      (lane3_out_valid),
    .out_chan       (lane3_out_chan),
    .out_mark       (lane3_out_mark),
    .rec_valid      (rec_valid[3]),
    .rec_chan       (rec_chan[3]),
    .rec_class      (rec_class[3]),
    .rec_bin        (rec_bin[3]),
    .rec_length     (rec_length[3]),
    .rec_ready      (rec_ready[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_write  (ring_write[3]),
    .ring_in_addr   (ring_addr[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_ack    (ring_ack[3]),
    .ring_in_reset  (ring_reset[3]),
    .ring_in_init   (ring_init[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_write (ring_write[4]),
    .ring_out_addr  (ring_addr[4]),
    .ring_out_data  (ring_data[4]),
    .ring_out_ack   (ring_ack[4]),
    .ring_out_reset (ring_reset[4]),
    .ring_out_init  (ring_init[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:9]),
    .scan_out       (scan_out[11:9])
  );

  pmon_counter_unit u_counter_unit3 (
    .clk_core       (clk_core),
    .rst_core       (core_reset),
    .rec_valid      (rec_valid[3]),
    .rec_chan       (rec_chan[3]),
    .rec_class      (rec_class[3]),
    .rec_bin        (rec_bin[3]),
    .rec_length     (rec_length[3]),
    .rec_ready      (rec_ready[3]),
    .read_request   (read_request[3]),
    .read_bank      (read_bank),
    .read_index     (read_index),
    .snapshot       (snapshot[3]),
    .snapshot_ready (snapshot_ready[3]),
    .busy           (unit_busy[3])
  );

  // LANE 4
  pmon_clock_mux u_clock_mux4 (
    .clk_core      (clk_core),
    .clk_sonet     (clk_sonet),
    .select        (clock_select[4]),
    .sonet_stopped (sonet_stopped),
    .test_mode     (test_mode),
    .clk_lane      (clk_lane[4]),
    .core_enabled  (core_enabled[4]),
    .sonet_enabled (sonet_enabled[4])
  );

  pmon_lane u_lane4 (
    .clk_lane       (clk_lane[4]),
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_lane_n     (lane_reset_n[4]),
    .rst_core_n     (rst_core_n),
    .lane_id        (3'd4),
    .in_data        (lane4_in_data),
    .in_valid       (lane4_in_valid),
    .in_chan        (lane4_in_chan),
    .out_data       (lane4_out_data),
    .out_valid      (lane4_out_valid),
    .out_chan       (lane4_out_chan),
    .out_mark       (lane4_out_mark),
    .rec_valid      (rec_valid[4]),
    .rec_chan       (rec_chan[4]),
    .rec_class      (rec_class[4]),
    .rec_bin        (rec_bin[4]),
    .rec_length     (rec_length[4]),
    .rec_ready      (rec_ready[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_write  (ring_write[4]),
    .ring_in_addr   (ring_addr[4]),
    .ring_in_data   (ring_data[4]),
    .ring_in_ack    (ring_ack[4]),
    .ring_in_reset  (ring_reset[4]),
    .ring_in_init   (ring_init[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_write (ring_write[5]),
    .ring_out_addr  (ring_addr[5]),
    .ring_out_data  (ring_data[5]),
    .ring_out_ack   (ring_ack[5]),
    .ring_out_reset (ring_reset[5]),
    .ring_out_init  (ring_init[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[14:12]),
    .scan_out       (scan_out[14:12])
  );

  pmon_counter_unit u_counter_unit4 (
    .clk_core       (clk_core),
    .rst_core       (core_reset),
    .rec_valid      (rec_valid[4]),
    .rec_chan       (rec_chan[4]),
    .rec_class      (rec_class[4]),
    .rec_bin        (rec_bin[4]),
    .rec_length     (rec_length[4]),
    .rec_ready      (rec_ready[4]),
    .read_request   (read_request[4]),
    .read_bank      (read_bank),
    .read_index     (read_index),
    .snapshot       (snapshot[4]),
    .snapshot_ready (snapshot_ready[4]),
    .busy           (unit_busy[4])
  );

  // LANE 5
  pmon_clock_mux u_clock_mux5 (
    .clk_core      (clk_core),
    .clk_sonet     (clk_sonet),
    .select        (clock_select[5]),
    .sonet_stopped (sonet_stopped),
    .test_mode     (test_mode),
    .clk_lane      (clk_lane[5]),
    .core_enabled  (core_enabled[5]),
    .sonet_enabled (sonet_enabled[5])
  );

  pmon_lane u_lane5 (
    .clk_lane       (clk_lane[5]),
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_lane_n     (lane_reset_n[5]),
    .rst_core_n     (rst_core_n),
    .lane_id        (3'd5),
    .in_data        (lane5_in_data),
    .in_valid       (lane5_in_valid),
    .in_chan        (lane5_in_chan),
    .out_data       (lane5_out_data),
    .out_valid      (lane5_out_valid),
    .out_chan       (lane5_out_chan),
    .out_mark       (lane5_out_mark),
    .rec_valid      (rec_valid[5]),
    .rec_chan       (rec_chan[5]),
    .rec_class      (rec_class[5]),
    .rec_bin        (rec_bin[5]),
    .rec_length     (rec_length[5]),
    .rec_ready      (rec_ready[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_write  (ring_write[5]),
    .ring_in_addr   (ring_addr[5]),
    .ring_in_data   (ring_data[5]),
    .ring_in_ack    (ring_ack[5]),
    .ring_in_reset  (ring_reset[5]),
    .ring_in_init   (ring_init[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_write (ring_write[6]),
    .ring_out_addr  (ring_addr[6]),
    .ring_out_data  (ring_data[6]),
    .ring_out_ack   (ring_ack[6]),
    .ring_out_reset (ring_reset[6]),
    .ring_out_init  (ring_init[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[17:15]),
    .scan_out       (scan_out[17:15])
  );

  pmon_counter_unit u_counter_unit5 (
    .clk_core       (clk_core),
    .rst_core       (core_reset),
    .rec_valid      (rec_valid[5]),
    .rec_chan       (rec_chan[5]),
    .rec_class      (rec_class[5]),
    .rec_bin        (rec_bin[5]),
    .rec_length     (rec_length[5]),
    .rec_ready      (rec_ready[5]),
    .read_request   (read_request[5]),
    .read_bank      (read_bank),
    .read_index     (read_index),
    .snapshot       (snapshot[5]),
    .snapshot_ready (snapshot_ready[5]),
    .busy           (unit_busy[5])
  );

  // LANE 6
  pmon_clock_mux u_clock_mux6 (
    .clk_core      (clk_core),
    .clk_sonet     (clk_sonet),
    .select        (clock_select[6]),
    .sonet_stopped (sonet_stopped),
    .test_mode     (test_mode),
    .clk_lane      (clk_lane[6]),
    .core_enabled  (core_enabled[6]),
    .sonet_enabled (sonet_enabled[6])
  );

  pmon_lane u_lane6 (
    .clk_lane       (clk_lane[6]),
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_lane_n     (lane_reset_n[6]),
    .rst_core_n     (rst_core_n),
    .lane_id        (3'd6),
    .in_data        (lane6_in_data),
    .in_valid       (lane6_in_valid),
    .in_chan        (lane6_in_chan),
    .out_data       (lane6_out_data),
    .out_valid      (lane6_out_valid),
    .out_chan       (lane6_out_chan),
    .out_mark       (lane6_out_mark),
    .rec_valid      (rec_valid[6]),
    .rec_chan       (rec_chan[6]),
    .rec_class      (rec_class[6]),
    .rec_bin        (rec_bin[6]),
    .rec_length     (rec_length[6]),
    .rec_ready      (rec_ready[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_write  (ring_write[6]),
    .ring_in_addr   (ring_addr[6]),
    .ring_in_data   (ring_data[6]),
    .ring_in_ack    (ring_ack[6]),
    .ring_in_reset  (ring_reset[6]),
    .ring_in_init   (ring_init[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_write (ring_write[7]),
    .ring_out_addr  (ring_addr[7]),
    .ring_out_data  (ring_data[7]),
    .ring_out_ack   (ring_ack[7]),
    .ring_out_reset (ring_reset[7]),
    .ring_out_init  (ring_init[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[20:18]),
    .scan_out       (scan_out[20:18])
  );

  pmon_counter_unit u_counter_unit6 (
    .clk_core       (clk_core),
    .rst_core       (core_reset),
    .rec_valid      (rec_valid[6]),
    .rec_chan       (rec_chan[6]),
    .rec_class      (rec_class[6]),
    .rec_bin        (rec_bin[6]),
    .rec_length     (rec_length[6]),
    .rec_ready      (rec_ready[6]),
    .read_request   (read_request[6]),
    .read_bank      (read_bank),
    .read_index     (read_index),
    .snapshot       (snapshot[6]),
    .snapshot_ready (snapshot_ready[6]),
    .busy           (unit_busy[6])
  );

  // LANE 7
  pmon_clock_mux u_clock_mux7 (
    .clk_core      (clk_core),
    .clk_sonet     (clk_sonet),
    .select        (clock_select[7]),
    .sonet_stopped (sonet_stopped),
    .test_mode     (test_mode),
    .clk_lane      (clk_lane[7]),
    .core_enabled  (core_enabled[7]),
    .sonet_enabled (sonet_enabled[7])
  );

  pmon_lane u_lane7 (
    .clk_lane       (clk_lane[7]),
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_lane_n     (lane_reset_n[7]),
    .rst_core_n     (rst_core_n),
    .lane_id        (3'd7),
    .in_data        (lane7_in_data),
    .in_valid       (lane7_in_valid),
    .in_chan        (lane7_in_chan),
    .out_data       (lane7_out_data),
    .out_valid      (lane7_out_valid),
    .out_chan       (lane7_out_chan),
    .out_mark       (lane7_out_mark),
    .rec_valid      (rec_valid[7]),
    .rec_chan       (rec_chan[7]),
    .rec_class      (rec_class[7]),
    .rec_bin        (rec_bin[7]),
    .rec_length     (rec_length[7]),
    .rec_ready      (rec_ready[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_write  (ring_write[7]),
    .ring_in_addr   (ring_addr[7]),
    .ring_in_data   (ring_data[7]),
    .ring_in_ack    (ring_ack[7]),
    .ring_in_reset  (ring_reset[7]),
    .ring_in_init   (ring_init[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_write (ring_write[8]),
    .ring_out_addr  (ring_addr[8]),
    .ring_out_data  (ring_data[8]),
    .ring_out_ack   (ring_ack[8]),
    .ring_out_reset (ring_reset[8]),
    .ring_out_init  (),            // the init field ends at lane 7
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:21]),
    .scan_out       (scan_out[23:21])
  );

  pmon_counter_unit u_counter_unit7 (
    .clk_core       (clk_core),
    .rst_core       (core_reset),
    .rec_valid      (rec_valid[7]),
    .rec_chan       (rec_chan[7]),
    .rec_class      (rec_class[7]),
    .rec_bin        (rec_bin[7]),
    .rec_length     (rec_length[7]),
    .rec_ready      (rec_ready[7]),
    .read_request   (read_request[7]),
    .read_bank      (read_bank),
    .read_index     (read_index),
    .snapshot       (snapshot[7]),
    .snapshot_ready (snapshot_ready[7]),
    .busy           (unit_busy[7])
  );

endmodule
