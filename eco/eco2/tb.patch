Release 3.1, testbench: stage table writes to word addresses 64 to 127 are dropped

The address_drop test writes the aliases of stage words that windows read
(words 80 to 87 of table 0 and word 64 of tables 14 and 15) while drained,
with bad parity or zero counts. Each write must set write_dropped and
address_dropped and step the word address, and the labels and error
counters must stay those of the loaded tables. The test also covers words
63, 64 and 127 and the wrap to word 0, threshold words 64 to 127 with bad
parity that their counters must see, the STATUS clear, drops while shaping,
during back-pressure, while draining, just after resume and in a core
reset, and address_dropped over a core reset, which keeps it, and a
register reset, which clears it.

Every dropped write now checks address_dropped as well, and so do the
STATUS reads after the stage and threshold writes dropped in the register
reset and table drop tests. The registers test loads table 3 before its
load through words 64 to 87, which is now dropped with STATUS at 0x7 and
leaves ERROR_COUNT3 at 0, and then writes the corrupted word of table 3 at
its own address for the counter clears. Run with +test=address_drop
+seed=12.

--- a/tb/ess_tb_pkg.sv
+++ b/tb/ess_tb_pkg.sv
@@ -16,6 +16,7 @@
   localparam int THRESH_WORDS   = 128;
   localparam int THRESH_MACROS  = 4;
   localparam int TABLES         = 20;
+  localparam int STAGE_TABLES   = 16;
   localparam int WORD_BITS      = 32;
   localparam int READ_ENERGIES  = ESS_E_LO + 8;
   localparam int COUNT_MAX      = 'hffff;
@@ -338,10 +339,17 @@
     foreach (expected_count[t]) expected_count[t] = 0;
   endfunction
 
+  // A stage table write (table 0 to 15) to word 64 to 127 is dropped from
+  // release 3.1 on, and sets address_dropped as well as write_dropped
+  function automatic bit address_drop(int table_number, int address);
+    return table_number < STAGE_TABLES && address >= STAGE_WORDS;
+  endfunction
+
   // Accepted table writes update the held images
   function automatic void hold_write(int table_number, int address, logic [63:0] data);
+    if (address_drop(table_number, address)) return;
     if (table_number < ESS_N)
-      stage_held[table_number * STAGE_WORDS + (address % STAGE_WORDS)] = data;
+      stage_held[table_number * STAGE_WORDS + address] = data;
     else if (table_number < TABLES)
       thresh_held[(table_number - ESS_N) * THRESH_WORDS + address] = data;
   endfunction
--- a/tb/bridgton_ess_tb.sv
+++ b/tb/bridgton_ess_tb.sv
@@ -335,7 +335,7 @@
     select_table(table_number, first + select_offset);
     for (int address = first; address < first + count; address++) begin
       write_pair(load_word(table_number, address));
-      hold_write(table_number, address, load_word(table_number, address));
+      hold_write(table_number, (address + select_offset) % THRESH_WORDS, load_word(table_number, address));
     end
   endtask
 
@@ -359,13 +359,15 @@
     end
   endtask
 
-  // A write that must be dropped leaves write_dropped set and the address stepped
+  // A write that must be dropped leaves write_dropped set and the address
+  // stepped, and address_dropped set only for a stage word of 64 to 127
   task automatic dropped_write(int table_number, int address, logic [63:0] data, string what);
