--- a/rtl/sf_slice.sv
+++ b/rtl/sf_slice.sv
@@ -258,6 +258,7 @@
       .update_state(update_state),
       .update_presence(update_presence),
       .update_touch(update_touch),
+      .lookup_parked(count_park),
       .inject_armed(inject_armed),
       .inject_way_select(inject_way_select),
       .inject_bit_select(inject_bit_select),
