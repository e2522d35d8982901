# Ballito-HJU

Ballito-HJU is the full outer hash join unit of the data-warehouse accelerator, built in ASAP7 for a core clock of 1.0 GHz at the SS corner (0.63 V, 100 C).
It takes rows from the filter engine on four 136-bit input lanes at the west edge, hashes each key with a seed that the register ring programs, and steers it through a four-by-eight request crossbar to one of eight bank partitions.
Each bank (`hju_bank`) holds 1,024 two-entry buckets in four 256x128 SRAMs and 2,048 match bits in one 64x64 two-port SRAM, all protected by SEC-DED.
The results of the build, probe and scan phases merge onto four 160-bit result lanes at the east edge.
The top (`hju_top`) places the bank eight times in two rows around a horizontal spine that carries the crossbars, the hash and the phase control.

![Placed top (left, power mesh drawn) and routed bank (right)](doc/layout.png)

The picture shows the placed top of commit b612a9a and the routed bank of commit 52c04df (request queue depth 8).
It is made by `scripts/readme_picture.sh` from the flow's own layout pictures.

## Status

The design is not signed off.
Both levels are synthesized, floorplanned, power-gridded, scan-stitched and globally placed at 1.0 GHz.
The bank has also been taken through its clock tree, routing and GDS once, at an earlier queue depth.
The top has no clock tree or routing yet, and no full `signoff run` has passed at either level.
The first full run of the bank ended in SIGNOFF FAIL, and each of its misses stands in `signoff/pending` with its figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Probe throughput, uniform keys | at least 3,500 rows per 1,000 cycles | 3,911 | bench run `test=workload`, commit b612a9a |
| Latency, row in to first result out | at most 15 cycles, every bank | 11 cycles for each of the eight banks | bench run `test=latency`, commit 18bd4ad |
| Bench | every run passes | 16 of 16 items | `signoff run --only lock,design,bench`, commit 18bd4ad |
| Mutants | 26 of 30, and 14 of 20 in control | 30 of 30, and 20 of 20 in control | `signoff run --only mutants -j 4` (459 s), commit 21a9503 |
| Bank setup at SS, placed | WNS about -50 ps or better | +1.5 ps, TNS 0 | `make bank-place`, commit 18bd4ad, run bank-place-4 |
| Top setup at SS, placed | WNS about -50 ps or better | -11.1 ps, TNS -0.05 ns | `make top-place`, commit b612a9a, run top-place-5 |
| Bank setup at SS, routed and extracted | WNS 0 | -12.9 ps | back end, commit 8ed7031 (RTL of 52c04df, depth 8), run bank-route-1 |
| Bank hold at FF, routed and extracted | WNS 0 | -2.9 ps | same run |
| Bank routing | no router violation | 0 violations | same run |
| Bank clock insertion, pin to sinks | at most 300 ps | 126.5 to 281.7 ps at SS | same run, `build/hju_bank/reports/final.clock.txt` |
| Bank clock latency and skew, sign-off | 300 ps share, 100 ps | 234 ps, 55 ps | same run, `signoff run signoff/hju_bank.toml` |
| Bank static IR drop | 1.0% | VSS 1.54%, VDD 1.03% | same run |
| Bank DRC and LVS | no marker beyond a stock block's | DRC 0 (13,098 stock markers), LVS pass | same run |
| Insertion and skew over both levels | 595 ps, 100 ps | not measured (the top has no tree) | open |
| Bank starting utilization | 53% | 52.9% | `make bank-place`, commit 18bd4ad |
| Top outline | about 1.4:1, channels at most 12 um | 523.2 x 379.6 um (1.38:1), channels 12.0 um | `make top-place`, commit b612a9a |
| SLVT share | at most 25% of cells | bank 0.6%, top 0.0% | `checks/vt_share.tcl` on the bank's tree and the placed top |
| Top static IR drop | 2.0% | not measured | open |
| Cells, bank | 24,000 estimated | 23,234 at `QUEUE_DEPTH` 12 | synthesis, commit 18bd4ad |
| Cells, top | 16,000 estimated, 32,000 planned | 49,123 | synthesis, commit 3a3e7c4 |

The routed bank figures come from the bank before the request queue grew from 8 to 12 entries, so they will move when the bank is routed again.
The top was placed against views of the placed bank, so paths across a bank pin are estimates.
The SRAMs have only a typical timing view, so every figure that depends on their timing is an estimate.

Closed:
- the specification (`doc/interface.rst`, `doc/plan.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`);
- the reference model (`model/`), the self-checking testbench (`tb/`) with its generated cases (`tests/cases/`), and the mutant draw;
- both levels placed on the designed floorplan within 5% of the period at SS.

Open:
- the top's clock tree, routing and GDS, and the bank routed again at queue depth 12;
- a full `signoff run` at both levels, `make signoff`, flat timing, insertion and skew over both levels, IR drop, DRC and LVS;
- coverage, which CI runs from RTL freeze on, and the RTL freeze itself;
- the top holds 49,123 cells, against the requirements' estimate of 16,000 and the plan's of about 25,000; the planned size of 32,000 allows 48,000 logic cells (buffers and ties aside) in the synthesized netlist, and the size check has not been run yet.

## Building and testing

You need these tools on the path: the `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout with its Python module (`$PYTHON_EXE`), GNU make and Python 3, with the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`, which `.ci/run` calls.
It runs `signoff run --only lock,design,bench,mutants` on the top and `--only lock,design,bench` on the bank, takes the bank through global placement, runs `signoff run --early` on the placed bank and on the synthesized top, and holds the placed bank to the floorplan and scan targets.

| Command | Result |
|---|---|
| `make bank-place`, `make top-place` | synthesis, floorplan, power grid, scan and global placement of a level, in `build/LEVEL/` |
| `make bank-gds`, `make bank-routed-views` | clock tree, routing, GDS and the bank's LEF, Liberty, netlist and SPEF |
| `make top-gds` | the same for the top, with the bank GDS merged |
| `make checks` | the project's own checks in `checks/` |
| `make signoff` | every level to GDS, the sign-off command at both levels, and the project checks |

Each stage saves a database and runs again only when the content of one of its inputs changes.
The run table is `runs/runs.csv`, with a record of each run that decided something beside it.
