# Worst hold path of each class of hold buffers at one corner and mode,
# with the launch and capture clocks expanded, or with HOLD_SINKS each
# class's need without the buffers. Reads the classes that
# flow/hold_classes.py wrote as Tcl lists of pairs.
set corner $::env(HOLD_CORNER)
set report $::env(HOLD_REPORT)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(HOLD_NETLIST)
link_design $::env(HOLD_TOP)
read_spef $::env(HOLD_SPEF)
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

# NEED WITHOUT THE BUFFERS
# With HOLD_SINKS given, this session takes every hold buffer out ahead of
# the constraints, joins its input net to its loads, and times each class's
# end points again: the count that then miss hold, the worst and the mean
# miss. The taken-out buffers' wires are left out of the parasitics.
set need [expr {[info exists ::env(HOLD_SINKS)] && $::env(HOLD_SINKS) != ""}]
if {$need} {
  set removed 0
  foreach {buffer class} $pairs {
    set input [get_pins "$buffer/A"]
    set output [get_pins "$buffer/Y"]
    set in_net [get_nets -of_objects $input]
    set out_net [get_nets -of_objects $output]
    if {[llength [get_ports -quiet -of_objects $out_net]]} {
      error "hold buffer $buffer drives a port"
    }
    foreach pin [get_pins -of_objects $out_net] {
      if {[get_full_name $pin] != [get_full_name $output]} {
        disconnect_pin $out_net $pin
        connect_pin $in_net $pin
      }
    }
    disconnect_pin $in_net $input
    delete_instance [get_cells $buffer]
    incr removed
  }
}

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

if {!$need} {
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
      # One line a class: slack, the launch and capture clock pins and their
      # arrival, taken from the report above.
      # The last clock pin before the data arrival is the launch's, the last
      # one after it the capture's.
      set split [string first "data arrival time" $text]
      set ends {}
      foreach part [list [string range $text 0 $split] [string range $text $split end]] {
        set found [regexp -all -inline -line {^\s+\S+\s+(\S+) \^ (\S+/(?:CLK|clk)) \(} $part]
        if {[llength $found] < 3} {
          error "the report of the $class buffers has no clock pin"
        }
        lappend ends [lindex $found end] [lindex $found end-1]
      }
      if {$split < 0 || ![regexp -line {^\s+(\S+)\s+slack \(} $text -> slack]} {
        error "the report of the $class buffers was not understood"
      }
      set out [open $report a]
      puts $out [format "SUMMARY %s slack %s launch %s at %s capture %s at %s" $class $slack {*}$ends]
      close $out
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
} else {
  set handle [open $::env(HOLD_SINKS)]
  set sink_pairs [read $handle]
  close $handle
  array set sinks {}
  foreach {class pin} $sink_pairs {
    lappend sinks($class) $pin
  }
  if {[array size sinks] == 0} {
    error "no end points read from $::env(HOLD_SINKS)"
  }
  set out [open $report w]
  puts $out "hold need of $::env(HOLD_TOP) at $corner without its $removed hold buffers, constraints $::env(HOLD_SDC)"
  close $out
  foreach class [lsort [array names sinks]] {
    set before [file size $report]
    report_checks -path_delay min -to [get_pins $sinks($class)] -group_path_count 100000 \
      -endpoint_path_count 1 -format end >> $report
    set handle [open $report]
    seek $handle $before
    set text [read $handle]
    close $handle
    set misses {}
    foreach {line slack} [regexp -all -inline -line {^\S+.*\s(-?[0-9.]+) \(VIOLATED\)$} $text] {
      lappend misses $slack
    }
    set met [regexp -all -line {\(MET\)$} $text]
    set out [open $report a]
    if {[llength $misses] + $met == 0} {
      puts $out "NEED $class: no timed end point in this mode"
    } elseif {[llength $misses]} {
      puts $out [format "NEED %s: %d of %d end points miss, worst %.1f ps, mean %.1f ps" $class \
        [llength $misses] [expr {[llength $misses] + $met}] [tcl::mathfunc::min {*}$misses] \
        [expr {[tcl::mathop::+ {*}$misses] / [llength $misses]}]]
    } else {
      puts $out "NEED $class: 0 of $met end points miss"
    }
    close $out
  }
}
