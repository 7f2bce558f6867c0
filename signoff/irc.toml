# Fuengirola-IRC sign-off configuration
include = "signoff/irc.limits.toml"
design = "design.json"
patience = 10

# The build folder; make passes its own with -D build=FOLDER
[vars]
build = "build/irc"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Sign-off modes
[[mode]]
name = "func"
sdc = ["constraints/irc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irc_shift.sdc"]

# Macros with the project's own behavioural models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Clock and reset ports
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Functional ports in scan shift, with the same budgets as in the functional mode
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lyr_*"
modes = ["shift"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dl_*"
modes = ["shift"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan enable and test mode in shift, with the scan data's budget
[[timing.port]]
name = "test_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan data outside shift: no traffic, half of the core cycle, so that their paths stay constrained
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan added by the flow
[[inserted]]
hold = { test_se = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis; scan ports are tied off in the RTL"

# Registers of the RTL that synthesis merged into others, which the rtl check of run R16 found without a partner
# (its notes name keeping the names or this list as the remedy; what they feed then rests on the check's random runs)
[[retimed]]
registers = ["u_core.u_compute.u_solve.own_reg_4"]
reason = "synthesis merged own_reg_4 with cov_reg_4, which the solve engine loads from the same lane_3 bias_reg bits on the same clock; the netlist's own_reg_5 registers take cov_reg_4"

[[retimed]]
registers = ["u_core.u_compute.u_lanes.g_lane[0].u_lane.im_y[0]", "u_core.u_compute.u_lanes.g_lane[1].u_lane.im_y[0]", "u_core.u_compute.u_lanes.g_lane[2].u_lane.im_y[0]"]
reason = "in each lane, synthesis merged the multiplier's prod_im_y[0] register with prod_re_y[0] (both take half[0] on a flush and otherwise bit 0 of a carry vector shifted left by one, which is zero); the netlist drives the lane's im_y[0] from prod_re_y[0]_reg"

[[retimed]]
registers = ["u_core.u_gate_data.enable_latched"]
reason = "the data clock gate's enable latch is mapped into the ICG cell u_core.u_gate_data, as every clock gate's is; the rtl check of run R16 paired the other gates' latches but not this one"

# AHB-Lite slave outputs fixed by the register map
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave has no wait states and always answers OKAY"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register is wider than 24 bits, and these bits of the block identifier 0x4952_4301 are zero"

# AHB-Lite inputs that word registers do not decode
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]"]
reason = "only word accesses are defined, so the byte offset is ignored and a write narrower than a word is dropped"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "a sequential transfer is taken like a nonsequential one, and burst type and protection are not used"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register is wider than 24 bits"

# Asynchronous core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, two-flop synchronizer in the core domain"

# Handshake request and acknowledge levels
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_crossing.req_reg", "u_cfg_crossing.ack_reg", "u_status_crossing.req_reg", "u_status_crossing.ack_reg"]
reason = "each request and acknowledge is a level that changes once a transfer and enters a two-stage synchronizer"

# Each domain's reset seen from the other
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_crossing.ahb_reset_released_reg", "u_status_crossing.ahb_reset_released_reg"]
reason = "the AHB reset is registered on hclk and reaches the core side of each handshake through a two-stage synchronizer, which cancels a configuration transfer in flight and drops the status request"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.stage2_reg"]
reason = "the synchronized core reset reaches the AHB side of both handshakes through two-stage synchronizers, which abandon a transfer in flight"

# Held data of the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_cfg_crossing.hold[*]_reg"]
reason = "the configuration is loaded only while the handshake is idle, so it is stable while the request is raised, and the core captures it when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.hold[*]_reg"]
reason = "the status is loaded only while the handshake is idle, so it is stable while the request is raised, and the AHB side captures it when the synchronized request arrives"


# Hand-off views, committed from a routed run; make handoff builds them afresh
[[rebuilt]]
committed = "views/irc.lef"
built = "$build/handoff/lef/irc.lef"

[[rebuilt]]
committed = "views/irc_ss.lib"
built = "$build/handoff/lib/irc_ss.lib"

[[rebuilt]]
committed = "views/irc_ff.lib"
built = "$build/handoff/lib/irc_ff.lib"
