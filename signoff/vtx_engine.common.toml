# Vertex engine, both revisions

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

# Crossings between clk and ring_clk
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "each reset asserts asynchronously and is released by its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset.second_stage*", "ring_reset.second_stage*"]
reason = "each domain's reset status reaches the other side through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["ring.commit_request*", "ring.snapshot_request*"]
reason = "commit and snapshot requests are toggles of a four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["ring.core.commit_handshake.acknowledge*", "ring.core.snapshot_handshake.acknowledge*"]
reason = "acknowledge toggles of the four-phase handshakes"

[[crossing]]
scheme = "qualified"
from = ["ring.committed*"]
reason = "the ring loads its committed copy only at an accepted commit and refuses the next commit until the acknowledge, and the core captures the copy two cycles after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["ring.core.snapshot*"]
reason = "the snapshot is loaded before the acknowledge toggles and held until the next request, and the ring reads it only after the synchronized acknowledge"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch between the core and ring parts of scan chain 7"

[[allow]]
what = "unread_input"
names = ["trk_tdata[84]", "trk_tdata[85]", "trk_tdata[86]", "trk_tdata[87]", "trk_tdata[88]", "trk_tdata[89]", "trk_tdata[90]", "trk_tdata[91]", "trk_tdata[92]", "trk_tdata[93]", "trk_tdata[94]", "trk_tdata[95]"]
reason = "bits 95 to 84 of the track word are reserved and ignored"
