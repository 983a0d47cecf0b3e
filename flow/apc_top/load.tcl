# SETTINGS
# Library and LEF lists come from the ORFS configuration, so synthesis and the
# later stages read the same views. The bank's view is named by the makefile.
source $::env(TOP_VARS)
set design apc_top
set stage_dir $::env(TOP_DIR)

# LIBRARIES
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(TOP_BANK_SLOW_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(TOP_BANK_FAST_LIB)] {
  read_liberty -corner fast $lib
}

# DESIGN
if {$input_db eq ""} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [lsearch -all -inline -not -glob $::env(ADDITIONAL_LEFS) */apc_bank.lef] {
    read_lef $lef
  }
  read_lef $::env(TOP_BANK_LEF)
  read_verilog $::env(TOP_SYNTH)/1_2_yosys.v
  link_design $design
} else {
  read_db $stage_dir/$input_db
}

# CONSTRAINTS
# A constraint that matches nothing only warns in OpenSTA, so the log of the
# read is searched and such a warning stops the stage. Once the tree is built
# (::clock_tree_built), the port budgets follow the mean clock arrival, so the
# clock tree stage reads the constraints again.
# The scan controls stay free in the flow, so that repair also sees the shift
# paths and the controls' own nets get buffered. Both are constant in every
# sign-off mode and switch only at the tester's clock, so their own paths are
# bounded by half a shift period instead of a core cycle.
proc read_constraints {} {
  with_output_to_variable sdc_log {
    read_sdc $::env(TOP_SDC)
  }
  puts $sdc_log
  if {[regexp -line {^.*(STA-\d+).*not found.*$} $sdc_log message]} {
    error "constraint matches nothing: $message"
  }
  # with_output_to_variable does not pass an error of the read on, so a read
  # that stopped short is caught by its missing clocks.
  if {[llength [all_clocks]] == 0 || [regexp -line {^.*Error.*$} $sdc_log message]} {
    error "constraints not read: [expr {[info exists message] ? $message : {no clock defined}}]"
  }
  foreach control {scan_en test_mode} {
    unset_case_analysis [get_ports $control]
    set_max_delay 5000 -from [get_ports $control]
  }
}
# EXTRACTED WIRES BEFORE THE CONSTRAINTS
# The port budgets take as their reference the register nearest the mean
# clock arrival at the moment the constraints are read (the sign-off's
# at_mean_arrival), and sign-off reads the extracted wires first. A routed
# stage that names its SPEF in input_spef therefore reads it here, before the
# constraints, and once more after them for the loads that they set. Read
# after the constraints alone, the reference was chosen without wires: on
# clean-18's routed top that register sat 13.4 ps earlier than sign-off's,
# and the repair saw every venue input 13 ps better than sign-off did
# (ev_data[494] into port 7's skid register: +1.9 ps against -11.2 ps at
# 1111 ps).
if {[info exists input_spef] && $input_spef ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $input_spef
  }
}
read_constraints

# PARASITICS
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(DONT_USE_CELLS)

# HOLD CELLS
# Only the hold repair may use the delay cells HB1 to HB4 in RVT, which the
# platform's list bars (specification, repair margins).
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
