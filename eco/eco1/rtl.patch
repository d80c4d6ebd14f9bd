Release 1.1, RTL: a table write to table number 20 to 31 sets write_dropped

A write of TABLE_DATA_HIGH whose table number names no table is dropped and
sets STATUS.write_dropped, whether the shaper is drained or not. The word
address steps as before. Applied by make to a copy of the release 1.0 RTL.

--- a/rtl/ess_register_block.sv
+++ b/rtl/ess_register_block.sv
@@ -68,6 +68,7 @@
   logic write_allowed;
   logic threshold_target;
   logic stage_target;
+  logic table_exists;
   logic core_access;
   logic start;
   logic local_access;
@@ -80,6 +81,7 @@
   assign threshold_target = table_select >= TABLE_SELECT_BITS'(THRESHOLD_COUNTER_BASE)
                          && table_select <  TABLE_SELECT_BITS'(THRESHOLD_COUNTER_BASE + THRESHOLD_MACROS);
   assign stage_target     = table_select < TABLE_SELECT_BITS'(N);
+  assign table_exists     = stage_target || threshold_target;
   assign core_access      = counter_access || (table_write && write_allowed && threshold_target);
 
   // A new core access waits until the acknowledge of the previous one is low.
@@ -169,7 +171,7 @@
       write_dropped <= 1'b0;
     end else if (write_start && cfg_addr == STATUS && cfg_wdata[1]) begin
       write_dropped <= 1'b0;
-    end else if ((write_start && table_write && !write_allowed)
+    end else if ((write_start && table_write && !(write_allowed && table_exists))
               || (finish && op_table && response_dropped)) begin
       write_dropped <= 1'b1;
     end
