# Lane partition, release 1.4: sign-off configuration of the metal-only change
include = ["signoff/chk_lane.limits.toml", "signoff/chk_lane.impl.toml"]
design = "designs/chk_lane_1_4.json"
patience = 3

# The patched RTL's synthesis is the equivalence reference of the changed netlist
[files]
synth = "build/eco/lane/synth/synth.v"
def = "build/eco/lane/final.def"
gds = "build/eco/lane/final.gds"

# Only metal may change from release 1.3's final lane
# The rewired pins take new V1 landings, so M1 is the first metal that changes and every
# layer below it belongs to the cells, which base_layers compares.
[frozen]
start = "build/lane/final.def"
keep = ["base_layers", "pins", "outline"]
layers = []
reason = "a metal-only change on release 1.3's lane: every cell keeps its master and place, fill included, and the abstract that the top places keeps its pins and outline"
