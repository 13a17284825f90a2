source [file join [file dirname [info script]] common.tcl]

read_stage [file join $results 3_pdn.odb]
set block [ord::get_db_block]

# FREE CLOCK
# Spare flops hang on the level's ungated clock root, so that the tree takes
# them as ordinary sinks and no register is left unclocked.
if {$clock_root_pin != ""} {
  lassign [split $clock_root_pin /] inst_name pin_name
  set clock_net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
} else {
  set clock_net [[$block findBTerm $cts_root_port] getNet]
}
if {$clock_net == "NULL"} {
  error "no free clock net for the spare flops"
}

# ANCHORS
# between A B: the middle of the gap between two macros.
# east_of MACRO FRACTION: the middle of the free space east of a macro, to
# the next macro or the core edge, at FRACTION of the macro's height.
# east_edge MACRO FRACTION: the macro's east edge at FRACTION of its height,
# so that the group stands against the halo's clearance.
# ports PATTERN INSET: the centre of the matching pins, INSET um into the core.
proc macro_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL" || ![[$inst getMaster] isBlock]} {
    error "spare anchor: no macro $name"
  }
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc span_middle {low_a high_a low_b high_b} {
  if {$high_a <= $low_b} {
    return [expr {($high_a + $low_b) / 2.0}]
  }
  if {$high_b <= $low_a} {
    return [expr {($high_b + $low_a) / 2.0}]
  }
  return [expr {(max($low_a, $low_b) + min($high_a, $high_b)) / 2.0}]
}

proc anchor_point {query} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign $query kind first second
  switch $kind {
    between {
      lassign [macro_box $first] ax0 ay0 ax1 ay1
      lassign [macro_box $second] bx0 by0 bx1 by1
      return [list [span_middle $ax0 $ax1 $bx0 $bx1] [span_middle $ay0 $ay1 $by0 $by1]]
    }
    east_of {
      lassign [macro_box $first] x0 y0 x1 y1
      set east [um [$core xMax]]
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [um [$box xMin]] >= $x1
            && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0} {
          set east [expr {min($east, [um [$box xMin]])}]
        }
      }
      return [list [expr {($x1 + $east) / 2.0}] [expr {$y0 + $second * ($y1 - $y0)}]]
    }
    east_edge {
      lassign [macro_box $first] x0 y0 x1 y1
      return [list $x1 [expr {$y0 + $second * ($y1 - $y0)}]]
    }
    ports {
      set xs {}
      set ys {}
      foreach bterm [$block getBTerms] {
        if {![string match $first [$bterm getName]]} {
          continue
        }
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
          lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {[llength $xs] == 0} {
        error "spare anchor: no port matches $first"
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set x [expr {min(max($x, [um [$core xMin]] + $second), [um [$core xMax]] - $second)}]
      set y [expr {min(max($y, [um [$core yMin]] + $second), [um [$core yMax]] - $second)}]
      return [list $x $y]
    }
  }
  error "spare anchor: unknown query $query"
}

# OBSTACLES
# Placed cells, macros with their halo and a clearance, and the M5 straps,
# under which the grid's via stacks block M2 to M4.
set obstacles {}
set halo_x [expr {round(([lindex $macro_halo 0] + $spare_macro_clearance) * [dbu])}]
set halo_y [expr {round(([lindex $macro_halo 1] + $spare_macro_clearance) * [dbu])}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } else {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set strap_clearance [expr {round($spare_strap_clearance * [dbu])}]
set straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] != $spare_strap_layer} {
        continue
      }
      lappend obstacles [list [expr {[$wire xMin] - $strap_clearance}] [$wire yMin] \
        [expr {[$wire xMax] + $strap_clearance}] [$wire yMax]]
      incr straps
    }
  }
}
if {$straps == 0} {
  error "no $spare_strap_layer straps found"
}

# Free stretches of a row, in database units, as {x_low x_high} pairs.
proc free_spans {row} {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $::obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span low high
      if {$x1 <= $low || $x0 >= $high} {
        lappend cut $span
        continue
      }
      if {$x0 > $low} {
        lappend cut [list $low $x0]
      }
      if {$x1 < $high} {
        lappend cut [list $x1 $high]
      }
    }
    set spans $cut
  }
  return $spans
}

