--- a/rtl/cps_lane.sv
+++ b/rtl/cps_lane.sv
@@ -65,6 +65,12 @@
     carrier_live = (section_end > {1'b0, capture_section.start_prb}) & (carrier_prbs > capture_section.start_prb);
   end
 
+  // a section with reMask = 0 names no resource element, so it is dropped like one outside the
+  // carrier: nothing is written, replaced or counted
+  logic mask_live;
+
+  assign mask_live = capture_section.re_mask != 12'd0;
+
   // window bounds
   logic [PRB_BITS:0] window_end;
   logic window_live;
@@ -107,7 +113,7 @@
     clip_end <= carrier_end;
     clip_window_start <= window.start;
     clip_window_end <= window_end;
-    clip_live <= carrier_live & window_live & window_reached;
+    clip_live <= carrier_live & window_live & window_reached & mask_live;
     clip_above_start <= above_start;
     clip_offset <= start_offset[6:0];
     for (int p = 0; p < 2; p++) begin
