Release 3.1, model: the table write rule with address_dropped

ess::table_write now gives the release 3.1 outcome: a stage table write to
word address 64 to 127 is dropped and sets write_dropped and
address_dropped, drained or not. The self-test checks every table number and
word address in every state, and the address-alias fault applies the rule
of releases 1.1 to 3.0, which must fail it. Applied by make to a copy of the
compact derivative's sources.

--- a/model/ess.tcl
+++ b/model/ess.tcl
@@ -409,7 +409,7 @@
     variable n
     variable e_lo
     switch -- $fault {
-        "" - round-after - silent-drop {
+        "" - round-after - silent-drop - address-alias {
         }
         perturb-stage {
             # C2 of the last-but-one stage at r = 1 is exact, so one more
@@ -715,10 +715,12 @@
 
 # Outcome of a TABLE_DATA_HIGH write, from TABLE_SELECT and the state seen
 # in reg_clk. Returns a dict: written ({stage p}, {threshold q} or empty),
-# word (the address written), write_dropped (1 when the write sets it) and
-# next (the word address after the step). The silent-drop fault gives the
-# release 1.0 rule, under which a drained write to a table number that
-# names no table leaves write_dropped alone.
+# word (the address written), write_dropped and address_dropped (1 when the
+# write sets them) and next (the word address after the step). The rule is
+# that of release 3.1, in which a stage write to word 64 to 127 is dropped.
+# The address-alias fault gives the rule of releases 1.1 to 3.0, which
+# write such a word at its address less 64, and the silent-drop fault that
+# of release 1.0 as well.
 proc ess::table_write {width table address pause drained pending {fault ""}} {
     variable thresh_rows
     if {$table < 0 || $table > 31 || $address < 0 || $address >= $thresh_rows} {
@@ -730,7 +732,10 @@
     # Table map
     set written {}
     set word {}
-    if {$table < $width} {
+    set address_dropped 0
+    if {$table < $width && $address >= 64 && $fault ni {silent-drop address-alias}} {
+        set address_dropped 1
+    } elseif {$table < $width} {
         set written [list stage $table]
         set word [expr {$address & 63}]
     } elseif {$table >= 16 && $table < 20} {
@@ -739,10 +744,10 @@
     }
 
     if {$accepted && $written ne {}} {
-        return [dict create written $written word $word write_dropped 0 next $next]
+        return [dict create written $written word $word write_dropped 0 address_dropped 0 next $next]
     }
-    set dropped [expr {$accepted && $fault eq "silent-drop" ? 0 : 1}]
-    return [dict create written {} word {} write_dropped $dropped next $next]
+    set dropped [expr {$accepted && !$address_dropped && $fault eq "silent-drop" ? 0 : 1}]
+    return [dict create written {} word {} write_dropped $dropped address_dropped $address_dropped next $next]
 }
 
 # ======================================================================
--- a/model/selftest.tcl
+++ b/model/selftest.tcl
@@ -114,9 +114,11 @@
                     set outcome [ess::table_write 16 $table $address $pause $drained $pending $fault]
 
                     # Expected outcome
-                    set expected [dict create written {} word {} write_dropped 1 \
+                    set expected [dict create written {} word {} write_dropped 1 address_dropped 0 \
                                       next [expr {($address + 1) % 128}]]
-                    if {$state eq {1 1 0} && $kind eq "stage"} {
+                    if {$kind eq "stage" && $address >= 64} {
+                        dict set expected address_dropped 1
+                    } elseif {$state eq {1 1 0} && $kind eq "stage"} {
                         dict set expected written [list stage $table]
                         dict set expected word [expr {$address % 64}]
                         dict set expected write_dropped 0
@@ -126,7 +128,7 @@
                         dict set expected write_dropped 0
                     }
 
-                    foreach key {written word write_dropped next} {
+                    foreach key {written word write_dropped address_dropped next} {
                         if {[dict get $outcome $key] ne [dict get $expected $key]} {
                             lappend failures "table $table word $address, pause $pause drained\
                                 $drained pending $pending: $key is \"[dict get $outcome $key]\",\
