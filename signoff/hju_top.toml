include = ["signoff/hju_top.limits.toml", "signoff/hju_top.bumps.toml"]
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
ports = ["scan_out*", "ring_scan_out"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after floorplan and stitches the chains after global placement; each chain leaves its bank's scan output through the top's flops, so the scan output ports take new drivers, while the scan input ports and every bank pin keep the nets of the RTL"

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.offer_request", "u_ring.snapshot_request"]
reason = "four-phase requests of the top ring node, each a register level that stays high until the acknowledge returns, taken into clk by a sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.offer_acknowledge", "u_ring.snapshot_acknowledge"]
reason = "four-phase acknowledges of the core side, each a register level that follows the synchronized request, taken into ring_clk by a sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["fetch_request"]
reason = "seed fetch level, set by a core reset and cleared once the core has taken an offer, taken into ring_clk by a sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_ring.offer_hold"]
reason = "the ring side loads the offered seed on the edge that raises the offer request and holds it, through ring resets too, until the next launch, which waits for the acknowledge to fall; the core loads it only on the take pulse of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold"]
to = ["u_ring.status_copy"]
reason = "the core loads the status word on the edge that raises the acknowledge and not again before the next request; the ring side copies it only on the synchronized acknowledge, and the minimum core reset length lets an acknowledge from before a core reset arrive before the word can change"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into its own clock domain by a sync_bit in top_reset, and ring_rst_n into clk by one more sync_bit that clears the lanes' join tracking only while both resets are low; test_mode is held low in func, so the raw pins reach nothing else"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, so the raw pins reach the reset logic directly; both pins are held high while the chains shift"

# Scan inputs in the functional mode
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "each scan input reaches only SI pins of its bank's chain, and with scan_en held low in func every scan flop takes its D input, so the port is read by no register; its setup is left to the shift mode, where it is timed against clk"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held at one level in each mode, low in func and high in shift; it selects the raw reset pins in place of the synchronizers in both clock domains"
