# Scan ports, and the functional budgets kept in shift mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["sx0_*", "sx1_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["l2f_*", "l2e_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["rp_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/rop_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_top.shift.sdc"]

# Hardened slice
[[macro]]
name = "rop_slice"
lef = "build/rop_slice/views/rop_slice.lef"
gds = "build/rop_slice/final/rop_slice.gds"
lib = { slow = "build/rop_slice/views/rop_slice_ss.lib", typical = "build/rop_slice/views/rop_slice_tt.lib", fast = "build/rop_slice/views/rop_slice_ff.lib" }

# SRAM views and models
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after the first global placement"

# Structure
[[allow]]
what = "latch"
names = ["*_lockup"]
reason = "lockup latches where a scan chain passes between registers whose clocks arrive far apart; transparent while the clock is low"

[[allow]]
what = "unread_input"
names = ["rp_addr[0]", "rp_addr[1]"]
reason = "register addresses are byte addresses of 32-bit registers, so the two low bits are ignored (interface, register port)"

# Crossings between clk and reg_clk, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_core.ack"]
reason = "four-phase request into clk and acknowledge into reg_clk, each through two flops"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n", "rst_n"]
reason = "both resets enter through two-flop synchronizers in each clock that uses them"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.address", "u_reg_port.write", "u_reg_port.write_data"]
reason = "registered in reg_clk a clock before the request rises and held until the acknowledge returns; clk takes them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data"]
reason = "registered in clk with the acknowledge and held until the next request; reg_clk takes them only behind the synchronized acknowledge"
