diff -ruN a/rtl/beamish_tph.v b/rtl/beamish_tph.v
--- a/rtl/beamish_tph.v
+++ b/rtl/beamish_tph.v
@@ -114,6 +114,7 @@
     ) u_in_buffer (
         .clk               (clk_core),
         .reset             (core_reset),
+        .scan_en           (scan_en),
         .reset_ports       (core_reset_ports),
         .tlp_valid         (tlp_valid),
         .tlp_ready         (tlp_ready),
@@ -165,6 +166,7 @@
     tph_hdr_decode u_hdr_decode (
         .clk                  (clk_core),
         .reset                (core_reset),
+        .scan_en              (scan_en),
         .beat_valid           (beat_valid),
         .beat_first           (beat_first),
         .beat_last            (beat_last),
@@ -209,6 +211,7 @@
     tph_steer_table u_steer_table (
         .clk              (clk_core),
         .reset            (core_reset),
+        .scan_en          (scan_en),
         .lookup_valid     (lookup_valid),
         .lookup_bank      (lookup_bank),
         .lookup_row       (lookup_row),
@@ -233,6 +236,7 @@
     tph_realign u_realign (
         .clk                  (clk_core),
         .reset                (core_reset),
+        .scan_en              (scan_en),
         .payload_valid        (payload_valid),
         .payload_first        (payload_first),
         .payload_last         (payload_last),
diff -ruN a/rtl/tph_back_end.v b/rtl/tph_back_end.v
--- a/rtl/tph_back_end.v
+++ b/rtl/tph_back_end.v
@@ -242,6 +242,7 @@
     ) u_dat_send (
         .clk               (clk),
         .reset             (reset),
+        .scan_en           (scan_en),
         .reset_ports       (reset_ports),
         .link_up           (mesh_link_up),
         .entry_live        (entry_live),
diff -ruN a/rtl/tph_dat_send.v b/rtl/tph_dat_send.v
--- a/rtl/tph_dat_send.v
+++ b/rtl/tph_dat_send.v
@@ -10,6 +10,7 @@
 ) (
     input                          clk,
     input                          reset,
+    input                          scan_en,
     input                          reset_ports,
     input                          link_up,
 
@@ -244,6 +245,20 @@
             mesh_dat_valid <= sent_valid;
         end
         mesh_dat_txnid <= sent_txnid;
+    end
+
+    // The macros' read data change only in the cycle after a read, so the
+    // data and byte enables are clocked only then and still follow them
+    wire send_clock;
+
+    tph_clock_gate u_send_gate (
+        .clk         (clk),
+        .enable      (sent_valid),
+        .test_enable (scan_en),
+        .gated_clk   (send_clock)
+    );
+
+    always @(posedge send_clock) begin
         mesh_dat_data <= line_read_data;
         mesh_dat_be <= line_read_be;
     end
diff -ruN a/rtl/tph_hdr_decode.v b/rtl/tph_hdr_decode.v
--- a/rtl/tph_hdr_decode.v
+++ b/rtl/tph_hdr_decode.v
@@ -7,6 +7,7 @@
 module tph_hdr_decode (
     input  wire         clk,
     input  wire         reset,
+    input  wire         scan_en,
 
     // Released beat
     input  wire         beat_valid,
@@ -85,26 +86,46 @@
         payload_first <= beat_first;
         payload_last <= beat_last;
         payload_extra <= beat_last & beat_extra;
+    end
+
+    // The payload is read only with payload_valid
+    wire payload_clock;
+
+    tph_clock_gate u_payload_gate (
+        .clk         (clk),
+        .enable      (beat_valid),
+        .test_enable (scan_en),
+        .gated_clk   (payload_clock)
+    );
+
+    always @(posedge payload_clock) begin
         payload_data <= beat_data;
     end
 
     // TLP state, taken once at the first beat. A one-DW TLP uses its first
     // byte enables alone, so its last ones are forced on.
-    always @(posedge clk) begin
-        if (start_tlp) begin
-            shift <= offset;
-            start_mask <= start_mask_next;
-            end_mask <= end_mask_next;
-            start_dw <= start_dw_next;
-            end_dw <= end_dw_next;
-            start_be <= beat_first_be;
-            end_be <= single_dw ? 4'hF : beat_last_be;
-            start_line_address <= beat_address[49:4];
-            steer_th <= beat_th;
-            steer_default_target <= default_target;
-            lookup_bank <= beat_st[1:0];
-            lookup_row <= {beat_st[7:2], beat_ph};
-        end
+    wire start_clock;
+
+    tph_clock_gate u_start_gate (
+        .clk         (clk),
+        .enable      (start_tlp),
+        .test_enable (scan_en),
+        .gated_clk   (start_clock)
+    );
+
+    always @(posedge start_clock) begin
+        shift <= offset;
+        start_mask <= start_mask_next;
+        end_mask <= end_mask_next;
+        start_dw <= start_dw_next;
+        end_dw <= end_dw_next;
+        start_be <= beat_first_be;
+        end_be <= single_dw ? 4'hF : beat_last_be;
+        start_line_address <= beat_address[49:4];
+        steer_th <= beat_th;
+        steer_default_target <= default_target;
+        lookup_bank <= beat_st[1:0];
+        lookup_row <= {beat_st[7:2], beat_ph};
     end
 
 endmodule
diff -ruN a/rtl/tph_in_buffer.v b/rtl/tph_in_buffer.v
--- a/rtl/tph_in_buffer.v
+++ b/rtl/tph_in_buffer.v
@@ -11,6 +11,7 @@
 ) (
     input  wire         clk,
     input  wire         reset,
+    input  wire         scan_en,
     input  wire         reset_ports,
 
     // TLP bus
@@ -54,7 +55,9 @@
     localparam DROP_ZERO_LENGTH = 2'd3;
 
     // Input register, loaded every cycle with no logic in front. Header
-    // bits that the unit never reads are not kept.
+    // bits that the unit never reads are not kept. It has no clock gate:
+    // tlp_valid arrives 650 ps into the cycle, and a gate ahead of these
+    // 600 flops is clocked over 200 ps before them.
     reg         input_offered;
     reg         input_ready;
     reg         input_sop;
@@ -128,9 +131,9 @@
     wire [9:0]              input_control = {input_sop, drop_kind, extra, beats_less_one};
 
     // FIFO storage
-    reg [BEAT_WIDTH-1:0] beat_storage [0:3];
-    reg [9:0]            control_storage [0:3];
-    reg [1:0]            write_pointer;
+    wire [BEAT_WIDTH-1:0] beat_storage [0:3];
+    wire [9:0]            control_storage [0:3];
+    reg  [1:0]            write_pointer;
     reg [1:0]            read_pointer;
     reg [2:0]            stored;
 
@@ -245,13 +248,31 @@
 
     // Every arriving beat is written at the write pointer, which is always
     // a free entry, and only the pointer waits for the release decision.
-    // This keeps the decision off the enables of the storage flops.
-    always @(posedge clk) begin
-        if (input_valid) begin
-            beat_storage[write_pointer] <= input_beat;
-            control_storage[write_pointer] <= input_control;
+    // This keeps the decision off the clock gates of the storage flops.
+    genvar index;
+
+    generate
+        for (index = 0; index < 4; index = index + 1) begin : entry
+            wire                  entry_clock;
+            reg  [BEAT_WIDTH-1:0] beat;
+            reg  [9:0]            control;
+
+            tph_clock_gate u_gate (
+                .clk         (clk),
+                .enable      (input_valid & (write_pointer == index)),
+                .test_enable (scan_en),
+                .gated_clk   (entry_clock)
+            );
+
+            always @(posedge entry_clock) begin
+                beat <= input_beat;
+                control <= input_control;
+            end
+
+            assign beat_storage[index] = beat;
+            assign control_storage[index] = control;
         end
-    end
+    endgenerate
 
     // Release register
     always @(posedge clk) begin
@@ -265,6 +286,20 @@
         beat_first <= head_first;
         beat_last <= head_last;
         beat_extra <= head_tlp_extra;
+    end
+
+    // The beat's fields are read only with beat_valid, so they are loaded
+    // only while a head is offered
+    wire release_clock;
+
+    tph_clock_gate u_release_gate (
+        .clk         (clk),
+        .enable      (head_valid),
+        .test_enable (scan_en),
+        .gated_clk   (release_clock)
+    );
+
+    always @(posedge release_clock) begin
         {beat_st, beat_ph, beat_th, beat_last_be, beat_first_be, beat_length, beat_address} <= head_header;
         beat_data <= head_data;
     end
diff -ruN a/rtl/tph_realign.v b/rtl/tph_realign.v
--- a/rtl/tph_realign.v
+++ b/rtl/tph_realign.v
@@ -10,6 +10,7 @@
 module tph_realign (
     input  wire         clk,
     input  wire         reset,
+    input  wire         scan_en,
 
     // Payload beat
     input  wire         payload_valid,
@@ -88,11 +89,30 @@
     reg  [45:0] next_line_address;
     wire [45:0] line_address = first_line ? start_line_address : next_line_address;
 
-    always @(posedge clk) begin
-        if (line_valid)
-            next_line_address <= {line_address[45:6], line_address[5:0] + 6'd1};
-        if (payload_valid)
-            tail <= rotated;
+    // Line and tail clock gates
+    wire line_clock;
+    wire tail_clock;
+
+    tph_clock_gate u_line_gate (
+        .clk         (clk),
+        .enable      (line_valid),
+        .test_enable (scan_en),
+        .gated_clk   (line_clock)
+    );
+
+    tph_clock_gate u_tail_gate (
+        .clk         (clk),
+        .enable      (payload_valid),
+        .test_enable (scan_en),
+        .gated_clk   (tail_clock)
+    );
+
+    always @(posedge line_clock) begin
+        next_line_address <= {line_address[45:6], line_address[5:0] + 6'd1};
+    end
+
+    always @(posedge tail_clock) begin
+        tail <= rotated;
     end
 
     always @(posedge clk) begin
@@ -105,7 +125,8 @@
         end
     end
 
-    always @(posedge clk) begin
+    // The line's fields are read only with alloc_valid
+    always @(posedge line_clock) begin
         alloc_data <= line_data;
         alloc_be <= line_be;
         alloc_addr <= line_address;
diff -ruN a/rtl/tph_rf_128x64.v b/rtl/tph_rf_128x64.v
--- a/rtl/tph_rf_128x64.v
+++ b/rtl/tph_rf_128x64.v
@@ -1,7 +1,10 @@
-// One 128x64 register-file macro, read and write ports on the core clock
+// One 128x64 register-file macro, read and write ports on the core clock.
+// Each clock pin has its own gate, opened by the enable that the macro samples
+// at that edge, so an idle port draws no clock energy.
 
 module tph_rf_128x64 (
     input         clk,
+    input         test_enable,
     input         write_enable,
     input  [6:0]  write_address,
     input  [63:0] write_data,
@@ -10,12 +13,40 @@
     output [63:0] read_data
 );
 
+    // Port clock gates
+    wire read_clock;
+    wire write_clock;
+
+    tph_clock_gate u_read_gate (
+        .clk         (clk),
+        .enable      (read_enable),
+        .test_enable (test_enable),
+        .gated_clk   (read_clock)
+    );
+
+    tph_clock_gate u_write_gate (
+        .clk         (clk),
+        .enable      (write_enable),
+        .test_enable (test_enable),
+        .gated_clk   (write_clock)
+    );
+
+    // A gated clock may pulse only in a cycle whose enable is high, or in
+    // shift. An enable still unknown before reset is let pass.
+    always @(posedge read_clock) begin
+        assert (read_enable !== 1'b0 || test_enable !== 1'b0);
+    end
+
+    always @(posedge write_clock) begin
+        assert (write_enable !== 1'b0 || test_enable !== 1'b0);
+    end
+
     fakeregfile_128x64 u_macro (
-        .rclk      (clk),
+        .rclk      (read_clock),
         .ren_in    (read_enable),
         .raddr_in  (read_address),
         .rdata_out (read_data),
-        .wclk      (clk),
+        .wclk      (write_clock),
         .wen_in    (write_enable),
         .waddr_in  (write_address),
         .wdata_in  (write_data),
diff -ruN a/rtl/tph_sram_256x32.v b/rtl/tph_sram_256x32.v
--- a/rtl/tph_sram_256x32.v
+++ b/rtl/tph_sram_256x32.v
@@ -1,7 +1,8 @@
-// Steering-table bank, 256 words of 32 bits
+// Steering-table bank, 256 words of 32 bits, clocked only in cycles with an access
 
 module tph_sram_256x32 (
     input  wire        clk,
+    input  wire        test_enable,
     input  wire        enable,
     input  wire        write,
     input  wire [7:0]  address,
@@ -9,8 +10,24 @@
     output wire [31:0] read_data
 );
 
+    // Bank clock gate
+    wire bank_clock;
+
+    tph_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (test_enable),
+        .gated_clk   (bank_clock)
+    );
+
+    // The gated clock may pulse only in a cycle with an access, or in shift.
+    // An enable still unknown before reset is let pass.
+    always @(posedge bank_clock) begin
+        assert (enable !== 1'b0 || test_enable !== 1'b0);
+    end
+
     fakeram7_256x32 u_ram (
-        .clk     (clk),
+        .clk     (bank_clock),
         .ce_in   (enable),
         .we_in   (write),
         .addr_in (address),
diff -ruN a/rtl/tph_steer_table.v b/rtl/tph_steer_table.v
--- a/rtl/tph_steer_table.v
+++ b/rtl/tph_steer_table.v
@@ -6,6 +6,7 @@
 module tph_steer_table (
     input  wire        clk,
     input  wire        reset,
+    input  wire        scan_en,
 
     // Lookup
     input  wire        lookup_valid,
@@ -50,12 +51,13 @@
     generate
         for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
             tph_sram_256x32 u_bank (
-                .clk        (clk),
-                .enable     (lookup_hit[bank] | table_hit[bank]),
-                .write      (table_hit[bank] & table_write),
-                .address    (lookup_hit[bank] ? lookup_row : table_row),
-                .write_data (table_write_data),
-                .read_data  (read_data[bank])
+                .clk         (clk),
+                .test_enable (scan_en),
+                .enable      (lookup_hit[bank] | table_hit[bank]),
+                .write       (table_hit[bank] & table_write),
+                .address     (lookup_hit[bank] ? lookup_row : table_row),
+                .write_data  (table_write_data),
+                .read_data   (read_data[bank])
             );
         end
     endgenerate
diff -ruN a/rtl/tph_tracker.v b/rtl/tph_tracker.v
--- a/rtl/tph_tracker.v
+++ b/rtl/tph_tracker.v
@@ -208,6 +208,7 @@
 
     tph_rf_128x64 u_request_rf (
         .clk           (clk),
+        .test_enable   (scan_en),
         .write_enable  (alloc_valid),
         .write_address (alloc_pointer),
         .write_data    ({12'd0, alloc_fields}),
@@ -221,6 +222,7 @@
     // Byte enable macro
     tph_rf_128x64 u_be_rf (
         .clk           (clk),
+        .test_enable   (scan_en),
         .write_enable  (alloc_valid),
         .write_address (alloc_pointer),
         .write_data    (alloc_be),
@@ -235,6 +237,7 @@
         for (k = 0; k < 8; k = k + 1) begin : data
             tph_rf_128x64 u_data_rf (
                 .clk           (clk),
+                .test_enable   (scan_en),
                 .write_enable  (alloc_valid),
                 .write_address (alloc_pointer),
                 .write_data    (alloc_data[64*k +: 64]),
