# Ballito-HJU

Ballito-HJU is the full outer hash join unit of the data-warehouse accelerator, built in ASAP7 for a core clock of 1.0 GHz at the SS corner (0.63 V, 100 C).
It takes rows from the filter engine on four 136-bit input lanes at the west edge, hashes each key with a seed that the register ring programs, and steers it through a four-by-eight request crossbar to one of eight bank partitions.
Each bank (`hju_bank`) holds 1,024 two-entry buckets in four 256x128 SRAMs and 2,048 match bits in one 64x64 two-port SRAM, all protected by SEC-DED.
The results of the build, probe and scan phases merge onto four 160-bit result lanes at the east edge.
The top (`hju_top`) places the bank eight times in two rows around a horizontal spine that carries the crossbars, the hash and the phase control.

![Routed top (left, power mesh drawn) and routed bank (right)](doc/layout.png)
## Status

The sources on main are those of release 1.1, which is signed off in layout and not yet declared.
Against release 1.0 they add a read-only `REVISION` register (0x11) at ring address 0x1F of every node, spare cell clusters at both levels, a metal-only ECO stage (`doc/spares.rst`, `eco/README.rst`), the input lanes' record of a lost join (below), a tie cell of its own for each constant register of the top, and a repair stage that repeats its rounds, at most three, while a miss remains on its extraction.
Run release-11 laid out both levels from commit 6e98fbb in a fresh clone with an empty build folder, and its `make signoff` on that build, with the lock compared and the empty pending list of commit 40d0621, ended with exit status 0: both levels give SIGNOFF PASS (bank 28 passed, top 29 passed) and every project check passes (`runs/release.rst`, release-11).
The commits after 40d0621 change only documents, run records and the layout picture.
The table below gives that run's figures.

Open for release 1.1, which is therefore not yet declared:
- the top's `signoff run --release` on release-11's outputs;
- `make handoff`, `make handoff-readback` and `make handoff-readback-faults` on release-11's build; the hand-off record (`runs/handoff.rst`) gives release-9's build (handoff-5);
- the before-and-after tables of both levels against release-9 in `runs/release.rst`;
- the top's metal-only rehearsal, and the bank's rehearsal carried through the top with the flat timing and insertion checks (review cases RV-1, RV-4 and RV-5 in `doc/design_review.rst`); the bank's rehearsal ran on release-9's bank (`runs/rehearsals.rst`), and the top's patch has not run: it buffers the D net of `SEED` bit 2 by its name in release-9's netlist (`_16910_`), which in release-11's netlist is `_16930_`, while `_16910_` there drives another register;
- the integration notes (`doc/integration.rst`) and the bank budgets (`doc/budgets.rst`), which give release-8's figures;
- the release tag.

Also done for release 1.1, on release-9's outputs: the bank's metal-only rehearsal (`REVISION` to 0x12 and a spare buffer into a `ring_clk` net, 7 nets changed and no other wire moved, slack unchanged, SIGNOFF PASS with the frozen check and the no-cell goals, `runs/rehearsals.rst`), and the spare map and picture (`doc/spares.rst`; bank 27 clusters, 351 spare cells, farthest point 17.1 um; top 60 clusters, 780 spare cells, 27.0 um).

Each input lane keeps track of its sender's join through a core reset, and drops the rest of a join that a core reset cut, whatever its start fields carry.
It ends that record only on an end-of-probe marker taken after the join's end-of-build marker (`doc/plan.rst`, Phase control), and only both resets low together clear it, so hold both low together at power-up (`doc/interface.rst`, Resets).
A synchronizer takes `ring_rst_n` into `clk` for the lanes, with a bound of its own in the top's constraints.
The testbench's resets case loses joins in mid-build, with the start fields on every build-phase item and with end-of-probe markers in the build phase, and checks the next join, `JOINS` and `DROPPED`; it fails on the RTL before the first mend (commit 218efd7), its sections with such markers fail on the RTL of commit b898c2b, and it passes on main (`runs/lost-join.rst`).
13 of 15 hand mutants of the lane tracking fail the bench, and the other two are equivalent (`tests/mutants/README.rst`).

