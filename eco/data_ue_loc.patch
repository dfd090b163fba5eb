diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=ecc",
       "+test=reset",
       "+test=ring",
-      "+test=sweep"
+      "+test=sweep",
+      "+test=ue_loc"
     ]
   },
   "spec": "doc/spec.rst",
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
 
diff -ruN a/tb/l2_slice_model_pkg.sv b/tb/l2_slice_model_pkg.sv
--- a/tb/l2_slice_model_pkg.sv
+++ b/tb/l2_slice_model_pkg.sv
@@ -5,6 +5,7 @@
   typedef logic [33:0]  line_addr_t;
 
   typedef enum int {ERROR_NONE, ERROR_MAY, ERROR_MUST} error_expect_t;
+  typedef enum byte {WAY_EMPTY, WAY_LINE, WAY_RESERVED, WAY_FREED} way_state_t;
 
   function automatic longint unsigned mix64(longint unsigned x);
     x = x + 64'h9E3779B97F4A7C15;
@@ -175,10 +176,32 @@
     int             owed_errors[line_addr_t];
     longint         may_error_until[line_addr_t];
 
+    // ways of the lines, where the bench can follow every change of the set
+    byte            way_state[256][4];
+    line_addr_t     way_line[256][4];
+    bit             set_exact[256];
+    bit             evict_waiting[256];
+    line_addr_t     evict_line[256];
+    int             miss_way[line_addr_t];
+    int             line_way[line_addr_t];
+
+    // uncorrectable data words, bit k for word k of the line (half k/4), and the data bits stored inverted
+    bit [7:0]       ue_words[line_addr_t];
+    line_t          ue_flips[line_addr_t];
+    bit             inject_armed;
+    int             inject_target;
+    bit             inject_double;
+    int             inject_bit;
+
+    // DATA_UE and DATA_UE_LOC
+    int unsigned    data_ue_count;
+    logic [31:0]    ue_location;
+
     string          failures[$];
 
     function new(longint unsigned seed);
       memory = new(seed);
+      forget_ways();
     endfunction
 
     function void fail(string message);
@@ -250,6 +273,8 @@
       line_addr_t line = req.line();
       bit half = req.addr[5];
       half_t expected;
