// Inverter that stays a cell of its own through synthesis, so that each instance drives a net of its own: equal
// inverters of several instances are not merged, and none is folded into the logic that it feeds.
(* keep_hierarchy *)
module apc_net_inv (
  input  logic a,
  output logic y
);

  assign y = ~a;

endmodule
