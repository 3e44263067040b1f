// =============================================================================
// pulse_tb.sv: short core reset pulses in mid-traffic
// =============================================================================

`timescale 1ns/1ps

// A level under another top name gives it in RESET_TOP.
`ifndef RESET_TOP
`define RESET_TOP huffman_packer
`endif

module reset_pulse_tb;

    parameter int LANES = 12;

    localparam real CORE_HALF_NS  = 0.4715;
    localparam real RING_HALF_NS  = 5.0;
    localparam real RING_START_NS = 3.1;

    localparam int PAGE_LITERALS  = 4096;
    localparam int PAGE_BEATS     = (PAGE_LITERALS + LANES - 1) / LANES;
    localparam int TABLE_WORDS    = 256;
    localparam int POWER_UP_EDGES = 100;
    localparam int START_UP_EDGES = 8;
    localparam int PULSE_BEAT     = 100;
    localparam int PULSE_WORD     = 100;
    localparam int WIDTHS         = 3;
    localparam int GROUPS         = 5;
    localparam int REPORTED       = 12;

    // Bounds on waits, in clk cycles
    localparam int SETTING_LIMIT  = 400;
    localparam int PAGE_LIMIT     = PAGE_BEATS + SETTING_LIMIT + 100;
    localparam int PACKET_LIMIT   = 400;

    // -------------------------------------------------------------------------
    // Device
    // -------------------------------------------------------------------------

    reg                clk = 1'b0;
    reg                ring_clk = 1'b0;
    reg                rst_n = 1'b0;
    reg                ring_rst_n = 1'b0;
    reg  [8*LANES-1:0] lit_data = '0;
    reg                lit_valid = 1'b0;
    reg  [31:0]        tbl_data = '0;
    reg                tbl_valid = 1'b0;
    reg                pk_tready = 1'b0;
    reg                ring_si = 1'b0;
    reg                ring_shift = 1'b0;
    reg                ring_update = 1'b0;
    reg                scan_en = 1'b0;
    reg  [15:0]        scan_in = '0;
    wire               lit_ready;
    wire               tbl_ready;
    wire [127:0]       pk_tdata;
    wire               pk_tvalid;
    wire               pk_tlast;
    wire               ring_so;
    wire [15:0]        scan_out;

    `RESET_TOP dut (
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

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    always #(CORE_HALF_NS) clk = ~clk;

    initial begin
        #(RING_START_NS);
        forever #(RING_HALF_NS) ring_clk = ~ring_clk;
    end

    // -------------------------------------------------------------------------
    // Code table and pages
    // -------------------------------------------------------------------------

    // Table 0 has lengths 4 to 8 and codes that differ from entry to entry,
    // so an entry written at the wrong address changes the packet. Every
    // load sends a new version of it, so that a word that is not written
    // leaves an entry of the load before, which differs too. Table 1 is
    // never selected.
    function automatic int code_length(input int version, input int value);
        return 4 + (value + version) % 5;
    endfunction

    function automatic int code_bits(input int version, input int value);
        return ((value * 83 + 19 + version * 45) ^ (value >> 2)) & ((1 << code_length(version, value)) - 1);
    endfunction

    function automatic logic [31:0] table_word(input int version, input int value);
        logic [3:0]  other_length;
        logic [10:0] other_code;
        other_length = 4'(2 + value % 3);
        other_code   = 11'(value & 3);
        return {1'b0, other_length, other_code, 1'b0, 4'(code_length(version, value)),
                11'(code_bits(version, value))};
    endfunction

    function automatic logic [7:0] literal(input int page, input int index);
        return 8'(index * 7 + page * 29 + (index >> 5));
    endfunction

    function automatic logic [8*LANES-1:0] beat_data(input int page, input int beat);
        logic [8*LANES-1:0] data;
        for (int lane = 0; lane < LANES; lane++)
            data[8*lane +: 8] = literal(page, beat * LANES + lane);
        return data;
    endfunction

    // Table versions offered and last loaded whole
    int offered_version = 0;
    int loaded_version = -1;

    // Expected packet words, bit 128 marking the last
    logic [128:0] expected[$];
    int           expected_words;

    task automatic expect_packet(input int page);
        logic [127:0] payload[$];
        logic [127:0] header;
        int           length;
        int           value;
        int           bits;

        length = 0;
        for (int index = 0; index < PAGE_LITERALS; index++) begin
            value = literal(page, index);
            bits = code_bits(loaded_version, value);
            for (int position = 0; position < code_length(loaded_version, value); position++) begin
                if (length % 128 == 0)
                    payload.push_back('0);
                payload[length / 128][length % 128] = bits[position];
                length++;
            end
        end

        header = '0;
        header[15:0] = 16'(length);
        header[24:16] = 9'(payload.size());
        expected.push_back({1'b0, header});
        foreach (payload[word])
            expected.push_back({word == payload.size() - 1, payload[word]});
        expected_words = payload.size() + 1;
    endtask

    // -------------------------------------------------------------------------
    // Failures
    // -------------------------------------------------------------------------

    localparam int SETUP  = 0;
    localparam int QUIET  = 1;
    localparam int ACCESS = 2;
    localparam int RELOAD = 3;
    localparam int PACKET = 4;

    string run_name = "bring-up";
    int    group_failures[GROUPS];
    int    failures = 0;
    int    failed_runs = 0;
    string first_failure = "";

    // Strings by function, because a conditional of two literals of
    // different lengths is padded in some simulators.
    function automatic string verdict(input int count);
        string text;
        text = "ok";
        if (count != 0)
            text = "FAIL";
        return text;
    endfunction

    task automatic fail(input int group, input string message);
        failures++;
        group_failures[group]++;
        if (failures == 1)
            first_failure = {run_name, ": ", message};
        if (failures <= REPORTED)
            $display("reset-pulse: %s: %s", run_name, message);
    endtask

    // -------------------------------------------------------------------------
    // Sources, sink and pulse
    // -------------------------------------------------------------------------

    int edge_count = 0;

    bit power_reset = 1'b1;
    bit pulse_armed = 1'b0;
    int edge_e = 0;
    int edge_r = 0;
    bit lit_quiet = 1'b0;
    bit packet_quiet = 1'b0;
    bit reload_timed = 1'b0;

    bit lit_on = 1'b0;
    int lit_page = 0;
    int lit_beat = 0;
    int lit_pages_left = 0;
    int pages_accepted = 0;

    bit tbl_on = 1'b0;
    int tbl_word = 0;
    int reload_late = 0;

    int packet_word = 0;
    int packets_done = 0;

    function automatic string edge_name(input int edge_number);
        string name;
        name = $sformatf("edge e + %0d", edge_number - edge_e);
        if (edge_number >= edge_r)
            name = {name, $sformatf(" = r + %0d", edge_number - edge_r)};
        return name;
    endfunction

    // A ready or valid that must be 0; with its partner at 1 it is a transfer.
    task automatic expect_low(input int group, input string port, input logic value, input logic partner,
                              input string partner_name, input string item);
        if (value !== 1'b0) begin
            if (value === 1'b1 && partner === 1'b1)
                fail(group, $sformatf("%s: %s is 1 with %s 1, so %s was transferred",
                                      edge_name(edge_count), port, partner_name, item));
            else
                fail(group, $sformatf("%s: %s is %b", edge_name(edge_count), port, value));
        end
    endtask

    // One clk cycle: inputs change at the falling edge, and the ports are
    // sampled at the rising edge, where the transfers of that edge are taken.
    task automatic step();
        bit lit_transfer;
        bit tbl_transfer;
        bit pk_transfer;

        @(negedge clk);
        rst_n = !(power_reset || (pulse_armed && edge_count + 1 >= edge_e && edge_count + 1 < edge_r));

        // Upstream and downstream are reset with the core after the last
        // edge at which a transfer can take place.
        if (pulse_armed && edge_count == edge_e + 2) begin
            expected.delete();
            packet_word = 0;
            lit_page++;
            lit_beat = 0;
            lit_pages_left = 1;
            tbl_word = 0;
            offered_version++;
        end
        if (pulse_armed && edge_count == edge_r + 3)
            tbl_on = 1'b1;

        lit_valid = lit_on && lit_pages_left > 0;
        lit_data = beat_data(lit_page, lit_beat);
        tbl_valid = tbl_on;
        tbl_data = table_word(offered_version, tbl_word);

        @(posedge clk);
        edge_count++;
        lit_transfer = lit_valid && lit_ready === 1'b1;
        tbl_transfer = tbl_valid && tbl_ready === 1'b1;
        pk_transfer = pk_tvalid === 1'b1 && pk_tready;

        // Ports in reset and the first access
        if (pulse_armed && edge_count >= edge_e + 3) begin
            if (edge_count <= edge_r + 4) begin
                expect_low(QUIET, "lit_ready", lit_ready, lit_valid, "lit_valid", "a beat");
                expect_low(QUIET, "tbl_ready", tbl_ready, tbl_valid, "tbl_valid", "a table word");
                expect_low(QUIET, "pk_tvalid", pk_tvalid, pk_tready, "pk_tready", "a packet word");
            end else begin
                if (lit_quiet)
                    expect_low(QUIET, "lit_ready", lit_ready, lit_valid, "lit_valid", "a beat");
                if (packet_quiet)
                    expect_low(QUIET, "pk_tvalid", pk_tvalid, pk_tready, "pk_tready", "a packet word");
            end
            if (packet_quiet && edge_count >= edge_e + 5 && pk_tlast !== 1'b0)
                fail(QUIET, $sformatf("%s: pk_tlast is %b", edge_name(edge_count), pk_tlast));
            if (edge_count == edge_r + 5) begin
                if (tbl_ready !== 1'b1)
                    fail(ACCESS, $sformatf("%s: tbl_ready is %b, so it did not rise at r + 4",
                                           edge_name(edge_count), tbl_ready));
                else if (!tbl_transfer || tbl_word != 0)
                    fail(ACCESS, $sformatf("%s: table word 0 was not accepted (tbl_valid %b, word %0d offered)",
                                           edge_name(edge_count), tbl_valid, tbl_word));
            end
        end

        // Literal source
        if (lit_transfer) begin
            if (lit_beat == 0) begin
                expect_packet(lit_page);
                if (pulse_armed && edge_count > edge_r + 4)
                    packet_quiet = 1'b0;
            end
            lit_beat++;
            if (lit_beat == PAGE_BEATS) begin
                lit_beat = 0;
                lit_page++;
                lit_pages_left--;
                pages_accepted++;
            end
        end

        // Table source; words up to e + 2 belong to the load that the pulse
        // cuts, and the reload after it takes one word each cycle.
        if (tbl_transfer) begin
            if (reload_timed && edge_count > edge_e + 2 && edge_count != edge_r + 5 + tbl_word) begin
                if (reload_late == 0)
                    fail(RELOAD, $sformatf("%s: word %0d accepted, not at r + %0d",
                                           edge_name(edge_count), tbl_word, 5 + tbl_word));
                reload_late++;
            end
            tbl_word++;
            if (tbl_word == TABLE_WORDS) begin
                tbl_word = 0;
                tbl_on = 1'b0;
                loaded_version = offered_version;
                offered_version++;
            end
        end

        // Packet sink
        if (pk_transfer) begin
            if (expected.size() == 0)
                fail(PACKET, $sformatf("edge %0d: packet word transferred with no page to send (pk_tdata %h, pk_tlast %b)",
                                       edge_count, pk_tdata, pk_tlast));
            else begin
                if (pk_tdata !== expected[0][127:0] || pk_tlast !== expected[0][128])
                    fail(PACKET, $sformatf("edge %0d: packet word %0d is %h with pk_tlast %b, expected %h with %b",
                                           edge_count, packet_word, pk_tdata, pk_tlast,
                                           expected[0][127:0], expected[0][128]));
                void'(expected.pop_front());
            end
            packet_word++;
            if (pk_tlast === 1'b1) begin
                packet_word = 0;
                packets_done++;
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Ring
    // -------------------------------------------------------------------------

    bit ring_done = 1'b0;

    // The ring shifts towards bit 0, so the enable bit is sent first.
    task automatic write_setting(input bit [2:0] setting);
        ring_done = 1'b0;
        for (int index = 0; index < 3; index++) begin
            @(negedge ring_clk);
            ring_shift = 1'b1;
            ring_si = setting[index];
        end
        @(negedge ring_clk);
        ring_shift = 1'b0;
        ring_si = 1'b0;
        ring_update = 1'b1;
        @(negedge ring_clk);
        ring_update = 1'b0;
        ring_done = 1'b1;
    endtask

    // Sends a setting while the core steps, then steps until the port given
    // rises.
    task automatic apply_setting(input bit [2:0] setting, input bit enable, input int group);
        bit seen;
        int steps;
        fork
            write_setting(setting);
        join_none
        seen = 1'b0;
        steps = 0;
        while (!seen && steps < SETTING_LIMIT) begin
            step();
            steps++;
            seen = ring_done && (enable ? lit_ready === 1'b1 : tbl_ready === 1'b1);
        end
        if (!seen)
            fail(group, $sformatf("edge %0d: %s did not rise within %0d cycles of the update of %b",
                                  edge_count, enable ? "lit_ready" : "tbl_ready", SETTING_LIMIT, setting));
        while (!ring_done)
            step();
    endtask

    // -------------------------------------------------------------------------
    // Runs
    // -------------------------------------------------------------------------

    task automatic wait_pages(input int count, input int limit, input int group, input string waiting);
        int steps = 0;
        while (pages_accepted < count && steps < limit) begin
            step();
            steps++;
        end
        if (pages_accepted < count)
            fail(group, $sformatf("edge %0d: no %s within %0d cycles", edge_count, waiting, limit));
    endtask

    task automatic wait_packets(input int count, input int limit, input int group, input string waiting);
        int steps = 0;
        while (packets_done < count && steps < limit) begin
            step();
            steps++;
        end
        if (packets_done < count)
            fail(group, $sformatf("edge %0d: no %s within %0d cycles", edge_count, waiting, limit));
    endtask

    // A pulse of the given width in mid-page and mid-packet, or in mid-load,
    // then the reload, the enable and one page after it
    task automatic pulse_run(input bit mid_load, input int width);
        int    start_failures;
        int    steps;
        string setup;
        int    packet_size;

        run_name = mid_load ? "mid-load" : "mid-page";
        run_name = {run_name, $sformatf(", pulse of %0d edge", width)};
        if (width > 1)
            run_name = {run_name, "s"};
        start_failures = failures;
        foreach (group_failures[group])
            group_failures[group] = 0;
        pk_tready = 1'b1;

        // Traffic up to the pulse
        if (mid_load) begin
            apply_setting(3'b000, 1'b0, SETUP);
            tbl_on = 1'b1;
            steps = 0;
            while (tbl_word < PULSE_WORD && steps < 2 * PULSE_WORD) begin
                step();
                steps++;
            end
            if (tbl_word != PULSE_WORD || tbl_valid !== 1'b1)
                fail(SETUP, $sformatf("edge %0d: load at word %0d, not %0d", edge_count, tbl_word, PULSE_WORD));
            setup = $sformatf("disabled, %0d of %0d table words accepted with tbl_valid held at 1",
                              tbl_word, TABLE_WORDS);
        end else begin
            lit_on = 1'b1;
            lit_pages_left = 2;
            wait_pages(pages_accepted + 1, PAGE_LIMIT, SETUP, "first page");
            steps = 0;
            while (lit_beat < PULSE_BEAT && steps < 2 * PULSE_BEAT) begin
                step();
                steps++;
            end
            if (lit_beat != PULSE_BEAT || packet_word == 0 || expected.size() <= expected_words)
                fail(SETUP, $sformatf("edge %0d: beat %0d of the second page, word %0d of the first packet sent",
                                      edge_count, lit_beat, packet_word));
            setup = $sformatf("%0d of %0d beats of a page accepted, word %0d of %0d of the packet before sent",
                              lit_beat, PAGE_BEATS, packet_word, expected.size() - expected_words + packet_word);
        end

        // Pulse
        edge_e = edge_count + 1;
        edge_r = edge_e + width;
        pulse_armed = 1'b1;
        lit_quiet = 1'b1;
        packet_quiet = 1'b1;
        reload_timed = 1'b1;
        reload_late = 0;
        while (edge_count < edge_r + 5)
            step();

        // Reload from word 0
        steps = 0;
        while (tbl_on && steps < TABLE_WORDS + 20) begin
            step();
            steps++;
        end
        if (tbl_on)
            fail(RELOAD, $sformatf("edge %0d: reload at word %0d", edge_count, tbl_word));
        reload_timed = 1'b0;

        // Enable and one page
        lit_on = 1'b1;
        lit_pages_left = 1;
        lit_quiet = 1'b0;
        apply_setting(3'b001, 1'b1, PACKET);
        wait_pages(pages_accepted + 1, PAGE_LIMIT, PACKET, "page after the reset");
        packet_size = expected.size();
        wait_packets(packets_done + 1, PACKET_LIMIT, PACKET, "packet of the page after the reset");
        if (expected.size() != 0)
            fail(PACKET, $sformatf("edge %0d: %0d words of the packet after the reset not sent",
                                   edge_count, expected.size()));
        pulse_armed = 1'b0;
        lit_on = 1'b0;

        $display("reset-pulse: %s: setup, %s: %s", run_name, setup,
                 verdict(group_failures[SETUP]));
        $display("reset-pulse: %s: ports 0 and no transfer at edges e + 3 to r + 4 (e = %0d, r = %0d): %s",
                 run_name, edge_e, edge_r, verdict(group_failures[QUIET]));
        $display("reset-pulse: %s: tbl_ready up at r + 4, word 0 accepted at r + 5: %s",
                 run_name, verdict(group_failures[ACCESS]));
        $display("reset-pulse: %s: reload of %0d words at r + 5 to r + %0d: %s",
                 run_name, TABLE_WORDS, 4 + TABLE_WORDS, verdict(group_failures[RELOAD]));
        $display("reset-pulse: %s: enable, one page and its packet of %0d words: %s",
                 run_name, packet_size, verdict(group_failures[PACKET]));
        if (failures > start_failures)
            failed_runs++;
    endtask

    // Long core reset, table load and enable, with every source idle
    task automatic start_up(input string name, input int edges);
        int steps;
        run_name = name;
        pulse_armed = 1'b0;
        lit_on = 1'b0;
        lit_beat = 0;
        lit_pages_left = 0;
        tbl_on = 1'b0;
        tbl_word = 0;
        offered_version++;
        power_reset = 1'b1;
        repeat (edges) step();
        power_reset = 1'b0;
        expected.delete();
        packet_word = 0;

        steps = 0;
        while (tbl_ready !== 1'b1 && steps < 20) begin
            step();
            steps++;
        end
        if (tbl_ready !== 1'b1)
            fail(SETUP, $sformatf("edge %0d: tbl_ready not up after a reset of %0d edges", edge_count, edges));

        pk_tready = 1'b1;
        tbl_on = 1'b1;
        steps = 0;
        while (tbl_on && steps < 2 * TABLE_WORDS) begin
            step();
            steps++;
        end
        apply_setting(3'b001, 1'b1, SETUP);
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    int runs = 0;
    int run_start_failures = 0;

    initial begin
        if ($bits(dut.lit_data) != 8 * LANES) begin
            $display("reset-pulse FAIL: the device's lit_data has %0d bits, the bench's %0d (%0d lanes)",
                     $bits(dut.lit_data), 8 * LANES, LANES);
            $error("reset-pulse: lane count");
            $finish;
        end

        // Both resets, then the ring released between its edges
        fork
            begin
                #(POWER_UP_EDGES * 2 * CORE_HALF_NS);
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
        join_none
        start_up("bring-up", POWER_UP_EDGES);
        $display("reset-pulse: bring-up, reset, load of %0d words and enable: %s", TABLE_WORDS,
                 verdict(failures));

        // A run that failed may leave the packer anywhere, so the next one
        // starts from a long reset, to keep the runs apart.
        for (int width = 1; width <= WIDTHS; width++) begin
            for (int mid_load = 0; mid_load < 2; mid_load++) begin
                if (failures > run_start_failures)
                    start_up("restart", START_UP_EDGES);
                run_start_failures = failures;
                pulse_run(mid_load, width);
                runs++;
            end
        end

        if (failures == 0) begin
            $display("reset-pulse PASS: %0d runs at %0d lanes (mid-page and mid-load, pulses of 1 to %0d edges): ports 0 and no transfer from e + 3 to r + 4, tbl_ready up at r + 4, word 0 at r + 5, reload, enable and packet checked",
                     runs, LANES, WIDTHS);
        end else begin
            $display("reset-pulse FAIL: %0d failures in %0d of %0d runs at %0d lanes; first: %s",
                     failures, failed_runs, runs, LANES, first_failure);
            $error("reset-pulse: %0d failures", failures);
        end
        $finish;
    end

    initial begin
        #200000;
        if (first_failure == "")
            first_failure = "none";
        $display("reset-pulse FAIL: watchdog at 200 us in run %s; first failure: %s", run_name, first_failure);
        $error("reset-pulse: watchdog");
        $finish;
    end

endmodule
