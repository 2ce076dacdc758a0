// Ring station of one lane, with its configuration and snapshot registers on clk_ring.
module pmon_lane_station
  import pmon_pkg::*;
(
  input  logic        clk_ring,
  input  logic [2:0]  lane_id,

  // RING
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_ack,
  input  logic        ring_in_reset,
  input  logic        ring_in_init,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  output logic        ring_out_ack,
  output logic        ring_out_reset,
  output logic        ring_out_init,

  // CONFIGURATION COPY
  output logic [69:0] config_transfer,        // {BIN_EDGE4 .. BIN_EDGE1, GIANT_MAX}
  output logic        config_request,
  input  logic        config_acknowledge,
  input  logic        config_enable,

  // SNAPSHOT
  output logic        snapshot_request,
  output logic [3:0]  snapshot_select,
  input  logic        snapshot_acknowledge,
  input  logic [31:0] snapshot_value
);

  // ADDRESS DECODE
  logic        owned;
  logic [11:0] register_number;
  logic        register_write;

  assign owned = ring_in_valid & ~ring_in_reset & (ring_in_addr[15] == STATION_LANE_FLAG) & (ring_in_addr[14:12] == lane_id);
  assign register_number = ring_in_addr[11:0];
  assign register_write = owned & ring_in_write;

  // CONFIGURATION REGISTERS
  logic [13:0] giant_max;
  logic [13:0] bin_edge1;
  logic [13:0] bin_edge2;
  logic [13:0] bin_edge3;
  logic [13:0] bin_edge4;
  logic [3:0]  snap_select;
  logic [69:0] settings;

  always_ff @(posedge clk_ring) begin
    if (ring_in_init) begin
      giant_max <= GIANT_MAX_DEFAULT;
      bin_edge1 <= BIN_EDGE1_DEFAULT;
      bin_edge2 <= BIN_EDGE2_DEFAULT;
      bin_edge3 <= BIN_EDGE3_DEFAULT;
      bin_edge4 <= BIN_EDGE4_DEFAULT;
      snap_select <= '0;
    end else if (register_write) begin
      case (register_number)
        LANE_REG_GIANT_MAX:   giant_max <= ring_in_data[13:0];
        LANE_REG_BIN_EDGE1:   bin_edge1 <= ring_in_data[13:0];
        LANE_REG_BIN_EDGE2:   bin_edge2 <= ring_in_data[13:0];
        LANE_REG_BIN_EDGE3:   bin_edge3 <= ring_in_data[13:0];
        LANE_REG_BIN_EDGE4:   bin_edge4 <= ring_in_data[13:0];
        LANE_REG_SNAP_SELECT: snap_select <= ring_in_data[3:0];
        default:              ;
      endcase
    end
  end

  assign settings = {bin_edge4, bin_edge3, bin_edge2, bin_edge1, giant_max};

  // CONFIGURATION HANDSHAKE
  // The copy runs on through rst_ring_n and restarts only at power-on. The transfer register has
  // no reset, because a lane that has already seen the request may still be sampling it.
  logic config_acknowledge_seen;
  logic config_launch;
  logic configured;

  pmon_sync u_sync_config_acknowledge (
    .clk      (clk_ring),
    .async_in (config_acknowledge),
    .sync_out (config_acknowledge_seen)
  );

  pmon_sync u_sync_config_enable (
    .clk      (clk_ring),
    .async_in (config_enable),
    .sync_out (configured)
  );

  assign config_launch = ~config_request & ~config_acknowledge_seen & ~ring_in_init;

  always_ff @(posedge clk_ring) begin
    if (config_launch) begin
      config_transfer <= settings;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_in_init) begin
      config_request <= 1'b0;
    end else if (config_launch) begin
      config_request <= 1'b1;
    end else if (config_acknowledge_seen) begin
      config_request <= 1'b0;
    end
  end

  // SNAPSHOT HANDSHAKE
  logic        snapshot_acknowledge_seen;
  logic        snapshot_wanted;
  logic        snapshot_launch;
  logic        snapshot_done;
  logic        snapshot_ready;
  logic        snap_select_write;
  logic [31:0] snap_data;

  pmon_sync u_sync_snapshot_acknowledge (
    .clk      (clk_ring),
    .async_in (snapshot_acknowledge),
    .sync_out (snapshot_acknowledge_seen)
  );

  assign snap_select_write = register_write & (register_number == LANE_REG_SNAP_SELECT);
  assign snapshot_launch = snapshot_wanted & ~snapshot_request & ~snapshot_acknowledge_seen & ~ring_in_reset;
  assign snapshot_done = snapshot_request & snapshot_acknowledge_seen & ~ring_in_reset;

  always_ff @(posedge clk_ring) begin
    if (snapshot_launch) begin
      snapshot_select <= snap_select;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_in_reset) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_launch) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_acknowledge_seen) begin
      snapshot_request <= 1'b0;
    end
  end

  // A write during a round leaves snapshot_wanted set, so that round's value is never shown as ready.
  always_ff @(posedge clk_ring) begin
    if (ring_in_reset) begin
      snapshot_wanted <= 1'b0;
    end else if (snap_select_write) begin
      snapshot_wanted <= 1'b1;
    end else if (snapshot_launch) begin
      snapshot_wanted <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_in_reset) begin
      snapshot_ready <= 1'b0;
    end else if (snap_select_write) begin
      snapshot_ready <= 1'b0;
    end else if (snapshot_done & ~snapshot_wanted) begin
      snapshot_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_in_init) begin
      snap_data <= '0;
    end else if (snapshot_done & ~snapshot_wanted) begin
      snap_data <= snapshot_value;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (register_number)
      LANE_REG_INFO:        read_value = {20'd0, 4'(CHANNELS), 5'd0, lane_id};
      LANE_REG_GIANT_MAX:   read_value = {18'd0, giant_max};
      LANE_REG_BIN_EDGE1:   read_value = {18'd0, bin_edge1};
      LANE_REG_BIN_EDGE2:   read_value = {18'd0, bin_edge2};
      LANE_REG_BIN_EDGE3:   read_value = {18'd0, bin_edge3};
      LANE_REG_BIN_EDGE4:   read_value = {18'd0, bin_edge4};
      LANE_REG_SNAP_SELECT: read_value = {28'd0, snap_select};
      LANE_REG_SNAP_STATUS: read_value = {30'd0, configured, snapshot_ready};
      LANE_REG_SNAP_DATA:   read_value = snap_data;
      default:              read_value = '0;
    endcase
  end

  // RING STAGE
  always_ff @(posedge clk_ring) begin
    ring_out_valid <= ring_in_valid & ~ring_in_reset;
    ring_out_write <= ring_in_valid & ring_in_write & ~ring_in_reset;
    ring_out_addr <= ring_in_addr;
    ring_out_data <= (owned & ~ring_in_write) ? read_value : ring_in_data;
    ring_out_ack <= (ring_in_ack & ring_in_valid & ~ring_in_reset) | owned;
    ring_out_reset <= ring_in_reset;
    ring_out_init <= ring_in_init;
  end

endmodule
