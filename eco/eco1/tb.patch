Release 1.1, testbench: a table write to table number 20 to 31 sets write_dropped

The table_number test writes each table number from 20 to 31 while the
shaper is drained, shaping, held by back-pressure and draining. Every such
write must set write_dropped and step the word address, and the labels and
error counters must show the tables as loaded. Writes to tables 0, 15, 16
and 19 while drained must still load with write_dropped at 0. The registers
test now expects write_dropped after its writes to tables 20 to 31 and
clears it. Run with +test=table_number +seed=11.

The parity test puts bad parity in each count field of every stage table and
in each slot of every threshold macro, each alone in a word that the vector
blocks read often, and before the saturation run in every word, so that all
20 counters must saturate. The workload and ready_after_valid tests raise
counts that no index reaches to a single mantissa bit (bits 14 and 7). The
register reset test holds an error counter read over a register reset. The
register port checks that an error counter access takes at least four
reg_clk edges out of reset, and now and then holds cfg_req a cycle longer to
check that cfg_ack and the read data stay.

--- a/tb/bridgton_ess_tb.sv
+++ b/tb/bridgton_ess_tb.sv
@@ -414,6 +414,30 @@
   localparam int WORKLOAD_BLOCKS = 2 * ESS_CASE_BLOCKS;
   localparam int STEADY_MARGIN   = 16;
 
