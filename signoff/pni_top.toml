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
lef = "build/pni_part/views/pni_part.lef"
gds = "build/pni_part/final.gds"
lib = { slow = "build/pni_part/views/pni_part_slow.lib", typical = "build/pni_part/views/pni_part_typical.lib", fast = "build/pni_part/views/pni_part_fast.lib" }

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
