# Ballito-HJU

Ballito-HJU is the full outer hash join unit of the data-warehouse accelerator, built in ASAP7 for a core clock of 1.0 GHz at the SS corner (0.63 V, 100 C).
It takes rows from the filter engine on four 136-bit input lanes at the west edge, hashes each key with a seed that the register ring programs, and steers it through a four-by-eight request crossbar to one of eight bank partitions.
Each bank (`hju_bank`) holds 1,024 two-entry buckets in four 256x128 SRAMs and 2,048 match bits in one 64x64 two-port SRAM, all protected by SEC-DED.
The results of the build, probe and scan phases merge onto four 160-bit result lanes at the east edge.
The top (`hju_top`) places the bank eight times in two rows around a horizontal spine that carries the crossbars, the hash and the phase control.

![Routed top (left, power mesh drawn) and routed bank (right)](doc/layout.png)

The picture shows the routed top and the routed and filled bank of `make signoff` on commit 1f9766a (run release-2).
It is made by `scripts/readme_picture.sh` from the flow's own layout pictures.

## Status

The unit is not signed off, because the top is not.
The figures below come from one `make signoff` on a clean checkout of commit 1f9766a (run release-2, `runs/release.rst`), unless a row names another run.
It built both levels from their sources to GDS and ran the sign-off command at both levels: the bank gives SIGNOFF PASS (27 checks passed, the lock compared), and the top SIGNOFF FAIL (23 passed; failed: rtl, ir; open: equiv, slack, clocks, electrical): rtl and ir failed only on their pending rows, since every register now matches the RTL and the drop is within its limit, so both rows are removed here, and every other miss is pending.
The project checks were run on that run's outputs with the scripts of commit 2435c74 on, as `runs/release.rst` says; skew over both levels fails, and every other check passes.
The RTL is frozen at commit 038532d: later RTL changes need a reason from a report, a review or a failing test.
Each open miss stands in `signoff/pending` with its figure and cause.
Commits after 1f9766a change the scan chain order, the clock trees of both levels and the bank's SRAM clocks (`runs/closure.rst`, `runs/top-scan.rst`).
They have been run only as trials, from placement through global route at the top and through routing in the bank, and no figure of the table comes from them unless its row says so.
In those trials the top's hold buffers fell from 20,621 to 6,549 and its global route from 4,695 s to 2,387 s, global route left setup at -8.8 ps (was -44.5 ps), and equivalence and the RTL comparison pass every item on the placed top; no `make signoff` has run on them yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Probe throughput, uniform keys | at least 3,500 rows per 1,000 cycles | 3,911 | bench run `test=workload` in both levels' runs |
| Latency, row in to first result out | at most 15 cycles, every bank | 11 cycles for each of the eight banks, on the RTL, on each level's netlists and on both final netlists together | bench run `test=latency` in release-2 and `runs/flat-release-2.rst` |
| Bench | every run passes | 12 of 12 at both levels on the RTL; gate simulation 48 of 48 on each of the synthesized and final netlists of each level; 12 of 12 on both final netlists together | release-2; `runs/flat-release-2.rst` |
| Coverage | 90% of lines and branches | bank 100% and 100%, top 100% and 100% | release-2 |
| Mutants | 26 of 30, and 14 of 20 in control | top 30 of 30 and 20 of 20, bank 26 of 30 and 20 of 20 | `signoff run --only mutants -j 3`, commit 038532d; mutants passes in release-2 |
| Bank setup at SS, both modes | WNS 0 | +9.3 ps (func), +856.3 ps (shift) | release-2 |
| Bank hold, both modes | WNS 0 | +7.3 ps at FF, +10.8 ps at TT, +16.4 ps at SS | release-2 |
| Top setup, functional mode | WNS 0 | missed at SS: -45.9 ps, 117 of 27,483 endpoints, TNS -1.29 ns; output ports -25.9 ps at SS (u_bank7 scan_out[0] to scan_out[14]); +55.8 ps at TT, +105.1 ps at FF | release-2 |
| Top setup, shift mode | WNS 0 | +847.7 ps at SS | release-2 |
| Top hold, both modes | WNS 0 | missed at FF (-8.8 ps, 3 endpoints in the ring node) and TT (-3.5 ps, 2 endpoints); +2.5 ps at SS | release-2 |
| Bank clock latency and skew | 300 ps share of 595 ps, 100 ps | 250 ps mean, skew 48 ps at SS | release-2 |
| Top clock latency and clock pins | 295 ps share to the bank pins | bank pins 233.5 to 241.5 ps at SS; top registers 497.5 to 552.9 ps (mean 527.1 ps), sign-off latency 492.6 ps and skew 50.1 ps; clock-pin slew missed at TT (115.1 ps against 60 ps on 30 of 13,073 pins) | release-2 |
| Insertion over both levels | 595 ps | 552.9 ps at SS, 355.4 ps at FF (latest, top registers) | `checks/clock_insertion.tcl` on release-2 |
| Skew over both levels | 100 ps | missed: 178.4 ps at SS, 113.5 ps at FF, from a bank's match-store SRAM clock (374.5 ps at SS) to the top's registers (up to 552.9 ps); with the SRAM clocks of commit 81e40f4 in the bank (run bank-route-sram-1): 117.4 ps at SS and 71.9 ps at FF against this top, 93.3 ps and 61.3 ps against the top of 42d2121 | same |
| Flat timing across the bank ports | no negative slack, every group timed | missed in func at SS on the scan group: -38.2 ps (u_bank7 scan_out[0] to the scan_out[14] port) and -9.8 ps (u_bank3); every other group of func: SS setup +218.8 ps, hold +18.6 ps, FF hold +3.5 ps; shift: SS setup +5,061.2 ps, hold +18.6 ps, FF hold +3.5 ps, every group timed | `checks/flat_timing.tcl` of 693a6a0 on release-2 (`runs/flat-release-2.rst`) |
| Static IR drop | bank 1.0%, top 2.0% of 3% | bank 0.68% (4.8 mV); top VDD 1.64% (11.5 mV), VSS 1.56% (10.9 mV) | release-2 |
| Slew, capacitance, port buffers | no miss | bank none; top slew missed on 114 pins at SS (worst 437.0 ps against 320 ps), 1 at TT and 1 at FF (wire9906/A, 409.8 ps); capacitance and port buffers clean | release-2 |
| DRC and LVS | no marker beyond a stock block's | bank DRC 0, LVS pass; top LVS pass, DRC 0 (243,029 markers in 17 rules that stock blocks break too; the deck ran on 403 of 2,014 windows) | release-2 |
| Equivalence, RTL comparison, crossings | pass | bank pass; top: crossings pass, every register proved against the RTL; equiv and rtl open on the 17 bank scan inputs that scan stitching rewires (a `tool:` row) | release-2 |
| Scan shift through every chain | every flop shifted | bank 5,702 flops on 3 chains, top 58,689 flops (both levels) on 17 chains | `checks/scan_shift` on release-2 |
| SLVT share | at most 25% of cells | bank 0.9%, top 1.8% of logic cells | `checks/vt_share.tcl` on release-2 |
| Unknown control outputs after reset | none | none | `checks/xcheck` on release-2 |
| Power at TT (SRAMs at 3 mW and 1.5 mW each, as the specification estimates) | no limit set | 35.6 mW a bank, 322.7 mW for the unit | release-2 |
| Bank outline | one rectangle at 53% starting utilization | die 118.80 x 148.50 um (17,641.8 um2), core 116.64 x 146.34 um (17,069.1 um2), 52.9% | `make bank-place`; `checks/outline.tcl` passes on release-2 |
| Top outline | about 1.4:1, channels at most 12 um | die 523.206 x 379.620 um (198,619 um2, 1.38:1), core 196,674 um2, channels 12.0 um | release-2 |
| Cells | bank 24,000 estimated, top 32,000 planned, 48,000 at most | bank 23,229 synthesized; top 49,662 synthesized, within the size check's bar | release-2 |

