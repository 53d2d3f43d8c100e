// ODUXC reference model

package oduxc_model;

  import oduxc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // slice geometry
  localparam int PORTS = 8;
  localparam int NODES = 9;
  localparam int CHANNEL_IDS = 64;
  localparam int CELL_PAYLOAD = 14;
  localparam int WORD_BYTES = 32;
  localparam int ARM_DELAY_CYCLES = 64;

  // ring word kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_DONE = 2'd2;
  localparam logic [1:0] KIND_REFUSED = 2'd3;

  // partition registers
  localparam logic [15:0] ADDR_RX_CAL_STANDBY = 16'h0000;
  localparam logic [15:0] ADDR_RX_CAL_ACTIVE = 16'h0100;
  localparam logic [15:0] ADDR_TX_CAL_STANDBY = 16'h0200;
  localparam logic [15:0] ADDR_TX_CAL_ACTIVE = 16'h0300;
  localparam logic [15:0] ADDR_RX_DROPPED = 16'h0400;
  localparam logic [15:0] ADDR_RX_OVERFLOW = 16'h0401;
  localparam logic [15:0] ADDR_RX_BADCHAN = 16'h0402;
  localparam logic [15:0] ADDR_TX_ALIGN_ERRORS = 16'h0403;
  localparam logic [15:0] ADDR_CHANNELS = 16'h0404;

  // top node registers
  localparam logic [15:0] ADDR_PORT_ENABLE = 16'h0000;
  localparam logic [15:0] ADDR_ARM = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_MAP_CONFLICTS = 16'h0003;
  localparam logic [15:0] ADDR_XBAR_INVALID = 16'h0004;
  localparam logic [15:0] ADDR_MAP_STANDBY = 16'h1000;

  // expected outcome of a ring command
  typedef enum int {
    EXPECT_DONE,
    EXPECT_REFUSED,
    EXPECT_ANY,
    EXPECT_PASS,
    EXPECT_LOST
  } outcome_kind;

  // egress channel checking states
  typedef enum int {
    STATE_OFF,
    STATE_HUNT,
    STATE_SYNC,
    STATE_LOOSE_BYTES
  } stream_state;

  // ODU sizes
  typedef enum int {
    ODU0,
    ODU1,
    ODU2,
    ODU3,
    ODU4,
    ODUFLEX
  } odu_kind;

  // error log
  int errors = 0;
  int printed_errors = 0;
  int error_limit = 40;
  string first_error = "";

  function automatic void fail(string text);
    if (errors == 0) begin
      first_error = $sformatf("[%0.3f ns] %s", $realtime, text);
    end
    errors++;
    if (printed_errors < error_limit) begin
      printed_errors++;
      $display("[%0.3f ns] ERROR %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // ring words
  function automatic logic [63:0] ring_word(logic [1:0] kind, int node, int tag, logic [15:0] address, logic [31:0] data);
    logic [63:0] word;
    word[63:62] = kind;
    word[61:58] = 4'(node);
    word[57:48] = 10'(tag);
    word[47:32] = address;
    word[31:0] = data;
    return word;
  endfunction

  // payload pattern of the framers
  class payload;
    static function logic [31:0] mix32(logic [31:0] value);
      logic [31:0] x;
      x = value;
      x = x ^ (x >> 16);
      x = x * 32'h7feb352d;
      x = x ^ (x >> 15);
      x = x * 32'h846ca68b;
      x = x ^ (x >> 16);
      return x;
    endfunction

    // key of one Feistel round
    static function logic [31:0] round_key(int round);
      return mix32(32'h9e37_79b9 * 32'(round + 1));
    endfunction

    // Scramble the 64-bit name of a word so that every bit of the low lanes toggles. A Feistel
    // network is used because it can be undone without a modular inverse.
    static function logic [63:0] scramble(logic [63:0] name);
      logic [31:0] left;
      logic [31:0] right;
      logic [31:0] swap_value;
      left = name[63:32];
      right = name[31:0];
      for (int round = 0; round < 4; round++) begin
        swap_value = right;
        right = left ^ mix32(right ^ round_key(round));
        left = swap_value;
      end
      return {left, right};
    endfunction

    static function logic [63:0] unscramble(logic [63:0] code);
      logic [31:0] left;
      logic [31:0] right;
      logic [31:0] swap_value;
      left = code[63:32];
      right = code[31:0];
      for (int round = 3; round >= 0; round--) begin
        swap_value = left;
        left = right ^ mix32(left ^ round_key(round));
        right = swap_value;
      end
      return {left, right};
    endfunction

    // Every rx word names its stream and position, so any delivered word identifies itself.
    // The name is scrambled and the other 24 bytes are hashed from it, so every bit of every
    // byte lane takes both values.
    static function logic [255:0] word_data(int port, int channel, int seq, int frame_length);
      logic [255:0] word;
      logic [63:0] name;
      logic [31:0] hash;
      name = {32'(seq), 8'(port), 8'(channel), 8'(frame_length), 8'hA5};
      word[63:0] = scramble(name);
      hash = mix32(name[63:32] ^ mix32(name[31:0]));
      for (int i = 2; i < 8; i++) begin
        hash = mix32(hash + 32'(i));
        word[32*i +: 32] = hash;
      end
      return word;
    endfunction

    // decode a delivered word; intact when it equals the pattern it names
    static function bit decode_word(logic [255:0] word, output int port, output int channel, output int seq);
      logic [63:0] name;
      int frame_length;
      name = unscramble(word[63:0]);
      port = int'(name[31:24]);
      channel = int'(name[23:16]);
      frame_length = int'(name[15:8]);
      seq = int'(name[63:32]);
      if (name[7:0] != 8'hA5 || frame_length == 0 || port >= PORTS || channel >= CHANNEL_IDS || seq < 0) begin
        return 0;
      end
      return word === payload::word_data(port, channel, seq, frame_length);
    endfunction
  endclass

  // client rates in Gb/s
  function automatic real odu_gbps(odu_kind kind, int flex_units);
    case (kind)
      ODU0: return 1.24416;
      ODU1: return 2.498775126;
      ODU2: return 10.037273924;
      ODU3: return 40.319218983;
      ODU4: return 104.794445815;
      default: return 1.249177230 * flex_units;
    endcase
  endfunction

  // bytes a period at 1.0625 GHz and the slots that the provisioning rule asks for
  function automatic real bytes_per_period(real gbps);
    return gbps * 1.0e9 / 8.0 * real'(SLOTS) / 1.0625e9;
  endfunction

  function automatic int slots_needed(real gbps);
    real bytes;
    int cells;
    bytes = bytes_per_period(gbps);
    cells = int'(bytes / CELL_PAYLOAD);
    if (real'(cells) * CELL_PAYLOAD < bytes) begin
      cells++;
    end
    return cells + 1;
  endfunction

  // map entry of one egress port
  function automatic logic [15:0] map_entry(int source_port, int source_slot, int spare);
    return {1'b1, 3'(source_port), 8'(source_slot), 4'(spare)};
  endfunction

  // one complete connection setting: calendars and slot map
  class slice_config;
    logic [6:0] rx_cal[PORTS][CELL_SLOTS];
    logic [6:0] tx_cal[PORTS][CELL_SLOTS];
    logic [15:0] map[CELL_SLOTS][PORTS];

    function new();
      clear();
    endfunction

    // Loops over ports and channels stay rolled: unrolled, they make the C++ build take minutes
    function void clear();
      for (int p = 0; p < PORTS; p++) begin
        /*verilator unroll_disable*/
        for (int s = 0; s < CELL_SLOTS; s++) begin
          rx_cal[p][s] = '0;
          tx_cal[p][s] = '0;
          map[s][p] = '0;
        end
      end
    endfunction

    function slice_config copy();
      slice_config other;
      other = new();
      for (int p = 0; p < PORTS; p++) begin
        /*verilator unroll_disable*/
        for (int s = 0; s < CELL_SLOTS; s++) begin
          other.rx_cal[p][s] = rx_cal[p][s];
          other.tx_cal[p][s] = tx_cal[p][s];
          other.map[s][p] = map[s][p];
        end
      end
      return other;
    endfunction

    function logic [127:0] map_row(int slot);
      logic [127:0] row;
      for (int e = 0; e < PORTS; e++) begin
        row[16*e +: 16] = map[slot][e];
      end
      return row;
    endfunction
  endclass

  // what a configuration does for the ports that are on
  class route_table;
    int source_port[PORTS][CHANNEL_IDS];
    int source_chan[PORTS][CHANNEL_IDS];
    int egress_slots[PORTS][CHANNEL_IDS];
    int ingress_slots[PORTS][CHANNEL_IDS];
    int losers_per_period;
    int reads_per_period[PORTS];
    int reads_from[PORTS][PORTS];

    function new();
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < CHANNEL_IDS; c++) begin
          source_port[p][c] = -1;
          source_chan[p][c] = -1;
          egress_slots[p][c] = 0;
          ingress_slots[p][c] = 0;
        end
        reads_per_period[p] = 0;
        for (int q = 0; q < PORTS; q++) begin
          reads_from[p][q] = 0;
        end
      end
      losers_per_period = 0;
    endfunction

    // Derive, for every egress channel of a port that is on, the ingress channel that feeds it.
    // A channel is fed when its slots read, in slot order, every cell of exactly one ingress channel.
    static function route_table derive(slice_config cfg, logic [7:0] on);
      route_table routes;
      int read_slot[PORTS];
      int effective_port[CELL_SLOTS][PORTS];
      int effective_slot[CELL_SLOTS][PORTS];
      routes = new();

      // ingress slot counts
      for (int q = 0; q < PORTS; q++) begin
        /*verilator unroll_disable*/
        for (int s = 0; s < CELL_SLOTS; s++) begin
          if (cfg.rx_cal[q][s][6]) begin
            routes.ingress_slots[q][cfg.rx_cal[q][s][5:0]]++;
          end
        end
      end

      // bank reads per slot, lowest egress port first
      for (int t = 0; t < CELL_SLOTS; t++) begin
        for (int q = 0; q < PORTS; q++) begin
          /*verilator unroll_disable*/
          read_slot[q] = -1;
        end
        for (int e = 0; e < PORTS; e++) begin
          logic [15:0] entry;
          int q;
          int s;
          /*verilator unroll_disable*/
          entry = cfg.map[t][e];
          effective_port[t][e] = -1;
          effective_slot[t][e] = -1;
          if (!on[e] || !entry[15]) begin
            continue;
          end
          q = int'(entry[14:12]);
          s = int'(entry[11:4]);
          if (read_slot[q] < 0 || read_slot[q] == s) begin
            read_slot[q] = s;
            effective_port[t][e] = q;
            effective_slot[t][e] = s;
            routes.reads_per_period[e]++;
            routes.reads_from[e][q]++;
          end else begin
            routes.losers_per_period++;
          end
        end
      end

      // egress channels
      for (int e = 0; e < PORTS; e++) begin
        /*verilator unroll_disable*/
        if (!on[e]) begin
          continue;
        end
        for (int c = 0; c < CHANNEL_IDS; c++) begin
          int q_found;
          int c_found;
          int last_slot;
          int reads;
          bit broken;
          /*verilator unroll_disable*/
          q_found = -1;
          c_found = -1;
          last_slot = -1;
          reads = 0;
          broken = 0;
          for (int t = 0; t < CELL_SLOTS; t++) begin
            int q;
            int s;
            if (cfg.tx_cal[e][t] != {1'b1, 6'(c)}) begin
              continue;
            end
            routes.egress_slots[e][c]++;
            q = effective_port[t][e];
            s = effective_slot[t][e];
            if (q < 0) begin
              continue;
            end
            if (s >= CELL_SLOTS || !cfg.rx_cal[q][s][6]) begin
              broken = 1;
              continue;
            end
            if (q_found < 0) begin
              q_found = q;
              c_found = int'(cfg.rx_cal[q][s][5:0]);
            end else if (q_found != q || c_found != int'(cfg.rx_cal[q][s][5:0])) begin
              broken = 1;
            end
            if (s <= last_slot) begin
              broken = 1;
            end
            last_slot = s;
            reads++;
          end
          if (q_found >= 0 && !broken && reads == routes.ingress_slots[q_found][c_found]) begin
            routes.source_port[e][c] = q_found;
            routes.source_chan[e][c] = c_found;
          end else if (q_found >= 0) begin
            routes.source_port[e][c] = -2;
          end
        end
      end
      return routes;
    endfunction
  endclass

  // registers as the ring sees them
  class register_model;
    // calendar entries as {channel unknown, valid, channel}
    logic [7:0] rx_standby[PORTS][CELL_SLOTS];
    logic [7:0] rx_active[PORTS][CELL_SLOTS];
    logic [7:0] tx_standby[PORTS][CELL_SLOTS];
    logic [7:0] tx_active[PORTS][CELL_SLOTS];
    logic [127:0] map_page[2][SLOTS];
    bit map_known[2][SLOTS][4];
    logic [31:0] staging[3];
    bit staging_known[3];
    int active_map;
    logic [7:0] port_enable;
    // 0 idle, 1 arm carried out and not yet seen, 2 armed
    int armed;

    function new();
      for (int s = 0; s < SLOTS; s++) begin
        for (int w = 0; w < 4; w++) begin
          map_known[0][s][w] = 0;
          map_known[1][s][w] = 0;
        end
        map_page[0][s] = '0;
        map_page[1][s] = '0;
      end
      core_reset();
    endfunction

    // effect of rst_core_n; the map macros keep their contents
    function void core_reset();
      for (int p = 0; p < PORTS; p++) begin
        /*verilator unroll_disable*/
        for (int s = 0; s < CELL_SLOTS; s++) begin
          rx_standby[p][s] = 8'h80;
          rx_active[p][s] = 8'h80;
          tx_standby[p][s] = 8'h80;
          tx_active[p][s] = 8'h80;
        end
      end
      for (int w = 0; w < 3; w++) begin
        /*verilator unroll_disable*/
        staging[w] = '0;
        staging_known[w] = 0;
      end
      active_map = 0;
      port_enable = '0;
      armed = 0;
    endfunction

    function int standby_map();
      return 1 - active_map;
    endfunction

    // the swap of every page, after the last of its steps
    function void swap();
      logic [7:0] entry;
      for (int p = 0; p < PORTS; p++) begin
        /*verilator unroll_disable*/
        for (int s = 0; s < CELL_SLOTS; s++) begin
          entry = rx_standby[p][s];
          rx_standby[p][s] = rx_active[p][s];
          rx_active[p][s] = entry;
          entry = tx_standby[p][s];
          tx_standby[p][s] = tx_active[p][s];
          tx_active[p][s] = entry;
        end
      end
      active_map = 1 - active_map;
      armed = 0;
    endfunction

    // active configuration, as far as it is known
    function slice_config active_config();
      slice_config cfg;
      cfg = new();
      for (int p = 0; p < PORTS; p++) begin
        /*verilator unroll_disable*/
        for (int s = 0; s < CELL_SLOTS; s++) begin
          cfg.rx_cal[p][s] = rx_active[p][s][6] ? rx_active[p][s][6:0] : 7'd0;
          cfg.tx_cal[p][s] = tx_active[p][s][6] ? tx_active[p][s][6:0] : 7'd0;
        end
      end
      for (int s = 0; s < CELL_SLOTS; s++) begin
        for (int e = 0; e < PORTS; e++) begin
          /*verilator unroll_disable*/
          cfg.map[s][e] = map_page[active_map][s][16*e +: 16];
        end
      end
      return cfg;
    endfunction

    function bit standby_write(int node, logic [15:0] address);
      if (node < PORTS) begin
        return (address < 16'h0100 || (address >= 16'h0200 && address < 16'h0300));
      end
      return node == TOP_NODE && address >= ADDR_MAP_STANDBY && address < ADDR_MAP_STANDBY + 16'h0400;
    endfunction

    function bit cal_slot_mapped(logic [15:0] address);
      return address[7:0] < CELL_SLOTS;
    endfunction

    // expected outcome and read data of a command
    function void predict(logic [1:0] kind, int node, logic [15:0] address, logic [31:0] data,
                          output outcome_kind outcome, output bit check_data, output logic [31:0] expected,
                          output logic [31:0] mask);
      outcome = EXPECT_DONE;
      check_data = 0;
      expected = '0;
      mask = '1;
      if (node > TOP_NODE) begin
        outcome = EXPECT_PASS;
        return;
      end

      // writes
      if (kind == KIND_WRITE) begin
        if (standby_write(node, address) && armed == 2) begin
          outcome = EXPECT_REFUSED;
        end else if (standby_write(node, address) && armed == 1) begin
          outcome = EXPECT_ANY;
        end else if (node < PORTS) begin
          if (address[15:8] == 8'h00 || address[15:8] == 8'h02) begin
            if (!cal_slot_mapped(address)) begin
              outcome = EXPECT_REFUSED;
            end else if (data[6] && data[5:0] >= CHANNELS) begin
              outcome = EXPECT_REFUSED;
            end
          end else begin
            outcome = EXPECT_REFUSED;
          end
        end else begin
          if (address == ADDR_PORT_ENABLE) begin
            outcome = EXPECT_DONE;
          end else if (address == ADDR_ARM) begin
            outcome = armed == 2 ? EXPECT_REFUSED : (armed == 1 ? EXPECT_ANY : EXPECT_DONE);
          end else if (address >= ADDR_MAP_STANDBY && address < ADDR_MAP_STANDBY + 16'h0400) begin
            if (armed == 0) begin
              outcome = EXPECT_DONE;
            end
          end else begin
            outcome = EXPECT_REFUSED;
          end
        end
        return;
      end

      // reads
      if (node < PORTS) begin
        int slot;
        slot = int'(address[7:0]);
        check_data = 1;
        case (address[15:8])
          8'h00: expected = cal_slot_mapped(address) ? 32'(rx_standby[node][slot]) : '0;
          8'h01: expected = cal_slot_mapped(address) ? 32'(rx_active[node][slot]) : '0;
          8'h02: expected = cal_slot_mapped(address) ? 32'(tx_standby[node][slot]) : '0;
          8'h03: expected = cal_slot_mapped(address) ? 32'(tx_active[node][slot]) : '0;
          8'h04: begin
            if (address == ADDR_CHANNELS) begin
              expected = 32'(CHANNELS);
            end else if (address > ADDR_CHANNELS) begin
              expected = '0;
            end else begin
              check_data = 0;
            end
          end
          default: expected = '0;
        endcase

        // a reset entry is invalid; its channel bits are not specified
        if (expected[7]) begin
          expected = '0;
          mask = ~32'h3f;
        end
      end else begin
        check_data = 1;
        if (address == ADDR_PORT_ENABLE) begin
          expected = 32'(port_enable);
        end else if (address >= ADDR_MAP_STANDBY && address < ADDR_MAP_STANDBY + 16'h0400) begin
          int slot;
          int w;
          slot = int'(address[9:2]);
          w = int'(address[1:0]);
          expected = map_page[standby_map()][slot][32*w +: 32];
          check_data = map_known[standby_map()][slot][w] && armed == 0;
        end else if (address >= ADDR_ARM && address <= ADDR_XBAR_INVALID) begin
          check_data = 0;
        end else begin
          expected = '0;
        end
      end
    endfunction

    // take a response into the model
    function void commit(logic [1:0] kind, int node, logic [15:0] address, logic [31:0] data, logic [1:0] response);
      if (kind != KIND_WRITE || response != KIND_DONE || node > TOP_NODE) begin
        return;
      end
      if (node < PORTS) begin
        int slot;
        slot = int'(address[7:0]);
        if (address[15:8] == 8'h00) begin
          rx_standby[node][slot] = {1'b0, data[6:0]};
        end else if (address[15:8] == 8'h02) begin
          tx_standby[node][slot] = {1'b0, data[6:0]};
        end
        return;
      end
      if (address == ADDR_PORT_ENABLE) begin
        port_enable = data[7:0];
      end else if (address == ADDR_ARM) begin
        armed = 1;
      end else if (address >= ADDR_MAP_STANDBY && address < ADDR_MAP_STANDBY + 16'h0400) begin
        int slot;
        int w;
        slot = int'(address[9:2]);
        w = int'(address[1:0]);
        if (w < 3) begin
          staging[w] = data;
          staging_known[w] = 1;
        end else begin
          for (int i = 0; i < 3; i++) begin
            map_page[standby_map()][slot][32*i +: 32] = staging[i];
            map_known[standby_map()][slot][i] = staging_known[i];
          end
          map_page[standby_map()][slot][127:96] = data;
          map_known[standby_map()][slot][3] = 1;
        end
      end
    endfunction
  endclass

  // whether a standby calendar entry must be written to reach the wanted one
  function automatic bit calendar_differs(logic [7:0] entry, logic [6:0] wanted);
    if (!entry[6] && !wanted[6]) begin
      return 0;
    end
    return entry[7] || entry[6:0] != wanted;
  endfunction

  // one ingress stream
  class source_stream;
    int port;
    int chan;
    int frame_length;
    real offer_ns[$];
    real loss_from_ns[$];
    real loss_to_ns[$];
    bit loss_counted[$];
    real drop_from_ns[$];
    real drop_to_ns[$];
    bit lost[int];
    longint lost_counted;
    real count_from_ns;

    function new(int port_number, int chan_number);
      port = port_number;
      chan = chan_number;
      frame_length = 1;
      lost_counted = 0;
      count_from_ns = 0.0;
    endfunction

    function bit is_sof(int seq);
      return (seq % frame_length) == 0;
    endfunction

    function int offered();
      return offer_ns.size();
    endfunction

    // whole words offered inside a window may be lost; counted ones must show in RX_OVERFLOW
    function void open_loss(real from_ns, bit counted);
      loss_from_ns.push_back(from_ns);
      loss_to_ns.push_back(1.0e30);
      loss_counted.push_back(counted);
    endfunction

    function void close_loss(real to_ns);
      foreach (loss_to_ns[i]) begin
        if (loss_to_ns[i] > to_ns) begin
          loss_to_ns[i] = to_ns;
        end
      end
    endfunction

    // words offered inside a drop window are lost uncounted and never delivered
    function void require_drop(real from_ns, real to_ns);
      drop_from_ns.push_back(from_ns);
      drop_to_ns.push_back(to_ns);
      loss_from_ns.push_back(from_ns);
      loss_to_ns.push_back(to_ns);
      loss_counted.push_back(0);
    endfunction

    function bit must_drop(int seq);
      foreach (drop_from_ns[i]) begin
        if (offer_ns[seq] >= drop_from_ns[i] && offer_ns[seq] < drop_to_ns[i]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // 0 not allowed, 1 counted loss, 2 uncounted loss
    function int loss_kind(int seq);
      int kind;
      kind = 0;
      foreach (loss_from_ns[i]) begin
        if (offer_ns[seq] >= loss_from_ns[i] && offer_ns[seq] < loss_to_ns[i]) begin
          kind = loss_counted[i] ? 1 : (kind == 0 ? 2 : kind);
        end
      end
      return kind;
    endfunction

    // record a lost word once, even when several egress channels see it
    function bit lose(int seq);
      int kind;
      kind = loss_kind(seq);
      if (kind == 0) begin
        return 0;
      end
      if (!lost.exists(seq)) begin
        lost[seq] = 1;
        if (kind == 1 && offer_ns[seq] >= count_from_ns) begin
          lost_counted++;
        end
      end
      return 1;
    endfunction
  endclass

  // one egress channel and its checking state
  class egress_stream;
    int port;
    int chan;
    int source_port;
    int source_chan;
    int slots;
    int slot_limit;
    stream_state state;
    int last_seq;
    longint words;
    longint tolerated;
    int first_sync;
    bit unseen_losses;
    bit hunt_source_gap;
    int resyncs;
    int mixed_since_gap;
    int align_low;
    int align_high;
    real allow_resync_ns;
    real resume_bound_ns;
    real off_deadline_ns;
    bit bound_pending;
    int pending_seq;
    // Cm and Cn tracking inside one synchronized stretch
    bit cn_started;
    int cn_last;
    int cm_last;
    real cn_last_ns;
    bit residue_known;
    int residue_base;
    int residue_low;
    int residue_high;
    // every change of Cm or Cn as delivered, for runs that predict Cm
    int cm_seen;
    int cn_seen;
    real last_ns;
    int cm_changes[$];
    real cm_change_ns[$];

    function new(int port_number, int chan_number);
      port = port_number;
      chan = chan_number;
      source_port = -1;
      source_chan = -1;
      slots = 0;
      slot_limit = 0;
      state = STATE_OFF;
      last_seq = -1;
      words = 0;
      tolerated = 0;
      first_sync = -1;
      unseen_losses = 0;
      hunt_source_gap = 0;
      resyncs = 0;
      mixed_since_gap = 0;
      align_low = 0;
      align_high = 0;
      allow_resync_ns = 0.0;
      resume_bound_ns = 0.0;
      off_deadline_ns = 0.0;
      bound_pending = 0;
      pending_seq = 0;
      cn_started = 0;
      cn_last = 0;
      cm_last = 0;
      cn_last_ns = 0.0;
      residue_known = 0;
      residue_base = 0;
      residue_low = 0;
      residue_high = 0;
      cm_seen = -1;
      cn_seen = -1;
      last_ns = 0.0;
    endfunction

    function string name();
      return $sformatf("egress %0d channel %0d", port, chan);
    endfunction
  endclass

  // stream checker: every delivered word against the offered streams and the routes
  class scoreboard;
    source_stream sources[PORTS][CHANNEL_IDS];
    egress_stream egress[PORTS][CHANNEL_IDS];
    real core_period_ns;
    real latency_limit_ns;
    longint port_words[PORTS];
    longint port_bytes[PORTS];
    bit port_live[PORTS];
    bit source_off[PORTS];
    longint resync_checks;

    function new(real period_ns);
      core_period_ns = period_ns;
      latency_limit_ns = 8.0 * SLOTS * period_ns;
      resync_checks = 0;
      for (int p = 0; p < PORTS; p++) begin
        /*verilator unroll_disable*/
        for (int c = 0; c < CHANNEL_IDS; c++) begin
          /*verilator unroll_disable*/
          sources[p][c] = new(p, c);
          egress[p][c] = new(p, c);
        end
        port_words[p] = 0;
        port_bytes[p] = 0;
        port_live[p] = 0;
        source_off[p] = 1;
      end
    endfunction

    function real period_ns();
      return SLOTS * core_period_ns;
    endfunction

    // framer side
    function void set_frame_length(int port, int chan, int frame_length);
      sources[port][chan].frame_length = frame_length;
    endfunction

    function void offer(int port, int chan, int seq, real time_ns);
      source_stream source;
      source = sources[port][chan];
      if (seq != source.offer_ns.size()) begin
        fail($sformatf("bench: port %0d channel %0d offered sequence %0d out of order", port, chan, seq));
      end
      source.offer_ns.push_back(time_ns);
    endfunction

    // routes of a new active configuration; a changed route restarts the channel's hunt
    function void set_routes(route_table routes, bit keep_limits);
      for (int e = 0; e < PORTS; e++) begin
        /*verilator unroll_disable*/
        for (int c = 0; c < CHANNEL_IDS; c++) begin
          egress_stream stream;
          int q;
          int k;
          /*verilator unroll_disable*/
          stream = egress[e][c];
          q = routes.source_port[e][c];
          k = routes.source_chan[e][c];
          if (q == -2) begin
            q = -1;
          end
          if (q != stream.source_port || k != stream.source_chan) begin
            if (port_live[e] && stream.state != STATE_HUNT) begin
              stream.state = STATE_HUNT;
              stream.last_seq = -1;
              stream.cn_started = 0;
            end
            stream.source_port = q;
            stream.source_chan = k;
          end
          stream.slots = routes.egress_slots[e][c];
          if (keep_limits) begin
            stream.slot_limit = stream.slot_limit > stream.slots ? stream.slot_limit : stream.slots;
          end else begin
            stream.slot_limit = stream.slots;
          end
        end
      end
    endfunction

    // egress port switched off: words may still come until the deadline
    function void egress_off(int port, real deadline_ns);
      port_live[port] = 0;
      for (int c = 0; c < CHANNEL_IDS; c++) begin
        /*verilator unroll_disable*/
        egress[port][c].off_deadline_ns = deadline_ns;
      end
    endfunction

    // egress port switched on: every channel waits for a frame start
    function void egress_on(int port, real issue_ns);
      port_live[port] = 1;
      for (int c = 0; c < CHANNEL_IDS; c++) begin
        egress_stream stream;
        /*verilator unroll_disable*/
        stream = egress[port][c];
        stream.state = STATE_HUNT;
        stream.last_seq = -1;
        stream.cn_started = 0;
        stream.bound_pending = 0;
        stream.hunt_source_gap = 0;
        stream.allow_resync_ns = issue_ns;
        stream.resume_bound_ns = 0.0;
      end
    endfunction

    // the on command came back: later frame starts must be delivered
    function void egress_on_confirmed(int port, real bound_ns);
      for (int c = 0; c < CHANNEL_IDS; c++) begin
        egress_stream stream;
        /*verilator unroll_disable*/
        stream = egress[port][c];
        if ((stream.state == STATE_HUNT || stream.bound_pending) && stream.source_port >= 0 && !source_off[stream.source_port]) begin
          stream.resume_bound_ns = bound_ns;
          check_resync_bound(stream);
        end
      end
    endfunction

    // an ingress port stops and loses bytes: its egress channels may see a torn word
    function void source_disturbed(int port);
      source_off[port] = 1;
      for (int e = 0; e < PORTS; e++) begin
        for (int c = 0; c < CHANNEL_IDS; c++) begin
          egress_stream stream;
          /*verilator unroll_disable*/
          stream = egress[e][c];
          if (stream.source_port != port) begin
            continue;
          end
          if (stream.state == STATE_SYNC) begin
            stream.state = STATE_LOOSE_BYTES;
            stream.align_high++;
          end
          if (stream.state == STATE_HUNT) begin
            stream.resume_bound_ns = 0.0;
            stream.bound_pending = 0;
            stream.hunt_source_gap = 1;
            stream.allow_resync_ns = 1.0e30;
          end
          if (stream.state == STATE_LOOSE_BYTES) begin
            stream.allow_resync_ns = 1.0e30;
            stream.resume_bound_ns = 0.0;
            stream.bound_pending = 0;
            stream.mixed_since_gap = 0;
            stream.cn_started = 0;
          end
        end
      end
    endfunction

    // whole words of every channel of a port may be lost from now on
    function void open_loss(int port, real from_ns, bit counted);
      for (int c = 0; c < CHANNEL_IDS; c++) begin
        /*verilator unroll_disable*/
        sources[port][c].open_loss(from_ns, counted);
      end
    endfunction

    // rst_rx clears RX_OVERFLOW, so only later losses count
    function void rx_counters_reset(int port, real time_ns);
      for (int c = 0; c < CHANNEL_IDS; c++) begin
        /*verilator unroll_disable*/
        sources[port][c].count_from_ns = time_ns;
        sources[port][c].lost_counted = 0;
      end
    endfunction

    function void close_loss(int port, real to_ns);
      for (int c = 0; c < CHANNEL_IDS; c++) begin
        /*verilator unroll_disable*/
        sources[port][c].close_loss(to_ns);
      end
    endfunction

    // words of a port offered in this window must be dropped
    function void require_drop(int port, real from_ns, real to_ns);
      for (int c = 0; c < CHANNEL_IDS; c++) begin
        /*verilator unroll_disable*/
        sources[port][c].require_drop(from_ns, to_ns);
      end
    endfunction

    // the ingress port resumes; frame starts offered after issue_ns may end the disturbance
    function void source_resumed(int port, real issue_ns);
      source_off[port] = 0;
      for (int e = 0; e < PORTS; e++) begin
        /*verilator unroll_disable*/
        for (int c = 0; c < CHANNEL_IDS; c++) begin
          egress_stream stream;
          /*verilator unroll_disable*/
          stream = egress[e][c];
          if (stream.source_port == port && (stream.state == STATE_LOOSE_BYTES || stream.state == STATE_HUNT)) begin
            stream.allow_resync_ns = issue_ns;
          end
        end
      end
    endfunction

    function void source_resume_confirmed(int port, real bound_ns);
      for (int e = 0; e < PORTS; e++) begin
        /*verilator unroll_disable*/
        for (int c = 0; c < CHANNEL_IDS; c++) begin
          egress_stream stream;
          /*verilator unroll_disable*/
          stream = egress[e][c];
          if (stream.source_port == port
              && (stream.state == STATE_LOOSE_BYTES || stream.state == STATE_HUNT || stream.bound_pending)) begin
            stream.resume_bound_ns = bound_ns > stream.resume_bound_ns ? bound_ns : stream.resume_bound_ns;
            check_resync_bound(stream);
          end
        end
      end
    endfunction

    // rst_core_n: every egress port stops within the grace time, and the counters clear
    function void core_reset(real deadline_ns);
      for (int e = 0; e < PORTS; e++) begin
        /*verilator unroll_disable*/
        egress_off(e, deadline_ns);
        source_off[e] = 1;
        for (int c = 0; c < CHANNEL_IDS; c++) begin
          /*verilator unroll_disable*/
          egress[e][c].align_low = 0;
          egress[e][c].align_high = 0;
        end
      end
    endfunction

    // bounds on TX_ALIGN_ERRORS of one egress port
    function void alignment_bounds(int port, output int low, output int high);
      low = 0;
      high = 0;
      for (int c = 0; c < CHANNEL_IDS; c++) begin
        /*verilator unroll_disable*/
        low += egress[port][c].align_low;
        high += egress[port][c].align_high;
      end
    endfunction

    // A channel that resynchronizes at frame F must not have skipped frame F-1 when F-1 started after the bound
    function void check_resync_bound(egress_stream stream);
      source_stream source;
      int previous;
      if (!stream.bound_pending || stream.resume_bound_ns == 0.0) begin
        return;
      end
      source = sources[stream.source_port][stream.source_chan];
      previous = stream.pending_seq - source.frame_length;
      stream.bound_pending = 0;
      resync_checks++;
      if (previous >= 0 && source.offer_ns[previous] > stream.resume_bound_ns && source.lose(previous)) begin
        stream.unseen_losses = 1;
      end else if (previous >= 0 && source.offer_ns[previous] > stream.resume_bound_ns) begin
        fail($sformatf("%s started at frame %0d, but frame %0d was offered at %0.1f ns, after the start bound %0.1f ns",
                       stream.name(), stream.pending_seq / source.frame_length, previous / source.frame_length,
                       source.offer_ns[previous], stream.resume_bound_ns));
      end
    endfunction

    function void enter_sync(egress_stream stream, int seq);
      if (stream.state == STATE_LOOSE_BYTES && stream.mixed_since_gap > 0) begin
        stream.align_low++;
      end
      if (stream.first_sync < 0) begin
        stream.first_sync = seq;
      end
      stream.state = STATE_SYNC;
      stream.last_seq = seq;
      stream.resyncs++;
      stream.bound_pending = 1;
      stream.pending_seq = seq;
      stream.cn_started = 0;
      stream.mixed_since_gap = 0;
      check_resync_bound(stream);
    endfunction

    // Cm and Cn against the channel's slots and the words delivered
    function void check_justification(egress_stream stream, int cm, int cn, real time_ns);
      int delta;
      int elapsed;
      int residue;
      int spread;
      if (cm > CELL_PAYLOAD * stream.slot_limit) begin
        fail($sformatf("%s tx_cm %0d above 14 x %0d slots", stream.name(), cm, stream.slot_limit));
      end
      if (stream.state != STATE_SYNC) begin
        stream.cn_started = 0;
        return;
      end
      if (!stream.cn_started) begin
        stream.cn_started = 1;
        stream.residue_known = 0;
        stream.cn_last = cn;
        stream.cm_last = cm;
        stream.cn_last_ns = time_ns;
        return;
      end
      if (cn == stream.cn_last && cm == stream.cm_last) begin
        stream.cn_last_ns = time_ns;
        return;
      end

      // Two words less than a period apart have at most one boundary between them, so Cn
      // then rose by exactly the new Cm
      delta = (cn - stream.cn_last) & 16'hffff;
      if (time_ns - stream.cn_last_ns < period_ns() + 0.01 * core_period_ns) begin
        if (delta != cm) begin
          fail($sformatf("%s tx_cn went from %0d to %0d across one period boundary, but tx_cm is %0d",
                         stream.name(), stream.cn_last, cn, cm));
        end
      end else begin
        elapsed = int'((time_ns - stream.cn_last_ns) / period_ns()) + 1;
        if (delta < cm || delta > cm + CELL_PAYLOAD * stream.slot_limit * (elapsed - 1)) begin
          fail($sformatf("%s tx_cn rose by %0d with tx_cm %0d in at most %0d periods of %0d slots",
                         stream.name(), delta, cm, elapsed, stream.slot_limit));
        end
      end
      stream.cn_last = cn;
      stream.cm_last = cm;
      stream.cn_last_ns = time_ns;

      // This is the channel's first word after a boundary, so every earlier word left before Cn
      // was latched. Cn less the bytes of those words is then the partial word in the ring plus
      // a constant, which stays within one word.
      residue = (cn - WORD_BYTES * int'(stream.words - 1)) & 16'hffff;
      if (!stream.residue_known) begin
        stream.residue_known = 1;
        stream.residue_base = residue;
        stream.residue_low = 0;
        stream.residue_high = 0;
        return;
      end
      spread = ((residue - stream.residue_base + 32768) & 16'hffff) - 32768;
      stream.residue_low = spread < stream.residue_low ? spread : stream.residue_low;
      stream.residue_high = spread > stream.residue_high ? spread : stream.residue_high;
      if (stream.residue_high - stream.residue_low >= WORD_BYTES) begin
        fail($sformatf("%s tx_cn %0d after %0d words leaves %0d to %0d bytes in the ring, more than a word apart",
                       stream.name(), cn, stream.words - 1, stream.residue_low, stream.residue_high));
        stream.cn_started = 0;
      end
    endfunction

    // one delivered word
    function void deliver(int port, int chan, bit sof, logic [255:0] data, int cm, int cn, real time_ns);
      egress_stream stream;
      source_stream source;
      bit intact;
      int word_port;
      int word_chan;
      int seq;
      stream = egress[port][chan];
      port_words[port]++;
      port_bytes[port] += WORD_BYTES;
      stream.words++;
      if (cm != stream.cm_seen || cn != stream.cn_seen) begin
        stream.cm_changes.push_back(cm);
        stream.cm_change_ns.push_back(time_ns);
      end
      stream.cm_seen = cm;
      stream.cn_seen = cn;
      stream.last_ns = time_ns;

      // port off or channel not routed
      if (!port_live[port] && time_ns > stream.off_deadline_ns) begin
        fail($sformatf("%s delivered a word while its port is off", stream.name()));
        return;
      end
      if (stream.source_port < 0) begin
        fail($sformatf("%s delivered a word but no ingress channel feeds it", stream.name()));
        return;
      end
      source = sources[stream.source_port][stream.source_chan];

      // identity of the word
      intact = payload::decode_word(data, word_port, word_chan, seq);
      if (intact) begin
        if (word_port != stream.source_port || word_chan != stream.source_chan) begin
          fail($sformatf("%s delivered a word of port %0d channel %0d, but is fed by port %0d channel %0d",
                         stream.name(), word_port, word_chan, stream.source_port, stream.source_chan));
          return;
        end
        if (seq >= source.offered()) begin
          fail($sformatf("%s delivered word %0d, which was never offered", stream.name(), seq));
          return;
        end
        if (source.must_drop(seq)) begin
          fail($sformatf("%s delivered word %0d, offered at %0.1f ns, which the ingress port must drop",
                         stream.name(), seq, source.offer_ns[seq]));
          return;
        end
        if (sof != source.is_sof(seq)) begin
          fail($sformatf("%s word %0d has tx_sof %0d, expected %0d", stream.name(), seq, sof, source.is_sof(seq)));
        end
        if (time_ns - source.offer_ns[seq] > latency_limit_ns) begin
          fail($sformatf("%s word %0d offered at %0.1f ns came %0.1f ns later, above the %0.1f ns limit",
                         stream.name(), seq, source.offer_ns[seq], time_ns - source.offer_ns[seq], latency_limit_ns));
        end
      end

      case (stream.state)
        STATE_HUNT: begin
          if (!intact || !sof) begin
            fail($sformatf("%s first word after start is not a whole frame start (intact %0d, tx_sof %0d)", stream.name(), intact, sof));
            return;
          end

          // A frame that started before its source went off may still arrive, and is cut short
          if (stream.hunt_source_gap && source.offer_ns[seq] <= stream.allow_resync_ns) begin
            stream.state = STATE_LOOSE_BYTES;
            stream.last_seq = seq;
            stream.align_high++;
            stream.mixed_since_gap = 0;
          end else begin
            enter_sync(stream, seq);
          end
        end
        STATE_SYNC: begin
          if (!intact) begin
            fail($sformatf("%s delivered a corrupt word after word %0d", stream.name(), stream.last_seq));
            return;
          end
          if (seq <= stream.last_seq) begin
            fail($sformatf("%s delivered word %0d again or out of order after word %0d", stream.name(), seq, stream.last_seq));
            return;
          end
          for (int missing = stream.last_seq + 1; missing < seq; missing++) begin
            if (!source.lose(missing)) begin
              fail($sformatf("%s lost word %0d (delivered word %0d after word %0d)", stream.name(), missing, seq, stream.last_seq));
              break;
            end
          end
          stream.last_seq = seq;
        end
        STATE_LOOSE_BYTES: begin
          if (!intact) begin
            stream.tolerated++;
            stream.mixed_since_gap++;
          end else begin
            if (seq <= stream.last_seq) begin
              fail($sformatf("%s delivered word %0d again or out of order after %0d", stream.name(), seq, stream.last_seq));
              return;
            end
            stream.last_seq = seq;
            if (sof && source.offer_ns[seq] > stream.allow_resync_ns) begin
              enter_sync(stream, seq);
            end else begin
              stream.tolerated++;
            end
          end
        end
        default: ;
      endcase
      check_justification(stream, cm, cn, time_ns);
    endfunction

    // after the framers stopped and the slice drained: everything offered has arrived
    function void check_drained(int port);
      for (int c = 0; c < CHANNEL_IDS; c++) begin
        egress_stream stream;
        source_stream source;
        stream = egress[port][c];
        if (stream.source_port < 0 || !port_live[port]) begin
          continue;
        end
        source = sources[stream.source_port][stream.source_chan];
        if (source.offered() == 0) begin
          continue;
        end
        if (stream.state != STATE_SYNC) begin
          fail($sformatf("%s never resynchronized (state %s, last word %0d of %0d offered)",
                         stream.name(), stream.state.name(), stream.last_seq, source.offered()));
        end else if (stream.last_seq != source.offered() - 1) begin
          fail($sformatf("%s delivered up to word %0d, but %0d words were offered", stream.name(), stream.last_seq, source.offered()));
        end
        if (stream.bound_pending) begin
          fail($sformatf("%s start bound was never confirmed", stream.name()));
        end
      end
    endfunction

    // progress of every port that carried traffic
    function void summary();
      for (int p = 0; p < PORTS; p++) begin
        longint offered;
        longint counted;
        longint lost;
        longint torn;
        int resyncs;
        /*verilator unroll_disable*/
        offered = 0;
        counted = 0;
        lost = 0;
        torn = 0;
        resyncs = 0;
        for (int c = 0; c < CHANNEL_IDS; c++) begin
          /*verilator unroll_disable*/
          offered += sources[p][c].offered();
          counted += sources[p][c].lost_counted;
          lost += sources[p][c].lost.size();
          torn += egress[p][c].tolerated;
          resyncs += egress[p][c].resyncs;
        end
        if (offered > 0 || port_words[p] > 0) begin
          note($sformatf("port %0d: rx %0d words offered, %0d lost (%0d as overflow); tx %0d words, %0d starts, %0d torn",
                         p, offered, lost, counted, port_words[p], resyncs, torn));
        end
      end
    endfunction

    // lost words that RX_OVERFLOW must count, and whether every loss could be seen
    function longint counted_losses(int port, output bit complete);
      longint total;
      total = 0;
      complete = 1;
      for (int c = 0; c < CHANNEL_IDS; c++) begin
        /*verilator unroll_disable*/
        total += sources[port][c].lost_counted;
      end
      for (int e = 0; e < PORTS; e++) begin
        for (int c = 0; c < CHANNEL_IDS; c++) begin
          /*verilator unroll_disable*/
          if (egress[e][c].source_port == port
              && (egress[e][c].first_sync > 0 || egress[e][c].resyncs > 1 || egress[e][c].unseen_losses)) begin
            complete = 0;
          end
        end
      end
      return total;
    endfunction
  endclass

  // Cm schedule of one ingress channel whose words arrive in bursts between its sample and its
  // first slot, so that each burst is seen whole by the next sample and by the next period's cells
  class schedule_model;
    int slots;
    int waiting;
    int outside;
    int cm;
    bit history;

    function new(int slot_count, int first_cm);
      slots = slot_count;
      waiting = 0;
      outside = 0;
      cm = first_cm;
      history = 1;
    endfunction

    // a burst, then the next period's cells and sample; gives the bytes that the period carries
    function int step(int burst);
      int room;
      int enter;
      int held_before;
      int sent;
      int remaining;
      int remaining_words;
      int accepted;
      bit blocked;
      bit full;

      // the burst fills the residue's free word slots and the rest waits ahead of it
      room = 3 - (waiting + WORD_BYTES - 1) / WORD_BYTES;
      enter = burst < room ? burst : room;
      outside += burst - enter;
      waiting += WORD_BYTES * enter;
      blocked = outside > 0;
      held_before = outside;

      // Cells take Cm bytes or what waits; words ahead of the residue move in as it drains
      sent = waiting + WORD_BYTES * outside;
      sent = cm < sent ? cm : sent;
      remaining = waiting + WORD_BYTES * outside - sent;
      remaining_words = (remaining + WORD_BYTES - 1) / WORD_BYTES;
      outside = remaining_words > 3 ? remaining_words - 3 : 0;
      waiting = remaining - WORD_BYTES * outside;
      accepted = enter + held_before - outside;

      // the sample sets the Cm of the period after
      full = blocked || !history || accepted == 0;
      cm = full ? CELL_PAYLOAD * slots : WORD_BYTES * accepted + waiting + WORD_BYTES;
      cm = cm > CELL_PAYLOAD * slots ? CELL_PAYLOAD * slots : cm;
      history = accepted != 0;
      return sent;
    endfunction
  endclass

  // traffic settings of one framer; rates and duty in units of 2^-24 words a cycle
  class framer_control;
    bit running;
    bit random_order;
    int run_words;
    longint duty;
    longint rate[CHANNEL_IDS];
    bit active[CHANNEL_IDS];
    int bad_channel;
    int bad_words;
    int forced[$];
    longint offered;
    longint offered_bad;
    longint cycles;

    function new();
      running = 0;
      random_order = 0;
      run_words = 1;
      duty = 0;
      for (int c = 0; c < CHANNEL_IDS; c++) begin
        rate[c] = 0;
        active[c] = 0;
      end
      bad_channel = 0;
      bad_words = 0;
      offered = 0;
      offered_bad = 0;
      cycles = 0;
    endfunction

    function void set_channel(int chan, real words_per_cycle);
      rate[chan] = longint'(words_per_cycle * 16777216.0);
      active[chan] = words_per_cycle > 0.0;
    endfunction

    function void set_duty(real share);
      duty = longint'(share * 16777216.0);
    endfunction

    function void clear_channels();
      for (int c = 0; c < CHANNEL_IDS; c++) begin
        /*verilator unroll_disable*/
        rate[c] = 0;
        active[c] = 0;
      end
    endfunction
  endclass

  // one ring access and its outcome
  class ring_command;
    logic [1:0] kind;
    int node;
    logic [15:0] address;
    logic [31:0] data;
    int tag;
    outcome_kind outcome;
    bit preset_outcome;
    bit check_data;
    logic [31:0] expected;
    logic [31:0] mask;
    bit check_unchanged;
    bit retry;
    int retries;
    int bound;
    bit burst;
    longint issued_cycle;
    bit done;
    logic [1:0] response;
    logic [31:0] response_data;
    int latency;

    function new(logic [1:0] command_kind, int command_node, logic [15:0] command_address, logic [31:0] command_data);
      kind = command_kind;
      node = command_node;
      address = command_address;
      data = command_data;
      tag = 0;
      outcome = EXPECT_DONE;
      preset_outcome = 0;
      check_data = 0;
      expected = '0;
      mask = '1;
      check_unchanged = 0;
      retry = 0;
      retries = 0;
      bound = -1;
      burst = 0;
      issued_cycle = 0;
      done = 0;
      response = '0;
      response_data = '0;
      latency = 0;
    endfunction

    function void expect_outcome(outcome_kind wanted);
      outcome = wanted;
      preset_outcome = 1;
    endfunction

    function logic [63:0] word();
      return ring_word(kind, node, tag, address, data);
    endfunction

    function string name();
      string what;
      what = kind == KIND_WRITE ? "write" : "read";
      return $sformatf("%s node %0d address 0x%04h", what, node, address);
    endfunction
  endclass

  // shared instances
  scoreboard board;
  register_model registers;
  framer_control framers[PORTS];

endpackage
