// Record FIFO of eight entries from clk_lane to clk_core, reset as one unit.
module pmon_record_fifo #(
  parameter int WIDTH = 23
) (
  // WRITE SIDE
  input  logic             clk_lane,
  input  logic             lane_reset,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic [31:0]      drop_count,

  // READ SIDE
  input  logic             clk_core,
  input  logic             core_reset,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  // RESET HANDSHAKE
  logic write_reset;
  logic read_reset;
  logic core_reset_seen;
  logic lane_reset_seen;
  logic read_reset_seen;
  logic write_reset_seen;

  pmon_sync u_sync_core_reset (
    .clk      (clk_lane),
    .async_in (core_reset),
    .sync_out (core_reset_seen)
  );

  pmon_sync u_sync_lane_reset (
    .clk      (clk_core),
    .async_in (lane_reset),
    .sync_out (lane_reset_seen)
  );

  pmon_sync u_sync_read_reset (
    .clk      (clk_lane),
    .async_in (read_reset),
    .sync_out (read_reset_seen)
  );

  pmon_sync u_sync_write_reset (
    .clk      (clk_core),
    .async_in (write_reset),
    .sync_out (write_reset_seen)
  );

  // Each side holds on the other side's own reset, never on its held reset, so that the two
  // cannot keep each other in reset.
  always_ff @(posedge clk_lane) begin
    write_reset <= lane_reset | core_reset_seen;
  end

  always_ff @(posedge clk_core) begin
    read_reset <= core_reset | lane_reset_seen;
  end

  // STORAGE
  logic [WIDTH-1:0] entries [0:7];

  // WRITE POINTER
  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray;
  logic [3:0] read_gray_seen;
  logic       full;
  logic       write_enable;

  pmon_sync #(.WIDTH(4)) u_sync_read_pointer (
    .clk      (clk_lane),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  assign full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign write_enable = write_valid & ~full & ~write_reset;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge clk_lane) begin
    if (write_enable) begin
      entries[write_binary[2:0]] <= write_data;
    end
  end

  // A pointer is cleared only once the other side is seen in reset, so that its jump never
  // reaches a side that is still moving records.
  always_ff @(posedge clk_lane) begin
    if (write_reset & read_reset_seen) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // DROP COUNTER
  // The drop is registered, and the high half counts on a registered all-ones flag of the low
  // half, so no carry runs through all 32 bits. A record that closes during a FIFO reset is lost,
  // not dropped.
  logic drop;
  logic low_all_ones;

  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      drop <= 1'b0;
      low_all_ones <= 1'b0;
      drop_count <= '0;
    end else begin
      drop <= write_valid & full & ~write_reset;
      if (drop) begin
        drop_count[15:0] <= drop_count[15:0] + 16'd1;
        low_all_ones <= drop_count[15:0] == 16'hfffe;
      end
      if (drop & low_all_ones) begin
        drop_count[31:16] <= drop_count[31:16] + 16'd1;
      end
    end
  end

  // READ POINTER
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray_next;
  logic [3:0] write_gray_seen;

  pmon_sync #(.WIDTH(4)) u_sync_write_pointer (
    .clk      (clk_core),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  assign read_binary_next = read_binary + 4'd1;
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  // OUTPUT REGISTER
  // The offered record stays in its entry until it is taken, so the eight entries include it.
  // The entry to load is chosen by read_valid alone, which leaves read_ready only the final enable.
  logic             transfer;
  logic             take;
  logic             current_present;
  logic             next_present;
  logic             fill;
  logic [WIDTH-1:0] fill_data;

  assign transfer = read_valid & read_ready;
  assign take = ~read_valid | read_ready;
  assign current_present = read_gray != write_gray_seen;
  assign next_present = read_gray_next != write_gray_seen;
  assign fill = read_valid ? next_present : current_present;
  assign fill_data = read_valid ? entries[read_binary_next[2:0]] : entries[read_binary[2:0]];

  always_ff @(posedge clk_core) begin
    if (read_reset & write_reset_seen) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (transfer) begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_reset) begin
      read_valid <= 1'b0;
    end else if (take) begin
      read_valid <= fill;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take & fill & ~read_reset) begin
      read_data <= fill_data;
    end
  end

endmodule
