Base change for change 2 of the B stepping (the new-order halt), for the next
build of the base. Apply to a copy of the repository with patch -p1.

- rtl/apc_net_inv.sv, rtl/apc_port.sv: each port's disabled reject comes from
  an inverter of its own (a kept module, so synthesis neither merges the eight
  ports' inverters nor folds one into its loads), every use of the enable bit
  in the port reads it (wants_bank too), and both it and reason bit 0 are kept
  nets. No change of function.
- designs/apc_top.json, designs/apc_bank.json: the new source in the file
  lists.
- flow/apc_top/spares.tcl: an AND3x1 and a second OR2x2 in every spare group.

--- a/rtl/apc_port.sv
+++ b/rtl/apc_port.sv
@@ -106,9 +106,11 @@
   logic              wants_bank;
   logic [27:0]       product;
   logic              oversize;
+  (* keep *)
   logic              disabled_reject;
   logic              other_reject;
   logic              local_reject;
+  (* keep *)
   logic              reason_bit0;
 
   // STAGE 3
@@ -251,14 +253,18 @@
   assign oversize = product[27:SCALED_WIDTH] != '0;
   assign s2_bank = s2_lookup.underlying[6:5];
 
-  // Disabled reject and reason bit 0 stay separate nets, so that a new-order halt can be added to them.
-  assign disabled_reject = ~enable;
+  // Disabled reject and reason bit 0 stay separate nets, so that a new-order halt can be added to them. The
+  // disabled reject comes from the port's own inverter, and every use of the enable bit in the port reads it.
+  apc_net_inv u_disabled (
+    .a (enable),
+    .y (disabled_reject)
+  );
   assign other_reject = s2_order.malformed | ~s2_lookup.valid | oversize;
   assign local_reject = disabled_reject | other_reject;
   assign reason_bit0 = ~disabled_reject & ~s2_order.malformed & s2_lookup.valid & oversize;
 
   // An oversize event waits for a credit like an accepted one, which keeps the product off the stall path.
-  assign wants_bank = enable & s2_lookup.valid & ~s2_order.malformed;
+  assign wants_bank = ~disabled_reject & s2_lookup.valid & ~s2_order.malformed;
   assign s3_hold = reject_valid & ~reject_grant;
   assign s2_go = s2_valid & ~s3_hold & (~wants_bank | credit_ok[s2_bank]);
   assign s2_free = ~s2_valid | s2_go;
--- a/rtl/apc_net_inv.sv
+++ b/rtl/apc_net_inv.sv
@@ -0,0 +1,11 @@
+// Inverter that stays a cell of its own through synthesis, so that each instance drives a net of its own: equal
+// inverters of several instances are not merged, and none is folded into the logic that it feeds.
+(* keep_hierarchy *)
+module apc_net_inv (
+  input  logic a,
+  output logic y
+);
+
+  assign y = ~a;
+
+endmodule
--- a/flow/apc_top/spares.tcl
+++ b/flow/apc_top/spares.tcl
@@ -1,14 +1,20 @@
 # SPARE GROUPS
-# Each group holds two scan flops, sixteen gates and a BUFx4 with their inputs
+# Each group holds two scan flops, eighteen gates and a BUFx4 with their inputs
 # on one tie cell, for metal-only changes. The BUFx4 is there to drive the
-# halt net of the B stepping down the west strip. Groups sit on a grid of at
-# most 35 um over the top's own rows (the west strip and the strip above bank
-# 0), so that every logic cell is within 25 um of one, and the grid is refined
-# until the spares reach the share below. Flops join the clk_core tree and
-# scan chains, gates are dont_touch and are legalized by detailed placement.
+# halt net of the B stepping down the west strip. The AND3 and the second OR2
+# let one group give a port its part of that change in three gates: the AND3
+# of the true halt net and the inverted outputs (QN) of the stage 2 opcode
+# register, one OR2 into the port's disabled reject and one into its reason
+# bit 0. They come last in the list, so the other gates keep their names.
+# Groups sit on a grid of at most 35 um over the top's own rows (the west strip
+# and the strip above bank 0), so that every logic cell is within 25 um of one,
+# and the grid is refined until the spares reach the share below. Flops join
+# the clk_core tree and scan chains, gates are dont_touch and are legalized by
+# detailed placement.
 set spare_gates {
   NAND2x1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NOR2x1 NOR3x1 AOI21x1
-  AOI21x1 OAI21x1 OAI21x1 AND2x2 OR2x2 INVx1 INVx1 BUFx2 BUFx4
+  AOI21x1 OAI21x1 OAI21x1 AND2x2 OR2x2 INVx1 INVx1 BUFx2 BUFx4 AND3x1
+  OR2x2
 }
 set spare_vt L
 set spare_flop SDFHx1
--- a/designs/apc_top.json
+++ b/designs/apc_top.json
@@ -17,6 +17,7 @@
     "rtl/apc_reset_sync.sv",
     "rtl/apc_port_fifo.sv",
     "rtl/apc_port_verdict.sv",
+    "rtl/apc_net_inv.sv",
     "rtl/apc_port.sv",
     "rtl/apc_axi_slave.sv",
     "rtl/apc_cfg_bridge.sv",
--- a/designs/apc_bank.json
+++ b/designs/apc_bank.json
@@ -34,6 +34,7 @@
       "rtl/apc_reset_sync.sv",
       "rtl/apc_port_fifo.sv",
       "rtl/apc_port_verdict.sv",
+      "rtl/apc_net_inv.sv",
       "rtl/apc_port.sv",
       "rtl/apc_axi_slave.sv",
       "rtl/apc_cfg_bridge.sv",
