# CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift mode: rf_clock_mux passes scan_clk to every register, every flop
# takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# clk is stopped while the chain shifts, so it is no input of this mode.
set_case_analysis 0 [get_ports clk]

source [file join [file dirname [info script]] tarifa_rf.common.sdc]

# PORT BUDGETS
# The tester drives and samples every port on scan_clk. The functional
# budgets are kept, which is loose at 10 ns, so that hold sees the same
# wires as in func.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# SCAN
set_input_delay {*}$outside -max 470 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 425 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# ISSUE STREAM, WRITE-BACK AND OPERAND BUSES
# The scan flop's data pin keeps a timing arc with scan_en high, so these
# ports still reach timed pins.
set_input_delay {*}$outside -max 380 [get_ports {iss_valid iss_cfg iss_warp* iss_src_* iss_dst* iss_mask*}]
set_input_delay {*}$outside -min 0 [get_ports {iss_valid iss_cfg iss_warp* iss_src_* iss_dst* iss_mask*}]
set_input_delay {*}$outside -max 470 [get_ports {wb_valid wb_data*}]
set_input_delay {*}$outside -min 0 [get_ports {wb_valid wb_data*}]
set_output_delay {*}$outside -max 425 [get_ports {iss_ready wb_error op_*}]
set_output_delay {*}$outside -min 0 [get_ports {iss_ready wb_error op_*}]
