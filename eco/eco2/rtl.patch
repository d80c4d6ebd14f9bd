Release 3.1, RTL: a stage table write to word address 64 to 127 is dropped

A stage table holds 64 words. A write of TABLE_DATA_HIGH to table 0 to 15
whose word address has bit 6 set changes no table, sets
STATUS.write_dropped and sets the new STATUS.address_dropped, drained or
not. address_dropped clears with write_dropped. Applied by make to a copy of
the compact derivative's sources.

--- a/rtl/ess_register_block.sv
+++ b/rtl/ess_register_block.sv
@@ -50,6 +50,7 @@
 
   logic                 answered;
   logic                 write_dropped;
+  logic                 address_dropped;
   logic                 resume_pending;
   logic [WORD_BITS-1:0] data_low;
   logic [WORD_BITS-1:0] data_high;
@@ -69,6 +70,8 @@
   logic threshold_target;
   logic stage_target;
   logic table_exists;
+  logic address_high;
+  logic write_accepted;
   logic core_access;
   logic start;
   logic local_access;
@@ -82,6 +85,8 @@
                          && table_select <  TABLE_SELECT_BITS'(THRESHOLD_COUNTER_BASE + THRESHOLD_MACROS);
   assign stage_target     = table_select < TABLE_SELECT_BITS'(N);
   assign table_exists     = stage_target || threshold_target;
+  assign address_high     = stage_target && table_address[THRESHOLD_ADDRESS_BITS-1];
+  assign write_accepted   = write_allowed && table_exists && !address_high;
   assign core_access      = counter_access || (table_write && write_allowed && threshold_target);
 
   // A new core access waits until the acknowledge of the previous one is low.
@@ -122,7 +127,7 @@
   always_comb begin
     case (cfg_addr)
       CONTROL:         local_data = WORD_BITS'(pause);
-      STATUS:          local_data = WORD_BITS'({write_dropped, drained});
+      STATUS:          local_data = WORD_BITS'({address_dropped, write_dropped, drained});
       TABLE_SELECT:    local_data = WORD_BITS'({table_address, 3'b000, table_select});
       TABLE_DATA_LOW:  local_data = data_low;
       TABLE_DATA_HIGH: local_data = data_high;
@@ -171,12 +176,24 @@
       write_dropped <= 1'b0;
     end else if (write_start && cfg_addr == STATUS && cfg_wdata[1]) begin
       write_dropped <= 1'b0;
-    end else if ((write_start && table_write && !(write_allowed && table_exists))
+    end else if ((write_start && table_write && !write_accepted)
               || (finish && op_table && response_dropped)) begin
       write_dropped <= 1'b1;
     end
   end
 
+  // A stage table has 64 words, so a stage write to word 64 to 127 is
+  // dropped and reported apart from the other drops.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      address_dropped <= 1'b0;
+    end else if (write_start && cfg_addr == STATUS && cfg_wdata[1]) begin
+      address_dropped <= 1'b0;
+    end else if (write_start && table_write && address_high) begin
+      address_dropped <= 1'b1;
+    end
+  end
+
   // --------------------------------------------------------------------------
   //  Table write registers
   // --------------------------------------------------------------------------
@@ -192,7 +209,7 @@
       stage_step    <= 1'b0;
     end else begin
       table_step <= (write_start && table_write) || (finish && op_table);
-      stage_step <= write_start && table_write && write_allowed && stage_target;
+      stage_step <= write_start && table_write && write_allowed && stage_target && !address_high;
       if (table_step) begin
         table_address <= table_address + 1'b1;
       end