# GROUPS
# Each cell takes the free site nearest the anchor, rows and sites counted
# alike, within spare_group_reach of it, so that a group stays compact.
# The tie cell goes first and takes the middle.
# Free sites are kept between spares in a row, so that their pins are not
# packed tighter than the logic around them.
set tie_master [[ord::get_db] findMaster [lindex $tech_tie_low 0]]
set tie_pin [lindex $tech_tie_low 1]
set rows [$block getRows]
set reach [expr {round($spare_group_reach * [dbu])}]
set group_count 0
set spare_count 0
foreach group $spare_groups {
  lassign $group label query
  lassign [anchor_point $query] anchor_x anchor_y
  set anchor_x [expr {round($anchor_x * [dbu])}]
  set anchor_y [expr {round($anchor_y * [dbu])}]

  set cells {}
  foreach {kind master_name count} $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master == "NULL"} {
      error "spare cell $master_name not found"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list spare_${label}_$kind$index $master [$master getWidth]]
    }
  }
  set cells [linsert [lsort -integer -decreasing -index 2 $cells] 0 [list spare_${label}_tie $tie_master]]

  set ordered_rows {}
  foreach row $rows {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $anchor_y)}]
    if {[$box xMax] > $anchor_x - $reach && [$box xMin] < $anchor_x + $reach} {
      lappend ordered_rows [list $distance $row]
    }
  }
  set ordered_rows [lsort -integer -index 0 $ordered_rows]

  set placed {}
  set waiting {}
  foreach cell $cells {
    lassign $cell name master
    set width [$master getWidth]
    set best ""
    foreach item $ordered_rows {
      lassign $item row_distance row
      if {$row_distance > $reach || ($best != "" && $row_distance >= [lindex $best 0])} {
        break
      }
      set site_width [[$row getSite] getWidth]
      set origin [[$row getBBox] xMin]
      foreach span [free_spans $row] {
        lassign $span low high
        set low [expr {$origin + (($low - $origin + $site_width - 1) / $site_width) * $site_width}]
        set x [expr {min(max($anchor_x - $width / 2, $low), $high - $width)}]
        set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
        if {$x < $low} {
          set x [expr {$x + $site_width}]
        }
        if {$x + $width > $high} {
          continue
        }
        set offset [expr {abs($x + $width / 2 - $anchor_x)}]
        set distance [expr {$offset + $row_distance}]
        if {$offset <= $reach && ($best == "" || $distance < [lindex $best 0])} {
          set best [list $distance $x $row]
        }
      }
    }
    if {$best == ""} {
      lappend waiting $name
      continue
    }
    lassign $best distance x row
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set padding [expr {$spare_cell_padding * [[$row getSite] getWidth]}]
    lappend ::obstacles [list [expr {$x - $padding}] [[$row getBBox] yMin] [expr {$x + $width + $padding}] [[$row getBBox] yMax]]
    lappend placed $inst
  }
  if {[llength $waiting]} {
    error "spare group $label: [join $waiting] find no free site within $spare_group_reach um"
  }

  # CONNECTIONS
  # Every data input, scan input and scan enable goes to the group's tie
  # cell, every flop clock to the free clock, and outputs stay open.
  set tie [lindex $placed 0]
  set low [odb::dbNet_create $block spare_${label}_low]
  [$tie findITerm $tie_pin] connect $low
  foreach inst [lrange $placed 1 end] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] != "INPUT"} {
        continue
      }
      if {[$mterm getSigType] == "CLOCK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $low
      }
    }
  }
  foreach inst $placed {
    if {![inst_is $inst register]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1

  set box_x0 [tcl::mathfunc::min {*}[lmap inst $placed {[$inst getBBox] xMin}]]
  set box_y0 [tcl::mathfunc::min {*}[lmap inst $placed {[$inst getBBox] yMin}]]
  set box_x1 [tcl::mathfunc::max {*}[lmap inst $placed {[$inst getBBox] xMax}]]
  set box_y1 [tcl::mathfunc::max {*}[lmap inst $placed {[$inst getBBox] yMax}]]
  puts [format "spare group %s: %d cells at %.2f %.2f, box %.2f %.2f %.2f %.2f um" $label [llength $placed] \
    [um $anchor_x] [um $anchor_y] [um $box_x0] [um $box_y0] [um $box_x1] [um $box_y1]]
  incr group_count
  incr spare_count [llength $placed]
}
global_connect

# REPORT
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
  }
}
lassign [area_summary] cells macros taps
puts [format "spares: %d groups, %d cells, %.1f um2, %.2f%% of the cell area" \
  $group_count $spare_count $spare_area [expr {100.0 * $spare_area / $cells}]]
report_utilization "spares in"

save_stage 3_spares
