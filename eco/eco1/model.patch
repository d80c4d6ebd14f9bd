Release 1.1, model: the table write rule, with write_dropped for table numbers 20 to 31

ess::table_write gives the outcome of a TABLE_DATA_HIGH write from the table
number, the word address and the pause, drained and resume state. A write
whose table number names no table is dropped and sets STATUS.write_dropped,
whether the shaper is drained or not. The self-test checks every table number
in every state against the table map, and the silent-drop fault applies the
release 1.0 rule. Applied to a copy of the release 1.0 model.

--- a/model/ess.tcl
+++ b/model/ess.tcl
@@ -409,7 +409,7 @@
     variable n
     variable e_lo
     switch -- $fault {
-        "" - round-after {
+        "" - round-after - silent-drop {
         }
         perturb-stage {
             # C2 of the last-but-one stage at r = 1 is exact, so one more
@@ -710,6 +710,42 @@
 }
 
 # ======================================================================
+# Table writes
+# ======================================================================
+
+# Outcome of a TABLE_DATA_HIGH write, from TABLE_SELECT and the state seen
+# in reg_clk. Returns a dict: written ({stage p}, {threshold q} or empty),
+# word (the address written), write_dropped (1 when the write sets it) and
+# next (the word address after the step). The silent-drop fault gives the
+# release 1.0 rule, under which a drained write to a table number that
+# names no table leaves write_dropped alone.
+proc ess::table_write {width table address pause drained pending {fault ""}} {
+    variable thresh_rows
+    if {$table < 0 || $table > 31 || $address < 0 || $address >= $thresh_rows} {
+        error "table write: table $table word $address is outside TABLE_SELECT"
+    }
+    set next [expr {($address + 1) % $thresh_rows}]
+    set accepted [expr {$pause && $drained && !$pending}]
+
+    # Table map
+    set written {}
+    set word {}
+    if {$table < $width} {
+        set written [list stage $table]
+        set word [expr {$address & 63}]
+    } elseif {$table >= 16 && $table < 20} {
+        set written [list threshold [expr {$table - 16}]]
+        set word $address
+    }
+
+    if {$accepted && $written ne {}} {
+        return [dict create written $written word $word write_dropped 0 next $next]
+    }
+    set dropped [expr {$accepted && $fault eq "silent-drop" ? 0 : 1}]
+    return [dict create written {} word {} write_dropped $dropped next $next]
+}
+
+# ======================================================================
 # Structural checks
 # ======================================================================
 
--- a/model/selftest.tcl
+++ b/model/selftest.tcl
@@ -93,12 +93,64 @@
 }
 
 # ======================================================================
+# Table writes
+# ======================================================================
+
+# Table map and word addresses of the interface description, n = 16
+set table_map {0 15 stage 16 19 threshold 20 31 none}
+set addresses {0 1 63 64 127}
+set drained_states {{1 1 0}}
+set other_states {{0 0 0} {0 0 1} {0 1 0} {0 1 1} {1 0 0} {1 0 1} {1 1 1}}
+
+# Checks every table number in each {pause drained pending} state given
+proc table_writes {states} {
+    global table_map addresses fault
+    set failures {}
+    foreach {first last kind} $table_map {
+        for {set table $first} {$table <= $last} {incr table} {
+            foreach address $addresses {
+                foreach state $states {
+                    lassign $state pause drained pending
+                    set outcome [ess::table_write 16 $table $address $pause $drained $pending $fault]
+
+                    # Expected outcome
+                    set expected [dict create written {} word {} write_dropped 1 \
+                                      next [expr {($address + 1) % 128}]]
+                    if {$state eq {1 1 0} && $kind eq "stage"} {
+                        dict set expected written [list stage $table]
+                        dict set expected word [expr {$address % 64}]
+                        dict set expected write_dropped 0
+                    } elseif {$state eq {1 1 0} && $kind eq "threshold"} {
+                        dict set expected written [list threshold [expr {$table - 16}]]
+                        dict set expected word $address
+                        dict set expected write_dropped 0
+                    }
+
+                    foreach key {written word write_dropped next} {
+                        if {[dict get $outcome $key] ne [dict get $expected $key]} {
+                            lappend failures "table $table word $address, pause $pause drained\
+                                $drained pending $pending: $key is \"[dict get $outcome $key]\",\
+                                expected \"[dict get $expected $key]\""
+                        }
+                    }
+                }
+            }
+        }
+    }
+    return $failures
+}
+
+# ======================================================================
 # Main
 # ======================================================================
 
 puts "selftest: seed $seed, fault [expr {$fault eq {} ? {none} : $fault}]"
 set start [clock milliseconds]
 
+puts "table writes"
+report "n=16 table writes while drained, tables 0 to 31" [table_writes $drained_states]
+report "n=16 table writes while not drained, tables 0 to 31" [table_writes $other_states]
+
 foreach width [dict get $options -widths] {
     set blocks [expr {$width == 16 ? [dict get $options -blocks] : [dict get $options -others]}]
     puts "n = $width"
