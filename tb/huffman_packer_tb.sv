// =============================================================================
// huffman_packer_tb.sv: self-checking testbench of the packer
// =============================================================================

`timescale 1ns/1ps

module huffman_packer_tb;

  parameter int LANES = 12;

  localparam int PAGE_LITERALS  = 4096;
  localparam int BEATS          = (PAGE_LITERALS + LANES - 1) / LANES;
  localparam int LAST_LANES     = ((PAGE_LITERALS - 1) % LANES) + 1;
  localparam int TABLE_WORDS    = 256;
  localparam int MAX_PAGES      = 32;
  localparam int MAX_LOADS      = 4;
  localparam int MAX_SLOTS      = 64;
  localparam int MAX_EXPECT     = 4096;
  localparam int NO_ALT         = 16'hFFFF;
  localparam int WATCHDOG_NS    = 100000;
  localparam int LOG_CYCLES     = 1 << 17;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic                 clk         = 1'b0;
  logic                 rst_n       = 1'b0;
  logic [8*LANES-1:0]   lit_data    = '0;
  logic                 lit_valid   = 1'b0;
  wire                  lit_ready;
  logic [31:0]          tbl_data    = '0;
  logic                 tbl_valid   = 1'b0;
  wire                  tbl_ready;
  wire  [127:0]         pk_tdata;
  wire                  pk_tvalid;
  wire                  pk_tlast;
  logic                 pk_tready   = 1'b1;
  logic                 ring_clk    = 1'b0;
  logic                 ring_rst_n  = 1'b0;
  logic                 ring_si     = 1'b0;
  logic                 ring_shift  = 1'b0;
  logic                 ring_update = 1'b0;
  wire                  ring_so;
  logic                 scan_en     = 1'b0;
  logic [15:0]          scan_in     = '0;
  wire  [15:0]          scan_out;

  huffman_packer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .lit_data    (lit_data),
    .lit_valid   (lit_valid),
    .lit_ready   (lit_ready),
    .tbl_data    (tbl_data),
    .tbl_valid   (tbl_valid),
    .tbl_ready   (tbl_ready),
    .pk_tdata    (pk_tdata),
    .pk_tvalid   (pk_tvalid),
    .pk_tlast    (pk_tlast),
    .pk_tready   (pk_tready),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_si     (ring_si),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_so     (ring_so),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run options and case files
  // ---------------------------------------------------------------------------

  real          period_ns = 0.943;
  real          quarter_ns;
  longint       period_ps;
  longint       ring_period_ps = 10000;
  longint       ring_start_ps  = 3300;
  longint       ring_swing     = 0;
  longint       ring_longest_ps;
  string        test_name = "workload";
  int           seed = 1;
  string        case_dir;

  logic [127:0] literal_mem [0:MAX_PAGES*256-1];
  logic [31:0]  table_mem   [0:MAX_LOADS*256-1];
  logic [63:0]  slot_mem    [0:MAX_SLOTS-1];
  logic [128:0] expect_mem  [0:MAX_EXPECT-1];

  int           errors = 0;
  longint       cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Random streams
  // ---------------------------------------------------------------------------

  logic [31:0] random_state [0:3];

  function automatic logic [31:0] random_next(int stream);
    logic [31:0] value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return value;
  endfunction

  function automatic bit chance(int stream, int percent);
    return (random_next(stream) % 100) < percent;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_next(stream) % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Half periods are whole picoseconds, so every simulator places the edges
  // alike, and the bench takes edge times from this schedule.
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns    = $floor(period_ns * 500.0) / 1000.0;
    quarter_ns = $floor(period_ns * 250.0) / 1000.0;
    period_ps  = longint'(period_ns * 1000.0);
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Ring cycle after posedge number edge_number. With a swing of N, the ring
  // clock runs N cycles at its period, N cycles 1% fast, N at its period and
  // N 1% slow, and so on, so that its edges drift both ways across clk.
  function automatic longint ring_cycle_ps(longint edge_number);
    if (ring_swing <= 0)
      return ring_period_ps;
    case ((edge_number / ring_swing) % 4)
      1:       return ring_period_ps - ring_period_ps / 100;
      3:       return ring_period_ps + ring_period_ps / 100;
      default: return ring_period_ps;
    endcase
  endfunction

  initial begin
    string  phase;
    int     phase_seed;
    longint generated;
    longint length_ps;
    void'($value$plusargs("ring_period_ps=%d", ring_period_ps));
    void'($value$plusargs("ring_phase_ps=%d", ring_start_ps));
    void'($value$plusargs("ring_swing=%d", ring_swing));
    if ($value$plusargs("ring_phase=%s", phase) && phase == "random") begin
      longint mixed;
      phase_seed = 1;
      void'($value$plusargs("seed=%d", phase_seed));
      mixed = (longint'(phase_seed) * 64'd6364136223846793005 + 64'd1442695040888963407) >>> 33;
      ring_start_ps = 1000 + (mixed % ring_period_ps);
    end
    ring_longest_ps = ring_period_ps + ((ring_swing > 0) ? ring_period_ps / 100 : 0);
    generated = 0;
    #(real'(ring_start_ps) / 1000.0);
    forever begin
      ring_clk = 1'b1;
      generated++;
      length_ps = ring_cycle_ps(generated);
      #(real'(length_ps / 2) / 1000.0);
      ring_clk = 1'b0;
      #(real'(length_ps - length_ps / 2) / 1000.0);
    end
  end

  // The first step moves off a ring edge that may coincide with a core edge.
  task automatic tick(int count);
    #0.001;
    repeat (count) @(posedge clk);
    #(quarter_ns);
  endtask

  task automatic ring_tick(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  function automatic int slot_start(int slot);
    return int'(slot_mem[slot][15:0]);
  endfunction

  function automatic int slot_page(int slot);
    return int'(slot_mem[slot][31:16]);
  endfunction

  function automatic int slot_alt(int slot);
    return int'(slot_mem[slot][47:32]);
  endfunction

  function automatic logic [7:0] slot_filler(int slot);
    return slot_mem[slot][55:48];
  endfunction

  function automatic bit slot_table(int slot);
    return slot_mem[slot][56];
  endfunction

  // No beat completes both halves, whichever outcome the slot takes.
  function automatic bit slot_quiet(int slot);
    return slot_mem[slot][58];
  endfunction

  function automatic logic [7:0] page_literal(int slot, int index);
    logic [127:0] word;
    word = literal_mem[slot_page(slot) * 256 + index / 16];
    return word[8 * (index % 16) +: 8];
  endfunction

  function automatic logic [8*LANES-1:0] beat_data(int slot, int beat);
    logic [8*LANES-1:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      int index;
      index = beat * LANES + lane;
      data[8 * lane +: 8] = (index < PAGE_LITERALS) ? page_literal(slot, index) : slot_filler(slot);
    end
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Literal driver
  // ---------------------------------------------------------------------------

  int lit_queue [$];
  int lit_current     = -1;
  int lit_beat        = 0;
  int lit_gap_percent = 0;
  bit lit_hold        = 1'b0;
  bit lit_drop        = 1'b0;
  int lit_gap_last    = 0;
  int lit_gap_taken   = 0;
  int drive_slot      = -1;
  int drive_beat      = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (lit_drop) begin
        lit_current = -1;
        lit_beat    = 0;
        lit_drop    = 1'b0;
      end
      if (lit_current < 0 && lit_queue.size() > 0 && !lit_hold) begin
        lit_current   = lit_queue.pop_front();
        lit_beat      = 0;
        lit_gap_taken = 0;
      end
      if (lit_current >= 0 && lit_beat == BEATS - 1 && lit_gap_taken < lit_gap_last) begin
        lit_gap_taken++;
        lit_valid = 1'b0;
      end else if (lit_current < 0 || (lit_gap_percent > 0 && chance(0, lit_gap_percent))) begin
        lit_valid = 1'b0;
        for (int lane = 0; lane < LANES; lane++)
          lit_data[8 * lane +: 8] = random_next(0);
      end else begin
        lit_valid  = 1'b1;
        lit_data   = beat_data(lit_current, lit_beat);
        drive_slot = lit_current;
        drive_beat = lit_beat;
      end
      if (lit_valid && lit_ready === 1'b1) begin
        lit_beat++;
        if (lit_beat == BEATS)
          lit_current = -1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Table driver
  // ---------------------------------------------------------------------------

  int tbl_load        = -1;
  int tbl_word        = 0;
  int tbl_stop        = TABLE_WORDS;
  int tbl_gap_percent = 0;
  int tbl_chain       = -1;
  int tbl_gap_last    = 0;
  int tbl_gap_taken   = 0;
  int drive_word      = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (tbl_word == 0)
        tbl_gap_taken = 0;
      if (tbl_load >= 0 && tbl_word == TABLE_WORDS - 1 && tbl_gap_taken < tbl_gap_last) begin
        tbl_gap_taken++;
        tbl_valid = 1'b0;
      end else if (tbl_load >= 0 && tbl_word < tbl_stop && !(tbl_gap_percent > 0 && chance(1, tbl_gap_percent))) begin
        tbl_valid  = 1'b1;
        tbl_data   = table_mem[tbl_load * TABLE_WORDS + tbl_word];
        drive_word = tbl_word;
      end else begin
        tbl_valid = 1'b0;
        tbl_data  = random_next(1);
      end
      if (tbl_valid && tbl_ready === 1'b1) begin
        tbl_word++;
        if (tbl_word == TABLE_WORDS) begin
          tbl_load  = tbl_chain;
          tbl_chain = -1;
          if (tbl_load >= 0)
            tbl_word = 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output ready driver
  // ---------------------------------------------------------------------------

  int out_stall_percent = 0;
  bit out_hold          = 1'b0;
  bit long_stalls       = 1'b0;
  int long_stall_count  = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (long_stalls) begin
        if (long_stall_count > 0)
          long_stall_count--;
        else if (random_next(2) % 1000 == 0)
          long_stall_count = random_range(2, 100, 700);
      end else begin
        long_stall_count = 0;
      end
      if (out_hold || long_stall_count > 0)
        pk_tready = 1'b0;
      else if (out_stall_percent > 0)
        pk_tready = !chance(2, out_stall_percent);
      else
        pk_tready = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Core monitor and scoreboard
  // ---------------------------------------------------------------------------

  int           expected_queue [$];
  longint       stall_cycles [$];
  longint       first_beat_cycle [$];
  int           page_doubles [$];

  bit           armed                    = 1'b0;
  longint       update_cycle             = 0;
  int           reset_low                = 0;
  logic [5:0]   reset_seen               = '0;
  bit           blocked                  = 1'b0;
  longint       reset_fall               = -100;
  longint       reset_rise               = -100;
  bit           ports_low_pending        = 1'b0;
  bit           ports_high_pending       = 1'b0;
  bit           tlast_clear              = 1'b0;
  bit           keep_enabled             = 1'b0;
  longint       first_word_after_reset   = -1;
  longint       first_beat_after_reset   = -1;
  bit           lit_ready_prev           = 1'b0;
  bit           out_pending              = 1'b0;
  bit           out_steady               = 1'b0;
  logic [128:0] out_held;
  longint       edge_ps                  = 0;
  logic [5:0]   port_log [0:LOG_CYCLES-1];

  int           input_slot               = -1;
  int           input_beat               = 0;
  longint       input_offset             = 0;
  bit           input_checked            = 1'b0;
  int           input_doubles            = 0;
  int           pages_accepted           = 0;
  int           pages_since_reset        = 0;
  longint       gap_unknown_until        = -1;
  int           table_count              = 0;
  logic [31:0]  table_copy [0:255];

  int           out_word                 = 0;
  int           out_base                 = 0;
  int           out_slot                 = -1;
  int           out_words                = 0;
  int           out_length               = 0;
  int           packets_done             = 0;
  int           slot_variant [0:MAX_SLOTS-1];
  longint       slot_first   [0:MAX_SLOTS-1];
  longint       slot_last    [0:MAX_SLOTS-1];
  longint       slot_last_start [0:MAX_SLOTS-1];
  bit           slot_packet  [0:MAX_SLOTS-1];

  // Output entries since the last core reset: headers and payload words
  int           entries_done             = 0;
  int           entries_before [0:1];
  int           header_entry             = 0;
  int           packet_last_entry [$];

  // Settings that the core holds, as seen from the ports: 1, 0 or -1 when
  // the bench cannot tell
  int           held_enable              = 0;
  int           held_pending             = 0;
  logic [2:0]   held_value               = 3'b000;
  int           enable_after [0:1]       = '{0, 0};
  int           pending_after [0:1]      = '{0, 0};
  bit           beat_taken_prev          = 1'b0;
  bit           word_taken_prev          = 1'b0;
  bit           page_quiet_prev          = 1'b0;
  bit           recapture_possible       = 1'b0;
  longint       last_sample_cycle        = -1;
  longint       last_capture_cycle       = -1;
  int           boundary_checks          = 0;
  int           boundary_low_checks      = 0;
  int           table_checks             = 0;
  int           sweep_hits [0:7];

  // Transfer of one update: 1 taken on the ring, 2 request raised, 3 request
  // sampled by the core
  int           transfer_state           = 0;
  logic [2:0]   transfer_value           = 3'b000;
  longint       transfer_request_ps      = 0;
  longint       transfer_capture         = -1;
  longint       busy_until_ps            = 0;

  function automatic int code_size(logic [7:0] literal, bit table_select);
    logic [3:0] size;
    size = table_select ? table_copy[literal][30:27] : table_copy[literal][14:11];
    return (size > 4'd11) ? 0 : int'(size);
  endfunction

  function automatic int beat_size(logic [8*LANES-1:0] data, int lanes, bit table_select);
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (lane < lanes)
        total += code_size(data[8 * lane +: 8], table_select);
    return total;
  endfunction

  function automatic void flush_core();
    expected_queue.delete();
    stall_cycles.delete();
    input_slot  = -1;
    input_beat  = 0;
    table_count = 0;
    out_word    = 0;
    out_slot    = -1;
    out_pending = 1'b0;
    out_steady  = 1'b0;
    pages_since_reset = 0;
    entries_done      = 0;
    entries_before    = '{0, 0};
    packet_last_entry.delete();
  endfunction

  function automatic void settings_unknown();
    held_enable  = -1;
    held_pending = -1;
  endfunction

  function automatic string signed_text(longint value);
    return (value < 0) ? $sformatf("- %0d", -value) : $sformatf("+ %0d", value);
  endfunction

  function automatic longint latest(longint first, longint second);
    return (first > second) ? first : second;
  endfunction

  function automatic void take_beat();
    int lanes;
    int size;
    if (drive_beat != input_beat)
      fail($sformatf("beat %0d of slot %0d accepted where the packer counts beat %0d",
                     drive_beat, drive_slot, input_beat));
    if (input_beat == 0) begin
      input_slot     = drive_slot;
      input_offset   = 0;
      input_doubles  = 0;
      input_checked  = (slot_alt(drive_slot) == NO_ALT) || slot_quiet(drive_slot);
      expected_queue.push_back(drive_slot);
      first_beat_cycle.push_back(cycle);
      slot_first[drive_slot] = cycle;
      pages_accepted++;
      pages_since_reset++;
      if (table_count != 0)
        fail($sformatf("first beat of slot %0d accepted with a table load at word %0d", drive_slot, table_count));
    end
    lanes = (input_beat == BEATS - 1) ? LAST_LANES : LANES;
    if (input_beat == BEATS - 1)
      slot_last_start[input_slot] = input_offset;
    size  = beat_size(lit_data, lanes, slot_table(input_slot));
    if ((input_offset % 128) + size >= 256) begin
      input_doubles++;
      if (input_checked)
        stall_cycles.push_back(cycle + 6);
    end
    if (!input_checked)
      gap_unknown_until = cycle + 6;
    input_offset += size;
    input_beat++;
    if (input_beat == BEATS) begin
      page_doubles.push_back(input_doubles);
      slot_last[input_slot] = cycle;
      input_beat = 0;
      input_slot = -1;
    end
  endfunction

  function automatic void take_word();
    logic [128:0] expected;
    if (out_word == 0) begin
      if (expected_queue.size() == 0) begin
        fail($sformatf("packet word %h with no page accepted", pk_tdata));
        return;
      end
      out_slot = expected_queue[0];
      out_base = slot_start(out_slot);
      slot_variant[out_slot] = 1;
      if (slot_alt(out_slot) != NO_ALT && pk_tdata !== expect_mem[out_base][127:0]
          && pk_tdata === expect_mem[slot_start(slot_alt(out_slot))][127:0]) begin
        out_base = slot_start(slot_alt(out_slot));
        slot_variant[out_slot] = 2;
      end
      out_words    = int'(pk_tdata[24:16]);
      out_length   = int'(pk_tdata[15:0]);
      out_steady   = 1'b1;
      header_entry = entries_done;
    end
    entries_done++;
    expected = expect_mem[out_base + out_word];
    if (pk_tdata !== expected[127:0] || pk_tlast !== expected[128])
      fail($sformatf("slot %0d word %0d: expected last %b data %h, got last %b data %h",
                     out_slot, out_word, expected[128], expected[127:0], pk_tlast, pk_tdata));
    if (out_word > 0 && out_word == out_words && out_length % 128 != 0
        && (pk_tdata >> (out_length % 128)) !== 128'd0)
      fail($sformatf("slot %0d word %0d: bits above the packed length %0d not 0, data %h",
                     out_slot, out_word, out_length, pk_tdata));
    if (pk_tlast !== (out_word == out_words))
      fail($sformatf("slot %0d word %0d: tlast %b where the header gives %0d payload words",
                     out_slot, out_word, pk_tlast, out_words));
    if (pk_tlast === 1'b1 || out_word == out_words) begin
      void'(expected_queue.pop_front());
      slot_packet[out_slot] = 1'b1;
      packet_last_entry.push_back(header_entry + out_word);
      out_steady = 1'b0;
      packets_done++;
      out_word = 0;
      out_slot = -1;
    end else begin
      out_word++;
    end
  endfunction

  // Buffer of the next page: 1 released, 0 still held, -1 unknown. The
  // packet of the page two before releases it at the edge that reads its
  // last entry, which is at least one edge after the port takes the entry
  // three before it and at least two edges before the port takes it.
  function automatic int buffer_free(bit last_word_now);
    int packet;
    int last_entry;
    packet = pages_since_reset - 2;
    if (packet < 0 || packet < packet_last_entry.size())
      return 1;
    if (packet == packet_last_entry.size() && last_word_now)
      return 1;
    if (packet == packet_last_entry.size() && out_word > 0) begin
      last_entry = header_entry + out_words;
      if (last_entry >= 3 && entries_before[1] < last_entry - 2)
        return 0;
    end
    return -1;
  endfunction

  // lit_ready at a page boundary, from the state after the edge before last
  function automatic int boundary_ready(bit last_word_now);
    int free;
    free = buffer_free(last_word_now);
    if (enable_after[1] == 0 || pending_after[1] == 1 || free == 0)
      return 0;
    if (enable_after[1] == 1 && pending_after[1] == 0 && free == 1)
      return 1;
    return -1;
  endfunction

  // tbl_ready, from the state after the edge before last
  function automatic int table_ready();
    if (!page_quiet_prev || enable_after[1] == 1)
      return 0;
    if (enable_after[1] == 0 && pending_after[1] == 0)
      return 1;
    if (enable_after[1] == 0 && pending_after[1] == 1)
      return (table_count == 0) ? 0 : 1;
    return -1;
  endfunction

  always @(posedge clk) begin
    bit page_quiet;
    bit load_quiet;
    bit clearing;
    bit last_word_now;
    bit beat_taken;
    bit word_taken;
    int expected;

    cycle++;
    edge_ps    = period_ps - period_ps / 2 + (cycle - 1) * period_ps;
    reset_low  = (rst_n === 1'b1) ? 0 : reset_low + 1;
    reset_seen = {reset_seen[4:0], rst_n !== 1'b1};
    if (reset_seen[1:0] == 2'b01) begin
      reset_fall        = cycle;
      ports_low_pending = armed;
    end
    if (reset_seen[1:0] == 2'b10) begin
      reset_rise             = cycle;
      ports_high_pending     = 1'b1;
      first_word_after_reset = -1;
      first_beat_after_reset = -1;
    end
    port_log[cycle % LOG_CYCLES] = {pk_tready, pk_tvalid === 1'b1, tbl_valid, tbl_ready === 1'b1,
                                    lit_valid, lit_ready === 1'b1};

    // Edge e samples rst_n low and edge r high. Ports are closed from e + 3
    // to r + 4, and the core registers clear from e + 4 to r + 3.
    blocked  = |reset_seen[5:3];
    clearing = reset_seen[4];
    if (reset_low >= 8)
      armed = 1'b1;

    // Quiet boundaries, where a waiting setting is applied
    page_quiet = lit_ready === 1'b0 && input_beat == 0 && !beat_taken_prev;
    load_quiet = tbl_ready === 1'b0 && table_count == 0 && !word_taken_prev;
    last_word_now = !blocked && pk_tvalid === 1'b1 && pk_tready && pk_tlast === 1'b1;

    if (armed) begin
      if ($isunknown({lit_ready, tbl_ready, pk_tvalid}))
        fail($sformatf("unknown handshake output: lit_ready %b tbl_ready %b pk_tvalid %b",
                       lit_ready, tbl_ready, pk_tvalid));
      if (pk_tvalid === 1'b1 && $isunknown({pk_tlast, pk_tdata}))
        fail("unknown packet word while pk_tvalid is 1");
      if (lit_ready === 1'b1 && tbl_ready === 1'b1)
        fail("lit_ready and tbl_ready are 1 together");

      // Core reset
      if (blocked) begin
        if (lit_ready !== 1'b0 || tbl_ready !== 1'b0 || pk_tvalid !== 1'b0)
          fail($sformatf("core in reset at edge e + %0d (r + %0d): lit_ready %b tbl_ready %b pk_tvalid %b",
                         cycle - reset_fall, cycle - reset_rise, lit_ready, tbl_ready, pk_tvalid));
        flush_core();
      end
      if (tlast_clear && pk_tvalid !== 1'b1 && pk_tlast !== 1'b0)
        fail($sformatf("pk_tlast %b after a core reset and before the next packet", pk_tlast));
      if (pk_tvalid === 1'b1)
        tlast_clear = 1'b0;
      if (reset_seen[4])
        tlast_clear = 1'b1;
      if (ports_low_pending && lit_ready === 1'b0 && tbl_ready === 1'b0 && pk_tvalid === 1'b0) begin
        ports_low_pending = 1'b0;
        $display("core reset: ports low from edge e + %0d", cycle - reset_fall);
      end
      if (ports_high_pending && !blocked && (lit_ready === 1'b1 || tbl_ready === 1'b1 || pk_tvalid === 1'b1)) begin
        ports_high_pending = 1'b0;
        $display("core reset: first ready or valid seen at edge r + %0d", cycle - reset_rise);
      end

      // Output stream rules
      if (out_pending && !blocked) begin
        if (pk_tvalid !== 1'b1)
          fail("pk_tvalid fell without a transfer");
        else if ({pk_tlast, pk_tdata} !== out_held)
          fail($sformatf("packet word changed while stalled: %h to %h", out_held, {pk_tlast, pk_tdata}));
      end
      if (!pk_tready)
        out_steady = 1'b0;
      if (out_steady && out_word > 0 && !blocked && pk_tvalid !== 1'b1)
        fail($sformatf("slot %0d paused before word %0d with pk_tready held at 1", out_slot, out_word));

      // Input ready inside a page and at page boundaries
      if (stall_cycles.size() > 0 && stall_cycles[0] < cycle)
        void'(stall_cycles.pop_front());
      if (!blocked) begin
        if (stall_cycles.size() > 0 && stall_cycles[0] == cycle) begin
          if (lit_ready !== 1'b0)
            fail($sformatf("lit_ready not 0 six edges after a beat that completes both halves (slot %0d beat %0d)",
                           input_slot, input_beat));
        end else if (input_beat > 0) begin
          if (input_checked && lit_ready !== 1'b1)
            fail($sformatf("lit_ready 0 inside a page (slot %0d after beat %0d)", input_slot, input_beat - 1));
        end else if (cycle > gap_unknown_until) begin
          expected = boundary_ready(last_word_now);
          boundary_checks     += (expected >= 0);
          boundary_low_checks += (expected == 0);
          if (expected >= 0 && lit_ready !== expected[0])
            fail($sformatf("lit_ready %b at a page boundary where %0d is due (enable %0d, pending %0d, buffer %0d)",
                           lit_ready, expected, enable_after[1], pending_after[1], buffer_free(last_word_now)));
        end
      end

      // Table ready rules
      if (!blocked) begin
        expected = table_ready();
        table_checks += (expected >= 0);
        if (expected >= 0 && tbl_ready !== expected[0])
          fail($sformatf("tbl_ready %b where %0d is due (enable %0d, pending %0d, page quiet %b, word %0d)",
                         tbl_ready, expected, enable_after[1], pending_after[1], page_quiet_prev, table_count));
      end
      if (keep_enabled && tbl_ready === 1'b1)
        fail("tbl_ready 1 while the packer should stay enabled");
      if (tbl_ready === 1'b1 && (input_beat > 0 || lit_ready_prev))
        fail("tbl_ready 1 with a page partly accepted or lit_ready 1 in the previous cycle");
      if (lit_ready === 1'b1 && table_count != 0)
        fail($sformatf("lit_ready 1 with a table load at word %0d", table_count));
    end

    // Transfers
    beat_taken = !blocked && lit_valid && lit_ready === 1'b1;
    word_taken = !blocked && tbl_valid && tbl_ready === 1'b1;
    entries_before[1] = entries_before[0];
    entries_before[0] = entries_done;
    if (armed) begin
      if (word_taken) begin
        if (drive_word != table_count)
          fail($sformatf("table word %0d accepted where the packer counts word %0d", drive_word, table_count));
        table_copy[table_count] = tbl_data;
        table_count = (table_count + 1) % TABLE_WORDS;
        if (first_word_after_reset < 0)
          first_word_after_reset = cycle;
      end
      if (beat_taken) begin
        take_beat();
        if (first_beat_after_reset < 0)
          first_beat_after_reset = cycle;
      end
      if (!blocked && pk_tvalid === 1'b1 && pk_tready)
        take_word();
    end

    // Settings after this edge. A request that the bench does not follow may
    // be open through a core reset and be taken at its end.
    if (clearing) begin
      if (transfer_state == 0 && edge_ps < busy_until_ps)
        recapture_possible = 1'b1;
      held_enable  = 0;
      held_pending = 0;
    end else begin
      if (recapture_possible) begin
        settings_unknown();
        busy_until_ps      = latest(busy_until_ps, edge_ps + 8 * ring_longest_ps);
        recapture_possible = 1'b0;
      end
      if (held_pending != 0 && page_quiet && load_quiet) begin
        held_enable  = (held_pending == 1) ? int'(held_value[0]) : -1;
        held_pending = (held_pending == 1) ? 0 : -1;
      end
      if (transfer_state == 3 && cycle >= transfer_capture) begin
        held_value         = transfer_value;
        held_pending       = 1;
        transfer_state     = 0;
        last_capture_cycle = cycle;
        busy_until_ps      = latest(busy_until_ps, edge_ps + 8 * ring_longest_ps);
      end
    end
    if (transfer_state == 2 && edge_ps > transfer_request_ps) begin
      transfer_state    = 3;
      transfer_capture  = cycle + 2;
      last_sample_cycle = cycle;
    end
    enable_after[1]  = enable_after[0];
    enable_after[0]  = held_enable;
    pending_after[1] = pending_after[0];
    pending_after[0] = held_pending;
    page_quiet_prev  = page_quiet;
    beat_taken_prev  = beat_taken;
    word_taken_prev  = word_taken;

    lit_ready_prev = (lit_ready === 1'b1);
    out_pending    = (pk_tvalid === 1'b1) && !pk_tready;
    out_held       = {pk_tlast, pk_tdata};
  end

  // A transfer due first at edge 'at': offered and refused at the edge
  // before, offered and taken at 'at'.
  task automatic check_first(string port, longint at, longint origin, string origin_name);
    logic [5:0] earlier;
    logic [5:0] due;
    int         shift;
    shift   = (port == "literal") ? 0 : 2;
    earlier = port_log[(at - 1) % LOG_CYCLES] >> shift;
    due     = port_log[at % LOG_CYCLES] >> shift;
    if (earlier[1:0] != 2'b10 || due[1:0] != 2'b11)
      fail($sformatf("first %s transfer due at edge %s + %0d: valid and ready %b%b at the edge before, %b%b at it",
                     port, origin_name, at - origin, earlier[1], earlier[0], due[1], due[0]));
    else
      $display("first %s transfer at edge %s + %0d, refused at the edge before", port, origin_name, at - origin);
  endtask

  // ---------------------------------------------------------------------------
  // Ring monitor and driver
  // ---------------------------------------------------------------------------

  logic [2:0]   ring_reset_seen          = '0;
  bit           ring_model_valid         = 1'b0;
  logic [2:0]   ring_model               = 3'b000;
  logic [2:0]   ring_taken               = 3'b000;
  int           ring_ignored             = 0;
  longint       ring_edges               = 0;
  longint       ring_edge_ps             = 0;
  longint       ring_release_edge        = -100;
  longint       ring_update_edge         = -100;
  event         update_seen;

  // Edge e samples ring_rst_n low and edge r high. The ring register, the
  // pending update and the request clear from e + 2 to r + 1, where shifts and
  // updates are ignored, so each edge clears exactly when the pin was low two
  // edges before.
  always @(posedge ring_clk) begin
    bit clearing;
    ring_edges++;
    ring_edge_ps    = (ring_edges == 1) ? ring_start_ps : ring_edge_ps + ring_cycle_ps(ring_edges - 1);
    ring_reset_seen = {ring_reset_seen[1:0], ring_rst_n !== 1'b1};
    clearing        = ring_reset_seen[2];
    if (ring_reset_seen[1:0] == 2'b10)
      ring_release_edge = ring_edges;
    if (ring_model_valid && ring_so !== ring_model[0])
      fail($sformatf("ring_so %b where the ring register holds %b", ring_so, ring_model));

    // Request of the update taken at the edge before. A ring reset clears
    // it, and one that clears a raised request may or may not lose it.
    if (transfer_state == 1) begin
      transfer_state      = clearing ? 0 : 2;
      transfer_request_ps = ring_edge_ps;
    end else if (transfer_state == 2 && clearing) begin
      transfer_state = 0;
      settings_unknown();
    end

    if (ring_update && clearing)
      ring_ignored++;
    if (ring_update && !clearing) begin
      ring_taken       = ring_model;
      update_cycle     = cycle;
      ring_update_edge = ring_edges;
      -> update_seen;

      // An update raises its request at the next edge only when no earlier
      // transfer is under way. Otherwise the bench stops predicting the
      // settings until a later update that does.
      if (transfer_state == 0 && ring_edge_ps >= busy_until_ps) begin
        transfer_state = 1;
        transfer_value = ring_model;
        busy_until_ps  = ring_edge_ps + 10 * ring_longest_ps;
      end else begin
        transfer_state = 0;
        settings_unknown();
        busy_until_ps  = latest(busy_until_ps, ring_edge_ps + 10 * ring_longest_ps) + 8 * ring_longest_ps;
      end
    end
    if (clearing) begin
      ring_model       = 3'b000;
      ring_model_valid = 1'b1;
    end else if (ring_shift) begin
      ring_model = {ring_si, ring_model[2:1]};
    end
  end

  // Value bits are {table_select, force_raw, enable}, shifted in from bit 0.
  task automatic ring_write(logic [2:0] value);
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      @(negedge ring_clk);
      ring_shift  = 1'b1;
      ring_si     = value[bit_index];
      ring_update = 1'b0;
    end
    @(negedge ring_clk);
    ring_shift  = 1'b0;
    ring_si     = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    tick(1);
  endtask

  // Second update three ring cycles after the first.
  task automatic ring_write_pair(logic [2:0] first, logic [2:0] second);
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_si    = first[bit_index];
    end
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      @(negedge ring_clk);
      ring_shift  = 1'b1;
      ring_si     = second[bit_index];
      ring_update = (bit_index == 0);
    end
    @(negedge ring_clk);
    ring_shift  = 1'b0;
    ring_si     = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    tick(1);
  endtask

  // Two updates the given number of ring edges apart. The edges between them
  // shift in the bits of the second value that the first does not already hold.
  task automatic ring_write_spaced(logic [2:0] first, logic [2:0] second, int spacing);
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      @(negedge ring_clk);
      ring_shift  = 1'b1;
      ring_si     = first[bit_index];
      ring_update = 1'b0;
    end
    for (int index = 0; index < spacing; index++) begin
      @(negedge ring_clk);
      ring_shift  = 1'b1;
      ring_si     = (index + 3 - spacing >= 0) ? second[index + 3 - spacing] : 1'b0;
      ring_update = (index == 0);
    end
    @(negedge ring_clk);
    ring_shift  = 1'b0;
    ring_si     = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    if (ring_taken !== second)
      fail($sformatf("bench pair with spacing %0d gave %b where %b was meant", spacing, ring_taken, second));
    tick(1);
  endtask

  task automatic ring_shift_only(logic [7:0] pattern, int count);
    for (int bit_index = 0; bit_index < count; bit_index++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_si    = pattern[bit_index];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_si    = 1'b0;
    tick(1);
  endtask

  // A setting reaches the core within 10 ring cycles and applies at an idle boundary.
  task automatic ring_settle();
    ring_tick(13);
    tick(4);
  endtask

  // ---------------------------------------------------------------------------
  // Waits
  // ---------------------------------------------------------------------------

  task automatic wait_lit_ready(bit level, int limit, string what);
    int waited;
    waited = 0;
    while (lit_ready !== level) begin
      tick(1);
      if (++waited > limit) begin
        fail($sformatf("%s: lit_ready not %b after %0d cycles", what, level, limit));
        return;
      end
    end
  endtask

  task automatic wait_tbl_ready(bit level, int limit, string what);
    int waited;
    waited = 0;
    while (tbl_ready !== level) begin
      tick(1);
      if (++waited > limit) begin
        fail($sformatf("%s: tbl_ready not %b after %0d cycles", what, level, limit));
        return;
      end
    end
  endtask

  task automatic wait_input_idle(int limit, string what);
    int waited;
    waited = 0;
    while (lit_queue.size() > 0 || lit_current >= 0) begin
      tick(1);
      if (++waited > limit) begin
        fail($sformatf("%s: %0d pages not accepted after %0d cycles", what, lit_queue.size() + 1, limit));
        return;
      end
    end
  endtask

  task automatic wait_input_beat(int slot, int beat, int limit);
    int waited;
    waited = 0;
    while (!(input_slot == slot && input_beat >= beat)) begin
      tick(1);
      if (++waited > limit) begin
        fail($sformatf("slot %0d did not reach beat %0d within %0d cycles", slot, beat, limit));
        return;
      end
    end
  endtask

  task automatic wait_load(int limit, string what);
    int waited;
    waited = 0;
    while (tbl_load >= 0) begin
      tick(1);
      if (++waited > limit) begin
        fail($sformatf("%s: table load stopped at word %0d", what, tbl_word));
        return;
      end
    end
  endtask

  task automatic wait_packets(int limit, string what);
    int waited;
    waited = 0;
    while (expected_queue.size() > 0 || lit_queue.size() > 0 || lit_current >= 0) begin
      tick(1);
      if (++waited > limit) begin
        fail($sformatf("%s: %0d packets missing after %0d cycles", what, expected_queue.size(), limit));
        return;
      end
    end
  endtask

  task automatic load_table(int load);
    tbl_word = 0;
    tbl_stop = TABLE_WORDS;
    tbl_load = load;
    wait_load(20 * TABLE_WORDS, $sformatf("load %0d", load));
  endtask

  task automatic enable(logic [2:0] value);
    ring_write(value);
    wait_lit_ready(1'b1, 400, "enable");
  endtask

  task automatic disable_packer();
    ring_write(3'b000);
    wait_tbl_ready(1'b1, 400 + 4 * BEATS, "disable");
  endtask

  task automatic change_settings(logic [2:0] value);
    wait_input_idle(40 * BEATS, "settings change");
    ring_write(value);
    ring_settle();
  endtask

  task automatic send(int slot);
    lit_queue.push_back(slot);
  endtask

  task automatic core_reset_begin();
    rst_n = 1'b0;
    tick(4);
    lit_drop = 1'b1;
    tbl_load = -1;
    tick(1);
  endtask

  task automatic check_intervals(int first, int count, bit exact, string what);
    longint total;
    total = 0;
    for (int page = first; page < first + count - 1; page++) begin
      longint interval;
      interval = first_beat_cycle[page + 1] - first_beat_cycle[page];
      total += interval;
      $display("%s page %0d: %0d cycles, %0d beats completing both halves", what, page - first,
               interval, page_doubles[page]);
      if (exact && interval != BEATS)
        fail($sformatf("%s: page %0d took %0d cycles, expected %0d", what, page - first, interval, BEATS));
      if (interval > BEATS + page_doubles[page])
        fail($sformatf("%s: page %0d took %0d cycles, limit %0d with %0d doubles", what, page - first,
                       interval, BEATS + page_doubles[page], page_doubles[page]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    longint total;
    int first;
    load_table(0);
    enable(3'b001);
    first = first_beat_cycle.size();
    for (int slot = 0; slot < 6; slot++)
      send(slot);
    wait_packets(12 * BEATS, "workload");
    check_intervals(first, 6, 1'b1, "workload");
    total = first_beat_cycle[first + 5] - first_beat_cycle[first];
    if (total % 5 == 0)
      $display("FIGURE page_cycles %0d", total / 5);
    else
      $display("FIGURE page_cycles %0.2f", real'(total) / 5.0);
  endtask

  task automatic test_doubles();
    int first;
    load_table(0);
    enable(3'b001);
    first = first_beat_cycle.size();
    for (int slot = 0; slot < 5; slot++)
      send(slot);
    wait_packets(12 * BEATS, "doubles");
    check_intervals(first, 5, 1'b0, "doubles");
  endtask

  task automatic test_page_end();
    int first;
    int last_beat_slot;
    load_table(0);
    enable(3'b001);
    first = first_beat_cycle.size();
    for (int slot = 0; slot < 7; slot++)
      send(slot);
    wait_packets(12 * BEATS, "page_end");
    check_intervals(first, 7, 1'b1, "page_end");

    // Output held across three pages, starting once in each buffer: the
    // input stops at a page boundary
    for (int round = 0; round < 2; round++) begin
      int accepted;
      accepted = pages_accepted;
      out_hold = 1'b1;
      for (int slot = 7 + 3 * round; slot < 10 + 3 * round; slot++)
        send(slot);
      tick(3 * BEATS);
      $display("page_end: %0d of 3 pages accepted with the output held", pages_accepted - accepted);
      out_hold = 1'b0;
      wait_packets(12 * BEATS, "output held across pages");
    end

    // Lengths one bit of the word size past a whole word
    for (int slot = 13; slot < 20; slot++)
      send(slot);
    wait_packets(12 * BEATS, "short last words");

    // Output released for one packet and held again, once from each buffer.
    // The page after next must then wait for the packet still held.
    for (int round = 0; round < 2; round++) begin
      int first_slot;
      int waited;
      first_slot = 20 + 5 * round;
      out_hold   = 1'b1;
      for (int slot = first_slot; slot < first_slot + 4; slot++)
        send(slot);
      tick(3 * BEATS);
      out_hold = 1'b0;
      waited   = 0;
      while (!slot_packet[first_slot] && waited < 4 * BEATS) begin
        tick(1);
        waited++;
      end
      out_hold = 1'b1;
      tick(3 * BEATS);
      out_hold = 1'b0;
      if (round == 0)
        send(first_slot + 4);
      wait_packets(12 * BEATS, "output held again after one packet");
    end

    // Last beat of 11-bit codes from bit 63 of each half, on the pages
    // drawn for this lane count. At 8 and 10 lanes that beat completes its
    // half, so the tail word comes from the other half of the accumulator.
    last_beat_slot = 30 + 2 * (LANES - 8);
    send(last_beat_slot);
    send(last_beat_slot + 1);
    wait_packets(12 * BEATS, "last beat from bit 63");
    for (int half = 0; half < 2; half++)
      if (slot_last_start[last_beat_slot + half] % 256 != 63 + 128 * half)
        fail($sformatf("last beat of slot %0d starts at page bit %0d, not at bit 63 of half %0d",
                       last_beat_slot + half, slot_last_start[last_beat_slot + half], half));
  endtask

  task automatic test_overflow();
    load_table(0);
    enable(3'b001);
    send(0);
    change_settings(3'b101);
    send(1);
    send(2);
    send(3);
    wait_input_idle(8 * BEATS, "overflow");
    disable_packer();
    load_table(1);
    enable(3'b001);
    send(4);
    change_settings(3'b101);
    send(5);
    wait_packets(8 * BEATS, "overflow");
  endtask

  task automatic test_bad_length();
    load_table(0);
    enable(3'b001);
    send(0);
    change_settings(3'b101);
    send(1);
    change_settings(3'b001);
    send(2);
    send(3);
    for (int slot = 7; slot < 19; slot++)
      send(slot);
    wait_input_idle(20 * BEATS, "bad_length");
    disable_packer();
    load_table(1);
    enable(3'b001);
    send(4);
    change_settings(3'b101);
    send(5);
    send(6);
    wait_packets(8 * BEATS, "bad_length");
  endtask

  task automatic test_tables();
    int load_order [3] = '{1, 2, 1};
    int ring_delay [3] = '{1, 10, 16};
    int current;
    int latency;

    // Both halves of one table
    load_table(0);
    enable(3'b001);
    send(0);
    change_settings(3'b101);
    send(1);
    send(2);
    wait_packets(8 * BEATS, "table select");

    // Two updates during a load, the second three ring cycles after the first
    for (int round = 0; round < 3; round++) begin
      disable_packer();
      tbl_word = 0;
      tbl_stop = TABLE_WORDS;
      tbl_load = load_order[round];
      ring_tick(ring_delay[round]);
      ring_write_pair(3'b011, 3'b101);
      wait_load(20 * TABLE_WORDS, "load with two updates");
      send(3 + 2 * round);
      send(4 + 2 * round);
      wait_packets(8 * BEATS, "two updates during a load");
      if (slot_variant[3 + 2 * round] == 2)
        $display("two updates, round %0d: the first page took the first update", round);
    end

    // Time from an update to tbl_ready falling
    disable_packer();
    ring_write(3'b001);
    wait_tbl_ready(1'b0, 400, "enable with tbl_ready");
    latency = int'(cycle - update_cycle);
    wait_lit_ready(1'b1, 100, "enable after calibration");
    $display("update to tbl_ready low: %0d cycles", latency);

    // An enable that meets the first word of a load
    current = 1;
    for (int round = 0; round < 5; round++) begin
      int target;
      int delay;
      int waited;
      target = (current == 1) ? 2 : 1;
      disable_packer();
      send(9 + 2 * round);
      delay = latency + round - 2;
      if (delay < 0)
        delay = 0;
      fork
        ring_write(3'b001);
        begin
          @(update_seen);
          tick(delay);
          tbl_word = 0;
          tbl_stop = TABLE_WORDS;
          tbl_load = target;
        end
      join
      waited = 0;
      while (lit_ready !== 1'b1 && waited < 40 * TABLE_WORDS) begin
        tick(1);
        waited++;
      end
      if (tbl_word != 0 && tbl_word != TABLE_WORDS)
        fail($sformatf("enable applied after %0d words of a load", tbl_word));
      $display("enable against load, offset %0d: %0d words before the enable", round - 2, tbl_word);
      if (tbl_word == 0) begin
        tbl_load = -1;
        wait_packets(8 * BEATS, "page before the load");
        if (slot_variant[9 + 2 * round] != 2)
          fail("page after an enable that won against the load did not use the old table");
        disable_packer();
        load_table(target);
        enable(3'b001);
      end else begin
        wait_packets(8 * BEATS, "page after the load");
        if (slot_variant[9 + 2 * round] != 1)
          fail("page after a complete load did not use the new table");
      end
      send(10 + 2 * round);
      wait_packets(8 * BEATS, "second page after the load");
      current = target;
    end

    // An enable that waits for the end of a load, with the next load offered
    // at once. The last word comes after a gap of two cycles in the first round.
    for (int round = 0; round < 2; round++) begin
      int target;
      int waited;
      target = (current == 1) ? 2 : 1;
      disable_packer();
      tbl_gap_last = (round == 0) ? 2 : 0;
      tbl_word     = 0;
      tbl_stop     = TABLE_WORDS;
      tbl_chain    = current;
      tbl_load     = target;
      tick(8);
      ring_write(3'b001);
      while (tbl_chain >= 0 && tbl_word < TABLE_WORDS)
        tick(1);
      waited = 0;
      while (lit_ready !== 1'b1 && waited < 16) begin
        tick(1);
        waited++;
      end
      if (lit_ready !== 1'b1)
        fail("enable that waited for the end of a load not applied within 16 cycles");
      if (tbl_chain >= 0 || tbl_word != 0)
        fail($sformatf("%0d words of the next load accepted while an enable waited", tbl_word));
      tbl_load     = -1;
      tbl_chain    = -1;
      tbl_gap_last = 0;
      send(19 + round);
      wait_packets(8 * BEATS, "page after a load that an enable waited for");
      current = target;
    end
  endtask

  // Shifts run through a ring reset of five edges. Those at e and e + 1 are
  // cleared at e + 2, those from e + 2 to r + 1 are ignored, and the ring
  // ends up holding the last three bits of the pattern.
  task automatic ring_reset_shifting(logic [15:0] pattern);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_si    = pattern[bit_index];
      if (bit_index == 0)
        ring_rst_n = 1'b0;
      if (bit_index == 5)
        ring_rst_n = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_si    = 1'b0;
    tick(1);
  endtask

  // The first transfer after a core reset comes exactly at edge r + due and
  // was refused at the edge before.
  task automatic check_resume(string port, longint first, int due);
    if (first < 0)
      fail($sformatf("no %s transfer after the core reset", port));
    else if (first != reset_rise + due)
      fail($sformatf("first %s transfer after the core reset at edge r + %0d, expected r + %0d",
                     port, first - reset_rise, due));
    check_first(port, reset_rise + due, reset_rise, "r");
  endtask

  // pk_tready is offered at edges r + 4 and r + 5, and nothing is sent
  task automatic check_no_packet();
    for (longint at = reset_rise + 4; at <= reset_rise + 5; at++)
      if (port_log[at % LOG_CYCLES][5:4] != 2'b10)
        fail($sformatf("pk_tready and pk_tvalid %b at edge r + %0d after a core reset, expected 10",
                       port_log[at % LOG_CYCLES][5:4], at - reset_rise));
  endtask

  task automatic test_resets();
    real ring_offset [4] = '{-15.0, -5.0, 1.0, 11.0};
    int  ignored;

    // Core reset in mid-page, with an update whose request is open when the
    // reset ends. The core captures it at r + 4, and no table word is offered.
    load_table(0);
    enable(3'b001);
    send(0);
    wait_input_beat(0, 200, 2 * BEATS);
    core_reset_begin();
    send(1);
    ring_write(3'b101);
    ring_tick(2);
    tick(1);
    rst_n = 1'b1;
    wait_input_beat(1, 1, 600);
    if (last_sample_cycle > reset_rise + 2)
      fail($sformatf("bench request sampled at edge r + %0d, after the reset ended", last_sample_cycle - reset_rise));
    check_resume("literal", first_beat_after_reset, 8);
    check_no_packet();
    send(2);
    send(3);

    // Core reset in mid-packet, with the output stalled, and a table word held at the release
    out_stall_percent = 60;
    while (!(out_slot == 2 && out_word >= 30)) begin
      tick(1);
      if (cycle > 60000) begin
        fail("packet of slot 2 never reached word 30");
        break;
      end
    end
    core_reset_begin();
    tbl_word = 0;
    tbl_stop = TABLE_WORDS;
    tbl_load = 1;
    tick(6);
    out_stall_percent = 0;
    rst_n = 1'b1;
    wait_load(4 * TABLE_WORDS, "load after reset");
    check_resume("table", first_word_after_reset, 5);
    check_no_packet();
    if (slot_packet[2] || slot_packet[3])
      fail("a packet in flight at the core reset was completed");
    enable(3'b001);
    send(4);
    wait_packets(8 * BEATS, "after the mid-packet reset");

    // Core reset in mid-load, with words flowing at the reset and held at the release
    disable_packer();
    tbl_word = 0;
    tbl_stop = TABLE_WORDS;
    tbl_load = 0;
    while (tbl_word < 100)
      tick(1);
    core_reset_begin();
    tbl_word = 0;
    tbl_stop = TABLE_WORDS;
    tbl_load = 0;
    tick(6);
    rst_n = 1'b1;
    wait_load(4 * TABLE_WORDS, "load after a reset in mid-load");
    check_resume("table", first_word_after_reset, 5);
    enable(3'b001);
    send(5);
    wait_packets(8 * BEATS, "after the mid-load reset");

    // Core reset with the last word of a packet held at the output
    change_settings(3'b011);
    out_hold = 1'b1;
    send(21);
    wait_input_idle(2 * BEATS, "raw page before a reset");
    while (!(pk_tvalid === 1'b1 && pk_tlast === 1'b1)) begin
      tick(1);
      if (cycle > 90000) begin
        fail("raw header never offered");
        break;
      end
    end
    core_reset_begin();
    tick(6);
    out_hold = 1'b0;
    rst_n = 1'b1;
    tick(10);
    if (slot_packet[21])
      fail("a raw header held at the core reset was completed");
    check_no_packet();

    // Enable sent after the reset while beats are offered: the first beat
    // comes six edges after the core samples the request
    send(6);
    ring_write(3'b101);
    wait_input_beat(6, 1, 200);
    $display("core reset: enable request sampled at edge r + %0d", last_sample_cycle - reset_rise);
    if (slot_first[6] != last_sample_cycle + 6)
      fail($sformatf("first beat after an enable sent after a core reset at edge c + %0d, expected c + 6",
                     slot_first[6] - last_sample_cycle));
    check_first("literal", last_sample_cycle + 6, last_sample_cycle, "c");

    // Ring reset in mid-traffic, with shifts running through it
    send(7);
    send(8);
    wait_input_beat(6, 50, 2 * BEATS);
    ring_reset_shifting(16'b0010_1110_0101_1011);
    wait_input_beat(7, 1, 2 * BEATS);
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    tick(1);
    wait_packets(8 * BEATS, "ring reset in mid-traffic");

    // Ring reset around an update, which is taken three and a half ring
    // periods after the write starts. Offsets are in tenths of a period.
    for (int round = 0; round < 4; round++) begin
      fork
        ring_write(3'b111);
        begin
          @(negedge ring_clk);
          #((3.5 + ring_offset[round] / 10.0) * ring_cycle_ps(ring_edges) / 1000.0);
          ring_rst_n = 1'b0;
          ring_tick(4);
          ring_rst_n = 1'b1;
        end
      join
      ring_tick(20);
      tick(1);
      send(9 + 2 * round);
      send(10 + 2 * round);
      wait_packets(8 * BEATS, "ring reset during a request");
      if (slot_variant[9 + 2 * round] != slot_variant[10 + 2 * round])
        fail("pages after a ring reset during a request used different settings");
      if (slot_variant[9 + 2 * round] == 2)
        $display("ring reset %0.1f ring periods from an update: update taken", ring_offset[round] / 10.0);
      else
        $display("ring reset %0.1f ring periods from an update: update lost", ring_offset[round] / 10.0);
      change_settings(3'b001);
    end

    // Updates at edges e + 2 and r + 1 of a ring reset are ignored. The first
    // would take 111 and the second the cleared ring, which disables.
    ring_shift_only(8'b0000_0111, 3);
    ignored      = ring_ignored;
    keep_enabled = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_tick(1);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_tick(20);
    tick(1);
    if (ring_ignored != ignored + 2)
      fail($sformatf("bench placed %0d updates in the cleared edges of a ring reset", ring_ignored - ignored));
    send(17);
    send(18);
    wait_packets(8 * BEATS, "updates ignored by a ring reset");
    keep_enabled = 1'b0;

    // An update held over edges r + 1 and r + 2 of a ring reset. The one at
    // r + 2 is taken with the cleared ring and disables, so the table port,
    // offered a word in every cycle, opens six edges after the core samples
    // the request.
    ignored  = ring_ignored;
    tbl_word = 0;
    tbl_stop = TABLE_WORDS;
    tbl_load = 0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_tick(3);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b1;
    ring_tick(2);
    ring_update = 1'b0;
    if (ring_ignored != ignored + 1 || ring_update_edge != ring_release_edge + 2 || ring_taken !== 3'b000)
      fail($sformatf("update held over a ring reset release: %0d ignored, taken at edge r + %0d with %b",
                     ring_ignored - ignored, ring_update_edge - ring_release_edge, ring_taken));
    else
      $display("ring reset: update ignored at edge r + 1 and taken at edge r + 2");
    wait_tbl_ready(1'b1, 400, "disable from the cleared ring");
    tick(1);
    check_first("table", last_sample_cycle + 6, last_sample_cycle, "c");
    wait_load(4 * TABLE_WORDS, "load after a disable from the cleared ring");

    // Shifts taken again from edge r + 2, and an update after them
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_tick(3);
    ring_rst_n = 1'b1;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      ring_shift = 1'b1;
      ring_si    = (bit_index != 3);
      @(negedge ring_clk);
    end
    ring_shift  = 1'b0;
    ring_si     = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    if (ring_taken !== 3'b101)
      fail($sformatf("bench update after a ring reset took %b", ring_taken));
    ring_settle();
    send(19);
    send(20);
    wait_packets(8 * BEATS, "update after a ring reset");
  endtask

  function automatic longint ring_edge_time(longint edge_number);
    longint time_ps;
    time_ps = ring_edge_ps;
    for (longint number = ring_edges; number < edge_number; number++)
      time_ps += ring_cycle_ps(number);
    return time_ps;
  endfunction

  // Page start offset and request edge that put the capture of an update
  // 'target' edges after the last beat of a page started now. The core
  // samples a request at the first clk edge after the ring edge that raises
  // it and captures two edges later.
  task automatic plan_capture(int target, output int offset, output longint request_edge);
    for (offset = 0; offset < 64; offset++) begin
      longint last_beat;
      longint low_ps;
      longint high_ps;
      last_beat    = cycle + offset + BEATS;
      low_ps       = edge_ps + (last_beat + target - 3 - cycle) * period_ps;
      high_ps      = low_ps + period_ps;
      request_edge = ring_edges;
      while (ring_edge_time(request_edge) < low_ps)
        request_edge++;
      if (ring_edge_time(request_edge) < high_ps)
        return;
    end
    fail($sformatf("no page start puts a capture at last beat %s", signed_text(target)));
  endtask

  // Update taken at ring edge request_edge - 1, so its request rises at request_edge
  task automatic ring_write_request(logic [2:0] value, longint request_edge);
    if (request_edge < ring_edges + 7)
      fail($sformatf("request edge %0d planned too close to edge %0d", request_edge, ring_edges));
    do
      @(negedge ring_clk);
    while (ring_edges < request_edge - 6);
    ring_write(value);
  endtask

  task automatic test_settings();
    int latency;

    load_table(0);
    enable(3'b001);

    // Time from an update to lit_ready falling at an idle boundary
    ring_write(3'b000);
    wait_lit_ready(1'b0, 400, "disable at an idle boundary");
    latency = int'(cycle - update_cycle);
    $display("update to lit_ready low: %0d cycles", latency);
    wait_tbl_ready(1'b1, 100, "disable");
    enable(3'b001);

    // Disable as a page begins
    for (int round = 0; round < 5; round++) begin
      int delay;
      delay = latency + round - 3;
      if (delay < 0)
        delay = 0;
      lit_hold = 1'b1;
      send(round);
      fork
        ring_write(3'b000);
        begin
          @(update_seen);
          tick(delay);
          lit_hold = 1'b0;
        end
      join
      ring_tick(20);
      tick(1);
      if (slot_first[round] < 0) begin
        $display("disable against page start, offset %0d: page held", round - 3);
        if (lit_ready !== 1'b0 || tbl_ready !== 1'b1)
          fail("packer not disabled after the update");
        enable(3'b001);
        wait_packets(4 * BEATS, "page after re-enable");
      end else begin
        $display("disable against page start, offset %0d: page started", round - 3);
        wait_input_idle(BEATS + 50, "started page");
        wait_tbl_ready(1'b1, 100, "disable after the started page");
        if (lit_ready !== 1'b0)
          fail("lit_ready 1 after a disable");
        wait_packets(4 * BEATS, "started page");
        enable(3'b001);
      end
    end

    // Settings changed between back-to-back pages
    send(5);
    send(6);
    send(7);
    send(8);
    wait_input_beat(5, 30, 2 * BEATS);
    ring_write(3'b101);
    wait_input_beat(6, 30, 2 * BEATS);
    ring_write(3'b011);
    wait_input_beat(7, 30, 2 * BEATS);
    ring_write(3'b001);
    wait_packets(8 * BEATS, "back-to-back settings");

    // A change that waits while the last beat of a page comes after a gap of two cycles
    lit_gap_last = 2;
    send(10);
    send(11);
    wait_input_beat(10, 1, 2 * BEATS);
    ring_write(3'b101);
    wait_packets(8 * BEATS, "change waiting at a page end after a gap");
    lit_gap_last = 0;

    // Two updates from one to six ring edges apart: the core takes the newer
    // within ten ring cycles and applies it at once, as nothing is in flight
    for (int spacing = 1; spacing <= 6; spacing++) begin
      logic [2:0] to_disable [3] = '{3'b001, 3'b011, 3'b011};
      logic [2:0] to_enable  [3] = '{3'b010, 3'b100, 3'b110};
      ring_write_spaced(to_disable[(spacing < 3) ? spacing - 1 : 2], 3'b000, spacing);
      ring_tick(10);
      wait_tbl_ready(1'b1, 8, $sformatf("disable taken from a pair %0d edges apart", spacing));
      ring_write_spaced(to_enable[(spacing < 3) ? spacing - 1 : 2], 3'b001, spacing);
      ring_tick(10);
      wait_lit_ready(1'b1, 8, $sformatf("enable taken from a pair %0d edges apart", spacing));
    end

    // A change captured as a back-to-back page begins, from three edges
    // after to four edges before the last beat of the first page. The page
    // starts at the offset from the ring edges that puts the capture there.
    // The second page takes the new setting exactly when the capture comes
    // before the edge of that last beat.
    sweep_hits = '{default: 0};
    for (int round = 0; round < 8; round++) begin
      int     target;
      int     offset;
      longint request_edge;
      longint last_beat;
      longint capture;
      bit     taken;
      target   = 3 - round;
      lit_hold = 1'b1;
      send(12 + 2 * round);
      send(13 + 2 * round);
      tick(1);
      plan_capture(target, offset, request_edge);
      tick(offset);
      lit_hold = 1'b0;
      ring_write_request(3'b101, request_edge);
      wait_packets(8 * BEATS, "change captured at a page boundary");

      last_beat = slot_last[12 + 2 * round];
      capture   = last_capture_cycle;
      taken     = slot_variant[13 + 2 * round] == 1;
      if (last_beat != slot_first[12 + 2 * round] + BEATS - 1)
        fail($sformatf("sweep round %0d: first page took %0d cycles, not %0d", round,
                       last_beat - slot_first[12 + 2 * round] + 1, BEATS));
      if (capture - last_beat != target)
        fail($sformatf("sweep round %0d: capture at last beat %s, planned %s", round,
                       signed_text(capture - last_beat), signed_text(target)));
      if (capture - last_beat >= -4 && capture - last_beat <= 3)
        sweep_hits[capture - last_beat + 4]++;
      if (taken != (capture < last_beat))
        fail($sformatf("sweep round %0d: capture at last beat %s gave the %s setting", round,
                       signed_text(capture - last_beat), taken ? "new" : "old"));
      $display("change against a back-to-back page: capture at last beat %s, %s setting",
               signed_text(capture - last_beat), taken ? "new" : "old");
      change_settings(3'b001);
    end
    foreach (sweep_hits[index])
      if (sweep_hits[index] == 0)
        fail($sformatf("sweep missed a capture at last beat %s", signed_text(index - 4)));

    // Two updates and further shifts while the core is in reset
    rst_n = 1'b0;
    tick(4);
    ring_write(3'b011);
    ring_write(3'b101);
    ring_shift_only(8'b0110_1010, 7);
    tick(3);
    rst_n = 1'b1;
    ring_tick(25);
    tick(1);
    send(9);
    wait_packets(4 * BEATS, "updates during a core reset");
  endtask

  task automatic test_random();
    logic [2:0] settings;
    lit_gap_percent   = random_range(3, 5, 40);
    out_stall_percent = random_range(3, 10, 50);
    tbl_gap_percent   = random_range(3, 10, 60);
    long_stalls       = 1'b1;
    $display("random: seed %0d, literal gaps %0d%%, output stalls %0d%%, table gaps %0d%%",
             seed, lit_gap_percent, out_stall_percent, tbl_gap_percent);
    load_table(0);
    settings = 3'b001;
    enable(settings);
    for (int slot = 0; slot < 9; slot++) begin
      logic [2:0] wanted;
      wanted = {slot_mem[slot][56], slot_mem[slot][57], 1'b1};
      if (slot == 5) begin
        wait_input_idle(40 * BEATS, "random reload");
        disable_packer();
        load_table(1);
        settings = wanted;
        enable(settings);
      end else if (wanted != settings) begin
        settings = wanted;
        change_settings(settings);
      end
      if (chance(3, 30)) begin
        logic [7:0] noise;
        int         count;
        noise = random_next(3);
        count = random_range(3, 1, 5);
        ring_shift_only(noise, count);
      end
      send(slot);
    end
    wait_packets(200 * BEATS, "random");
    long_stalls = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    for (int stream = 0; stream < 4; stream++)
      random_state[stream] = 32'h9E37_79B9 * (seed * 4 + stream + 1) | 32'h1;
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      slot_variant[slot] = 0;
      slot_first[slot]   = -1;
      slot_last[slot]    = -1;
      slot_last_start[slot] = -1;
      slot_packet[slot]  = 1'b0;
    end
    for (int value = 0; value < 256; value++)
      table_copy[value] = '0;

    case_dir = {"tests/cases/", test_name, "/"};
    $readmemh({case_dir, "literals.hex"}, literal_mem);
    $readmemh({case_dir, "tables.hex"}, table_mem);
    $readmemh({case_dir, "slots.hex"}, slot_mem);
    $readmemh({case_dir, "expect.hex"}, expect_mem);
    if ($isunknown(slot_mem[0]) || $isunknown(expect_mem[0]))
      fail($sformatf("case files of test %s not read", test_name));
    $display("test %s, %0d lanes, clk period %0.3f ns, ring_clk period %0.3f ns from %0.3f ns, swing %0d cycles",
             test_name, LANES, period_ns, ring_period_ps / 1000.0, ring_start_ps / 1000.0, ring_swing);

    // Both resets, then the ring register starts from zero
    #(20.0);
    tick(40);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_tick(6);
    tick(2);

    if (test_name == "workload")
      test_workload();
    else if (test_name == "doubles")
      test_doubles();
    else if (test_name == "page_end")
      test_page_end();
    else if (test_name == "overflow")
      test_overflow();
    else if (test_name == "bad_length")
      test_bad_length();
    else if (test_name == "tables")
      test_tables();
    else if (test_name == "resets")
      test_resets();
    else if (test_name == "settings")
      test_settings();
    else if (test_name == "random")
      test_random();
    else
      fail($sformatf("unknown test %s", test_name));

    tick(20);
    if (pk_tvalid === 1'b1)
      fail("packet word offered after every expected packet");
    $display("%0d pages accepted, %0d packets checked, %0d cycles", pages_accepted, packets_done, cycle);
    $display("ready checked in %0d cycles at page boundaries (%0d of them low) and tbl_ready in %0d cycles",
             boundary_checks, boundary_low_checks, table_checks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, WATCHDOG_NS));
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
