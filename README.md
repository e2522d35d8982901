# Ballito-HJU

Ballito-HJU is the full outer hash join unit of the data-warehouse accelerator, built in ASAP7 for a core clock of 1.0 GHz at the SS corner (0.63 V, 100 C).
It takes rows from the filter engine on four 136-bit input lanes at the west edge, hashes each key with a seed that the register ring programs, and steers it through a four-by-eight request crossbar to one of eight bank partitions.
Each bank (`hju_bank`) holds 1,024 two-entry buckets in four 256x128 SRAMs and 2,048 match bits in one 64x64 two-port SRAM, all protected by SEC-DED.
The results of the build, probe and scan phases merge onto four 160-bit result lanes at the east edge.
The top (`hju_top`) places the bank eight times in two rows around a horizontal spine that carries the crossbars, the hash and the phase control.

![Routed top (left, power mesh drawn) and routed bank (right)](doc/layout.png)

The picture shows the routed top and the routed and filled bank of `make signoff` on commit cadc46e (run release-3).
It is made by `scripts/readme_picture.sh` from the flow's own layout pictures.

## Status

The unit is not signed off, because the top is not.
The figures below come from one `make signoff` on a clean checkout of commit cadc46e (run release-3, `runs/release.rst`), unless a row names another run.
It built both levels from their sources to GDS, with the post-route repair stage at both levels, and ran the sign-off command at both levels with the lock compared.
The bank passes every check and gives SIGNOFF FAIL only on its pending row, which this run made stale (setup +5.6 ps), so the row is removed.
The top gives SIGNOFF FAIL (24 passed; failed: crossings, slack, levels; open: clocks, electrical): slack fails on hold at FF (-3.4 ps, one endpoint) and on two pending rows that this run made stale, crossings on the scan inputs that a new functional-mode false path made asynchronous, and levels only on the bank's verdict.
The make target's project checks pass except the skew over both levels (108.4 ps at SS).
The RTL is frozen at commit 038532d: later RTL changes need a reason from a report, a review or a failing test.
Each open miss stands in `signoff/pending` with its figure and cause.
Commit 8c9e58a, after the run, lists the scan inputs as a crossing (checked on release-3's outputs) and corrects the repair stage's timing and clock pins (`runs/closure.rst`); its repair stage has run only as a trial on release-3's routed top, and no `make signoff` has run on it yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Probe throughput, uniform keys | at least 3,500 rows per 1,000 cycles | 3,911 | bench run `test=workload` in both levels' runs |
| Latency, row in to first result out | at most 15 cycles, every bank | 11 cycles for each of the eight banks, on the RTL, on each level's netlists, and on both final netlists together in release-2 | bench run `test=latency`; `runs/flat-release-2.rst` |
| Bench | every run passes | 12 of 12 at both levels on the RTL; gate simulation 48 of 48 on each of the synthesized and final netlists of each level | release-3 |
| Coverage | 90% of lines and branches | bank 100% and 100%, top 100% and 100% | release-3 |
| Mutants | 26 of 30, and 14 of 20 in control | top 30 of 30 and 20 of 20, bank 26 of 30 and 20 of 20 | `signoff run --only mutants -j 3`, commit 038532d; mutants passes in release-3 |
| Bank setup, both modes | WNS 0 at SS | +5.6 ps (func), +814.5 ps (shift) at SS | release-3 |
| Bank hold, both modes | WNS 0 | +6.3 ps at FF, +15.9 ps at TT, +21.6 ps at SS | release-3 |
| Top setup, functional mode | WNS 0 at SS | +6.4 ps at SS (output ports included), +141.0 ps at TT, +214.1 ps at FF | release-3 |
| Top setup, shift mode | WNS 0 at SS | +847.2 ps at SS | release-3 |
| Top hold, both modes | WNS 0 | missed at FF: -3.4 ps on one scan link (req_valid[0] to g_lane[3].u_lane.entry_valid[3]/SI); +9.5 ps at TT, +5.5 ps at SS | release-3 |
| Bank clock latency | 300 ps share of 595 ps | registers 205.7 to 292.5 ps at SS (mean 269.9 ps), SRAM clocks 225.4 to 270.5 ps | release-3, the bank's final clock report |
| Top clock latency and clock pins | 295 ps share to the bank pins, clock-pin slew at most 60 ps at TT | bank pins 228.1 to 246.3 ps at SS; top registers 454.1 to 562.5 ps (mean 498.6 ps, banks' mean register 498.0 to 516.2 ps); clock-pin slew missed at TT: 154.3 ps on 8 of 13,073 pins (ring_link[64..71], u_ring.address[6]) | release-3 |
| Insertion over both levels | 595 ps | 562.5 ps at SS, 355.8 ps at FF (latest, top request registers) | `checks/clock_insertion.tcl` on release-3 |
| Skew over both levels | 100 ps | missed at SS: 108.4 ps, from top landing registers (454.1 ps) to the top's request registers (562.5 ps); 82.4 ps at FF | same |
| Flat timing across the bank ports | no negative slack, every group timed | func: SS setup +193.2 ps (u_bank3 req), hold +25.5 ps, FF hold +12.4 ps; shift: SS setup +5,059.9 ps, hold +25.5 ps, FF hold +12.4 ps; every group timed | `checks/flat_timing.tcl` on release-3 |
| Static IR drop | bank 1.0%, top 2.0% of 3% | bank 0.67% and 0.69%; top VDD 1.64%, VSS 1.56% | release-3 |
| Slew, capacitance, port buffers | no miss | bank none; top slew missed on 5 pins at SS (wire17467/A on a ring clock wire, 413.8 ps against 320 ps) and 1 at TT and FF; capacitance and port buffers clean | release-3 |
| DRC and LVS | no marker beyond a stock block's | both levels DRC 0 (top: 243,626 markers in 17 rules that stock blocks break too; the deck ran on 403 of 2,014 windows) and LVS pass | release-3 |
| Equivalence, RTL comparison, crossings | pass | bank pass; top equivalence and RTL comparison pass every item; crossings missed on the 16 scan inputs in func, listed with their reason in commit 8c9e58a (`--only crossings` on release-3's outputs: 11 of 11 pass) | release-3 |
| Scan shift through every chain | every flop shifted | bank 5,702 flops on 3 chains, top 58,689 flops (both levels) on 17 chains | `checks/scan_shift` on release-3 |
| SLVT share | at most 25% of cells | bank 1.2%, top 1.8% of logic cells | `checks/vt_share.tcl` on release-3 |
| Unknown control outputs after reset | none | none | `checks/xcheck` on release-3 |
| Power at TT (SRAMs at 3 mW and 1.5 mW each, as the specification estimates) | no limit set | 35.7 mW a bank, 321.8 mW for the unit | release-3 |
| Bank outline | one rectangle at 53% starting utilization | die 118.80 x 148.50 um (17,641.8 um2), core 116.64 x 146.34 um (17,069.1 um2), 53.7% | `checks/outline.tcl` on release-3 |
| Top outline | about 1.4:1, channels at most 12 um | die 523.206 x 379.620 um (198,619 um2, 1.38:1), core 196,674 um2, channels 12.0 um | release-3 |
| Cells | bank 24,000 estimated, top 32,000 planned, 48,000 at most | bank 23,229 synthesized; top 49,662 synthesized, within the size check's bar; hold buffers 3,114 in the bank and 6,996 in the top (20,621 in release-2) | release-3 |

The SRAMs have only a typical timing view, so every figure that depends on their timing or power is an estimate.

Closed:
- the specification (`doc/interface.rst`, `doc/plan.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`);
- the reference model (`model/`), the self-checking testbench (`tb/`) with its generated cases (`tests/cases/`), coverage and the mutant draws of both levels;
- the bank, routed with GDS and views, every sign-off check passing in release-3 from a clean checkout with the lock compared;
- the top's setup in both modes, its output ports, its equivalence and RTL comparison, and flat timing over both levels in both modes, all in release-3;
- `make handoff` and the pin orders of the three edges (`doc/pins/`), built and read back on release-2's outputs and built again on release-3's (`runs/handoff.rst`), the bank budgets with their flat reconciliation (`doc/budgets.rst`) and the test plan (`doc/plan.rst`).

Open:
- the top's hold at FF (-3.4 ps on one scan link), which the repair stage read as met (+6.1 ps or more); the stage timed the nets that it had touched on a heavier wire estimate, which commit 8c9e58a corrects;
- the top's clock-pin slew at TT (154.3 ps on 8 pins of a ring clock net that placement buffered as a wire) and one signal slew pin on the same wire (413.8 ps), for which the repair stage of commit 8c9e58a adds clock buffers beside the slow clock pins; the signal pin is not yet mended;
- four data pins at 321 to 348 ps at SS that the repair stage planned on global routes;
- skew over both levels at SS (108.4 ps), set by the request registers' 30 ps offset at the late end and a few early landing registers;
- the crossings entry for the scan inputs and the repair stage of commit 8c9e58a, run only on release-3's outputs, not yet in a full `make signoff`: that stage's routed check on release-3's top (run top-eco-2) keeps every clock pin under 60 ps at SS but reads hold -8.6 ps at FF and 15 slew pins, not yet read;
- the views were not read back into OpenROAD and KLayout on release-3's outputs, and the view sessions print hold from the ring clock's ports against the wrong reference register (`runs/handoff.rst`);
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
| `make signoff` | every level to GDS, the sign-off command at both levels with `--record` (the bank's beside the top's flow), and every project check, each run through the others' misses; `build/signoff.status` lists each part that did not pass, and the target fails if one did. From a clean checkout it took 5 h 31 min (run release-3: GDS of the top after 3 h 43 min, its sign-off 1 h 7 min, then the project checks) |

Each stage saves a database and runs again only when the content of one of its inputs changes.
The run table is `runs/runs.csv`, with a record of each run that decided something beside it.
