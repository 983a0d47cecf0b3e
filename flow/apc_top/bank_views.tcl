# SETTINGS
# One corner a session, because with several corners loaded every timing view
# gets the slow corner's clock-to-output.
set corner $::env(BANK_CORNER)
set output_dir $::env(TOP_DIR)/bank
source build/flow/orfs/objects/asap7/apc_bank/base/vars.tcl

# LIBRARIES
source $::env(PLATFORM_TCL)
define_corners $corner
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libs {
  read_liberty -corner $corner $lib
}

# DESIGN
read_db $::env(BANK_PLACED)
read_sdc $::env(BANK_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The port driver would be counted into every arc of the view, so inputs are
# taken as ideal here.
set_drive 0 [delete_from_list [all_inputs] [get_ports clk_core]]

# VIEWS
# The placed bank has no clock tree yet. The view would carry its bare clock
# net as a tree of over 1 ns, which swamps the top's timing, so those arcs are
# left out until the bank's own views with a built tree replace these.
set view $output_dir/apc_bank_$corner.lib
write_timing_model -library_name apc_bank_$corner $view
set file [open $view]
set text [read $file]
close $file
set tree_arc {timing\(\) \{\s*timing_sense : \w+;\s*timing_type : (min|max)_clock_tree_path;[^{}]*(\{[^{}]*\}[^{}]*)*\}}
set count [regsub -all $tree_arc $text "" text]
set file [open $view w]
puts -nonewline $file $text
close $file
puts "bank view: $count clock tree arcs left out of $view"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output_dir/apc_bank.lef
}
