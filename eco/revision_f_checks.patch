--- a/scripts/check_floorplan.py
+++ b/scripts/check_floorplan.py
@@ -38,10 +38,23 @@
 ]
 SPARE_TIE_ROLE = "tielo"
 REVISION_BITS = 4
-REVISION = 4  # revision D
+REVISION = 6  # revision F
 REVISION_HIGH = ("u_revision.g_bit[{}].u_tie_high", "TIEHIx1_ASAP7_75t_L", "H")
 REVISION_LOW = ("u_revision.g_bit[{}].u_tie_low", "TIELOx1_ASAP7_75t_L", "L")
 
+# Spares taken by the metal ECO, by level: each taken input with its net and the output with its new net. An input
+# given as None must be on an existing signal net of the block, neither a tie net nor open. Every other pin of the
+# group stays tied.
+TAKEN_SPARES = {
+    "pimc": {
+        "spare_c3_r2_nor2_0": ({"A": None, "B": None}, ("Y", "peak_clear")),
+        "spare_c4_r2_inv_0": ({"A": "peak_clear"}, ("Y", "peak_clear_n")),
+        "spare_c4_r2_nor2_0": ({"A": None, "B": "peak_clear"}, ("Y", "peak_reset_n")),
+        "spare_c4_r2_inv_1": ({"A": "peak_reset_n"}, ("Y", "peak_reset")),
+        "spare_c4_r2_ao22": ({"A1": None, "A2": "peak_clear_n"}, ("Y", "peak_term")),
+    },
+}
+
 
 # SETTINGS
 def read_settings(path, level="pimc"):
@@ -205,7 +218,8 @@
     design["pins"] = {}
     for statement in def_statements(text, "PINS"):
         name = unescape(statement[1])
-        pin = {"layer": None, "x": None, "y": None, "box": None, "special": "SPECIAL" in statement}
+        pin = {"layer": None, "x": None, "y": None, "box": None, "special": "SPECIAL" in statement,
+               "direction": statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else None}
         shape = None
         for i, token in enumerate(statement):
             if token == "LAYER":
@@ -749,7 +763,7 @@
     return None
 
 
-def check_spares(check, design, masters, settings, core, macros):
+def check_spares(check, design, masters, settings, core, macros, taken):
     groups = spare_groups(design, settings)
     components = design["components"]
     tiles = tile_grid(core, settings)
@@ -832,7 +846,8 @@
     worst = check_reach(check, design, settings, centres, row_height)
     print(f"{len(groups)} spare groups, {len(places)} of {len(tiles)} tiles with a free place, "
           f"row sites at most {worst:.1f} um from a group")
-    check_spare_ties(check, design, masters, settings, groups)
+    check_spare_ties(check, design, masters, settings, groups, taken)
+    check_taken_spares(check, design, masters, groups, taken)
 
 
 def check_reach(check, design, settings, centres, row_height):
@@ -889,7 +904,8 @@
     return farthest
 
 
-def check_spare_ties(check, design, masters, settings, groups):
+# A taken spare's listed inputs and its output are left to the taken rule, and its other inputs stay tied.
+def check_spare_ties(check, design, masters, settings, groups, taken):
     pin_net = net_of_pins(design)
     components = design["components"]
     for key, roles in sorted(groups.items()):
@@ -897,11 +913,13 @@
         tie = roles.get(SPARE_TIE_ROLE)
         tie_net = pin_net.get((tie, "L")) if tie else None
         cells = [cell for role, cell in sorted(roles.items()) if role != SPARE_TIE_ROLE]
-        inputs = {(cell, pin) for cell in cells for pin in signal_pins(masters[components[cell]["master"]], "INPUT")}
+        taken_pins = {(cell, pin) for cell in cells if cell in taken for pin in taken[cell][0]}
+        inputs = {(cell, pin) for cell in cells for pin in signal_pins(masters[components[cell]["master"]], "INPUT")
+                  if (cell, pin) not in taken_pins}
 
         untied = sorted((cell, pin) for cell, pin in inputs if tie_net is None or pin_net.get((cell, pin)) != tie_net)
         foreign = sorted(f"{instance}/{pin}" for instance, pin in design["nets"].get(tie_net, [])
-                         if (instance, pin) != (tie, "L") and (instance, pin) not in inputs)
+                         if (instance, pin) != (tie, "L") and (instance, pin) not in inputs | taken_pins)
         problems = []
         if tie_net is None:
             problems.append("no tie cell driving a net")
