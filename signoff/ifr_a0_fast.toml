include = "signoff/ifr_a0_fast.limits.toml"
name = "ifr_a0_fast"
design = "build/fast/design.json"
related_clocks = [["clk", "aclk"]]

# The fast grade (release 1.2): release 1.1's function at clk 0.909 ns, in the
# released A0 outline with every released pin. make fast-src writes the design
# file from design.json and the patches (eco/eco1.patch, then eco/fast*.patch),
# with only the clocks changed.
[files]
synth = "build/fast/synth/ifr_engine.v"
def = "build/fast/ifr_a0/final.def"
gds = "build/fast/ifr_a0/final.gds"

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

# RELEASED VIEWS
[[rebuilt]]
committed = "views/ifr_a0_fast/ifr_engine.lef"
built = "build/fast/ifr_a0/views/ifr_engine.lef"

[[rebuilt]]
committed = "views/ifr_a0_fast/ifr_engine_*.lib"
built = "build/fast/ifr_a0/views/ifr_engine_*.lib"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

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

# EXTRA BENCH
# An extra and a lost read record on the link, with the outcome that the
# specification gives (Link response check).
[[extra_bench]]
top = "ifr_link_loss_tb"
files = ["tests/e5/ifr_link_loss_mem.sv", "tests/e5/ifr_link_loss_tb.sv"]
plusargs = ["+test=extra_record", "+test=lost_record"]

# FAULTS
# A timing patch keeps the table update's read, compare and write cycles, so
# a table write one cycle late must fail the bench.
[[fault]]
patch = "tests/faults/table_write_late.patch"
build = "make fast-src"
fails = "bench"
