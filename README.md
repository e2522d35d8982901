# Ballito-HJU

Ballito-HJU is the full outer hash join unit of the data-warehouse accelerator, built in ASAP7 for a core clock of 1.0 GHz at the SS corner (0.63 V, 100 C).
It takes rows from the filter engine on four 136-bit input lanes at the west edge, hashes each key with a seed that the register ring programs, and steers it through a four-by-eight request crossbar to one of eight bank partitions.
Each bank (`hju_bank`) holds 1,024 two-entry buckets in four 256x128 SRAMs and 2,048 match bits in one 64x64 two-port SRAM, all protected by SEC-DED.
The results of the build, probe and scan phases merge onto four 160-bit result lanes at the east edge.
The top (`hju_top`) places the bank eight times in two rows around a horizontal spine that carries the crossbars, the hash and the phase control.

![Routed top (left, power mesh drawn) and routed bank (right)](doc/layout.png)

The picture shows the routed top and the routed and filled bank of `make signoff` on commit b4d9c1a (run release-6).
It is made by `scripts/readme_picture.sh` from the flow's own layout pictures.

## Status

The unit is not signed off.
The figures below come from one `make signoff` on a clean checkout of commit b4d9c1a (run release-6, `runs/release.rst`), unless a row names another run.
It built both levels from their sources to GDS (the top's GDS after 3 h 31 min), ran the sign-off command at both levels with the lock compared (the top's verdict after 4 h 42 min), then every project check, and ended after 5 h 17 min.
The bank gives SIGNOFF PASS.
The top passes every sign-off check, slew and capacitance in both modes at every corner among them (worst slew 298.7 ps at SS against 320 ps); the run's own verdict read SIGNOFF FAIL only because its commit still held the pending row for the slew that release-5 missed, and sign-off fails a row under which nothing fails.
The sign-off command run again on the same build at commit 962e197, which differs from b4d9c1a only by that row's removal, gives SIGNOFF PASS for the top (29 passed).
Every project check of that commit passes on the run's outputs, skew over both levels (84.8 ps at SS) and flat timing across the bank ports in both modes among them.
Flat timing now also reads the slew at every pin of the flat design (commit 0b7223a), and on release-6's outputs it fails: 188 cells behind bank ports at FF and 218 at SS are over the kit's 320 ps, up to 1,287.9 ps behind bank 4's ring inputs, which neither level's sign-off reads, since the bank's timing view gave its pins no transition limit.
Commit 6712f1c writes that limit into every view, so that the top's repairs buffer those wires and sign-off checks them; it has run only to global route (trial top-grt-7, `runs/closure.rst`).
The RTL is frozen at commit 038532d: later RTL changes need a reason from a report, a review or a failing test.
The open miss stands in `signoff/pending` with its figure and cause.
The integration notes and the bank budgets (`doc/integration.rst`, `doc/budgets.rst`) carry release-5's figures, which release-6 repeats except where the release record says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Probe throughput, uniform keys | at least 3,500 rows per 1,000 cycles | 3,911 | bench run `test=workload` in both levels' runs |
| Latency, row in to first result out | at most 15 cycles, every bank | 11 cycles for each of the eight banks, on the RTL, on each level's netlists, and on both final netlists together in release-2; the bench's latency case fails a bank over 15 cycles since the commit after release-5, and failed as it must with the bound set to 10 (`latency 11 cycles exceeds 10`) | bench run `test=latency`; `runs/flat-release-2.rst` |
| Bench | every run passes | 12 of 12 at both levels on the RTL; gate simulation 48 of 48 on each of the synthesized and final netlists of each level | release-6 |
| Coverage | 90% of lines and branches | bank 100% and 100%, top 100% and 100% | release-6 |
| Mutants | 26 of 30, and 14 of 20 in control | top 30 of 30 and 20 of 20, bank 26 of 30 and 20 of 20 | `signoff run --only mutants -j 3`, commit 038532d; mutants passes in release-6 |
| Bank setup, both modes | WNS 0 at SS | +5.9 ps (func), +814.5 ps (shift) at SS | release-6 |
| Bank hold, both modes | WNS 0 | +6.3 ps at FF, +15.9 ps at TT, +21.6 ps at SS | release-6 |
| Top setup, functional mode | WNS 0 at SS | +5.2 ps at SS (output ports +89.8 ps), +165.0 ps at TT, +229.9 ps at FF | release-6 |
| Top setup, shift mode | WNS 0 at SS | +841.3 ps at SS | release-6 |
| Top hold, both modes | WNS 0 | +6.4 ps at FF, +15.7 ps at TT, +17.3 ps at SS (output ports +27.3 ps at FF) | release-6 |
| Bank clock latency | 300 ps share of 595 ps | registers 205.7 to 292.6 ps at SS (mean 269.9 ps), SRAM clocks 225.4 to 270.6 ps | release-5, the bank's final clock report |
| Top clock latency and clock pins | 295 ps share to the bank pins, clock-pin slew at most 60 ps at TT | sign-off's clock latency 478.9 ps at SS; clock-pin slew met on all 13,073 register clock pins (43.8 ps at TT); port registers within 21.6 ps of the mean at SS; the bank pins were not read separately in release-5 (release-4: 233.8 to 249.0 ps at SS) | release-5 |
| Insertion over both levels | 595 ps | 554.0 ps at SS, 349.2 ps at FF (latest, top request registers) | `checks/clock_insertion.tcl` on release-6 |
| Skew over both levels | 100 ps | 84.8 ps at SS, 55.1 ps at FF (release-5: 85.3 ps at SS, from bank 1's SRAM write-data registers at 469.3 ps to the top's request registers at 554.5 ps) | `checks/clock_insertion.tcl` on release-6; `runs/closure.rst` |
| Flat timing across the bank ports | no negative slack, every group timed; no pin over its slew limit | slack passes every group in both modes: func SS setup +179.5 ps, hold +53.1 ps; FF hold +15.9 ps; shift SS setup +5,015.3 ps. Slew fails: 188 cells behind bank ports over 320 ps at FF and 218 at SS (func), worst 1,287.9 ps at SS behind bank 4's `ring_in[7]` | `checks/flat_timing.tcl` on release-6 (slack: the run's commit; slew: commit 0b7223a) |
| Static IR drop | bank 1.0%, top 2.0% of 3% | bank 0.69%; top VDD 1.64%, VSS 1.56% | release-6 |
| Slew, capacitance, port buffers | no miss | sign-off: none at either level (top worst slew 298.7 ps at SS, 286.0 ps at FF; release-5 missed 10 pins of one select net at FF, up to 325.7 ps, which the repair stage's load split closed); flat design: cells behind bank ports over the limit (row above) | release-6 |
| DRC and LVS | no marker beyond a stock block's | both levels DRC 0 (top: 244,597 markers in rules that stock blocks break too) and LVS pass | release-6 |
| Equivalence, RTL comparison, crossings | pass | both levels pass every item | release-6 |
| Scan shift through every chain | every flop shifted | bank 5,702 flops on 3 chains, top 58,689 flops (both levels) on 17 chains | `checks/scan_shift` on release-6 |
| SLVT share | at most 25% of cells | bank 1.2%, top 2.0% of logic cells | `checks/vt_share.tcl` on release-6 |
| Unknown control outputs after reset | none | none | `checks/xcheck` on release-6 |
| Power at TT (SRAMs at 3 mW and 1.5 mW each, as the specification estimates) | no limit set | 35.7 mW a bank, 322.7 mW for the unit | release-6 |
| Bank outline | one rectangle at 53% starting utilization | die 118.80 x 148.50 um (17,641.8 um2), core 116.64 x 146.34 um (17,069.1 um2), 53.7% | `checks/outline.tcl` on release-6 |
| Top outline | about 1.4:1, channels at most 12 um | die 523.206 x 379.620 um (198,619 um2, 1.38:1), core 196,674 um2, channels 12.0 um | release-6 |
| Cells | bank 24,000 estimated, top 32,000 planned, 48,000 at most | bank 23,229 synthesized; top 49,662 synthesized, within the size check's bar; hold buffers 3,114 in the bank and 9,243 in the top (8,235 in release-4) | release-6 |

The SRAMs have only a typical timing view, so every figure that depends on their timing or power is an estimate.

Closed:
- the specification (`doc/interface.rst`, `doc/plan.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`);
- the reference model (`model/`), the self-checking testbench (`tb/`) with its generated cases (`tests/cases/`), coverage and the mutant draws of both levels;
- the bank, routed with GDS and views, SIGNOFF PASS in release-6 from a clean checkout with the lock compared;
- the top's setup and hold in both modes at every corner, its output ports, slew and capacitance, clock checks, crossings, equivalence, RTL comparison, DRC, LVS and IR drop, all in release-6;
- skew and insertion over both levels, flat slack across the bank ports in both modes, scan shift, the unknown-output check, SLVT share and outline, all on release-6's outputs;
- `make handoff` and the pin orders of the three edges (`doc/pins/`), built and read back on release-2's and release-5's outputs (`runs/handoff.rst`), `make handoff-readback` with its fault cases, the bank budgets with their flat reconciliation (`doc/budgets.rst`) and the test plan (`doc/plan.rst`).

Open:
- the slew at the cells behind bank ports in the flat design: 188 pins over 320 ps at FF and 218 at SS on release-6's outputs, up to 1,287.9 ps behind bank 4's ring inputs on the 468 um link from bank 3; the fix (commit 6712f1c, the kit's limit on every pin of each timing view) has run only to global route;
- a `make signoff` from one clean checkout that gives SIGNOFF PASS at both levels in its own run, with every project check passing (release-6's top reached SIGNOFF PASS only in the sign-off run at commit 962e197 on release-6's build);
- the bank's view sessions still read the constraints ahead of the extraction, since the other order moved its fast view by about 5.6 ps for a cause not yet read (`runs/handoff.rst`);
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
| `make signoff` | every level to GDS, the sign-off command at both levels with `--record` (the bank's beside the top's flow), and every project check, each run through the others' misses; `build/signoff.status` lists each part that did not pass, and the target fails if one did. From a clean checkout it took 5 h 17 min in release-6 (the top's GDS after 3 h 31 min, its verdict after 4 h 42 min, then the project checks) |

Each stage saves a database and runs again only when the content of one of its inputs changes.
The run table is `runs/runs.csv`, with a record of each run that decided something beside it.
