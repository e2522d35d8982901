# Ballito-HJU

Ballito-HJU is the full outer hash join unit of the data-warehouse accelerator, built in ASAP7 for a core clock of 1.0 GHz at the SS corner (0.63 V, 100 C).
It takes rows from the filter engine on four 136-bit input lanes at the west edge, hashes each key with a seed that the register ring programs, and steers it through a four-by-eight request crossbar to one of eight bank partitions.
Each bank (`hju_bank`) holds 1,024 two-entry buckets in four 256x128 SRAMs and 2,048 match bits in one 64x64 two-port SRAM, all protected by SEC-DED.
The results of the build, probe and scan phases merge onto four 160-bit result lanes at the east edge.
The top (`hju_top`) places the bank eight times in two rows around a horizontal spine that carries the crossbars, the hash and the phase control.

![Routed top (left, power mesh drawn) and routed bank (right)](doc/layout.png)

The picture shows the routed top and the routed and filled bank of `make signoff` on commit 6d40cea (run release-4).
It is made by `scripts/readme_picture.sh` from the flow's own layout pictures.

## Status

The unit is not signed off, because the top is not.
The figures below come from one `make signoff` on a clean checkout of commit 6d40cea (run release-4, `runs/release.rst`), unless a row names another run.
It built both levels from their sources to GDS, with the post-route repair stage at both levels, and ran the sign-off command at both levels with the lock compared.
The bank gives SIGNOFF PASS.
The top gives SIGNOFF FAIL (26 passed; failed: clocks, only on its pending row, which this run made stale and is removed; open: slack, electrical): its setup, output ports, crossings, equivalence and RTL comparison pass; hold misses at FF by 2.9 ps on two endpoints, the worst a scan link out of bank 2, and 13 signal pins exceed the slew limit at SS.
Of the project checks, run on this run's outputs beside the make target, skew over both levels (114.2 ps at SS) and flat timing (hold at FF on bank 2's result and scan groups, -12.7 ps) fail; the others pass.
The RTL is frozen at commit 038532d: later RTL changes need a reason from a report, a review or a failing test.
Each open miss stands in `signoff/pending` with its figure and cause.
Commit bd090fe, after the run, corrects the repair stage (clock buffers at register pins only, a buffer midway on long clock wires, wider hold margins where the estimate reads the clock early, near-limit nets planned on both the extraction and the heavier wire load) and sets the request registers' clock offset from 30 to 10 ps; these have run only as trials on release-3's databases (`runs/closure.rst`), not yet in a full `make signoff`.
Commit a9dc2f6 repairs hold at the top's registers behind the banks' outputs with 25 ps of hold uncertainty, since a bank's fast view holds the late analysis' clock-to-output and the top's repair therefore stopped 10 ps short of flat timing, and commit e11d4db swaps cells of paths still short of hold to a slower threshold after the repair stage's route (trial top-eco-5).
The top's hold and slew rows left `signoff/pending` for the next `make signoff` (release-5, commit 89ee81d, which has a9dc2f6 and bd090fe but not e11d4db), so that it judges them; until it ends, the release-4 misses above stand.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Probe throughput, uniform keys | at least 3,500 rows per 1,000 cycles | 3,911 | bench run `test=workload` in both levels' runs |
| Latency, row in to first result out | at most 15 cycles, every bank | 11 cycles for each of the eight banks, on the RTL, on each level's netlists, and on both final netlists together in release-2 | bench run `test=latency`; `runs/flat-release-2.rst` |
| Bench | every run passes | 12 of 12 at both levels on the RTL; gate simulation 48 of 48 on each of the synthesized and final netlists of each level | release-4 |
| Coverage | 90% of lines and branches | bank 100% and 100%, top 100% and 100% | release-4 |
| Mutants | 26 of 30, and 14 of 20 in control | top 30 of 30 and 20 of 20, bank 26 of 30 and 20 of 20 | `signoff run --only mutants -j 3`, commit 038532d; mutants passes in release-4 |
| Bank setup, both modes | WNS 0 at SS | +5.9 ps (func), +814.5 ps (shift) at SS | release-4 |
| Bank hold, both modes | WNS 0 | +6.3 ps at FF, +15.9 ps at TT, +21.6 ps at SS | release-4 |
| Top setup, functional mode | WNS 0 at SS | +5.9 ps at SS (output ports +71.5 ps), +138.8 ps at TT, +208.3 ps at FF | release-4 |
| Top setup, shift mode | WNS 0 at SS | +843.7 ps at SS | release-4 |
| Top hold, both modes | WNS 0 | missed at FF: -2.9 ps on 2 of 27,483 endpoints (worst u_bank2/scan_out[0] to g_landing[2].u_landing.g_entry[1].data[29]/SI); +8.6 ps at TT, +15.1 ps at SS | release-4 |
| Bank clock latency | 300 ps share of 595 ps | registers 205.7 to 292.6 ps at SS (mean 269.9 ps), SRAM clocks 225.4 to 270.5 ps | release-4, the bank's final clock report |
| Top clock latency and clock pins | 295 ps share to the bank pins, clock-pin slew at most 60 ps at TT | bank pins 233.8 to 249.0 ps at SS; top registers 494.6 to 577.2 ps (mean 522.5 ps, banks' mean register 503.7 to 518.9 ps); clock-pin slew met on all 13,073 register clock pins (sign-off's figure 52.4 ps against 60 ps at TT) | release-4 |
| Insertion over both levels | 595 ps | 577.2 ps at SS, 373.5 ps at FF (latest, top request registers) | `checks/clock_insertion.tcl` on release-4 |
| Skew over both levels | 100 ps | missed at SS: 114.2 ps, from bank 2's SRAM write-data registers (462.9 ps) to the top's request registers (577.2 ps); 75.1 ps at FF; with the offset at 10 ps (commit bd090fe) the latest register came 20.5 ps earlier at global route (run top-grt-offset10) | same; `runs/closure.rst` |
| Flat timing across the bank ports | no negative slack, every group timed | missed at FF: hold on u_bank2's res group -5.6 ps and scan group -12.7 ps, in both modes; func SS setup +118.8 ps, hold +20.3 ps; shift SS setup +5,048.2 ps; every other group passes | `checks/flat_timing.tcl` on release-4 |
| Static IR drop | bank 1.0%, top 2.0% of 3% | bank 0.69%; top VDD 1.64%, VSS 1.56% | release-4 |
| Slew, capacitance, port buffers | no miss | bank none; top slew missed on 13 pins at SS (wire17497/A 340.0 ps on a ring clock wire, and request nets to the banks at 322 to 339 ps) and 2 at TT and FF; capacitance and port buffers clean | release-4 |
| DRC and LVS | no marker beyond a stock block's | both levels DRC 0 (top: 244,983 markers in rules that stock blocks break too) and LVS pass | release-4 |
| Equivalence, RTL comparison, crossings | pass | both levels pass every item | release-4 |
| Scan shift through every chain | every flop shifted | bank 5,702 flops on 3 chains, top 58,689 flops (both levels) on 17 chains | `checks/scan_shift` on release-4 |
| SLVT share | at most 25% of cells | bank 1.2%, top 2.0% of logic cells | `checks/vt_share.tcl` on release-4 |
| Unknown control outputs after reset | none | none | `checks/xcheck` on release-4 |
| Power at TT (SRAMs at 3 mW and 1.5 mW each, as the specification estimates) | no limit set | 35.7 mW a bank, 322.7 mW for the unit | release-4 |
| Bank outline | one rectangle at 53% starting utilization | die 118.80 x 148.50 um (17,641.8 um2), core 116.64 x 146.34 um (17,069.1 um2), 53.7% | `checks/outline.tcl` on release-4 |
| Top outline | about 1.4:1, channels at most 12 um | die 523.206 x 379.620 um (198,619 um2, 1.38:1), core 196,674 um2, channels 12.0 um | release-4 |
| Cells | bank 24,000 estimated, top 32,000 planned, 48,000 at most | bank 23,229 synthesized; top 49,662 synthesized, within the size check's bar; hold buffers 3,114 in the bank and 8,235 in the top (6,996 in release-3) | release-4 |

