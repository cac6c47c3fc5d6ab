include = ["signoff/rpc.limits.toml", "signoff/rpc.common.toml", "signoff/power_sources_strip.toml"]
# the patched copy that make eco1-source writes: release 1.0's RTL and bench with eco/eco1.patch applied
design = "build/eco1/source/design.json"

# the level's build folder, and the strip revision's, whose final database the change starts from
[vars]
flow = "build/strip_eco1"
start = "build/strip"
stage = "final"

[files]
synth = "build/eco1/synth/synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/final.gds"

# Late change 1 on the strip revision's final database. Left out, each because the change alters it by design:
# netlist and logic (four flops and their gates are added, and the changed flops' inputs are driven again), clock_tree (the new
# flops hang on existing leaf nets) and base_layers (new cells are placed and their nets routed). Fill is placed again
# around the new cells and does not count against placement.
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO that adds cells in free sites and moves none of the start database's cells, macros or pins"