The SRAMs have only a typical timing view, so every figure that depends on their timing or power is an estimate.

Closed:
- the specification (`doc/interface.rst`, `doc/plan.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`);
- the reference model (`model/`), the self-checking testbench (`tb/`) with its generated cases (`tests/cases/`), coverage and the mutant draws of both levels;
- the bank, routed with GDS and views, SIGNOFF PASS from a clean checkout with the lock compared;
- both levels routed with GDS, `make signoff` from a clean checkout, scan shift on both levels' final netlists, and the RTL freeze;
- the top's register comparison with the RTL, once synthesis kept the register copies, and its static IR drop on the new grid (VDD 1.64%, VSS 1.56%), both in release-2;
- `make handoff` and the pin orders of the three edges (`doc/pins/`), built and read back on release-2's outputs, the bank budgets with their flat reconciliation (`doc/budgets.rst`) and the test plan (`doc/plan.rst`).

Open:
- the top's sign-off: setup (-45.9 ps at SS), the scan_out port path (-25.9 ps), hold (-8.8 ps at FF), signal slew (114 pins at SS) and clock-pin slew at TT (115.1 ps) in release-2, each with its cause and the trial figure in `signoff/pending`;
- skew over both levels: 178.4 ps at SS in release-2; the routed bank of run bank-route-lead0 (units balanced, SRAM clocks aimed at the registers' mean) reads 90.0 ps at SS and 58.6 ps at FF against release-2's top;
- the request registers' 30 ps clock offset, which clears the window-to-request setup miss at global route but adds to the skew over both levels, so a routed top must show both;
- the bank's setup at SS on the new clock tree: -1.9 ps on three ECC decode endpoints in run bank-route-lead0 (LVS and clocks pass), for the post-route repair stage;
- the post-route repair stage of both levels (`runs/closure.rst`, `runs/top-route.rst`, `runs/bank-route.rst`): on release-2's routed top it leaves setup at +5.8 ps, hold at +4.2 ps at FF and one slew pin at 320.7 ps, and the clock-pin slew at TT (121.4 ps) to the tree; on a routed bank it closes slack, clocks and electrical and repeats exactly at 6 threads; it has not yet run in a full build;
- flat timing on the scan group in func (-38.2 ps at SS in release-2), which the new chain order removes, not yet run routed;
- four bank mutants that no test from the specification can observe (`runs/mutants.rst`).

## Building and testing

You need these tools on the path: the `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout with its Python module (`$PYTHON_EXE`), GNU make and Python 3, with the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`, which `.ci/run` calls.
It runs `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench,coverage` on the bank, takes the bank through global placement, runs `signoff run --early` on the placed bank and on the synthesized top, and holds the placed bank to the floorplan and scan targets.

| Command | Result |
|---|---|
| `make bank-place`, `make top-place` | synthesis, floorplan, power grid, scan and global placement of a level, in `build/LEVEL/`; the top is placed on the routed bank's views, so `make top-place` builds the bank to its views first |
| `make bank-gds`, `make bank-routed-views` | clock tree, routing, the repair stage, GDS and the bank's LEF, Liberty, netlist and SPEF |
| `make top-gds` | the top's clock tree, routing, repair stage and GDS, with the bank GDS merged; `make top-bumps` writes the bump sites that sign-off feeds the top's grid from |
| `make checks` | the project's own checks in `checks/` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF and the SDC of each mode of both levels in `build/handoff/`, with a manifest (`runs/handoff.rst`) |
| `make pin-orders` | the pin order of the west, east and south edges from the routed top, into `doc/pins/` |
| `make signoff` | every level to GDS, the sign-off command at both levels with `--record` (the bank's beside the top's flow), and every project check, each run through the others' misses; `build/signoff.status` lists each part that did not pass, and the target fails if one did. From a clean checkout it took 5 h 17 min (run release-1) |

Each stage saves a database and runs again only when the content of one of its inputs changes.
The run table is `runs/runs.csv`, with a record of each run that decided something beside it.
