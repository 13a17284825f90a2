source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_place.tcl]
source [file join $::env(ECO_DIR) eco.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

# REGISTERS BY NAME
# Synthesis appends the register's inferred kind to its name, which a
# change of the next state can alter, so registers pair by the name before
# the kind.
proc register_name {inst} {
  regsub {\$_[A-Z0-9_]+_$} [$inst getName] {} name
  return $name
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set registers [register_name $inst] $inst
  }
}

# CONES
# Backwards from each changed register's data pin through combinational
# cells. A cone ends at a register output, a block pin or an input port.
set cells [dict create]
set nets [dict create]
set frontier {}

proc net_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  set driver [net_driver $net]
  if {$driver == ""} {
    error "net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  if {[is_register $inst]} {
    return [list register [register_name $inst] $pin]
  }
  if {[[$inst getMaster] isBlock]} {
    return [list block [$inst getName] $pin]
  }
  return [list cell [$inst getName] $pin]
}

proc add_sink {net sink} {
  global nets frontier
  if {![dict exists $nets [$net getName]]} {
    dict set nets [$net getName] [list [net_source $net] {}]
    lappend frontier $net
  }
  set entry [dict get $nets [$net getName]]
  dict set nets [$net getName] [list [lindex $entry 0] [concat [lindex $entry 1] [list $sink]]]
}

foreach name $eco_registers {
  if {![dict exists $registers $name]} {
    error "register $name is not in $::env(NETLIST)"
  }
  set data [[dict get $registers $name] findITerm D]
  if {$data == "NULL" || [$data getNet] == "NULL"} {
    error "register $name has no data net"
  }
  add_sink [$data getNet] [list register $name D]
}

while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set source [lindex [dict get $nets [$net getName]] 0]
  if {[lindex $source 0] != "cell"} {
    continue
  }
  set inst [$block findInst [lindex $source 1]]
  if {[dict exists $cells [$inst getName]]} {
    continue
  }
  dict set cells [$inst getName] [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$iterm getNet] == "NULL"} {
      error "input [$inst getName]/[[$iterm getMTerm] getName] of the cone is not connected"
    }
    add_sink [$iterm getNet] [list cell [$inst getName] [[$iterm getMTerm] getName]]
  }
}

# PATCH
# Cells and nets for the edit of the start database, in a Tcl file.
set channel [open $::env(ECO_CONE) w]
puts $channel "set eco_cells {"
dict for {name master} $cells {
  puts $channel "  [list $name $master]"
}
puts $channel "}"
puts $channel "set eco_nets {"
dict for {name entry} $nets {
  puts $channel "  [list $name {*}$entry]"
}
puts $channel "}"
close $channel
puts "cones of $eco_registers: [dict size $cells] cells, [dict size $nets] nets"
