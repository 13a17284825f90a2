include = ["signoff/tarifa_rf.limits.toml", "signoff/tarifa_rf.bumps.toml"]
patience = 3

# The banks' timing views. CI runs the early check on the placed top with
# the placed bank's views (-D bank_lib_...).
[vars]
bank_lib_slow = "build/rf_bank/rf_bank.ss.lib"
bank_lib_typical = "build/rf_bank/rf_bank.tt.lib"
bank_lib_fast = "build/rf_bank/rf_bank.ff.lib"

[[mode]]
name = "func"
sdc = ["constraints/tarifa_rf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tarifa_rf.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "rf_bank"
lef = "build/rf_bank/rf_bank.lef"
gds = "build/rf_bank/6_final.gds"
lib = { slow = "$bank_lib_slow", typical = "$bank_lib_typical", fast = "$bank_lib_fast" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's own scan segment is stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by rf_sync in the west column"

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "scan_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
