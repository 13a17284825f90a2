source [file join [file dirname [info script]] common.tcl]

read_stage [file join $results $::env(FINISH_INPUT).odb]
set block [ord::get_db_block]

proc count_taps {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr count
    }
  }
  return $count
}

proc router_markers {report name} {
  drt::check_drc -output_file $report -marker_name $name
  return [[[ord::get_db_block] findMarkerCategory $name] getMarkerCount]
}

set taps_before [count_taps]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set markers_before [router_markers [file join $results 6_final.route_drc.rpt] ROUTED]
}

# FILL
# The filler takes each gap's threshold from its neighbours, so it is given
# the fill and decap cells of all three.
filler_placement $tech_fill_cells
global_connect
check_placement -report_file_name [file join $results 6_final.placement.rpt]

# ROWS
set spans [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set cursor [$box xMin]
  set row_spans {}
  if {[dict exists $spans [$box yMin]]} {
    set row_spans [lsort -integer -index 0 [dict get $spans [$box yMin]]]
  }
  lappend row_spans [list [$box xMax] [$box xMax]]
  foreach span $row_spans {
    lassign $span lo hi
    if {$lo > $cursor && $cursor < [$box xMax]} {
      if {[incr gaps] <= 10} {
        puts [format "unfilled: %s from %.3f to %.3f um" [$row getName] [um $cursor] [um [expr {min($lo, [$box xMax])}]]]
      }
    }
    set cursor [expr {max($cursor, $hi)}]
  }
}
if {$gaps > 0} {
  error "$gaps row stretches are left without a cell"
}

# TAPS
if {[count_taps] != $taps_before} {
  error "fill changed the tap count from $taps_before to [count_taps]"
}
set uncovered [llength [tap_gaps $tap_reach]]
if {$uncovered > 0} {
  error "$uncovered row stretches are farther than $tap_reach um from a tap"
}

# SUPPLY PINS
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      if {[incr floating] <= 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are not on a supply net"
}

# ROUTER CHECK
# Decap cells put in after routing can come too close to the router's M1, so
# the router's checker runs again and may find no more than before.
if {$routed} {
  set markers_after [router_markers [file join $results 6_final.drc.rpt] FILLED]
  puts "router markers: $markers_before before fill, $markers_after after"
  if {$markers_after > $markers_before} {
    error "fill added [expr {$markers_after - $markers_before}] router markers"
  }
}

set fill_count 0
set decap_count 0
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    FILLER* { incr fill_count }
    DECAP* { incr decap_count }
  }
}
puts "fill: $fill_count filler and $decap_count decap cells, $taps_before taps, routed $routed"
report_utilization "final"

# NET NAMES
# The netlist writer renames a net that carries a port's name without being
# on that port (scan_out after stitching), while SPEF and SDC keep the name.
# It is renamed here, so that netlist, SPEF and SDC agree.
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net != "NULL" && $net != [$port getNet]} {
    puts "net [$net getName] is not on its port, renamed [$net getName]_internal"
    $net rename "[$net getName]_internal"
  }
}

# OUTPUTS
# The DEF is written before anything extracts parasitics, because extraction
# drops the router's patches.
save_stage 6_final
write_verilog -remove_cells $tech_fill_cells [file join $results 6_final.v]
