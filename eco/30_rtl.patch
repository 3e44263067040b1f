--- a/rtl/output_stream.v
+++ b/rtl/output_stream.v
@@ -87,10 +87,12 @@ module output_stream (
     reg        in_flight_buffer;
     reg        in_flight_last;
 
-    wire [15:0] next_length = next_buffer ? length1 : length0;
-    wire [3:0]  next_flags  = next_buffer ? flags1 : flags0;
-    wire        next_raw    = |next_flags[2:0];
-    wire [8:0]  next_words  = next_raw ? 9'd0 : (next_length[15:7] + {8'd0, next_length[6:0] != 7'd0});
+    wire [15:0] next_length  = next_buffer ? length1 : length0;
+    wire [3:0]  next_flags   = next_buffer ? flags1 : flags0;
+    wire [8:0]  next_packed  = next_length[15:7] + {8'd0, next_length[6:0] != 7'd0};
+    wire        next_no_gain = (next_length > 16'd32640) & (next_length <= 16'd32768);
+    wire        next_raw     = |next_flags[2:0] | next_no_gain;
+    wire [8:0]  next_words   = next_raw ? 9'd0 : next_packed;
 
     wire start    = ~sending & ready[next_buffer];
     wire issue    = sending & ({1'b0, level} + {2'b0, in_flight} < 3'd3);
@@ -162,11 +164,15 @@ module output_stream (
 
     // The header leaves in the cycle after its issue, when the packet's word
     // count and raw flag still describe it even if a raw packet has ended.
-    wire [15:0]  flight_length = in_flight_buffer ? length1 : length0;
-    wire [3:0]   flight_flags  = in_flight_buffer ? flags1 : flags0;
-    wire [127:0] header_word   = {91'd0, flight_flags, send_raw, 7'd0, send_words, flight_length};
-    wire [127:0] payload_word  = in_flight_buffer ? read_data1 : read_data0;
-    wire [128:0] arriving      = {in_flight_last, in_flight_header ? header_word : payload_word};
+    // A packed page of 256 words is no shorter than a raw one, so it is sent
+    // raw. The flag is decoded again from the held length, to avoid a new
+    // register.
+    wire [15:0]  flight_length  = in_flight_buffer ? length1 : length0;
+    wire [3:0]   flight_flags   = in_flight_buffer ? flags1 : flags0;
+    wire         flight_no_gain = (flight_length > 16'd32640) & (flight_length <= 16'd32768);
+    wire [127:0] header_word    = {90'd0, flight_no_gain, flight_flags, send_raw, 7'd0, send_words, flight_length};
+    wire [127:0] payload_word   = in_flight_buffer ? read_data1 : read_data0;
+    wire [128:0] arriving       = {in_flight_last, in_flight_header ? header_word : payload_word};
 
     // -------------------------------------------------------------------------
     // Output queue: entry 0 drives the port, entries 1 and 2 are the skid
