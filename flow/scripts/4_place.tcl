source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_stage [file join $results 3_pdn.odb]
read_constraints
set_dont_use $tech_dont_use
set_routing_layers -signal $tech_signal_layers($design) -clock $tech_clock_layers($design)

# SCAN FLOPS
scan_swap
scan_free_output
if {[flops_left_plain]} {
  error "[flops_left_plain] flops without a scan twin"
}
global_connect
report_utilization "scan flops in"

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
