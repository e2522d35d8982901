include = "signoff/hju_bank.limits.toml"
design = "designs/hju_bank.json"
patience = 2

[files]
synth = "build/hju_bank/synth.v"
odb = "build/hju_bank/final.odb"
gds = "build/hju_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hju_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hju_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Bank port budgets, derived from the top floorplan: one cycle of flight from a top register to a bank register
[[timing.port]]
name = ["ring_in", "ring_out"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["ring_rst_n", "ring_scan_in", "ring_scan_out"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "ring_scan_in", "ring_scan_out"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after floorplan and stitches the chains after global placement"

# Inputs that the bank never reads
[[allow]]
what = "unread_input"
names = ["req_data[133]", "req_data[134]", "req_data[135]", "test_mode"]
reason = "tag bits 5 to 3 are not carried into results, and the bank has no reset synchronizer for test_mode to bypass; both stay in the port list that the top wires"
