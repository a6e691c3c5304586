diff -ruN a/rtl/colobus_spg.sv b/rtl/colobus_spg.sv
--- a/rtl/colobus_spg.sv
+++ b/rtl/colobus_spg.sv
@@ -99,7 +99,9 @@
     logic [31:0]  entry_data;
     logic [7:0]   entry_index;
     logic         entry_last;
+    logic         entry_clip;
     logic         output_busy;
+    logic         saturated;
 
     // Tie off scan outputs until the chains are stitched
     assign scan_out = 9'd0;
@@ -173,6 +175,7 @@
         .ring_update     (ring_update),
         .ring_out        (ring_out),
         .discard         (discard),
+        .saturated       (saturated),
         .cfg_valid       (cfg_valid),
         .cfg_codes_m1    (cfg_codes_m1),
         .cfg_antennas_m1 (cfg_antennas_m1),
@@ -267,7 +270,8 @@
         .entry_ready  (entry_ready),
         .entry_data   (entry_data),
         .entry_index  (entry_index),
-        .entry_last   (entry_last)
+        .entry_last   (entry_last),
+        .entry_clip   (entry_clip)
     );
 
     // Output stage
@@ -279,11 +283,13 @@
         .entry_data  (entry_data),
         .entry_index (entry_index),
         .entry_last  (entry_last),
+        .entry_clip  (entry_clip),
         .sol_valid   (sol_valid),
         .sol_data    (sol_data),
         .sol_bin     (sol_bin),
         .sol_index   (sol_index),
         .sol_ready   (sol_ready),
+        .saturated   (saturated),
         .busy        (output_busy)
     );
 
diff -ruN a/rtl/spg_lane_array.sv b/rtl/spg_lane_array.sv
--- a/rtl/spg_lane_array.sv
+++ b/rtl/spg_lane_array.sv
@@ -21,7 +21,8 @@
     input  logic         entry_ready,
     output logic [31:0]  entry_data,
     output logic [7:0]   entry_index,
-    output logic         entry_last
+    output logic         entry_last,
+    output logic         entry_clip
 );
 
     localparam int WEST = LANES / 2;
@@ -63,6 +64,7 @@
     logic signed [27:0] rounded_imag;
     logic [15:0]        limited_real;
     logic [15:0]        limited_imag;
+    logic               scaled_high;
 
     // Saturate to 16 bits
     function automatic logic [15:0] sat16(logic signed [27:0] value);
@@ -214,18 +216,25 @@
     assign limited_real = sat16(rounded_real);
     assign limited_imag = sat16(rounded_imag);
 
+    // Flag a real part above the range
+    // A part limited anywhere else comes with a diagonal whose real part is limited, so the real
+    // part's upper bound alone decides the burst's flag.
+    assign scaled_high = scaled_round ? scaled_real >= 28'sd65535 : scaled_real >= 28'sd32768;
+
     always_ff @(posedge clk_west or negedge rst_n) begin
         if (!rst_n) begin
             entry_valid <= 1'b0;
             entry_data <= 32'd0;
             entry_index <= 8'd0;
             entry_last <= 1'b0;
+            entry_clip <= 1'b0;
         end else if (advance) begin
             entry_valid <= scaled_valid;
             if (scaled_valid) begin
                 entry_data <= {limited_imag, limited_real};
                 entry_index <= scaled_index;
                 entry_last <= scaled_last;
+                entry_clip <= scaled_high;
             end
         end
     end
diff -ruN a/rtl/spg_output.sv b/rtl/spg_output.sv
--- a/rtl/spg_output.sv
+++ b/rtl/spg_output.sv
@@ -8,11 +8,13 @@
     input  logic [31:0] entry_data,
     input  logic [7:0]  entry_index,
     input  logic        entry_last,
+    input  logic        entry_clip,
     output logic        sol_valid,
     output logic [31:0] sol_data,
     output logic [4:0]  sol_bin,
     output logic [7:0]  sol_index,
     input  logic        sol_ready,
+    output logic        saturated,
     output logic        busy
 );
 
@@ -25,24 +27,29 @@
     logic        write_take;
     logic        read_take;
     logic [2:0]  outstanding;
+    logic [1:0]  half_clip;
 
     logic        port_enable;
     logic        port_write;
     logic        port_read;
     logic        port_last;
+    logic        port_clip;
     logic [8:0]  port_addr;
     logic [31:0] port_data;
     logic [31:0] reorder_rdata;
 
     logic        landed;
     logic        landed_last;
+    logic        landed_clip;
     logic [31:0] capture;
     logic        capture_valid;
     logic        capture_last;
+    logic        capture_clip;
     logic        capture_moved;
 
     logic [31:0] queue_data [3];
     logic [2:0]  queue_last;
+    logic [2:0]  queue_clip;
     logic [1:0]  queue_count;
     logic        queue_pop;
     logic        queue_push;
@@ -52,8 +59,12 @@
     logic        sol_load;
     logic [31:0] head_data;
     logic        head_last;
+    logic        head_clip;
     logic        sol_started;
     logic        sol_last;
+    logic        sol_clip;
+    logic        sol_take;
+    logic        burst_clip;
 
     // Write first, read the other half
     // Up to four reads may be on their way to sol_data, one for each place
@@ -66,12 +77,16 @@
     always_ff @(posedge gclk or negedge rst_n) begin
         if (!rst_n) begin
             half_full <= 2'b00;
+            half_clip <= 2'b00;
             half_last[0] <= 8'd0;
             half_last[1] <= 8'd0;
             write_half <= 1'b0;
             read_half <= 1'b0;
             read_index <= 8'd0;
         end else begin
