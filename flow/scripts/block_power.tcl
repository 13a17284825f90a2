set top $::env(POWER_TOP)
set out $::env(POWER_OUT)
set sram_master $::env(POWER_SRAM)
set unannotated_limit $::env(POWER_UNANNOTATED_LIMIT)
set faults {}

# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# PARASITICS
# The top's SPEF, then the bank's for each instance of the bank, as flat
# timing reads them.
read_spef $::env(POWER_SPEF)
set blocks {}
foreach cell [get_cells -filter "ref_name == $::env(POWER_BLOCK)"] {
  lappend blocks [get_full_name $cell]
}
set blocks [lsort -dictionary $blocks]
if {[llength $blocks] == 0} {
  error "$top holds no instance of $::env(POWER_BLOCK)"
}
foreach block $blocks {
  read_spef -path $block $::env(POWER_BLOCK_SPEF)
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found [0-9]+ unannotated drivers} $annotation]} {
  error "the parasitic annotation report was not understood"
}
set unannotated_nets {}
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
    lappend unannotated_nets $name
  }
}
if {[llength $unannotated_nets]} {
  lappend faults "[llength $unannotated_nets] drivers of a load without parasitics (first [lindex $unannotated_nets 0])"
}

# DRIVERS AND LOADS
# Only the common constraints are read. The functional ones hold scan_clk,
# scan_en and test_mode by case analysis, and no clock is defined, because
# the power engine gives every pin on a clock network the clock's full rate
# in place of the simulated one, and a gated SRAM clock would count every
# edge.
read_sdc $::env(POWER_SDC)
if {[llength [all_clocks]]} {
  lappend faults "the constraints define clocks: [get_full_name [all_clocks]]"
}

# ACTIVITY
read_saif -scope $::env(POWER_SAIF_SCOPE) $::env(POWER_SAIF)
with_output_to_variable activity { report_activity_annotation -report_unannotated }
if {![regexp -line {^unannotated +([0-9]+)$} $activity -> unannotated_count]
    || ![regexp -line {^saif +([0-9]+)$} $activity -> saif_count]
    || ![regexp -line {^Unannotated pins:$} $activity]} {
  error "the activity annotation report was not understood"
}
# The outputs of spare cells stand on no net (make check-spares holds them
# open), so they have no wire to switch and cannot be in the record. They
# are counted apart.
proc spare_output {name} {
  return [regexp {(^|/)spare_[^/]+/(Y|QN)$} $name]
}

set unannotated_pins {}
set spare_outputs {}
set listing 0
foreach line [split $activity \n] {
  if {$line == "Unannotated pins:"} {
    set listing 1
  } elseif {$listing && [regexp {^ (\S+)$} $line -> name]} {
    lappend unannotated_pins $name
  }
}
if {[llength $unannotated_pins] != $unannotated_count} {
  error "the activity report counts $unannotated_count pins without activity and lists [llength $unannotated_pins]"
}
set listed $unannotated_pins
set unannotated_pins {}
foreach name $listed {
  if {[spare_output $name]} {
    lappend spare_outputs $name
  } else {
    lappend unannotated_pins $name
  }
}
set unannotated_count [llength $unannotated_pins]
puts "block power: [llength $spare_outputs] outputs of spare cells left out of the activity checks"
set channel [open $out/spare_outputs.txt w]
puts $channel [join $spare_outputs \n]
close $channel
set channel [open $out/unannotated_pins.txt w]
puts $channel [join $unannotated_pins \n]
close $channel
if {$unannotated_count > $unannotated_limit} {
  lappend faults "$unannotated_count pins without simulated activity, over the allowance of $unannotated_limit (first [lindex $unannotated_pins 0])"
}

# POWER
set scene [sta::cmd_scene]
report_power -digits 6 > $out/power.rpt

