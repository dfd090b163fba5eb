diff -ruN a/rtl/data_banks.sv b/rtl/data_banks.sv
--- a/rtl/data_banks.sv
+++ b/rtl/data_banks.sv
@@ -31,6 +31,7 @@
     input  logic [2:0]   forward_check,
     output logic         c_half_single,
     output logic         c_half_double,
+    output logic [7:0]   c_word_double,
     output logic         c_write_refused,
     output logic         c_write_empty,
     input  logic         c_log_capture,
@@ -432,6 +433,7 @@
 
     assign c_half_single = |half_single;
     assign c_half_double = |half_double;
+    assign c_word_double = word_double;
     assign c_response_data = c_write ? '0 : corrected_half;
 
     // MERGE AND RE-ENCODE
diff -ruN a/rtl/l2_slice.sv b/rtl/l2_slice.sv
--- a/rtl/l2_slice.sv
+++ b/rtl/l2_slice.sv
@@ -195,6 +195,7 @@
     logic         c_write;
     logic         c_half_single;
     logic         c_half_double;
+    logic [7:0]   c_word_double;
     logic         c_write_refused;
     logic         c_write_empty;
     logic         c_write_back;
@@ -388,6 +389,7 @@
         .forward_check      (forward_check),
         .c_half_single      (c_half_single),
         .c_half_double      (c_half_double),
+        .c_word_double      (c_word_double),
         .c_write_refused    (c_write_refused),
         .c_write_empty      (c_write_empty),
         .c_log_capture      (c_log_capture),
@@ -579,6 +581,11 @@
         .tag_ue_pulse     (tag_ue_pulse),
         .data_ce_pulse    (data_ce_pulse),
         .data_ue_pulse    (data_ue_pulse),
+        .data_ue_victim   (victim_ue_pulse),
+        .data_ue_words    (c_word_double),
+        .data_ue_set      (w_set),
+        .data_ue_way      (w_way),
+        .data_ue_half     (w_half),
         .lost_dirty_pulse (lost_dirty_pulse),
         .log_err_pulse    (log_err_pulse),
         .fill_err_pulse   (fill_err_pulse),
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -19,6 +19,11 @@
     input  logic        tag_ue_pulse,
     input  logic        data_ce_pulse,
     input  logic        data_ue_pulse,
+    input  logic        data_ue_victim,
+    input  logic [7:0]  data_ue_words,
+    input  logic [7:0]  data_ue_set,      // W stage, one cycle after the pulse
+    input  logic [1:0]  data_ue_way,
+    input  logic        data_ue_half,
     input  logic        lost_dirty_pulse,
     input  logic        log_err_pulse,
     input  logic        fill_err_pulse,
@@ -69,6 +74,16 @@
     logic [7:0]  bit_select;
     logic [6:0]  events;
     logic [6:0][15:0] counters;
+    logic        location_write;
+    logic        event_seen;
+    logic        write_seen;
+    logic        event_victim;
+    logic [7:0]  event_words;
+    logic        event_half;
+    logic [3:0]  half_words;
+    logic [1:0]  event_word;
+    logic        location_valid;
+    logic [14:0] location;                 // source, word, half, way, set
 
     // CROSSINGS
     // The ring-side synchronizers are reset from a flop rather than from the
@@ -206,6 +221,7 @@
             8'h03: read_value = {12'd0, base};
             8'h04: read_value = {16'd0, bit_select, 4'd0, armed, double_error, target};
             8'h08, 8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e: read_value = {16'd0, counters[request_address[2:0]]};
+            8'h0f: read_value = {location_valid, 16'd0, location};
             default: known_address = 1'b0;
         endcase
     end
@@ -252,4 +268,53 @@
         end
     end
 
+    // FIRST UNCORRECTABLE DATA ERROR
+    // The word flags come late in the C stage, so the event, its flags and a
+    // write to the register are registered first, and the location follows
+    // one cycle later as the counter did. Set, way and half are then in the W
+    // stage. A clearing write still records an event of its cycle.
+    assign location_write = access && request_write && request_address == 8'h0f;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            event_seen <= 1'b0;
+            write_seen <= 1'b0;
+        end else begin
+            event_seen <= data_ue_pulse;
+            write_seen <= location_write;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        event_victim <= data_ue_victim;
+        event_words <= data_ue_words;
+    end
+
+    // A read reports its own half, and a victim the first half that has an
+    // uncorrectable word.
+    assign event_half = event_victim ? !(|event_words[3:0]) : data_ue_half;
+    assign half_words = event_half ? event_words[7:4] : event_words[3:0];
+
+    always_comb begin
+        event_word = 2'd0;
+        for (int k = 3; k >= 0; k--) begin
+            if (half_words[k]) begin
+                event_word = 2'(k);
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            location_valid <= 1'b0;
+            location <= 15'd0;
+        end else if (event_seen && (!location_valid || write_seen)) begin
+            location_valid <= 1'b1;
+            location <= {event_victim ? 2'd2 : 2'd1, event_word, event_half, data_ue_way, data_ue_set};
+        end else if (write_seen) begin
+            location_valid <= 1'b0;
+            location <= 15'd0;
+        end
+    end
+
 endmodule
diff -ruN a/rtl/tag_pipe.sv b/rtl/tag_pipe.sv
--- a/rtl/tag_pipe.sv
+++ b/rtl/tag_pipe.sv
@@ -1299,6 +1299,7 @@
             assert (!(take_install && take_replay));
             assert (!(accept && (take_reinject || install_pending || replay_pending || slot_blocked)));
             assert (!(a_install && w_write_back));
+            assert (!(decide_read_data && decide_victim));
         end
     end
 
