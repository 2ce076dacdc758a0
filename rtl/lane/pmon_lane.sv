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

  // RESETS
  logic lane_reset;
  logic core_reset;
  logic lane_reset_local;

  pmon_reset_sync u_reset_sync_lane (
    .clk         (clk_lane),
    .rst_async_n (rst_lane_n),
    .test_mode   (test_mode),
    .rst_sync    (lane_reset)
  );

  pmon_reset_sync u_reset_sync_core (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync    (core_reset)
  );

  // The lane reset is registered once more near its loads, which gives its wide fanout a full cycle.
  always_ff @(posedge clk_lane) begin
    lane_reset_local <= lane_reset;
  end

  // PASS-THROUGH L0 TO L7
  logic [7:0][127:0] stage_data;
  logic [7:0][3:0]   stage_chan;
  logic [7:0]   stage_valid;
  logic [1:0]   stage_mark;                   // L7 only

  always_ff @(posedge clk_lane) begin
    stage_data[0] <= in_data;
    stage_chan[0] <= in_chan;
    for (int i = 1; i < 8; i++) begin
      stage_data[i] <= stage_data[i-1];
      stage_chan[i] <= stage_chan[i-1];
    end
  end

  always_ff @(posedge clk_lane) begin
    if (lane_reset_local) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], in_valid};
    end
  end

  // CONFIGURATION COPY
  logic [69:0] config_transfer;
  logic        config_request;
  logic        config_acknowledge;
  logic        config_enable;
  logic [13:0] giant_max;
  logic [55:0] bin_edges;

  pmon_lane_config u_config (
    .clk         (clk_lane),
    .rst         (lane_reset_local),
    .request     (config_request),
    .transfer    (config_transfer),
    .acknowledge (config_acknowledge),
    .enable      (config_enable),
    .giant_max   (giant_max),
    .bin_edges   (bin_edges)
  );

  // ANALYSIS
  logic [1:0]  mark;
  logic        record_valid;
  logic [3:0]  record_chan;
  logic [1:0]  record_class;
  logic [2:0]  record_bin;
  logic [13:0] record_length;
  logic [3:0]  runt_select;
  logic [31:0] runt_count;

  pmon_lane_analysis u_analysis (
    .clk           (clk_lane),
    .rst           (lane_reset_local),
    .enable        (config_enable),
    .word_data     (stage_data[0]),
    .word_valid    (stage_valid[0]),
    .word_chan     (stage_chan[0]),
    .giant_max     (giant_max),
    .bin_edges     (bin_edges),
    .mark          (mark),
    .record_valid  (record_valid),
    .record_chan   (record_chan),
    .record_class  (record_class),
    .record_bin    (record_bin),
    .record_length (record_length),
    .runt_select   (runt_select),
    .runt_count    (runt_count)
  );

  always_ff @(posedge clk_lane) begin
    if (lane_reset_local) begin
      stage_mark <= '0;
    end else begin
      stage_mark <= mark;
    end
  end

  // EAST
  assign out_data = stage_data[7];
  assign out_chan = stage_chan[7];
  assign out_valid = stage_valid[7];
  assign out_mark = stage_mark;

  // RECORD FIFO
  logic [31:0] drop_count;

  pmon_record_fifo #(.WIDTH(23)) u_record_fifo (
    .clk_lane    (clk_lane),
    .lane_reset  (lane_reset_local),
    .write_valid (record_valid),
    .write_data  ({record_chan, record_class, record_bin, record_length}),
    .drop_count  (drop_count),
    .clk_core    (clk_core),
    .core_reset  (core_reset),
    .read_valid  (rec_valid),
    .read_data   ({rec_chan, rec_class, rec_bin, rec_length}),
    .read_ready  (rec_ready)
  );

  // SNAPSHOT
  logic        snapshot_request;
  logic [3:0]  snapshot_select;
  logic        snapshot_acknowledge;
  logic [31:0] snapshot_value;

  pmon_lane_snapshot u_snapshot (
    .clk            (clk_lane),
    .rst            (lane_reset_local),
    .request        (snapshot_request),
    .request_select (snapshot_select),
    .acknowledge    (snapshot_acknowledge),
    .value          (snapshot_value),
    .runt_select    (runt_select),
    .runt_count     (runt_count),
    .drop_count     (drop_count)
  );

  // RING STATION
  pmon_lane_station u_station (
    .clk_ring             (clk_ring),
    .lane_id              (lane_id),
    .ring_in_valid        (ring_in_valid),
    .ring_in_write        (ring_in_write),
    .ring_in_addr         (ring_in_addr),
    .ring_in_data         (ring_in_data),
    .ring_in_ack          (ring_in_ack),
    .ring_in_reset        (ring_in_reset),
    .ring_in_init         (ring_in_init),
    .ring_out_valid       (ring_out_valid),
    .ring_out_write       (ring_out_write),
    .ring_out_addr        (ring_out_addr),
    .ring_out_data        (ring_out_data),
    .ring_out_ack         (ring_out_ack),
    .ring_out_reset       (ring_out_reset),
    .ring_out_init        (ring_out_init),
    .config_transfer      (config_transfer),
    .config_request       (config_request),
    .config_acknowledge   (config_acknowledge),
    .config_enable        (config_enable),
    .snapshot_request     (snapshot_request),
    .snapshot_select      (snapshot_select),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_value       (snapshot_value)
  );

  // SCAN
  // The chains are stitched after floorplan, so scan_in and scan_en stay unread here.
  assign scan_out = '0;

endmodule
