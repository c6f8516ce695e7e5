include = ["signoff/mfp.limits.toml", "signoff/power_sources.toml"]
design = "designs/mfp_1_2.json"

# as in signoff/mfp.toml (runs/audit_time_out.rst)
patience = 3

[files]
synth = "build/mfp_1_2/synth_eco/mfp.v"
def = "build/mfp/metal_eco/mfp.def"
gds = "build/mfp/metal_eco/mfp.gds"

# Release 1.2 is the layout of release 1.1 with five spares wired into the
# credit timeout in metal alone (doc/specification.rst, Release 1.2 fix).
# The function changes on purpose, so logic is not kept, and equiv proves
# the new one against the resynthesized RTL of designs/mfp_1_2.json.
[frozen]
start = "build/mfp/spares/mfp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 13 nets of the fix (five new, six that gain or lose a pin, two tie
# nets cut) and the four released nets with wire on M1 or M2 over a cell
# whose pins change (flow/metal_eco_bound.py)
[[goal]]
figure = "nets_rerouted"
max = 17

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

# The receive capture registers hang on a short leaf from their lane's clock
# pin, for the source-synchronous input window; the lane's FIFO registers
# behind them are clocked later on the rest of the lane's tree.
[[timing.offset]]
name = ["g_rx_lane*.u_lane_rx.word*"]
reason = "receive capture registers clocked at the lane's clock pin for the input window at the pins"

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
scheme = "synchroniser"
from = ["*_pointer.gray*"]
reason = "Gray pointers of the lane FIFOs, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["*_pointer.stop*"]
reason = "stop flags of the lane FIFO reset handshake, held until the partner answers"

[[crossing]]
scheme = "synchroniser"
from = ["*_reset.rst"]
reason = "a domain's synchronized reset, passed to every domain that shares a lane FIFO with it"

[[crossing]]
scheme = "qualified"
from = ["*_fifo.g_entry*.word*"]
reason = "lane FIFO words, read only at addresses that the synchronized write pointer has passed"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "held still in functional operation and moved only in shift"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and the chains are stitched after placement"
