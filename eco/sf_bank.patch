--- a/rtl/sf_bank.sv
+++ b/rtl/sf_bank.sv
@@ -39,6 +39,8 @@
   input  logic [1:0]          update_state,
   input  logic [CLUSTERS-1:0] update_presence,
   input  logic                update_touch,
+  // the lookup of the last cycle's result parked (stepping B)
+  input  logic                lookup_parked,
 
   // error injection
   input  logic                inject_armed,
@@ -110,6 +112,9 @@
   logic [WAYS-1:0][WORD_BITS-1:0] merged_word;
   logic [ROW_BITS-1:0] merged_row;
 
+  logic held_corrected;
+  logic row_write;
+
   // control
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -120,6 +125,7 @@
       raw_valid <= 1'b0;
       checked_valid <= 1'b0;
       result_valid <= 1'b0;
+      held_corrected <= 1'b0;
       write_next <= 1'b0;
     end else begin
       macro_enable <= grant_valid | init_valid | write_next;
@@ -129,10 +135,18 @@
       raw_valid <= capture_valid;
       checked_valid <= raw_valid;
       result_valid <= checked_valid;
-      write_next <= update_valid;
+      held_corrected <= result_valid & result_corrected;
+      write_next <= row_write;
     end
   end
 
+  // scrub on read
+  // A lookup that corrected an error writes its row back in its own write
+  // slot even when it has no update, so the corrected ways reach the macro.
+  // A lookup that parks writes nothing: its completing pass reads the error
+  // again, reports, counts and logs it, and scrubs the row then.
+  assign row_write = update_valid | (held_corrected & ~lookup_parked);
+
   // arbiter rules seen from the bank
   // The checks start with the first reset; before it the state is whatever
   // the simulator starts with.
@@ -213,7 +227,7 @@
 
   sf_clock_gate merged_gate (
     .clk(clk),
-    .enable(update_valid | gate_reset),
+    .enable(row_write | gate_reset),
     .test_enable(scan_en),
     .gated_clk(merged_clk)
   );
@@ -376,6 +390,7 @@
   end
 
   // cycle 7: merge, nru rule and encoding
+  logic [WAYS-1:0] held_as_read;
   logic [WAYS-1:0] held_nru;
   logic [WAYS-1:0] held_settled;
   logic [WAYS-1:0] others_settled;
@@ -385,11 +400,19 @@
   logic [WAYS-1:0][DATA_BITS-1:0] new_data;
   logic [WAYS-1:0][WORD_BITS-1:0] encoded_word;
 
+  // A row written without an update (a scrub) takes every way as it was
+  // read, like an uncorrectable one. The check corrects check bits as well as
+  // data, so a correctable way's held word is already its corrected code
+  // word, and the update fields, which load in every cycle, are not merged.
+  // The select stands in for held_uncorrectable in every term below, so that
+  // the ECO gates only that register's outputs.
+  assign held_as_read = held_uncorrectable | {WAYS{~update_valid}};
+
   // A way counts as settled for the NRU rule when its bit is set or when it
   // cannot be a victim (invalid or uncorrectable).
   for (genvar w = 0; w < WAYS; w++) begin : g_settled
     assign held_nru[w] = held_word[w][NRU_BIT];
-    assign held_settled[w] = held_nru[w] | (held_word[w][STATE_LSB +: 2] == STATE_INVALID) | held_uncorrectable[w];
+    assign held_settled[w] = held_nru[w] | (held_word[w][STATE_LSB +: 2] == STATE_INVALID) | held_as_read[w];
     assign others_settled[w] = &(held_settled | (WAYS'(1) << w));
     assign update_select[w] = (update_way == 3'(w));
   end
@@ -410,7 +433,7 @@
   // error stays visible and is never turned into good data.
   always_ff @(posedge merged_clk) begin
     for (int w = 0; w < WAYS; w++) begin
-      merged_word[w] <= held_uncorrectable[w] ? held_word[w] : encoded_word[w];
+      merged_word[w] <= held_as_read[w] ? held_word[w] : encoded_word[w];
     end
     merged_row <= held_row;
   end
