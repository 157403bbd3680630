Release 1.1: the residence counts the write lag to the nearest half count (ptp_update),
with the model, the testbench bounds and the egress bench for the centred mean. Applied
by make to a copy of the sources (patch -p1).

diff --git a/model/demapper.py b/model/demapper.py
index 27957a6..d25edab 100644
--- a/model/demapper.py
+++ b/model/demapper.py
@@ -28,6 +28,11 @@ def mean_write_lag(core_period=8.695, tx_period=16.0, stages=2, gray_delay=0):
 
 WRITE_LAG = round(mean_write_lag())
 
+# The residence counts the lag to the nearest half count and gives back what
+# the whole-count WRITE_LAG adds beyond that
+LAG_HALF_COUNTS = round(2 * mean_write_lag())
+LAG_TRIM = 2 * WRITE_LAG - LAG_HALF_COUNTS
+
 
 def write_time(synchronized_count, lag=WRITE_LAG):
     # The synchronized count is old, so the lag is added
@@ -42,7 +47,7 @@ def residence(read_time, write_time, start_place=63):
     characters, or half counts, before it.
     """
     counts = (read_time - write_time + EGRESS_COUNTS) & COUNT_MASK
-    return (2 * counts + 63 - start_place) & HALF_COUNT_MASK
+    return (2 * counts + 63 - start_place + LAG_TRIM) & HALF_COUNT_MASK
 
 
 def correction_increment(residence_half_counts):
diff --git a/model/selftest.py b/model/selftest.py
index a921e4b..2dfc4bf 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -306,10 +306,11 @@ def correction_with_full_carry():
     assert demapper.add_to_correction(bytes(8), 1) == bytes([0, 0, 0, 0, 0, 0x08, 0, 0])
     assert demapper.add_to_correction(b"\xff" * 8, 1) == bytes([0, 0, 0, 0, 0, 0x07, 0xFF, 0xFF])
     half_ns_early = (-0x8000 & 0xFFFFFFFFFFFFFFFF).to_bytes(8, "big")
-    later = demapper.add_to_correction(half_ns_early, 1003)
-    assert later == bytes.fromhex("000000001F578000")
-    assert demapper.residence(0x0005, 0xFFFE) == 2 * (7 + demapper.EGRESS_COUNTS)
-    assert demapper.residence(4661, 4189, start_place=20) == 1003
+    later = demapper.add_to_correction(half_ns_early, 1004)
+    assert later == bytes.fromhex("000000001F5F8000")
+    assert demapper.LAG_HALF_COUNTS == 3 and demapper.LAG_TRIM == 1
+    assert demapper.residence(0x0005, 0xFFFE) == 2 * (7 + demapper.EGRESS_COUNTS) + 1
+    assert demapper.residence(4661, 4189, start_place=20) == 1004
     assert demapper.write_time(0xFFFF, 2) == 1
 
 
diff --git a/rtl/pair/ptp_update.v b/rtl/pair/ptp_update.v
index b62d66f..05835cc 100644
--- a/rtl/pair/ptp_update.v
+++ b/rtl/pair/ptp_update.v
@@ -33,6 +33,11 @@ module ptp_update (
     // Cycles from the decoder output register to the client pins
     localparam [15:0] EGRESS_COUNTS = 16'd8;
 
+    // The write time carries WRITE_LAG, which rounds the synchronized count's
+    // mean age of 1.59 counts up to 2. The residence takes half a count back,
+    // so the lag it counts is 1.5, the nearest half count.
+    localparam [0:0] LAG_TRIM_HALF = 1'b1;
+
     localparam [8:0] CHAR_S = 9'h1FB;
     localparam [8:0] CHAR_T = 9'h1FD;
     localparam [8:0] K28_5  = 9'h1BC;
@@ -289,7 +294,7 @@ module ptp_update (
                     has_slot  <= 1'b1;
                     slot_pop  <= 1'b1;
                     // Half counts: the /S/ entered its superblock 63-k characters before the write time
-                    residence <= {read_time - slot_time + EGRESS_COUNTS, 1'b0} + {11'd0, ~frame_address[5:0]};
+                    residence <= {read_time - slot_time + EGRESS_COUNTS, LAG_TRIM_HALF} + {11'd0, ~frame_address[5:0]};
                 end else if (slot_passed) begin
                     slot_pop <= 1'b1;
                     retired  <= 1'b1;
diff --git a/scripts/egress_latency.sh b/scripts/egress_latency.sh
index 960c108..aff609b 100755
--- a/scripts/egress_latency.sh
+++ b/scripts/egress_latency.sh
@@ -5,7 +5,8 @@ cd "$(dirname "$0")/.."
 
 build=${BUILD:-build}/egress_latency
 limit=${EGRESS_LIMIT:-12}
-seconds=100
+# 256 event messages take some 42,000 tx_clk cycles, about a minute in Icarus
+seconds=300
 mkdir -p "$build"
 sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 
diff --git a/tb/egress_latency_tb.v b/tb/egress_latency_tb.v
index 29857ad..112b479 100644
--- a/tb/egress_latency_tb.v
+++ b/tb/egress_latency_tb.v
@@ -19,22 +19,32 @@ module egress_latency_tb;
     localparam LATENCY_LIMIT = 12;
 
     localparam QUEUE  = 4096;
-    localparam STREAM = 32768;
+    localparam STREAM = 131072;
     localparam BLOCKS = STREAM / 8;
     localparam FRAMES = 4096;
     localparam EVENTS = 512;
 
     // Residence bounds. Every message must be within one count plus 250 ppm of
-    // its residence, and the mean error within half a count plus 250 ppm of 0.41
-    // count short. Half a count is midway between that mean and the mean of a
-    // correction one count off, which therefore fails even where each message
-    // stays within one count.
+    // its residence, and none may be further off than the worst error seen on
+    // release 1.0. The write time counts a lag of 1.5 counts against a mean age
+    // of 1.59, so the mean error is 0.09 count long. The mean must be within a
+    // quarter count of that, midway to the mean of a correction half a count
+    // off either way, and within a quarter count of zero.
     localparam real COUNT_NS       = 16.0;
     localparam real ERROR_PPM      = 250.0;
-    localparam real MEAN_ERROR_NS  = -0.41 * COUNT_NS;
-    localparam real MEAN_WINDOW_NS = 0.5 * COUNT_NS;
-    localparam      EVENT_MINIMUM  = 10;
-    localparam      EVENT_SPACING  = 640;
+    localparam real WORST_ERROR_NS = 12.41;
+    localparam real MEAN_ERROR_NS  = 0.09 * COUNT_NS;
+    localparam real MEAN_WINDOW_NS = 0.25 * COUNT_NS;
+
+    // Event messages. The spacing is two characters more than nine superblocks,
+    // so each /S/ lands two places further into its superblock than the one
+    // before, and every 32 messages visit every place that the client's
+    // code-group parity allows. A message holds its event slot for a little
+    // less than its residence, about 1,020 characters, so two slots suffice.
+    localparam EVENT_SPACING = 578;
+    localparam EVENT_ROUNDS  = 4;
+    localparam EVENT_MINIMUM = 256;
+    localparam DRAIN_CYCLES  = 1500;
 
     // Clocks and resets
     reg core_clk = 1'b0;
@@ -110,7 +120,6 @@ module egress_latency_tb;
         dut.client[0].u_lane.u_buffer.u_macro.A_ADDR};
 
     integer limit;
-    integer run_cycles;
     integer errors = 0;
 
     task note_error;
@@ -174,8 +183,8 @@ module egress_latency_tb;
     // every character reaches the pins as it was read.
     task push_frame;
         input integer client;
+        input integer length;
         integer       i;
-        integer       length;
         integer       value;
         begin
             push_char(client, K_S);
@@ -197,7 +206,6 @@ module egress_latency_tb;
             push_char(client, {1'b0, value[7:0]});
             push_char(client, 9'h088);
             push_char(client, 9'h0B5);
-            draw(client, 160, length);
             for (i = 0; i < 50 + length; i = i + 1) begin
                 draw(client, 256, value);
                 push_char(client, {1'b0, value[7:0]});
@@ -216,7 +224,7 @@ module egress_latency_tb;
     integer event_field [0:2*FRAMES-1];
     integer event_checksum [0:2*FRAMES-1];
     integer event_sent [0:1];
-    integer last_event [0:1];
+    integer next_event [0:1];
 
     function [31:0] crc32_byte;
         input [31:0] crc;
@@ -268,7 +276,6 @@ module egress_latency_tb;
         reg   [31:0]  crc;
         begin
             seq = frames_sent[client];
-            last_event[client] = char_tail[client];
             event_checksum[client * FRAMES + seq % FRAMES] = -1;
             push_char(client, K_S);
             for (i = 0; i < 6; i = i + 1)
@@ -363,28 +370,32 @@ module egress_latency_tb;
         end
     endtask
 
-    // One gap and one frame. A message holds its event slot for about one
-    // residence, some 1,030 characters here, so event messages at least
-    // EVENT_SPACING characters apart never need more than the two slots.
+    // One gap and one frame, or idles up to the next event message where the
+    // frame would come within six idle pairs of it
     task push_traffic;
         input integer client;
         integer       pick;
         integer       pairs;
+        integer       length;
         begin
             draw(client, 6, pick);
             if (pick == 0) begin
                 draw(client, 120, pairs);
-                push_idles(client, 40 + pairs);
+                pairs = 40 + pairs;
             end else begin
                 draw(client, 10, pairs);
-                push_idles(client, 6 + pairs);
+                pairs = 6 + pairs;
             end
-            if (char_tail[client] - last_event[client] >= EVENT_SPACING) begin
+            draw(client, 160, length);
+            if (char_tail[client] + 2 * pairs + 75 + length + 12 > next_event[client]) begin
+                push_idles(client, (next_event[client] - char_tail[client]) / 2);
                 push_event_frame(client);
+                next_event[client] = next_event[client] + EVENT_SPACING;
             end else begin
+                push_idles(client, pairs);
                 event_field[client * FRAMES + frames_sent[client] % FRAMES] = -1;
                 event_checksum[client * FRAMES + frames_sent[client] % FRAMES] = -1;
-                push_frame(client);
+                push_frame(client, length);
             end
         end
     endtask
@@ -712,6 +723,7 @@ module egress_latency_tb;
     // and the time of the edge that wrote the superblock's flag word.
     integer    cycle = 0;
     real       tx_edge = 0.0;
+    real       tx_first_edge = 0.0;
     reg [8:0]  read_chars [0:2*STREAM-1];
     integer    first_read_cycle [0:2*BLOCKS-1];
     integer    second_read_cycle [0:2*BLOCKS-1];
@@ -736,6 +748,8 @@ module egress_latency_tb;
     integer    pending_cycle [0:1];
 
     always @(posedge tx_clk) begin
+        if (cycle == 0)
+            tx_first_edge = $realtime;
         cycle <= cycle + 1;
         tx_edge = $realtime;
     end
@@ -931,7 +945,11 @@ module egress_latency_tb;
     real      residence_lowest_error;
     real      residence_highest_error;
     real      mean_error;
-    real      mean_allowed;
+    real      mean_rate;
+    real      lag_error;
+    real      worst_error;
+    string    missing;
+    integer   covered [0:1];
 
     function is_idle_second;
         input [8:0] character;
@@ -1110,7 +1128,8 @@ module egress_latency_tb;
     real       error_lowest [0:1];
     real       error_highest [0:1];
     real       error_sum [0:1];
-    real       residence_sum [0:1];
+    real       rate_sum [0:1];
+    real       tx_period;
     real       residence_lowest [0:1];
     real       residence_highest [0:1];
 
@@ -1143,6 +1162,8 @@ module egress_latency_tb;
             event_udp[client] = 0;
             event_unfinished[client] = 0;
             event_places[client] = 64'd0;
+            error_sum[client] = 0.0;
+            rate_sum[client] = 0.0;
             for (n = 0; n < events_read[client]; n = n + 1) begin
                 index = client * EVENTS + n;
                 start = event_start[index];
@@ -1205,7 +1226,7 @@ module egress_latency_tb;
                         if (event_count[client] == 0 || residence > residence_highest[client])
                             residence_highest[client] = residence;
                         error_sum[client] = error_sum[client] + error;
-                        residence_sum[client] = residence_sum[client] + residence;
+                        rate_sum[client] = rate_sum[client] + (residence - (63 - k) * 8.0) * (COUNT_NS / tx_period - 1.0);
                         event_places[client][k] = 1'b1;
                         event_count[client] = event_count[client] + 1;
                     end
@@ -1220,8 +1241,6 @@ module egress_latency_tb;
         limit = LATENCY_LIMIT;
         if ($value$plusargs("limit=%d", limit) && limit > LATENCY_LIMIT)
             note_error($sformatf("limit %0d is above %0d cycles", limit, LATENCY_LIMIT));
-        if (!$value$plusargs("cycles=%d", run_cycles))
-            run_cycles = 6000;
 
         build_symbol_table;
         if (encode_symbol(K28_5, 1'b0) != {1'b1, 10'h17C} || encode_symbol(K28_5, 1'b1) != {1'b0, 10'h283} ||
@@ -1250,10 +1269,7 @@ module egress_latency_tb;
             idle_blocks[c] = 0;
             start_places[c] = 8'd0;
             event_sent[c] = 0;
-            last_event[c] = 0;
             events_read[c] = 0;
-            error_sum[c] = 0.0;
-            residence_sum[c] = 0.0;
         end
         for (c = 0; c < 60; c = c + 1) begin
             flag_known[c] = 1'b0;
@@ -1273,6 +1289,8 @@ module egress_latency_tb;
         // Idles first, so that the read side runs well before the first frame
         push_idles(0, 300);
         push_idles(1, 300);
+        next_event[0] = char_tail[0] + EVENT_SPACING;
+        next_event[1] = char_tail[1] + EVENT_SPACING;
 
         // Reset and frequency words
         repeat (10) @(posedge core_clk);
@@ -1286,8 +1304,10 @@ module egress_latency_tb;
         @(negedge core_clk);
         freq_load = 2'b00;
 
-        // Run and match
-        wait (cycle >= run_cycles);
+        // Run until both clients have sent their share of event messages, and
+        // then for long enough that the last of them reaches the pins.
+        wait (event_sent[0] >= EVENT_ROUNDS * 32 + 2 && event_sent[1] >= EVENT_ROUNDS * 32 + 2);
+        repeat (DRAIN_CYCLES) @(posedge tx_clk);
         @(negedge tx_clk);
         #1;
 
@@ -1337,21 +1357,34 @@ module egress_latency_tb;
         end
 
         // Residence of every corrected message
+        // The /S/ is on an even code-group, and client 1's code-groups start one
+        // character into the superblock grid, so each client can place it at
+        // the 32 values of k with its own parity.
         residence_count = 0;
         residence_errors_before = errors;
+        tx_period = (tx_edge - tx_first_edge) / (cycle - 1);
         for (c = 0; c < 2; c = c + 1) begin
             check_events(c);
             places = "";
-            for (place = 0; place < 64; place = place + 1)
-                if (event_places[c][place])
+            missing = "";
+            covered[c] = 0;
+            for (place = 0; place < 64; place = place + 1) begin
+                if (event_places[c][place]) begin
                     places = $sformatf("%s %0d", places, place);
+                    covered[c] = covered[c] + 1;
+                end else if (place % 2 == pair_parity[c]) begin
+                    missing = $sformatf("%s %0d", missing, place);
+                end
+            end
             $display("client %0d: %0d event messages sent, %0d corrected and checked (%0d over UDP), %0d unfinished at the end, /S/ at k%0s",
                      c, event_sent[c], event_count[c], event_udp[c], event_unfinished[c], places);
             if (event_count[c] > 0)
                 $display("client %0d: residence %0.3f to %0.3f ns, correction error %0.3f to %0.3f ns, mean %0.3f ns",
                          c, residence_lowest[c], residence_highest[c], error_lowest[c], error_highest[c], error_sum[c] / event_count[c]);
-            if (event_count[c] < EVENT_MINIMUM)
-                note_error($sformatf("client %0d: %0d event messages checked, fewer than %0d", c, event_count[c], EVENT_MINIMUM));
+            if (missing != "")
+                note_error($sformatf("client %0d: no corrected message with /S/ at k%0s", c, missing));
+            if (event_count[c] < EVENT_ROUNDS * 32)
+                note_error($sformatf("client %0d: %0d event messages checked, fewer than %0d", c, event_count[c], EVENT_ROUNDS * 32));
             if (event_count[c] > 0) begin
                 if (residence_count == 0 || error_lowest[c] < residence_lowest_error)
                     residence_lowest_error = error_lowest[c];
@@ -1360,20 +1393,38 @@ module egress_latency_tb;
             end
             residence_count = residence_count + event_count[c];
         end
-        residence_ok = errors == residence_errors_before && residence_count > 0;
+        if (residence_count < EVENT_MINIMUM)
+            note_error($sformatf("%0d event messages checked, fewer than %0d", residence_count, EVENT_MINIMUM));
+
+        // Our tx_clk period is 15.996 ns at the 1 ps resolution, 250 ppm fast, and
+        // the design takes a count as 16 ns. Every correction is therefore long by
+        // 250 ppm of its counted part, about 2 ns here. The mean as measured must
+        // be within a quarter count of zero, and the mean with that known term
+        // taken out within a quarter count of the lag's 0.09 count.
         if (residence_count > 0) begin
             mean_error = (error_sum[0] + error_sum[1]) / residence_count;
-            mean_allowed = MEAN_WINDOW_NS + ERROR_PPM * 1.0e-6 * (residence_sum[0] + residence_sum[1]) / residence_count;
-            if (mean_error > MEAN_ERROR_NS + mean_allowed || mean_error < MEAN_ERROR_NS - mean_allowed) begin
-                note_error($sformatf("mean correction error %0.3f ns, outside %0.3f +- %0.3f ns", mean_error, MEAN_ERROR_NS, mean_allowed));
-                residence_ok = 1'b0;
-            end
-            $display("RESIDENCE error %0.3f to %0.3f ns, mean %0.3f ns, %0d messages, limits %0.1f ns + %0.0f ppm each, mean %0.3f +- %0.3f ns, %0s",
-                     residence_lowest_error, residence_highest_error, mean_error, residence_count, COUNT_NS, ERROR_PPM,
-                     MEAN_ERROR_NS, mean_allowed, residence_ok ? "PASS" : "FAIL");
-        end else begin
-            $display("RESIDENCE none, 0 messages, FAIL");
+            mean_rate = (rate_sum[0] + rate_sum[1]) / residence_count;
+            lag_error = mean_error - mean_rate;
+            worst_error = (-residence_lowest_error > residence_highest_error) ? -residence_lowest_error : residence_highest_error;
+            $display("tx_clk period %0.4f ns, a count taken as %0.1f ns adds %0.3f ns to the mean error",
+                     tx_period, COUNT_NS, mean_rate);
+            if (worst_error > WORST_ERROR_NS)
+                note_error($sformatf("worst correction error %0.3f ns, more than %0.2f ns", worst_error, WORST_ERROR_NS));
+            if (mean_error > MEAN_WINDOW_NS || mean_error < -MEAN_WINDOW_NS)
+                note_error($sformatf("mean correction error %0.3f ns, more than %0.3f ns from zero",
+                                     mean_error, MEAN_WINDOW_NS));
+            if (lag_error > MEAN_ERROR_NS + MEAN_WINDOW_NS || lag_error < MEAN_ERROR_NS - MEAN_WINDOW_NS)
+                note_error($sformatf("mean correction error %0.3f ns without the rate term, outside %0.3f +- %0.3f ns",
+                                     lag_error, MEAN_ERROR_NS, MEAN_WINDOW_NS));
         end
+        residence_ok = errors == residence_errors_before && residence_count > 0;
+        if (residence_count > 0)
+            $display("RESIDENCE error %0.3f to %0.3f ns, worst %0.3f ns, mean %0.3f ns, %0.3f ns without the rate term, %0d messages (%0d and %0d, k %0d and %0d of 32 each), limits %0.1f ns + %0.0f ppm each, worst %0.2f ns, mean %0.3f +- %0.3f ns and 0 +- %0.3f ns, %0s",
+                     residence_lowest_error, residence_highest_error, worst_error, mean_error, lag_error,
+                     residence_count, event_count[0], event_count[1], covered[0], covered[1], COUNT_NS, ERROR_PPM,
+                     WORST_ERROR_NS, MEAN_ERROR_NS, MEAN_WINDOW_NS, MEAN_WINDOW_NS, residence_ok ? "PASS" : "FAIL");
+        else
+            $display("RESIDENCE none, 0 messages, FAIL");
 
         // Verdict
         if (samples == 0)
diff --git a/tb/galium_gmp_tb.sv b/tb/galium_gmp_tb.sv
index 6ff3f10..476d8ee 100644
--- a/tb/galium_gmp_tb.sv
+++ b/tb/galium_gmp_tb.sv
@@ -115,21 +115,23 @@ module galium_gmp_tb;
     // the flag write, 122 ns). The last byte can then wait in the packer residue for the
     // client's next data beat and behind up to three words in its queue, about fifteen more
     // cycles with beats back to back (up to 255 ns in all). The write time is the synchronized
-    // count plus WRITE_LAG, which puts it between 0.09 counts early and 0.91 counts late, so
-    // the offset is D - 1.4 ns to D + 14.6 ns, or 121 to 270 ns, with a mean near 145 ns.
+    // count plus WRITE_LAG, and the residence gives half a count of that back, so the lag
+    // counted is 1.5 counts. The write time is then between 0.59 counts early and 0.41 counts
+    // late, so the offset is D - 9.4 ns to D + 6.6 ns, or 112 to 262 ns, with a mean near
+    // 137 ns.
     //
-    // Every corrected message must fall in [96, 352] ns, where the upper margin is for the
+    // Every corrected message must fall in [88, 344] ns, where the upper margin is for the
     // idle cycles in the model's cases. The spread over a run must stay within 160 ns (the
-    // residue and queue wait plus one count) and the mean within [115, 175] ns. Once a run has
-    // 20 messages its lowest offset sits within a few ns of D - 1.4 ns, so we hold it under
-    // 145 ns, which allows two more pipeline stages but not a write time two counts late. Two
+    // residue and queue wait plus one count) and the mean within [107, 167] ns. Once a run has
+    // 20 messages its lowest offset sits within a few ns of D - 9.4 ns, so we hold it under
+    // 137 ns, which allows two more pipeline stages but not a write time two counts late. Two
     // back-to-back Sync messages are 670 ns apart, so a message paired with another message's
     // slot is caught.
-    localparam real RESIDENCE_ERR_MIN = 96.0;
-    localparam real RESIDENCE_ERR_MAX = 352.0;
-    localparam real RESIDENCE_MEAN_MIN = 115.0;
-    localparam real RESIDENCE_MEAN_MAX = 175.0;
-    localparam real RESIDENCE_LOWEST_MAX = 145.0;
+    localparam real RESIDENCE_ERR_MIN = 88.0;
+    localparam real RESIDENCE_ERR_MAX = 344.0;
+    localparam real RESIDENCE_MEAN_MIN = 107.0;
+    localparam real RESIDENCE_MEAN_MAX = 167.0;
+    localparam real RESIDENCE_LOWEST_MAX = 137.0;
     localparam real RESIDENCE_SPREAD_MAX = 160.0;
     real residence_err_sum = 0.0;
     real residence_err_min = 1.0e9;
