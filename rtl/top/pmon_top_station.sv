// Head station of the register ring, with the top's registers and the counter-read crossing.
module pmon_top_station
  import pmon_pkg::*;
(
  input  logic                                clk_ring,
  input  logic                                clk_core,
  input  logic                                rst_ring_n,
  input  logic                                rst_sonet_n,
  input  logic                                power_on_n,        // low while all four reset pins are asserted
  input  logic                                test_mode,

  // RING FROM THE HOST
  input  logic                                ring_in_valid,
  input  logic                                ring_in_write,
  input  logic [15:0]                         ring_in_addr,
  input  logic [31:0]                         ring_in_data,

  // RING TO LANE 0
  output logic                                chain_out_valid,
  output logic                                chain_out_write,
  output logic [15:0]                         chain_out_addr,
  output logic [31:0]                         chain_out_data,
  output logic                                chain_out_ack,
  output logic                                chain_out_reset,
  output logic                                chain_out_init,

  // RING FROM LANE 7
  input  logic                                chain_in_valid,
  input  logic                                chain_in_write,
  input  logic [15:0]                         chain_in_addr,
  input  logic [31:0]                         chain_in_data,
  input  logic                                chain_in_ack,
  input  logic                                chain_in_reset,

  // RING TO THE HOST
  output logic                                ring_out_valid,
  output logic                                ring_out_write,
  output logic [15:0]                         ring_out_addr,
  output logic [31:0]                         ring_out_data,
  output logic                                ring_out_ack,

  // CLOCK MUXES AND LANE RESETS
  output logic [LANES-1:0]                    clock_select,
  output logic [LANES-1:0]                    lane_sonet_reset,  // clk_ring, holds the lane in reset
  input  logic [LANES-1:0]                    core_enabled,      // clk_core
  input  logic [LANES-1:0]                    sonet_enabled,     // clk_sonet
  input  logic                                sonet_stopped,     // clk_core

  // COUNTER UNITS
  output logic [LANES-1:0]                    read_request,      // clk_core
  output logic [1:0]                          read_bank,
  output logic [5:0]                          read_index,
  input  logic [LANES-1:0][FRAME_COUNTER_BITS-1:0] snapshot,
  input  logic [LANES-1:0]                    snapshot_ready,
  input  logic [LANES-1:0]                    unit_busy
);

  // RESETS
  logic ring_reset;
  logic power_on;

  pmon_reset_sync u_reset_sync_ring (
    .clk         (clk_ring),
    .rst_async_n (rst_ring_n),
    .test_mode   (test_mode),
    .rst_sync    (ring_reset)
  );

  pmon_reset_sync u_reset_sync_power (
    .clk         (clk_ring),
    .rst_async_n (power_on_n),
    .test_mode   (test_mode),
    .rst_sync    (power_on)
  );

  // SONET RESET OF THE LANES
  // A lane set to clk_sonet is held in reset from the synchronized rst_sonet_n for at least 30 ring
  // cycles and until the reset ends, so that a select write at an edge of the reset cannot give the
  // lane a pulse shorter than its reset synchronizers need.
  logic                  sonet_reset;
  logic [LANES-1:0][4:0] hold_cycles;

  pmon_reset_sync u_reset_sync_sonet (
    .clk         (clk_ring),
    .rst_async_n (rst_sonet_n),
    .test_mode   (test_mode),
    .rst_sync    (sonet_reset)
  );

  always_ff @(posedge clk_ring) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (power_on) begin
        lane_sonet_reset[lane] <= 1'b0;
        hold_cycles[lane] <= '0;
      end else if (sonet_reset & clock_select[lane] & ~lane_sonet_reset[lane]) begin
        lane_sonet_reset[lane] <= 1'b1;
        hold_cycles[lane] <= 5'd29;
      end else if (hold_cycles[lane] != 5'd0) begin
        hold_cycles[lane] <= hold_cycles[lane] - 5'd1;
      end else if (!sonet_reset) begin
        lane_sonet_reset[lane] <= 1'b0;
      end
    end
  end

  // ADDRESS DECODE
  logic        owned;
  logic [11:0] register_number;
  logic        register_write;
  logic        clock_select_write;
  logic        counter_addr_write;

  assign owned = ring_in_valid & ~ring_reset & (ring_in_addr[15:12] == STATION_TOP);
  assign register_number = ring_in_addr[11:0];
  assign register_write = owned & ring_in_write;
  assign clock_select_write = register_write & (register_number == TOP_REG_CLOCK_SELECT);
  assign counter_addr_write = register_write & (register_number == TOP_REG_COUNTER_ADDR);

  // CONFIGURATION REGISTERS
  logic [10:0] counter_addr;

  always_ff @(posedge clk_ring) begin
    if (power_on) begin
      clock_select <= '0;
    end else if (clock_select_write) begin
      clock_select <= ring_in_data[LANES-1:0];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (power_on) begin
      counter_addr <= '0;
    end else if (counter_addr_write) begin
      counter_addr <= ring_in_data[10:0];
    end
  end

  // STATUS FROM OTHER CLOCKS
  logic [16:0] clock_status;
  logic        acknowledge_core;
  logic        acknowledge_seen;
  logic        busy_core;
  logic        busy_seen;

  pmon_sync #(.WIDTH(17)) u_sync_clock_status (
    .clk      (clk_ring),
    .async_in ({sonet_stopped, sonet_enabled, core_enabled}),
    .sync_out (clock_status)
  );

  always_ff @(posedge clk_core) begin
    acknowledge_core <= |snapshot_ready;
    busy_core <= |unit_busy;
  end

  pmon_sync u_sync_acknowledge (
    .clk      (clk_ring),
    .async_in (acknowledge_core),
    .sync_out (acknowledge_seen)
  );

  pmon_sync u_sync_busy (
    .clk      (clk_ring),
    .async_in (busy_core),
    .sync_out (busy_seen)
  );

  // COUNTER READ HANDSHAKE
  // A write during a round leaves read_wanted set, so that round's value is never shown as ready.
  logic        read_wanted;
  logic        read_launch;
  logic        read_done;
  logic        request;
  logic        counter_ready;
  logic [10:0] transfer;

  assign read_launch = read_wanted & ~request & ~acknowledge_seen & ~counter_addr_write;
  assign read_done = request & acknowledge_seen;

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      read_wanted <= 1'b0;
    end else if (counter_addr_write) begin
      read_wanted <= 1'b1;
    end else if (read_launch) begin
      read_wanted <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else if (read_launch) begin
      request <= 1'b1;
    end else if (read_done) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      counter_ready <= 1'b0;
    end else if (counter_addr_write) begin
      counter_ready <= 1'b0;
    end else if (read_done) begin
      counter_ready <= ~read_wanted;
    end
  end

  // The transfer register changes only as the request rises, so it is stable whenever clk_core uses it.
  always_ff @(posedge clk_ring) begin
    if (read_launch) begin
      transfer <= counter_addr;
    end
  end

  // COUNTER READ ON CLK_CORE
  logic request_core;

  pmon_sync u_sync_request (
    .clk      (clk_core),
    .async_in (request),
    .sync_out (request_core)
  );

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_request[lane] = request_core & (transfer[10:8] == 3'(lane));
    end
  end

  assign read_bank = transfer[7:6];
  assign read_index = transfer[5:0];

  // READ DATA
  // The snapshot crosses from clk_core unsynchronized and is stable only while counter_ready is set.
  logic [FRAME_COUNTER_BITS-1:0] counter_value;
  logic [31:0]                   read_value;

  assign counter_value = counter_ready ? snapshot[transfer[10:8]] : '0;

  always_comb begin
    case (register_number)
      TOP_REG_INFO:           read_value = {20'd0, 4'(CHANNELS), 4'd0, 4'(LANES)};
      TOP_REG_CLOCK_SELECT:   read_value = {24'd0, clock_select};
      TOP_REG_CLOCK_STATUS:   read_value = {15'd0, clock_status};
      TOP_REG_COUNTER_ADDR:   read_value = {21'd0, counter_addr};
      TOP_REG_COUNTER_STATUS: read_value = {30'd0, busy_seen, counter_ready};
      TOP_REG_COUNTER_LOW:    read_value = counter_value[31:0];
      TOP_REG_COUNTER_HIGH:   read_value = counter_value[63:32];
      default:                read_value = '0;
    endcase
  end

  // ENTRY STAGE
  always_ff @(posedge clk_ring) begin
    chain_out_valid <= ring_in_valid & ~ring_reset;
    chain_out_write <= ring_in_write & ~ring_reset;
    chain_out_addr <= ring_in_addr;
    chain_out_data <= (owned & ~ring_in_write) ? read_value : ring_in_data;
    chain_out_ack <= owned;
    chain_out_reset <= ring_reset;
    chain_out_init <= power_on;
  end

  // EXIT STAGE
  always_ff @(posedge clk_ring) begin
    ring_out_valid <= chain_in_valid & ~chain_in_reset;
    ring_out_write <= chain_in_write & ~chain_in_reset;
    ring_out_addr <= chain_in_addr;
    ring_out_data <= chain_in_data;
    ring_out_ack <= chain_in_ack & chain_in_valid & ~chain_in_reset;
  end

endmodule