The figures below come from run release-11 (`make signoff` started at 18:21 UTC on 2026-12-29 on the build of commit 6e98fbb, `runs/release.rst`), unless a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Probe throughput, uniform keys | at least 3,500 rows per 1,000 cycles | 3,911 (12,000 probe rows in 3,068 cycles) | bench run `test=workload` in both levels' sign-off |
| Latency, row in to first result out | at most 15 cycles, every bank | 11 cycles for each of the eight banks, on the RTL and in every gate simulation of `test=latency` on each level's synthesized and final netlists; 11 cycles on both final netlists together in release-2; the latency case fails a bank over 15 cycles, and failed as it must with bank 3's bound set to 10 (`latency 11 cycles exceeds 10`, commit 72ee3bb) | bench and gate simulation runs `test=latency`; `runs/flat-release-2.rst` |
| Bench | every run passes | 12 of 12 at both levels on the RTL; gate simulation 48 of 48 (12 runs from four starts) on each of the synthesized and final netlists of each level | sign-off's bench and gatesim |
| Coverage | 90% of lines and branches | bank 540 of 540 lines and 245 of 245 branches, top 952 of 952 and 407 of 407 | sign-off's coverage |
| Mutants | 26 of 30, and 14 of 20 in control | top 30 of 30 and 20 of 20, bank 26 of 30 and 20 of 20, one more proved equivalent at each level | sign-off's mutants |
| Bank setup, both modes | WNS 0 at SS | +5.0 ps (func), +833.1 ps (shift) at SS | sign-off's slack |
| Bank hold, both modes | WNS 0 | +6.1 ps at FF, +16.0 ps at TT, +29.3 ps at SS | sign-off's slack |
| Top setup, functional mode | WNS 0 at SS | +5.2 ps at SS, +158.8 ps at TT, +226.3 ps at FF | sign-off's slack |
| Top setup, shift mode | WNS 0 at SS | +860.0 ps at SS | sign-off's slack |
| Top hold, both modes | WNS 0 | +5.9 ps at FF, +14.3 ps at TT, +16.4 ps at SS | sign-off's slack |
| Bank clock latency | 300 ps share of 595 ps | registers 224.6 to 311.7 ps at SS (mean 279.4 ps), the latest 11.7 ps over the share (see weaknesses); SRAM clocks 234.6 to 293.4 ps | the bank's final clock report |
| Top clock latency and clock pins | 295 ps share to the bank pins, clock-pin slew at most 60 ps at TT | bank pins 241.4 to 251.0 ps at SS; sign-off's clock latency 479.2 ps at SS; clock-pin slew met on all 13,164 register clock pins (35.1 ps at TT) | the top's final clock report; sign-off's clocks |
| Insertion over both levels | 595 ps | 556.7 ps at SS, 363.5 ps at FF, both at `u_bank4/build_previous_word[113]` | `checks/clock_insertion.tcl` |
| Skew over both levels | 100 ps | 70.3 ps at SS, 74.6 ps at FF | `checks/clock_insertion.tcl` |
| Flat timing across the bank ports | no negative slack, every group timed; no pin over its slew limit | every group passes in both modes: func SS setup +304.0 ps, hold +48.6 ps; func FF setup +584.8 ps, hold +3.3 ps (resets group of `u_bank5`); shift SS setup +4,752.9 ps, FF +5,216.2 ps; no pin over its slew limit in either mode at SS or FF; every path between registers and SRAMs read flat passes too (banks setup +4.7 ps at SS, hold +3.3 ps at FF at `u_bank5/ring_out[7]`; top +5.2 and +5.9 ps) | `checks/flat_timing.tcl` |
| Static IR drop | bank 1.0%, top 2.0% of 3% | bank VSS 0.69%, VDD 0.57%; top VDD 1.64%, VSS 1.56% | sign-off's ir |
| Slew, capacitance, port buffers | no miss | none at either level; worst slew top 300.7 ps at SS and 311.5 ps at FF, bank 278.3 ps at SS and 274.6 ps at FF, against 320 ps; worst capacitance 13.9 fF against 23.04 fF | sign-off's electrical |
| DRC and LVS | no marker beyond a stock block's | both levels DRC 0 on the windows that the deck ran (top 403 of 2,014, bank 36 of 180), with 243,980 and 13,280 markers in rules that stock blocks break too; LVS pass, the metal traced to the cells' pins with no device extracted, as the kit has no LVS deck | sign-off's drc and lvs |
| Equivalence, RTL comparison, crossings | pass | both levels pass every item, compared with `scan_en` and `test_mode` low | sign-off |
| Scan shift through every chain | every flop shifted | bank 5,729 flops on 3 chains, top 58,996 flops (both levels) on 17 chains | `checks/scan_shift` |
| SLVT share | at most 25% of cells | bank 1.1%, top 1.5% of logic cells | `checks/vt_share.tcl` |
| Unknown control outputs after reset | none | none | `checks/xcheck` |
| Power at TT (each SRAM's Liberty power plus the specification's estimate of 3 mW or 1.5 mW, which sign-off adds) | no limit set | 35.7 mW a bank (standard cells 5.4 mW, SRAMs 30.3 mW, of which 13.5 mW are the estimates), 322.6 mW for the unit (the top's own cells 37.0 mW) | sign-off's power, its figures `power_mw` and `macro_power_mw` |
| Bank outline | one rectangle at 53% starting utilization | die 118.80 x 148.50 um (17,641.8 um2), core 116.64 x 146.34 um (17,069.1 um2), 53.7% | `checks/outline.tcl` |
| Top outline | about 1.4:1, channels at most 12 um | die 523.206 x 379.620 um (198,619 um2, 1.378:1), core 196,674 um2, channels 12.0 um | `checks/outline.tcl` |
| Cells | bank 24,000 estimated, top 32,000 planned, 48,000 at most | bank 23,255 synthesized (21,293 logic cells); top 49,731 synthesized, 44,962 logic cells within the size check's 48,000; hold buffers from the tree and global route stages 3,016 in the bank and 7,994 in the top | sign-off's size; the flow's logs |

The SRAMs have only a typical timing view, so every figure that depends on their timing or power is an estimate.

Closed:
- the specification (`doc/interface.rst`, `doc/plan.rst`) and the review table (`doc/design_review.rst`);
- the reference model (`model/`), the self-checking testbench (`tb/`) with its generated cases (`tests/cases/`), coverage and the mutant draws of both levels;
- both levels, routed with GDS and views from a fresh clone with an empty build folder, SIGNOFF PASS with the lock compared (release-11);
- the skew and insertion over both levels, flat timing across the bank ports and of every register and SRAM path in both modes with no pin over its slew limit, scan shift, the unknown-output check, SLVT share, outline and the `REVISION` tie pairs, all on release-11's outputs;
- the pin orders of the three edges (`doc/pins/`, equal to release-8's routed top and to the hand-off of release-9).

Weaknesses:
- the least flat hold across the bank ports is +3.3 ps at FF, on the resets group of `u_bank5`, where the bank's own sign-off reads +6.1 ps on its worst path; the request group's is +17.8 ps at FF (`u_bank5`; release-8 +13.9 ps);
- the bank's latest register arrives at 311.7 ps at SS, 11.7 ps beyond the bank's 300 ps share of the insertion budget, and the clock-pin slew of a bank spare flop reads 57.1 ps at TT against 60 ps;
- the west input lanes have +10.2 ps of setup at SS against their budget in release-8, so the chip's tree must clock the filter engine's registers within 10.2 ps after the mean arrival at the top's registers (`doc/integration.rst`, Clocks); release-11 was not read for this budget;
- the repair stage's rounds after the first have not run on a routed design, since release-11's first round left no miss at either level; only the swap step that lists the misses was tried, on the bank's tree database;
- the top's GDS stage names the bank's abstract by its absolute path, so a checkout at another path streams the top's GDS again (45 s); a comparison of two streams found them equal apart from their dates (`runs/release.rst`, release-9);
- no mutant drawn by sign-off at either level falls in the `REVISION` logic or in the lane tracking (release-11's draws included), so only the testbench's runs with `REVISION` at 0x12 show that the register is checked, and the hand mutants that the lane tracking is;
- four bank mutants that no test from the specification can observe (`runs/mutants.rst`); release-11's draw leaves the same four;
- a reset of both together in mid-join clears the lanes' record, so if the senders then carry on with the start fields set on every build-phase item, the rest of that join still opens as a join; the interface therefore asks for a join start on every lane after a reset of both;
- only the stray start among the probe rows of the last lost join in the resets case catches the hand mutant that starts the record again in the probe phase, and only through the bench's watchdog; the bench does not check at run time how many items each lane has taken when a reset acts;
- the bank's bench runs took 39.9 s together on commit 9c3f4e6 on an earlier machine, against sign-off's advice of 40 s, which slows sign-off's gate simulation and mutants on a loaded machine; release-11's sign-off reads 25.6 s of RTL simulation for the bank on the present machine;
- the lost-join case resets in mid-build, where the fault shows; resets in mid-probe and between the end-of-build markers of such a join pass on the RTL before the mend too, so they were not kept, and a reset of both together on such a join, a join start or end-of-probe marker taken at edges 1 to 3 of a reset, and `DROPPED` wrapping at 2^16 are not checked;
- the lane pin order of the west and east edges is still to be agreed with both neighbors, and the SRAMs have only a typical view, so their timing and all power figures are estimates.

Release 1.0 is commit 3ed39f7: both levels give SIGNOFF PASS and every project check passes in one `make signoff` from a clean checkout (run release-8, 5 h 52 min), and again with `signoff run --release`; its figures are in `runs/release.rst` (release-8).
To rebuild it, check out commit 3ed39f7 and run `make signoff`.
Since commit 038532d the RTL has changed only for the `REVISION` register (review case RV-1), the first lane mend (commit 1a4f72c) and the second lane mend (commit cf1fcbb).

Open in release 1.0: the lost-join fault of its RTL, which no run of release 1.0 tried.
A core reset in mid-join, where the filter engine sets the join start (`payload[24]`) and the join number on every build-phase item, as the interface allows, opens the rest of the lost join as a join of its own, with results computed from part of its rows and no flag.
With release 1.0, set `payload[24]` only on the first build-phase item of each join on each lane.
Both mends are on main and signed off in layout by run release-11, in release 1.1, which is not yet declared.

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
