set top $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set skew_limit $::env(FLAT_SKEW_LIMIT)
set report $::env(FLAT_REPORT)

# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# PARASITICS
# The constraints pick their reference register from the clock arrivals,
# so every SPEF is read ahead of them.
read_spef $::env(FLAT_SPEF)
set blocks {}
if {$::env(FLAT_BLOCK) != ""} {
  foreach cell [get_cells -filter "ref_name == $::env(FLAT_BLOCK)"] {
    lappend blocks [get_full_name $cell]
  }
  set blocks [lsort -dictionary $blocks]
  if {[llength $blocks] == 0} {
    error "$top holds no instance of $::env(FLAT_BLOCK)"
  }
  foreach block $blocks {
    read_spef -path $block $::env(FLAT_BLOCK_SPEF)
  }
}

# A driver without parasitics is timed as if it had no wire, so every one
# that drives a load must have been read from a SPEF.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ +(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $net] == 0 || [llength $loads]} {
    lappend unannotated $name
  }
}
if {![regexp {Found [0-9]+ unannotated drivers} $annotation]} {
  error "the parasitic annotation report was not understood"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# CLOCK SINKS
# Clock gates drive the tree and are no sinks of it, so a register whose
# cell has a clock output is left out.
proc is_clock_gate {pin} {
  foreach out [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      return 1
    }
  }
  return 0
}

set sinks {}
set registers 0
set gates 0
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock [all_clocks] -edge_triggered -clock_pins] {
    if {[is_clock_gate $pin]} {
      incr gates
      continue
    }
    lappend sinks [list $pin $edge]
    incr registers
  }
}
set srams [get_cells -quiet -hierarchical -filter "ref_name == $::env(FLAT_SRAM)"]
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == input && is_clock"] {
    lappend sinks [list $pin rise]
  }
}
if {$registers == 0 || [llength $srams] == 0} {
  error "found $registers register clock pins and [llength $srams] SRAMs"
}

# CLOCK ARRIVAL SPREAD
# Late arrival of the active edge at every sink, with the derates of the
# constraints. Each block's share is kept for the report.
set latest -1e30
set earliest 1e30
set unclocked {}
set by_block [dict create]
foreach sink $sinks {
  lassign $sink pin edge
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_$edge]
  if {$arrival == "" || abs($arrival) > 1e6} {
    lappend unclocked $name
    continue
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $name
  }
  set owner $top
  foreach block $blocks {
    if {[string first "$block/" $name] == 0} {
      set owner $block
    }
  }
  if {![dict exists $by_block $owner]} {
    dict set by_block $owner [list $arrival $arrival 0]
  }
  lassign [dict get $by_block $owner] low high count
  dict set by_block $owner [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
}
set spread [expr {$latest - $earliest}]

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# REPORT
set channel [open $report w]
puts $channel "flat timing of $top at $corner"
puts $channel "blocks read as netlists: [llength $blocks] ([join $blocks { }])"
puts $channel "drivers of a load without parasitics: [llength $unannotated]"
puts $channel [format "setup wns %.1f ps, tns %.1f ps" $setup_wns $setup_tns]
puts $channel [format "hold wns %.1f ps, tns %.1f ps" $hold_wns $hold_tns]
puts $channel [format "clock sinks: %d register clock pins, %d SRAM clock pins, %d clock gates left out" \
  $registers [llength $srams] $gates]
puts $channel [format "earliest late arrival %.1f ps at %s" $earliest $earliest_pin]
puts $channel [format "latest late arrival %.1f ps at %s" $latest $latest_pin]
puts $channel [format "clock arrival spread %.1f ps" $spread]
puts $channel ""
puts $channel [format "%-12s %7s %9s %9s %9s" level sinks earliest latest spread]
foreach owner [lsort -dictionary [dict keys $by_block]] {
  lassign [dict get $by_block $owner] low high count
  puts $channel [format "%-12s %7d %9.1f %9.1f %9.1f" $owner $count $low $high [expr {$high - $low}]]
}
close $channel

report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# VERDICT
# Setup is judged at the slow corner and hold at the fast one, the spread
# at both.
set faults {}
if {[llength $unannotated]} {
  lappend faults "[llength $unannotated] drivers without parasitics (first [lindex $unannotated 0])"
}
if {[llength $unclocked]} {
  lappend faults "[llength $unclocked] clock sinks without an arrival (first [lindex $unclocked 0])"
}
if {$corner == "ss" && $setup_wns < 0} {
  lappend faults [format "setup wns %.1f ps" $setup_wns]
}
if {$corner == "ff" && $hold_wns < 0} {
  lappend faults [format "hold wns %.1f ps" $hold_wns]
}
if {$spread > $skew_limit} {
  lappend faults [format "clock arrival spread %.1f ps over %s ps" $spread $skew_limit]
}
if {$corner ni {ss ff}} {
  lappend faults "corner $corner is neither ss nor ff"
}

set summary [format "flat timing %s %s: setup wns %.1f ps, hold wns %.1f ps, spread %.1f ps (limit %s ps) over %d sinks" \
  $top $corner $setup_wns $hold_wns $spread $skew_limit [llength $sinks]]
puts $summary
if {[llength $faults]} {
  puts "FLAT TIMING FAIL: [join $faults {; }]"
  exit 1
}
puts "FLAT TIMING PASS"
exit 0
