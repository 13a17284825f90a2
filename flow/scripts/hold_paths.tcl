# Worst hold path of each class of hold buffers at one corner and mode,
# with the launch and capture clocks expanded. Reads the classes that
# flow/hold_classes.py wrote as a Tcl list of buffer and class pairs.
set corner $::env(HOLD_CORNER)
set report $::env(HOLD_REPORT)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(HOLD_NETLIST)
link_design $::env(HOLD_TOP)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

set handle [open $::env(HOLD_CLASSES)]
set pairs [read $handle]
close $handle
if {[llength $pairs] == 0 || [llength $pairs] % 2} {
  error "no buffer classes read from $::env(HOLD_CLASSES)"
}
array set members {}
foreach {buffer class} $pairs {
  lappend members($class) $buffer
}

set out [open $report w]
puts $out "hold paths of $::env(HOLD_TOP) at $corner, constraints $::env(HOLD_SDC)"
close $out
set timed 0
foreach class [lsort [array names members]] {
  set pins {}
  foreach buffer $members($class) {
    set pin [get_pins -quiet "$buffer/Y"]
    if {[llength $pin] == 0} {
      error "hold buffer $buffer has no output pin Y"
    }
    lappend pins $pin
  }
  set out [open $report a]
  puts $out "\nCLASS $class: [llength $members($class)] buffers"
  close $out
  set before [file size $report]
  report_checks -path_delay min -through $pins -format full_clock_expanded -fields {input_pin} -digits 1 >> $report
  set handle [open $report]
  seek $handle $before
  set text [read $handle]
  close $handle
  # A class can be untimed in a mode, such as the SRAM inputs in shift,
  # where the SRAM clock gates are held shut. That is written out.
  if {[regexp {slack \((MET|VIOLATED)\)} $text]} {
    incr timed
  } elseif {[regexp {No paths found} $text]} {
    set out [open $report a]
    puts $out "CLASS $class: no timed hold path in this mode"
    close $out
  } else {
    error "the report of the $class buffers was not understood"
  }
}
if {$timed == 0} {
  error "no class has a timed hold path"
}
