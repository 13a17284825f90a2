# DRIVERS AND LOADS
# Every bank input is driven by a repeater of the top's middle channel, taken
# as BUFx4. The clock pin is fed by a leaf of the top's trunk, taken as BUFx8.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_n scan_en scan_in rd_* wb_*}]

# scan_out sees the top's wire up to its first repeater, about 50 um of M4
# or M6 (9 fF) and one buffer input. op_data sees far less, a few um to the
# receive register's first cell, and takes the same bound.
set_load 10 [get_ports {op_data* scan_out}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
