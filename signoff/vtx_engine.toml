# Vertex engine, revision A
include = ["signoff/vtx_engine.limits.toml", "signoff/vtx_engine.sources.toml", "signoff/vtx_engine.macros.toml", "signoff/vtx_engine.common.toml"]
design = "design.json"

# The build folder, which a second build of the same inputs names with
# -D a_build=FOLDER (make alt-a)
[vars]
a_build = "build/vtx_engine"

[files]
synth = "$a_build/1_synth.v"
odb = "$a_build/6_final.odb"
gds = "$a_build/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vtx_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtx_engine_shift.sdc"]