@@ -915,6 +933,8 @@
 
         loaded = []
         for cell in cells:
+            if cell in taken:
+                continue
             for pin in signal_pins(masters[components[cell]["master"]], "OUTPUT"):
                 net = pin_net.get((cell, pin))
                 others = [f"{i}/{p}" for i, p in design["nets"].get(net, []) if (i, p) != (cell, pin)]
@@ -923,6 +943,55 @@
         check.expect(not loaded, f"spare_output/{name}", ", ".join(loaded[:3]))
 
 
+# TAKEN SPARES
+def check_taken_spares(check, design, masters, groups, taken):
+    pin_net = net_of_pins(design)
+    components = design["components"]
+    tie_nets = {pin_net.get((roles[SPARE_TIE_ROLE], "L")) for roles in groups.values() if SPARE_TIE_ROLE in roles}
+    tie_nets.discard(None)
+
+    def drivers(net):
+        found = []
+        for instance, pin in design["nets"].get(net, []):
+            if instance == "PIN":
+                if design["pins"].get(pin, {}).get("direction") in ("INPUT", "INOUT"):
+                    found.append(f"port {pin}")
+            elif instance in components:
+                direction = masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction")
+                if direction in ("OUTPUT", "INOUT"):
+                    found.append(f"{instance}/{pin}")
+        return found
+
+    count = 0
+    for cell, (inputs, (output_pin, output_net)) in sorted(taken.items()):
+        problems = []
+        if cell not in components:
+            check.expect(False, f"spare_taken/{cell}", "no such cell")
+            continue
+        for pin, wanted in sorted(inputs.items()):
+            net = pin_net.get((cell, pin))
+            if net is None:
+                problems.append(f"{pin} on no net")
+            elif wanted is not None and net != wanted:
+                problems.append(f"{pin} on {net}, wanted {wanted}")
+            elif net in tie_nets:
+                problems.append(f"{pin} on tie net {net}")
+            elif not drivers(net):
+                problems.append(f"{pin} on {net}, which has no driver")
+
+        net = pin_net.get((cell, output_pin))
+        loads = [(i, p) for i, p in design["nets"].get(net, []) if (i, p) != (cell, output_pin)]
+        if net != output_net:
+            problems.append(f"{output_pin} on {net or 'no net'}, wanted {output_net}")
+        elif len(drivers(net)) != 1:
+            problems.append(f"{output_pin} on {net}, which has drivers {', '.join(drivers(net)[:3])}")
+        elif not loads:
+            problems.append(f"{output_pin} on {net}, which has no load")
+        check.expect(not problems, f"spare_taken/{cell}", ", ".join(problems))
+        count += not problems
+    print(f"taken spares: {count}")
+
+
 def net_of_pins(design):
     if "pin_net" not in design:
         design["pin_net"] = {(instance, pin): net for net, connections in design["nets"].items()
@@ -1203,7 +1272,7 @@
     check_pin_plan(check, design, settings)
     check_layers(check, design, settings)
     check_chains(check, design, settings, chains_path)
-    check_spares(check, design, masters, settings, core, macros)
+    check_spares(check, design, masters, settings, core, macros, TAKEN_SPARES.get(args.level, {}))
     check_revision(check, design, masters, settings, args.level)
 
     for miss in check.misses:
--- a/scripts/signoff/mbist_netlist.py
+++ b/scripts/signoff/mbist_netlist.py
@@ -7,7 +7,7 @@
 import netlist_sim
 from common import CheckError, detail, main, need_file, work_dir
 
-REVISION = 4
+REVISION = 6
 IDCODE = REVISION << 28 | 0x5043001
 CYCLE_LIMIT = 50000
 
--- a/scripts/signoff/xcheck.py
+++ b/scripts/signoff/xcheck.py
@@ -20,7 +20,7 @@
 SCENARIOS = ("running_spaced", "running_trst_first", "running_rst_first", "parked_trst_first", "parked_rst_first")
 
 # The reads of ID and VERSION in the traffic
-RESPONSES = ["50494d43", "00040006"]
+RESPONSES = ["50494d43", "00060006"]
 
 # Enough to cover the clear sweep after rst_n, the traffic and a whole TAP data scan.
 MINIMUM_CLK_CHECKS = 2000
