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

[power]
macro_mw.fakeram7_256x32 = 2.5
