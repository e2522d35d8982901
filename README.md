# Ballito-HJU

Ballito-HJU is the full outer hash join unit of the data-warehouse accelerator, built in ASAP7 for a core clock of 1.0 GHz at the SS corner (0.63 V, 100 C).
It takes rows from the filter engine on four 136-bit input lanes at the west edge, hashes each key with a seed that the register ring programs, and steers it through a four-by-eight request crossbar to one of eight bank partitions.
Each bank (`hju_bank`) holds 1,024 two-entry buckets in four 256x128 SRAMs and 2,048 match bits in one 64x64 two-port SRAM, all protected by SEC-DED.
The results of the build, probe and scan phases merge onto four 160-bit result lanes at the east edge.
The top (`hju_top`) places the bank eight times in two rows around a horizontal spine that carries the crossbars, the hash and the phase control.

![Routed top (left, power mesh drawn) and routed bank (right)](doc/layout.png)

The picture shows the routed top and the routed and filled bank of run release-11 (both levels laid out from commit 6e98fbb in a clean checkout with an empty build folder, `runs/release.rst`).
It is made by `scripts/readme_picture.sh` from the flow's own layout pictures.

## Status

Release 1.1 is signed off in layout on the sources of commit 6e98fbb by run release-11 (below), and is not yet declared.
Its sources are complete at commit cf1fcbb: a read-only `REVISION` register (0x11) at ring address 0x1F of every node, spare cell clusters at both levels, a metal-only ECO stage (`doc/spares.rst`, `eco/README.rst`), and the two lane mends below with the top's constraint for the first.
The second mend (commit cf1fcbb) changes the top's RTL after run release-9, and `make signoff` on release-10's top (commit 6e9a0a2) failed the top's slew limit on 4 pins at every corner (worst 385.0 ps at FF against 320 ps) and its hold at FF by 1.7 ps on one scan link.
The slew pins were D inputs of constant registers on the net of the top's one synthesis tie cell, and the hold miss came from the repair stage's own route of its changed nets.
Commit 6e98fbb gives each load of that tie cell a tie cell of its own in the top's floorplan stage, and makes the repair stage run further rounds of repair and route while a miss remains on its extraction.
Run release-11 laid out both levels again from that commit (`runs/release.rst`): the bank's stages ended as release-9's (setup +5.0 ps at SS, hold +6.1 ps at FF), and the top's repair stage ended its first round with no miss on its own extraction (setup +5.2 ps at SS, hold +5.9 ps at FF, no pin over the slew limit, clock pins at most 39.2 ps), so it ran no second round.
In release-11's `make signoff` (started 18:21 UTC on 2026-12-29 on the build above, the lock compared), both levels give SIGNOFF PASS: the bank 28 passed with release-9's figures, and the top 29 passed with setup +5.2 ps at SS, hold +5.9 ps at FF in both modes, worst slew 311.5 ps at FF against 320 ps (0 pins over at every corner in both modes), clock-pin slew 35.1 ps at TT and IR drop 1.56% and 1.64%.
Every project check of that run passed: the skew over both levels 70.3 ps at SS and 74.6 ps at FF (release-9: 90.9 ps), flat timing in both modes at SS and FF with no pin over its slew limit (worst flat hold +3.3 ps at FF, inside a bank), scan shift through all 17 chains of the top (58,996 flops) and the bank's 3 (5,729), the unknown-output check, SLVT share (1.1% and 1.5%), outline and the `REVISION` tie pairs. The target ended with exit status 0.
The top's `--release` run, the hand-off from this build and the before-and-after tables are still to come, so release 1.1 is not yet declared, and the table below still gives release-8's figures and the list of weaknesses release-9's.
The bank's sign-off on commit 8f6564e, with the new resets case, gave SIGNOFF PASS (29 passed, record 18 of 18), and the top's `signoff run --only lock,design,bench,coverage,mutants` passed on the same commit (bench 16 of 16, mutants 30 of 30 and 20 of 20).

