diff -ru a/constraints/1125/rdr_bank.sdc b/constraints/1125/rdr_bank.sdc
--- a/constraints/1125/rdr_bank.sdc
+++ b/constraints/1125/rdr_bank.sdc
@@ -63,7 +63,7 @@
 set responses [get_ports {inst_rsp_* perm_rsp_*}]
 set_output_delay {*}$outside -max $budget $responses
 set_output_delay {*}$outside -min 0 $responses
-# Reason codes end at 12, so perm_rsp_reason[4] is tied low and has no path.
+# Reason codes end at 13, so perm_rsp_reason[4] is tied low and has no path.
 set_case_analysis 0 [get_ports {perm_rsp_reason[4]}]
 
 # scan chains
diff -ru a/constraints/1125/rdr_func.sdc b/constraints/1125/rdr_func.sdc
--- a/constraints/1125/rdr_func.sdc
+++ b/constraints/1125/rdr_func.sdc
@@ -53,7 +53,7 @@
 set_false_path -hold -to [get_ports scan_out*]
 
 # bank outputs
-# reason codes stop at 12, so every bank drives perm_rsp_reason[4] low and
+# reason codes stop at 13, so every bank drives perm_rsp_reason[4] low and
 # its view has no arc to time the station register behind it
 set_case_analysis 0 [get_pins u_bank_*/perm_rsp_reason[4]]
 
diff -ru a/constraints/1125/rdr_shift.sdc b/constraints/1125/rdr_shift.sdc
--- a/constraints/1125/rdr_shift.sdc
+++ b/constraints/1125/rdr_shift.sdc
@@ -50,7 +50,7 @@
 set_false_path -hold -to [get_ports {hdr_* verdict_* apb_*} -filter "direction == output"]
 
 # bank outputs
-# reason codes stop at 12, so every bank drives perm_rsp_reason[4] low and
+# reason codes stop at 13, so every bank drives perm_rsp_reason[4] low and
 # its view has no arc to time the station register behind it
 set_case_analysis 0 [get_pins u_bank_*/perm_rsp_reason[4]]
 
