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
# The specification lets revision B resize clock buffers: the route repair
# moves a branch's arrival by the threshold flavour of its buffers. Those
# buffers (the tree's, named clkbuf_*) are left out of clock_tree, which
# counts a new master as a change; make REVISION=b compare-db checks that
# each of them keeps its place, its function and its connections, and that
# no clock net gains or loses a pin.
[frozen]
start = "$b_build/0_start.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["clkbuf_*"]
reason = "revision B may resize clock buffers; compare-db holds their places, functions and connections"

[[goal]]
figure = "eco_share"
value = "(cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.04
