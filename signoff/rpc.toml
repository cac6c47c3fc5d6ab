include = ["signoff/rpc.limits.toml", "signoff/rpc.common.toml", "signoff/power_sources.toml"]
design = "design.json"

# the flow's build folder; -D flow=FOLDER signs off another build of the same flow, and -D stage=route
# extracts the routed database ahead of its ECO
[vars]
flow = "build/flow"
stage = "final"

[files]
synth = "$flow/synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/final.gds"
