# Lane partition: sign-off configuration of the implementation
include = ["signoff/chk_lane.limits.toml", "signoff/chk_lane.impl.toml"]
design = "designs/chk_lane.json"
patience = 3

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"
