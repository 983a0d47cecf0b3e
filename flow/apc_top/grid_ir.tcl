# STATIC IR ESTIMATE OF THE TOP GRID
# Sourced by the power grid stage once the grid is built, before any cell is
# placed. The banks and the map SRAMs draw almost all of the top's power (in
# the sign-off run of top-route-4, 171 of 213 mW in the banks and 35 mW in the
# SRAMs, 6 mW in the top's own cells), so a grid loaded with the macros alone
# reads close to the routed design. Both rails are analysed, each fed from its
# own M9 pins, and the stage stops when either rail's estimate passes
# grid_ir_limit_pct. Sheet and via resistances are the process values in ohms
# a square and ohms a cut.
set grid_ir_ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
# Power of one bank at TT, from the bank's sign-off run (bank-route-3), and of
# one map SRAM, from the top's (top-route-4). The top's own cells (6.4 mW)
# are spread over the rows by area.
set grid_ir_bank_w 0.0427
set grid_ir_sram_w 0.0044
set grid_ir_cells_w 0.0064
if {![info exists grid_ir_limit_pct]} {
  set grid_ir_limit_pct 1.6
}

proc grid_ir_estimate {block out_dir limit_pct} {
  global grid_ir_ohms grid_ir_bank_w grid_ir_sram_w grid_ir_cells_w
  set tech [ord::get_db_tech]
  dict for {layer ohms} $grid_ir_ohms {
    [$tech findLayer $layer] setResistance $ohms
  }
  set_pdnsim_net_voltage -net VDD -voltage 0.7
  set_pdnsim_net_voltage -net VSS -voltage 0
  set cell_area 0.0
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
      lappend cells $inst
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -glob [$master getName] {
      apc_bank { psm::set_inst_power $inst [sta::cmd_scene] $grid_ir_bank_w }
      fakeram7_* { psm::set_inst_power $inst [sta::cmd_scene] $grid_ir_sram_w }
    }
  }
  if {$cell_area > 0} {
    foreach inst $cells {
      set master [$inst getMaster]
      psm::set_inst_power $inst [sta::cmd_scene] \
        [expr {$grid_ir_cells_w * [$master getWidth] * double([$master getHeight]) / $cell_area}]
    }
  }
  set worst {}
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $out_dir/grid_ir_$net.csv
    # The drop is read from the node voltages that the analysis writes.
    set csv [open $out_dir/grid_ir_$net.csv]
    gets $csv
    set drop -1.0
    set nodes {}
    while {[gets $csv line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 6} {
        close $csv
        error "grid IR estimate: unparsed line in $out_dir/grid_ir_$net.csv: $line"
      }
      set volts [lindex $fields 5]
      set node_drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
      if {$node_drop > $drop} {
        set drop $node_drop
        set worst_node [lrange $fields 0 4]
      }
    }
    close $csv
    if {$drop < 0} {
      error "grid IR estimate: no node voltages for $net"
    }
    set pct [expr {100.0 * $drop / 0.7}]
    puts [format "grid IR estimate: worst %s node %s at %.1f mV" $net $worst_node [expr {1000 * $drop}]]
    puts [format "grid IR estimate: %s %.2f%%" $net $pct]
    lappend worst $net $pct
  }
  foreach {net pct} $worst {
    if {$pct > $limit_pct} {
      error [format "grid IR estimate: %s %.2f%% over %.2f%%" $net $pct $limit_pct]
    }
  }
  return $worst
}
