include = "signoff/ifr_s0.limits.toml"
name = "ifr_s0"
design = "build/eco2/design.json"
related_clocks = [["clk", "aclk"]]

# The compact derivative (release 1.4): release 1.3's synthesized netlist,
# unchanged, laid out again in an outline of 211.248 x 132.03 um. make
# eco2-src writes the design file, as for the release 1.3 levels.
[files]
synth = "build/eco2/synth/ifr_engine.v"
def = "build/s0/ifr_s0/final.def"
gds = "build/s0/ifr_s0/final.gds"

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
committed = "views/ifr_s0/ifr_engine.lef"
built = "build/s0/ifr_s0/views/ifr_engine.lef"

[[rebuilt]]
committed = "views/ifr_s0/ifr_engine_*.lib"
built = "build/s0/ifr_s0/views/ifr_engine_*.lib"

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
# Surplus beats on the link with the outcome that the specification gives
# for release 1.3 (Surplus beats in release 1.3), each followed by a save and
# a resume without rst_n.
[[extra_bench]]
top = "ifr_link_surplus_tb"
files = ["tests/e5/ifr_link_loss_mem.sv", "tests/e5/ifr_link_surplus_tb.sv"]
plusargs = ["+test=extra_record", "+test=lost_record", "+test=idle", "+test=command_cycle", "+test=count_edges"]

# FAULTS
# A timing patch keeps the table update's read, compare and write cycles, so
# a table write one cycle late must fail the bench.
[[fault]]
patch = "tests/faults/table_write_late.patch"
build = "make eco2-src"
fails = "bench"

# Each puts release 1.1's handling of one count back into the release 1.3
# patch, so that a surplus beat wraps that count again.
[[fault]]
patch = "tests/faults/eco2_write_wrap.patch"
build = "make eco2-src"
fails = "bench:run/test=resets,then=link_check"

[[fault]]
patch = "tests/faults/eco2_read_wrap.patch"
build = "make eco2-src"
fails = "bench:run/test=resets,then=link_check"