The lane mend closes a fault of release 1.0.
A core reset in mid-join, where the filter engine sets the join start (`payload[24]`) and the join number on every build-phase item, as the interface allows, made the rest of the lost join open as a join of its own, with results computed from part of its rows and no flag.
Each input lane now keeps track of its sender's join through a core reset and drops the rest of a lost join, whatever its start fields carry; only both resets low together clear that record, so hold both low together at power-up (`doc/interface.rst`, Resets).
The testbench's resets case has such a reset, with `DROPPED` checked after it, and three more sections on the lanes' record of a lost join; the case fails on release 1.0's RTL and passes on the mend (`runs/lost-join.rst`).
The second mend closes a fault of the first: the record ended on any end-of-probe marker, also one that falls in the build phase and is dropped there, so the rest of a join with such a marker could still open as a join after a core reset.
Each lane now also records whether it has taken its join's end-of-build marker, and ends the record only on an end-of-probe marker after it (`doc/plan.rst`, Phase control).
Two more sections of the resets case lose joins with such markers; they fail on commit b898c2b and pass on the second mend, and 13 of 15 hand mutants of the lane tracking fail the bench, the other two being equivalent (`tests/mutants/README.rst`).
The mend's synchronizer of `ring_rst_n` into `clk` needed a bound of its own in the top's constraints (commit cc1f262), since the ring-to-core bound of 1,000 ps could never be met from that pin.
With release 1.0, set `payload[24]` only on the first build-phase item of each join on each lane.

The release run, `make signoff` from a clean checkout (run release-9, `runs/release.rst`), started on commit 1a4f72c on 2026-12-27 and went on from its saved stages, keyed by content, in clean checkouts of later commits with the same sources.
Its figures are of the sources of commit cc1f262, without the second lane mend.
Its last part, on a clean checkout of commit 951bdc5 on 2026-12-28, found every stage up to date and ran the sign-off of both levels with the lock compared, then every project check; it ended after 3 h 32 min with exit status 0:
- both levels SIGNOFF PASS (bank 28 passed, top 29 passed), and the top again with `signoff run --release` (30 passed, the record compared against `runs/signoff.csv` of commit 293dae3);
- top: setup +5.0 ps at SS, +146.7 ps at TT, +218.1 ps at FF in func and +852.1 ps at SS in shift; hold +25.4, +15.5 and +5.4 ps at SS, TT and FF; worst slew 312.5 ps at FF against 320 ps; clock-pin slew 36.3 ps at TT; IR drop VDD 1.65%, VSS 1.56%; DRC 0 and LVS pass; 322.9 mW; coverage 944 of 944 lines and 405 of 405 branches; mutants 30 of 30 and 20 of 20; bench 16 of 16, gate simulation 24 of 24, latency 11 cycles in every bank;
- bank: setup +5.0 ps at SS, hold +6.1 ps at FF, IR drop 0.69%, DRC 0, LVS pass, 35.7 mW;
- project checks: skew over both levels 90.9 ps at SS and 79.8 ps at FF (insertion 571.7 and 375.6 ps), flat timing in both modes at SS and FF with no pin over its slew limit, scan shift through all 17 chains of the top (58,992 flops) and the bank's 3 (5,729), the unknown-output check, SLVT share (1.1% and 1.6%), outline and the `REVISION` tie pairs of both levels.
The before-and-after tables of both levels against release-8 are in `runs/release.rst`.
`make handoff`, `make handoff-readback` and `make handoff-readback-faults` passed on release-9's build (handoff-5, `runs/handoff.rst`).

Also done for release 1.1, on release-9's outputs:
- the bank's metal-only rehearsal: `REVISION` to 0x12 and a spare buffer into a `ring_clk` net, 7 nets changed and no other wire moved, route 1,394.5 s, slack unchanged (SS setup +5.0 ps, FF hold +6.1 ps), and its sign-off SIGNOFF PASS with the frozen check and the no-cell goals (`runs/rehearsals.rst`);
- the spare map and picture (`doc/spares.rst`; bank 27 clusters, 351 spare cells, farthest point 17.1 um; top 60 clusters, 780 spare cells, 27.0 um), read from both levels' final databases, the integration notes on the `REVISION` register, the spares and the steps of a metal fix, and the bank's power split (`doc/integration.rst`).

