include = "signoff/pni_part.limits.toml"
design = "designs/pni_part.json"

[files]
synth = "build/pni_part/1_synth.v"
odb = "build/pni_part/final.odb"
gds = "build/pni_part/final.gds"

# the top is built on these copies of the partition's views
[[rebuilt]]
committed = "views/pni_part/*.lef"
built = "build/pni_part/views/*.lef"

[[rebuilt]]
committed = "views/pni_part/*.lib"
built = "build/pni_part/views/*.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/pni_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/pni_part_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/pni_part_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/pni_part_mbist.sdc"]

# each chain leaves through a falling-edge lockup latch, so less than half the period lies outside
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.4]
load_ff = 10

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 4.0]
load_ff = 10

# the top owns the wire up to each pin register, so 0.6 of the period lies outside
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan ports at half the scan period
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put into the placed netlist by the project's own scripts"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain leaves the partition through a DLLx1 lockup latch, so the top's first flop after it keeps a full half period of hold"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the interface gives the partition a test_mode pin, but the partition has no reset synchronizer or asynchronous-reset flop for it to act on"