set leaves [get_cells -hierarchical -filter "is_hierarchical == 0"]
set channel [open $out/instances.tsv w]
puts $channel [join {instance master group bank internal switching leakage} \t]
set srams {}
foreach cell $leaves {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set bank -
  set group top
  foreach block $blocks {
    if {[string first "$block/" $name] == 0} {
      set bank $block
      set group bank
      break
    }
  }
  if {$master == $sram_master} {
    if {$bank == "-"} {
      lappend faults "SRAM $name lies outside every bank"
    }
    set group sram
    lappend srams $cell
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage
  puts $channel [join [list $name $master $group $bank $internal $switching $leakage] \t]
}
close $channel

# ACTIVITY IN USE
# The power engine spreads the recorded activity from the design's inputs
# and registers, and never from an SRAM's clock to its read data, so the
# SRAM outputs and every pin on their nets keep no activity. The read data's
# switching is added below from the record, with the engine's formula. The
# internal power of the pins on those nets is left out.
set read_pins [dict create]
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == output"] {
    foreach member [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      dict set read_pins [get_full_name $member] 1
    }
  }
}
set idle_read 0
set idle_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [get_property $pin direction] == "internal"} {
    continue
  }
  set origin [lindex [get_property $pin activity] 2]
  set name [get_full_name $pin]
  if {$origin == "saif" || $origin == "constant" || [spare_output $name]} {
    continue
  }
  if {[dict exists $read_pins $name]} {
    incr idle_read
  } else {
    lappend idle_pins "$name ($origin)"
  }
}
set channel [open $out/idle_pins.txt w]
puts $channel [join $idle_pins \n]
close $channel
if {[llength $idle_pins] > $unannotated_limit} {
  lappend faults "[llength $idle_pins] pins outside the SRAM read data take no recorded activity (first [lindex $idle_pins 0])"
}

set window_length [expr {$::env(POWER_WINDOW_PS) * 1e-12}]
set vdd $::env(POWER_VDD)
set read_switching [dict create]
set channel [open $::env(POWER_MACRO_OUTPUTS)]
set read_outputs 0
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+)/([^/]+) ([0-9]+)$} $line -> instance pin_name transitions]} {
    error "line not understood in $::env(POWER_MACRO_OUTPUTS): $line"
  }
  set pin [get_pins -quiet "$instance/$pin_name"]
  if {[llength $pin] != 1} {
    error "no pin $instance/$pin_name"
  }
  set capacitance [[get_nets -of_objects $pin] capacitance $scene max]
  set power [expr {0.5 * $capacitance * $vdd * $vdd * $transitions / $window_length}]
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $read_switching $instance]} {
    dict set read_switching $instance 0.0
  }
  dict set read_switching $instance [expr {[dict get $read_switching $instance] + $power}]
  incr read_outputs
}
close $channel
if {$read_outputs == 0} {
  error "$::env(POWER_MACRO_OUTPUTS) lists no SRAM output"
}
set channel [open $out/activity.txt w]
puts $channel "recorded_pins $saif_count"
puts $channel "unrecorded_pins $unannotated_count"
puts $channel "sram_read_pins_dropped $idle_read"
puts $channel "other_pins_dropped [llength $idle_pins]"
puts $channel "sram_outputs_added $read_outputs"
close $channel

# SRAM CLOCKS
set channel [open $out/srams.tsv w]
puts $channel [join {instance internal switching leakage read_switching clk_transitions clk_duty clk_origin} \t]
foreach sram $srams {
  set name [get_full_name $sram]
  lassign [sta::instance_power $sram $scene] internal switching leakage
  if {![dict exists $read_switching $name]} {
    error "no read data listed for SRAM $name"
  }
  if {$switching > 0.0} {
    lappend faults "the power engine counts the switching of SRAM $name itself, which the read data would count twice"
  }
  set clock_pin [get_pins -quiet $name/$::env(POWER_SRAM_CLOCK)]
  if {[llength $clock_pin] != 1} {
    error "SRAM $name has no pin $::env(POWER_SRAM_CLOCK)"
  }
  lassign [get_property $clock_pin activity] density duty origin
  puts $channel [join [list $name $internal $switching $leakage [dict get $read_switching $name] \
    [format %.1f [expr {$density * $window_length}]] $duty $origin] \t]
}
close $channel

# VERDICT
puts [format "block power %s: %d leaf instances, %d SRAMs in %d blocks, %d pins with recorded activity, %d without" \
  $top [llength $leaves] [llength $srams] [llength $blocks] $saif_count $unannotated_count]
puts [format "block power %s: %d pins on SRAM read data and %d other pins take no recorded activity in the power engine" \
  $top $idle_read [llength $idle_pins]]
if {[llength $faults]} {
  puts "BLOCK POWER FAIL: [join $faults {; }]"
  exit 1
}
puts "BLOCK POWER PASS"
exit 0
