include = ["signoff/mfp.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# The functional constraint audit took 39.5 minutes of its 60-minute time-out
# in the release run of release 1.0 on this machine and ran out on a machine 1.3
# to 1.5 times slower. Its time goes to a path search from every input port,
# about 1.1 s each whatever the exceptions (runs/audit_time_out.rst).
patience = 3

[files]
synth = "build/mfp/synth/mfp.v"
def = "build/mfp/spares/mfp.def"
gds = "build/mfp/spares/mfp.gds"

# Release 1.1 is the layout of release 1.0 with spare clusters in its base
# layers (doc/specification.rst, Spare cells).
[frozen]
start = "build/mfp/eco/mfp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*_flop_*"]
reason = "spare scan flops added with every input, the clock pin too, on a tie cell of their cluster, so they count as new registers and clock sinks; the spare gates and tie cells were added, the fill under the clusters was taken out and the gaps filled again, and the router moved released wires aside for the tie nets"

# 55 clusters of 15 spares and two tie cells; the sign-off leaves out the
# high tie cells, whose pins carry no net
[[goal]]
figure = "cells_added"
min = 880
max = 935

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 110 tie nets and at most the 160 released nets with wire on M1 or M2
# over a spare cell
[[goal]]
figure = "nets_rerouted"
max = 270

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
