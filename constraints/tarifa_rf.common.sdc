# DRIVERS AND LOADS
# The scheduler and the ALU drive the data ports through repeaters, taken as
# BUFx4. Both clock ports come from a leaf of the core's clock tree, taken as
# BUFx8, the strongest drive the limits allow.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {iss_valid iss_cfg iss_warp* iss_src_* iss_dst* iss_mask*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {wb_valid wb_data*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_n test_mode scan_en scan_in}]

# Each output reaches the neighbour's input register over a short wire:
# about 20 um of M4 or M5 (4 fF) and one gate input.
set_load 5 [get_ports {iss_ready wb_error op_* scan_out}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs inside the banks have a typical view only, so they take twice
# the cells' derate. The library is loaded only where the banks are read as
# netlists, as in flat timing.
set sram_cells [get_lib_cells -quiet */fakeram7_256x32]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# RESET
# rst_n is asynchronous to both clocks and enters only rf_sync. Its wire to
# the first stage is bounded to 400 ps so that the synchronizer keeps most
# of the period to resolve. Hold is not checked on it, because an edge that
# misses one clock is taken at the next.
set_max_delay 400 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
