--- a/rtl/apc_cfg_bridge.sv
+++ b/rtl/apc_cfg_bridge.sv
@@ -20,6 +20,7 @@
 
   // CONTROL (clk_core from here on)
   output logic                                 enable,
+  output logic                                 halt,
   output logic                                 stop,
   input  logic [PORTS-1:0]                     port_idle,
 
@@ -179,7 +180,7 @@
       EXECUTE: begin
         if (control_register) begin
           state_next = RESPOND;
-          read_data_next = {31'd0, enable};
+          read_data_next = {30'd0, halt, enable};
         end else if (status_register) begin
           state_next = RESPOND;
           read_data_next = {31'd0, stop};
@@ -257,8 +258,10 @@
   always_ff @(posedge clk_core) begin
     if (!core_reset_n) begin
       enable <= 1'b0;
+      halt <= 1'b0;
     end else if ((state == EXECUTE) & control_register & write) begin
       enable <= write_data[0];
+      halt <= write_data[1];
     end
   end
 
--- a/rtl/apc_port.sv
+++ b/rtl/apc_port.sv
@@ -18,6 +18,7 @@
 
   // CONTROL
   input  logic                                 enable,          // control bit 0
+  input  logic                                 halt,            // control bit 1
   input  logic                                 stop,            // position clear under way
   output logic                                 idle,            // stages 0 to 3 empty
 
@@ -106,6 +107,8 @@
   logic              wants_bank;
   logic [27:0]       product;
   logic              oversize;
+  logic              disabled;
+  logic              halted;
   (* keep *)
   logic              disabled_reject;
   logic              other_reject;
@@ -253,15 +256,17 @@
   assign oversize = product[27:SCALED_WIDTH] != '0;
   assign s2_bank = s2_lookup.underlying[6:5];
 
-  // Disabled reject and reason bit 0 stay separate nets, so that a new-order halt can be added to them. The
-  // disabled reject comes from the port's own inverter, which every verdict use of the enable bit reads.
+  // A halted new order is rejected as disabled, and reason bit 0 turns that code into the halted one. The
+  // port's own inverter of the enable bit stays; the halt joins its output.
   apc_net_inv u_disabled (
     .a (enable),
-    .y (disabled_reject)
+    .y (disabled)
   );
+  assign halted = halt & (s2_order.opcode == OP_NEW);
+  assign disabled_reject = disabled | halted;
   assign other_reject = s2_order.malformed | ~s2_lookup.valid | oversize;
   assign local_reject = disabled_reject | other_reject;
-  assign reason_bit0 = ~disabled_reject & ~s2_order.malformed & s2_lookup.valid & oversize;
+  assign reason_bit0 = halted | (~disabled_reject & ~s2_order.malformed & s2_lookup.valid & oversize);
 
   // An oversize event waits for a credit like an accepted one, which keeps the product off the stall path.
   // The credit request reads the enable bit itself rather than the disabled reject, so that a gate added to
--- a/rtl/apc_top.sv
+++ b/rtl/apc_top.sv
@@ -60,6 +60,7 @@
 
   // CONTROL AND MAP BUS
   logic                                        enable;
+  logic                                        halt;
   logic                                        stop;
   logic [PORTS-1:0]                            port_idle;
   logic [PORTS-1:0]                            map_request;
@@ -155,6 +156,7 @@
     .access_response   (access_response),
     .access_read_data  (access_read_data),
     .enable            (enable),
+    .halt              (halt),
     .stop              (stop),
     .port_idle         (port_idle),
     .map_request       (map_request),
@@ -188,6 +190,7 @@
       .vd_valid       (vd_valid[p]),
       .vd_data        (vd_data[p]),
       .enable         (enable),
+      .halt           (halt),
       .stop           (stop),
       .idle           (port_idle[p]),
       .map_request    (map_request[p]),
