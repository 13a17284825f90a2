include = ["signoff/tarifa_rf.common.toml"]
design = "design.json"

[files]
synth = "build/tarifa_rf/1_synth.v"
def = "build/tarifa_rf/6_final.def"
gds = "build/tarifa_rf/6_final.gds"
