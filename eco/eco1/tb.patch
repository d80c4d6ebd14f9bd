Release 1.1, testbench: a table write to table number 20 to 31 sets write_dropped

The table_number test writes each table number from 20 to 31 while the
shaper is drained, shaping, held by back-pressure and draining. Every such
write must set write_dropped and step the word address, and the labels and
error counters must show the tables as loaded. Writes to tables 0, 15, 16
and 19 while drained must still load with write_dropped at 0. The registers
test now expects write_dropped after its writes to tables 20 to 31 and
clears it. Run with +test=table_number +seed=11.

--- a/tb/bridgton_ess_tb.sv
+++ b/tb/bridgton_ess_tb.sv
@@ -1139,7 +1139,9 @@
     write_register(REG_DATA_HIGH, 32'h3c3c_3c3c);
     expect_register(REG_TABLE_SELECT, 32'h0000_011f, "TABLE_SELECT step");
     expect_register(REG_DATA_LOW, 32'h5a5a_5a5a, "TABLE_DATA_LOW after a table write");
-    expect_register(REG_STATUS, 32'h1, "table 31 write while drained");
+    expect_register(REG_STATUS, 32'h3, "table 31 write while drained");
+    write_register(REG_STATUS, 32'h2);
+    expect_register(REG_STATUS, 32'h1, "write_dropped cleared after the table 31 writes");
 
     // write_dropped is set by a dropped write and cleared only by a one
     resume("register checks");
@@ -1196,13 +1198,15 @@
     for (int q = 0; q < THRESH_MACROS; q++) load_table(ESS_N + q, 0, THRESH_WORDS);
     expect_register(REG_STATUS, 32'h1, "after the table load");
 
-    // Tables 20 to 31 write nothing
+    // Tables 20 to 31 write nothing and set write_dropped
     for (int t = TABLES; t < 32; t++) begin
       select_table(t, 0);
       for (int address = 0; address < READ_ENERGIES; address++) write_pair(GARBAGE);
       expect_register(REG_TABLE_SELECT, (32'(READ_ENERGIES) << 8) | 32'(t), "TABLE_SELECT on an empty table");
     end
-    expect_register(REG_STATUS, 32'h1, "writes to tables 20 to 31");
+    expect_register(REG_STATUS, 32'h3, "writes to tables 20 to 31");
+    write_register(REG_STATUS, 32'h2);
+    expect_register(REG_STATUS, 32'h1, "write_dropped cleared after the writes to tables 20 to 31");
 
     resume("register traffic");
     receiver.mode = receiver.READY_ON;
@@ -1222,6 +1226,8 @@
     // Unmapped addresses read 0 and keep every register
     write_register(REG_TABLE_SELECT, 32'h0000_331f);
     write_pair(64'h3c3c_3c3c_0bad_cafe);
+    expect_register(REG_STATUS, 32'h3, "table 31 write before the unmapped writes");
+    write_register(REG_STATUS, 32'h2);
     for (int address = 0; address < 256; address++)
       if (!mapped(address)) begin
         write_register(8'(address), 32'hffff_ffff);
@@ -1257,6 +1263,110 @@
   endtask
 
   // ==========================================================================
+  //  Table numbers 20 to 31
+  // ==========================================================================
+  localparam int TABLE_NUMBERS = 32;
+
+  task automatic test_table_number();
+    int     loaded [4] = '{0, ESS_N - 1, ESS_N, TABLES - 1};
+    int     first  [4] = '{ESS_E_LO, 0, 0, 0};
+    int     count  [4] = '{READ_ENERGIES - ESS_E_LO, 7, 1, 9};
+    int     start;
+    longint target;
+
+    power_up();
+    wait_drained("after reset");
+    load_tables(0);
+
+    // Bad parity on words that every window or block reads, so that the
+    // counters show whether the writes to tables 0, 15, 16 and 19 landed.
+    // The flipped bits lie outside the count and threshold fields, so the
+    // labels still match the vectors. The last stage reads the word at the
+    // cost of its own label, and windows 0 and 1 read threshold words 0 to 8.
+    for (int r = ESS_E_LO; r < READ_ENERGIES; r++) stage_flip[r] = 64'h1 << 20;
+    for (int label = 0; label < 4; label++)
+      stage_flip[(ESS_N - 1) * STAGE_WORDS + label_cost(2'(label))] = 64'h1 << 62;
+    thresh_flip[0] = 64'h1 << 31;
+    for (int a = 0; a < 9; a++) thresh_flip[3 * THRESH_WORDS + a] = 64'h1 << 63;
+
+    // Tables 0, 15, 16 and 19 load while drained
+    foreach (loaded[i]) begin
+      string what = $sformatf("table %0d write while drained", loaded[i]);
+      load_table(loaded[i], first[i], count[i]);
+      expect_register(REG_TABLE_SELECT, (32'(first[i] + count[i]) << 8) | 32'(loaded[i]), {what, ", address"});
+      expect_register(REG_STATUS, 32'h1, {what, ", write_dropped"});
+    end
+
+    // Tables 20 to 31 while drained, every word address once
+    for (int t = TABLES; t < TABLE_NUMBERS; t++) begin
+      string what = $sformatf("table %0d write while drained", t);
+      start = t == TABLE_NUMBERS - 1 ? THRESH_WORDS - 1 : random_range(0, THRESH_WORDS - 1);
+      dropped_write(t, start, GARBAGE, what);
+      expect_register(REG_STATUS, 32'h1, {what, ", drained after the clear"});
+      for (int step = 1; step < THRESH_WORDS; step++) write_pair(GARBAGE);
+      expect_register(REG_TABLE_SELECT, (32'(start) << 8) | 32'(t), {what, ", address after a full wrap"});
+      expect_register(REG_STATUS, 32'h3, {what, ", every word"});
+      write_register(REG_STATUS, 32'h2);
+    end
+    expect_register(REG_STATUS, 32'h1, "after the writes to tables 20 to 31");
+
+    // Only a one in bit 1 clears write_dropped
+    select_table(TABLE_NUMBERS - 1, 0);
+    write_pair(GARBAGE);
+    write_register(REG_STATUS, 32'h0);
+    expect_register(REG_STATUS, 32'h3, "write_dropped after writing 0");
+    write_register(REG_STATUS, 32'hffff_fffd);
+    expect_register(REG_STATUS, 32'h3, "write_dropped after writing all but bit 1");
+    write_register(REG_STATUS, 32'h2);
+    expect_register(REG_STATUS, 32'h1, "write_dropped cleared");
+
+    // Labels and counters show the tables as loaded
+    resume("table number traffic");
+    receiver.mode = receiver.READY_ON;
+    run_blocks(40, "table number traffic");
+    pause_and_drain("table number traffic");
+    expect_register(REG_STATUS, 32'h1, "table number traffic");
+    check_counters("after the writes while drained");
+    foreach (loaded[i])
+      if (expected_count[loaded[i]] == 0)
+        report_error($sformatf("ERROR_COUNT%0d has not counted, the traffic is too short", loaded[i]));
+
+    // While blocks are shaped
+    resume("table numbers while shaping");
+    framer.word_limit = -1;
+    framer.active = 1;
+    wait_core(200);
+    for (int t = TABLES; t < TABLE_NUMBERS; t++)
+      dropped_write(t, random_range(0, THRESH_WORDS - 1), GARBAGE, $sformatf("table %0d write while shaping", t));
+
+    // During back-pressure, at the last word address
+    receiver.mode = receiver.READY_OFF;
+    wait_core(300);
+    for (int t = TABLES; t < TABLE_NUMBERS; t++)
+      dropped_write(t, THRESH_WORDS - 1, GARBAGE, $sformatf("table %0d write during back-pressure", t));
+
+    // While draining
+    write_register(REG_CONTROL, 32'h1);
+    expect_register(REG_STATUS, 32'h0, "draining with out_ready low", 32'h1);
+    for (int t = TABLES; t < TABLE_NUMBERS; t++)
+      dropped_write(t, random_range(0, THRESH_WORDS - 1), GARBAGE, $sformatf("table %0d write while draining", t));
+    receiver.mode = receiver.READY_ON;
+    wait_drained("after the writes while draining");
+
+    // Just after resume
+    write_register(REG_CONTROL, 32'h0);
+    dropped_write(random_range(TABLES, TABLE_NUMBERS - 1), random_range(0, THRESH_WORDS - 1), GARBAGE,
+                  "empty table write just after resume");
+
+    // Tables intact after the dropped writes
+    target = blocks_delivered + 40;
+    run_blocks(target, "tables after the writes while not drained");
+    pause_and_drain("table number end");
+    expect_register(REG_STATUS, 32'h1, "table number end");
+    check_counters("table number end");
+  endtask
+
+  // ==========================================================================
   //  Run control
   // ==========================================================================
   real period_ns;
@@ -1341,6 +1451,7 @@
       "parity":            test_parity();
       "pause":             test_pause();
       "registers":         test_registers();
+      "table_number":      test_table_number();
       default:             report_error($sformatf("unknown test %s", name));
     endcase
 
