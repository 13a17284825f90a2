`verilator_config

// CELL AND SRAM MODELS
// Left out of the record: every pin takes the activity of its net.
tracing_off -file "*/liberty.v"
tracing_off -file "*/cells.v"
tracing_off -file "*/fakeram7_256x32.v"
