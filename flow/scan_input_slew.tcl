# SCAN INPUT SLEW OF THE BANK'S TIMING VIEW
# Sourced by flow/views.tcl and scripts/handoff.tcl after write_timing_model.
# The model's setup and hold values do not depend on the input slew: they
# hold for the sharp edge that the view was written with. Each of the bank's
# scan inputs reaches a delay cell of the hold repair at the port, whose
# delay grows with the slew (161 to 219 ps from 10 to 172 ps at SS, on
# clean-13's bank), and the top's budget leaves those inputs the least room
# across the levels: in clean-13, flat timing read -14.0 ps through bank 0's
# scan_in[1], reached at 171.6 ps of slew, where the view read +75.4 ps. The
# view therefore asks the top for at most 60 ps on each scan input, which the
# top's electrical repair meets like any other slew limit, and which bounds
# the view's error to the cell's delay at that slew.
namespace eval scan_input_slew {
  variable limit 60
}

proc scan_input_slew::apply {view} {
  variable limit
  set file [open $view]
  set text [read $file]
  close $file
  set count [regsub -all {(pin\("scan_in\[\d+\]"\) \{\s*direction : input;)} $text \
    "\\1\n      max_transition : $limit;" text]
  if {$count != 4} {
    error "scan_input_slew: $count scan inputs found in $view, not 4"
  }
  set file [open $view w]
  puts -nonewline $file $text
  close $file
  puts "scan_input_slew: max_transition $limit ps on $count scan inputs of $view"
}
