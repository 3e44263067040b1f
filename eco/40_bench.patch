diff --git a/design.json b/design.json
index 84b394e..17a42d3 100644
--- a/design.json
+++ b/design.json
@@ -36,7 +36,7 @@
       "+test=workload",
       "+test=doubles",
       "+test=page_end",
-      "+test=overflow",
+      "+test=overflow +then=no_gain",
       "+test=bad_length",
       "+test=tables +ring_phase=random +ring_swing=100 +seed=3",
       "+test=resets +ring_phase=random +seed=4",
diff --git a/tb/huffman_packer_tb.sv b/tb/huffman_packer_tb.sv
index 9d461d3..a518401 100644
--- a/tb/huffman_packer_tb.sv
+++ b/tb/huffman_packer_tb.sv
@@ -12,6 +12,7 @@ module huffman_packer_tb;
   localparam int BEATS          = (PAGE_LITERALS + LANES - 1) / LANES;
   localparam int LAST_LANES     = ((PAGE_LITERALS - 1) % LANES) + 1;
   localparam int TABLE_WORDS    = 256;
+  localparam int BUFFER_BITS    = 32768;
   localparam int MAX_PAGES      = 32;
   localparam int MAX_LOADS      = 4;
   localparam int MAX_SLOTS      = 64;
@@ -82,7 +83,9 @@ module huffman_packer_tb;
   longint       ring_swing     = 0;
   longint       ring_longest_ps;
   string        test_name = "workload";
+  string        next_test;
   int           seed = 1;
+  string        case_root = "build/eco/src/tests/cases/";
   string        case_dir;
 
   logic [127:0] literal_mem [0:MAX_PAGES*256-1];
@@ -525,6 +528,28 @@ module huffman_packer_tb;
     end
   endfunction
 
