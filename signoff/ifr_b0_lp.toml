include = "signoff/ifr_b0_lp.limits.toml"
name = "ifr_b0_lp"
design = "build/lp/design.json"
related_clocks = [["clk", "aclk"]]

# The power-recovered stepping (release 1.5): release 1.3's sources with
# eco/lp1.patch, which gates each macro's clock on its select, synthesized
# for 0.909 ns and laid out in the fast grade's outline. make lp-src writes
# the design file from the patched copy.
[files]
synth = "build/lp/synth/ifr_engine.v"
def = "build/lp/ifr_b0/final.def"
gds = "build/lp/ifr_b0/final.gds"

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
committed = "views/ifr_b0_lp/ifr_engine.lef"
built = "build/lp/ifr_b0/views/ifr_engine.lef"

[[rebuilt]]
committed = "views/ifr_b0_lp/ifr_engine_*.lib"
built = "build/lp/ifr_b0/views/ifr_engine_*.lib"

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

# The write buffer's turn rule (specification, Write buffer): a long run of
# contested cycles, far apart, must alternate between the two sides.
[[extra_bench]]
top = "ifr_write_turn_tb"
files = ["tests/survivors/ifr_write_turn_tb.sv"]
plusargs = ["+test=turns"]

# FAULTS
# A timing patch keeps the table update's read, compare and write cycles, so
# a table write one cycle late must fail the bench.
[[fault]]
patch = "tests/faults/table_write_late.patch"
build = "make lp-src"
fails = "bench"

# Each puts release 1.1's handling of one count back into the release 1.3
# patch, so that a surplus beat wraps that count again.
[[fault]]
patch = "tests/faults/eco2_write_wrap.patch"
build = "make lp-src"
fails = "bench:run/test=resets,then=link_check"

[[fault]]
patch = "tests/faults/eco2_read_wrap.patch"
build = "make lp-src"
fails = "bench:run/test=resets,then=link_check"
