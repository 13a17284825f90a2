source [file join [file dirname [info script]] common.tcl]

read_stage [file join $results 2_floorplan.odb]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# A connection is two layers and the options of add_pdn_connect. A bare
# third value is the cut pitch.
proc connect_layers {grid connects} {
  foreach connect $connects {
    set options [lrange $connect 2 end]
    if {[llength $options] == 1} {
      set options [list -cut_pitch [lindex $options 0]]
    }
    add_pdn_connect -grid $grid -layers [lrange $connect 0 1] {*}$options
  }
}

# Pitch and offset that put a strap pair on the centre line of every gap
# between macro columns (vertical layers) or rows (horizontal layers) and of
# the columns beside the array, with divisions - 1 more pairs in between.
proc lane_pitch_offset {layer width spacing divisions} {
  set vertical [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] == "VERTICAL"}]
  set spans {}
  foreach inst [instances_of $::macro_master] {
    set box [$inst getBBox]
    if {$vertical} {
      lappend spans [list [um [$box xMin]] [um [$box xMax]]]
    } else {
      lappend spans [list [um [$box yMin]] [um [$box yMax]]]
    }
  }
  set spans [lsort -unique -real -index 0 $spans]
  if {[llength $spans] < 2} {
    error "lanes on $layer need two macro columns or rows"
  }
  lassign [lindex $spans 0] first_lo first_hi
  set second_lo [lindex $spans 1 0]
  set lane_pitch [expr {$second_lo - $first_lo}]
  set centre [expr {($first_hi + $second_lo) / 2.0}]
  set pitch [expr {$lane_pitch / $divisions}]

  set core [[ord::get_db_block] getCoreArea]
  set core_lo [um [expr {$vertical ? [$core xMin] : [$core yMin]}]]
  set offset [expr {$centre - $spacing / 2.0 - $width - $core_lo}]
  set offset [expr {$offset - floor($offset / $pitch) * $pitch}]
  return [list [format %.3f $pitch] [format %.3f $offset]]
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
foreach stripe $pdn_stripes {
  lassign $stripe layer width spacing pitch offset
  if {$spacing == "followpins"} {
    add_pdn_stripe -grid core -layer $layer -width $width -followpins
    continue
  }
  if {$pitch == "lanes"} {
    lassign [lane_pitch_offset $layer $width $spacing $offset] pitch offset
    puts "$layer straps: pitch $pitch offset $offset"
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
connect_layers core $pdn_connects

# MACRO GRID
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
  -halo [lrepeat 4 $pdn_macro_halo]
connect_layers macros $pdn_macro_connects

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins are not connected"
}

save_stage 3_pdn
