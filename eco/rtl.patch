--- a/rtl/cps_lane.sv
+++ b/rtl/cps_lane.sv
@@ -49,12 +49,18 @@
   end
 
   // section end and carrier clip
+  // numPrbc = 0 runs to the end of the shadowed carrier, so the clip and both live terms
+  // below follow from the section end with no change of their own
+  logic whole_carrier;
+  logic [PRB_BITS:0] section_sum;
   logic [PRB_BITS:0] section_end;
   logic [PRB_BITS:0] carrier_end;
   logic carrier_live;
 
   always_comb begin
-    section_end = {1'b0, capture_section.start_prb} + {3'b0, capture_section.num_prb};
+    whole_carrier = capture_section.num_prb == 8'd0;
+    section_sum = {1'b0, capture_section.start_prb} + {3'b0, capture_section.num_prb};
+    section_end = whole_carrier ? {1'b0, carrier_prbs} : section_sum;
     carrier_end = section_end < {1'b0, carrier_prbs} ? section_end : {1'b0, carrier_prbs};
     carrier_live = (section_end > {1'b0, capture_section.start_prb}) & (carrier_prbs > capture_section.start_prb);
   end