+            if (write_take && entry_clip) begin
+                half_clip[write_half] <= 1'b1;
+            end
             if (write_take && entry_last) begin
                 half_full[write_half] <= 1'b1;
                 half_last[write_half] <= entry_index;
@@ -80,6 +95,7 @@
             if (read_take) begin
                 if (read_end) begin
                     half_full[read_half] <= 1'b0;
+                    half_clip[read_half] <= 1'b0;
                     read_half <= !read_half;
                     read_index <= 8'd0;
                 end else begin
@@ -96,6 +112,7 @@
             port_write <= 1'b0;
             port_read <= 1'b0;
             port_last <= 1'b0;
+            port_clip <= 1'b0;
             port_addr <= 9'd0;
             port_data <= 32'd0;
         end else begin
@@ -103,6 +120,7 @@
             port_write <= write_take;
             port_read <= read_take;
             port_last <= read_end;
+            port_clip <= read_end && half_clip[read_half];
             port_addr <= write_take ? {write_half, entry_index} : {read_half, read_index};
             port_data <= entry_data;
         end
@@ -125,17 +143,21 @@
         if (!rst_n) begin
             landed <= 1'b0;
             landed_last <= 1'b0;
+            landed_clip <= 1'b0;
             capture <= 32'd0;
             capture_valid <= 1'b0;
             capture_last <= 1'b0;
+            capture_clip <= 1'b0;
         end else begin
             assert (!(landed && capture_valid && !capture_moved));
             landed <= port_read;
             landed_last <= port_last;
+            landed_clip <= port_clip;
             capture <= reorder_rdata;
             capture_valid <= landed || (capture_valid && !capture_moved);
             if (landed) begin
                 capture_last <= landed_last;
+                capture_clip <= landed_clip;
             end
         end
     end
@@ -149,6 +171,7 @@
     assign queue_slot = queue_count - {1'b0, queue_pop};
     assign head_data = queue_pop ? queue_data[0] : capture;
     assign head_last = queue_pop ? queue_last[0] : capture_last;
+    assign head_clip = queue_pop ? queue_clip[0] : capture_clip;
 
     always_ff @(posedge gclk or negedge rst_n) begin
         if (!rst_n) begin
@@ -156,16 +179,19 @@
             queue_data[1] <= 32'd0;
             queue_data[2] <= 32'd0;
             queue_last <= 3'd0;
+            queue_clip <= 3'd0;
             queue_count <= 2'd0;
         end else begin
             if (queue_pop) begin
                 queue_data[0] <= queue_data[1];
                 queue_data[1] <= queue_data[2];
                 queue_last <= {1'b0, queue_last[2:1]};
+                queue_clip <= {1'b0, queue_clip[2:1]};
             end
             if (queue_push) begin
                 queue_data[queue_slot] <= capture;
                 queue_last[queue_slot] <= capture_last;
+                queue_clip[queue_slot] <= capture_clip;
             end
             queue_count <= queue_slot + {1'b0, queue_push};
         end
@@ -193,11 +219,13 @@
             sol_index <= 8'd0;
             sol_started <= 1'b0;
             sol_last <= 1'b0;
+            sol_clip <= 1'b0;
         end else if (sol_load) begin
             sol_valid <= 1'b1;
             sol_data <= head_data;
             sol_started <= 1'b1;
             sol_last <= head_last;
+            sol_clip <= head_clip;
             if (sol_started && sol_last) begin
                 sol_bin <= sol_bin + 5'd1;
                 sol_index <= 8'd0;
@@ -209,6 +237,24 @@
         end
     end
 
+    // Gather the bins' bits into the burst's flag
+    // The flag loads as the solver takes bin 31's last entry, so it always describes one whole burst.
+    assign sol_take = sol_valid && sol_ready;
+
+    always_ff @(posedge gclk or negedge rst_n) begin
+        if (!rst_n) begin
+            burst_clip <= 1'b0;
+            saturated <= 1'b0;
+        end else if (sol_take && sol_last) begin
+            if (sol_bin == 5'd31) begin
+                saturated <= burst_clip || sol_clip;
+                burst_clip <= 1'b0;
+            end else begin
+                burst_clip <= burst_clip || sol_clip;
+            end
+        end
+    end
+
     assign busy = port_enable || landed || capture_valid || queue_count != 2'd0 || sol_valid || half_full != 2'b00;
 
 endmodule
diff -ruN a/rtl/spg_ring.sv b/rtl/spg_ring.sv
--- a/rtl/spg_ring.sv
+++ b/rtl/spg_ring.sv
@@ -10,6 +10,7 @@
     input  logic       ring_update,
     output logic       ring_out,
     input  logic       discard,
+    input  logic       saturated,
     output logic       cfg_valid,
     output logic [3:0] cfg_codes_m1,
     output logic [2:0] cfg_antennas_m1,
@@ -29,6 +30,7 @@
     logic        valid_sync;
     logic [3:0]  discards_gray_sync;
     logic [3:0]  discards_binary;
+    logic        saturated_sync;
     logic        take_update;
     logic        send;
 
@@ -88,6 +90,14 @@
         .q     (discards_gray_sync[3])
     );
 
+    // Synchronize the saturation flag
+    spg_sync u_sync_saturated (
+        .clk   (ring_clk),
+        .rst_n (ring_rst_n),
+        .d     (saturated),
+        .q     (saturated_sync)
+    );
+
     // Convert the discard count
     assign discards_binary[3] = discards_gray_sync[3];
     assign discards_binary[2] = discards_binary[3] ^ discards_gray_sync[2];
@@ -102,6 +112,7 @@
             segment <= {ring_in, segment[15:1]};
         end else if (ring_update) begin
             segment[15:12] <= discards_binary;
+            segment[7] <= saturated_sync;
         end
     end
 