+    logic [31:0] drop_bits = address_drop(table_number, address) ? 32'h6 : 32'h2;
     select_table(table_number, address);
     write_pair(data);
     expect_register(REG_TABLE_SELECT, ((32'(address + 1) % THRESH_WORDS) << 8) | 32'(table_number),
                     {what, ", address after a dropped write"});
-    expect_register(REG_STATUS, 32'h2, {what, ", write_dropped"}, 32'h2);
+    expect_register(REG_STATUS, drop_bits, {what, ", write_dropped and address_dropped"}, 32'h6);
     write_register(REG_STATUS, 32'h2);
     expect_register(REG_STATUS, 32'h0, {what, ", write_dropped after its clear"}, 32'hffff_fffe);
   endtask
@@ -665,7 +667,7 @@
     select_table(0, 5);
     write_register(REG_DATA_LOW, 32'h1234_5678);
     write_register(REG_DATA_HIGH, 32'h9abc_def0);
-    expect_register(REG_STATUS, 32'h2, "write while shaping", 32'h2);
+    expect_register(REG_STATUS, 32'h2, "write while shaping", 32'h6);
     expect_register(REG_TABLE_SELECT, 32'h0000_0600, "select before the reset");
     register_reset(4);
     expect_register(REG_CONTROL, 32'h1, "CONTROL after a register reset");
@@ -918,7 +920,7 @@
       write_register(REG_DATA_HIGH, GARBAGE[63:32]);
       release_core_reset(random_range(40, 80));
     join
-    expect_register(REG_STATUS, 32'h2, "threshold write in core reset", 32'h2);
+    expect_register(REG_STATUS, 32'h2, "threshold write in core reset", 32'h6);
     write_register(REG_STATUS, 32'h2);
     wait_drained("after the core reset");
 
@@ -1248,6 +1250,10 @@
     expect_register(REG_STATUS, 32'h0, "write_dropped cleared");
     pause_and_drain("register checks");
 
+    // Table 3 gets its words here, because release 3.1 drops its load
+    // through words 64 to 87 below
+    load_table(3, 0, READ_ENERGIES);
+
     // One corrupted word per table, the word that the vectors read most.
     // The threshold macros take the four busiest words in turn, so that
     // no two of their counters count alike.
@@ -1281,14 +1287,16 @@
       for (int a = ESS_THRESH_WORDS; a < THRESH_WORDS; a++)
         thresh_flip[q * THRESH_WORDS + a] = (64'h1 << 31) | (64'h1 << 63);
 
-    // Stage table 3 is loaded through addresses with bit 6 set
+    // Stage table 3 is loaded through addresses with bit 6 set. Release 3.1
+    // drops these writes with both drop bits, so table 3 keeps its clean
+    // words and its counter stays at 0.
     for (int t = 0; t < ESS_N; t++) begin
       load_table(t, 0, READ_ENERGIES, t == 3 ? STAGE_WORDS : 0);
       expect_register(REG_TABLE_SELECT, ((32'(READ_ENERGIES + (t == 3 ? STAGE_WORDS : 0))) << 8) | 32'(t),
                       "TABLE_SELECT after a stage load");
     end
     for (int q = 0; q < THRESH_MACROS; q++) load_table(ESS_N + q, 0, THRESH_WORDS);
-    expect_register(REG_STATUS, 32'h1, "after the table load");
+    expect_register(REG_STATUS, 32'h7, "after the table load");
 
     // Tables 20 to 31 write nothing and set write_dropped
     for (int t = TABLES; t < 32; t++) begin
@@ -1296,7 +1304,7 @@
       for (int address = 0; address < READ_ENERGIES; address++) write_pair(GARBAGE);
       expect_register(REG_TABLE_SELECT, (32'(READ_ENERGIES) << 8) | 32'(t), "TABLE_SELECT on an empty table");
     end
-    expect_register(REG_STATUS, 32'h3, "writes to tables 20 to 31");
+    expect_register(REG_STATUS, 32'h7, "writes to tables 20 to 31");
     write_register(REG_STATUS, 32'h2);
     expect_register(REG_STATUS, 32'h1, "write_dropped cleared after the writes to tables 20 to 31");
 
@@ -1305,11 +1313,16 @@
     run_blocks(ESS_CASE_BLOCKS / 4, "register traffic");
     pause_and_drain("register traffic");
     check_counters("after register traffic");
+    expect_register(REG_ERROR_COUNT + 8'd3, 32'h0, "ERROR_COUNT3 after the dropped load of table 3");
     for (int t = 0; t < TABLES; t++)
-      if (expected_count[t] == 0)
+      if (t != 3 && expected_count[t] == 0)
         report_error($sformatf("ERROR_COUNT%0d has not counted, the register traffic is too short", t));
 
-    // Accepted table writes leave every counter as it is
+    // Accepted table writes leave every counter as it is. The corrupted
+    // word of table 3 now goes to its own address, so that the counter
+    // clears below see table 3 count.
+    for (int r = 0; r < STAGE_WORDS; r++)
+      if (stage_flip[3 * STAGE_WORDS + r] != '0) load_table(3, r, 1);
     for (int q = 0; q < THRESH_MACROS; q++) load_table(ESS_N + q, random_range(0, THRESH_WORDS - 3), 3);
     load_table(random_range(0, ESS_N - 1), ESS_E_LO, 2);
     expect_register(REG_STATUS, 32'h1, "table writes with the counters counted");
@@ -1459,6 +1472,238 @@
   endtask
 
   // ==========================================================================
+  //  Stage writes to word addresses 64 to 127
+  // ==========================================================================
+  // Windows of the vector blocks from a start that read one stage word
+  function automatic int stage_word_reads(int stage, int word, int start, longint blocks);
+    int energy;
+    int path [ESS_N];
+    int reads = 0;
+    for (longint b = 0; b < blocks; b++)
+      for (int k = 0; k < WINDOWS; k++) begin
+        window_path(label_image[vector_block(start, b) * WINDOWS + k][31:0], energy, path);
+        if (path[stage] == word) reads++;
+      end
+    return reads;
+  endfunction
+
+  task automatic test_address_drop();
+    int          aliased [3] = '{0, ESS_N - 2, ESS_N - 1};
+    int          thresh_reads [THRESH_WORDS];
+    int          slack_address [WINDOWS];
+    logic [31:0] words [WINDOWS];
+    logic [63:0] word;
+    int          busiest;
+    longint      target;
+
+    power_up();
+    wait_drained("after reset");
+    load_tables(0);
+
+    // Aliases of words that windows read, written while drained. Up to
+    // release 3.0 these writes landed 64 words lower. Stage 0 reads only
+    // words 16 to 23, and stages 14 and 15 read word 0 when their labels
+    // are 0 to the end. Even words get bad parity and odd words zero counts,
+    // so that a landed write shows in the counters or in the labels.
+    for (int r = ESS_E_LO; r < READ_ENERGIES; r++) begin
+      word = r % 2 == 0 ? load_word(0, r) ^ (64'h1 << (21 * (r % 3) + 20)) : 64'h0;
+      dropped_write(0, STAGE_WORDS + r, word, $sformatf("table 0 word %0d while drained", STAGE_WORDS + r));
+    end
+    dropped_write(ESS_N - 2, STAGE_WORDS, 64'h0, "table 14 word 64 while drained");
+    dropped_write(ESS_N - 1, STAGE_WORDS, load_word(ESS_N - 1, 0) ^ (64'h1 << 62),
+                  "table 15 word 64 while drained");
+    expect_register(REG_STATUS, 32'h1, "after the aliased writes while drained");
+
+    // Word 63 is the last one a stage table takes
+    select_table(ESS_N - 1, STAGE_WORDS - 1);
+    write_pair(load_word(ESS_N - 1, STAGE_WORDS - 1));
+    hold_write(ESS_N - 1, STAGE_WORDS - 1, load_word(ESS_N - 1, STAGE_WORDS - 1));
+    expect_register(REG_TABLE_SELECT, (32'(STAGE_WORDS) << 8) | 32'(ESS_N - 1), "table 15 after word 63");
+    expect_register(REG_STATUS, 32'h1, "table 15 word 63");
+    write_pair(GARBAGE);
+    expect_register(REG_TABLE_SELECT, (32'(STAGE_WORDS + 1) << 8) | 32'(ESS_N - 1), "table 15 after word 64");
+    expect_register(REG_STATUS, 32'h7, "table 15 word 64 after word 63");
+    write_register(REG_STATUS, 32'h2);
+
+    // Word 127 steps to word 0, which is taken again
+    select_table(ESS_N - 1, THRESH_WORDS - 1);
+    write_pair(GARBAGE);
+    expect_register(REG_TABLE_SELECT, 32'(ESS_N - 1), "table 15 after word 127");
+    expect_register(REG_STATUS, 32'h7, "table 15 word 127");
+    write_register(REG_STATUS, 32'h2);
+    write_pair(load_word(ESS_N - 1, 0));
+    expect_register(REG_TABLE_SELECT, 32'h100 | 32'(ESS_N - 1), "table 15 after the wrap");
+    expect_register(REG_STATUS, 32'h1, "table 15 word 0 after the wrap");
+
+    resume("aliased writes traffic");
+    receiver.mode = receiver.READY_ON;
+    run_blocks(40, "tables after the aliased writes");
+    pause_and_drain("aliased writes traffic");
+    expect_register(REG_STATUS, 32'h1, "aliased writes traffic");
+    check_counters("after the aliased writes");
+    for (int r = ESS_E_LO; r < READ_ENERGIES; r++)
+      if (stage_word_reads(0, r, receiver.start_block, blocks_delivered) == 0)
+        report_error($sformatf("no window read stage 0 word %0d, the traffic is too short", r));
+    foreach (aliased[i])
+      if (aliased[i] > 0 && stage_word_reads(aliased[i], 0, receiver.start_block, blocks_delivered) == 0)
+        report_error($sformatf("no window read stage %0d word 0, the traffic is too short", aliased[i]));
+
+    // Threshold tables take all 128 words. Each macro gets bad parity in a
+    // different busy word of 64 to 118, and in both slots of the unread
+    // words 119 to 127, so that its counter shows where the writes landed.
+    foreach (thresh_reads[a]) thresh_reads[a] = 0;
+    for (int b = 0; b < ESS_CASE_BLOCKS; b++) begin
+      for (int k = 0; k < WINDOWS; k++) words[k] = label_image[b * WINDOWS + k][31:0];
+      block_slacks(words, slack_address);
+      for (int k = 0; k < WINDOWS; k++) thresh_reads[slack_address[k]]++;
+    end
+    for (int q = 0; q < THRESH_MACROS; q++) begin
+      busiest = STAGE_WORDS;
+      for (int a = STAGE_WORDS + 1; a < ESS_THRESH_WORDS; a++)
+        if (thresh_reads[a] > thresh_reads[busiest]) busiest = a;
+      thresh_flip[q * THRESH_WORDS + busiest] = 64'h1 << (31 + 32 * (q % 2));
+      thresh_reads[busiest] = -1;
+      for (int a = ESS_THRESH_WORDS; a < THRESH_WORDS; a++)
+        thresh_flip[q * THRESH_WORDS + a] = (64'h1 << 31) | (64'h1 << 63);
+      load_table(ESS_N + q, STAGE_WORDS, STAGE_WORDS);
+      expect_register(REG_TABLE_SELECT, 32'(ESS_N + q), $sformatf("table %0d after words 64 to 127", ESS_N + q));
+    end
+    expect_register(REG_STATUS, 32'h1, "threshold words 64 to 127");
+
+    // Stage word 0 after the wrap, now with bad parity
+    stage_flip[(ESS_N - 1) * STAGE_WORDS] = 64'h1 << 20;
+    select_table(ESS_N - 1, THRESH_WORDS - 1);
+    write_pair(load_word(ESS_N - 1, 0));
+    write_register(REG_STATUS, 32'h2);
+    write_pair(load_word(ESS_N - 1, 0));
+    hold_write(ESS_N - 1, 0, load_word(ESS_N - 1, 0));
+    expect_register(REG_STATUS, 32'h1, "table 15 word 0 with bad parity after the wrap");
+
+    resume("threshold words traffic");
+    run_blocks(blocks_delivered + 40, "threshold words 64 to 127");
+    pause_and_drain("threshold words traffic");
+    check_counters("after threshold words 64 to 127");
+    for (int t = ESS_N - 1; t < TABLES; t++)
+      if (expected_count[t] == 0)
+        report_error($sformatf("ERROR_COUNT%0d has not counted, the traffic is too short", t));
+
+    // Only bit 1 of a STATUS write clears the drop bits, and it clears both
+    select_table(ESS_N - 1, STAGE_WORDS);
+    write_pair(GARBAGE);
+    expect_register(REG_STATUS, 32'h7, "both drop bits");
+    write_register(REG_STATUS, 32'h4);
+    expect_register(REG_STATUS, 32'h7, "after writing bit 2 alone");
+    write_register(REG_STATUS, 32'hffff_fffd);
+    expect_register(REG_STATUS, 32'h7, "after writing all but bit 1");
+    write_register(REG_STATUS, 32'h0);
+    expect_register(REG_STATUS, 32'h7, "after writing 0");
+    write_register(REG_STATUS, 32'h2);
+    expect_register(REG_STATUS, 32'h1, "after writing bit 1 alone");
+    dropped_write(random_range(0, ESS_N - 1), random_range(STAGE_WORDS, THRESH_WORDS - 1), GARBAGE,
+                  "stage word 64 to 127 while drained");
+    select_table(random_range(0, ESS_N - 1), random_range(STAGE_WORDS, THRESH_WORDS - 1));
+    write_pair(GARBAGE);
+    write_register(REG_STATUS, 32'h6);
+    expect_register(REG_STATUS, 32'h1, "after writing bits 1 and 2");
+
+    // address_dropped is set by nothing else, and adds to write_dropped
+    select_table(random_range(TABLES, 31), random_range(STAGE_WORDS, THRESH_WORDS - 1));
+    write_pair(GARBAGE);
+    write_register(REG_STATUS, 32'h4);
+    expect_register(REG_STATUS, 32'h3, "empty table write and a write of bit 2");
+    select_table(0, random_range(STAGE_WORDS, THRESH_WORDS - 1));
+    write_pair(64'h0);
+    expect_register(REG_STATUS, 32'h7, "stage word 64 to 127 after an empty table write");
+    write_register(REG_STATUS, 32'hffff_ffff);
+    expect_register(REG_STATUS, 32'h1, "after writing ones");
+    select_table(ESS_N - 2, STAGE_WORDS);
+    write_pair(64'h0);
+    select_table(random_range(TABLES, 31), 0);
+    write_pair(GARBAGE);
+    load_table(ESS_N + 1, random_range(STAGE_WORDS, THRESH_WORDS - 2), 2);
+    expect_register(REG_STATUS, 32'h7, "empty table and threshold writes after a stage word 64");
+    write_register(REG_STATUS, 32'h2);
+    expect_register(REG_STATUS, 32'h1, "cleared after the mixed writes");
+
+    // Not drained: dropped with both bits, and threshold words 64 to 127
+    // with write_dropped alone
+    resume("aliased writes while shaping");
+    framer.word_limit = -1;
+    framer.active = 1;
+    wait_core(200);
+    dropped_write(0, STAGE_WORDS + random_range(ESS_E_LO, READ_ENERGIES - 1), 64'h0,
+                  "table 0 alias while shaping");
+    dropped_write(ESS_N - 1, STAGE_WORDS, GARBAGE, "table 15 word 64 while shaping");
+    dropped_write(ESS_N + random_range(0, 3), random_range(STAGE_WORDS, THRESH_WORDS - 1), GARBAGE,
+                  "threshold word 64 to 127 while shaping");
+    dropped_write(random_range(1, ESS_N - 2), ESS_E_LO + random_range(0, 7), GARBAGE,
+                  "stage word below 64 while shaping");
+
+    receiver.mode = receiver.READY_OFF;
+    wait_core(300);
+    dropped_write(0, STAGE_WORDS + random_range(ESS_E_LO, READ_ENERGIES - 1), 64'h0,
+                  "table 0 alias during back-pressure");
+    dropped_write(ESS_N + 1, THRESH_WORDS - 1, GARBAGE, "threshold word 127 during back-pressure");
+
+    write_register(REG_CONTROL, 32'h1);
+    expect_register(REG_STATUS, 32'h0, "draining with out_ready low", 32'h1);
+    dropped_write(ESS_N - 2, STAGE_WORDS, 64'h0, "table 14 word 64 while draining");
+    receiver.mode = receiver.READY_ON;
+    wait_drained("after the aliased writes while draining");
+
+    write_register(REG_CONTROL, 32'h0);
+    dropped_write(ESS_N - 1, STAGE_WORDS, GARBAGE, "table 15 word 64 just after resume");
+
+    // A core reset keeps both bits. The request after it is raised in the
+    // first reg_clk cycle after the release.
+    framer.word_limit = -1;
+    framer.active = 1;
+    wait_core(random_range(50, 200));
+    select_table(0, STAGE_WORDS + random_range(ESS_E_LO, READ_ENERGIES - 1));
+    write_pair(64'h0);
+    expect_register(REG_STATUS, 32'h6, "aliased write before a core reset", 32'h6);
+    next_start_block = random_start();
+    core_reset(4);
+    fork
+      expect_in_ready("core reset with address_dropped set");
+      expect_register(REG_STATUS, 32'h6, "first access after a core reset", 32'h6);
+    join
+    run_blocks(12, "after a core reset with address_dropped set");
+    expect_register(REG_STATUS, 32'h6, "drop bits kept in traffic after a core reset", 32'h6);
+    write_register(REG_STATUS, 32'h2);
+    expect_register(REG_STATUS, 32'h0, "drop bits cleared after a core reset", 32'h6);
+
+    // Writes while the core is in reset
+    next_start_block = random_start();
+    assert_core_reset();
+    dropped_write(ESS_N - 1, STAGE_WORDS, GARBAGE, "table 15 word 64 in core reset");
+    dropped_write(0, STAGE_WORDS + ESS_E_LO, 64'h0, "table 0 word 80 in core reset");
+    release_core_reset(4);
+    expect_in_ready("core reset with aliased writes");
+
+    // A register reset alone clears both bits
+    framer.word_limit = -1;
+    framer.active = 1;
+    wait_core(random_range(50, 200));
+    select_table(ESS_N - 1, STAGE_WORDS);
+    write_pair(GARBAGE);
+    expect_register(REG_STATUS, 32'h6, "aliased write before a register reset", 32'h6);
+    register_reset(4);
+    expect_register(REG_STATUS, 32'h0, "first access after a register reset", 32'h6);
+    expect_register(REG_CONTROL, 32'h1, "CONTROL after a register reset");
+    wait_drained("after the register reset");
+    expect_register(REG_STATUS, 32'h1, "drained after the register reset");
+
+    // Labels and counters show the tables as loaded
+    resume("address drop end");
+    target = blocks_delivered + 40;
+    run_blocks(target, "tables after the writes while not drained");
+    pause_and_drain("address drop end");
+    expect_register(REG_STATUS, 32'h1, "address drop end");
+    check_counters("address drop end");
+  endtask
+
+  // ==========================================================================
   //  Run control
   // ==========================================================================
   real period_ns;
@@ -1544,6 +1789,7 @@
       "pause":             test_pause();
       "registers":         test_registers();
       "table_number":      test_table_number();
+      "address_drop":      test_address_drop();
       default:             report_error($sformatf("unknown test %s", name));
     endcase
 
