include = "signoff/rf_bank.limits.toml"
design = "designs/rf_bank.json"

[files]
synth = "build/rf_bank/1_synth.v"
def = "build/rf_bank/6_final.def"
gds = "build/rf_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rf_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rf_bank.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched after global placement"

# The specification counts each SRAM at 2.5 mW for IR drop (section
# Power). With gated clocks the least-loaded SRAM draws 1.239 mW of its own
# in this run (run r25), so 1.27 mW is added to every SRAM, and a busy one
# counts its own power above 2.5 mW.
[power]
macro_mw.fakeram7_256x32 = 1.27

# Every input leaves a top register in the middle channel and every output
# ends at the east column's select; the derivation is in the bank's SDC.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# A scan shift with traffic at the functional pins must leave every SRAM
# word as it was, because scan_en holds each SRAM's clock gate shut.
[[extra_bench]]
top = "rf_bank_shift_tb"
files = ["tb/rf_bank_shift_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3 +gap=3"]
