# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode: rf_clock_mux passes clk, and scan_en is low, which also
# closes the clock gates' test enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is held low outside shift mode, so it is no input of this mode.
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] tarifa_rf.common.sdc]

# PORT BUDGETS
# The specification's budgets, counted from the mean clock arrival at the
# registers. Hold is checked from 0 on every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ISSUE STREAM
set_input_delay {*}$outside -max 380 [get_ports {iss_valid iss_cfg iss_warp* iss_src_* iss_dst* iss_mask*}]
set_input_delay {*}$outside -min 0 [get_ports {iss_valid iss_cfg iss_warp* iss_src_* iss_dst* iss_mask*}]

# iss_ready is driven from a register and has no budget of its own. It takes
# the operand buses' 425 ps, which leaves the scheduler more than half the
# period to use it.
set_output_delay {*}$outside -max 425 [get_ports iss_ready]
set_output_delay {*}$outside -min 0 [get_ports iss_ready]

# WRITE-BACK
set_input_delay {*}$outside -max 470 [get_ports {wb_valid wb_data*}]
set_input_delay {*}$outside -min 0 [get_ports {wb_valid wb_data*}]

# wb_error is a sticky status bit from a register, budgeted as iss_ready.
set_output_delay {*}$outside -max 425 [get_ports wb_error]
set_output_delay {*}$outside -min 0 [get_ports wb_error]

# OPERAND BUSES
set_output_delay {*}$outside -max 425 [get_ports op_*]
set_output_delay {*}$outside -min 0 [get_ports op_*]

# SCAN
# The scan data pins keep their timing arcs with scan_en low, so the chain
# ends are timed here too, with the write-back and operand budgets.
set_input_delay {*}$outside -max 470 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 425 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
