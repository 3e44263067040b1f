// =============================================================================
// reset_tb.sv: control outputs known after reset from an unknown start
// =============================================================================

`timescale 1ns/1ps

// A level under another top name gives it in RESET_TOP.
`ifndef RESET_TOP
`define RESET_TOP huffman_packer
`endif

module reset_tb;

    parameter int LANES = 12;

    localparam real CORE_HALF_NS = 0.4715;
    localparam real RING_HALF_NS = 5.0;
    localparam real RING_START_NS = 3.1;

    // The core is in reset after its 4th edge with rst_n low (two
    // synchronizer stages and two delay flops), and the ring after its 3rd.
    localparam int CORE_RESET_EDGE = 4;
    localparam int RING_RESET_EDGE = 3;

    localparam int RESET_RING_CYCLES = 8;
    localparam int QUIET_CORE_CYCLES = 2000;
    localparam int TABLE_WORDS = 256;
    localparam int PAGE_BEATS = (4096 + LANES - 1) / LANES;
    localparam int PACKET_WORDS = 33;
    localparam int WAIT_CORE_CYCLES = 4000;
    localparam int REPORTED = 8;

    // -------------------------------------------------------------------------
    // Device
    // -------------------------------------------------------------------------

    reg          clk = 1'b0;
    reg          ring_clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          ring_rst_n = 1'b0;
    reg  [8*LANES-1:0] lit_data = '0;
    reg          lit_valid = 1'b0;
    reg  [31:0]  tbl_data = '0;
    reg          tbl_valid = 1'b0;
    reg          pk_tready = 1'b0;
    reg          ring_si = 1'b0;
    reg          ring_shift = 1'b0;
    reg          ring_update = 1'b0;
    reg          scan_en = 1'b0;
    reg  [15:0]  scan_in = '0;
    wire         lit_ready;
    wire         tbl_ready;
    wire [127:0] pk_tdata;
    wire         pk_tvalid;
    wire         pk_tlast;
    wire         ring_so;
    wire [15:0]  scan_out;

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

    int core_edges = 0;
    int ring_edges = 0;

    always @(posedge clk) core_edges <= core_edges + 1;
    always @(posedge ring_clk) ring_edges <= ring_edges + 1;

    // -------------------------------------------------------------------------
    // Unknown outputs
    // -------------------------------------------------------------------------

    int core_samples = 0;
    int ring_samples = 0;
    int last_samples = 0;
    int unknown = 0;

    task automatic report(input string name, input logic value, input int edge_count, input string clock);
        unknown++;
        if (unknown <= REPORTED)
            $display("reset: %s is %b after %s edge %0d (rst_n %b, ring_rst_n %b)",
                     name, value, clock, edge_count, rst_n, ring_rst_n);
    endtask

    always @(negedge clk) begin
        if (core_edges >= CORE_RESET_EDGE) begin
            core_samples++;
            if ($isunknown(lit_ready)) report("lit_ready", lit_ready, core_edges, "core");
            if ($isunknown(tbl_ready)) report("tbl_ready", tbl_ready, core_edges, "core");
            if ($isunknown(pk_tvalid)) report("pk_tvalid", pk_tvalid, core_edges, "core");

            // pk_tlast is a data bit of the stream and only counts with pk_tvalid.
            if (pk_tvalid === 1'b1) begin
                last_samples++;
                if ($isunknown(pk_tlast)) report("pk_tlast", pk_tlast, core_edges, "core");
            end
        end
    end

    always @(negedge ring_clk) begin
        if (ring_edges >= RING_RESET_EDGE) begin
            ring_samples++;
            if ($isunknown(ring_so)) report("ring_so", ring_so, ring_edges, "ring");
        end
    end

    // -------------------------------------------------------------------------
    // Traffic
    // -------------------------------------------------------------------------

    // One table load, an enable through the ring and one page, so that
    // pk_tvalid rises and pk_tlast is judged. Every code is 1 bit long, so
    // the packet is a header and 32 payload words.
    task automatic load_table();
        int word = 0;
        while (word < TABLE_WORDS) begin
            @(negedge clk);
            tbl_valid = 1'b1;
            tbl_data = {1'b0, 4'd1, 11'(word & 1), 1'b0, 4'd1, 11'(word & 1)};
            @(posedge clk);
            if (tbl_ready === 1'b1)
                word++;
        end
        @(negedge clk);
        tbl_valid = 1'b0;
        tbl_data = '0;
    endtask

    // Bits enter the ring at bit 2, so enable goes first.
    task automatic enable_packer();
        bit [2:0] setting = 3'b001;
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
            @(negedge ring_clk);
            ring_shift = 1'b1;
            ring_si = setting[bit_index];
        end
        @(negedge ring_clk);
        ring_shift = 1'b0;
        ring_si = 1'b0;
        ring_update = 1'b1;
        @(negedge ring_clk);
        ring_update = 1'b0;
    endtask

    task automatic send_page();
        int beat = 0;
        while (beat < PAGE_BEATS) begin
            @(negedge clk);
            lit_valid = 1'b1;
            lit_data = {LANES{8'(beat)}};
            @(posedge clk);
            if (lit_ready === 1'b1)
                beat++;
        end
        @(negedge clk);
        lit_valid = 1'b0;
        lit_data = '0;
    endtask

    int packet_words = 0;
    bit packet_done = 0;

    always @(posedge clk)
        if (pk_tvalid === 1'b1 && pk_tready === 1'b1 && !packet_done) begin
            packet_words++;
            packet_done = (pk_tlast === 1'b1);
        end

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    int initially_known;
    int waited;

    initial begin
        if ($bits(dut.lit_data) != 8 * LANES) begin
            $display("reset FAIL: the device's lit_data has %0d bits, the bench's %0d (%0d lanes)",
                     $bits(dut.lit_data), 8 * LANES, LANES);
            $finish;
        end

        // Registers start unknown, so the outputs are unknown before any edge.
        #(CORE_HALF_NS / 2);
        initially_known = !$isunknown(lit_ready) + !$isunknown(tbl_ready) + !$isunknown(pk_tvalid)
                        + !$isunknown(pk_tlast) + !$isunknown(ring_so);

        // Both resets with both clocks running, released apart from any edge
        #(RING_START_NS + RESET_RING_CYCLES * 2 * RING_HALF_NS + 1.3);
        rst_n = 1'b1;
        #2.7;
        ring_rst_n = 1'b1;
        repeat (QUIET_CORE_CYCLES) @(posedge clk);

        load_table();
        enable_packer();
        pk_tready = 1'b1;
        send_page();
        waited = 0;
        while (!packet_done && waited < WAIT_CORE_CYCLES) begin
            @(posedge clk);
            waited++;
        end
        repeat (100) @(posedge clk);
        @(negedge clk);
        @(negedge ring_clk);

        if (initially_known > 0)
            $display("reset FAIL: %0d control outputs known before the first edge, so the start was not unknown",
                     initially_known);
        else if (unknown > 0 || core_samples == 0 || ring_samples == 0)
            $display("reset FAIL: %0d unknown values among %0d core and %0d ring samples",
                     unknown, core_samples, ring_samples);
        else if (!packet_done || packet_words != PACKET_WORDS)
            $display("reset FAIL: the page after reset gave %0d words%s, not a packet of %0d",
                     packet_words, packet_done ? "" : " without pk_tlast", PACKET_WORDS);
        else
            $display("reset PASS: lit_ready, tbl_ready and pk_tvalid known in %0d core cycles and ring_so in %0d ring cycles, from reset through %0d quiet core cycles, a table load and one page of %0d beats; pk_tlast known in all %0d cycles with pk_tvalid high",
                     core_samples, ring_samples, QUIET_CORE_CYCLES, PAGE_BEATS, last_samples);
        $finish;
    end

    initial begin
        #20000;
        $display("reset FAIL: watchdog at 20 us");
        $finish;
    end

endmodule
