source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_place.tcl]
source [file join $::env(ECO_DIR) eco.tcl]
source $::env(ECO_CONE)

read_corners $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $tech_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

set start_cells [llength [$block getInsts]]
set touched [dict create]
set report_file [file join $results 7_eco.changes.txt]
set report [open $report_file w]

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getName] in $::tech_fill_cells}]
}

# START REGISTERS
# The start database's registers pair with the new netlist's by the name
# before the kind that synthesis appends.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    regsub {\$_[A-Z0-9_]+_$} [$inst getName] {} name
    dict set registers $name $inst
  }
}

proc start_iterm {kind name pin} {
  if {![dict exists $::registers $name]} {
    error "register $name is not in the start database"
  }
  set iterm [[dict get $::registers $name] findITerm $pin]
  if {$iterm == "NULL"} {
    error "register $name has no pin $pin"
  }
  return $iterm
}

global_route -start_incremental

# NEW CELLS
foreach {name master_name} $eco_cells {
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    error "no cell $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $eco_prefix$name]
  if {$inst == "NULL"} {
    error "cell $eco_prefix$name exists in the start database"
  }
  puts $report "added $eco_prefix$name $master_name"
}

# NETS
# A net driven inside the cone is new. Any other is the start database's net
# of the same register output, block pin or port.
set old_data {}
foreach {name source sinks} $eco_nets {
  switch [lindex $source 0] {
    cell {
      set net [odb::dbNet_create $block $eco_prefix$name]
      if {$net == "NULL"} {
        error "net $eco_prefix$name exists in the start database"
      }
      [[$block findInst $eco_prefix[lindex $source 1]] findITerm [lindex $source 2]] connect $net
    }
    register {
      set net [[start_iterm {*}$source] getNet]
    }
    block {
      set net [[[$block findInst [lindex $source 1]] findITerm [lindex $source 2]] getNet]
    }
    port {
      set net [[$block findBTerm [lindex $source 1]] getNet]
    }
  }
  if {$net == "NULL"} {
    error "no start net for $name ($source)"
  }
  dict set touched [$net getName] $net
  foreach sink $sinks {
    lassign $sink kind inst_name pin
    if {$kind == "register"} {
      set iterm [start_iterm register $inst_name $pin]
      lappend old_data [$iterm getNet]
      $iterm disconnect
    } else {
      set iterm [[$block findInst $eco_prefix$inst_name] findITerm $pin]
    }
    $iterm connect $net
  }
}

# DEAD GATES
# The old next-state logic that now drives nothing is removed, pass by pass,
# down to registers, blocks and ports.
set removed 0
set frontier [lmap net $old_data {$net getName}]
while {[llength $frontier]} {
  set net [$block findNet [lindex $frontier 0]]
  set frontier [lrange $frontier 1 end]
  if {$net == "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  if {![$driver isOutputSignal] || [is_register $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net} {
      incr outputs
    }
  }
  if {$outputs} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input != "NULL"} {
      dict set touched [$input getName] $input
      lappend frontier [$input getName]
    }
  }
  puts $report "removed [$inst getName] [[$inst getMaster] getName]"
  dict unset touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}

# TARGETS
# Each new cell goes where its pins' nets meet: the start pins stay put, and
# the new cells are moved to the mean of their nets' pins a few times over.
set new_cells [lmap {name master} $eco_cells {$block findInst $eco_prefix$name}]
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] 1
  }
}
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::target [$inst getName]]} {
    return [dict get $::target [$inst getName]]
  }
  return [iterm_centre $iterm]
}
set target [dict create]
set known {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[dict exists $placed [[$other getInst] getName]]} {
        lappend known [iterm_centre $other]
      }
    }
  }
}
if {![llength $known]} {
  error "no placed pin on the cones' nets"
}
set centre [list [expr {[tcl::mathop::+ {*}[lmap p $known {lindex $p 0}]] / [llength $known]}] \
                 [expr {[tcl::mathop::+ {*}[lmap p $known {lindex $p 1}]] / [llength $known]}]]
foreach inst $new_cells {
  dict set target [$inst getName] $centre
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] != $inst} {
          lappend points [pin_point $other]
        }
      }
    }
    if {[llength $points]} {
      dict set target [$inst getName] [list \
        [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
    }
  }
}

# ROOM
# Each new cell takes the nearest stretch of a row that holds only fill,
# decap or free sites, and only the fill and decap cells under it are
# removed. Every start cell stays where it is.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_spans [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [is_fill $inst] [$inst getName]]
  }
}

proc row_stretches {row} {
  set box [$row getBBox]
  set spans {}
  if {[dict exists $::row_spans [$box yMin]]} {
    set spans [lsort -integer -index 0 [dict get $::row_spans [$box yMin]]]
  }
  set stretches {}
  set start [$box xMin]
  set fills {}
  foreach span [concat $spans [list [list [$box xMax] [$box xMax] 0 {}]]] {
    lassign $span lo hi fill name
    if {$fill} {
      lappend fills $name
      continue
    }
    if {$lo > $start} {
      lappend stretches [list $start $lo $fills]
    }
    set fills {}
    set start [expr {max($start, $hi)}]
  }
  return $stretches
}

