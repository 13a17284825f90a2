include = ["signoff/tarifa_rf.common.toml"]
design = "eco/clear_error/design.json"

[files]
synth = "build/eco/clear_error/1_synth.v"
def = "build/eco/clear_error/6_final.def"
gds = "build/eco/clear_error/6_final.gds"

# Against the routed top of release 1.0. The change's logic is new and the
# old next-state gate of wb_error is gone, so the netlist and logic are not
# kept. Every removed start cell is listed: the old gate, and the fill and
# decap cells under the new gates, whose gaps were filled again.
[frozen]
start = "build/tarifa_rf/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_11783_",
  "FILLER_344_63", "FILLER_358_80", "FILLER_341_60", "FILLER_370_80",
  "FILLER_319_34", "FILLER_319_56", "FILLER_205_66", "FILLER_205_70",
  "FILLER_258_58", "FILLER_196_56", "FILLER_260_111", "FILLER_329_169",
  "FILLER_238_71", "FILLER_238_73", "FILLER_195_76", "FILLER_195_78",
]
reason = "_11783_ was the old next-state gate of u_writeback.wb_error, which the change's cone replaces and which then drove nothing; each FILLER_ cell stood where a new gate of the cone is placed, and the rest of its gap was filled again"
