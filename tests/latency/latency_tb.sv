// =============================================================================
// latency_tb.sv: acceptance-to-accumulator latency of the packer
// =============================================================================

`timescale 1ns/1ps

// A level under another top name gives it in LATENCY_TOP.
`ifndef LATENCY_TOP
`define LATENCY_TOP huffman_packer
`endif

module latency_tb;

  parameter int LANES = 12;

  localparam int PAGE_LITERALS = 4096;
  localparam int BEATS         = (PAGE_LITERALS + LANES - 1) / LANES;
  localparam int PAGES         = 5;

  logic               clk         = 1'b0;
  logic               rst_n       = 1'b0;
  logic [8*LANES-1:0] lit_data    = '0;
  logic               lit_valid   = 1'b0;
  wire                lit_ready;
  logic [31:0]        tbl_data    = '0;
  logic               tbl_valid   = 1'b0;
  wire                tbl_ready;
  wire  [127:0]       pk_tdata;
  wire                pk_tvalid;
  wire                pk_tlast;
  logic               ring_clk    = 1'b0;
  logic               ring_rst_n  = 1'b0;
  logic               ring_si     = 1'b0;
  logic               ring_shift  = 1'b0;
  logic               ring_update = 1'b0;
  wire                ring_so;
  wire  [15:0]        scan_out;

  `LATENCY_TOP dut (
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
    .pk_tready   (1'b1),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_si     (ring_si),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_so     (ring_so),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  logic [127:0] literal_mem [0:PAGES*256-1];
  logic [31:0]  table_mem   [0:255];
  int           limit = 9;
  string        case_dir = "tests/cases/doubles/";

  initial forever #0.471 clk = ~clk;
  initial forever #5.0 ring_clk = ~ring_clk;

  // ---------------------------------------------------------------------------
  // Latency from the accepting edge to the merging edge
  // ---------------------------------------------------------------------------

  longint cycle = 0;
  longint accepted [$];
  int     latency_max = 0;
  int     merged      = 0;
  int     errors      = 0;

  always @(posedge clk) begin
    cycle++;
    if (lit_valid && lit_ready === 1'b1)
      accepted.push_back(cycle);
    if (dut.u_merge.take === 1'b1) begin
      if (accepted.size() == 0) begin
        errors++;
        $display("ERROR cycle %0d: segment merged with no beat accepted", cycle);
      end else begin
        int latency;
        latency = int'(cycle - accepted.pop_front());
        merged++;
        if (latency > latency_max)
          latency_max = latency;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  function automatic logic [8*LANES-1:0] beat_data(int page, int beat);
    logic [8*LANES-1:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      int index;
      logic [127:0] word;
      index = beat * LANES + lane;
      word  = literal_mem[page * 256 + (index % PAGE_LITERALS) / 16];
      data[8 * lane +: 8] = (index < PAGE_LITERALS) ? word[8 * (index % 16) +: 8] : 8'h00;
    end
    return data;
  endfunction

  initial begin
    int word;
    int page;
    int beat;
    word = 0;
    page = 0;
    beat = 0;
    void'($value$plusargs("latency_limit=%d", limit));
    void'($value$plusargs("case_dir=%s", case_dir));
    if ($bits(dut.lit_data) != 8 * LANES) begin
      $display("LATENCY FAIL: the device's lit_data has %0d bits, the bench's %0d (%0d lanes)",
               $bits(dut.lit_data), 8 * LANES, LANES);
      $error("lane count");
      $finish;
    end
    $readmemh({case_dir, "literals.hex"}, literal_mem);
    $readmemh({case_dir, "tables.hex"}, table_mem);
    if ($isunknown(literal_mem[PAGES*256-1]) || $isunknown(table_mem[255])) begin
      $display("LATENCY FAIL: cannot read the case in %s", case_dir);
      $error("case");
      $finish;
    end

    repeat (40) @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (60) @(negedge clk);

    // Table
    while (word < 256) begin
      @(negedge clk);
      tbl_valid = 1'b1;
      tbl_data  = table_mem[word];
      if (tbl_ready === 1'b1)
        word++;
    end
    @(negedge clk);
    tbl_valid = 1'b0;

    // Enable through the ring
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      @(negedge ring_clk);
      ring_shift  = (bit_index < 3);
      ring_si     = (bit_index == 0);
      ring_update = (bit_index == 3);
    end
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_shift  = 1'b0;

    // Pages of the doubles case back to back
    while (page < PAGES) begin
      @(negedge clk);
      lit_valid = 1'b1;
      lit_data  = beat_data(page, beat);
      if (lit_ready === 1'b1) begin
        beat++;
        if (beat == BEATS) begin
          beat = 0;
          page++;
        end
      end
    end
    @(negedge clk);
    lit_valid = 1'b0;
    repeat (100) @(negedge clk);

    if (merged != PAGES * BEATS || accepted.size() != 0) begin
      errors++;
      $display("ERROR: %0d beats accepted, %0d merged", PAGES * BEATS, merged);
    end
    $display("latency max %0d over %0d beats, limit %0d", latency_max, merged, limit);
    if (errors == 0 && latency_max <= limit) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL");
      $error("latency check failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("LATENCY FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