Open for release 1.1: the top's metal-only rehearsal and the bank's rehearsal carried through the top with the flat timing and insertion checks (review cases RV-1, RV-4 and RV-5 in `doc/design_review.rst`), then the release tag; the integration notes and budgets still give release-8's figures.
The rehearsal patches in `eco/` apply to the final databases of release-9, which `make rehearsals` reads at commit b898c2b with release-9's build: the bank's was run on release-9's bank, and every cell and net that the top's names was found in release-9's final top by a query of the database (the patch has not yet been run as a rehearsal).
The top's patch does not fit the top of release-10 or release-11, which share one synthesized netlist: it buffers the D net of `SEED` bit 2 by its name in release-9's netlist (`_16910_`), which in that netlist is `_16930_`, while `_16910_` there drives another register.
Weaknesses of release-9 and of the testbench on main:
- the repair stage's later rounds have not yet run on a routed design, since release-11's first round left no miss at either level; only the swap step that lists the misses was tried, on the bank's tree database;
- the bank's latest register arrives at 311.7 ps at SS, 11.7 ps beyond the bank's 300 ps share of the insertion budget, and the clock-pin slew of a bank spare flop reads 57.1 ps at TT against 60 ps;
- in release-9 the top's registers spread over 90.8 ps at SS (release-8: 67.2 ps), so the skew over both levels, 90.9 ps at SS, left 9.1 ps against the 100 ps limit; release-11 reads 70.3 ps, with two delay buffers of 61.4 ps in all ahead of the top's registers;
- the top's GDS stage names the bank's abstract by its absolute path, so a checkout at another path streams the top's GDS again (45 s); a comparison of two streams found them equal apart from their dates (`runs/release.rst`);
- no mutant drawn by sign-off at either level fell in the `REVISION` logic or in the lane tracking, so only the testbench's runs with `REVISION` at 0x12 show that the register is checked, and the hand mutants that the lane tracking is;
- a reset of both together in mid-join clears the lanes' record, so if the senders then carry on with the start fields set on every build-phase item, the rest of that join still opens as a join; the interface therefore asks for a join start on every lane after a reset of both;
- only the stray start among the probe rows of the last lost join in the resets case catches the hand mutant that starts the record again in the probe phase, and only through the bench's watchdog; the bench does not check at run time how many items each lane has taken when a reset acts;
- the bank's bench runs took 39.9 s together on commit 9c3f4e6, against sign-off's advice of 40 s, and over 40 s on a loaded machine, which slows sign-off's gate simulation and mutants;
- the lost-join case resets in mid-build, where the fault shows; resets in mid-probe and between the end-of-build markers of such a join pass on the RTL before the mend too, so they were not kept, and a reset of both together on such a join, a join start or end-of-probe marker taken at edges 1 to 3 of a reset, and `DROPPED` wrapping at 2^16 are not checked.

