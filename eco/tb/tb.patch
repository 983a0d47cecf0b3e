--- a/tb/apc_ref_model.sv
+++ b/tb/apc_ref_model.sv
@@ -30,6 +30,19 @@
   localparam logic [3:0] REASON_OVERSIZE = 4'd9;
   localparam logic [3:0] REASON_MALFORMED = 4'd10;
   localparam logic [3:0] REASON_DISABLED = 4'd12;
+  localparam logic [3:0] REASON_HALTED = 4'd13;
+
+  // REVISION
+  // The B stepping clamps open quantity instead of rejecting an underflow and adds the
+  // new-order halt (control bit 1). The bench selects it with +revision=b.
+  bit revision_b = 0;
+
+  function automatic void read_revision();
+    string name;
+    if ($value$plusargs("revision=%s", name)) begin
+      revision_b = name == "b" || name == "B";
+    end
+  endfunction
 
   // AXI RESPONSES
   localparam logic [1:0] RESP_OKAY = 2'b00;
@@ -197,8 +210,14 @@
                      verdict[31:25]);
   endfunction
 
+  // CONTROL REGISTER
+  // The value that a control write leaves, as read back. Bit 2 starts the clear and reads 0.
+  function automatic logic [31:0] control_value(logic [31:0] written);
+    return {30'd0, revision_b & written[1], written[0]};
+  endfunction
+
   // PORT CHECKS
-  function automatic port_result_t port_check(bit enable, logic [31:0] map_entry, logic [63:0] data);
+  function automatic port_result_t port_check(logic [31:0] control, logic [31:0] map_entry, logic [63:0] data);
     port_result_t result;
     longint scaled;
     int underlying;
@@ -208,7 +227,9 @@
     result.bank = 0;
     result.record = -1;
     result.scaled = scaled;
-    if (!enable) begin
+    if (revision_b && control[1] && event_opcode(data) == OP_NEW) begin
+      result.reason = REASON_HALTED;
+    end else if (!control[0]) begin
       result.reason = REASON_DISABLED;
     end else if (event_opcode(data) == OP_RESERVED || data[63:47] != '0) begin
       result.reason = REASON_MALFORMED;
@@ -232,6 +253,7 @@
     longint buy_quantity;
     longint sell_quantity;
     longint new_position;
+    bit underflow;
     buy_quantity = side ? 0 : scaled;
     sell_quantity = side ? scaled : 0;
     result.accepted = 0;
@@ -253,14 +275,15 @@
       end
       OP_CANCEL, OP_FILL: begin
         new_position = r.position + buy_quantity - sell_quantity;
-        if (buy_quantity > r.open_buy || sell_quantity > r.open_sell) begin
+        underflow = buy_quantity > r.open_buy || sell_quantity > r.open_sell;
+        if (underflow && !revision_b) begin
           result.reason = REASON_OPEN_UNDERFLOW;
         end else if (opcode == OP_FILL && (new_position > POSITION_MAX || new_position < POSITION_MIN)) begin
           result.reason = REASON_POSITION_OVERFLOW;
         end else begin
           result.accepted = 1;
-          result.booked.open_buy = r.open_buy - buy_quantity;
-          result.booked.open_sell = r.open_sell - sell_quantity;
+          result.booked.open_buy = buy_quantity > r.open_buy ? 0 : r.open_buy - buy_quantity;
+          result.booked.open_sell = sell_quantity > r.open_sell ? 0 : r.open_sell - sell_quantity;
           if (opcode == OP_FILL) begin
             result.booked.position = new_position;
           end
@@ -338,6 +361,7 @@
   // start undefined.
   class apc_model;
     bit enable;
+    bit halt;
     logic [31:0] map_entry[PORTS * INSTRUMENTS];
     bit map_known[PORTS * INSTRUMENTS];
     record_t record[RECORDS];
@@ -363,6 +387,10 @@
       reset_core();
     endfunction
 
+    function automatic logic [31:0] control_word();
+      return {30'd0, halt, enable};
+    endfunction
+
     function automatic logic [31:0] map_of(int port, int instrument);
       return map_entry[port * INSTRUMENTS + instrument];
     endfunction
@@ -379,6 +407,7 @@
     // Core reset keeps the SRAMs and zeroes control, counters and staging.
     function automatic void reset_core();
       enable = 0;
+      halt = 0;
       foreach (staging[i]) begin
         staging[i] = '0;
       end
--- a/tb/apc_scoreboard.sv
+++ b/tb/apc_scoreboard.sv
@@ -261,6 +261,7 @@
         counter_ops[i].push_back(operation);
       end
       model.enable = 0;
+      model.halt = 0;
       foreach (model.staging[i]) begin
         model.staging[i] = '0;
       end
@@ -366,16 +367,17 @@
             end
             version.start = access.start;
             version.finish = access.finish;
-            version.value = {31'd0, access.wdata[0]};
+            version.value = control_value(access.wdata);
             control_versions.push_back(version);
-            model.enable = access.wdata[0];
+            model.enable = version.value[0];
+            model.halt = version.value[1];
             if (access.wdata[2] && !clear_running) begin
               clear_running = 1;
               phase_clears.push_back(access.finish);
             end
-          end else if (access.rdata != {31'd0, model.enable}) begin
+          end else if (access.rdata != model.control_word()) begin
             fail($sformatf("AXI %s: control reads %08h, expected %08h", access_text(access), access.rdata,
-                           {31'd0, model.enable}));
+                           model.control_word()));
           end
         end
         REGION_STATUS: begin
@@ -503,8 +505,9 @@
         for (int m = map_high; m >= map_low; m--) begin
           map_unknown = m < 0;
           map_value = map_unknown ? 32'h0 : map_versions[map_key][m].value;
-          candidate = port_check(control_versions[c].value[0], map_value, entry.data);
-          if (map_unknown && candidate.reason != REASON_DISABLED && candidate.reason != REASON_MALFORMED) begin
+          candidate = port_check(control_versions[c].value, map_value, entry.data);
+          if (map_unknown && candidate.reason != REASON_HALTED && candidate.reason != REASON_DISABLED &&
+              candidate.reason != REASON_MALFORMED) begin
             fail($sformatf("bench: event uses a map entry never written: %s", event_text(index)));
             return 0;
           end
--- a/tb/apc_stimulus.sv
+++ b/tb/apc_stimulus.sv
@@ -507,7 +507,7 @@
           step_expect(p, data, 1, REASON_NONE, "latency new order");
           data[46:45] = OP_FILL;
           step_expect(p, data, 1, REASON_NONE, "latency fill");
-          step_expect(p, data, 0, REASON_OPEN_UNDERFLOW, "latency underflow");
+          step_expect(p, data, revision_b, past_open_reason(), "latency fill past open");
           step_wait(3);
         end
         data = make_event(16'h0, 16'd1, 8'(instrument_id(p, 0)), 4'd0, 1'b0, OP_RESERVED);
@@ -531,6 +531,17 @@
       step_expect(port, check_event(kind, quantity, account, side, opcode), accepted, reason, label);
     endfunction
 
+    // A cancel or fill past the open quantity of its side: the base rejects it as an
+    // underflow, and revision B accepts it and clamps.
+    function automatic logic [3:0] past_open_reason();
+      return revision_b ? REASON_NONE : REASON_OPEN_UNDERFLOW;
+    endfunction
+
+    function automatic void check_past_open(int port, int kind, int quantity, int account, bit side,
+                                            logic [1:0] opcode, string label);
+      check_bank(port, kind, quantity, account, side, opcode, revision_b, past_open_reason(), label);
+    endfunction
+
     function automatic void build_checks();
       int check_multiplier[9] = '{1, 16, 100, 1024, 1025, 4095, 25, 0, 4095};
       logic [63:0] data;
@@ -610,7 +621,7 @@
       check_bank(port, 0, 1, account, 0, OP_NEW, 0, REASON_LONG_LIMIT, "long mid full");
       step_limits(0, account, CHECK_LOCAL, 500, 1000);
       check_bank(port, 0, 1, account, 1, OP_NEW, 0, REASON_LONG_LIMIT, "lowered long limit stops a sell");
-      check_bank(port, 1, 4000, account, 1, OP_FILL, 0, REASON_OPEN_UNDERFLOW, "sell fill without open sell");
+      check_past_open(port, 1, 4000, account, 1, OP_FILL, "sell fill without open sell");
       check_bank(port, 1, 4000, account, 0, OP_FILL, 1, REASON_NONE, "fill under a lowered limit");
       account = 5;
       step_limits(0, account, CHECK_LOCAL, 65535, 0);
@@ -631,7 +642,7 @@
       check_bank(port, 1, 37500, account, 1, OP_NEW, 1, REASON_NONE, "R1 sell beside a full open buy");
       check_bank(port, 1, 37500, account, 0, OP_FILL, 1, REASON_NONE, "R1 fill 600000");
       check_bank(port, 6, 17943, account, 0, OP_CANCEL, 1, REASON_NONE, "R1 cancel the rest");
-      check_bank(port, 0, 1, account, 0, OP_CANCEL, 0, REASON_OPEN_UNDERFLOW, "R1 cancel past zero");
+      check_past_open(port, 0, 1, account, 0, OP_CANCEL, "R1 cancel past zero");
       port = 1;
       account = 7;
       step_limits(1, account, CHECK_LOCAL, 10000, 10000);
@@ -682,14 +693,14 @@
       account = 11;
       step_limits(2, account, CHECK_LOCAL, 65535, 65535);
       step_record(check_record(port, account), 0, 100, 50);
-      check_bank(port, 0, 101, account, 0, OP_CANCEL, 0, REASON_OPEN_UNDERFLOW, "cancel buy past open");
-      check_bank(port, 0, 101, account, 0, OP_FILL, 0, REASON_OPEN_UNDERFLOW, "fill buy past open");
-      check_bank(port, 0, 51, account, 1, OP_CANCEL, 0, REASON_OPEN_UNDERFLOW, "cancel sell past open");
-      check_bank(port, 0, 51, account, 1, OP_FILL, 0, REASON_OPEN_UNDERFLOW, "fill sell past open");
+      check_past_open(port, 0, 101, account, 0, OP_CANCEL, "cancel buy past open");
+      check_past_open(port, 0, 101, account, 0, OP_FILL, "fill buy past open");
+      check_past_open(port, 0, 51, account, 1, OP_CANCEL, "cancel sell past open");
+      check_past_open(port, 0, 51, account, 1, OP_FILL, "fill sell past open");
       check_bank(port, 0, 100, account, 0, OP_CANCEL, 1, REASON_NONE, "cancel every buy");
       check_bank(port, 0, 50, account, 1, OP_FILL, 1, REASON_NONE, "fill every sell");
-      check_bank(port, 0, 1, account, 0, OP_FILL, 0, REASON_OPEN_UNDERFLOW, "late fill after a cancel");
-      check_bank(port, 0, 1, account, 1, OP_CANCEL, 0, REASON_OPEN_UNDERFLOW, "cancel with nothing open");
+      check_past_open(port, 0, 1, account, 0, OP_FILL, "late fill after a cancel");
+      check_past_open(port, 0, 1, account, 1, OP_CANCEL, "cancel with nothing open");
 
       // position overflow
       account = 12;
@@ -697,7 +708,8 @@
       step_record(check_record(port, account), 8388000, 1000, 0);
       check_bank(port, 0, 607, account, 0, OP_FILL, 1, REASON_NONE, "position to 2^23 - 1");
       check_bank(port, 0, 1, account, 0, OP_FILL, 0, REASON_POSITION_OVERFLOW, "position past 2^23 - 1");
-      check_bank(port, 0, 394, account, 0, OP_FILL, 0, REASON_OPEN_UNDERFLOW, "underflow before position overflow");
+      check_bank(port, 0, 394, account, 0, OP_FILL, 0, revision_b ? REASON_POSITION_OVERFLOW : REASON_OPEN_UNDERFLOW,
+                 "underflow before position overflow");
       check_bank(port, 0, 1, account, 0, OP_CANCEL, 1, REASON_NONE, "cancel at the top position");
       account = 13;
       step_limits(2, account, CHECK_LOCAL, 65535, 65535);
@@ -770,7 +782,8 @@
         for (int a = round; a < ACCOUNTS; a++) begin
           for (int b = 0; b < BANKS; b++) begin
             port = count % 2 ? b + BANKS : b;
-            kind = (count + b) % 4;
+            // Closes on an empty record are accepted in revision B, so only new orders are sent there.
+            kind = (count + b) % (revision_b ? 2 : 4);
             side = opcode[kind] == OP_NEW ? kind == 1 : a % 2 == 1;
             data = make_event(16'h0, 16'(1 + (count + a) % 5), 8'(COUNTER_INSTRUMENT), 4'(a), side, opcode[kind]);
             step_queue_expect(port, data, 2 * count, 0, reason[kind],
@@ -821,6 +834,12 @@
       logic [1:0] opcode[12] = '{OP_NEW, OP_CANCEL, OP_CANCEL, OP_NEW, OP_NEW, OP_NEW, OP_NEW, OP_FILL, OP_NEW,
                                  OP_NEW, OP_FILL, OP_FILL};
       bit side[12] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1};
+      if (revision_b) begin
+        accepted[2] = 1;
+        reason[2] = REASON_NONE;
+        accepted[11] = 1;
+        reason[11] = REASON_NONE;
+      end
       record = shared_record(bank, account);
       step_limits(bank, account, SHARED_LOCAL, 5, 65535);
       step_record(record, 0, 0, 0);
@@ -851,7 +870,8 @@
         step_queue(ports[i], shared_event(bank, 20, account, 0, opcode), i * distance);
       end
       step_drain();
-      step_accept_count(admitted, $sformatf("ports %p at distance %0d, opcode %0d", ports, distance, opcode));
+      step_accept_count(revision_b && opcode != OP_NEW ? ports.size() : admitted,
+                        $sformatf("ports %p at distance %0d, opcode %0d", ports, distance, opcode));
       step_record_read(record);
     endfunction
 
@@ -1060,6 +1080,298 @@
       step_settle();
     endfunction
 
+    // B STEPPING
+    // Directed cases for the clamp and the halt. Their verdicts and record words are compared
+    // in revision B only. The base runs the same events, and the model alone judges them.
+    function automatic void b_queue(int port, logic [63:0] data, longint offset, bit accepted, logic [3:0] reason,
+                                    string label);
+      if (revision_b) begin
+        step_queue_expect(port, data, offset, accepted, reason, label);
+      end else begin
+        step_queue(port, data, offset);
+      end
+    endfunction
+
+    function automatic void b_expect(int port, logic [63:0] data, bit accepted, logic [3:0] reason, string label);
+      step_base(0);
+      b_queue(port, data, 0, accepted, reason, label);
+      step_drain();
+    endfunction
+
+    function automatic void b_read_expect(logic [15:0] address, logic [31:0] value, string label);
+      if (revision_b) begin
+        step_read_expect(address, value, RESP_OKAY, label);
+      end else begin
+        step_read(address);
+      end
+    endfunction
+
+    function automatic void b_record_expect(int record, longint position, longint open_buy, longint open_sell,
+                                            string label);
+      record_t value;
+      logic [63:0] word;
+      value.position = position;
+      value.open_buy = open_buy;
+      value.open_sell = open_sell;
+      word = pack_record(value);
+      b_read_expect(record_address(record, 0), word[31:0], {label, ", record word 0"});
+      b_read_expect(record_address(record, 1), word[63:32], {label, ", record word 1"});
+    endfunction
+
+    // Late fills after unsolicited cancels on both sides in every bank, clamps that leave the
+    // other side's open quantity alone, and fills whose clamp is still held to the position range.
+    // Every close here is accepted, so only the position range rejects are counted.
+    function automatic void build_stepping_closes();
+      int record;
+      int buy_port;
+      int sell_port;
+      build_shared_maps();
+      for (int p = 0; p < PORTS; p++) begin
+        step_map(p, 252, make_map(1'b1, 7'((p % BANKS) * LOCALS + SHARED_LOCAL), 12'd16));
+      end
+      for (int b = 0; b < BANKS; b++) begin
+        buy_port = b;
+        sell_port = b + BANKS;
+        for (int a = 1; a <= 6; a++) begin
+          step_limits(b, a, SHARED_LOCAL, 65535, 65535);
+          step_write(counter_address(b, a), 32'h0);
+        end
+
+        // late buy fill
+        record = shared_record(b, 1);
+        step_record(record, 0, 0, 0);
+        b_expect(buy_port, shared_event(b, 20, 1, 0, OP_NEW), 1, REASON_NONE, "buy order before the cancel");
+        b_expect(buy_port, shared_event(b, 20, 1, 0, OP_CANCEL), 1, REASON_NONE, "unsolicited buy cancel");
+        b_expect(buy_port, shared_event(b, 20, 1, 0, OP_FILL), 1, REASON_NONE, "late buy fill after the cancel");
+        b_record_expect(record, 200, 0, 0, "late buy fill books its position");
+
+        // late sell fill
+        record = shared_record(b, 2);
+        step_record(record, 0, 0, 0);
+        b_expect(sell_port, shared_event(b, 20, 2, 1, OP_NEW), 1, REASON_NONE, "sell order before the cancel");
+        b_expect(sell_port, shared_event(b, 20, 2, 1, OP_CANCEL), 1, REASON_NONE, "unsolicited sell cancel");
+        b_expect(sell_port, shared_event(b, 20, 2, 1, OP_FILL), 1, REASON_NONE, "late sell fill after the cancel");
+        b_record_expect(record, -200, 0, 0, "late sell fill books its position");
+
+        // fills past part of the open quantity, the other side held
+        record = shared_record(b, 3);
+        step_record(record, 0, 100, 70);
+        b_expect(buy_port, shared_event(b, 30, 3, 0, OP_FILL), 1, REASON_NONE, "buy fill of 300 against 100 open");
+        b_record_expect(record, 300, 0, 70, "buy clamp keeps the open sell");
+        b_expect(sell_port, shared_event(b, 10, 3, 1, OP_FILL), 1, REASON_NONE, "sell fill of 100 against 70 open");
+        b_record_expect(record, 200, 0, 0, "sell clamp after a buy clamp");
+        b_expect(buy_port, shared_event(b, 5, 3, 0, OP_CANCEL), 1, REASON_NONE, "buy cancel with nothing open");
+        b_record_expect(record, 200, 0, 0, "cancel with nothing open changes nothing");
+
+        // cancel past the open sell, open buy held, then an exact fill
+        record = shared_record(b, 5);
+        step_record(record, -40, 80, 40);
+        b_expect(sell_port, shared_event(b, 10, 5, 1, OP_CANCEL), 1, REASON_NONE, "sell cancel of 100 against 40 open");
+        b_record_expect(record, -40, 80, 0, "sell cancel clamp keeps the open buy and the position");
+        b_expect(buy_port, shared_event(b, 8, 5, 0, OP_FILL), 1, REASON_NONE, "exact buy fill after the clamp");
+        b_record_expect(record, 40, 0, 0, "exact buy fill");
+
+        // position range after a clamp
+        record = shared_record(b, 4);
+        step_record(record, 8388607 - 150, 50, 0);
+        b_expect(buy_port, shared_event(b, 20, 4, 0, OP_FILL), 0, REASON_POSITION_OVERFLOW,
+                 "clamped buy fill past 2^23 - 1");
+        b_record_expect(record, 8388607 - 150, 50, 0, "rejected clamped fill changes nothing");
+        b_expect(buy_port, shared_event(b, 15, 4, 0, OP_FILL), 1, REASON_NONE, "clamped buy fill to 2^23 - 1");
+        b_record_expect(record, 8388607, 0, 0, "clamped buy fill at the top position");
+        record = shared_record(b, 6);
+        step_record(record, -8388608 + 150, 0, 50);
+        b_expect(sell_port, shared_event(b, 20, 6, 1, OP_FILL), 0, REASON_POSITION_OVERFLOW,
+                 "clamped sell fill past -2^23");
+        b_expect(sell_port, shared_event(b, 15, 6, 1, OP_FILL), 1, REASON_NONE, "clamped sell fill to -2^23");
+        b_record_expect(record, -8388608, 0, 0, "clamped sell fill at the bottom position");
+
+        // a fill within its open quantity but past the position range books no open quantity
+        // The open quantity of 256 and the 56 that the fill would leave share no bit, so a
+        // booking select raised beside the held one would leave 312. A new order of 1,048,272
+        // one cycle later, through d1, overflows the open field on 312 and not on 256.
+        record = shared_record(b, 4);
+        step_record(record, 8388607 - 100, 256, 0);
+        step_base(4);
+        b_queue(buy_port, shared_event(b, 20, 4, 0, OP_FILL), 0, 0, REASON_POSITION_OVERFLOW,
+                "buy fill within its open quantity past 2^23 - 1");
+        b_queue(buy_port, make_event(16'h0, 16'd65517, 8'd252, 4'd4, 1'b0, OP_NEW), 1, 0, REASON_LONG_LIMIT,
+                "new buy one cycle after a rejected fill");
+        step_drain();
+        b_record_expect(record, 8388607 - 100, 256, 0, "rejected buy fill keeps its open buy");
+        record = shared_record(b, 6);
+        step_record(record, -8388608 + 100, 0, 256);
+        step_base(4);
+        b_queue(sell_port, shared_event(b, 20, 6, 1, OP_FILL), 0, 0, REASON_POSITION_OVERFLOW,
+                "sell fill within its open quantity past -2^23");
+        b_queue(sell_port, make_event(16'h0, 16'd65517, 8'd252, 4'd6, 1'b1, OP_NEW), 1, 0, REASON_SHORT_LIMIT,
+                "new sell one cycle after a rejected fill");
+        step_drain();
+        b_record_expect(record, -8388608 + 100, 0, 256, "rejected sell fill keeps its open sell");
+
+        // counters
+        for (int a = 1; a <= 6; a++) begin
+          b_read_expect(counter_address(b, a), a == 4 || a == 6 ? 32'h3 : 32'h0,
+                        $sformatf("reject counter of bank %0d account %0d after the clamps", b, a));
+        end
+      end
+      step_settle();
+    endfunction
+
+    // CLAMP FORWARDING
+    // A clamping close and a new order of one venue on one record, the new order offered
+    // distance cycles later. One venue on an otherwise idle bank is issued at one event a
+    // cycle in acceptance order, so the new order reads the clamped record through d1, d2 or
+    // d3 at distances 1 to 3, and from the SRAM at 4. The limit is set between the values that
+    // the clamped record, the stale record and an unclamped open quantity give:
+    //   stale: the new order sees the record before the close,
+    //   held: the close booked its position but kept the old open quantity,
+    //   wrapped: the open quantity wrapped below zero (open-quantity overflow).
+    // Kind 0 (fill, limit 2): stale accepts, clamped and held reject with the limit reason.
+    // Kind 1 (fill, limit 3): clamped accepts, held rejects with the limit reason.
+    // Kind 2 (cancel, limit 1): clamped accepts, stale and held reject with the limit reason.
+    function automatic void clamp_chain(int port, int bank, int account, int distance, bit side, int kind);
+      int record;
+      int limit[3] = '{2, 3, 1};
+      int order[3] = '{10, 2, 10};
+      bit order_accepted;
+      logic [3:0] limit_reason;
+      longint position;
+      longint open_same;
+      string label;
+      record = shared_record(bank, account);
+      label = $sformatf("port %0d bank %0d %s clamp kind %0d at distance %0d", port, bank, side ? "sell" : "buy",
+                        kind, distance);
+      if (side) begin
+        step_limits(bank, account, SHARED_LOCAL, 65535, limit[kind]);
+        step_record(record, 0, 50, 100);
+      end else begin
+        step_limits(bank, account, SHARED_LOCAL, limit[kind], 65535);
+        step_record(record, 0, 100, 50);
+      end
+      order_accepted = kind != 0;
+      limit_reason = side ? REASON_SHORT_LIMIT : REASON_LONG_LIMIT;
+      step_base(4);
+      b_queue(port, shared_event(bank, 30, account, side, kind == 2 ? OP_CANCEL : OP_FILL), 0, 1, REASON_NONE,
+              {label, ", close"});
+      b_queue(port, shared_event(bank, order[kind], account, side, OP_NEW), distance, order_accepted,
+              order_accepted ? REASON_NONE : limit_reason, {label, ", new order"});
+      step_drain();
+      position = kind == 2 ? 0 : side ? -300 : 300;
+      open_same = order_accepted ? 10 * order[kind] : 0;
+      if (side) begin
+        b_record_expect(record, position, 50, open_same, label);
+      end else begin
+        b_record_expect(record, position, open_same, 50, label);
+      end
+    endfunction
+
+    function automatic void build_stepping_forwarding();
+      int index;
+      build_shared_maps();
+      index = 0;
+      for (int distance = 1; distance <= 4; distance++) begin
+        for (int side = 0; side < 2; side++) begin
+          for (int kind = 0; kind < 3; kind++) begin
+            clamp_chain(index % PORTS, index % BANKS, 7 + index / BANKS, distance, side, kind);
+            index++;
+          end
+        end
+      end
+      step_settle();
+    endfunction
+
+    // HALT PRIORITY
+    // The halt is one control bit for every port. Each port sends new orders that would
+    // otherwise meet each port reason, and closes that must pass the halt. Records of
+    // accounts 13 and 14 start with open orders on both sides, so the closes are accepted.
+    function automatic void build_stepping_halt_checks();
+      int bank;
+      int account;
+      int record;
+      logic [63:0] data;
+      build_shared_maps();
+      for (int p = 0; p < PORTS; p++) begin
+        step_map(p, 250, make_map(1'b0, 7'((p % BANKS) * LOCALS + SHARED_LOCAL), 12'd10));
+        step_map(p, 251, make_map(1'b1, 7'((p % BANKS) * LOCALS + SHARED_LOCAL), 12'd4095));
+      end
+      for (int p = 0; p < PORTS; p++) begin
+        bank = p % BANKS;
+        account = 13 + p / BANKS;
+        step_limits(bank, account, SHARED_LOCAL, 65535, 65535);
+        step_record(shared_record(bank, account), 0, 1000, 1000);
+        step_write(counter_address(bank, account), 32'h0);
+      end
+
+      // halted and enabled
+      step_write(ADDR_CONTROL, 32'h3);
+      b_read_expect(ADDR_CONTROL, 32'h3, "control with halt and enable");
+      for (int p = 0; p < PORTS; p++) begin
+        bank = p % BANKS;
+        account = 13 + p / BANKS;
+        b_expect(p, shared_event(bank, 1, account, 0, OP_NEW), 0, REASON_HALTED, "halted new buy");
+        b_expect(p, shared_event(bank, 1, account, 1, OP_NEW), 0, REASON_HALTED, "halted new sell");
+        data = shared_event(bank, 1, account, 0, OP_NEW);
+        data[50 + p] = 1'b1;
+        b_expect(p, data, 0, REASON_HALTED, "halted ahead of malformed");
+        b_expect(p, make_event(16'h0, 16'd1, 8'd250, 4'(account), 1'b0, OP_NEW), 0, REASON_HALTED,
+                 "halted ahead of unmapped");
+        b_expect(p, make_event(16'h0, 16'd300, 8'd251, 4'(account), 1'b1, OP_NEW), 0, REASON_HALTED,
+                 "halted ahead of oversize");
+        b_expect(p, shared_event(bank, 1, account, 0, OP_RESERVED), 0, REASON_MALFORMED,
+                 "reserved opcode is not a new order");
+        b_expect(p, make_event(16'h0, 16'd1, 8'd250, 4'(account), 1'b0, OP_CANCEL), 0, REASON_UNMAPPED,
+                 "halted, unmapped cancel");
+        b_expect(p, make_event(16'h0, 16'd300, 8'd251, 4'(account), 1'b1, OP_FILL), 0, REASON_OVERSIZE,
+                 "halted, oversize fill");
+        data = shared_event(bank, 1, account, 1, OP_CANCEL);
+        data[63 - p] = 1'b1;
+        b_expect(p, data, 0, REASON_MALFORMED, "halted, malformed cancel");
+        b_expect(p, shared_event(bank, 10, account, 0, OP_CANCEL), 1, REASON_NONE, "buy cancel passes the halt");
+        b_expect(p, shared_event(bank, 10, account, 1, OP_FILL), 1, REASON_NONE, "sell fill passes the halt");
+      end
+
+      // halted and disabled
+      step_write(ADDR_CONTROL, 32'h2);
+      b_read_expect(ADDR_CONTROL, 32'h2, "control with halt alone");
+      for (int p = 0; p < PORTS; p++) begin
+        bank = p % BANKS;
+        account = 13 + p / BANKS;
+        b_expect(p, shared_event(bank, 1, account, 0, OP_NEW), 0, REASON_HALTED, "halted ahead of disabled");
+        b_expect(p, shared_event(bank, 1, account, 0, OP_FILL), 0, REASON_DISABLED, "disabled fill under the halt");
+        b_expect(p, shared_event(bank, 1, account, 0, OP_RESERVED), 0, REASON_DISABLED,
+                 "disabled reserved opcode under the halt");
+      end
+
+      // running again
+      step_write(ADDR_CONTROL, 32'h1);
+      b_read_expect(ADDR_CONTROL, 32'h1, "control with the halt cleared");
+      for (int p = 0; p < PORTS; p++) begin
+        bank = p % BANKS;
+        account = 13 + p / BANKS;
+        b_expect(p, shared_event(bank, 1, account, 0, OP_NEW), 1, REASON_NONE, "new order after the halt");
+        data = shared_event(bank, 1, account, 0, OP_NEW);
+        data[50 + p] = 1'b1;
+        b_expect(p, data, 0, REASON_MALFORMED, "malformed new order after the halt");
+      end
+      step_write(ADDR_CONTROL, 32'h0);
+      b_read_expect(ADDR_CONTROL, 32'h0, "control cleared");
+      for (int p = 0; p < PORTS; p++) begin
+        b_expect(p, shared_event(p % BANKS, 1, 13 + p / BANKS, 1, OP_NEW), 0, REASON_DISABLED, "disabled new order");
+      end
+      step_write(ADDR_CONTROL, 32'h1);
+
+      // records and counters
+      for (int p = 0; p < PORTS; p++) begin
+        bank = p % BANKS;
+        account = 13 + p / BANKS;
+        record = shared_record(bank, account);
+        b_record_expect(record, -100, 910, 900, $sformatf("record of port %0d after the halt checks", p));
+        b_read_expect(counter_address(bank, account), 32'h0, "halted and port rejects are not counted");
+      end
+      step_settle();
+    endfunction
+
     // AXI
     function automatic void build_axi();
       logic [31:0] value;
@@ -1073,18 +1385,21 @@
       // control and status
       step_read_expect(ADDR_CONTROL, 32'h1, RESP_OKAY, "control after setup");
       step_write(ADDR_CONTROL, 32'hFFFF_FFFB);
-      step_read_expect(ADDR_CONTROL, 32'h1, RESP_OKAY, "control reserved bits");
+      step_read_expect(ADDR_CONTROL, revision_b ? 32'h3 : 32'h1, RESP_OKAY, "control reserved bits");
       step_write(ADDR_CONTROL, 32'h2);
-      step_read_expect(ADDR_CONTROL, 32'h0, RESP_OKAY, "control halt bit");
+      step_read_expect(ADDR_CONTROL, revision_b ? 32'h2 : 32'h0, RESP_OKAY, "control halt bit");
       step_wait(20);
       step_write(ADDR_CONTROL, 32'h3);
-      step_read_expect(ADDR_CONTROL, 32'h1, RESP_OKAY, "control enable with halt bit");
+      step_read_expect(ADDR_CONTROL, revision_b ? 32'h3 : 32'h1, RESP_OKAY, "control enable with halt bit");
       step_write_expect(ADDR_CONTROL, 32'h0, 4'b0001, RESP_SLVERR, "control write with a partial strobe");
-      step_read_expect(ADDR_CONTROL, 32'h1, RESP_OKAY, "control after a partial strobe");
+      step_read_expect(ADDR_CONTROL, revision_b ? 32'h3 : 32'h1, RESP_OKAY, "control after a partial strobe");
       step_read_expect(ADDR_STATUS, 32'h0, RESP_OKAY, "status idle");
       step_write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "status write");
       step_read_expect(ADDR_STATUS, 32'h0, RESP_OKAY, "status after a write");
-      step_read_expect(ADDR_CONTROL | 16'h3, 32'h1, RESP_OKAY, "control with address bits 1:0 set");
+      step_read_expect(ADDR_CONTROL | 16'h3, revision_b ? 32'h3 : 32'h1, RESP_OKAY,
+                       "control with address bits 1:0 set");
+      step_write(ADDR_CONTROL, 32'h1);
+      step_read_expect(ADDR_CONTROL, 32'h1, RESP_OKAY, "control with the halt cleared");
 
       // maps of every port
       for (int p = 0; p < PORTS; p++) begin
--- a/tb/apc_tb.sv
+++ b/tb/apc_tb.sv
@@ -1989,9 +1989,10 @@
         request = write_request(map_address(port, instrument), entry);
         stim.note_map(port, instrument, entry);
       end else if (operation < 65) begin
-        axi_do(write_request(ADDR_CONTROL, 32'h0), result);
+        axi_do(write_request(ADDR_CONTROL, revision_b ? {30'd0, 1'(stim.chance(50)), 1'(stim.chance(50))} : 32'h0),
+               result);
         core_wait(5 + stim.random_below(20));
-        request = write_request(ADDR_CONTROL, 32'h1);
+        request = write_request(ADDR_CONTROL, revision_b ? {30'd0, 1'(stim.chance(25)), 1'b1} : 32'h1);
       end else if (operation < 70) begin
         request = read_request(ADDR_STATUS);
       end
@@ -2004,6 +2005,216 @@
     sb.settle();
   endtask
 
+  // B STEPPING
+  // The clamp and the halt of revision B. Verdicts and read-backs are compared with the
+  // directed values in revision B only. In the base the model alone judges the same stimulus.
+  function automatic void check_b(bit condition, string message);
+    if (revision_b && !condition) begin
+      fail(message);
+    end
+  endfunction
+
+  // Every event taken since first has the given verdict, and every port took one.
+  function automatic void check_b_verdicts(int first, bit accepted, logic [3:0] reason, string label);
+    int count[PORTS];
+    for (int p = 0; p < PORTS; p++) begin
+      count[p] = 0;
+    end
+    for (int i = first; i < sb.events.size(); i++) begin
+      count[sb.events[i].port]++;
+      check_b(sb.events[i].has_verdict && sb.events[i].verdict[16] == accepted &&
+              sb.events[i].verdict[20:17] == reason,
+              $sformatf("%s: %s got %s, expected %s reason %0d", label, sb.event_text(i),
+                        sb.events[i].has_verdict ? verdict_text(sb.events[i].verdict) : "no verdict",
+                        accepted ? "accepted" : "rejected", reason));
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      if (count[p] == 0) begin
+        fail($sformatf("bench: %s: port %0d took no event", label, p));
+      end
+    end
+  endfunction
+
+  function automatic void queue_new_orders(int account, int quantity);
+    for (int p = 0; p < PORTS; p++) begin
+      queue_event(p, make_event(16'h0, 16'(quantity), 8'(stim.first_instrument(p, p % BANKS)), 4'(account),
+                                1'(p % 2), OP_NEW), core_edge);
+    end
+  endfunction
+
+  task automatic read_control_expect(input logic [31:0] expected, input string label);
+    logic [31:0] data;
+    read_register(ADDR_CONTROL, data);
+    check_b(data == expected, $sformatf("%s: control reads %08h, expected %08h", label, data, expected));
+  endtask
+
+  // HALT IN TRAFFIC
+  // Every venue streams into all banks while the halt is set and cleared twice. Each venue must
+  // see halted new orders and accepted closes inside each halt, and accepted new orders after it.
+  task automatic halt_in_traffic();
+    axi_result_t result;
+    longint halt_start[2];
+    longint halt_finish[2];
+    longint run_start[2];
+    int halted[PORTS];
+    int closed[PORTS];
+    int resumed[PORTS];
+    event_t entry;
+    int first;
+    // the generators keep to the standard maps, whose limits are written
+    for (int p = 0; p < PORTS; p++) begin
+      for (int b = 0; b < BANKS; b++) begin
+        stim.note_map(p, 240 + b, 32'h0);
+        write_register(map_address(p, 240 + b), 32'h0);
+      end
+      stim.note_map(p, 252, 32'h0);
+      write_register(map_address(p, 252), 32'h0);
+    end
+    first = sb.events.size();
+    stim.forget_orders();
+    stim.rotate_banks = 1;
+    start_generators(PROFILE_STEADY, 0, 40);
+    for (int round = 0; round < 2; round++) begin
+      core_wait(120);
+      axi_do(write_request(ADDR_CONTROL, 32'h3), result);
+      halt_start[round] = result.write_finish;
+      core_wait(round ? 40 : 150);
+      axi_do(write_request(ADDR_CONTROL, 32'h1), result);
+      halt_finish[round] = result.write_finish;
+      run_start[round] = result.write_finish;
+    end
+    core_wait(120);
+    quiesce();
+    read_pool_records();
+    read_pool_counters();
+    sb.settle();
+    for (int p = 0; p < PORTS; p++) begin
+      halted[p] = 0;
+      closed[p] = 0;
+      resumed[p] = 0;
+    end
+    for (int i = first; i < sb.events.size(); i++) begin
+      entry = sb.events[i];
+      if (!entry.has_verdict) begin
+        continue;
+      end
+      for (int round = 0; round < 2; round++) begin
+        if (entry.taken > halt_start[round] && entry.verdict_edge < halt_finish[round] - 12) begin
+          if (event_opcode(entry.data) == OP_NEW && entry.verdict[20:17] == REASON_HALTED) begin
+            halted[entry.port]++;
+          end
+          if (event_opcode(entry.data) != OP_NEW && entry.verdict[16]) begin
+            closed[entry.port]++;
+          end
+        end
+      end
+      if (entry.taken > run_start[1] && event_opcode(entry.data) == OP_NEW && entry.verdict[16]) begin
+        resumed[entry.port]++;
+      end
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      $display("halt in traffic: port %0d had %0d halted new orders, %0d accepted closes under the halt, %0d %s", p,
+               halted[p], closed[p], resumed[p], "new orders accepted after it");
+      check_b(halted[p] > 0 && closed[p] > 0 && resumed[p] > 0,
+              $sformatf("halt in traffic: port %0d saw %0d halted new orders, %0d accepted closes, %0d %s", p,
+                        halted[p], closed[p], resumed[p], "accepted new orders after the halt"));
+    end
+  endtask
+
+  // HALT ACROSS RESETS
+  // A configuration reset leaves the control register alone, so the halt holds through it. A
+  // core reset returns the control register to zero: the new orders waiting at every port are
+  // taken in the first ready cycle and rejected as disabled, not halted.
+  task automatic halt_across_resets();
+    axi_request_t request;
+    axi_result_t result;
+    logic [31:0] scratch;
+    int first;
+    write_register(ADDR_CONTROL, 32'h3);
+    read_control_expect(32'h3, "halt set");
+
+    // configuration reset, an access in the first cycle after it
+    cfg_align();
+    fork
+      read_register(ADDR_STATUS, scratch);
+      begin
+        #(period_ns * 1.5);
+        rst_cfg_n = 0;
+      end
+    join
+    core_wait(5);
+    #(period_ns * 0.4);
+    rst_cfg_n = 1;
+    request = read_request(ADDR_CONTROL);
+    axi_do(request, result);
+    check_b(result.read_resp == RESP_OKAY && result.read_data == 32'h3,
+            $sformatf("control read in the first cycle after a configuration reset: %08h response %b, %s",
+                      result.read_data, result.read_resp, "expected 00000003 and 00"));
+    first = sb.events.size();
+    queue_new_orders(0, 1);
+    drain();
+    check_b_verdicts(first, 0, REASON_HALTED, "new orders after a configuration reset under the halt");
+    sb.settle();
+
+    // core reset with new orders waiting
+    #(period_ns * 0.6);
+    rst_core_n = 0;
+    core_wait(6);
+    queue_new_orders(5, 1);
+    core_wait(20);
+    #(period_ns * 0.3);
+    rst_core_n = 1;
+    sb.core_reset(core_reset_fall_edge, core_edge + 1);
+    first = sb.events.size();
+    #(period_ns * 4.0);
+    read_control_expect(32'h0, "first access after a core reset");
+    drain();
+    for (int p = 0; p < PORTS; p++) begin
+      if (first_event_index[p] < 0) begin
+        fail($sformatf("port %0d: the waiting new order was not taken in the first ready cycle after the core reset",
+                       p));
+      end
+    end
+    check_b_verdicts(first, 0, REASON_DISABLED, "new orders in the first ready cycle after a core reset");
+
+    // the halt is off in the ports, not only in the read-back
+    write_register(ADDR_CONTROL, 32'h1);
+    first = sb.events.size();
+    queue_new_orders(10, 1);
+    drain();
+    check_b_verdicts(first, 1, REASON_NONE, "new orders after a core reset and an enable");
+    write_register(ADDR_CONTROL, 32'h3);
+    first = sb.events.size();
+    queue_new_orders(10, 1);
+    drain();
+    check_b_verdicts(first, 0, REASON_HALTED, "new orders with the halt set again");
+    write_register(ADDR_CONTROL, 32'h1);
+    read_pool_records();
+    sb.settle();
+  endtask
+
+  task automatic test_stepping();
+    logic [31:0] data;
+    read_register(ADDR_CONTROL, data);
+    if (data != 32'h0) begin
+      fail($sformatf("control reads %08h after power-up", data));
+    end
+    standard_setup(65535, 65535);
+    latency_bound_check = 1;
+    latency_exact_check = 1;
+    stim.build_stepping_closes();
+    run_steps();
+    stim.build_stepping_forwarding();
+    run_steps();
+    stim.build_stepping_halt_checks();
+    run_steps();
+    $display("stepping: %0d directed verdicts compared", directed_count);
+    latency_exact_check = 0;
+    latency_bound_check = 0;
+    halt_in_traffic();
+    halt_across_resets();
+  endtask
+
   // POWER-UP
   task automatic power_up();
     rst_core_n = 0;
@@ -2043,6 +2254,8 @@
     end
     drive_ns = period_ns / 4.0;
     trace_axi = $test$plusargs("trace_axi");
+    read_revision();
+    $display("revision %s", revision_b ? "B" : "base");
     case (test_name)
       "checks": run_limit_cycles = CHECKS_WATCHDOG_CYCLES;
       "counter_range": run_limit_cycles = RANGE_WATCHDOG_CYCLES;
@@ -2113,6 +2326,7 @@
       "clear": test_clear();
       "axi": test_axi();
       "random": test_random();
+      "stepping": test_stepping();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
