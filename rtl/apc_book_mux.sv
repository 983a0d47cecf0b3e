// Booking mux of one open-quantity field, an AND-OR with one-hot selects.
(* keep_hierarchy *)
module apc_book_mux #(
  parameter int WIDTH = 20
) (
  input  logic             select_new,
  input  logic             select_old,
  input  logic [WIDTH-1:0] new_value,
  input  logic [WIDTH-1:0] old_value,
  output logic [WIDTH-1:0] booked_value
);

  // The selects stay separate pins so that both can be driven low, which books zero
  assign booked_value = ({WIDTH{select_new}} & new_value) | ({WIDTH{select_old}} & old_value);

endmodule
