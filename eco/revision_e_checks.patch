--- a/scripts/check_floorplan.py
+++ b/scripts/check_floorplan.py
@@ -35,7 +35,7 @@
 ]
 SPARE_TIE_ROLE = "tielo"
 REVISION_BITS = 4
-REVISION = 4  # revision D
+REVISION = 5  # revision E
 REVISION_HIGH = ("u_revision.g_bit[{}].u_tie_high", "TIEHIx1_ASAP7_75t_L", "H")
 REVISION_LOW = ("u_revision.g_bit[{}].u_tie_low", "TIELOx1_ASAP7_75t_L", "L")
 
--- a/scripts/signoff/mbist_netlist.py
+++ b/scripts/signoff/mbist_netlist.py
@@ -7,7 +7,7 @@
 import netlist_sim
 from common import CheckError, detail, main, need_file, work_dir
 
-REVISION = 4
+REVISION = 5
 IDCODE = REVISION << 28 | 0x5043001
 CYCLE_LIMIT = 50000
 
--- a/scripts/signoff/xcheck.py
+++ b/scripts/signoff/xcheck.py
@@ -20,7 +20,7 @@
 SCENARIOS = ("running_spaced", "running_trst_first", "running_rst_first", "parked_trst_first", "parked_rst_first")
 
 # The reads of ID and VERSION in the traffic
-RESPONSES = ["50494d43", "00040006"]
+RESPONSES = ["50494d43", "00050006"]
 
 # Enough to cover the clear sweep after rst_n, the traffic and a whole TAP data scan.
 MINIMUM_CLK_CHECKS = 2000
