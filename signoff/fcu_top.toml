# The bump feed points come from signoff/bump_sources.py, run on the top's
# database after its power grid.
include = ["signoff/fcu_top.limits.toml", "signoff/fcu_top.bumps.toml"]
design = "designs/fcu_top.json"

# Where each partition's views are read from. An early run before the
# partitions are routed can point these at placed views with -D.
[vars]
tile_views = "build/fcu_tile/results/asap7/fcu_tile/base"
link_select_views = "build/fcu_link_select/results/asap7/fcu_link_select/base"

[files]
synth = "build/fcu_top/results/asap7/fcu_top/base/1_2_yosys.v"
odb = "build/fcu_top/results/asap7/fcu_top/base/6_final.odb"
gds = "build/fcu_top/results/asap7/fcu_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fcu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcu_top.sdc"]

# SCAN PORTS IN FUNC
# Each chain shows its last flop at its scan_out bit, so the scan pins are
# timed in func as well, on the clock of their chain.
[[timing.port]]
name = ["scan_in[15]", "scan_in[31]", "scan_in[47]", "scan_in[63]", "scan_in[79]", "scan_in[87]"]
modes = ["func"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = ["scan_out[15]", "scan_out[31]", "scan_out[47]", "scan_out[63]", "scan_out[79]", "scan_out[87]"]
modes = ["func"]
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.3]

# RESETS IN SHIFT
# The tester drives both resets on the test clock, past the synchronizers.
[[timing.port]]
name = ["rst_n", "ring_rst_n"]
modes = ["shift"]
input_ns = [0.0, 3.0]

# MACROS
[[macro]]
name = "fakeram7_64x28"
model = ["model/ram/fcu_ram_fault.sv", "model/ram/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/ram/fakeram_256x64.sv"]

[[macro]]
name = "fcu_tile"
lef = "$tile_views/fcu_tile.lef"
gds = "$tile_views/6_final.gds"
lib = { slow = "$tile_views/fcu_tile_slow.lib", typical = "$tile_views/fcu_tile_typical.lib", fast = "$tile_views/fcu_tile_fast.lib" }

[[macro]]
name = "fcu_link_select"
lef = "$link_select_views/fcu_link_select.lef"
gds = "$link_select_views/6_final.gds"
lib = { slow = "$link_select_views/fcu_link_select_slow.lib", typical = "$link_select_views/fcu_link_select_typical.lib", fast = "$link_select_views/fcu_link_select_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request*", "u_ring_node.u_core_access.acknowledge*", "u_ring_node.u_core_access.core_available*"]
reason = "the ring node's request, its acknowledge and the core's availability each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.header*", "u_ring_node.data_low*", "u_ring_node.data_high*", "u_ring_node.u_core_access.response_error*", "u_ring_node.u_core_access.response_data*"]
reason = "packet and response registers hold still during the handshake and are loaded through clock gates enabled from the synchronized request or acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_tile0.rst_n", "u_tile1.rst_n", "u_tile2.rst_n", "u_tile3.rst_n", "u_link_select.rst_n",
      "u_tile0.ring_rst_n", "u_tile1.ring_rst_n", "u_tile2.ring_rst_n", "u_tile3.ring_rst_n", "u_link_select.ring_rst_n"]
modes = ["func"]
reason = "every partition takes both resets through two-flop synchronizers of its own, which the reset check of its own sign-off run judges; at the top the partitions are blocks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each taken through a two-flop synchronizer in its own domain; in shift the tester drives them on the test clock and the SDC times them"

# RESERVED BITS
[[allow]]
what = "constant_output"
names = ["bcast_cell[0]", "bcast_cell[1]", "bcast_cell[16]", "bcast_cell[17]",
         "bcast_cell[32]", "bcast_cell[33]", "bcast_cell[48]", "bcast_cell[49]",
         "bcast_cell[64]", "bcast_cell[65]", "bcast_cell[80]", "bcast_cell[81]",
         "bcast_cell[96]", "bcast_cell[97]", "bcast_cell[112]", "bcast_cell[113]"]
reason = "the two reserved bits of each 16-bit broadcast slot are sent as zero, as the interface specifies"

# PACKING ORDER
# The top bench checks each tile's levels in order but not how tiles share a
# cell, so this bench fills the tiles behind a held bcast_ready and checks the
# round-robin pairs exactly.
[[extra_bench]]
top = "fcu_top_order_tb"
files = ["tb/fcu_top_tb_pkg.sv", "tests/order/fcu_top_order_tb.sv"]
plusargs = ["+test=order", "+test=order_reset"]

# CLOCK POWER
# Recorded at every level. tests/targets bounds the sum over every copy.
[[goal]]
figure = "clock_power_mw"