proc place_near {inst point} {
  lassign $point x y
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $y) > 40 * [dbu]} {
      continue
    }
    foreach stretch [row_stretches $row] {
      lassign $stretch lo hi fills
      if {$hi - $lo < $width} {
        continue
      }
      set origin [$box xMin]
      set left [expr {$origin + (($x - $width / 2 - $origin) / $::site_width) * $::site_width}]
      set left [expr {min(max($left, $lo), $hi - $width)}]
      set cost [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $row $left $fills]
      }
    }
  }
  if {![llength $best]} {
    error "no room for [$inst getName] within 40 um of its target"
  }
  lassign $best cost row left fills
  set right [expr {$left + $width}]
  set row_y [[$row getBBox] yMin]
  set kept {}
  foreach span [dict get $::row_spans $row_y] {
    lassign $span lo hi fill name
    if {$fill && $hi > $left && $lo < $right} {
      set cell [$::block findInst $name]
      puts $::report "removed $name [[$cell getMaster] getName]"
      odb::dbInst_destroy $cell
    } else {
      lappend kept $span
    }
  }
  lappend kept [list $left $right 0 [$inst getName]]
  dict set ::row_spans $row_y $kept
  $inst setOrient [$row getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
}

foreach inst $new_cells {
  place_near $inst [dict get $target [$inst getName]]
}

# LEGAL PLACES
# Every other cell is locked while the placer checks the new ones, and then
# gets its own status back.
set status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst isPlaced]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name value} $status {
  [$block findInst $name] setPlacementStatus $value
}
check_placement
global_connect

# ROUTES
# The touched nets lose their wires and are routed again. A net's other
# wires stay, though the router may move them to make way.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report "rerouted $name"
}
global_route -end_incremental
set drc_report [file join $results 7_eco.drc.rpt]
proc route_touched {} {
  lassign [split $::signal_layers -] bottom top
  detailed_route -output_drc $::drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  set markers [count_markers $::drc_report]
  if {$markers > 0} {
    error "$markers router markers left, see $::drc_report"
  }
  set antenna_violations [check_antennas -report_file [file join $::results 7_eco.antenna.rpt]]
  if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations after the ECO's route"
  }
}
route_touched
save_stage 7_eco

proc extract_corners {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::results 7_eco.spef]
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
extract_corners
report_stage_timing "ECO route" [file join $results 7_eco.rpt]

# REPAIR
# Only when the routed change misses setup at ss, hold at ss or ff, or a
# slew or capacitance limit. Every start cell and every net that the change
# did not touch is held, so the repair works on the new and touched nets
# alone, and those are routed again. Cells and nets held already, such as
# the spares, stay held. The hold repair pads only the ends that miss and
# keeps the level's setup margin where it pads, as the layout stages do.
set limits [scan_enable_lifted {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}]
if {[worst_slack -max -corner ss] < 0 || [worst_slack -min -corner ss] < 0
    || [worst_slack -min -corner ff] < 0 || $limits > 0} {
  set held [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && ![$inst isDoNotTouch]} {
      dict set held [$inst getName] 1
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
      lappend held_nets [$net getName]
    }
  }
  foreach name [dict keys $held] {
    [$block findInst $name] setDoNotTouch 1
  }
  foreach name $held_nets {
    [$block findNet $name] setDoNotTouch 1
  }
  global_route -start_incremental
  scan_enable_lifted {repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin}
  repair_timing -setup -setup_margin $route_setup_margin
  unset_dont_use $tech_hold_cells
  repair_timing -hold -hold_margin $route_hold_margin -setup_margin $hold_setup_margin {*}[hold_repair_options]
  set_dont_use $tech_dont_use
  foreach name $held_nets {
    [$block findNet $name] setDoNotTouch 0
  }
  foreach name [dict keys $held] {
    [$block findInst $name] setDoNotTouch 0
  }

  foreach inst [$block getInsts] {
    if {[dict exists $held [$inst getName]]} {
      if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
      }
    } elseif {[lsearch -exact $new_cells $inst] < 0} {
      lappend new_cells $inst
      puts $report "added by repair [$inst getName] [[$inst getMaster] getName]"
    }
  }
  detailed_placement
  dict for {name value} $status {
    [$block findInst $name] setPlacementStatus $value
  }
  check_placement
  global_connect

  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        puts $report "rerouted [$net getName]"
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  route_touched
  save_stage 7_eco
  extract_corners
  report_stage_timing "ECO route after repair" [file join $results 7_eco.rpt]
}

# SUMMARY
# The region of the new cells, 8 um around them, for pictures of the change.
set box [[lindex $new_cells 0] getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]
foreach inst $new_cells {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set die [$block getDieArea]
puts $report [format "region %.2f %.2f %.2f %.2f" \
  [um [expr {max([$die xMin], $x0 - 8 * [dbu])}]] [um [expr {max([$die yMin], $y0 - 8 * [dbu])}]] \
  [um [expr {min([$die xMax], $x1 + 8 * [dbu])}]] [um [expr {min([$die yMax], $y1 + 8 * [dbu])}]]]
close $report
puts [format "ECO %s: %d cells added, %d logic cells removed, %d nets rerouted, %d cells before, %d after" \
  $eco_prefix [llength $new_cells] $removed [dict size $touched] $start_cells [llength [$block getInsts]]]
