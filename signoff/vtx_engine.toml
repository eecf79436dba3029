# Vertex engine, revision A
include = ["signoff/vtx_engine.limits.toml", "signoff/vtx_engine.sources.toml", "signoff/vtx_engine.macros.toml", "signoff/vtx_engine.common.toml"]
design = "design.json"

[files]
synth = "build/vtx_engine/1_synth.v"
odb = "build/vtx_engine/6_final.odb"
gds = "build/vtx_engine/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vtx_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtx_engine_shift.sdc"]