+  // Flags and word count that follow from the length and the other flags.
+  // A packed page of 256 words is no shorter than the raw page, so a
+  // length of 32641 to 32768 bits is raw.
+  function automatic void check_header(logic [127:0] header);
+    int length;
+    bit no_gain;
+    bit overflow;
+    bit raw;
+    int words;
+    length   = int'(header[15:0]);
+    no_gain  = length > BUFFER_BITS - 128 && length <= BUFFER_BITS;
+    overflow = length > BUFFER_BITS;
+    raw      = no_gain || overflow || header[34] || header[35];
+    words    = raw ? 0 : (length + 127) / 128;
+    if (header[37] !== no_gain || header[33] !== overflow || header[32] !== raw || int'(header[24:16]) != words)
+      fail($sformatf("slot %0d header %h for %0d bits: no_gain %b overflow %b raw %b words %0d, expected %b %b %b %0d",
+                     out_slot, header, length, header[37], header[33], header[32], header[24:16],
+                     no_gain, overflow, raw, words));
+    if (header[31:25] !== 7'd0 || header[127:38] !== '0)
+      fail($sformatf("slot %0d header %h: bits outside the fields not 0", out_slot, header));
+  endfunction
+
   function automatic void take_word();
     logic [128:0] expected;
     if (out_word == 0) begin
@@ -544,6 +569,7 @@ module huffman_packer_tb;
       out_length   = int'(pk_tdata[15:0]);
       out_steady   = 1'b1;
       header_entry = entries_done;
+      check_header(pk_tdata);
     end
     entries_done++;
     expected = expect_mem[out_base + out_word];
@@ -1789,6 +1815,69 @@ module huffman_packer_tb;
     wait_packets(4 * BEATS, "updates during a core reset");
   endtask
 
+  task automatic test_no_gain();
+    int         first;
+    int         accepted;
+    logic [2:0] settings;
+
+    // Both limits of the range, back to back at full rate
+    disable_packer();
+    load_table(0);
+    enable(3'b001);
+    first = first_beat_cycle.size();
+    for (int slot = 0; slot < 6; slot++)
+      send(slot);
+    wait_packets(12 * BEATS, "no-gain limits");
+    check_intervals(first, 6, 1'b1, "no_gain");
+
+    // Forced raw as well
+    change_settings(3'b011);
+    for (int slot = 6; slot < 9; slot++)
+      send(slot);
+    wait_packets(8 * BEATS, "no-gain pages forced raw");
+
+    // Invalid codes, which add no bits
+    change_settings(3'b101);
+    for (int slot = 9; slot < 14; slot++)
+      send(slot);
+    wait_packets(12 * BEATS, "no-gain pages with invalid codes");
+
+    // Output held from idle. Each raw packet is one entry and releases its
+    // buffer once read, and three entries wait at the port, so the sixth
+    // page waits for the header of the fourth.
+    change_settings(3'b001);
+    accepted = pages_accepted;
+    out_hold = 1'b1;
+    for (int slot = 14; slot < 21; slot++)
+      send(slot);
+    tick(8 * BEATS);
+    $display("no_gain: %0d of 7 raw pages accepted with the output held", pages_accepted - accepted);
+    if (pages_accepted - accepted != 5)
+      fail($sformatf("%0d raw pages accepted with the output held, expected 5", pages_accepted - accepted));
+    out_hold = 1'b0;
+    wait_packets(12 * BEATS, "no-gain pages after the output was held");
+
+    // Lengths on both sides of the range, with gaps and stalls
+    lit_gap_percent   = random_range(3, 5, 30);
+    out_stall_percent = random_range(3, 10, 50);
+    long_stalls       = 1'b1;
+    settings          = 3'b001;
+    $display("no_gain: literal gaps %0d%%, output stalls %0d%%", lit_gap_percent, out_stall_percent);
+    for (int slot = 21; slot < 31; slot++) begin
+      logic [2:0] wanted;
+      wanted = {slot_table(slot), 2'b01};
+      if (wanted != settings) begin
+        settings = wanted;
+        change_settings(settings);
+      end
+      send(slot);
+    end
+    wait_packets(200 * BEATS, "no-gain pages at random");
+    lit_gap_percent   = 0;
+    out_stall_percent = 0;
+    long_stalls       = 1'b0;
+  endtask
+
   task automatic test_random();
     logic [2:0] settings;
     lit_gap_percent   = random_range(3, 5, 40);
@@ -1830,59 +1919,80 @@ module huffman_packer_tb;
   // Run
   // ---------------------------------------------------------------------------
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    for (int stream = 0; stream < 4; stream++)
-      random_state[stream] = 32'h9E37_79B9 * (seed * 4 + stream + 1) | 32'h1;
+  // Cases are read from the patched copy of the sources, because the bench
+  // runs from the project's root.
+  task automatic read_case(string name);
+    case_dir = {case_root, name, "/"};
     for (int slot = 0; slot < MAX_SLOTS; slot++) begin
-      slot_variant[slot] = 0;
-      slot_first[slot]   = -1;
-      slot_last[slot]    = -1;
+      slot_mem[slot]        = 'x;
+      slot_variant[slot]    = 0;
+      slot_first[slot]      = -1;
+      slot_last[slot]       = -1;
       slot_last_start[slot] = -1;
-      slot_packet[slot]  = 1'b0;
+      slot_packet[slot]     = 1'b0;
     end
-    for (int value = 0; value < 256; value++)
-      table_copy[value] = '0;
-
-    case_dir = {"tests/cases/", test_name, "/"};
+    expect_mem[0] = 'x;
     $readmemh({case_dir, "literals.hex"}, literal_mem);
     $readmemh({case_dir, "tables.hex"}, table_mem);
     $readmemh({case_dir, "slots.hex"}, slot_mem);
     $readmemh({case_dir, "expect.hex"}, expect_mem);
     if ($isunknown(slot_mem[0]) || $isunknown(expect_mem[0]))
-      fail($sformatf("case files of test %s not read", test_name));
-    $display("test %s, %0d lanes, clk period %0.3f ns, ring_clk period %0.3f ns from %0.3f ns, swing %0d cycles",
-             test_name, LANES, period_ns, ring_period_ps / 1000.0, ring_start_ps / 1000.0, ring_swing);
-
-    // Both resets, then the ring register starts from zero
-    #(20.0);
-    tick(40);
-    rst_n = 1'b1;
-    ring_rst_n = 1'b1;
-    ring_tick(6);
-    tick(2);
+      fail($sformatf("case files of test %s not read", name));
+  endtask
 
-    if (test_name == "workload")
+  task automatic run_test(string name);
+    if (name == "workload")
       test_workload();
-    else if (test_name == "doubles")
+    else if (name == "doubles")
       test_doubles();
-    else if (test_name == "page_end")
+    else if (name == "page_end")
       test_page_end();
-    else if (test_name == "overflow")
+    else if (name == "overflow")
       test_overflow();
-    else if (test_name == "bad_length")
+    else if (name == "bad_length")
       test_bad_length();
-    else if (test_name == "tables")
+    else if (name == "tables")
       test_tables();
-    else if (test_name == "resets")
+    else if (name == "resets")
       test_resets();
-    else if (test_name == "settings")
+    else if (name == "settings")
       test_settings();
-    else if (test_name == "random")
+    else if (name == "random")
       test_random();
+    else if (name == "no_gain")
+      test_no_gain();
     else
-      fail($sformatf("unknown test %s", test_name));
+      fail($sformatf("unknown test %s", name));
+  endtask
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", case_root));
+    for (int stream = 0; stream < 4; stream++)
+      random_state[stream] = 32'h9E37_79B9 * (seed * 4 + stream + 1) | 32'h1;
+    for (int value = 0; value < 256; value++)
+      table_copy[value] = '0;
+
+    read_case(test_name);
+    $display("test %s, %0d lanes, clk period %0.3f ns, ring_clk period %0.3f ns from %0.3f ns, swing %0d cycles",
+             test_name, LANES, period_ns, ring_period_ps / 1000.0, ring_start_ps / 1000.0, ring_swing);
+
+    // Both resets, then the ring register starts from zero
+    #(20.0);
+    tick(40);
+    rst_n = 1'b1;
+    ring_rst_n = 1'b1;
+    ring_tick(6);
+    tick(2);
+
+    // A second test follows the first without a reset, with its own cases
+    run_test(test_name);
+    if ($value$plusargs("then=%s", next_test)) begin
+      read_case(next_test);
+      $display("test %s follows with its own cases", next_test);
+      run_test(next_test);
+    end
 
     tick(20);
     if (pk_tvalid === 1'b1)
