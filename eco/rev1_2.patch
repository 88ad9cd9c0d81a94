diff -ruN a/rtl/beamish_tph.v b/rtl/beamish_tph.v
--- a/rtl/beamish_tph.v
+++ b/rtl/beamish_tph.v
@@ -142,6 +142,7 @@
 
     // Header decode
     wire [1:0]   default_target;
+    wire         stash_disable;
     wire         payload_valid;
     wire         payload_first;
     wire         payload_last;
@@ -247,6 +248,7 @@
         .start_line_address   (start_line_address),
         .steer_th             (steer_th),
         .steer_default_target (steer_default_target),
+        .stash_disable        (stash_disable),
         .lookup_bank          (lookup_bank),
         .bank_entries         (bank_entries),
         .alloc_valid          (alloc_valid),
@@ -307,6 +309,7 @@
         .table_done         (table_done),
         .table_read_data    (table_read_data),
         .default_target     (default_target),
+        .stash_disable      (stash_disable),
         .link_up            (link_up),
         .event_malformed    (event_malformed),
         .event_poisoned     (event_poisoned),
diff -ruN a/rtl/tph_core_regs.v b/rtl/tph_core_regs.v
--- a/rtl/tph_core_regs.v
+++ b/rtl/tph_core_regs.v
@@ -25,6 +25,7 @@
 
     // Control and status
     output wire [1:0]  default_target,
+    output wire        stash_disable,
     input  wire        link_up,
 
     // Events
@@ -74,6 +75,7 @@
 
     // Counters
     reg [1:0]  ctrl_default_target;
+    reg        ctrl_stash_disable;
     reg [15:0] malformed_count;
     reg [15:0] poisoned_count;
     reg [15:0] zero_length_count;
@@ -94,6 +96,7 @@
     always @(posedge clk) begin
         if (reset) begin
             ctrl_default_target <= 2'd0;
+            ctrl_stash_disable <= 1'b0;
             malformed_count <= 16'd0;
             poisoned_count <= 16'd0;
             zero_length_count <= 16'd0;
@@ -104,6 +107,9 @@
             if (written[REGISTER_CTRL])
                 ctrl_default_target <= request_write_data[1:0];
 
+            if (written[REGISTER_CTRL])
+                ctrl_stash_disable <= request_write_data[2];
+
             if (written[REGISTER_MALFORMED])
                 malformed_count <= 16'd0;
             else
@@ -137,13 +143,14 @@
     end
 
     assign default_target = ctrl_default_target;
+    assign stash_disable = ctrl_stash_disable;
 
     // Register read
     reg [31:0] register_data;
 
     always @(*) begin
         case (register_select)
