# release 3.0: the 1.0 GHz grade, a full layout of release 2.1's function in the same slot
include = ["signoff/exi_1g.limits.toml", "flow/power_sources.toml"]
design = "build/exi_1g/src/design.json"

[files]
synth = "build/exi_1g/synth/exi_top.v"
def = "build/exi_1g/flow/results/asap7/exi/base/6_final.def"
gds = "build/exi_1g/flow/results/asap7/exi/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/exi_1g/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/exi_1g/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/exi_fault_pkg.sv", "models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/exi_fault_pkg.sv", "models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/exi_fault_pkg.sv", "models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/exi_fault_pkg.sv", "models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement; scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "each reset pin is synchronized by two flops in its own domain and then used synchronously"

[[crossing]]
scheme = "static"
from = ["bist_mode"]
reason = "bist_mode changes only while core_rst_n is low, and the core reset with the initialization sweep follows every change"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_level", "u_regs.acknowledge_level"]
reason = "the four-phase request and acknowledge of the register port, each synchronized by two flops in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_addr", "u_regs.hold_write", "u_regs.hold_wdata", "u_regs.read_hold"]
reason = "address, write data and read data are held from before the request or acknowledge rises until the other side has taken them"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one DLLx1 lockup latch in each scan chain, between the last core_clk flop and the reg_clk flops that end the chain, so that shift crosses the clocks on the opposite phase"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is the tester's mode pin: the constraints' case analysis reads it to pick the shift mode, while scan_en alone switches the scan flops and the clock gates' test enables"
