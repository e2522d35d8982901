include = "signoff/hju_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hju_top/synth.v"
odb = "build/hju_top/final.odb"
gds = "build/hju_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hju_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hju_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "hju_bank"
lef = "build/hju_bank/views/hju_bank.lef"
gds = "build/hju_bank/final.gds"
lib = { slow = "build/hju_bank/views/hju_bank_slow.lib", typical = "build/hju_bank/views/hju_bank_typical.lib", fast = "build/hju_bank/views/hju_bank_fast.lib" }

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "ring_scan_in", "ring_scan_out"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after floorplan and stitches the chains after global placement"
