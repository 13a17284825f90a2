proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    error "port $name has no net"
  }
  return $net
}

# Spare cells hold no state of the design and stay off the chain, so every
# scan step passes over them by name.
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] != "NULL" && [$master findMTerm SE] != "NULL"}]
}

# SWAP
# Each plain flop becomes its scan twin under the same name, so that
# equivalence and the register names of the netlist still match. SE goes to
# the scan enable port and SI stays open until the chain is stitched.
proc scan_swap {} {
  lassign $::scan_flop_map pattern replacement
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $::scan_enable_port]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_spare $inst]} {
      continue
    }
    if {[is_scan_flop $inst]} {
      incr kept
      continue
    }
    if {![regexp $pattern [$master getName]]} {
      continue
    }
    set twin_name [regsub $pattern [$master getName] $replacement]
    set twin [$db findMaster $twin_name]
    if {$twin == "NULL"} {
      error "scan twin $twin_name of [$master getName] not found"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$iterm isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    set new [odb::dbInst_create $block $twin "${name}_scan"]
    odb::dbInst_destroy $inst
    $new rename $name
    foreach {pin net} $nets {
      set iterm [$new findITerm $pin]
      if {$iterm == "NULL"} {
        error "$twin_name has no pin $pin"
      }
      $iterm connect $net
    }
    [$new findITerm SE] connect $enable
    incr swapped
  }
  puts "scan_swap: $swapped flops swapped, $kept already scan flops"
  return $swapped
}

proc flops_left_plain {} {
  lassign $::scan_flop_map pattern replacement
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# STITCH
# First stages of synchronizers: scan flops whose D is reached from one of
# the asynchronous ports through buffers and inverters only.
proc sync_first_stages {ports} {
  set first {}
  foreach port $ports {
    set frontier [list [port_net $port]]
    set seen {}
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_scan_flop $inst]} {
          if {[[$iterm getMTerm] getName] == "D"} {
            lappend first $inst
          }
        } elseif {[llength [$master getMTerms]] <= 4 && [master_is [$master getName] buffer inverter]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
              lappend frontier [$out getNet]
            }
          }
        }
      }
    }
  }
  return $first
}

# The scan flop whose D is driven, through buffers and inverters, by this
# flop's QN.
proc next_stage {inst} {
  set frontier [list [[$inst findITerm QN] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net == "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_scan_flop $load] && [[$iterm getMTerm] getName] == "D"} {
        return $load
      }
      if {[inst_is $load buffer inverter]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal]} {
            lappend frontier [$out getNet]
          }
        }
      }
    }
  }
  return ""
}

# Order the flops in columns of scan_column_width, north in even columns and
# south in odd ones, starting from the side of the chain's start, one clock
# net after the other. A bank's flops hang on eleven clock nets (the free
# clock and ten gates), whose branches the tree clocks up to 30 ps apart at
# ff, and a chain in plain columns crossed between them at most links, each
# of which then needed a hold buffer: 865 of the bank's 1,162 at the tree
# stage, against 226 for the whole bank with the flops kept together by
# clock net (run r30).
proc scan_order {flops start_box} {
  set core [[ord::get_db_block] getCoreArea]
  set width [expr {[$core dx] / [dbu]}]
  set columns [expr {max(2, 2 * int(round($width / $::scan_column_width / 2.0)))}]
  set column_width [expr {double([$core dx]) / $columns}]

  # Flops on one clock net (the free clock or one gate's output) stay
  # together, groups taken by their mean x, so that a shift crosses between
  # the tree's branches only once per group.
  set groups {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set name [expr {$net == "NULL" ? "" : [$net getName]}]
    dict lappend groups $name $inst
  }
  set ranked {}
  dict for {name members} $groups {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
    }
    lappend ranked [list [expr {$sum / [llength $members]}] $name]
  }
  set rank {}
  set index 0
  foreach item [lsort -real -index 0 $ranked] {
    dict set rank [lindex $item 1] [incr index]
  }
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set net [[$inst findITerm CLK] getNet]
    set group [dict get $rank [expr {$net == "NULL" ? "" : [$net getName]}]]
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_width))}]
    if {$column % 2} {
      set key [expr {-$y}]
    } else {
      set key $y
    }
    lappend keyed [list [expr {$group * $columns + $column}] $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  set pin_out [[[ord::get_db_block] findBTerm $::scan_out_port] getBBox]
  if {[$start_box xMin] > [$pin_out xMin]} {
    set ordered [lreverse $ordered]
  }
  return $ordered
}

