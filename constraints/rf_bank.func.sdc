# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode: scan_en low, which also closes the clock gates' test enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rf_bank.common.sdc]

# PORT BUDGETS
# Every port is registered at the bank edge, so the bank keeps one register
# stage and a short wire on each side, and the top gets the rest of the
# period for its wires. Budgets count from the mean clock arrival at the
# bank's registers.
#
# Inputs: a command or write-back bit leaves a top register in the middle
# channel and crosses up to 350 um to the farthest bank. At the slow corner
# with 5% derate that is about 80 ps clock to output, 200 ps of buffered M4
# and M5 at about 55 ps per 100 um, and 50 ps for the write-back fan-out to
# eight banks, 330 ps in all. The top gets 550 ps, which leaves the bank
# 943 - 28 - 550 = 365 ps from its pin to the edge register.
#
# op_data: the top takes each port in a receive register in the channel
# beside the bank, a few um from the pin, so its own share is that register's
# setup (16 ps at the slow corner) and a short wire. Hold binds there instead:
# the receive register is clocked from the top's tree, which is balanced to
# the bank's largest insertion delay, so about two bits in five arrive early
# by up to 40 ps at the fast corner and get one or two delay cells at the top
# (run r30). The top gets 650 ps for that padding and its setup, with about
# 390 ps to spare, which leaves the bank 265 ps for clock to output and its
# output buffer.
#
# Hold: the top's launching register is taken to switch at the bank's mean
# clock arrival with no delay (min 0), so the bank carries its own hold margin
# at the inputs and the top its own at op_data.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# COMMANDS AND WRITE-BACK
set_input_delay {*}$outside -max 550 [get_ports {rd_* wb_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {rd_* wb_* rst_n}]

# OPERAND PORT
set_output_delay {*}$outside -max 650 [get_ports op_data*]
set_output_delay {*}$outside -min 0 [get_ports op_data*]

# SCAN
# The chain is stitched through the top between banks, so scan_in and
# scan_out get the same budgets as the data ports.
set_input_delay {*}$outside -max 550 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 650 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
