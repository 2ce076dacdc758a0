// Counters of one lane in SRAM, updated by read-modify-write and read for the ring.
module pmon_counter_unit
  import pmon_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,            // synchronous, active high

  // RECORDS
  input  logic        rec_valid,
  input  logic [3:0]  rec_chan,
  input  logic [1:0]  rec_class,
  input  logic [2:0]  rec_bin,
  input  logic [13:0] rec_length,
  output logic        rec_ready,

  // COUNTER READS
  input  logic        read_request,        // level, held until snapshot_ready has been seen, then low for 4 cycles or more
  input  logic [1:0]  read_bank,           // stable while read_request is set
  input  logic [5:0]  read_index,
  output logic [63:0] snapshot,
  output logic        snapshot_ready,
  output logic        busy                 // in reset or clearing
);

  // CLEAR AFTER RESET
  logic       counting;
  logic [5:0] clear_address;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      counting <= 1'b0;
      clear_address <= '0;
    end else if (!counting) begin
      clear_address <= clear_address + 6'd1;
      counting <= clear_address == 6'd63;
    end
  end

  assign rec_ready = counting;
  assign busy = ~counting;

  // READ REQUEST
  logic       request_seen;
  logic       read_start;
  logic       read_pending;
  logic       read_launch;
  logic [1:0] pending_bank;
  logic [5:0] pending_index;

  assign read_start = read_request & ~request_seen;
  assign read_launch = read_pending & counting & ~rec_valid;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= read_request;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core || !read_request) begin
      read_pending <= 1'b0;
    end else if (read_start) begin
      read_pending <= 1'b1;
    end else if (read_launch) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_start) begin
      pending_bank <= read_bank;
      pending_index <= read_index;
    end
  end

  // LAUNCH
  logic        take;
  logic [5:0]  record_address_bin;
  logic        launch_record;
  logic        launch_clear;
  logic        launch_read;
  logic [13:0] launch_length;
  logic [5:0]  launch_address_class;
  logic [5:0]  launch_address_bin;
  logic [4:0]  launch_address_octets;
  logic [1:0]  launch_bank;
  logic        launch_zero;                  // a read of a place that holds no counter

  assign take = rec_valid & counting;
  assign record_address_bin = {rec_chan, 2'b00} + {2'b00, rec_chan} + {3'b000, rec_bin};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      launch_record <= 1'b0;
      launch_clear <= 1'b0;
      launch_read <= 1'b0;
    end else begin
      launch_record <= take;
      launch_clear <= ~counting;
      launch_read <= read_launch;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      launch_length <= rec_length;
      launch_address_class <= {rec_chan, rec_class};
      launch_address_bin <= record_address_bin;
      launch_address_octets <= {rec_chan, rec_class != CLASS_GOOD};
    end else if (!counting) begin
      launch_length <= '0;
      launch_address_class <= clear_address;
      launch_address_bin <= clear_address;
      launch_address_octets <= clear_address[4:0];
    end else begin
      launch_length <= '0;
      launch_address_class <= pending_index;
      launch_address_bin <= pending_index;
      launch_address_octets <= pending_index[4:0];
    end
  end

  always_ff @(posedge clk_core) begin
    launch_bank <= pending_bank;
    launch_zero <= (pending_bank == 2'd3) | ((pending_bank == BANK_OCTETS) & pending_index[5]);
  end

  // SRAMS
  logic                          fetch_enable;
  logic [FRAME_COUNTER_BITS-1:0] read_data_class;
  logic [FRAME_COUNTER_BITS-1:0] read_data_bin;
  logic [OCTET_COUNTER_BITS-1:0] read_data_octets;
  logic                          write_enable;
  logic [5:0]                    write_address_class;
  logic [5:0]                    write_address_bin;
  logic [4:0]                    write_address_octets;
  logic [FRAME_COUNTER_BITS-1:0] sum_class;
  logic [FRAME_COUNTER_BITS-1:0] sum_bin;
  logic [OCTET_COUNTER_BITS-1:0] sum_octets;

  assign fetch_enable = launch_record | launch_read;

  pmon_sram_64x64 u_sram_class (
    .clk           (clk_core),
    .read_enable   (fetch_enable),
    .read_address  (launch_address_class),
    .read_data     (read_data_class),
    .write_enable  (write_enable),
    .write_address (write_address_class),
    .write_data    (sum_class)
  );

  pmon_sram_64x64 u_sram_bin (
    .clk           (clk_core),
    .read_enable   (fetch_enable),
    .read_address  (launch_address_bin),
    .read_data     (read_data_bin),
    .write_enable  (write_enable),
    .write_address (write_address_bin),
    .write_data    (sum_bin)
  );

  pmon_sram_32x46 u_sram_octets (
    .clk           (clk_core),
    .read_enable   (fetch_enable),
    .read_address  (launch_address_octets),
    .read_data     (read_data_octets),
    .write_enable  (write_enable),
    .write_address (write_address_octets),
    .write_data    (sum_octets)
  );

  // FORWARDING COMPARE
  // An operation reads the SRAM one edge after launch and writes it three edges after that, so the
  // writes of the three operations before it are missing from its read data. Each hit names the bank
  // and the distance.
  logic       fetch_write;
  logic       add_write;
  logic [5:0] fetch_address_class;
  logic [5:0] fetch_address_bin;
  logic [4:0] fetch_address_octets;
  logic [5:0] add_address_class;
  logic [5:0] add_address_bin;
  logic [4:0] add_address_octets;
  logic [2:0] hit_next1;
  logic [2:0] hit_next2;
  logic [2:0] hit_next3;

  assign hit_next1[0] = fetch_write & (fetch_address_class == launch_address_class);
  assign hit_next1[1] = fetch_write & (fetch_address_bin == launch_address_bin);
  assign hit_next1[2] = fetch_write & (fetch_address_octets == launch_address_octets);
  assign hit_next2[0] = add_write & (add_address_class == launch_address_class);
  assign hit_next2[1] = add_write & (add_address_bin == launch_address_bin);
  assign hit_next2[2] = add_write & (add_address_octets == launch_address_octets);
  assign hit_next3[0] = write_enable & (write_address_class == launch_address_class);
  assign hit_next3[1] = write_enable & (write_address_bin == launch_address_bin);
  assign hit_next3[2] = write_enable & (write_address_octets == launch_address_octets);

  // FETCH STAGE
  logic        fetch_record;
  logic        fetch_clear;
  logic        fetch_read;
  logic [13:0] fetch_length;
  logic [1:0]  fetch_bank;
  logic        fetch_zero;
  logic [2:0]  fetch_hit1;
  logic [2:0]  fetch_hit2;
  logic [2:0]  fetch_hit3;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fetch_record <= 1'b0;
      fetch_clear <= 1'b0;
      fetch_read <= 1'b0;
    end else begin
      fetch_record <= launch_record;
      fetch_clear <= launch_clear;
      fetch_read <= launch_read;
    end
  end

  always_ff @(posedge clk_core) begin
    fetch_length <= launch_length;
    fetch_bank <= launch_bank;
    fetch_zero <= launch_zero;
    fetch_address_class <= launch_address_class;
    fetch_address_bin <= launch_address_bin;
    fetch_address_octets <= launch_address_octets;
    fetch_hit1 <= hit_next1;
    fetch_hit2 <= hit_next2;
    fetch_hit3 <= hit_next3;
  end

  assign fetch_write = fetch_record | fetch_clear;

  // Writes two and three places earlier are merged into the read data before it is registered.
  logic [FRAME_COUNTER_BITS-1:0] written_class;
  logic [FRAME_COUNTER_BITS-1:0] written_bin;
  logic [OCTET_COUNTER_BITS-1:0] written_octets;
  logic [FRAME_COUNTER_BITS-1:0] base_next_class;
  logic [FRAME_COUNTER_BITS-1:0] base_next_bin;
  logic [OCTET_COUNTER_BITS-1:0] base_next_octets;

  always_comb begin
    if (fetch_clear) begin
      base_next_class = '0;
    end else if (fetch_hit2[0]) begin
      base_next_class = sum_class;
    end else if (fetch_hit3[0]) begin
      base_next_class = written_class;
    end else begin
      base_next_class = read_data_class;
    end
  end

  always_comb begin
    if (fetch_clear) begin
      base_next_bin = '0;
    end else if (fetch_hit2[1]) begin
      base_next_bin = sum_bin;
    end else if (fetch_hit3[1]) begin
      base_next_bin = written_bin;
    end else begin
      base_next_bin = read_data_bin;
    end
  end

  always_comb begin
    if (fetch_clear) begin
      base_next_octets = '0;
    end else if (fetch_hit2[2]) begin
      base_next_octets = sum_octets;
    end else if (fetch_hit3[2]) begin
      base_next_octets = written_octets;
    end else begin
      base_next_octets = read_data_octets;
    end
  end

  // ALL-ONES FLAGS OF THE MIDDLE BLOCKS
  logic [5:0] base_next_ones_class;
  logic [5:0] base_next_ones_bin;
  logic       base_next_ones_octets;

  for (genvar block = 1; block < 7; block++) begin : gen_ones
    assign base_next_ones_class[block-1] = &base_next_class[8*block +: 8];
    assign base_next_ones_bin[block-1] = &base_next_bin[8*block +: 8];
  end

  assign base_next_ones_octets = &base_next_octets[31:16];

  // ADD STAGE
  logic                          add_record;
  logic                          add_clear;
  logic                          add_read;
  logic [13:0]                   add_length;
  logic [1:0]                    add_bank;
  logic                          add_zero;
  logic [2:0]                    add_hit1;
  logic [FRAME_COUNTER_BITS-1:0] base_class;
  logic [FRAME_COUNTER_BITS-1:0] base_bin;
  logic [OCTET_COUNTER_BITS-1:0] base_octets;
  logic [5:0]                    base_ones_class;
  logic [5:0]                    base_ones_bin;
  logic                          base_ones_octets;
  logic [FRAME_COUNTER_BITS-1:0] operand_class;
  logic [FRAME_COUNTER_BITS-1:0] operand_bin;
  logic [OCTET_COUNTER_BITS-1:0] operand_octets;
  logic [FRAME_COUNTER_BITS-1:0] add_sum_class;
  logic [FRAME_COUNTER_BITS-1:0] add_sum_bin;
  logic [OCTET_COUNTER_BITS-1:0] add_sum_octets;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      add_record <= 1'b0;
      add_clear <= 1'b0;
      add_read <= 1'b0;
    end else begin
      add_record <= fetch_record;
      add_clear <= fetch_clear;
      add_read <= fetch_read;
    end
  end

  always_ff @(posedge clk_core) begin
    add_length <= fetch_length;
    add_bank <= fetch_bank;
    add_zero <= fetch_zero;
    add_address_class <= fetch_address_class;
    add_address_bin <= fetch_address_bin;
    add_address_octets <= fetch_address_octets;
    add_hit1 <= fetch_hit1;
    base_class <= base_next_class;
    base_bin <= base_next_bin;
    base_octets <= base_next_octets;
    base_ones_class <= base_next_ones_class;
    base_ones_bin <= base_next_ones_bin;
    base_ones_octets <= base_next_ones_octets;
  end

  assign add_write = add_record | add_clear;

  // The write one place earlier is taken from the sum register, which closes the loop through the adders.
  assign operand_class = add_hit1[0] ? sum_class : base_class;
  assign operand_bin = add_hit1[1] ? sum_bin : base_bin;
  assign operand_octets = add_hit1[2] ? sum_octets : base_octets;

  // The all-ones flags come from the merged read data even when the operand is forwarded. Blocks above
  // the lowest change only when the lowest block wraps, and because every addend is below half of the
  // lowest block, it cannot wrap in two updates in a row. So whenever a carry leaves the lowest block,
  // the upper blocks of the operand match the merged data.
  pmon_counter_adder #(
    .WIDTH       (FRAME_COUNTER_BITS),
    .ADDEND_BITS (1),
    .BLOCK_BITS  (8)
  ) u_adder_class (
    .operand      (operand_class),
    .operand_ones (base_ones_class),
    .addend       (add_record),
    .sum          (add_sum_class)
  );

  pmon_counter_adder #(
    .WIDTH       (FRAME_COUNTER_BITS),
    .ADDEND_BITS (1),
    .BLOCK_BITS  (8)
  ) u_adder_bin (
    .operand      (operand_bin),
    .operand_ones (base_ones_bin),
    .addend       (add_record),
    .sum          (add_sum_bin)
  );

  pmon_counter_adder #(
    .WIDTH       (OCTET_COUNTER_BITS),
    .ADDEND_BITS (LENGTH_BITS),
    .BLOCK_BITS  (16)
  ) u_adder_octets (
    .operand      (operand_octets),
    .operand_ones (base_ones_octets),
    .addend       (add_length),
    .sum          (add_sum_octets)
  );

  // WRITE STAGE
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= add_write;
    end
  end

  always_ff @(posedge clk_core) begin
    write_address_class <= add_address_class;
    write_address_bin <= add_address_bin;
    write_address_octets <= add_address_octets;
    sum_class <= add_sum_class;
    sum_bin <= add_sum_bin;
    sum_octets <= add_sum_octets;
    written_class <= sum_class;
    written_bin <= sum_bin;
    written_octets <= sum_octets;
  end

  // SNAPSHOT
  logic [FRAME_COUNTER_BITS-1:0] read_value;

  always_comb begin
    if (add_zero) begin
      read_value = '0;
    end else if (add_bank == BANK_CLASS) begin
      read_value = operand_class;
    end else if (add_bank == BANK_LENGTH_BIN) begin
      read_value = operand_bin;
    end else begin
      read_value = FRAME_COUNTER_BITS'(operand_octets);
    end
  end

  always_ff @(posedge clk_core) begin
    if (add_read) begin
      snapshot <= read_value;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core || !read_request) begin
      snapshot_ready <= 1'b0;
    end else if (add_read) begin
      snapshot_ready <= 1'b1;
    end
  end

endmodule