+  // A count that no index can reach is raised to a single mantissa bit, so
+  // that the labels stay those of the vectors while the bit takes part in a
+  // compare. Index 0 is the only one at energy 0, and below energy 3 and 6
+  // every index is under C2 and C3. The late stages never set the high bits
+  // of their own counts.
+  function automatic void raise_count(int stage, int energy, int field, int bit_index);
+    int          entry = stage * STAGE_WORDS + energy;
+    logic [63:0] word  = stage_image[entry];
+    logic [20:0] count = 21'(1) << bit_index;
+
+    if (longint'(1) << bit_index <= stage_count(stage, energy, field + 1)) return;
+    count[20] = ^count[19:0];
+    word[21 * field +: 21] = count;
+    stage_flip[entry] = word ^ stage_image[entry];
+  endfunction
+
+  function automatic void raise_unreached_counts(int bit_index);
+    for (int p = 0; p < ESS_N; p++) begin
+      raise_count(p, 0, 0, bit_index);
+      for (int r = 1; r < 3; r++) raise_count(p, r, 1, bit_index);
+      for (int r = 3; r < 6; r++) raise_count(p, r, 2, bit_index);
+    end
+  endfunction
+
   task automatic test_workload();
     real rate;
     int  first;
@@ -422,6 +446,7 @@
     power_up();
     expect_register(REG_INFO, 32'(ESS_N), "INFO");
     wait_drained("after reset");
+    raise_unreached_counts(14);
     load_tables(1);
     receiver.mode = receiver.READY_ON;
     resume("workload start");
@@ -504,6 +529,7 @@
   task automatic test_ready_after_valid();
     power_up();
     wait_drained("after reset");
+    raise_unreached_counts(7);
     load_tables(0);
     resume("ready after valid");
     receiver.mode = receiver.READY_AFTER_VALID;
@@ -732,6 +758,18 @@
       report_error("a register read is acknowledged during the register reset");
     if (data !== 32'(ESS_N)) report_error($sformatf("INFO read across a reset gives %h", data));
 
+    // A counter read held over the reset crosses to core_clk after it
+    fork
+      register_reset(4);
+      begin
+        wait (reg_rst_n === 1'b0);
+        read_register(REG_ERROR_COUNT + 8'd16, data);
+      end
+    join
+    if (data !== 32'(expected_count[16]))
+      report_error($sformatf("ERROR_COUNT16 read across a register reset gives %h, expected %h",
+                             data, expected_count[16]));
+
     // An access in the first cycle after the reset
     register_reset(4);
     expect_register(REG_CONTROL, 32'h1, "first access after a register reset");
@@ -909,6 +947,51 @@
   // ==========================================================================
   localparam int SATURATION_BLOCKS = (COUNT_MAX + 1) / WINDOWS + 16;
 
+  // Bad parity in each count field of every stage table and in each slot of
+  // every threshold macro, every one alone in a word that the vector blocks
+  // read often. A flag that misses one field or slot then shows as a short
+  // count of its table.
+  task automatic flip_each_field();
+    int     stage_reads  [ESS_N][STAGE_WORDS];
+    int     thresh_reads [THRESH_WORDS];
+    int     energy;
+    int     stages  [ESS_N];
+    int     address [WINDOWS];
+    int     best;
+    logic [31:0] words [WINDOWS];
+
+    foreach (stage_reads[p, r]) stage_reads[p][r] = 0;
+    foreach (thresh_reads[a]) thresh_reads[a] = 0;
+    for (int b = 0; b < ESS_CASE_BLOCKS; b++) begin
+      for (int k = 0; k < WINDOWS; k++) begin
+        words[k] = label_image[b * WINDOWS + k][31:0];
+        window_path(words[k], energy, stages);
+        for (int p = 0; p < ESS_N; p++) stage_reads[p][stages[p]]++;
+      end
+      block_slacks(words, address);
+      for (int k = 0; k < WINDOWS; k++) thresh_reads[address[k]]++;
+    end
+
+    // Stage 0 is covered by words 16..23
+    for (int p = 1; p < ESS_N; p++)
+      for (int field = 0; field < 3; field++) begin
+        best = -1;
+        for (int r = 0; r < STAGE_WORDS; r++)
+          if (stage_flip[p * STAGE_WORDS + r] == '0 && (best < 0 || stage_reads[p][r] > stage_reads[p][best]))
+            best = r;
+        stage_flip[p * STAGE_WORDS + best] = 64'h1 << (21 * field + 20);
+      end
+
+    for (int q = 0; q < THRESH_MACROS; q++)
+      for (int slot = 0; slot < 2; slot++) begin
+        best = -1;
+        for (int a = 0; a < THRESH_WORDS; a++)
+          if (thresh_flip[q * THRESH_WORDS + a] == '0 && (best < 0 || thresh_reads[a] > thresh_reads[best]))
+            best = a;
+        thresh_flip[q * THRESH_WORDS + best] = 64'h1 << (32 * slot + 31);
+      end
+  endtask
+
   task automatic test_parity();
     logic [31:0] data;
     longint      before_clear;
@@ -918,8 +1001,8 @@
     power_up();
     wait_drained("after reset");
 
-    // Every window reads one of stage 0 words 16..23
-    for (int r = ESS_E_LO; r < READ_ENERGIES; r++) stage_flip[r] = 64'h1 << 20;
+    // Every window reads one of stage 0 words 16..23, each with one bad field
+    for (int r = ESS_E_LO; r < READ_ENERGIES; r++) stage_flip[r] = 64'h1 << (21 * (r % 3) + 20);
     stage_flip[7 * STAGE_WORDS + 10]  = (64'h1 << 20) | (64'h1 << 41);
     stage_flip[11 * STAGE_WORDS + 6]  = 64'h1 << 41;
     stage_flip[15 * STAGE_WORDS + 1]  = 64'h1 << 62;
@@ -927,6 +1010,7 @@
     thresh_flip[1 * THRESH_WORDS + 30]  = (64'h1 << 31) | (64'h1 << 63);
     thresh_flip[2 * THRESH_WORDS + 9]   = 64'h1 << 31;
     thresh_flip[3 * THRESH_WORDS + 100] = 64'h1 << 63;
+    flip_each_field();
     load_tables(0);
     check_counters("before any window");
 
@@ -986,12 +1070,20 @@
     check_counters("after a core reset");
     wait_drained("after a core reset");
 
-    // Saturation of the counter that every window reaches
+    // Saturation of every counter, with a bad field or slot in every word
+    for (int p = 0; p < ESS_N; p++)
+      for (int r = 0; r < READ_ENERGIES; r++)
+        stage_flip[p * STAGE_WORDS + r] = 64'h1 << (21 * ((p + r) % 3) + 20);
+    for (int q = 0; q < THRESH_MACROS; q++)
+      for (int a = 0; a < ESS_THRESH_WORDS; a++)
+        thresh_flip[q * THRESH_WORDS + a] = a % 3 == 2 ? (64'h1 << 31) | (64'h1 << 63) : 64'h1 << (32 * (a % 3) + 31);
+    load_tables(0);
     resume("parity saturation");
     receiver.mode = receiver.READY_ON;
     run_blocks(SATURATION_BLOCKS, "parity saturation");
     pause_and_drain("parity saturation");
-    if (expected_count[0] != COUNT_MAX) report_error("saturation run too short");
+    for (int t = 0; t < TABLES; t++)
+      if (expected_count[t] != COUNT_MAX) report_error($sformatf("saturation run too short for ERROR_COUNT%0d", t));
     check_counters("saturated");
   endtask
 
@@ -1139,7 +1231,9 @@
     write_register(REG_DATA_HIGH, 32'h3c3c_3c3c);
     expect_register(REG_TABLE_SELECT, 32'h0000_011f, "TABLE_SELECT step");
     expect_register(REG_DATA_LOW, 32'h5a5a_5a5a, "TABLE_DATA_LOW after a table write");
-    expect_register(REG_STATUS, 32'h1, "table 31 write while drained");
+    expect_register(REG_STATUS, 32'h3, "table 31 write while drained");
+    write_register(REG_STATUS, 32'h2);
+    expect_register(REG_STATUS, 32'h1, "write_dropped cleared after the table 31 writes");
 
     // write_dropped is set by a dropped write and cleared only by a one
     resume("register checks");
@@ -1196,13 +1290,15 @@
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
@@ -1222,6 +1318,8 @@
     // Unmapped addresses read 0 and keep every register
     write_register(REG_TABLE_SELECT, 32'h0000_331f);
     write_pair(64'h3c3c_3c3c_0bad_cafe);
+    expect_register(REG_STATUS, 32'h3, "table 31 write before the unmapped writes");
+    write_register(REG_STATUS, 32'h2);
     for (int address = 0; address < 256; address++)
       if (!mapped(address)) begin
         write_register(8'(address), 32'hffff_ffff);
@@ -1257,6 +1355,110 @@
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
@@ -1341,6 +1543,7 @@
       "parity":            test_parity();
       "pause":             test_pause();
       "registers":         test_registers();
+      "table_number":      test_table_number();
       default:             report_error($sformatf("unknown test %s", name));
     endcase
 
--- a/tb/ess_register_port.sv
+++ b/tb/ess_register_port.sv
@@ -23,6 +23,7 @@
   port_phase_t phase;
   int          access_cycles;
   int          ack_cycles;
+  int          edges;
   bit          disturbed;
   realtime     ack_time;
   int          ack_limit;
@@ -31,6 +32,7 @@
     phase         = PORT_IDLE;
     access_cycles = 0;
     ack_cycles    = 0;
+    edges         = 0;
     disturbed     = 0;
     ack_time      = 0;
     ack_limit     = 400;
@@ -58,8 +60,11 @@
     cfg_wdata <= data;
 
     disturbed = any_reset;
+    edges     = 0;
     do begin
+      bit live = !reg_hold;
       @(negedge reg_clk);
+      edges = live ? edges + 1 : 0;
       disturbed |= any_reset;
     end while (cfg_ack !== 1'b1 && reg_cycle - start < ack_limit);
     ack_cycles = int'(reg_cycle - first);
@@ -73,10 +78,29 @@
     read_data = cfg_rdata;
     ack_time  = $realtime;
 
+    // An error counter access registers its request, and its acknowledge
+    // crosses back through two flip-flops before cfg_ack can rise. Edges
+    // in a register reset are not counted.
+    if (address >= 8'h20 && address < 8'h34 && edges < 4)
+      report_error($sformatf("access of error counter address %h acknowledged %0d reg_clk edges after the request",
+                             address, edges));
+
     // Register-clock accesses answer within a few cycles, core accesses
     // within about ten
     if (!disturbed && ack_cycles > ((address == 8'h04 || (address >= 8'h20 && address < 8'h34)) ? 40 : 8))
       report_error($sformatf("access of address %h acknowledged after %0d reg_clk cycles", address, ack_cycles));
+
+    // Now and then the request is held a cycle longer. cfg_ack must stay
+    // high until the block sees the request low, with the read data kept,
+    // unless a register reset has begun.
+    if (chance(25)) begin
+      @(negedge reg_clk);
+      if (!reg_hold && !any_reset && cfg_ack !== 1'b1)
+        report_error($sformatf("cfg_ack of address %h falls while cfg_req is high", address));
+      else if (!reg_hold && !any_reset && !write && cfg_rdata !== read_data)
+        report_error($sformatf("cfg_rdata of address %h changes from %h to %h while cfg_ack is high",
+                               address, read_data, cfg_rdata));
+    end
     phase     = PORT_RELEASE;
     cfg_req  <= 1'b0;
 
