# CLOCK
# Inside the bank the scan clock arrives on port clk.
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift mode: scan_en high, so every flop takes its scan input and every
# clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rf_bank.common.sdc]

# PORT BUDGETS
# The same budgets as in mode func, against the 10 ns scan clock. Setup is
# easy here, and hold sees the same wires as in func.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# SCAN
set_input_delay {*}$outside -max 550 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 650 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# COMMANDS, WRITE-BACK AND OPERAND PORT
# The scan flop's data pin keeps a timing arc with scan_en high, so these
# ports still reach timed pins.
set_input_delay {*}$outside -max 550 [get_ports {rd_* wb_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {rd_* wb_* rst_n}]
set_output_delay {*}$outside -max 650 [get_ports op_data*]
set_output_delay {*}$outside -min 0 [get_ports op_data*]
