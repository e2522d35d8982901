# Ballito-HJU

Ballito-HJU is the full outer hash join unit of the data-warehouse accelerator, built in ASAP7 for a core clock of 1.0 GHz at the SS corner (0.63 V, 100 C).
It takes rows from the filter engine on four 136-bit input lanes at the west edge, hashes each key with a seed that the register ring programs, and steers it through a four-by-eight request crossbar to one of eight bank partitions.
Each bank (`hju_bank`) holds 1,024 two-entry buckets in four 256x128 SRAMs and 2,048 match bits in one 64x64 two-port SRAM, all protected by SEC-DED.
The results of the build, probe and scan phases merge onto four 160-bit result lanes at the east edge.
The top (`hju_top`) places the bank eight times in two rows around a horizontal spine that carries the crossbars, the hash and the phase control.

![Placed top (left, power mesh drawn) and routed bank (right)](doc/layout.png)

The picture shows the routed top and the routed and filled bank of `make signoff` on commit 42d2121 (run release-1).
It is made by `scripts/readme_picture.sh` from the flow's own layout pictures.

## Status

The unit is not signed off, because the top is not.
The figures below come from one `make signoff` on a clean checkout of commit 42d2121 (run release-1, `runs/release.rst`), unless a row names another run.
It built both levels from their sources to GDS and ran the sign-off command and the project checks: the bank gives SIGNOFF PASS (26 checks passed), the top SIGNOFF OPEN (22 passed; equiv, rtl, ir, slack, clocks and electrical open), and two project checks fail (skew over both levels, and flat timing in the shift mode).
The RTL is frozen at commit 038532d: later RTL changes need a reason from a report, a review or a failing test.
Each open miss stands in `signoff/pending` with its figure and cause.
Later commits change the top's synthesis and power grid and add a repair script; their top has been built only through global route (run top-grt-2), so no figure of the table comes from them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Probe throughput, uniform keys | at least 3,500 rows per 1,000 cycles | 3,911 | bench run `test=workload` in both levels' runs |
| Latency, row in to first result out | at most 15 cycles, every bank | 11 cycles for each of the eight banks | bench run `test=latency` |
| Bench | every run passes | 16 of 16 at both levels, on the RTL and on the synthesized and final netlists (gatesim 24 of 24 at each level) | release-1 |
| Coverage | 90% of lines and branches | bank 99.6% and 99.6%, top 100% and 100% | `signoff run --only coverage`, commit 038532d; coverage passes in release-1 |
| Mutants | 26 of 30, and 14 of 20 in control | top 30 of 30 and 20 of 20, bank 26 of 30 and 20 of 20 | `signoff run --only mutants -j 3`, commit 038532d; mutants passes in release-1 |
| Bank setup at SS, both modes | WNS 0 | +9.3 ps (func), +856.3 ps (shift) | release-1 |
| Bank hold, both modes | WNS 0 | +7.3 ps at FF, +10.8 ps at TT, +16.4 ps at SS | release-1 |
| Top setup, functional mode | WNS 0 | missed at SS: -43.2 ps, 342 of 27,228 endpoints, TNS -3.03 ns; +97.2 ps at TT, +150.7 ps at FF; output ports -26.5 ps at SS (u_bank7 scan_out[0] to scan_out[14]) | release-1 |
| Top setup, shift mode | WNS 0 | +844.3 ps at SS | release-1 |
| Top hold, both modes | WNS 0 | +0.5 ps at FF; missed at TT (-0.8 ps) and SS (-0.6 ps), one scan endpoint | release-1 |
| Bank clock latency and skew | 300 ps share of 595 ps, 100 ps | 250 ps mean, skew 48 ps at SS | release-1 |
| Top clock latency and skew (own registers) | 295 ps share to the bank pins | registers 469 ps mean at SS, skew 46 ps; clock-pin slew missed at TT (98.6 ps against 60 ps on 7 pins) | release-1 |
| Insertion over both levels | 595 ps | 524.4 ps at SS, 342.3 ps at FF (latest, a top landing register) | `checks/clock_insertion.tcl` in release-1 |
| Skew over both levels | 100 ps | missed: 154.3 ps at SS, 102.9 ps at FF, from the bank's match-store SRAM clock (370.1 ps at SS), which is set to lead, to the top's landing registers | same |
| Flat timing across the bank ports, functional mode | no negative slack | SS: setup +217.7 ps, hold +30.8 ps; FF: setup +470.2 ps, hold +16.7 ps (per port group in `runs/top-route.rst`) | `checks/flat_timing.tcl` in release-1 |
| Flat timing across the bank ports, shift mode | every group constrained, no negative slack | fails: the result group of every bank has no constrained path; the other groups pass (hold +34.0 ps at SS, +18.5 ps at FF) | same |
| Static IR drop | bank 1.0%, top 2.0% of 3% | bank 0.68% (4.8 mV); top missed: VDD 16.06% (112 mV), VSS 3.79% (26.5 mV) | release-1 |
| Slew, capacitance, port buffers | no miss | bank none; top slew missed on 144 pins at SS (worst 444.6 ps against 320 ps), 10 at TT, 19 at FF; capacitance and port buffers clean | release-1 |
| DRC and LVS | no marker beyond a stock block's | DRC 0 at both levels; LVS pass at both (0 shorts, 0 opens of 30,235 bank and 73,822 top nets) | release-1 |
| Equivalence, RTL comparison, crossings | pass | bank pass; top: crossings pass, equiv open on 17 bank scan inputs (a `tool:` row), rtl open (7,263 registers behind merged or renamed registers) | release-1 |
| Scan shift through every chain | every flop shifted | bank 5,702 flops on 3 chains, top 58,561 flops (both levels) on 17 chains | `checks/scan_shift` in release-1 |
| SLVT share | at most 25% of cells | bank 0.9%, top 1.6% of logic cells | `checks/vt_share.tcl` in release-1 |
| Unknown control outputs after reset | none | none | `checks/xcheck` in release-1 |
| Power at TT (SRAMs at 3 mW and 1.5 mW each, as the specification estimates) | no limit set | 35.6 mW a bank, 321.4 mW for the unit | release-1 |
| Bank outline | one rectangle at 53% starting utilization | die 118.80 x 148.50 um (17,641.8 um2), core 116.64 x 146.34 um (17,069.1 um2), 52.9% | `make bank-place`; `checks/outline.tcl` passes in release-1 |
| Top outline | about 1.4:1, channels at most 12 um | die 523.206 x 379.620 um (198,619 um2, 1.38:1), core 196,674 um2, channels 12.0 um | release-1 |
| Cells | bank 24,000 estimated, top 32,000 planned, 48,000 at most | bank 23,229 synthesized; top 49,117 synthesized, within the size check's bar | release-1 |

