--- a/tb/sf_slice_tb.sv
+++ b/tb/sf_slice_tb.sv
@@ -863,7 +863,7 @@
 
     // read-only, unmapped and unaligned
     reg_expect_error(1, REG_ID, 32'h0);
-    reg_expect(REG_ID, ID_VALUE);
+    reg_expect(REG_ID, model.id_value);
     reg_expect_error(1, REG_STATUS, 32'hFFFF_FFFF);
     foreach (unmapped[i]) begin
       reg_expect_error(0, unmapped[i]);
@@ -1876,6 +1876,86 @@
     check_registers();
   endtask
 
+  // quiet sets for the write probe: six in the other banks, then one in the probed bank
+  int probe_sets[7];
+
+  function automatic void choose_probe_sets(int bank);
+    for (int i = 0; i < 6; i++) probe_sets[i] = (fresh_set() & ~3) | ((bank + 1 + i % 3) % 4);
+    probe_sets[6] = (fresh_set() & ~3) | bank;
+  endfunction
+
+  // A lookup, six queries of other banks and a query of the lookup's bank are accepted in
+  // consecutive cycles. The last is first eligible in the lookup's cycle 8, which the bank's write
+  // slot takes, so its latency shows whether the lookup wrote its row. A lookup that parks is
+  // probed on its first pass and left parked.
+  task automatic probe_write(bit [45:0] line, bit [2:0] code, int cluster, output outcome_t o, output bit written,
+                             input bit parks = 0);
+    bit [9:0] set = set_index(line);
+    bit [45:0] probe_line;
+    bit found = 0;
+    int start;
+
+    choose_probe_sets(set[1:0]);
+    probe_line = make_line(probe_sets[6], 3000);
+    o = '{default: 0};
+    written = 0;
+    logging = 1;
+    start = result_log.size();
+    @(negedge clk);
+    push_request(line, code, cluster);
+    for (int i = 0; i < 6; i++) push_request(make_line(probe_sets[i], 3000 + i), QUERY, 0);
+    push_request(probe_line, QUERY, 0);
+    if (parks) cycles(60);
+    else wait_idle();
+
+    for (int i = start; i < result_log.size(); i++) begin
+      if (result_log[i].lookup.line == line) begin
+        o = result_log[i];
+        found = 1;
+      end else if (result_log[i].lookup.line == probe_line) begin
+        verify(result_log[i].latency == LATENCY || result_log[i].latency == LATENCY + 1,
+               $sformatf("write probe answered after %0d cycles", result_log[i].latency));
+        written = result_log[i].latency == LATENCY + 1;
+      end else begin
+        verify(result_log[i].latency == LATENCY, "query of another bank delayed beside the write probe");
+      end
+    end
+    if (parks) begin
+      verify(!found, "probed lookup answered instead of parking");
+      verify(result_log.size() == start + 7, "write probe lost a result");
+      return;
+    end
+    verify(found && result_log.size() == start + 8, "write probe lost a result");
+    verify(o.latency == LATENCY, $sformatf("probed lookup answered after %0d cycles", o.latency));
+    verify(written == o.set_written,
+           written ? "bank wrote a row that the model leaves unwritten" : "bank did not write a row that the model writes");
+  endtask
+
+  // a single-bit error in one way of a line's set, taken by the line's next row write
+  task automatic inject_single(bit [45:0] line, int way, int bit_index, int cluster);
+    outcome_t o;
+    bit [31:0] inject = {15'b0, 6'd0, 6'(bit_index), 3'(way), 1'b0, 1'b1};
+
+    reg_write(REG_ERR_INJECT, inject);
+    lookup(line, READ_UNIQUE, cluster, o);
+    verify(o.set_written, "injecting lookup did not write its row");
+    reg_expect(REG_ERR_INJECT, inject & ~32'h1);
+  endtask
+
+  // victims from new sets until every entry holds one
+  task automatic fill_victim_buffer();
+    int sets[$];
+
+    @(negedge clk);
+    for (int v = model.occupied(); v < ENTRIES; v++) begin
+      sets.push_back(unused_set(v % 4));
+      for (int i = 0; i < 8; i++) push_request(make_line(sets[sets.size() - 1], i), READ_SHARED, v);
+    end
+    foreach (sets[i]) push_request(make_line(sets[i], 8), READ_SHARED, i);
+    wait_idle();
+    verify(model.victim_count() == ENTRIES, $sformatf("%0d victims, expected a full buffer", model.victim_count()));
+  endtask
+
   task automatic run_scrub();
     outcome_t o;
     int bank;
@@ -1883,6 +1963,12 @@
     bit [45:0] lines[4];
     bit [31:0] inject;
     bit [5:0] bits[$] = '{6'd3, 6'd40, 6'd60};
+    int set;
+    int other_set;
+    int first;
+    bit written;
+    bit [45:0] line;
+    bit [45:0] victim_line;
 
     bank = $urandom_range(0, 3);
     for (int s = 0; s < 4; s++) begin
@@ -1916,11 +2002,167 @@
     wait_quiet();
     check_registers();
 
-    // random traffic confined to one bank
+    // written back once, by an invalidation that misses, then never again
+    set = (fresh_set() & ~3) | bank;
+    other_set = (fresh_set() & ~3) | bank;
+    fill_set(set, 0, 4, 1);
+    fill_set(other_set, 0, 1, 1);
+    line = make_line(set, 7);
+    inject_single(make_line(set, 0), 1, 29, 4);
+    // the bank's last update is then of another set, so the merge must load the scrubbed row itself
+    lookup(make_line(other_set, 0), READ_UNIQUE, 6, o);
+    probe_write(line, INVALIDATE, 0, o, written);
+    verify(o.result.corrected && !o.result.tracked, "injected error not corrected");
+    verify(written == model.scrub_on_read,
+           model.scrub_on_read ? "corrected row not written back" : "corrected row written back in stepping A");
+    for (int k = 0; k < 3; k++) begin
+      probe_write((k == 1) ? line : make_line(set, 1), (k == 1) ? INVALIDATE : QUERY, 0, o, written);
+      verify(o.result.corrected == !model.scrub_on_read && !written, "row written again after its scrub");
+    end
+    for (int i = 0; i < 4; i++) begin
+      lookup(make_line(set, i), QUERY, 0, o);
+      verify(o.result.tracked, "line lost from a scrubbed set");
+    end
+
+    // a scrub, then an update and a query of the same set in consecutive cycles
+    set = (fresh_set() & ~3) | bank;
+    fill_set(set, 0, 4, 1);
+    inject_single(make_line(set, 0), 2, 11, 4);
+    first = result_log.size();
+    @(negedge clk);
+    push_request(make_line(set, 1), QUERY, 0);
+    push_request(make_line(set, 2), READ_UNIQUE, 5);
+    push_request(make_line(set, 3), QUERY, 0);
+    wait_idle();
+    verify(result_log.size() == first + 3, "lookups of the scrubbed set lost a result");
+    if (result_log.size() == first + 3) begin
+      verify(result_log[first].result.corrected, "scrubbing lookup found no error");
+      verify(result_log[first + 1].result.corrected == !model.scrub_on_read,
+             "update behind a scrub of its set saw the wrong row");
+      verify(!result_log[first + 2].result.corrected, "update did not write the corrected row");
+    end
+    lookup(make_line(set, 2), QUERY, 0, o);
+    verify(o.result.tracked && o.result.state == UNIQUE && o.result.presence == 16'h0020 && !o.result.corrected,
+           "update behind a scrub lost");
+
+    // beside an update of another set of the same bank, one cycle apart
+    set = (fresh_set() & ~3) | bank;
+    other_set = (fresh_set() & ~3) | bank;
+    fill_set(set, 0, 3, 1);
+    fill_set(other_set, 0, 3, 1);
+    inject_single(make_line(set, 0), 6, 58, 4);
+    @(negedge clk);
+    push_request(make_line(set, 1), QUERY, 0);
+    push_request(make_line(other_set, 1), READ_UNIQUE, 6);
+    wait_idle();
+    lookup(make_line(set, 2), QUERY, 0, o);
+    verify(o.result.corrected == !model.scrub_on_read, "scrub lost beside an update of its bank");
+    lookup(make_line(other_set, 1), QUERY, 0, o);
+    verify(o.result.tracked && o.result.state == UNIQUE && o.result.presence == 16'h0040,
+           "update lost beside a scrub of its bank");
+
+    // beside a victim entry updated in place; a set of lines shared by clusters 1 and 2
+    set = (fresh_set() & ~3) | bank;
+    fill_set(set, 0, 8, 1);
+    for (int i = 0; i < 8; i++) lookup(make_line(set, i), READ_SHARED, 2, o);
+    victim_line = model.next_victim_line(set);
+    reg_write(REG_ERR_INJECT, {15'b0, 6'd0, 6'd44, 3'd5, 1'b0, 1'b1});
+    lookup(make_line(set, 8), READ_SHARED, 3, o);
+    verify(model.find_victim(victim_line) >= 0, "no victim made in the scrubbed set");
+    probe_write(victim_line, EVICT, 1, o, written);
+    verify(o.result.in_victim && o.result.corrected, "eviction from a victim entry reported wrongly");
+    verify(written == model.scrub_on_read, "victim-entry update beside a scrub wrote wrongly");
+    lookup(victim_line, QUERY, 0, o);
+    verify(o.result.in_victim && o.result.presence == 16'h0004 && o.result.corrected == !model.scrub_on_read,
+           "victim entry or set wrong after an eviction beside a scrub");
+
+    // A lookup writes nothing when it parks. It reports, counts and logs the error when it completes,
+    // and in stepping B scrubs the row then.
+    set = unused_set(0);
+    fill_set(set, 0, 8, 3);
+    victim_line = model.next_victim_line(set);
+    lookup(make_line(set, 8), READ_SHARED, 3, o);
+    verify(model.find_victim(victim_line) >= 0, "no victim made in the set to be parked on");
+    reg_write(REG_ERR_INJECT, {15'b0, 6'd0, 6'd14, 3'd6, 1'b0, 1'b1});
+    lookup(make_line(set, 8), READ_SHARED, 5, o);
+    verify(o.set_written, "injecting lookup did not write its row");
+    reg_write(REG_ERR_LOG, 0);
+    reg_write(REG_ECC_CORRECTED, 0);
+    hold_line_acks = 1;
+    held_ack_line = victim_line;
+    reg_write(REG_WATERMARK, 0);
+    for (int waited = 0; !model.last_drain.exists(victim_line) && waited < 3000; waited++) cycles(1);
+    verify(model.last_drain.exists(victim_line), "victim of the set not drained");
+    reg_write(REG_WATERMARK, 31);
+    probe_write(victim_line, QUERY, 1, o, written, 1);
+    verify(!written, "lookup wrote its row when it parked on a draining line");
+    reg_expect(REG_ECC_CORRECTED, 0);
+    reg_expect(REG_ERR_LOG, 0);
+    release_acks(victim_line, cycle + 5);
+    hold_line_acks = 0;
+    wait_idle();
+    o = result_log[result_log.size() - 1];
+    verify(o.lookup.line == victim_line && o.result.drain_wait && !o.result.tracked && o.result.corrected,
+           "lookup parked on a draining line did not report its corrected error");
+    reg_expect(REG_ECC_CORRECTED, 1);
+    reg_expect(REG_ERR_LOG, {17'b0, 3'd6, set[9:0], 1'b0, 1'b1});
+    probe_write(make_line(set, 1), QUERY, 0, o, written);
+    verify(o.result.corrected == !model.scrub_on_read && !written, "row not scrubbed exactly once after the park");
+    wait_quiet();
+    check_registers();
+
+    // the same, parked for space
+    set = unused_set(bank);
+    fill_set(set, 0, 8, 2);
+    reg_write(REG_ERR_INJECT, {15'b0, 6'd0, 6'd52, 3'd2, 1'b0, 1'b1});
+    lookup(make_line(set, 7), READ_SHARED, 4, o);
+    verify(o.set_written, "injecting lookup did not write its row");
+    fill_victim_buffer();
+    reg_write(REG_ERR_LOG, 0);
+    reg_write(REG_ECC_CORRECTED, 0);
+    hold_all_acks = 1;
+    line = make_line(set, 8);
+    probe_write(line, READ_SHARED, 9, o, written, 1);
+    verify(!written, "lookup wrote its row when it parked for space");
+    reg_expect(REG_ECC_CORRECTED, 0);
+    reg_expect(REG_ERR_LOG, 0);
+    hold_all_acks = 0;
+    foreach (acks[i]) release_acks(acks[i].line, cycle + 5);
+    wait_idle();
+    o = result_log[result_log.size() - 1];
+    verify(o.lookup.line == line && o.result.space_wait && !o.result.tracked && o.result.corrected,
+           "lookup parked for space did not report its corrected error");
+    reg_expect(REG_ECC_CORRECTED, 1);
+    reg_expect(REG_ERR_LOG, {17'b0, 3'd2, set[9:0], 1'b0, 1'b1});
+    probe_write(make_line(set, 1), QUERY, 0, o, written);
+    verify(!o.result.corrected && !written, "row not written exactly once after the park");
+    reg_write(REG_WATERMARK, WATERMARK_RESET);
+    wait_quiet();
+    check_registers();
+
+    // an armed injection lands in the scrub write
+    set = (fresh_set() & ~3) | bank;
+    fill_set(set, 0, 4, 1);
+    inject_single(make_line(set, 0), 1, 33, 4);
+    inject = {15'b0, 6'd0, 6'd20, 3'd3, 1'b0, 1'b1};
+    reg_write(REG_ERR_INJECT, inject);
+    lookup(make_line(set, 1), QUERY, 0, o);
+    reg_expect(REG_ERR_INJECT, model.scrub_on_read ? (inject & ~32'h1) : inject);
+    reg_write(REG_ERR_INJECT, 0);
+    reg_write(REG_ERR_LOG, 0);
+    lookup(make_line(set, 2), QUERY, 0, o);
+    verify(o.result.corrected, "error lost after a scrub with an injection");
+    reg_expect(REG_ERR_LOG, {17'b0, model.scrub_on_read ? 3'd3 : 3'd1, set[9:0], 1'b0, 1'b1});
+    lookup(make_line(set, 3), READ_UNIQUE, 5, o);
+    wait_quiet();
+    check_registers();
+
+    // random traffic confined to one bank, with corrected errors in three of its sets
     hot_lines.delete();
     for (int s = 0; s < 12; s++) begin
-      int set = (fresh_set() & ~3) | bank;
+      set = (fresh_set() & ~3) | bank;
       for (int i = 0; i < 12; i++) hot_lines.push_back(make_line(set, 2000 + i));
+      if (s % 4 == 0) inject_single(make_line(set, 2000), s % 8, 3 * s + 1, 15);
     end
     hot_mode = 1;
     traffic(2000);
