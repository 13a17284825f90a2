source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] post_place.tcl]

read_corners [file join $results 5_cts.odb]
set ::clock_tree_built 1
read_constraints
read_wire_values $groute_capacitance_scale
set_propagated_clock [all_clocks]
set_dont_use $tech_dont_use
set chain_length [scan_trace]

# GLOBAL ROUTE
# The router stops on edges without a free track, but passes edges that are
# over the adjusted capacity while tracks remain. It writes the congestion
# report only when some edge is over, and every such edge stops the stage.
set congestion_report [file join $results 6_groute.congestion.rpt]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $groute_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_stage_timing "global route before repair" [file join $results 6_groute.before.rpt]

# REPAIR
# Setup at ss and hold at ss and ff on the routes' parasitics. The routes
# of the nets that repair touches are redone at the end of the edits.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $groute_setup_margin
unset_dont_use $tech_hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin {*}[hold_repair_options]
set_dont_use $tech_dont_use
scan_enable_lifted {repair_design -slew_margin $slew_margin -cap_margin $cap_margin}
detailed_placement
check_placement
global_connect
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report]} {
  set overflow [count_markers $congestion_report]
  if {$overflow > 0} {
    error "$overflow gcell edges over capacity after global route, see $congestion_report"
  }
}
if {[scan_trace] != $chain_length} {
  error "repair changed the scan chain"
}

# ANTENNAS
# The kit's LEF gives no antenna rules, so this finds nothing unless rules
# are added to it.
set antenna_violations [check_antennas -report_file [file join $results 6_groute.antenna.rpt]]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after global route"
}

# REPORTS
estimate_parasitics -global_routing
report_utilization "after global route"
report_stage_timing "global route" [file join $results 6_groute.rpt]
report_path_structure 20 [file join $results 6_groute.paths.rpt]

# The guides also serve the strip and channel measurements.
write_guides [file join $results 6_groute.guide]

save_stage 6_groute
