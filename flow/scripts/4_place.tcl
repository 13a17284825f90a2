source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_stage [file join $results 3_pdn.odb]
read_constraints
set_dont_use $tech_dont_use

# CONSTRAINT AND MACRO CHECKS
# An unclocked register or an unconstrained endpoint stops the flow here,
# before the placer times around it.
set setup_report [file join $results 4_place.check_setup.rpt]
check_setup -verbose > $setup_report
set report_file [open $setup_report]
foreach line [split [read $report_file] "\n"] {
  if {![regexp {^  (\S+)} $line -> name]} {
    continue
  }
  set allowed 0
  foreach pattern $check_setup_allowed {
    if {[string match $pattern $name]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    error "check_setup reports $name, see $setup_report"
  }
}
close $report_file

set block [ord::get_db_block]
set core [$block getDieArea]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] is not fixed inside the die"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed_macros $inst
}
set_routing_layers -signal $tech_signal_layers($design) -clock $tech_clock_layers($design)

# SCAN FLOPS
scan_swap
scan_free_output
if {[flops_left_plain]} {
  error "[flops_left_plain] flops without a scan twin"
}
global_connect
report_utilization "scan flops in"

# CHANNEL GROUPS
# Each group's cells are held east of its macro, from the macro's east edge
# to the next macro or the core edge: where that channel meets the strip on
# the macro's outer edge (corner), or beside the outer half of the macro
# (beside).
foreach channel_group $channel_groups {
  lassign $channel_group prefix macro_name where
  set macro [$block findInst $macro_name]
  if {$macro == "NULL"} {
    error "channel group $prefix: no macro $macro_name"
  }
  set box [$macro getBBox]
  set east [[$block getCoreArea] xMax]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[[$other getMaster] isBlock] && [$other_box xMin] >= [$box xMax]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set east [expr {min($east, [$other_box xMin])}]
    }
  }
  set core [$block getCoreArea]
  set centre [expr {([$core yMin] + [$core yMax]) / 2}]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$where == "beside"} {
    if {[$box yMin] >= $centre} {
      set low $middle
      set high [$box yMax]
    } else {
      set low [$box yMin]
      set high $middle
    }
  } elseif {[$box yMin] >= $centre} {
    set low [$box yMax]
    set high [$core yMax]
  } else {
    set low [$core yMin]
    set high [$box yMin]
  }
  set region [odb::dbRegion_create $block $prefix]
  odb::dbBox_create $region [$box xMax] $low $east $high
  set group [odb::dbGroup_create $region $prefix]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first "$prefix/" [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "channel group $prefix has no cells"
  }
  puts [format "channel group %s: %d cells, x %.2f to %.2f um, y %.2f to %.2f um" \
    $prefix $members [um [$box xMax]] [um $east] [um $low] [um $high]]
}

# COLUMN GROUPS
# Cells whose names match one of the patterns are held to the column east of
# the given macro, over the given height centred on the middle channel.
foreach column_group $column_groups {
  lassign $column_group pattern macro_name height
  set macro [$block findInst $macro_name]
  if {$macro == "NULL"} {
    error "column group $pattern: no macro $macro_name"
  }
  set core [$block getCoreArea]
  set centre [expr {([$core yMin] + [$core yMax]) / 2}]
  set half [expr {round($height * [dbu] / 2)}]
  set region [odb::dbRegion_create $block "column_[$macro getName]"]
  odb::dbBox_create $region [[$macro getBBox] xMax] [expr {$centre - $half}] [$core xMax] [expr {$centre + $half}]
  set group [odb::dbGroup_create $region "column_[$macro getName]"]
  set members 0
  foreach inst [$block getInsts] {
    foreach member_pattern $pattern {
      if {[string match $member_pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "column group $pattern has no cells"
  }
  puts [format "column group %s: %d cells, %.1f um high" $pattern $members $height]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAIN
scan_stitch
set chain_length [scan_trace]
puts "scan chain: $chain_length flops"
global_placement -incremental -timing_driven -density $place_density

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
global_connect
if {[scan_trace] != $chain_length} {
  error "repair changed the scan chain"
}

# REPORTS
estimate_parasitics -placement
set report [file join $results 4_place.rpt]
report_tns > $report
report_wns >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {input_pin fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_utilization "placed"
puts [format "worst slack %.1f, total negative slack %.1f" [worst_slack -max] [total_negative_slack -max]]
report_path_structure 20 [file join $results 4_place.paths.rpt]
report_path_structure 20 [file join $results 4_place.internal.rpt] \
  -from [all_registers -clock_pins] -to [all_registers -data_pins]

save_stage 4_place
write_verilog [file join $results 4_place.v]