The SRAMs have only a typical timing view, so every figure that depends on their timing or power is an estimate.

Closed:
- the specification (`doc/interface.rst`, `doc/plan.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`);
- the reference model (`model/`), the self-checking testbench (`tb/`) with its generated cases (`tests/cases/`), coverage and the mutant draws of both levels;
- the bank, routed with GDS and views, SIGNOFF PASS in release-4 from a clean checkout with the lock compared;
- the top's setup in both modes, its output ports, crossings, equivalence and RTL comparison, and its clock-pin slew, all in release-4;
- `make handoff` and the pin orders of the three edges (`doc/pins/`), built and read back on release-2's outputs and built again on release-3's (`runs/handoff.rst`), the bank budgets with their flat reconciliation (`doc/budgets.rst`) and the test plan (`doc/plan.rst`).

Open:
- the top's hold at FF (-2.9 ps on two endpoints, the worst a scan link out of bank 2), which the repair stage read after its route and does not mend there; the stage of commit bd090fe read -0.2 ps at FF on release-3's routed top (run top-eco-4);
- 13 signal pins over the slew limit at SS (two on ring clock wires, eleven on request nets to the banks); the stage of commit bd090fe left none on release-3's routed top (run top-eco-4);
- skew over both levels at SS (114.2 ps), set by the request registers' 30 ps clock offset at the late end; commit bd090fe sets it to 10 ps, judged only at global route so far (run top-grt-offset10);
- flat timing's hold at FF on bank 2's result and scan groups (-5.6 and -12.7 ps), which the top's own sign-off, timing the bank by its fast view, reads 2.9 ps short; the difference between the bank's fast view and its netlist is not yet read;
- the repair stage and offset of commit bd090fe, not yet in a full `make signoff`;
- the views of release-3 and release-4 were not read back into OpenROAD and KLayout, and the bank's view sessions still read the constraints ahead of the extraction, since the other order moved its fast view by about 5.6 ps for a cause not yet read (`runs/handoff.rst`);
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
| `make handoff-readback` | each view of `build/handoff/` read back: LEF and Liberty into OpenROAD, GDS into KLayout, netlist, SPEF and SDC into OpenSTA at FF (`make handoff-readback-faults` shows each reader failing on a faulty copy) |
| `make pin-orders` | the pin order of the west, east and south edges from the routed top, into `doc/pins/` |
| `make signoff` | every level to GDS, the sign-off command at both levels with `--record` (the bank's beside the top's flow), and every project check, each run through the others' misses; `build/signoff.status` lists each part that did not pass, and the target fails if one did. From a clean checkout it took 5 h 31 min (run release-3: GDS of the top after 3 h 43 min, its sign-off 1 h 7 min, then the project checks); release-4, with trial runs beside it, reached the top's GDS after 4 h 3 min |

Each stage saves a database and runs again only when the content of one of its inputs changes.
The run table is `runs/runs.csv`, with a record of each run that decided something beside it.