+      bit [7:0] words;
+      bit data_failure;
 
       if (pending_count(line) == 0 || pending[line][0] != req) begin
         fail($sformatf("%s answered out of order on its line, ahead of %s", req.describe(),
@@ -266,9 +291,15 @@
 
       catch_up(line, req.events_at_accept);
 
+      words = ue_of(line);
+      data_failure = req.write ? partial_ue_write(line, half, req.strb) : words[half*4 +: 4] != 0;
+      if (data_failure) req.expect_error = ERROR_MUST;
+
       if (error) begin
         if (req.expect_error == ERROR_NONE)
           fail($sformatf("%s answered with cl_rsp_err", req.describe()));
+        if (data_failure && !req.write) read_ue_event(line, half);
+        else if (!data_failure) lose_set(set_of_line(line));
         if (req.loses_line) line_lost(line);
         if (owed_errors.exists(line) && owed_errors[line] > 0) owed_errors[line]--;
         return;
@@ -282,6 +313,7 @@
 
       if (req.write) begin
         value[line] = merge_half(value[line], half, req.data, req.strb);
+        write_back(line, half, req.strb);
         if (shadow_known.exists(line) && shadow_known[line]) begin
           if (req.strb != 0) shadow_written[line] = 1;
           else if (!shadow_written[line]) shadow_known[line] = 0;
@@ -294,12 +326,27 @@
     endfunction
 
     function void fill_installed(line_addr_t line);
+      int set = set_of_line(line);
       shadow_known[line] = 1;
       shadow_written[line] = 0;
       shadow_checkpointed[line] = 0;
+
+      // a miss whose victim never showed evicted a clean line that the bench cannot name
+      if (evict_waiting[set] && evict_line[set] == line) lose_set(set);
+      line_way[line] = miss_way.exists(line) ? miss_way[line] : -1;
+      miss_way.delete(line);
+      if (set_exact[set] && line_way[line] >= 0) way_state[set][line_way[line]] = WAY_LINE;
+
+      ue_words[line] = '0;
+      ue_flips[line] = '0;
+      if (inject_armed && inject_target == 2) plant_error(line, 1'b0, inject_bit);
+      if (inject_armed && inject_target == 3) plant_check_error(line, inject_bit);
+      inject_armed = 0;
     endfunction
 
     function void fill_failed(line_addr_t line, longint cycle);
+      lose_set(set_of_line(line));
+      miss_way.delete(line);
       if (pending_count(line) != 0)
         owed_errors[line] = (owed_errors.exists(line) ? owed_errors[line] : 0) + 1;
       may_error_until[line] = cycle + 32;
@@ -340,6 +387,17 @@
     endfunction
 
     function void rollback_applied();
+      // a rollback keeps exactly the valid lines with C set and W clear
+      for (int set = 0; set < 256; set++)
+        for (int way = 0; way < 4 && set_exact[set]; way++) begin
+          line_addr_t line = way_line[set][way];
+          if (way_state[set][way] == WAY_EMPTY) continue;
+          if (way_state[set][way] != WAY_LINE || !shadow_known.exists(line) || !shadow_known[line] || pending_writes(line))
+            lose_set(set);
+          else if (shadow_written[line] || !shadow_checkpointed[line])
+            way_state[set][way] = WAY_EMPTY;
+        end
+
       event_kind.push_back("R");
       event_epoch.push_back(epoch);
       foreach (shadow_known[line]) begin
@@ -364,6 +422,12 @@
       may_error_until.delete();
       epoch = 0;
       memory.reset();
+      forget_ways();
+      ue_words.delete();
+      ue_flips.delete();
+      inject_armed = 0;
+      data_ue_count = 0;
+      ue_location = '0;
     endfunction
 
     function int outstanding();
@@ -372,6 +436,197 @@
       return total;
     endfunction
 
+    // WAYS
+
+    function void forget_ways();
+      foreach (way_state[set]) begin
+        set_exact[set] = 1;
+        evict_waiting[set] = 0;
+        foreach (way_state[set][way]) way_state[set][way] = WAY_EMPTY;
+      end
+      miss_way.delete();
+      line_way.delete();
+    endfunction
+
+    function void lose_set(int set);
+      set_exact[set] = 0;
+      evict_waiting[set] = 0;
+    endfunction
+
+    // The way is chosen in the lookup that misses: the lowest invalid way, or else the way of the
+    // victim. A clean victim is not seen, so the set is lost when the fill arrives without one.
+    function void miss_sent(line_addr_t line, bit alone);
+      int set = set_of_line(line);
+      int chosen = -1;
+      int freed = -1;
+
+      // the line is not in the slice, so errors stored in an earlier copy are gone
+      ue_words.delete(line);
+      ue_flips.delete(line);
+      miss_way[line] = -1;
+      if (!alone) lose_set(set);
+      if (!set_exact[set]) return;
+      for (int way = 3; way >= 0; way--) begin
+        if (way_state[set][way] == WAY_EMPTY) chosen = way;
+        if (way_state[set][way] == WAY_FREED) freed = way;
+      end
+      if (chosen >= 0 && freed >= 0) begin
+        lose_set(set);
+        return;
+      end
+      if (chosen < 0) chosen = freed;
+      if (chosen < 0) begin
+        evict_waiting[set] = 1;
+        evict_line[set] = line;
+        return;
+      end
+      way_state[set][chosen] = WAY_RESERVED;
+      way_line[set][chosen] = line;
+      miss_way[line] = chosen;
+    endfunction
+
+    function void victim_sent(line_addr_t line);
+      int set = set_of_line(line);
+      int found = -1;
+
+      if (!set_exact[set]) return;
+      for (int way = 0; way < 4; way++)
+        if (way_state[set][way] == WAY_LINE && way_line[set][way] == line) found = way;
+      if (found < 0) begin
+        lose_set(set);
+        return;
+      end
+      if (evict_waiting[set]) begin
+        way_state[set][found] = WAY_RESERVED;
+        way_line[set][found] = evict_line[set];
+        miss_way[evict_line[set]] = found;
+        evict_waiting[set] = 0;
+      end else begin
+        for (int way = 0; way < 4; way++)
+          if (way_state[set][way] == WAY_FREED) lose_set(set);
+        way_state[set][found] = WAY_FREED;
+      end
+    endfunction
+
+    // UNCORRECTABLE DATA WORDS
+
+    function void armed(int target, bit double, int bit_index);
+      inject_armed = target == 2 || target == 3;
+      inject_target = target;
+      inject_double = double;
+      inject_bit = bit_index;
+    endfunction
+
+    // A double error falls in one 64-bit word. A single one is corrected and leaves no trace.
+    function void plant_error(line_addr_t line, bit half, int bit_index);
+      if (!inject_double) return;
+      void'(ue_of(line));
+      ue_words[line][half*4 + bit_index/64] = 1'b1;
+      ue_flips[line][half*256 + bit_index] = 1'b1;
+      ue_flips[line][half*256 + (bit_index ^ 1)] = 1'b1;
+    endfunction
+
+    // Check byte k belongs to word k of the line, and the data bits stay as written.
+    function void plant_check_error(line_addr_t line, int bit_index);
+      void'(ue_of(line));
+      if (inject_double) ue_words[line][bit_index/8] = 1'b1;
+    endfunction
+
+    function bit [7:0] ue_of(line_addr_t line);
+      if (!ue_words.exists(line)) begin
+        ue_words[line] = '0;
+        ue_flips[line] = '0;
+      end
+      return ue_words[line];
+    endfunction
+
+    function bit partial_ue_write(line_addr_t line, bit half, logic [31:0] strb);
+      bit [7:0] words = ue_of(line);
+      for (int word = 0; word < 4; word++)
+        if (words[half*4 + word] && strb[8*word +: 8] != 8'h00 && strb[8*word +: 8] != 8'hFF) return 1;
+      return 0;
+    endfunction
+
+    // A write that covers a whole word replaces it, and its write-back takes an armed data or check error.
+    function void write_back(line_addr_t line, bit half, logic [31:0] strb);
+      void'(ue_of(line));
+      for (int word = 0; word < 4; word++)
+        if (strb[8*word +: 8] == 8'hFF) begin
+          ue_words[line][half*4 + word] = 1'b0;
+          ue_flips[line][half*256 + 64*word +: 64] = '0;
+        end
+      if (inject_armed && inject_target == 2) plant_error(line, half, inject_bit);
+      if (inject_armed && inject_target == 3) plant_check_error(line, inject_bit);
+      inject_armed = 0;
+    endfunction
+
+    // DATA_UE AND DATA_UE_LOC
+
+    function logic [31:0] location(line_addr_t line, bit half, int word, int source);
+      int way = line_way.exists(line) ? line_way[line] : -1;
+      if (way < 0) fail($sformatf("DATA_UE_LOC loaded from line %h, whose way the bench does not know", line));
+      return {1'b1, 16'd0, 2'(source), 2'(word), half, 2'(way), line[7:0]};
+    endfunction
+
+    // DATA_UE_LOC follows DATA_UE by one clk edge: at each edge it takes the event that DATA_UE
+    // counted at the edge before and the write that DATA_UE took there. ue_location is the
+    // register once no event or write is in flight.
+    function logic [31:0] ue_location_edge(logic [31:0] held, bit counted, logic [31:0] event_location, bit written);
+      if (counted && (!held[31] || written)) return event_location;
+      if (written) return '0;
+      return held;
+    endfunction
+
+    // A ring write that DATA_UE takes at edge write_edge, against events that DATA_UE counts at
+    // the edges given. The write answers with the register in its own cycle, the one that ends at
+    // write_edge.
+    function void ue_location_race(logic [31:0] held, int write_edge, int event_edges[$],
+                                   logic [31:0] event_locations[$], output logic [31:0] answer,
+                                   output logic [31:0] after);
+      int first = write_edge;
+      int last = write_edge;
+      foreach (event_edges[i]) begin
+        if (event_edges[i] < first) first = event_edges[i];
+        if (event_edges[i] > last) last = event_edges[i];
+      end
+      after = held;
+      answer = held;
+      for (int at = first; at <= last + 1; at++) begin
+        bit counted = 1'b0;
+        logic [31:0] event_location = '0;
+        if (at == write_edge) answer = after;
+        foreach (event_edges[i])
+          if (event_edges[i] == at - 1) {counted, event_location} = {1'b1, event_locations[i]};
+        after = ue_location_edge(after, counted, event_location, write_edge == at - 1);
+      end
+    endfunction
+
+    // Only the first event after a write or reset is kept.
+    function void data_ue_event(line_addr_t line, bit half, int word, int source);
+      if (data_ue_count < 16'hFFFF) data_ue_count++;
+      if (!ue_location[31]) ue_location = ue_location_edge(ue_location, 1'b1, location(line, half, word, source), 1'b0);
+    endfunction
+
+    function void read_ue_event(line_addr_t line, bit half);
+      int word = 0;
+      while (!ue_words[line][half*4 + word]) word++;
+      data_ue_event(line, half, word, 1);
+    endfunction
+
+    // The half is the lower one that holds an uncorrectable word.
+    function bit victim_ue_event(line_addr_t line);
+      int first = 0;
+      if (ue_of(line) == 0) return 0;
+      while (!ue_words[line][first]) first++;
+      data_ue_event(line, first / 4, first % 4, 2);
+      return 1;
+    endfunction
+
+    function void victim_gone(line_addr_t line);
+      ue_words.delete(line);
+      ue_flips.delete(line);
+    endfunction
+
   endclass
 
 endpackage
diff -ruN a/tb/l2_slice_tb.sv b/tb/l2_slice_tb.sv
--- a/tb/l2_slice_tb.sv
+++ b/tb/l2_slice_tb.sv
@@ -320,7 +320,9 @@
   bit           done_hold = 1'b0;
   int           victims_seen[line_addr_t];
   bit           last_victim_written[line_addr_t];
-  line_t        victim_xor[line_addr_t];
+  line_addr_t   last_victim_line = '0;
+  int           victims_taken = 0;
+  longint       miss_cycle[line_addr_t];
   bit           vict_stalled = 1'b0;
   logic [291:0] vict_payload = '0;
   logic         next_mu_vict_ready = 1'b0;
@@ -360,16 +362,17 @@
 
     if (model.expected_written(line, expected_flag) && expected_flag != written)
       fail($sformatf("victim of line %h with mu_vict_written %0d, expected %0d", line, written, expected_flag));
+    // An uncorrectable word leaves as it was stored, and memory keeps it so.
     if (model.settled_value(line, expected)) begin
-      if (victim_xor.exists(line)) begin
-        expected ^= victim_xor[line];
+      if (model.ue_of(line) != 0) begin
+        expected ^= model.ue_flips[line];
         model.value[line] = expected;
-        victim_xor.delete(line);
       end
       if (value !== expected) fail($sformatf("victim of line %h carries %h, expected %h", line, value, expected));
     end
     model.memory.victim(line, value, written);
     model.evicted(line);
+    model.victim_gone(line);
     present_from.delete(line);
     victims_seen[line] = (victims_seen.exists(line) ? victims_seen[line] : 0) + 1;
     last_victim_written[line] = written;
@@ -377,6 +380,15 @@
     vict_done_due.push_back(cycle + $urandom_range(done_delay_max, done_delay_min));
   endfunction
 
+  // The bench follows the ways of a set only while one line of it at a time can be missing.
+  function automatic bit miss_alone(line_addr_t line);
+    int set = set_of_line(line);
+    if (unsure_in_set[set] - (unsure_on_line.exists(line) ? unsure_on_line[line] : 0) != 0) return 1'b0;
+    foreach (misses[i])
+      if (set_of_line(misses[i].line) == set) return 1'b0;
+    return !(fill_busy && !filling.stray && set_of_line(filling.line) == set);
+  endfunction
+
   function automatic void step_miss_unit();
     if (miss_stalled) begin
       if (!mu_miss_valid) fail("mu_miss_valid fell before mu_miss_ready");
@@ -398,6 +410,8 @@
       end
       if (miss_id_busy(rec.id)) fail($sformatf("miss id %0d reused before its fill", rec.id));
       if (line_in_miss_unit(rec.line)) fail($sformatf("second miss for line %h", rec.line));
+      model.miss_sent(rec.line, miss_alone(rec.line));
+      miss_cycle[rec.line] = cycle;
       if (known_present(rec.line)) fail($sformatf("miss for line %h, which the slice holds", rec.line));
       if (fetched_unanswered.exists(rec.line))
         fail($sformatf("miss for line %h before the request that fetched it was answered", rec.line));
@@ -471,6 +485,10 @@
         if (vict_outstanding >= 15) fail("victim sent while 15 victims wait for mu_vict_done");
         vict_first = 1'b1;
         vict_line = mu_vict_addr;
+        last_victim_line = mu_vict_addr;
+        victims_taken++;
+        model.victim_sent(mu_vict_addr);
+        void'(model.victim_ue_event(mu_vict_addr));
         vict_half0 = mu_vict_data;
         vict_flag = mu_vict_written;
       end else begin
@@ -779,7 +797,7 @@
     vict_done_due.delete();
     vict_outstanding = 0;
     vict_stalled = 1'b0;
-    victim_xor.delete();
+    miss_cycle.delete();
     aw_queue.delete();
     w_beats.delete();
     w_bursts.delete();
@@ -898,7 +916,8 @@
 
   localparam logic [7:0] REG_ID = 8'h00, REG_STATUS = 8'h01, REG_EPOCH = 8'h02, REG_LOG_BASE = 8'h03,
                          REG_INJECT = 8'h04, REG_TAG_CE = 8'h08, REG_TAG_UE = 8'h09, REG_DATA_CE = 8'h0A,
-                         REG_DATA_UE = 8'h0B, REG_LOST_DIRTY = 8'h0C, REG_LOG_ERR = 8'h0D, REG_FILL_ERR = 8'h0E;
+                         REG_DATA_UE = 8'h0B, REG_LOST_DIRTY = 8'h0C, REG_LOG_ERR = 8'h0D, REG_FILL_ERR = 8'h0E,
+                         REG_DATA_UE_LOC = 8'h0F;
   localparam logic [7:0] COUNTER_REGISTERS[7] = '{8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E};
 
   function automatic logic [63:0] ring_packet(bit response, bit write, int hops, logic [7:0] address,
@@ -1021,10 +1040,15 @@
     else if (status != 8'd0)
       fail($sformatf("read of register %h answered with status %0d, %0.1f ns after rst_n rose", address, status, $realtime - reset_rise_ns));
     else if (address == REG_INJECT) inject_value = data;
+    else if (address == REG_DATA_UE && data !== 32'(model.data_ue_count))
+      fail($sformatf("DATA_UE reads %h, the model counted %h", data, model.data_ue_count));
+    else if (address == REG_DATA_UE_LOC && data !== model.ue_location)
+      fail($sformatf("DATA_UE_LOC reads %h, the model expects %h", data, model.ue_location));
   endtask
 
   // A write answers with the value from before it. The bench knows that value for the
-  // read-only registers, LOG_BASE, an unarmed INJECT, and a counter whose value it names.
+  // read-only registers, LOG_BASE, an unarmed INJECT, DATA_UE, DATA_UE_LOC and a counter whose
+  // value it names.
   task automatic ring_write(logic [7:0] address, logic [31:0] data, input bit old_known = 1'b0,
                             input logic [31:0] old_value = '0);
     logic [7:0] status;
@@ -1035,13 +1059,20 @@
     if (address == REG_EPOCH && !ep_active) {old_known, old_value} = {1'b1, 32'(model.epoch)};
     if (address == REG_LOG_BASE) {old_known, old_value} = {1'b1, 12'd0, log_base};
     if (address == REG_INJECT && !inject_value[3]) {old_known, old_value} = {1'b1, inject_value};
+    if (address == REG_DATA_UE) {old_known, old_value} = {1'b1, 32'(model.data_ue_count)};
+    if (address == REG_DATA_UE_LOC) {old_known, old_value} = {1'b1, model.ue_location};
     ring_access(1'b1, address, data, status, previous, answered);
     if (!answered) fail($sformatf("no ring response to a write of register %h", address));
     else if (status != 8'd0) fail($sformatf("write of register %h answered with status %0d", address, status));
     else if (old_known && previous !== old_value)
       fail($sformatf("write of register %h answered %h, expected the old value %h", address, previous, old_value));
     if (answered && address == REG_LOG_BASE) log_base = data[19:0];
-    if (answered && address == REG_INJECT) inject_value = data & 32'h0000_FF0F;
+    if (answered && address == REG_INJECT) begin
+      inject_value = data & 32'h0000_FF0F;
+      model.armed(data[3] ? int'(data[1:0]) : 0, data[2], int'(data[15:8]));
+    end
+    if (answered && address == REG_DATA_UE) model.data_ue_count = 0;
+    if (answered && address == REG_DATA_UE_LOC) model.ue_location = model.ue_location_edge(model.ue_location, 1'b0, '0, 1'b1);
   endtask
 
   task automatic ring_expect(logic [7:0] address, logic [31:0] expected, string name);
@@ -1183,7 +1214,9 @@
   endtask
 
   task automatic expect_counter(logic [7:0] address, int expected, string name);
+    logic [31:0] location;
     ring_expect(address, 32'(expected), name);
+    if (address == REG_DATA_UE) ring_read(REG_DATA_UE_LOC, location);
   endtask
 
   function automatic logic [31:0] inject_word(int target, bit double, int bit_index);
@@ -1191,7 +1224,10 @@
   endfunction
 
   task automatic finish_run();
+    logic [31:0] value;
     wait_quiet();
+    ring_read(REG_DATA_UE, value);
+    ring_read(REG_DATA_UE_LOC, value);
     check_deferred_logs();
     foreach (deferred_logs[i])
       fail($sformatf("log entry for line %h epoch %0d never matched a checkpoint value", deferred_logs[i].line, deferred_logs[i].epoch));
@@ -1976,7 +2012,6 @@
     data = random_half();
     void'(write(addr, data));
     wait_quiet();
-    victim_xor[line_of(addr)] = 512'b11 << 200;
     evict_line(line_of(addr), 220);
     wait_quiet();
     data_ue++;
@@ -2057,6 +2092,7 @@
     ring_expect(REG_LOG_BASE, 32'd0, "LOG_BASE after reset");
     ring_expect(REG_STATUS, 32'd0, "STATUS after reset");
     foreach (COUNTER_REGISTERS[i]) expect_counter(COUNTER_REGISTERS[i], 0, "counter after reset");
+    ring_expect(REG_DATA_UE_LOC, 32'd0, "DATA_UE_LOC after reset");
   endtask
 
   task automatic traffic_burst(int count);
@@ -2199,8 +2235,10 @@
     if (!answered || status != 8'd2) fail($sformatf("read of register 05 answered with status %0d, expected 2", status));
     ring_access(1'b1, 8'h7F, 32'h1, status, value, answered);
     if (!answered || status != 8'd2) fail($sformatf("write of register 7F answered with status %0d, expected 2", status));
-    ring_access(1'b0, 8'h0F, '0, status, value, answered);
-    if (!answered || status != 8'd2) fail($sformatf("read of register 0F answered with status %0d, expected 2", status));
+    ring_access(1'b0, 8'h10, '0, status, value, answered);
+    if (!answered || status != 8'd2) fail($sformatf("read of register 10 answered with status %0d, expected 2", status));
+    ring_write(REG_DATA_UE_LOC, 32'hFFFF_FFFF);
+    ring_expect(REG_DATA_UE_LOC, 32'h0, "DATA_UE_LOC after a write");
     ring_write(REG_ID, 32'h12345678);
     ring_expect(REG_ID, 32'h4C325401, "ID after a write");
     ring_write(REG_EPOCH, 32'h5);
@@ -2401,6 +2439,329 @@
     finish_run();
   endtask
 
+  // UNCORRECTABLE DATA LOCATION
+
+  function automatic logic [31:0] ue_location(int set, int way, bit half, int word, int source);
+    return {1'b1, 16'd0, 2'(source), 2'(word), half, 2'(way), 8'(set)};
+  endfunction
+
+  // Lines of a set that no miss has touched since reset fill its ways from way 0 upwards.
+  task automatic install_in_way(int set, int way, int tag_base, output logic [39:0] addr);
+    for (int k = 0; k <= way; k++) warm_lines('{address_of(tag_base + k, set)});
+    addr = address_of(tag_base + way, set);
+    if (!model.line_way.exists(line_of(addr)) || model.line_way[line_of(addr)] != way)
+      fail($sformatf("line %h not followed into way %0d", line_of(addr), way));
+  endtask
+
+  // The write covers only its own word, so the other uncorrectable words of the half stay.
+  task automatic plant_ue(logic [39:0] addr, bit half, int word);
+    inject(2, 1'b1, 66 * word + 4);
+    void'(write(addr | 40'(half) << 5, random_half(), 32'hFF << (8 * word)));
+    wait_quiet();
+  endtask
+
+  task automatic expect_location(logic [31:0] expected, string what);
+    if (model.ue_location !== expected)
+      fail($sformatf("model holds DATA_UE_LOC %h for %s, the test expects %h", model.ue_location, what, expected));
+    ring_expect(REG_DATA_UE_LOC, expected, $sformatf("DATA_UE_LOC %s", what));
+  endtask
+
+  task automatic expect_data_ue(int expected, string what);
+    ring_expect(REG_DATA_UE, 32'(expected), $sformatf("DATA_UE %s", what));
+  endtask
+
+  task automatic failing_read(logic [39:0] addr);
+    request req = read(addr);
+    req.expect_error = ERROR_MUST;
+    wait_quiet();
+  endtask
+
+  // Fills the set with new lines until every way has been the victim of a miss once.
+  task automatic cycle_set(int set, int tag_base);
+    for (int k = 0; k < 8; k++) begin
+      request req = read(address_of(tag_base + k, set));
+      wait_answered(req);
+      clocks(4);
+    end
+    wait_quiet();
+  endtask
+
+  // A ring write to DATA_UE_LOC races two failing reads accepted on consecutive edges, and the
+  // delay of the reads is swept across the write. The register follows DATA_UE by one edge and the
+  // write answers with its value in the write's own cycle, so the model gives three outcomes: a
+  // write after both events answers with the first read's location and leaves 0, a write in the
+  // cycle of the second event answers 0 and leaves the second read's location, and a write in or
+  // before the cycle of the first event answers 0 and leaves the first read's location. Only the
+  // second shows a write and an event in the same cycle, and the run fails unless it is reached.
+  task automatic sweep_write_against_events(logic [39:0] first_addr, logic [31:0] first_location,
+                                            logic [39:0] second_addr, logic [31:0] second_location);
+    int write_edge[3] = '{2, 1, 0};
+    string outcome_name[3] = '{"after both", "with the second", "with or before the first"};
+    int event_edges[$] = '{0, 1};
+    logic [31:0] event_locations[$];
+    logic [31:0] expected_answer[3];
+    logic [31:0] expected_after[3];
+    int outcome_seen[3] = '{0, 0, 0};
+    int last_outcome = 0;
+    int data_ue = int'(model.data_ue_count);
+
+    // outcomes by the edge at which DATA_UE takes the write, the events counted at edges 0 and 1
+    event_locations.push_back(first_location);
+    event_locations.push_back(second_location);
+    for (int k = 0; k < 3; k++)
+      model.ue_location_race('0, write_edge[k], event_edges, event_locations, expected_answer[k], expected_after[k]);
+    for (int k = 0; k < 3; k++)
+      if (k != 1 && {expected_answer[k], expected_after[k]} === {expected_answer[1], expected_after[1]})
+        fail($sformatf("the model gives a write %s the same outcome as a write with the second event", outcome_name[k]));
+
+    for (int delay = 0; delay < 40; delay++) begin
+      request first;
+      request second;
+      logic [7:0] status;
+      logic [31:0] old_value;
+      logic [31:0] new_value;
+      bit answered;
+      int outcome = -1;
+
+      ring_write(REG_DATA_UE_LOC, 32'h0);
+      ring_cycles(1);
+      fork
+        ring_access(1'b1, REG_DATA_UE_LOC, 32'h0, status, old_value, answered);
+        begin
+          clocks(delay);
+          first = read(first_addr);
+          second = read(second_addr);
+          first.expect_error = ERROR_MUST;
+          second.expect_error = ERROR_MUST;
+        end
+      join
+      wait_quiet();
+      data_ue += 2;
+      if (!answered || status != 8'd0) fail($sformatf("racing write of DATA_UE_LOC answered %b with status %0d", answered, status));
+      if (second.accept_cycle != first.accept_cycle + 1)
+        fail($sformatf("failing reads accepted at cycles %0d and %0d, not back to back", first.accept_cycle, second.accept_cycle));
+      ring_access(1'b0, REG_DATA_UE_LOC, '0, status, new_value, answered);
+
+      for (int k = 0; k < 3 && outcome < 0; k++)
+        if (old_value === expected_answer[k] && new_value === expected_after[k]) outcome = k;
+      if (outcome < 0) begin
+        fail($sformatf("write racing two events at delay %0d answered %h and left %h", delay, old_value, new_value));
+        outcome = last_outcome;
+      end
+      if (outcome < last_outcome)
+        fail($sformatf("write racing two events: %s at delay %0d after %s", outcome_name[outcome], delay,
+                       outcome_name[last_outcome]));
+      if (trace) $display("delay %0d: write answered %h, then %h", delay, old_value, new_value);
+      outcome_seen[outcome]++;
+      last_outcome = outcome;
+      model.ue_location = new_value;
+    end
+    $display("write against two events: %s %0d, %s %0d, %s %0d delays", outcome_name[0], outcome_seen[0],
+             outcome_name[1], outcome_seen[1], outcome_name[2], outcome_seen[2]);
+    if (outcome_seen[1] == 0) fail("no ring write of DATA_UE_LOC took effect in the cycle of a counted event");
+    if (outcome_seen[0] == 0 || outcome_seen[2] == 0) fail("the delays did not bracket the ring write");
+    expect_data_ue(data_ue, "after the racing writes");
+  endtask
+
+  // A read hit and a miss that evicts a dirty line are accepted on consecutive edges, so their
+  // lookups reach the C stage in consecutive cycles and the first accepted gives the location.
+  // The bench sees the victim's beats after the read's answer in one order, so it sets the
+  // model's location from the order of acceptance.
+  task automatic adjacent_read_and_victim(logic [39:0] read_addr, logic [31:0] read_location,
+                                          logic [39:0] miss_addr, bit miss_first,
+                                          logic [31:0] victim_locations[line_addr_t]);
+    request hit;
+    request miss;
+    logic [31:0] victim_location;
+    int data_ue = int'(model.data_ue_count);
+    int victims_before = victims_taken;
+
+    ring_write(REG_DATA_UE_LOC, 32'h0);
+    if (miss_first) miss = read(miss_addr);
+    hit = read(read_addr);
+    if (!miss_first) miss = read(miss_addr);
+    hit.expect_error = ERROR_MUST;
+    wait_quiet();
+
+    if (victims_taken != victims_before + 1 || !victim_locations.exists(last_victim_line) ||
+        !miss_cycle.exists(line_of(miss_addr))) begin
+      fail($sformatf("miss for %h evicted no line with an uncorrectable word", miss_addr));
+      return;
+    end
+    victim_location = victim_locations[last_victim_line];
+    if ((miss_first ? hit.accept_cycle - miss.accept_cycle : miss.accept_cycle - hit.accept_cycle) != 1)
+      fail($sformatf("read hit accepted at %0d and miss at %0d, not on consecutive edges", hit.accept_cycle, miss.accept_cycle));
+    if (hit.response_cycle - hit.accept_cycle > 7)
+      fail($sformatf("failing read hit answered after %0d cycles", hit.response_cycle - hit.accept_cycle));
+    if (miss_cycle[line_of(miss_addr)] - miss.accept_cycle > 5)
+      fail($sformatf("miss sent %0d cycles after acceptance, so its eviction was not at its first lookup",
+                     miss_cycle[line_of(miss_addr)] - miss.accept_cycle));
+    if (miss_first)
+      $display("miss accepted at cycle %0d and read hit at %0d, victim line %h", miss.accept_cycle, hit.accept_cycle, last_victim_line);
+    else
+      $display("read hit accepted at cycle %0d and miss at %0d, victim line %h", hit.accept_cycle, miss.accept_cycle, last_victim_line);
+    data_ue += 2;
+    model.ue_location = miss_first ? victim_location : read_location;
+    expect_data_ue(data_ue, miss_first ? "after a victim and a read hit" : "after a read hit and a victim");
+    expect_location(miss_first ? victim_location : read_location,
+                    miss_first ? "after a victim and a read hit" : "after a read hit and a victim");
+  endtask
+
+  task automatic test_ue_loc();
+    logic [39:0] line_a;
+    logic [39:0] line_b;
+    logic [39:0] line_c;
+    logic [39:0] line_d;
+    logic [39:0] addr;
+    logic [39:0] row[4];
+    logic [31:0] location_a;
+    logic [31:0] location_b;
+    logic [31:0] location;
+    logic [31:0] victim_locations[line_addr_t];
+    int data_ue = 0;
+    longint misses_before;
+
+    watchdog_cycles = 40000;
+    check_code_consistency = 1'b0;
+    start_bench();
+    expect_location(32'h0, "after reset");
+
+    // NO UNCORRECTABLE ERROR
+    addr = address_of(700, 33);
+    warm_lines('{addr});
+    inject(2, 1'b0, 77);
+    void'(write(addr, random_half()));
+    wait_quiet();
+    void'(read(addr));
+    inject(3, 1'b0, 50);
+    void'(write(addr | 40'd32, random_half()));
+    wait_quiet();
+    void'(read(addr | 40'd32));
+    wait_quiet();
+    expect_counter(REG_DATA_CE, 2, "DATA_CE after two single errors");
+    expect_data_ue(0, "with single errors only");
+    expect_location(32'h0, "with single errors only");
+
+    // READS, SEVERAL WORDS IN ONE HALF
+    install_in_way(8'hA6, 2, 710, line_a);
+    plant_ue(line_a, 1'b1, 3);
+    plant_ue(line_a, 1'b1, 1);
+    void'(read(line_a));
+    wait_quiet();
+    expect_location(32'h0, "after a read of the other half");
+    failing_read(line_a | 40'd32);
+    data_ue++;
+    location_a = ue_location(8'hA6, 2, 1'b1, 1, 1);
+    expect_data_ue(data_ue, "after a read of two uncorrectable words");
+    expect_location(location_a, "after a read of words 1 and 3 of half 1");
+
+    // FIRST EVENT HOLDS
+    install_in_way(8'h59, 1, 720, line_b);
+    plant_ue(line_b, 1'b0, 2);
+    plant_ue(line_b, 1'b0, 0);
+    failing_read(line_a | 40'd32);
+    failing_read(line_b);
+    data_ue += 2;
+    expect_data_ue(data_ue, "after two more failing reads");
+    expect_location(location_a, "held through two more events");
+
+    // A WRITE CLEARS
+    ring_write(REG_DATA_UE_LOC, 32'h8000_7FFF);
+    expect_location(32'h0, "after a write");
+    expect_data_ue(data_ue, "after a write of DATA_UE_LOC");
+    failing_read(line_b);
+    data_ue++;
+    location_b = ue_location(8'h59, 1, 1'b0, 0, 1);
+    expect_location(location_b, "after a read of words 0 and 2 of half 0");
+
+    // RING RESET LEAVES IT
+    apply_ring_reset(6);
+    ring_cycles(4);
+    expect_location(location_b, "after a ring reset");
+    expect_data_ue(data_ue, "after a ring reset");
+
+    // VICTIMS
+    // Uncorrectable words in half 1 alone give half 1, and words in both halves give half 0 and
+    // the lowest word of half 0. An error in the check row leaves the data intact.
+    install_in_way(8'h3C, 3, 730, line_c);
+    plant_ue(line_c, 1'b1, 2);
+    ring_write(REG_DATA_UE_LOC, 32'h0);
+    evict_line(line_of(line_c), 740);
+    wait_quiet();
+    data_ue++;
+    expect_data_ue(data_ue, "after a victim with an uncorrectable word in half 1");
+    expect_location(ue_location(8'h3C, 3, 1'b1, 2, 2), "after a victim with word 2 of half 1");
+
+    install_in_way(8'hC3, 1, 750, line_d);
+    plant_ue(line_d, 1'b1, 0);
+    plant_ue(line_d, 1'b0, 3);
+    plant_ue(line_d, 1'b0, 1);
+    ring_write(REG_DATA_UE_LOC, 32'h0);
+    evict_line(line_of(line_d), 760);
+    wait_quiet();
+    data_ue++;
+    expect_location(ue_location(8'hC3, 1, 1'b0, 1, 2), "after a victim with words 1 and 3 of half 0 and word 0 of half 1");
+
+    install_in_way(8'h17, 2, 770, addr);
+    inject(3, 1'b1, 8 * 6 + 2);
+    void'(write(addr, random_half()));
+    wait_quiet();
+    ring_write(REG_DATA_UE_LOC, 32'h0);
+    evict_line(line_of(addr), 780);
+    wait_quiet();
+    data_ue++;
+    expect_location(ue_location(8'h17, 2, 1'b1, 2, 2), "after a victim with a check-row error in word 6");
+    expect_data_ue(data_ue, "after three victims");
+
+    // CLEAN LINE WITH AN UNCORRECTABLE WORD
+    // Only a dirty line is a victim, so evicting this one counts nothing.
+    inject(2, 1'b1, 64 * 2 + 8);
+    addr = address_of(790, 8'h6B);
+    failing_read(addr);
+    data_ue++;
+    ring_write(REG_DATA_UE_LOC, 32'h0);
+    cycle_set(8'h6B, 791);
+    misses_before = miss_count;
+    void'(read(addr));
+    wait_quiet();
+    if (miss_count == misses_before) fail("clean line with an uncorrectable word still present after eight misses to its set");
+    expect_data_ue(data_ue, "after a clean line with an uncorrectable word was evicted");
+    expect_location(32'h0, "after a clean line with an uncorrectable word was evicted");
+
+    // READ AND VICTIM IN CONSECUTIVE CYCLES
+    // Both kinds of event come from the one operation in the C stage, a read hit or a miss that
+    // evicts a dirty line, so no cycle counts two. Every read of DATA_UE in every run checks the
+    // count against one event per failing read and per victim with an uncorrectable word.
+    install_in_way(8'h4B, 0, 800, addr);
+    plant_ue(addr, 1'b0, 3);
+    for (int way = 0; way < 4; way++) begin
+      row[way] = address_of(810 + way, 8'h95);
+      warm_lines('{row[way]});
+      plant_ue(row[way], 1'(way % 2), 3 - way);
+      victim_locations[line_of(row[way])] = ue_location(8'h95, way, 1'(way % 2), 3 - way, 2);
+    end
+    adjacent_read_and_victim(addr, ue_location(8'h4B, 0, 1'b0, 3, 1), address_of(820, 8'h95), 1'b1, victim_locations);
+    data_ue += 2;
+    line_c = address_of(820, 8'h95);
+    plant_ue(line_c, 1'b0, 1);
+    victim_locations[line_of(line_c)] = ue_location(8'h95, victim_locations[last_victim_line][9:8], 1'b0, 1, 2);
+    adjacent_read_and_victim(addr, ue_location(8'h4B, 0, 1'b0, 3, 1), address_of(821, 8'h95), 1'b0, victim_locations);
+    data_ue += 2;
+
+    // WRITE IN THE CYCLE OF AN EVENT
+    sweep_write_against_events(line_a | 40'd32, location_a, line_b, location_b);
+    data_ue = int'(model.data_ue_count);
+
+    // RST_N CLEARS
+    failing_read(line_b);
+    ring_read(REG_DATA_UE_LOC, location);
+    if (!location[31]) fail("DATA_UE_LOC not valid before the reset");
+    apply_reset(40);
+    clocks(4);
+    check_reset_registers();
+    finish_run();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -2411,6 +2772,7 @@
       "reset":    test_reset();
       "ring":     test_ring();
       "sweep":    test_sweep();
+      "ue_loc":   test_ue_loc();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         $display("BENCH FAIL");
