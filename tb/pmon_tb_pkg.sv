// Reference lane model and traffic generator of the top-level testbench.
package pmon_tb_pkg;

  // SIZES AND CODES
  // The numbers are kept here rather than taken from pmon_pkg, so that a wrong constant in the
  // design shows.
  localparam int CHANNELS = 12;
  localparam int LANES = 8;
  localparam int WORD_OCTETS = 16;
  localparam int RUNT_MAX = 15;
  localparam int LENGTH_MAX = 16383;
  localparam int CLASS_COUNTERS = 4 * CHANNELS;
  localparam int BIN_COUNTERS = 5 * CHANNELS;
  localparam int OCTET_COUNTERS = 2 * CHANNELS;
  localparam logic [1:0] MARK_FCS_ERROR = 2'b01;
  localparam logic [1:0] MARK_ABORT = 2'b10;
  localparam logic [7:0] FLAG_OCTET = 8'h7e;
  localparam logic [7:0] ESCAPE_OCTET = 8'h7d;
  localparam logic [31:0] FCS_GOOD_RESIDUE = 32'hdebb20e3;

  // REGISTERS
  localparam logic [11:0] TOP_REG_INFO = 12'h000;
  localparam logic [11:0] TOP_REG_CLOCK_SELECT = 12'h001;
  localparam logic [11:0] TOP_REG_CLOCK_STATUS = 12'h002;
  localparam logic [11:0] TOP_REG_COUNTER_ADDR = 12'h003;
  localparam logic [11:0] TOP_REG_COUNTER_STATUS = 12'h004;
  localparam logic [11:0] TOP_REG_COUNTER_LOW = 12'h005;
  localparam logic [11:0] TOP_REG_COUNTER_HIGH = 12'h006;
  localparam logic [11:0] LANE_REG_INFO = 12'h000;
  localparam logic [11:0] LANE_REG_GIANT_MAX = 12'h001;
  localparam logic [11:0] LANE_REG_BIN_EDGE1 = 12'h002;
  localparam logic [11:0] LANE_REG_SNAP_SELECT = 12'h006;
  localparam logic [11:0] LANE_REG_SNAP_STATUS = 12'h007;
  localparam logic [11:0] LANE_REG_SNAP_DATA = 12'h008;
  localparam logic [3:0] SNAP_SELECT_DROPS = 4'hf;
  localparam int BANK_CLASS = 0;
  localparam int BANK_LENGTH_BIN = 1;
  localparam int BANK_OCTETS = 2;
  localparam int GIANT_MAX_DEFAULT = 1600;
  localparam int BIN_EDGE_DEFAULT [4] = '{64, 128, 512, 1024};
  localparam int BUFFER_OCTETS = 8192;          // line octets a channel can hold, two longest frames

  // FRAME KINDS
  typedef enum int {KIND_GOOD, KIND_FCS_ERROR, KIND_ABORT, KIND_RUNT, KIND_FILL} kind_t;

  // TRAFFIC MODES
  typedef enum int {
    MODE_IDLE,                                  // in_valid low, constant data
    MODE_RANDOM,                                // random frames on random channels
    MODE_DRAIN,                                 // finish every open frame, then MODE_AFTER_DRAIN
    MODE_UNIFORM,                               // good frames on one channel only
    MODE_SINGLE,                                // back-to-back 16-octet frames on one channel
    MODE_LONGEST                                // every channel back to back, idle words aligned
  } mode_t;

  function automatic logic [31:0] fcs_update(logic [31:0] crc, logic [7:0] octet);
    logic [31:0] value;
    value = crc ^ {24'd0, octet};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[0] ? (value >> 1) ^ 32'hedb88320 : value >> 1;
    end
    return value;
  endfunction

  // PSEUDO-RANDOM NUMBERS
  // A private xorshift keeps every run repeatable whatever the simulator's own generator does.
  class Random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9e3779b97f4a7c15 ^ seed;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // RECORDS
  class Record;
    int lane;
    int chan;
    int cls;
    int bin;
    int length;
    realtime opened;                            // sampling time of the word with the opening flag
    realtime closed;                            // sampling time of the word with the closing flag

    function bit same(Record other);
      return chan == other.chan && cls == other.cls && bin == other.bin && length == other.length;
    endfunction
  endclass

  // LANE MODEL
  class LaneModel;
    int lane;
    int giant_max;
    int bin_edge [4];
    bit hunting [CHANNELS];
    bit escape [CHANNELS];
    int length [CHANNELS];
    logic [31:0] residue [CHANNELS];
    realtime opened [CHANNELS];

    logic [1:0] mark;                           // results of the last word
    Record records [$];
    int runts [$];

    function new(int lane_number);
      lane = lane_number;
      set_defaults();
      reset();
    endfunction

    function void set_defaults();
      giant_max = GIANT_MAX_DEFAULT;
      bin_edge = BIN_EDGE_DEFAULT;
    endfunction

    function void reset();
      for (int chan = 0; chan < CHANNELS; chan++) begin
        hunting[chan] = 1'b1;
        escape[chan] = 1'b0;
        length[chan] = 0;
        residue[chan] = 32'hffffffff;
      end
    endfunction

    function int bin_of(int frame_length);
      int count = 0;
      for (int edge_index = 0; edge_index < 4; edge_index++) begin
        if (bin_edge[edge_index] <= frame_length) count++;
      end
      return count;
    endfunction

    function void open_frame(int chan, realtime now);
      hunting[chan] = 1'b0;
      escape[chan] = 1'b0;
      length[chan] = 0;
      residue[chan] = 32'hffffffff;
      opened[chan] = now;
    endfunction

    function void keep(int chan, logic [7:0] octet);
      if (length[chan] < LENGTH_MAX) length[chan]++;
      residue[chan] = fcs_update(residue[chan], octet);
    endfunction

    function void close_frame(int chan, realtime now);
      Record record;
      bit fcs_wrong;
      if (length[chan] == 0) return;
      if (length[chan] <= RUNT_MAX) begin
        runts.push_back(chan);
        return;
      end
      fcs_wrong = residue[chan] != FCS_GOOD_RESIDUE;
      record = new();
      record.lane = lane;
      record.chan = chan;
      record.length = length[chan];
      record.bin = bin_of(length[chan]);
      record.opened = opened[chan];
      record.closed = now;
      if (escape[chan]) record.cls = 2;
      else if (length[chan] > giant_max) record.cls = 3;
      else if (fcs_wrong) record.cls = 1;
      else record.cls = 0;
      records.push_back(record);
      if (escape[chan]) mark = MARK_ABORT;
      else if (fcs_wrong) mark = MARK_FCS_ERROR;
    endfunction

    function void word(logic [127:0] data, bit valid, logic [3:0] tag, realtime now);
      int chan;
      logic [7:0] octet;
      mark = 2'b00;
      records.delete();
      runts.delete();
      if (!valid || tag >= CHANNELS) return;
      chan = int'(tag);
      for (int index = 0; index < WORD_OCTETS; index++) begin
        octet = data[8*index +: 8];
        if (hunting[chan]) begin
          if (octet == FLAG_OCTET) open_frame(chan, now);
        end else if (octet == FLAG_OCTET) begin
          close_frame(chan, now);
          open_frame(chan, now);
        end else if (escape[chan]) begin
          escape[chan] = 1'b0;
          keep(chan, octet ^ 8'h20);
        end else if (octet == ESCAPE_OCTET) begin
          escape[chan] = 1'b1;
        end else begin
          keep(chan, octet);
        end
      end
    endfunction
  endclass

  // TRAFFIC GENERATOR
  class LaneTraffic;
    Random random;
    mode_t mode;
    mode_t after_drain;
    logic [7:0] line [CHANNELS][BUFFER_OCTETS]; // line octets waiting, per channel
    int line_head [CHANNELS];
    int line_count [CHANNELS];
    int uniform_chan;                           // channel of MODE_UNIFORM and MODE_SINGLE
    int uniform_count;
    bit uniform_fixed;
    kind_t uniform_kind;
    kind_t single_kind;
    int longest_chan;
    int idle_percent;                           // MODE_RANDOM: idle words
    int untagged_percent;                       // MODE_RANDOM: words tagged CHANNELS to 15
    int long_percent;                           // MODE_RANDOM: frames up to 1700 octets
    int escape_run_percent;                     // MODE_RANDOM: frames written with runs of escapes
    int chan_mask;                              // MODE_RANDOM: channels in use

    function new(longint seed);
      random = new(seed);
      mode = MODE_IDLE;
      after_drain = MODE_IDLE;
      idle_percent = 5;
      untagged_percent = 5;
      long_percent = 2;
      escape_run_percent = 10;
      uniform_kind = KIND_GOOD;
      chan_mask = (1 << CHANNELS) - 1;
      for (int chan = 0; chan < CHANNELS; chan++) begin
        line_head[chan] = 0;
        line_count[chan] = 0;
        put(chan, FLAG_OCTET);
      end
    endfunction

    function void put(int chan, logic [7:0] octet);
      line[chan][(line_head[chan] + line_count[chan]) % BUFFER_OCTETS] = octet;
      line_count[chan]++;
    endfunction

    function logic [7:0] pop(int chan);
      logic [7:0] octet;
      octet = line[chan][line_head[chan]];
      line_head[chan] = (line_head[chan] + 1) % BUFFER_OCTETS;
      line_count[chan]--;
      return octet;
    endfunction

    // Any octet may be sent escaped, except 0x5E and 0x5D, whose escaped forms are a flag and an escape.
    function void put_stuffed(int chan, logic [7:0] octet, bit escape_any);
      bit escapable;
      escapable = (octet ^ 8'h20) != FLAG_OCTET && (octet ^ 8'h20) != ESCAPE_OCTET;
      if (octet == FLAG_OCTET || octet == ESCAPE_OCTET || escape_any && escapable) begin
        put(chan, ESCAPE_OCTET);
        put(chan, octet ^ 8'h20);
      end else begin
        put(chan, octet);
      end
    endfunction

    // Octets of one frame and its closing flag. The length counts the FCS.
    function void frame(int chan, kind_t kind, int frame_length);
      logic [7:0] octet;
      logic [31:0] crc;
      logic [31:0] fcs;
      int escape_percent;

      if (kind == KIND_FILL) begin
        put(chan, FLAG_OCTET);
        return;
      end
      if (kind == KIND_RUNT) begin
        for (int index = 0; index < frame_length; index++) put_stuffed(chan, random.next(), random.chance(5));
        if (random.chance(20)) put(chan, ESCAPE_OCTET);
        put(chan, FLAG_OCTET);
        return;
      end

      escape_percent = random.chance(20) ? 3 : 0;
      crc = 32'hffffffff;
      for (int index = 0; index < frame_length - 4; index++) begin
        octet = 8'(random.next());
        crc = fcs_update(crc, octet);
        put_stuffed(chan, octet, escape_percent > 0 && random.chance(escape_percent));
      end
      fcs = ~crc;
      if (kind == KIND_FCS_ERROR) fcs[random.below(32)] ^= 1'b1;
      for (int index = 0; index < 4; index++) put_stuffed(chan, fcs[8*index +: 8], 1'b0);
      if (kind == KIND_ABORT) put(chan, ESCAPE_OCTET);
      put(chan, FLAG_OCTET);
    endfunction

    // A frame whose line is mostly 0x7D. Pairs 7D 7D keep 0x5D, so runs of escapes of every length
    // start at every offset, and a pair split by a word boundary carries an escape into the next word.
    function void escape_run_frame(int chan, kind_t kind, int frame_length);
      logic [7:0] octet;
      logic [31:0] crc;
      logic [31:0] fcs;
      int kept;
      int pairs;

      crc = 32'hffffffff;
      kept = 0;
      while (kept < frame_length - 4) begin
        case (random.below(4))
          0: begin
            do octet = 8'(random.next()); while (octet == FLAG_OCTET || octet == ESCAPE_OCTET);
            put(chan, octet);
          end
          1: begin
            do octet = 8'(random.next()); while (octet == FLAG_OCTET);
            put(chan, ESCAPE_OCTET);
            put(chan, octet);
            octet = octet ^ 8'h20;
          end
          default: begin
            pairs = random.range(1, 8);
            while (pairs > 1 && kept < frame_length - 5) begin
              put(chan, ESCAPE_OCTET);
              put(chan, ESCAPE_OCTET);
              crc = fcs_update(crc, ESCAPE_OCTET ^ 8'h20);
              kept++;
              pairs--;
            end
            put(chan, ESCAPE_OCTET);
            put(chan, ESCAPE_OCTET);
            octet = ESCAPE_OCTET ^ 8'h20;
          end
        endcase
        crc = fcs_update(crc, octet);
        kept++;
      end

      fcs = ~crc;
      if (kind == KIND_FCS_ERROR) fcs[random.below(32)] ^= 1'b1;
      for (int index = 0; index < 4; index++) put_stuffed(chan, fcs[8*index +: 8], 1'b0);
      if (kind == KIND_ABORT) put(chan, ESCAPE_OCTET);
      put(chan, FLAG_OCTET);
    endfunction

    // A 16-octet frame that needs no escape, so that its line length is fixed.
    function void plain_frame(int chan, kind_t kind);
      logic [7:0] body [16];
      logic [31:0] crc;
      logic [31:0] fcs;
      bit clean;
      do begin
        crc = 32'hffffffff;
        for (int index = 0; index < 12; index++) begin
          do body[index] = 8'(random.next()); while (body[index] == FLAG_OCTET || body[index] == ESCAPE_OCTET);
          crc = fcs_update(crc, body[index]);
        end
        fcs = ~crc;
        if (kind == KIND_FCS_ERROR) fcs[0] ^= 1'b1;
        if (kind == KIND_ABORT) fcs = 32'h55555555;
        clean = 1'b1;
        for (int index = 0; index < 4; index++) begin
          body[12 + index] = fcs[8*index +: 8];
          if (body[12 + index] == FLAG_OCTET || body[12 + index] == ESCAPE_OCTET) clean = 1'b0;
        end
      end while (!clean);
      foreach (body[index]) put(chan, body[index]);
      if (kind == KIND_ABORT) put(chan, ESCAPE_OCTET);
      put(chan, FLAG_OCTET);
    endfunction

    function void random_frame(int chan);
      int pick;
      if (random.chance(escape_run_percent)) begin
        pick = random.below(3);
        escape_run_frame(chan, pick == 0 ? KIND_GOOD : pick == 1 ? KIND_FCS_ERROR : KIND_ABORT, random.range(16, 200));
        return;
      end
      pick = random.below(100);
      if (pick < 8) frame(chan, KIND_RUNT, random.range(1, 15));
      else if (pick < 11) frame(chan, KIND_FILL, 0);
      else if (pick < 11 + long_percent) frame(chan, random.chance(50) ? KIND_GOOD : KIND_FCS_ERROR, random.range(1000, 1700));
      else if (pick < 24) frame(chan, KIND_FCS_ERROR, random.range(16, 300));
      else if (pick < 30) frame(chan, KIND_ABORT, random.range(16, 200));
      else frame(chan, KIND_GOOD, random.range(16, 400));
    endfunction

    // Frames of MODE_UNIFORM are of uniform_kind, normally good. Distinct lengths make a counted
    // prefix recognisable, and equal lengths allow any subset, as drops after rst_core_n need.
    function int uniform_length();
      return uniform_fixed ? 24 : 20 + (uniform_count % 31);
    endfunction

    function bit chan_busy(int chan);
      return line_count[chan] > 0;
    endfunction

    function bit drained();
      for (int chan = 0; chan < CHANNELS; chan++) begin
        if (line_count[chan] > 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Take one word of a channel, padding with flags after its last frame.
    function logic [127:0] take(int chan);
      logic [127:0] data;
      for (int index = 0; index < WORD_OCTETS; index++) begin
        if (line_count[chan] > 0) data[8*index +: 8] = pop(chan);
        else data[8*index +: 8] = FLAG_OCTET;
      end
      return data;
    endfunction

    function void next_word(output logic [127:0] data, output bit valid, output logic [3:0] tag);
      int chan;
      valid = 1'b1;
      tag = 4'd0;
      data = '0;

      if (mode == MODE_DRAIN && drained()) mode = after_drain;

      case (mode)
        MODE_IDLE: begin
          valid = 1'b0;
        end

        MODE_RANDOM: begin
          if (random.chance(idle_percent)) begin
            valid = 1'b0;
            tag = 4'(random.below(16));
            data = {random.next(), random.next(), random.next(), random.next()};
            return;
          end
          if (random.chance(untagged_percent)) begin
            tag = 4'(random.range(CHANNELS, 15));
            data = {random.next(), random.next(), random.next(), random.next()};
            return;
          end
          do chan = random.below(CHANNELS); while (!chan_mask[chan]);
          while (line_count[chan] < WORD_OCTETS) random_frame(chan);
          tag = 4'(chan);
          data = take(chan);
        end

        MODE_DRAIN: begin
          chan = -1;
          for (int index = 0; index < CHANNELS; index++) begin
            if (chan < 0 && line_count[index] > 0) chan = index;
          end
          tag = 4'(chan);
          data = take(chan);
        end

        MODE_UNIFORM: begin
          while (line_count[uniform_chan] < WORD_OCTETS) begin
            frame(uniform_chan, uniform_kind, uniform_length());
            uniform_count++;
          end
          tag = 4'(uniform_chan);
          data = take(uniform_chan);
        end

        MODE_SINGLE: begin
          while (line_count[uniform_chan] < WORD_OCTETS) plain_frame(uniform_chan, single_kind);
          tag = 4'(uniform_chan);
          data = take(uniform_chan);
        end

        MODE_LONGEST: begin
          chan = longest_chan;
          longest_chan = (longest_chan + 1) % CHANNELS;
          while (line_count[chan] < WORD_OCTETS) plain_frame(chan, chan % 3 == 1 ? KIND_FCS_ERROR : KIND_GOOD);
          tag = 4'(chan);
          data = take(chan);
        end

        default: valid = 1'b0;
      endcase
    endfunction
  endclass

endpackage
