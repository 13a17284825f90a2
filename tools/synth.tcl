set out [lindex $argv 0]
set top $env(SYNTH_TOP)
file mkdir $out

# LIBRARIES
# Cells first and the SRAM last, because the first library sets the units.
read_liberty {*}$env(SYNTH_LIBS)
read_liberty {*}$env(SYNTH_MACRO_LIBS)
read_lef -tech {*}$env(SYNTH_TECH_LEF)
read_lef -library {*}$env(SYNTH_CELL_LEFS)
flow_source $env(SYNTH_RC_TCL)

# Flops stay on LVT DFFHQN, whose scan twin SDFH the layout swaps in after
# the floorplan. No latch is needed.
set barred $env(SYNTH_DONT_USE)
lappend barred DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DLL* DHL*
set_dont_use $barred
set_tie_cells -high $env(SYNTH_TIE_HIGH) -low $env(SYNTH_TIE_LOW)

# DESIGN
set boxes {}
foreach box $env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
# Modules named here stay whole, so that the layout can find their cells
# and place them as a group.
if {$env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy {*}$env(SYNTH_KEEP_MODULES)
}
read_rtl -top $top {*}$boxes {*}$env(SYNTH_FILES)

# Registers keep their RTL names and polarity, so that the sign-off check
# of the RTL and the equivalence check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $env(SYNTH_THREADS)

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival once the tree is
# built. A zero latency gives the same reference here, so that outputs do not
# also pay the estimated depth of the tree.
foreach clock [all_clocks] {
    set_clock_latency 0 $clock
}

# An always-enabled clock gate would be swept without this.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# BUILD
synthesize -stages $out/1_synth.stages
write_netlist $out/1_synth.v
report_results > $out/1_synth.results.txt
report_estimate > $out/1_synth.estimate.txt
report_checks -path_count 20 > $out/1_synth.paths.txt
report_cell_usage > $out/1_synth.usage.txt

# CELL COUNT
set total 0
set logic 0
set flops 0
set buffers 0
set ties 0
set macros 0
set boxes 0
set gating 0
set cell_area 0.0
set macro_area 0.0
array set by_vt {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} {
        incr boxes
        continue
    }
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr total
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        incr by_vt($vt)
    }
    if {[string match DFF* $master] || [string match SDF* $master]} {
        incr flops
    } elseif {[string match ICG* $master]} {
        incr gating
    } elseif {[string match TIE* $master]} {
        incr ties
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } else {
        incr logic
    }
}
set report [open $out/1_synth.cells.txt w]
puts $report [format "%-32s %10s" design $top]
puts $report [format "%-32s %10d" "standard cells" $total]
puts $report [format "%-32s %10d" "logic cells, no buffers or ties" $logic]
puts $report [format "%-32s %10d" flops $flops]
puts $report [format "%-32s %10d" "clock gates" $gating]
puts $report [format "%-32s %10d" buffers $buffers]
puts $report [format "%-32s %10d" "tie cells" $ties]
puts $report [format "%-32s %10.1f" "standard cell area (um2)" $cell_area]
puts $report [format "%-32s %10d" macros $macros]
puts $report [format "%-32s %10.1f" "macro area (um2)" $macro_area]
puts $report [format "%-32s %10d" "black boxes" $boxes]
foreach vt {L R SL} {
    set share [expr {$total ? 100.0 * $by_vt($vt) / $total : 0.0}]
    puts $report [format "%-32s %10d %5.1f%%" "cells ${vt}VT" $by_vt($vt) $share]
}
close $report
