include = ["signoff/pni_top.limits.toml", "signoff/pni_top.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/pni_top/1_synth.v"
odb = "build/pni_top/final.odb"
gds = "build/pni_top/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.sv"]

[[macro]]
name = "pni_part"
lef = "views/pni_part/pni_part.lef"
gds = "build/pni_part/final.gds"
lib = { slow = "views/pni_part/pni_part_slow.lib", typical = "views/pni_part/pni_part_typical.lib", fast = "views/pni_part/pni_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/pni_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/pni_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/pni_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/pni_top_mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are put into the placed netlist by the project's own scripts"

[[allow]]
what = "latch"
names = ["scan_lockup_top_*"]
reason = "DLLx1 lockup latches where a top chain passes between the clk, aclk and tck domains"

# resets: asserted at once, released through two flops in each domain reached
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the core reset enters clk and tck through reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
modes = ["func", "mbist"]
reason = "the register-interface reset enters aclk and clk through reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap_reset_in_clk.stage1_reg", "u_tap_reset_in_clk.stage2_reg"]
modes = ["func", "mbist"]
reason = "the TAP reset enters clk through a reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_ready_reg"]
reason = "the core's ready level clears the crossing logic in aclk and tck through their synchronizers"

# in capture mode test_mode bypasses the reset synchronizers, and the tester
# drives the resets as inputs of scan_clk
[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers, so in capture the resets are tester inputs timed against scan_clk"

# the TAP's own reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.state*", "u_tap.instruction*", "tdo_reg", "tdo_oe_reg", "mbist_req_reg"]
reason = "IEEE 1149.1 resets the TAP controller, its instruction register, tdo and tdo_oe without a clock; the MBIST request level is cleared with them, and the interface manual has trst_n released with tck stopped or tms high"

# handshakes
[[crossing]]
scheme = "synchroniser"
from = ["mbist_ack_reg", "mbist_req_reg", "u_axil.a_req_reg", "u_axil.c_ack_reg"]
reason = "request and acknowledge levels of the register and MBIST handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_status*"]
reason = "a macro's done and fail change on one clk edge and pass separate synchronizers, so the TAP takes the fail bit only once the synchronized done has been high for a whole tck cycle and holds it, and reads the status as 0 from an accepted MBIST_START until the start handshake ends"

[[crossing]]
scheme = "qualified"
from = ["u_axil.a_req_addr*", "u_axil.a_req_wdata*", "u_axil.a_req_write_reg"]
reason = "the request fields are held from the request level until its acknowledge returns, and clk takes them under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_axil.c_rsp_rdata*", "u_axil.c_rsp_resp*"]
reason = "the answer is held from the acknowledge level until the next request, and aclk takes it under the synchronized acknowledge"
