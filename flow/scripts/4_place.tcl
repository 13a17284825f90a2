source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_stage [file join $results 3_spares.odb]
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
set_routing_layers -signal $signal_layers -clock $clock_layers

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
# (beside). A cell joins the first group whose pattern matches its name.
foreach channel_group $channel_groups {
  lassign $channel_group pattern macro_name where
  set macro [$block findInst $macro_name]
  if {$macro == "NULL"} {
    error "channel group $pattern: no macro $macro_name"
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
  set region [odb::dbRegion_create $block "$macro_name.$where"]
  odb::dbBox_create $region [$box xMax] $low $east $high
  set group [odb::dbGroup_create $region "$macro_name.$where"]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] == "NULL" && [string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "channel group $pattern has no cells"
  }
  puts [format "channel group %s: %d cells, x %.2f to %.2f um, y %.2f to %.2f um" \
    $pattern $members [um [$box xMax]] [um $east] [um $low] [um $high]]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# REGISTERS AT THEIR PINS
# Each register that drives an output port through at most
# pin_register_stages inverters or buffers is moved level with its pin, with
# those cells and the gate on its D input beside it, and held there while
# the rest is placed again. Left to the placer, such registers gather where
# their inputs enter, and their outputs then run back along the column to
# the pins.
proc port_path {net depth} {
  if {[llength [$net getBTerms]] == 1} {
    return [list [lindex [$net getBTerms] 0] {}]
  }
  if {$depth == 0} {
    return {}
  }
  foreach load [$net getITerms] {
    set cell [$load getInst]
    if {![$load isInputSignal] || ![inst_is $cell inverter buffer]} {
      continue
    }
    foreach output [$cell getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
        set found [port_path [$output getNet] [expr {$depth - 1}]]
        if {$found != {}} {
          lassign $found port cells
          return [list $port [linsert $cells 0 $cell]]
        }
      }
    }
  }
  return {}
}

proc pin_cells {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      set found [port_path [$iterm getNet] $::pin_register_stages]
    }
  }
  if {$found == {}} {
    return {}
  }
  lassign $found port cells
  set cells [lreverse $cells]
  lappend cells $inst
  set data [[$inst findITerm D] getNet]
  if {$data != "NULL" && [llength [$data getITerms]] == 2} {
    foreach iterm [$data getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend cells [$iterm getInst]
      }
    }
  }
  return [list $port $cells]
}

set pinned {}
if {[llength $pin_registers] > 0} {
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set east [expr {[$core xMax] - round($pin_register_inset * [dbu])}]
  set matches [dict create]
  foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $pin_registers {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
        dict incr matches $pattern
      }
    }
    if {!$matched || ![is_scan_flop $inst]} {
      continue
    }
    set found [pin_cells $inst]
    if {$found == {}} {
      error "[$inst getName] drives no port through inverters or buffers"
    }
    lassign $found port cells
    set pin_box [$port getBBox]
    # the cells are lined up westward from the core's east edge
    if {[$pin_box xMax] != [[$block getDieArea] xMax]} {
      error "[$inst getName] drives [$port getName], which is not on the east edge"
    }
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
    set x $east
    foreach cell $cells {
      set x [expr {$x - [[$cell getMaster] getWidth]}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
      $cell setLocation $x $y
      lappend pinned $cell
    }
  }
  foreach pattern $pin_registers {
    if {![dict exists $matches $pattern]} {
      error "pin register pattern $pattern matches no instance"
    }
  }
  detailed_placement
  foreach cell $pinned {
    $cell setPlacementStatus FIRM
  }
  puts [format "registers at their pins: %d cells" [llength $pinned]]
}

# GATES AT THE MACRO CLOCK PINS
# The gate in front of a detached macro's clock pin stands in the channel
# level with that pin, beside the registers that drive the macro, so that
# its gated net stays a few microns long.
set gates 0
foreach master_name $cts_detached_masters {
  foreach inst [instances_of $master_name] {
    set gate [macro_clock_gate $inst $cts_macro_clock_pin]
    if {$gate == ""} {
      continue
    }
    set pin_box [[$inst findITerm $cts_macro_clock_pin] getBBox]
    set box [$inst getBBox]
    set halo [expr {round([lindex $macro_halo 0] * [dbu])}]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
      set x [expr {[$box xMin] - $halo - [[$gate getMaster] getWidth]}]
    } else {
      set x [expr {[$box xMax] + $halo}]
    }
    $gate setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $gate setPlacementStatus PLACED
    lappend pinned $gate
    incr gates
  }
}
if {$gates > 0} {
  detailed_placement
  foreach cell $pinned {
    $cell setPlacementStatus FIRM
  }
  puts "gates at macro clock pins: $gates"
}

# SCAN CHAIN
scan_stitch
set chain_length [scan_trace]
puts "scan chain: $chain_length flops"
global_placement -incremental -timing_driven -density $place_density
foreach cell $pinned {
  $cell setPlacementStatus PLACED
}

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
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