Release 1.0 is commit 3ed39f7: the unit is signed off at the specification's targets, with both levels giving SIGNOFF PASS and every project check passing in one `make signoff` from a clean checkout.
Its RTL carries the lost-join fault above, which no run of release 1.0 tried.
The figures below come from one `make signoff` on a clean checkout of commit 3ed39f7 (run release-8, `runs/release.rst`), unless a row names another run.
It built both levels from their sources to GDS (the top's GDS after 4 h 1 min), ran the sign-off command at both levels with the lock compared (the top's verdict after 5 h 14 min), then every project check, and ended after 5 h 52 min.
Both levels give SIGNOFF PASS in that run, and again with `signoff run --release` on its outputs (bank 29 passed, top 30 passed).
Every project check passes: the skew over both levels (71.1 ps at SS, 69.2 ps at FF), flat timing in both modes at SS and FF with no pin over its slew limit, scan shift through every chain, the unknown-output check, SLVT share and outline.
The tree stage now balances the top's registers on the middle of both levels' clock spans rather than on their means (commit 3ed39f7), which closed release-7's skew miss of 106.0 ps.
The RTL is frozen: since commit 038532d it has changed only for the `REVISION` register (review case RV-1) and the lane mend (commit 1a4f72c).
To rebuild release 1.0, check out commit 3ed39f7 and run `make signoff`.
`signoff/pending` is empty.
The integration notes (`doc/integration.rst`), the bank budgets (`doc/budgets.rst`) and the hand-off record (`runs/handoff.rst`, views built and read back from this run's outputs) give release-8's figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Probe throughput, uniform keys | at least 3,500 rows per 1,000 cycles | 3,911 | bench run `test=workload` in both levels' runs |
| Latency, row in to first result out | at most 15 cycles, every bank | 11 cycles for each of the eight banks, on the RTL and on each level's synthesized and final netlists in release-8, and on both final netlists together in release-2; the bench's latency case fails a bank over 15 cycles, and failed as it must with the bound set to 10 (`latency 11 cycles exceeds 10`) | bench run `test=latency`; `runs/flat-release-2.rst` |
| Bench | every run passes | 12 of 12 at both levels on the RTL; gate simulation 48 of 48 on each of the synthesized and final netlists of each level | release-8 |
| Coverage | 90% of lines and branches | bank 100% and 100%, top 100% and 100% | release-8 |
| Mutants | 26 of 30, and 14 of 20 in control | top 30 of 30 and 20 of 20, bank 26 of 30 and 20 of 20 | `signoff run --only mutants -j 3`, commit 038532d; mutants passes in release-8 |
| Bank setup, both modes | WNS 0 at SS | +5.9 ps (func), +814.5 ps (shift) at SS | release-8 |
| Bank hold, both modes | WNS 0 | +6.3 ps at FF, +15.9 ps at TT, +21.6 ps at SS | release-8 |
| Top setup, functional mode | WNS 0 at SS | +5.2 ps at SS, +143.3 ps at TT, +210.6 ps at FF | release-8 |
| Top setup, shift mode | WNS 0 at SS | +839.7 ps at SS | release-8 |
| Top hold, both modes | WNS 0 | +4.7 ps at FF, +14.1 ps at TT, +15.1 ps at SS | release-8 |
| Bank clock latency | 300 ps share of 595 ps | registers 205.7 to 292.6 ps at SS (mean 269.9 ps), SRAM clocks 225.4 to 270.6 ps | release-8, the bank's final clock report |
| Top clock latency and clock pins | 295 ps share to the bank pins, clock-pin slew at most 60 ps at TT | sign-off's clock latency 464.2 ps at SS; clock-pin slew met on all 13,073 register clock pins (37.4 ps at TT); bank pins 246.9 to 252.2 ps at SS in the flow's final clock report | release-8 |
| Insertion over both levels | 595 ps | 539.7 ps at SS (a result queue register of `u_bank4`), 358.5 ps at FF (a landing register of the top) | `checks/clock_insertion.tcl` on release-8 |
| Skew over both levels | 100 ps | 71.1 ps at SS, 69.2 ps at FF (release-7: 106.0 ps at SS, with the top balanced on the banks' mean) | `checks/clock_insertion.tcl` on release-8; `runs/release.rst` |
| Flat timing across the bank ports | no negative slack, every group timed; no pin over its slew limit | every group passes in both modes: func SS setup +288.2 ps, hold +60.7 ps; FF setup +580.2 ps, hold +13.9 ps (request group of `u_bank5`, release-7 +34.9 ps); shift SS setup +5,049.6 ps, FF +5,404.0 ps; no pin over its slew limit in either mode at SS or FF; every path between registers and SRAMs read flat passes too, within 0.3 ps of each level's sign-off (banks setup +5.6 ps at SS, hold +6.3 ps at FF; top +5.2 and +4.7 ps) | `checks/flat_timing.tcl` on release-8; register paths by the check of commit a1d9ede on release-8's outputs (`runs/flat-release-8.rst`) |
| Static IR drop | bank 1.0%, top 2.0% of 3% | bank 0.69%; top VDD 1.64%, VSS 1.56% | release-8 |
| Slew, capacitance, port buffers | no miss | none at either level; top worst slew 309.6 ps at SS, 297.8 ps at FF, against 320 ps | release-8 |
| DRC and LVS | no marker beyond a stock block's | both levels DRC 0 (top: 244,407 markers in rules that stock blocks break too) and LVS pass | release-8 |
| Equivalence, RTL comparison, crossings | pass | both levels pass every item | release-8 |
| Scan shift through every chain | every flop shifted | bank 5,702 flops on 3 chains, top 58,689 flops (both levels) on 17 chains | `checks/scan_shift` on release-8 |
| SLVT share | at most 25% of cells | bank 1.2%, top 1.6% of logic cells | `checks/vt_share.tcl` on release-8 |
| Unknown control outputs after reset | none | none | `checks/xcheck` on release-8 |
| Power at TT (each SRAM's Liberty power plus the specification's estimate of 3 mW or 1.5 mW, which sign-off adds) | no limit set | 35.7 mW a bank (5.4 mW standard cells, 16.8 mW SRAM Liberty power, 13.5 mW estimates, in run bank-spares-1), 322.7 mW for the unit | release-8; split from the power analysis's instance table, `doc/integration.rst` |
| Bank outline | one rectangle at 53% starting utilization | die 118.80 x 148.50 um (17,641.8 um2), core 116.64 x 146.34 um (17,069.1 um2), 53.7% | `checks/outline.tcl` on release-8 |
| Top outline | about 1.4:1, channels at most 12 um | die 523.206 x 379.620 um (198,619 um2, 1.38:1), core 196,674 um2, channels 12.0 um | release-8 |
| Cells | bank 24,000 estimated, top 32,000 planned, 48,000 at most | bank 23,229 synthesized; top 49,662 synthesized, within the size check's bar; hold buffers 3,114 in the bank and 9,202 in the top (release-7: 10,255) | release-8 |

The SRAMs have only a typical timing view, so every figure that depends on their timing or power is an estimate.

Closed:
- the specification (`doc/interface.rst`, `doc/plan.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`);
- the reference model (`model/`), the self-checking testbench (`tb/`) with its generated cases (`tests/cases/`), coverage and the mutant draws of both levels;
- both levels, routed with GDS and views, SIGNOFF PASS in one `make signoff` from a clean checkout with the lock compared (release-8), and again with `signoff run --release`;
- the skew and insertion over both levels, flat timing across the bank ports in both modes with no pin over its slew limit, scan shift, the unknown-output check, SLVT share and outline, all on release-8's outputs, and flat timing of every register and SRAM path of both levels (the checks of commit a1d9ede on the same outputs);
- `make handoff` on release-8's build, every view read back by `make handoff-readback`, and each reader failing on a faulty copy of that hand-off in `make handoff-readback-faults` (`runs/handoff.rst`); the pin orders of the three edges (`doc/pins/`, equal to release-8's routed top), the bank budgets with their flat reconciliation (`doc/budgets.rst`, release-8) and the test plan (`doc/plan.rst`).

Open in release 1.0: the lost-join fault of its RTL; the first mend (commit 1a4f72c) is signed off in layout in release-9, and the second (commit cf1fcbb) is not yet laid out (release 1.1, above).

Weaknesses that stand:
- the west input lanes have +10.2 ps of setup at SS against their budget, so the chip's tree must clock the filter engine's registers within 10.2 ps after the mean arrival at the top's registers (496.9 ps at SS; `doc/integration.rst`, Clocks);
- the request group's flat hold at FF is +13.9 ps (`u_bank5`; release-7 +34.9 ps), since the top's registers now lead the banks' mean register by about 20 ps;
- four bank mutants that no test from the specification can observe (`runs/mutants.rst`);
- the lane pin order of the west and east edges is still to be agreed with both neighbors, and the SRAMs have only a typical view, so their timing and all power figures are estimates.

## Building and testing

You need these tools on the path: the `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout with its Python module (`$PYTHON_EXE`), GNU make and Python 3, with the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`, which `.ci/run` calls.
It runs `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench,coverage` on the bank, takes the bank through global placement, runs `signoff run --early` on the placed bank and on the synthesized top, and holds the placed bank to the floorplan and scan targets.

| Command | Result |
|---|---|
| `make bank-place`, `make top-place` | synthesis, floorplan, power grid, scan and global placement of a level, in `build/LEVEL/`; the top is placed on the routed bank's views, so `make top-place` builds the bank to its views first |
| `make bank-gds`, `make bank-routed-views` | clock tree, routing, the repair stage, GDS and the bank's LEF, Liberty, netlist and SPEF |
| `make top-gds` | the top's clock tree, routing, repair stage and GDS, with the bank GDS merged; `make top-bumps` writes the bump sites that sign-off feeds the top's grid from |
| `make checks` | the project's own checks in `checks/`, the `REVISION` tie pairs of each level's final database among them |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF and the SDC of each mode of both levels in `build/handoff/`, with a manifest (`runs/handoff.rst`) |
| `make handoff-readback` | each view of `build/handoff/` read back: LEF and Liberty into OpenROAD, GDS into KLayout, netlist, SPEF and SDC into OpenSTA at FF (`make handoff-readback-faults` shows each reader failing on a faulty copy) |
| `make pin-orders` | the pin order of the west, east and south edges from the routed top, into `doc/pins/` |
| `make signoff` | every level to GDS, the sign-off command at both levels with `--record` (the bank's beside the top's flow), and every project check, each run through the others' misses; `build/signoff.status` lists each part that did not pass, and the target fails if one did. From a clean checkout it took 5 h 52 min in release-8 (the top's GDS after 4 h 1 min, its verdict after 5 h 14 min, then the project checks) |
| `make bank-metal-eco ECO=NAME`, `make top-metal-eco ECO=NAME BANK_ECO=BANK` | a metal-only ECO from `eco/LEVEL.NAME.eco` (and the RTL and testbench patch `eco/LEVEL.NAME.patch`) on the level's final database, in `build/eco/LEVEL-NAME/`; a bank ECO also streams the top again with the patched bank (`eco/README.rst`) |
| `make spare-map` | the spare map `doc/spares.rst` and its close-up picture, from both levels' final databases |
| `make rehearsals` | the metal-only rehearsal of both levels, not released: each ECO, its sign-off with `[frozen]` and `--record`, and the flat timing and clock insertion checks over both patched levels |

Each stage saves a database and runs again only when the content of one of its inputs changes.
The run table is `runs/runs.csv`, with a record of each run that decided something beside it.