# A synchronizer's first stage is followed by its own second stage, so no
# chain ends on it and its QN feeds nothing new.
proc keep_sync_pairs {ordered first_stages} {
  foreach first $first_stages {
    set second [next_stage $first]
    if {$second == ""} {
      error "synchronizer stage [$first getName] has no second stage"
    }
    set ordered [lsearch -all -inline -not -exact $ordered $second]
    set at [lsearch -exact $ordered $first]
    set ordered [linsert $ordered [expr {$at + 1}] $second]
  }
  set last [lindex $ordered end]
  if {[lsearch -exact $first_stages $last] >= 0} {
    error "scan chain ends on synchronizer stage [$last getName]"
  }
  return $ordered
}

# The netlist ties the scan output low, or joins it to the end of the
# chains below, until the chain is stitched. The port is cut loose now, with
# any tie cell and buffers in front of it, so that no repair works on that
# connection.
proc scan_free_output {} {
  set port [[ord::get_db_block] findBTerm $::scan_out_port]
  set port_net [port_net $::scan_out_port]
  set net $port_net
  while {1} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver == ""} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set tie [expr {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}}]
    set buffer [master_is [$master getName] buffer inverter]
    if {$loads || !($tie || $buffer)} {
      # the end of a chain, or a net that other cells read
      if {$net == $port_net} {
        $port disconnect
        $port connect [odb::dbNet_create [ord::get_db_block] "${::scan_out_port}_stitched"]
      }
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    if {$net != $port_net} {
      odb::dbNet_destroy $net
    }
    if {$tie} {
      break
    }
    set net [lindex $inputs 0]
  }
}

# Net and location that the chain starts from: a port, or a pin of a
# hardened block whose own chains come first.
proc scan_start {} {
  set block [ord::get_db_block]
  if {$::scan_chain_start == ""} {
    set bterm [$block findBTerm $::scan_in_port]
    return [list [port_net $::scan_in_port] [$bterm getBBox]]
  }
  lassign [split $::scan_chain_start /] inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    error "scan chain start $::scan_chain_start not found"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "${inst_name}_${pin}"]
    $iterm connect $net
  }
  return [list $net [$iterm getBBox]]
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![is_spare $inst]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    error "no scan flops to stitch"
  }
  lassign [scan_start] start_net start_box
  set ordered [keep_sync_pairs [scan_order $flops $start_box] [sync_first_stages $::scan_async_ports]]

  set out_port [$block findBTerm $::scan_out_port]
  set out_net [$out_port getNet]
  if {$out_net != "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        error "$::scan_out_port is still driven by [[$iterm getInst] getName]"
      }
    }
    $out_port disconnect
    if {[llength [$out_net getITerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }

  set previous $start_net
  set count 0
  foreach inst $ordered {
    set si [$inst findITerm SI]
    if {[$si getNet] != "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $previous
    }
    incr count
  }
  $out_port connect $previous
  if {$::scan_chain_start != ""} {
    set from $::scan_chain_start
  } else {
    set from $::scan_in_port
  }
  puts "scan_stitch: one chain of $count flops from $from to $::scan_out_port"
  return $count
}

# Walk the chain from its start to the scan output, through any buffers that
# repair put in, and return the number of flops on it.
proc scan_trace {} {
  set block [ord::get_db_block]
  set out_net [[$block findBTerm $::scan_out_port] getNet]
  set total 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![is_spare $inst]} {
      incr total
    }
  }
  set net [lindex [scan_start] 0]
  set count 0
  set visited [dict create]
  while {1} {
    # every net that this one reaches through buffers and inverters
    set frontier [list $net]
    set next ""
    set reaches_out 0
    while {[llength $frontier]} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {$current == $out_net} {
        set reaches_out 1
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] == "SI"} {
          if {$next != ""} {
            error "scan chain forks after [$inst getName]"
          }
          set next $inst
        } elseif {[inst_is $inst buffer inverter]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
              lappend frontier [$out getNet]
            }
          }
        }
      }
    }
    if {$next == ""} {
      if {!$reaches_out} {
        error "scan chain broken after $count flops at net [$net getName]"
      }
      break
    }
    if {[dict exists $visited [$next getName]]} {
      error "scan chain loops at [$next getName]"
    }
    dict set visited [$next getName] 1
    incr count
    set net [[$next findITerm QN] getNet]
  }
  if {$count != $total} {
    error "scan chain holds $count of $total scan flops"
  }
  return $count
}