The SRAMs have only a typical timing view, so every figure that depends on their timing or power is an estimate.

Closed:
- the specification (`doc/interface.rst`, `doc/plan.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`);
- the reference model (`model/`), the self-checking testbench (`tb/`) with its generated cases (`tests/cases/`), coverage and the mutant draws of both levels;
- the bank, routed with GDS and views, SIGNOFF PASS from a clean checkout;
- both levels routed with GDS, `make signoff` from a clean checkout, scan shift on both levels' final netlists, and the RTL freeze.

Open:
- the top's sign-off: setup (-43.2 ps at SS), hold (-0.8 ps at TT), clock-pin and signal slew, static IR drop, and the rtl and equiv items, each with its cause in `signoff/pending`;
- the fixes that follow those causes are committed but not yet built past global route: synthesis that keeps the register copies and maps arrays first (rtl), a grid whose drop reads 1.64% and 1.57% with sign-off's drop script on the regridded routed top (ir), and `flow/hju_top.eco_route.tcl`, whose repair clears the slew misses before rerouting but whose incremental route stopped on DRT-1231, so it is not yet a stage;
- equiv and rtl on the 17 bank scan inputs: `[[inserted]]` takes the top's ports only, so the row is a `tool:` row, with the bank's rtl proof and the scan shift check standing in;
- skew over both levels (154.3 ps at SS against 100 ps), between the leading SRAM clock in the bank and the top's landing registers;
- flat timing in the shift mode, where the result group of every bank has no constrained path;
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
| `make signoff` | every level to GDS, the sign-off command at both levels with `--record` (the bank's beside the top's flow), and every project check, each run through the others' misses; `build/signoff.status` lists each part that did not pass, and the target fails if one did. From a clean checkout it took 5 h 17 min (run release-1) |

Each stage saves a database and runs again only when the content of one of its inputs changes.
The run table is `runs/runs.csv`, with a record of each run that decided something beside it.
