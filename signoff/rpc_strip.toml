include = ["signoff/rpc.limits.toml", "signoff/rpc.common.toml", "signoff/power_sources_strip.toml"]
design = "design.json"

# the strip revision's build folder, and the base's, whose final database it starts from
[vars]
flow = "build/strip"
base = "build/flow"
stage = "final"

[files]
synth = "$base/synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/final.gds"

# The revision is an ECO of the base's routed database. Its logic, ports and pin order are held to the base. Left out,
# each because the revision changes it by design: netlist (hold and repair buffers and sizing differ, which logic
# allows), clock_tree (the tree's cells are legalized again after the southern band is pressed), placement (standard
# cells may be placed again), base_layers (it holds a metal-only change, while the strip moves standard cells and
# routes every net again; the copy of the base's wires, STRIP_KEEP_WIRES, is off by default), pins (south pins move up
# with the edge) and outline (the die loses the strip). The project's own strip check holds the macros' positions and
# orientations, the north, east and west pins' coordinates and the south pins' shift.
[frozen]
start = "$base/final.odb"
keep = ["ports", "logic", "pin_order"]
