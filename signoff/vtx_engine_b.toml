# Vertex engine, revision B
include = ["signoff/vtx_engine_b.limits.toml", "signoff/vtx_engine.sources.toml", "signoff/vtx_engine.macros.toml", "signoff/vtx_engine.common.toml"]
design = "design.json"

# The build folders of revision A and of this revision, which a second build
# names with -D a_build=FOLDER -D b_build=FOLDER (make alt-b)
[vars]
a_build = "build/vtx_engine"
b_build = "build/vtx_engine_b"

[files]
synth = "$a_build/1_synth.v"
odb = "$b_build/6_final.odb"
gds = "$b_build/6_final.gds"

# Modes, with revision B's hold uncertainty and transition limit
[[mode]]
name = "func"
sdc = ["constraints/vtx_engine_func.sdc", "constraints/vtx_engine_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtx_engine_shift.sdc", "constraints/vtx_engine_b.sdc"]

# Timing ECO on revision A's routed database
# Revision B may resize, add hold and slew buffers and move their neighbours,
# so the netlist and placement change. Ports, logic, the clock tree's cells
# and sinks, the pins and the outline stay as revision A left them.
[frozen]
start = "$b_build/0_start.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

[[goal]]
figure = "eco_share"
value = "(cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.04
