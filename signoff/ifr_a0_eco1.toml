include = "signoff/ifr_a0.limits.toml"
name = "ifr_a0_eco1"
design = "build/eco1/design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/eco1/synth/ifr_engine.v"
def = "build/ifr_a0_eco1/final.def"
gds = "build/ifr_a0_eco1/final.gds"

# TEST PORTS
# The locked limits budget the scan ports in shift mode only. In func they
# stay connected to the chains, so they take the south edge's budget of the
# command port beside them.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# RELEASE 1.0 LAYOUT
# The ECO starts from release 1.0's final layout, which make rebuilds exactly, and keeps its cells, places,
# pins and outline.
[frozen]
start = "build/ifr_a0/final.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "release 1.1 is a functional ECO on the released layout"

# RELEASED VIEWS
[[rebuilt]]
committed = "views/ifr_a0_eco1/ifr_engine.lef"
built = "build/ifr_a0_eco1/views/ifr_engine.lef"

[[rebuilt]]
committed = "views/ifr_a0_eco1/ifr_engine_*.lib"
built = "build/ifr_a0_eco1/views/ifr_engine_*.lib"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "AXI4-Lite accesses are whole words, and the slave ignores address bits 1:0"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; the RTL ties scan_out low and leaves scan_in unread"

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into its domain by a two-flop synchronizer"

# COVERAGE
[[coverage.exclude]]
module = "ifr_ctrl"
text = ["default: begin"]
reason = "the state register holds only its nine named codes, so the default arm that returns an unused code to IDLE is never taken"

# ECO TARGETS
# No cell of release 1.0 moves, changes size or goes away. The patch adds 337
# cells (the cones of the 18 new registers, the selects of the 17 changed
# ones and two input buffers), and repair may add half as many again. The
# stage opens about 630 nets in A0 and 580 in B0, and the router may move up
# to a quarter as many again beside them.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 505

[[goal]]
figure = "nets_rerouted"
max = 800
