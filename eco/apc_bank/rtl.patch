--- a/rtl/apc_bank_check.sv
+++ b/rtl/apc_bank_check.sv
@@ -109,9 +109,10 @@
   assign position_overflow = new_position[WORST_WIDTH-1] != new_position[WORST_WIDTH-2];
 
   // VERDICT
+  // A cancel or fill past the open quantity is accepted and clamps the field at zero
   assign change = cancel || fill;
   assign new_clear = !open_carry && !long_over && !short_over;
-  assign change_clear = open_carry && !(fill && position_overflow);
+  assign change_clear = !(fill && position_overflow);
   assign fill_accepted = fill && change_clear;
   assign accepted = (new_order && new_clear) || (change && change_clear);
 
@@ -126,20 +127,18 @@
         reason = REASON_SHORT_LIMIT;
       end
     end else if (change) begin
-      if (!open_carry) begin
-        reason = REASON_OPEN_UNDERFLOW;
-      end else if (fill && position_overflow) begin
+      if (fill && position_overflow) begin
         reason = REASON_POSITION_OVERFLOW;
       end
     end
   end
 
   // BOOKING
-  // Kept two gates behind the carries and signs, so that one more gate can go on the selects later
-  assign select_new_buy = !side && ((new_order && new_clear) || (change && change_clear));
-  assign select_old_buy = !select_new_buy;
-  assign select_new_sell = side && ((new_order && new_clear) || (change && change_clear));
-  assign select_old_sell = !select_new_sell;
+  // A clamp drives both selects of its side low, so that the field is written as zero
+  assign select_new_buy = !side && ((new_order && new_clear) || (change && change_clear && open_carry));
+  assign select_old_buy = !(!side && accepted);
+  assign select_new_sell = side && ((new_order && new_clear) || (change && change_clear && open_carry));
+  assign select_old_sell = !(side && accepted);
 
   apc_book_mux #(.WIDTH(SCALED_WIDTH)) u_book_buy (
     .select_new  (select_new_buy),
