# Vertex engine, revision A
include = "signoff/vtx_engine.limits.toml"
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

# Memories, with the project's models because the kit's have other ports
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"