-            REGISTER_CTRL: register_data = {30'd0, ctrl_default_target};
+            REGISTER_CTRL: register_data = {29'd0, ctrl_stash_disable, ctrl_default_target};
             REGISTER_STATUS: register_data = {31'd0, link_up};
             REGISTER_MALFORMED: register_data = {16'd0, malformed_count};
             REGISTER_POISONED: register_data = {16'd0, poisoned_count};
diff -ruN a/rtl/tph_realign.v b/rtl/tph_realign.v
--- a/rtl/tph_realign.v
+++ b/rtl/tph_realign.v
@@ -4,6 +4,8 @@
 // beat wraps past the offset, its tail leaves as an extra line in the next
 // cycle, which the input buffer keeps free. The steering fields come from
 // the bank read data for the first line of a TLP and are held for the rest.
+// While stash_disable is set at a TLP's first line, the entry's stash enable
+// and level are taken as zero for the whole TLP; its target is kept.
 
 module tph_realign (
     input  wire         clk,
@@ -28,6 +30,7 @@
     input  wire         steer_th,
     input  wire [1:0]   steer_default_target,
     input  wire [1:0]   lookup_bank,
+    input  wire         stash_disable,
 
     // Bank read data, bits 4:0 of each bank
     input  wire [19:0]  bank_entries,
@@ -111,6 +114,8 @@
     // Steering decode. The bank data pass through a single AND-OR level.
     // bank_select is one-hot only for the first line of a TLP with TH set,
     // and the fixed fields carry the value for every other line.
+    // stash_select is bank_select with stash_disable applied; it chooses the
+    // stash enable and level, and bank_select alone chooses the target.
     reg [3:0] bank_select;
     reg [1:0] fixed_target;
     reg       fixed_stash_en;
@@ -124,10 +129,12 @@
     wire [4:0] entry2 = bank_entries[14:10];
     wire [4:0] entry3 = bank_entries[19:15];
 
-    assign alloc_stash_en = (bank_select[0] & entry0[0])
-                          | (bank_select[1] & entry1[0])
-                          | (bank_select[2] & entry2[0])
-                          | (bank_select[3] & entry3[0])
+    wire [3:0] stash_select = bank_select & {4{~stash_disable}};
+
+    assign alloc_stash_en = (stash_select[0] & entry0[0])
+                          | (stash_select[1] & entry1[0])
+                          | (stash_select[2] & entry2[0])
+                          | (stash_select[3] & entry3[0])
                           | fixed_stash_en;
 
     assign alloc_target = ({2{bank_select[0]}} & entry0[2:1])
@@ -136,10 +143,10 @@
                         | ({2{bank_select[3]}} & entry3[2:1])
                         | fixed_target;
 
-    assign alloc_level = ({2{bank_select[0] & entry0[0]}} & entry0[4:3])
-                       | ({2{bank_select[1] & entry1[0]}} & entry1[4:3])
-                       | ({2{bank_select[2] & entry2[0]}} & entry2[4:3])
-                       | ({2{bank_select[3] & entry3[0]}} & entry3[4:3])
+    assign alloc_level = ({2{stash_select[0] & entry0[0]}} & entry0[4:3])
+                       | ({2{stash_select[1] & entry1[0]}} & entry1[4:3])
+                       | ({2{stash_select[2] & entry2[0]}} & entry2[4:3])
+                       | ({2{stash_select[3] & entry3[0]}} & entry3[4:3])
                        | fixed_level;
 
     // Later lines take the value of the line ahead of them, which belongs
diff -ruN a/tb/tb_beamish_tph.sv b/tb/tb_beamish_tph.sv
--- a/tb/tb_beamish_tph.sv
+++ b/tb/tb_beamish_tph.sv
@@ -25,6 +25,13 @@
 //   -                                    scan_reset_quiet             both_reset
 //   -                                    scan_reset_release           both_reset
 //   -                                    answer_meets_reset           core_reset
+//   -                                    ctrl_fields                  apb_traffic
+//   -                                    stash_disabled_steering      shapes
+//   -                                    upper_word_compat            shapes
+//   -                                    stash_toggle                 workload
+//   -                                    stash_disabled_rate          workload
+//   -                                    ctrl_reset                   core_reset
+//   -                                    ctrl_write_meets_reset       core_reset
 `timescale 1ns/1ps
 
 module tb_beamish_tph;
@@ -297,6 +304,10 @@
   longint seen_data[longint];
   longint seen_ack[longint];
   bit seen_answered[longint];
+  steer_t seen_steer[longint];
+  bit [1:0] seen_opcode[longint];
+  bit seen_full[longint];
+  int seen_index[longint];
 
   longint exp_stale = 0;
   longint hold_lo = 0;
@@ -310,10 +321,20 @@
   bit [31:0] shadow_table[1024];
   bit table_known[1024];
   bit table_uncertain[1024];
-  bit [1:0] shadow_ctrl = 2'd0;
+  bit [2:0] shadow_ctrl = 3'd0;
   bit ctrl_uncertain = 1'b0;
   int pool[$];
 
+  // Share of background CTRL writes that set stash_disable
+  int ctrl_stash_pct = 0;
+
+  // TLP line spans and stash_disable changes, logged in the toggle phase
+  bit span_log = 1'b0;
+  realtime span_first[$];
+  realtime span_last[$];
+  realtime change_start[$];
+  realtime change_end[$];
+
   typedef enum int {PEND_NONE, PEND_TABLE, PEND_CTRL} pend_kind_t;
   pend_kind_t pend_kind = PEND_NONE;
   int pend_index = 0;
@@ -431,30 +452,51 @@
       values.push_back(pending_value);
   endfunction
 
+  // A TLP takes its table entry and CTRL at its first line, so any pair of candidates may meet
   function automatic bit steer_allowed(tlp_rec_t r, steer_t s, output string seen);
-    bit [31:0] values[$];
+    bit [31:0] entries[$];
+    bit [31:0] ctrls[$];
     bit known;
+    string text;
     steer_t c;
+    candidate_values(ctrl_hist, r.first_time, pend_kind == PEND_CTRL, pend_value, ctrls, known);
     if (r.th) begin
       if (!table_hist.exists(r.index))
         fail($sformatf("bench error: TLP used table entry %0d that was never programmed", r.index));
       candidate_values(table_hist[r.index], r.first_time, pend_kind == PEND_TABLE && pend_index == r.index,
-                       pend_value, values, known);
+                       pend_value, entries, known);
+      if (!known)
+        fail($sformatf("bench error: TLP used table entry %0d before it was programmed", r.index));
     end else begin
-      candidate_values(ctrl_hist, r.first_time, pend_kind == PEND_CTRL, pend_value, values, known);
+      entries.push_back(32'd0);
     end
-    if (!known && r.th)
-      fail($sformatf("bench error: TLP used table entry %0d before it was programmed", r.index));
     seen = "";
-    foreach (values[i]) begin
-      c = steer_of(r.th, values[i], values[i][1:0]);
-      seen = {seen, " {", steer_text(c), "}"};
-      if (same_steer(c, s))
-        return 1'b1;
+    foreach (entries[i]) begin
+      foreach (ctrls[j]) begin
+        c = steer_of(r.th, entries[i], ctrls[j]);
+        if (same_steer(c, s))
+          return 1'b1;
+        text = {" {", steer_text(c), "}"};
+        if (!seen.len() || !string_has(seen, text))
+          seen = {seen, text};
+      end
     end
     return 1'b0;
   endfunction
 
+  function automatic bit string_has(string haystack, string needle);
+    for (int i = 0; i + needle.len() <= haystack.len(); i++)
+      if (haystack.substr(i, i + needle.len() - 1) == needle)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // A CTRL word with the reserved bits and target of raw and stash_disable as given
+  function automatic bit [31:0] ctrl_word(bit [31:0] raw, bit stash_disable);
+    raw[CTRL_STASH_DISABLE] = stash_disable;
+    return raw;
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Core reset effects on the bench
   // ---------------------------------------------------------------------------
@@ -500,7 +542,7 @@
     h.t_end = $realtime;
     h.uncertain = 1'b0;
     ctrl_hist.push_back(h);
-    shadow_ctrl = 2'd0;
+    shadow_ctrl = 3'd0;
     core_resets++;
   endfunction
 
@@ -687,6 +729,8 @@
 
     lines[idx].requested = 1'b1;
     seen_request[idx] = edge_n;
+    seen_steer[idx] = s;
+    seen_opcode[idx] = mesh_req_opcode;
     seen_txnid[idx] = id;
     lines[idx].txnid = id;
     lines[idx].req_edge = edge_n;
@@ -787,6 +831,8 @@
     idx = line_serial++;
     lines[idx] = l;
     seen_accept[idx] = edge_n;
+    seen_full[idx] = &l.be;
+    seen_index[idx] = (tlps.exists(l.tlp) && tlps[l.tlp].th) ? tlps[l.tlp].index : -1;
     posted.push_back(idx);
     unreq_by_addr[l.addr].push_back(idx);
     live_by_sig[l.sig].push_back(idx);
@@ -818,6 +864,14 @@
     end
     foreach (model.completed[i])
       add_line(model.completed[i]);
+
+    // Span of a TLP through a stash entry, from its first beat to its last line
+    if (span_log && model.completed.size() > 0 && model.lines_done == model.lines_total
+        && tlps.exists(model.tlp_serial) && tlps[model.tlp_serial].th
+        && shadow_table[tlps[model.tlp_serial].index][0]) begin
+      span_first.push_back(tlps[model.tlp_serial].first_time);
+      span_last.push_back($realtime);
+    end
   endfunction
 
   always @(posedge clk_core) begin
@@ -1245,7 +1299,7 @@
       ctrl_hist.push_back(h);
       while (ctrl_hist.size() > 12)
         void'(ctrl_hist.pop_front());
-      shadow_ctrl = value[1:0];
+      shadow_ctrl = value[2:0];
       ctrl_uncertain = uncertain;
     end else begin
       table_hist[index].push_back(h);
@@ -1267,18 +1321,18 @@
       candidate_values(ctrl_hist, t_end, 1'b0, 32'd0, values, known);
       found = 1'b0;
       foreach (values[i])
-        if (values[i][1:0] == value[1:0])
+        if (ctrl_read_value(values[i]) == value)
           found = 1'b1;
       if (!found)
         fail($sformatf("CTRL reads %h, a value never written", value));
       if (values.size() > 1 || ctrl_uncertain) begin
         while (ctrl_hist.size() > 0 && ctrl_hist[ctrl_hist.size() - 1].uncertain)
           void'(ctrl_hist.pop_back());
-        h.value = {30'd0, value[1:0]};
+        h.value = value;
         h.t_end = t_end;
         h.uncertain = 1'b0;
         ctrl_hist.push_back(h);
-        shadow_ctrl = value[1:0];
+        shadow_ctrl = value[2:0];
         ctrl_uncertain = 1'b0;
       end
     end else begin
@@ -1342,6 +1396,8 @@
           fail($sformatf("ID reads %h, error %0d", rdata, err));
         if (word == ADDR_STATUS && !write && state == 1 && (err || rdata[0] != 1'b1))
           fail($sformatf("STATUS reads %h, error %0d, while the link is up", rdata, err));
+      end else if (is_ctrl && !write && !err && (rdata & ~CTRL_READ_MASK) != 32'd0) begin
+        fail($sformatf("CTRL reads %h, with reserved bits 31:3 set", rdata));
       end else if (write && strb != 4'hF) begin
         if (!err)
           fail($sformatf("write to %h with strobes %b ended without an error", addr, strb));
@@ -1357,6 +1413,11 @@
     end
 
     // Table and CTRL bookkeeping
+    if (span_log && effect && is_ctrl && ended && !err
+        && wdata[CTRL_STASH_DISABLE] != shadow_ctrl[CTRL_STASH_DISABLE]) begin
+      change_start.push_back(t_start);
+      change_end.push_back(t_end);
+    end
     if (effect) begin
       if (ended && !err && state == 1)
         record_write(is_ctrl, int'(word[11:2]), wdata, t_end, 1'b0);
@@ -1526,11 +1587,13 @@
     beats.push_back(b);
   endfunction
 
-  function automatic int pick_index();
+  function automatic int pick_index(bit plain = 1'b0);
     int candidates[$];
     foreach (pool[i])
-      if (table_known[pool[i]] && !table_uncertain[pool[i]])
+      if (table_known[pool[i]] && !table_uncertain[pool[i]] && !(plain && shadow_table[pool[i]][0]))
         candidates.push_back(pool[i]);
+    if (plain && candidates.size() == 0)
+      return pick_index(1'b0);
     if (candidates.size() == 0)
       return -1;
     return candidates[$urandom_range(0, candidates.size() - 1)];
@@ -1542,8 +1605,11 @@
     bit [3:0] last_be;
     int index;
     bit th;
-    index = pick_index();
+    index = pick_index(ctrl_uncertain);
     th = (index >= 0) && int'($urandom_range(0, 99)) < th_pct;
+
+    // While CTRL may hold a write that a reset dropped, steer by an entry without stash, which neither
+    // default_target nor stash_disable changes
     if (!th && ctrl_uncertain && index >= 0)
       th = 1'b1;
     pick_enables(length, partial, first_be, last_be);
@@ -1648,7 +1714,7 @@
       pool.push_back(index);
       apb_write(13'(index << 2), random_entry());
     end
-    apb_write(ADDR_CTRL, {30'($urandom()), 2'($urandom())});
+    apb_write(ADDR_CTRL, ctrl_word({30'($urandom()), 2'($urandom())}, 1'b0));
     for (int k = 0; k < 4 && k < pool.size(); k++)
       apb_read(13'(pool[k] << 2), rdata);
     apb_read(ADDR_CTRL, rdata);
@@ -1813,6 +1879,7 @@
   endfunction
 
   bit [31:0] value_sink;
+  int ctrl_doubts = 0;
   bit background_stop = 1'b0;
   bit background_done = 1'b1;
 
@@ -1836,7 +1903,8 @@
         end
         3: begin
           if (with_ctrl)
-            apb_write(ADDR_CTRL, $urandom());
+            apb_write(ADDR_CTRL, ctrl_word($urandom(),
+                                           ctrl_stash_pct > 0 && int'($urandom_range(0, 99)) < ctrl_stash_pct));
         end
         4: apb_read(ADDR_ID, value);
         default: apb_read(ADDR_STATUS, value);
@@ -1882,12 +1950,15 @@
   endtask
 
   // Reset while one table write crosses between the clocks, swept over its cycles
-  task automatic reset_during_access(int which, int apb_cycles);
+  task automatic reset_during_access(int which, int apb_cycles, bit ctrl = 1'b0);
     int index;
     longint guard;
     index = pool[$urandom_range(0, pool.size() - 1)];
     fork
-      apb_write(13'(index << 2), random_entry());
+      if (ctrl)
+        apb_write(ADDR_CTRL, ctrl_word($urandom(), 1'b1));
+      else
+        apb_write(13'(index << 2), random_entry());
     join_none
     guard = 0;
     while (!apb_psel) begin
@@ -1905,8 +1976,14 @@
     wait (!apb_busy);
     if (which != 1)
       wait_link_up();
+    if (ctrl) begin
+      if (ctrl_uncertain)
+        ctrl_doubts++;
+      for (int j = 0; j < 12; j++)
+        push_write(random_line_base(1'($urandom())), 16 << $urandom_range(0, 2), 1'($urandom()), 80, 0);
+    end
     first_access_after_reset();
-    apb_read(13'(index << 2), value_sink);
+    apb_read(ctrl ? ADDR_CTRL : 13'(index << 2), value_sink);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2345,6 +2422,8 @@
   // Runs
   // ---------------------------------------------------------------------------
 
+  bit workload_apb_done = 1'b0;
+
   task automatic workload_apb();
     int index;
     wait_core(800);
@@ -2354,14 +2433,16 @@
     index = pool[$urandom_range(0, pool.size() - 1)];
     apb_write(13'(index << 2), random_entry());
     wait_core(1600);
-    apb_write(ADDR_CTRL, $urandom());
+    apb_write(ADDR_CTRL, ctrl_word($urandom(), 1'b0));
     wait_core(2500);
     index = pool[$urandom_range(0, pool.size() - 1)];
     apb_write(13'(index << 2), random_entry());
+    workload_apb_done = 1'b1;
   endtask
 
+  bit [63:0] streams[4];
+
   task automatic run_workload();
-    bit [63:0] streams[4];
     int s;
     judge_latency = 1'b1;
     latency_gate = 1 << 30;
@@ -2392,16 +2473,148 @@
     wait_quiet(30000);
     check_name = "line_rate";
     report_rate("workload", 1'b1);
+
+    wait (workload_apb_done);
+    workload_stash_disabled();
+    workload_stash_toggle();
+  endtask
+
+  function automatic void restart_rate_window(int delay, int length);
+    rate_lines = 0;
+    rate_idle = 0;
+    rate_from = edge_n + delay;
+    rate_to = rate_from + length;
+  endfunction
+
+  // Lines from first on that came through a stash entry, and those of them that left with stash
+  function automatic void count_stash_lines(longint first, output int through, output int stashed);
+    through = 0;
+    stashed = 0;
+    for (longint k = first; k < line_serial; k++) begin
+      if (seen_index.exists(k) && seen_index[k] >= 0 && shadow_table[seen_index[k]][0]) begin
+        through++;
+        if (seen_steer[k].stash)
+          stashed++;
+      end
+    end
+  endfunction
+
+  // The workload's streams again with stash_disable set, measured in a window of their own
+  task automatic workload_stash_disabled();
+    longint first;
+    int through;
+    int stashed;
+    int s;
+    check_name = "stash_disabled_rate";
+    apb_write(ADDR_CTRL, ctrl_word($urandom(), 1'b1));
+    latency_max = -1;
+    latency_lines = 0;
+    first = line_serial;
+    s = 0;
+    while (beats.size() < 7200) begin
+      streams[s] = push_stream_tlp(streams[s], 15, 75);
+      s = (s + 1) % 4;
+    end
+    restart_rate_window(1500, 5000);
+    wait_quiet(30000);
+    report_rate("stash-disabled", 1'b1, "_stash_disabled");
+    count_stash_lines(first, through, stashed);
+    $display("stash disabled: %0d lines through stash entries, %0d of them sent with stash", through, stashed);
+    if (through == 0)
+      fail("bench error: no line came through a stash entry");
+    if (stashed != 0)
+      fail($sformatf("%0d lines sent with stash while stash_disable was set", stashed));
+  endtask
+
+  bit toggle_stop = 1'b0;
+  bit toggle_done = 1'b1;
+  int toggle_changes = 0;
+
+  task automatic toggle_stash_disable();
+    toggle_done = 1'b0;
+    while (!toggle_stop) begin
+      wait_core(int'($urandom_range(40, 400)));
+      apb_write(ADDR_CTRL, ctrl_word($urandom(), !shadow_ctrl[CTRL_STASH_DISABLE]));
+      toggle_changes++;
+    end
+    toggle_done = 1'b1;
+  endtask
+
+  // stash_disable flipped every few hundred cycles under full-rate TLPs of 32 to 256 DW, nearly all through
+  // stash entries. Every line of a TLP must leave alike, with the value before or after a change in flight.
+  task automatic workload_stash_toggle();
+    longint first;
+    int changes;
+    int through;
+    int stashed;
+    int straddling;
+    int length;
+    int s;
+    bit [63:0] addr;
+    bit [63:0] end_byte;
+    check_name = "stash_toggle";
+    foreach (pool[i])
+      apb_write(13'(pool[i] << 2), {27'($urandom()), 2'($urandom()), 2'($urandom()), 1'b1});
+    span_first.delete();
+    span_last.delete();
+    change_start.delete();
+    change_end.delete();
+    span_log = 1'b1;
+    first = line_serial;
+    s = 0;
+    while (beats.size() < 7200) begin
+      length = 32 << $urandom_range(0, 3);
+      addr = streams[s] + 64'(4 * (($urandom_range(0, 3) == 0) ? $urandom_range(1, 15) : 0));
+      if (int'(addr[11:2]) + length > 1024)
+        addr = {addr[63:12] + 52'd1, 6'd0, addr[5:0]};
+      push_write(addr, length, 1'($urandom()), 95, 0);
+      end_byte = addr + 64'(4 * length);
+      streams[s] = {end_byte[63:6] + 58'd1, 6'd0};
+      s = (s + 1) % 4;
+    end
+    restart_rate_window(1500, 5000);
+    toggle_changes = 0;
+    toggle_done = 1'b0;
+    fork
+      toggle_stash_disable();
+    join_none
+    while (beats.size() > 0)
+      @(posedge clk_core);
+    toggle_stop = 1'b1;
+    wait (toggle_done);
+    toggle_stop = 1'b0;
+    changes = toggle_changes;
+    wait_quiet(30000);
+    span_log = 1'b0;
+    report_rate("stash-toggle", 1'b0);
+
+    // TLPs whose lines were taken while a change was on its way through the APB access
+    straddling = 0;
+    foreach (span_first[i]) begin
+      foreach (change_start[j]) begin
+        if (span_first[i] < change_end[j] && span_last[i] > change_start[j]) begin
+          straddling++;
+          break;
+        end
+      end
+    end
+    count_stash_lines(first, through, stashed);
+    $display("stash toggle: %0d changes, %0d TLPs through stash entries, %0d of them taken during a change",
+             changes, span_first.size(), straddling);
+    $display("stash toggle: %0d lines through stash entries, %0d sent with stash and %0d without", through, stashed,
+             through - stashed);
+    if (changes < 10 || straddling < changes || stashed == 0 || stashed == through)
+      fail("bench error: the toggle phase did not put changes among multi-line TLPs");
   endtask
 
-  task automatic report_rate(string what, bit figures);
+  task automatic report_rate(string what, bit figures, string tag = "");
     real rate;
     rate = 100.0 * real'(rate_lines) / real'(rate_to - rate_from);
     if (rate_idle > 0)
       fail("bench error: the source ran dry inside the rate window");
     if (figures) begin
-      $display("FIGURE line_rate_pct %0.3f", rate);
-      $display("FIGURE request_latency_cycles %0d", latency_max);
+      $display("FIGURE line_rate%s_pct %0.3f", tag, rate);
+      $display("FIGURE request_latency%s_cycles %0d", tag, latency_max);
     end else begin
       $display("%s line rate %0.3f%% over %0d cycles", what, rate, rate_to - rate_from);
     end
@@ -2430,6 +2643,7 @@
     sop_noise = 1'b1;
     header_noise = 1'b1;
     intra_gap_max = 2;
+    ctrl_stash_pct = 25;
     startup(32);
     check_name = "random_traffic";
     for (int k = 0; k < 6; k++)
@@ -2635,6 +2849,99 @@
     // Counters clear on any write
     clear_counters();
     check_counters("after clearing");
+
+    case_stash_disabled_steering();
+  endtask
+
+  int stash_indices[16];
+
+  // One pass of TLPs through the sixteen stash entries and a few with TH clear, under one CTRL word. Each line
+  // is judged on its own: stash and level from the entry unless stash_disable is set, target never changed,
+  // and the opcode from stash and the line's byte enables.
+  task automatic stash_pass(string name, bit [31:0] ctrl);
+    bit [31:0] value;
+    bit [31:0] entry;
+    bit [63:0] base;
+    bit stash_off;
+    bit expect_stash;
+    longint first;
+    int lines_seen;
+    int lines_stashed;
+    bit pair_seen[4][4];
+    int pairs;
+    check_name = name;
+    stash_off = ctrl[CTRL_STASH_DISABLE];
+    apb_write(ADDR_CTRL, ctrl);
+    apb_read(ADDR_CTRL, value);
+    if (value != ctrl_read_value(ctrl))
+      fail($sformatf("CTRL reads %h after a write of %h", value, ctrl));
+    first = line_serial;
+    foreach (stash_indices[k]) begin
+      base = random_line_base(1'($urandom())) & ~64'hFFF;
+      push_tlp(mem_write(base, 16, 4'hF, 4'hF, 1'b1, stash_indices[k]), 0);
+      push_tlp(mem_write(base + 64'h104, 1, 4'($urandom_range(1, 15)), 4'h0, 1'b1, stash_indices[k]), 0);
+      push_tlp(mem_write(base + 64'h214, 40, 4'($urandom_range(1, 15)), 4'($urandom_range(1, 15)), 1'b1,
+                         stash_indices[k]), 0);
+      if (k % 4 == 0)
+        push_tlp(mem_write(base + 64'h400, 32, 4'hF, 4'hF, 1'b0, 0), 0);
+    end
+    wait_quiet(20000);
+    lines_seen = 0;
+    lines_stashed = 0;
+    for (longint k = first; k < line_serial; k++) begin
+      if (!seen_steer.exists(k))
+        fail($sformatf("bench error: line %0d of the pass was never requested", k - first));
+      if (seen_index[k] < 0) begin
+        if (seen_steer[k].target != ctrl[1:0] || seen_steer[k].stash || seen_steer[k].level != 2'd0)
+          fail($sformatf("TH-clear line %0d sent with %s under CTRL %h", k - first, steer_text(seen_steer[k]), ctrl));
+        continue;
+      end
+      entry = shadow_table[seen_index[k]];
+      expect_stash = !stash_off;
+      if (seen_steer[k].target != entry[2:1])
+        fail($sformatf("line %0d through entry %h sent to target %0d under CTRL %h", k - first, entry,
+                       seen_steer[k].target, ctrl));
+      if (seen_steer[k].stash != expect_stash)
+        fail($sformatf("line %0d through entry %h sent with stash %0d under CTRL %h", k - first, entry,
+                       seen_steer[k].stash, ctrl));
+      if (seen_steer[k].level != (expect_stash ? entry[4:3] : 2'd0))
+        fail($sformatf("line %0d through entry %h sent with stash level %0d under CTRL %h", k - first, entry,
+                       seen_steer[k].level, ctrl));
+      if (seen_opcode[k] != {expect_stash, seen_full[k]})
+        fail($sformatf("line %0d through entry %h sent with opcode %0d under CTRL %h, full line %0d", k - first,
+                       entry, seen_opcode[k], ctrl, seen_full[k]));
+      pair_seen[entry[2:1]][entry[4:3]] = 1'b1;
+      lines_seen++;
+      if (seen_steer[k].stash)
+        lines_stashed++;
+    end
+    pairs = 0;
+    foreach (pair_seen[t, l])
+      if (pair_seen[t][l])
+        pairs++;
+    if (pairs != 16)
+      fail($sformatf("bench error: %0d of 16 target and level pairs reached", pairs));
+    $display("%s: CTRL %h, %0d lines through stash entries at 16 target and level pairs, %0d sent with stash", name,
+             ctrl, lines_seen, lines_stashed);
+  endtask
+
+  task automatic case_stash_disabled_steering();
+    int index;
+    wait_quiet(20000);
+    check_name = "stash_disabled_steering";
+    foreach (stash_indices[k]) begin
+      do
+        index = int'($urandom_range(0, 1023));
+      while (table_known[index]);
+      stash_indices[k] = index;
+      apb_write(13'(index << 2), {27'($urandom()), 2'(k % 4), 2'(k / 4), 1'b1});
+    end
+    stash_pass("stash_disabled_steering", ctrl_word({30'($urandom()), 2'($urandom())}, 1'b1));
+    stash_pass("stash_disabled_steering", ctrl_word({30'($urandom()), 2'($urandom())}, 1'b0));
+
+    // Release 1.1 ignored bits 31:2, so a word from its software with bit 2 set now turns stashing off
+    stash_pass("upper_word_compat", {16'hA5C3, 12'($urandom()), 2'b01, 2'($urandom())});
+    stash_pass("upper_word_compat", {16'hA5C3, 12'($urandom()), 2'b00, 2'($urandom())});
   endtask
 
   task automatic run_random_addr();
@@ -2771,6 +3078,7 @@
     bit [31:0] value;
     bit [31:0] rdata;
     bit [1:0] target;
+    bit stash_off;
 
     check_name = "answer_meets_reset";
     wait_quiet(20000);
@@ -2786,19 +3094,25 @@
 
       // CTRL read: the answer is the value before the reset, which clears CTRL
       target = 2'd3;
-      apb_access(1'b1, ADDR_CTRL, {30'd0, target}, 4'hF, rdata, err, ended);
+      apb_access(1'b1, ADDR_CTRL, {29'd0, 1'b1, target}, 4'hF, rdata, err, ended);
       apb_access(1'b0, ADDR_CTRL, 32'd0, 4'h0, rdata, err, ended);
-      if (!ended || err || rdata != {30'd0, target})
+      if (!ended || err || rdata != {29'd0, 1'b1, target})
         fail($sformatf("bench error: CTRL reads %h, error %0d, before the sweep", rdata, err));
       reference = apb_rsp_cycles;
       for (int delay = 0; delay <= 3 * span + 1; delay++) begin
         target = 2'(delay % 3 + 1);
-        apb_access(1'b1, ADDR_CTRL, {30'($urandom()), target}, 4'hF, rdata, err, ended);
+        stash_off = (delay % 4 < 2);
+        apb_access(1'b1, ADDR_CTRL, ctrl_word({30'($urandom()), target}, stash_off), 4'hF, rdata, err, ended);
         if (!ended || err)
           fail("bench error: CTRL write ended with an error before the core reset");
         meet_reset_once(1'b0, ADDR_CTRL, 32'd0, delay, reference, answered, rdata);
-        if (answered && rdata != {30'd0, target})
-          fail($sformatf("CTRL read answered %h with the core reset, CTRL held %0d", rdata, target));
+        if (answered && rdata != {29'd0, stash_off, target})
+          fail($sformatf("CTRL read answered %h with the core reset, CTRL held %h", rdata, {stash_off, target}));
+        if (delay % 4 == 0) begin
+          apb_access(1'b0, ADDR_CTRL, 32'd0, 4'h0, rdata, err, ended);
+          if (!ended || err || rdata != 32'd0)
+            fail($sformatf("CTRL reads %h, error %0d, after a core reset, expected 0", rdata, err));
+        end
       end
 
       // Table write: an answered write has taken effect, which the table keeps across the reset
@@ -2896,7 +3210,7 @@
     core_fall_time = $realtime;
     #(6.0 * apb_period);
     apb_read(13'(pool[0] << 2), value);
-    apb_write(ADDR_CTRL, $urandom());
+    apb_write(ADDR_CTRL, ctrl_word($urandom(), 1'b1));
     apb_read(ADDR_ORPHAN, value);
     apb_read(ADDR_ID, value);
     apb_write(13'(pool[1] << 2), random_entry());
@@ -2911,24 +3225,83 @@
     // Counterexample of the message model
     case_responses_while_link_down();
 
+    // stash_disable after a core reset, and a CTRL write that a reset may drop
+    case_ctrl_reset();
+    check_name = "ctrl_write_meets_reset";
+    for (int k = 0; k < 10; k++) begin
+      for (int j = 0; j < 20; j++)
+        push_page_write(pages, 80, 0);
+      reset_during_access(0, k, 1'b1);
+      for (int j = 0; j < 20; j++)
+        push_page_write(pages, 80, 0);
+      apb_write(ADDR_CTRL, ctrl_word($urandom(), 1'b0));
+    end
+    wait_quiet(20000);
+    readback_pool();
+    $display("ctrl_write_meets_reset: %0d of 10 CTRL writes left in doubt by the reset", ctrl_doubts);
+
     // Answers that meet a core reset, swept over the cycles around the answer
     case_answer_meets_reset();
   endtask
 
+  // One line through a stash entry before and after a core reset, with stash_disable set before it
+  task automatic case_ctrl_reset();
+    bit [31:0] entry;
+    bit [31:0] value;
+    longint serial;
+    int index;
+    wait_quiet(20000);
+    check_name = "ctrl_reset";
+    do
+      index = int'($urandom_range(0, 1023));
+    while (table_known[index]);
+    entry = {27'($urandom()), 2'($urandom_range(1, 3)), 2'($urandom()), 1'b1};
+    apb_write(13'(index << 2), entry);
+    for (int round = 0; round < 3; round++) begin
+      apb_write(ADDR_CTRL, ctrl_word($urandom(), 1'b1));
+      apb_read(ADDR_CTRL, value);
+      if (value[CTRL_STASH_DISABLE] != 1'b1)
+        fail($sformatf("CTRL reads %h after a write that set stash_disable", value));
+      serial = line_serial;
+      push_line(random_line_base(1'($urandom())), 1'b1, index, 0);
+      wait_quiet(20000);
+      if (!seen_steer.exists(serial) || seen_steer[serial].stash || seen_steer[serial].level != 2'd0)
+        fail("line through a stash entry sent with stash while stash_disable was set");
+
+      // Round 1 resets with the line in flight
+      if (round == 1)
+        push_line(random_line_base(1'($urandom())), 1'b1, index, 0);
+      random_phase();
+      pulse_core_reset(min_reset_ns());
+      wait_link_up();
+      apb_read(ADDR_CTRL, value);
+      if (value != 32'd0)
+        fail($sformatf("CTRL reads %h after a core reset, expected 0", value));
+      serial = line_serial;
+      push_line(random_line_base(1'($urandom())), 1'b1, index, 0);
+      wait_quiet(20000);
+      if (!seen_steer.exists(serial) || !seen_steer[serial].stash || seen_steer[serial].level != entry[4:3]
+          || seen_steer[serial].target != entry[2:1])
+        fail($sformatf("line through entry %h sent with %s after a core reset", entry,
+                       seen_steer.exists(serial) ? steer_text(seen_steer[serial]) : "no request"));
+    end
+    $display("ctrl_reset: stash_disable cleared by 3 core resets");
+  endtask
+
   task automatic run_apb_reset();
     bit [63:0] pages[$];
     bit [31:0] value;
     rt_min = 30;
     rt_max = 90;
     startup(16);
-    apb_write(ADDR_CTRL, 32'd3);
     for (int k = 0; k < 4; k++)
       pages.push_back({random_line_base(k >= 2)} & ~64'hFFF);
     apb_retry_noise = 1'b1;
 
-    // APB reset alone under TH-clear traffic; CTRL must keep its value
+    // APB reset alone under TH-clear traffic; CTRL must keep its value, stash_disable set in every other round
     check_name = "default_target_kept";
     for (int round = 0; round < 4; round++) begin
+      apb_write(ADDR_CTRL, ctrl_word({30'($urandom()), 2'd3}, round % 2 == 0));
       for (int k = 0; k < 80; k++)
         push_page_write(pages, 30, 0);
       wait_core(int'($urandom_range(50, 300)));
@@ -2936,8 +3309,8 @@
       pulse_apb_reset(min_reset_ns());
       first_access_after_reset();
       apb_read(ADDR_CTRL, value);
-      if (value[1:0] != shadow_ctrl)
-        fail($sformatf("CTRL.default_target %0d after an APB reset, expected %0d", value[1:0], shadow_ctrl));
+      if (value != {29'd0, shadow_ctrl})
+        fail($sformatf("CTRL %h after an APB reset, expected %h", value, {29'd0, shadow_ctrl}));
       wait_quiet(20000);
     end
 
@@ -2955,7 +3328,7 @@
       for (int j = 0; j < 30; j++)
         push_page_write(pages, 10, 0);
       wait_core(int'($urandom_range(0, 40)));
-      apb_write(ADDR_CTRL, $urandom());
+      apb_write(ADDR_CTRL, ctrl_word($urandom(), 1'b0));
     end
     wait_quiet(20000);
     readback_pool();
@@ -3019,7 +3392,7 @@
     index = pool[0];
     apb_access(1'b1, 13'(index << 2), $urandom(), 4'($urandom_range(0, 14)), value, err, ended);
     apb_read(13'(index << 2), value);
-    apb_access(1'b1, ADDR_CTRL, $urandom(), 4'b0111, value, err, ended);
+    apb_access(1'b1, ADDR_CTRL, ctrl_word($urandom(), !shadow_ctrl[CTRL_STASH_DISABLE]), 4'b0111, value, err, ended);
     apb_read(ADDR_CTRL, value);
     apb_read(ADDR_ID, value);
     apb_read(ADDR_STATUS, value);
@@ -3034,9 +3407,10 @@
       index = pool[$urandom_range(0, pool.size() - 1)];
       apb_write(13'(index << 2), random_entry());
       if (k % 3 == 0)
-        apb_write(ADDR_CTRL, $urandom());
+        apb_write(ADDR_CTRL, ctrl_word($urandom(), 1'b0));
       apb_read(13'(index << 2), value);
     end
+    case_ctrl_fields();
     wait_quiet(30000);
 
     // Tracker full: responses held back, then released
@@ -3078,6 +3452,33 @@
     check_counters("after clearing");
   endtask
 
+  // CTRL writes that change one field at a time, each read back, with every reserved bit written once
+  task automatic case_ctrl_fields();
+    bit [31:0] value;
+    bit [31:0] raw;
+    bit [2:0] fields;
+    bit [28:0] reserved;
+    check_name = "ctrl_fields";
+    fields = shadow_ctrl;
+    for (int step = 0; step < 32; step++) begin
+      if (step % 2 == 0)
+        fields[CTRL_STASH_DISABLE] = !fields[CTRL_STASH_DISABLE];
+      else
+        fields[1:0] = fields[1:0] + 2'(1 + step % 3);
+      if (step < 29)
+        reserved = 29'd1 << step;
+      else if (step == 29)
+        reserved = '1;
+      else
+        reserved = 29'($urandom());
+      raw = {reserved, fields};
+      apb_write(ADDR_CTRL, raw);
+      apb_read(ADDR_CTRL, value);
+      if (value != {29'd0, fields})
+        fail($sformatf("CTRL reads %h after a write of %h, expected %h", value, raw, {29'd0, fields}));
+    end
+  endtask
+
   // Counters stop at 0xFFFF and clear on a write
   task automatic run_counters();
     bit [31:0] value;
@@ -3218,7 +3619,7 @@
           pool.push_back(index);
           apb_write(13'(index << 2), random_entry());
         end
-        apb_write(ADDR_CTRL, {30'($urandom()), 2'($urandom())});
+        apb_write(ADDR_CTRL, ctrl_word({30'($urandom()), 2'($urandom())}, 1'b0));
         readback_pool();
         wait_quiet(20000);
         continue;
diff -ruN a/tb/tph_ref_model.sv b/tb/tph_ref_model.sv
--- a/tb/tph_ref_model.sv
+++ b/tb/tph_ref_model.sv
@@ -21,6 +21,10 @@
   localparam bit [12:0] ADDR_ID = 13'h1020;
   localparam bit [31:0] ID_VALUE = 32'h5450_4801;
 
+  // CTRL fields; bits 31:3 are reserved and read as zero
+  localparam int CTRL_STASH_DISABLE = 2;
+  localparam bit [31:0] CTRL_READ_MASK = 32'h0000_0007;
+
   typedef enum int {
     KEEP,
     DROP_MALFORMED,
@@ -152,21 +156,26 @@
     return {stash, &be};
   endfunction
 
-  function automatic steer_t steer_of(bit th, bit [31:0] entry, bit [1:0] default_target);
+  // CTRL.stash_disable clears the entry's stash enable and leaves its target
+  function automatic steer_t steer_of(bit th, bit [31:0] entry, bit [31:0] ctrl);
     steer_t s;
     if (th) begin
       s.target = entry[2:1];
-      s.stash = entry[0];
+      s.stash = entry[0] && !ctrl[CTRL_STASH_DISABLE];
       // The port shows level zero on a write without stash
-      s.level = entry[0] ? entry[4:3] : 2'd0;
+      s.level = s.stash ? entry[4:3] : 2'd0;
     end else begin
-      s.target = default_target;
+      s.target = ctrl[1:0];
       s.stash = 1'b0;
       s.level = 2'd0;
     end
     return s;
   endfunction
 
+  function automatic bit [31:0] ctrl_read_value(bit [31:0] written);
+    return written & CTRL_READ_MASK;
+  endfunction
+
   function automatic int table_index(bit [7:0] st, bit [1:0] ph);
     return int'({st, ph});
   endfunction
