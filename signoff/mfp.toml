include = "signoff/mfp.limits.toml"
design = "design.json"

[files]
synth = "build/mfp/synth/mfp.v"
def = "build/mfp/eco/mfp.def"
gds = "build/mfp/final/mfp.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the tester's scan ports in shift, with half of the shift period outside the block
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# memories
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "rx*_rst_n"]
modes = ["func"]
reason = "each raw reset enters the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n", "rx*_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizer flops take their scan input, so a raw reset reaches no register"

[[crossing]]
scheme = "synchroniser"
from = ["*_pointer.gray*"]
reason = "Gray pointers of the lane FIFOs, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["*_pointer.stop*"]
reason = "stop flags of the lane FIFO reset handshake, held until the partner answers"

[[crossing]]
scheme = "synchroniser"
from = ["*_reset.u_sync.q*"]
reason = "a domain's synchronized reset, passed to every domain that shares a lane FIFO with it"

[[crossing]]
scheme = "qualified"
from = ["*_fifo.g_entry*.word*"]
reason = "lane FIFO words, read only at addresses that the synchronized write pointer has passed"

[[crossing]]
scheme = "other"
from = ["req_valid", "req_opcode", "req_tag", "req_addr", "req_mask", "req_wdata", "rsp_ready", "rx*_data", "rx*_ctrl"]
modes = ["shift"]
reason = "in shift every flop takes its scan input, so the functional inputs reach no register"

[[crossing]]
scheme = "static"
from = ["scan_en", "scan_in*"]
modes = ["func"]
reason = "held still in functional operation and moved only in shift"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and the chains are stitched after placement"

# supply bumps
# The chip's bumps are assumed at about 50 um per rail. Each rail's bumps sit 54 um apart (five M9 strap
# pitches) in rows 54 um apart, with the VSS bumps between the VDD bumps in x. Each point is the centre
# of an M9 strap of its own net as the power grid lays them out from the core corner.
[power]
sources.VDD = [
  ["M9", 25.48, 30.0], ["M9", 79.48, 30.0], ["M9", 133.48, 30.0], ["M9", 187.48, 30.0], ["M9", 241.48, 30.0],
  ["M9", 25.48, 84.0], ["M9", 79.48, 84.0], ["M9", 133.48, 84.0], ["M9", 187.48, 84.0], ["M9", 241.48, 84.0],
]
sources.VSS = [
  ["M9", 49.68, 30.0], ["M9", 103.68, 30.0], ["M9", 157.68, 30.0], ["M9", 211.68, 30.0], ["M9", 265.68, 30.0],
  ["M9", 49.68, 84.0], ["M9", 103.68, 84.0], ["M9", 157.68, 84.0], ["M9", 211.68, 84.0], ["M9", 265.68, 84.0],
]
