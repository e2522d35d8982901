include = "signoff/hju_bank.limits.toml"
design = "build/eco/hju_bank-rehearsal/hju_bank.json"
patience = 2

[files]
synth = "build/eco/hju_bank-rehearsal/build/hju_bank/synth.v"
odb = "build/eco/hju_bank-rehearsal/build/hju_bank/final.odb"
gds = "build/eco/hju_bank-rehearsal/build/hju_bank/final.gds"

# Metal-only change of the released bank
[frozen]
start = "build/hju_bank/final.odb"
keep = ["base_layers", "placement", "pins", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.command_request", "u_ring.snapshot_request"]
reason = "four-phase requests of the ring node, each a register level that stays high until the acknowledge returns, taken into clk by a sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.command_acknowledge", "u_ring.snapshot_acknowledge"]
reason = "four-phase acknowledges of the core side, each a register level that follows the synchronized request, taken into ring_clk by a sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command_hold"]
to = ["command_arm", "command_clear", "inject_match", "inject_two", "inject_bit0", "inject_bit1"]
reason = "the ring side loads the command fields on the edge that raises the request and holds them until the acknowledge has come back and fallen; the core loads them only on the take pulse of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold"]
to = ["u_ring.status_copy"]
reason = "the core loads the status word on the edge that raises the acknowledge and not again before the next request; the ring side copies it only on the synchronized acknowledge, and the minimum core reset length lets an acknowledge from before a core reset arrive before the word can change"
