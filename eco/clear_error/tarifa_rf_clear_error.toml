include = ["signoff/tarifa_rf.common.toml"]
design = "eco/clear_error/design.json"

[files]
synth = "build/eco/clear_error/1_synth.v"
def = "build/eco/clear_error/6_final.def"
gds = "build/eco/clear_error/6_final.gds"

# Against the routed top of release 1.0. The change's logic is new and the
# old next-state gate of wb_error is gone, so the netlist and logic are not
# kept. The removed gate is listed. The fill and decap cells that the ECO
# takes from under its new gates are not listed, because the check does not
# count fill as a start cell and refuses names that match no change (run
# r23): the ECO stage's change list (7_eco.changes.txt) names them.
[frozen]
start = "build/tarifa_rf/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_11783_"]
reason = "_11783_ was the old next-state gate of u_writeback.wb_error, which the change's cone replaces and which then drove nothing"
