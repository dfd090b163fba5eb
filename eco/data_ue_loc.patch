diff -ruN a/rtl/data_banks.sv b/rtl/data_banks.sv
--- a/rtl/data_banks.sv
+++ b/rtl/data_banks.sv
@@ -31,6 +31,8 @@
     input  logic [2:0]   forward_check,
     output logic         c_half_single,
     output logic         c_half_double,
+    output logic         c_ue_half,
+    output logic [1:0]   c_ue_word,
     output logic         c_write_refused,
     output logic         c_write_empty,
     input  logic         c_log_capture,
@@ -432,6 +434,24 @@
 
     assign c_half_single = |half_single;
     assign c_half_double = |half_double;
+
+    // FIRST UNCORRECTABLE WORD
+    // A read reports its own half, and a victim the first half that has an
+    // uncorrectable word.
+    logic [3:0] ue_words;
+
+    assign c_ue_half = c_victim_capture ? !(|word_double[3:0]) : c_half;
+    assign ue_words = c_ue_half ? word_double[7:4] : word_double[3:0];
+
+    always_comb begin
+        c_ue_word = 2'd0;
+        for (int k = 3; k >= 0; k--) begin
+            if (ue_words[k]) begin
+                c_ue_word = 2'(k);
+            end
+        end
+    end
+
     assign c_response_data = c_write ? '0 : corrected_half;
 
     // MERGE AND RE-ENCODE
diff -ruN a/rtl/l2_slice.sv b/rtl/l2_slice.sv
--- a/rtl/l2_slice.sv
+++ b/rtl/l2_slice.sv
@@ -195,6 +195,8 @@
     logic         c_write;
     logic         c_half_single;
     logic         c_half_double;
+    logic         c_ue_half;
+    logic [1:0]   c_ue_word;
     logic         c_write_refused;
     logic         c_write_empty;
     logic         c_write_back;
@@ -388,6 +390,8 @@
         .forward_check      (forward_check),
         .c_half_single      (c_half_single),
         .c_half_double      (c_half_double),
+        .c_ue_half          (c_ue_half),
+        .c_ue_word          (c_ue_word),
         .c_write_refused    (c_write_refused),
         .c_write_empty      (c_write_empty),
         .c_log_capture      (c_log_capture),
@@ -579,6 +583,11 @@
         .tag_ue_pulse     (tag_ue_pulse),
         .data_ce_pulse    (data_ce_pulse),
         .data_ue_pulse    (data_ue_pulse),
+        .data_ue_victim   (victim_ue_pulse),
+        .data_ue_set      (c_set),
+        .data_ue_way      (c_way),
+        .data_ue_half     (c_ue_half),
+        .data_ue_word     (c_ue_word),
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
+    input  logic [7:0]  data_ue_set,
+    input  logic [1:0]  data_ue_way,
+    input  logic        data_ue_half,
+    input  logic [1:0]  data_ue_word,
     input  logic        lost_dirty_pulse,
     input  logic        log_err_pulse,
     input  logic        fill_err_pulse,
@@ -69,6 +74,9 @@
     logic [7:0]  bit_select;
     logic [6:0]  events;
     logic [6:0][15:0] counters;
+    logic        location_write;
+    logic        location_valid;
+    logic [14:0] location;                 // source, word, half, way, set
 
     // CROSSINGS
     // The ring-side synchronizers are reset from a flop rather than from the
@@ -206,6 +214,7 @@
             8'h03: read_value = {12'd0, base};
             8'h04: read_value = {16'd0, bit_select, 4'd0, armed, double_error, target};
             8'h08, 8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e: read_value = {16'd0, counters[request_address[2:0]]};
+            8'h0f: read_value = {location_valid, 16'd0, location};
             default: known_address = 1'b0;
         endcase
     end
@@ -252,4 +261,22 @@
         end
     end
 
+    // FIRST UNCORRECTABLE DATA ERROR
+    // A clearing write still records an error of the same cycle, as the
+    // counters count it.
+    assign location_write = access && request_write && request_address == 8'h0f;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            location_valid <= 1'b0;
+            location <= 15'd0;
+        end else if (data_ue_pulse && (!location_valid || location_write)) begin
+            location_valid <= 1'b1;
+            location <= {data_ue_victim ? 2'd2 : 2'd1, data_ue_word, data_ue_half, data_ue_way, data_ue_set};
+        end else if (location_write) begin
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
 
