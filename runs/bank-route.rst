Bank clock tree, routing and first sign-off run
===============================================

The bank of commit 52c04df (request queue depth 8) was taken from its placement through the clock tree, global and detailed routing, fill and GDS, and then through a full ``signoff run`` (``make bank-gds bank-routed-views``, then ``signoff run signoff/hju_bank.toml -j 6``).
The first trees hung the five SRAM clock pins on the register tree, which loaded its trunks: setup after the tree fell to -529 ps and then -949 ps, and the spread of register arrivals rose to 135 to 170 ps.
The SRAM clock pins are now taken off the net before the tree is built and driven afterwards by two BUFx12 of their own from the tap nearest a target 40 ps ahead of the mean register arrival.
Register arrivals at SS then moved from 217 to 355 ps to 212 to 291 ps, and setup and hold met after the tree.

From the sign-off run::

    setup/func/SS  -0.012921 ns, data_forward[0]$_SDFF_PN0_/QN to decode_match[1]$_DFF_P_/D; 1 of 10897 endpoints miss
    drop/VSS 1.542 % (at most 1), 10.8 mV at u_match_store.u_sram.u_macro (113.54, 29.856)
    port_buffers 10 ports meet logic with no buffer or pad between: req_valid, ring_in[0], ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS at SS, extracted
     - -12.9 ps (one endpoint)
   * - hold WNS at FF, extracted
     - -2.9 ps (two endpoints, both modes)
   * - clock latency and skew (sign-off)
     - 234 ps, 55 ps
   * - register arrival at SS
     - 192 to 282 ps (bank share 300 ps)
   * - global-route overflow
     - 0
   * - router violations, DRC, LVS
     - 0, 0 (13,098 stock markers), pass
   * - static IR drop
     - VSS 1.54%, VDD 1.03% (bank share 1.0%)
   * - power on the workload
     - 35.4 mW, of which 30.3 mW in the SRAMs (estimates)
   * - cell area, utilization
     - 4,059 um2, 60.4%
   * - detailed route
     - 2,218 s at 6 threads

The bank was synthesized and placed again at queue depth 12 while this database was finished, so equivalence and the RTL comparison were judged against a newer netlist and failed, and the bench items of the run read case files that were being regenerated.
Those items say nothing about this layout.
A clock tree on the depth-12 placement gave -0.3 ps of setup and +11.7 ps of hold with 1,796 hold buffers, and its routing was stopped for lack of time.
An ECO that buffered the ten ports rerouted the whole design and was stopped, so the ports must be buffered ahead of the tree instead.

Second pass at queue depth 12
-----------------------------

The bank of commit d88a31a was built again from synthesis with three changes from the first run's misses.
``buffer_ports`` now buffers every signal port after scan stitching, with the functional mode's case analysis lifted so that ``scan_en`` and ``test_mode`` get their buffers too.
The match store gets a grid of its own with M5 straps at a fifth of the core pitch (1.08 um), because its M4 supply bars are only 8.2 um long and the core grid crossed each with one or two straps per rail.
The bench ignores results given before the first core reset has acted (edges 1 to 3 of that reset), which the interface specification allows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Notes
   * - clock tree
     - +0.2 ps
     - +11.6 ps
     - registers 214 to 298 ps at SS, SRAM clock pins 135 to 179 ps
   * - global route
     - -1.4 ps (TNS -1.6 ps)
     - +12.0 ps
     - overflow 0, 244 mm of wire
   * - detailed route, extracted
     - +9.3 ps
     - +7.3 ps
     - 0 violations after 2,932 s at 6 threads, registers 200 to 286 ps at SS

The full run (``signoff run signoff/hju_bank.toml -j 6``) then passed setup, hold, IR drop (0.68%, was 1.54%), port buffers, equivalence, the RTL comparison, crossings, DRC and LVS, and failed on one pin's slew and on the bank's own mutant draw::

    fail slew/func/SS: 1 pins over; worst _34659_/B 0.3219 ns (at most 0.32)

The pin is on a long net driven by an ``INVx1``.
A first repair stage ran ``repair_design`` with a 10% margin on the extracted routed design and rerouted the changed nets incrementally.
It inserted three buffers, but the router's first pass then reported 826,108 violations and was stopped.
The repair stage now swaps the driver of each pin above 288 ps to the SLVT cell of the same size, which keeps every pin in place, so no wire is touched.
Its first version wrote the database after extraction in the same session, which drops the router's patches, and the next run failed LVS (five M2 wires missing from the GDS) and DRC (9,552 V1 enclosure markers and more).
The stage now lists the swaps in one session and applies them to a fresh copy of the routed database in a second.
Three drivers were swapped, and the run after it passed every check but the record::

    SIGNOFF OPEN hju_bank (not signed off): 27 passed; open: record

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (depth 8)
     - Second pass (depth 12)
   * - setup WNS at SS, both modes
     - -12.9 ps
     - +9.3 ps
   * - hold WNS at FF, both modes
     - -2.9 ps
     - +7.3 ps
   * - clock latency and skew (sign-off)
     - 234 ps, 55 ps
     - 250 ps, 48 ps
   * - static IR drop
     - 1.54%
     - 0.68% (4.8 mV)
   * - slew misses
     - 0
     - 1, then 0 after the SLVT swap
   * - DRC, LVS
     - 0 (13,098 stock markers), pass
     - 0 (12,736 stock markers), pass
   * - power on the workload (estimate)
     - 35.4 mW
     - 35.6 mW
   * - cell area, utilization
     - 4,059 um2, 60.4%
     - 4,386 um2, 60.6%

The clock tree stage inserted 5,698 hold buffers (RSZ-0032), which is a quarter of the bank's cells; where they sit has not been analysed.
Paths that touch the SRAMs rest on their typical-only views and are estimates.

SRAM clocks placed at the slow corner (run bank-grt-sram-1)
-----------------------------------------------------------

Make signoff on commit 42d2121 read a skew of 154.3 ps at SS over both levels: the SRAM clock pins inside each bank arrived about 100 ps ahead of the bank's registers at SS (SRAMs 149 to 169 ps, registers of ``clk`` 230 to 290 ps from the bank pin, sign-off SPEF), so an SRAM of ``u_bank2`` was the earliest sink at 370.1 ps and a landing register of the top the latest at 524.4 ps.
The tree stage placed the SRAM clocks 40 ps ahead of the registers' mean early arrival at the fast corner, and fed all five from the root net, whose path to an SRAM has fewer buffers than a register's; that lead doubles from the fast to the slow corner.
The stage now places them 50 ps ahead of the registers' mean late arrival at the slow corner, estimates the tap-to-pin delay at 110 ps there, measures each SRAM once its buffers stand, and moves an SRAM that misses the target by more than 10 ps to the tap that its measured delay calls for.
The SRAM paths had room for it: on the final bank of 42d2121, the read paths had 600 to 630 ps of setup slack at SS, and the write pins had 245 to 535 ps of setup at SS and 17 to 31 ps of hold at FF.

Both rows below start from the same placed bank (commit 1f9766a's make signoff run); the trial ran the tree and global route stages of the new flow at 6 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1f9766a
     - New SRAM clock placement
   * - SRAM clock pins after the tree, late at SS
     - 134.7 to 178.5 ps
     - 221.3 to 247.6 ps (2 of 5 moved once)
   * - SRAM clock pins after the tree, early at FF
     - 78.7 to 99.9 ps
     - 119.3 to 136.0 ps
   * - register clock pins after the tree, SS
     - 214.0 to 298.2 ps
     - 212.3 to 296.4 ps
   * - hold buffers of the tree stage (RSZ-0032)
     - 5,698 (4,333 endpoints)
     - 6,137 (4,563 endpoints)
   * - setup WNS at SS after global-route repair
     - -1.44 ps (TNS -1.61 ps)
     - -2.11 ps (TNS -2.11 ps)
   * - hold WNS after global-route repair
     - +12.00 ps (178 buffers)
     - +11.57 ps (125 buffers)
   * - global-route overflow, cell area
     - 0, 10,339 um2
     - 0, 10,368 um2

Adding a bank pin arrival of 229 to 238 ps at SS (the top of 42d2121), the SRAMs would sit at about 450 to 485 ps and the bank's registers at about 441 to 534 ps, against the top's registers at 483 to 524 ps; that estimate is not a measurement, and the bank has not been routed or the top rebuilt on this tree.

The same flow taken on to the routed bank (run bank-route-sram-1, 3 threads from the tree on, same placed bank) and run through ``signoff run signoff/hju_bank.toml -j 4`` with its own output folder:

.. code-block:: text

   SIGNOFF FAIL hju_bank (not signed off): 27 passed; failed: slack
   fail hold/func/FF: -0.007351 ns (at least 0), g_sram[1].u_sram.write_data[88]$_SDFF_PP0_/QN to g_sram[1].u_sram.u_macro/wd_in[88]; 31 of 12045 endpoints miss, by 0.07158 ns in all
   setup/func/SS pass 0.002673 ns;  hold/func/SS pass 0.020203 ns;  hold/func/TT pass 0.014903 ns
   ir drop/VDD pass 0.66929 %;  ir drop/VSS pass 0.68057 %

The bank's final clock report gives the SRAM clock pins at 184.3 to 231.6 ps at SS and 115.3 to 147.8 ps at FF, against 130.5 to 169.2 ps and 78.4 to 109.7 ps on 1f9766a; its registers at 200.9 to 277.5 ps at SS.
All 31 hold misses are SRAM write pins: their clock now arrives with the registers that drive them, and routing took up to 19 ps of the hold that global route had left (+11.6 ps there).

``checks/clock_insertion.tcl`` read the flat design of this bank and the top of 42d2121 (sign-off's netlists and SPEF of both; the bank's ports are unchanged, so the top links to it):

.. code-block:: text

   clock_insertion: earliest 431.1 ps at u_bank2/g_sram[3].u_sram.u_macro/clk
   clock_insertion: latest 524.4 ps at g_landing[4].u_landing.g_entry[1].data[23]$_DFF_P_/CLK
   CLOCK_INSERTION PASS: insertion 524.4 ps, skew 93.3 ps at SS (flat)
   CLOCK_INSERTION PASS: insertion 342.3 ps, skew 61.3 ps at FF (flat)

The same check on 42d2121's own bank read 154.3 ps and 102.9 ps.
The hold repair of the tree and global-route stages now raises the hold uncertainty at the SRAM clock pins to 30 ps (the constraints give 10 ps) for the repair alone, so that the SRAM write pins keep about 20 ps more hold than the other endpoints through routing.

With that hold repair (run bank-route-sram-2, commit 99d0b57, 3 threads from the tree on, same placed bank), the tree stage inserted 6,465 hold buffers and global route left setup at -0.67 ps and hold at +12.0 ps with no overflow.
``signoff run signoff/hju_bank.toml --only slack,clocks`` on the routed bank, with its own output folder:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.000813 ns (at least 0), decode_bucket[2]$_DFF_P_/QN to u_result_queue.entry[424]$_DFF_P_/D; 1 of 12045 endpoints miss
   hold/func/FF 0.005073 ns;  hold/func/TT 0.013905 ns;  hold/func/SS 0.018204 ns
   PASS  clocks       16 of 16 items passed (latency 245.5 ps, skew 46.2 ps)

Every SRAM write pin now meets hold; the one setup miss (-0.8 ps) is on the ECC decode path into the result queue, the bank's critical path in every run (+9.3 ps on 1f9766a, +2.7 ps in run bank-route-sram-1), and is not on an SRAM path.
The final clock report gives the SRAM clock pins at 174.7 to 218.8 ps at SS and the registers at 198.5 to 278.7 ps.
The other checks of sign-off were not run on this bank.

``checks/clock_insertion.tcl`` on this bank with the top of release-2 (commit 1f9766a) read 128.0 ps at SS (earliest 424.8 ps at ``u_bank1``'s ``g_sram[3]``, latest 552.9 ps at a top register) and passed at FF with 80.4 ps: the SRAMs now lead less, and the rest of the skew is the top's registers arriving after the banks'.

Repair stage on the routed bank (run bank-eco-1)
------------------------------------------------

The repair stage (``make bank-eco``, ``flow/eco.tcl``) now repairs slew, setup and hold on the extracted routed
bank and routes only the nets whose pins changed.
It was run on the routed bank of run bank-route-sram-2 (commit 99d0b57) with commit 1e17b14 at 6 threads, then
finished and timed by ``signoff run signoff/hju_bank.toml --only slack,clocks,electrical -j 4`` with its own output
folder.
The stage extracts the routed wires in a session of its own, swaps the drivers of pins above 288 ps to SLVT,
buffers what is still above that, swaps the slowest cell of each setup path short of 5 ps to SLVT, sizes and
repairs hold, legalizes only the new and resized cells, and routes the changed nets.
It then extracts the routed result and swaps cells of any setup path still short of the margin.

The first versions of the stage changed the wires of 209 nets to route 2, and took 31 minutes to route them.
Two causes were found.
The router reads the tapered pin connections of a routed clock net back as violations of its non-default rule's
double spacing: a route of the unchanged bank found 411 violations on M1 and M2, every one on a clock net, and
cleared them by rerouting neighbours and clock nets.
The stage takes the clock nets' rules off for the route and puts them back afterwards; the rules widen no wire,
so the clock wires keep their shapes.
The global router also removed the wires of every net on a cell that was swapped to SLVT, since it counts a
changed master as a changed pin, and 11 such nets were routed again.
The stage now detaches the wires of every unchanged net while the global router runs.
A third fault was in the timing: the resizer's own threshold swaps time the nets of each swapped cell on global
routes instead of the extraction, which read a 44-load net 5 ps optimistic, so the stage swaps by database swaps,
which keep the extraction valid.

From the stage's log and the router::

    eco: routed, slow: setup -0.8 ps (TNS -0.8 ps), hold 18.2 ps
    eco: routed, fast: setup 145.4 ps (TNS 0.0 ps), hold 5.1 ps
    eco: 4 cells swapped to SLVT for setup
    eco: after threshold swaps, slow: setup 8.7 ps (TNS 0.0 ps), hold 18.2 ps
    eco: 1 cells more (1 added), 0 resized, 2 nets to route again
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 0.
    eco: after routing, slow: setup 8.5 ps (TNS 0.0 ps), hold 18.4 ps

From the sign-off run::

    PASS  electrical   13 of 13 items passed, 111 s
    PASS  slack        36 of 36 items passed, 111 s
    PASS  clocks       16 of 16 items passed, 188 s
    figures: period_ns=1 setup_slack_ns=0.008545 hold_slack_ns=0.005161

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed bank (bank-route-sram-2)
     - After the repair stage (bank-eco-1)
   * - setup WNS at SS, TT, FF (functional mode)
     - -0.8 ps (one endpoint), not read, not read
     - +8.5 ps, +105.7 ps, +140.2 ps
   * - hold WNS at SS, TT, FF
     - +18.2 ps, +13.9 ps, +5.1 ps
     - +18.4 ps, +14.0 ps, +5.2 ps
   * - setup WNS at SS, shift mode
     - not read
     - +856.1 ps
   * - signal slew, worst at SS
     - 0 pins over 320 ps (stage extraction)
     - 0 pins over, worst 279.1 ps
   * - clock latency, skew, clock-pin slew at TT
     - 245.5 ps, 46.2 ps, not read
     - 245.5 ps, 46.4 ps, 50.4 ps
   * - cells changed
     -
     - 8 swapped to SLVT (4 for slew, 4 for setup), 1 buffer added
   * - nets whose wires changed
     -
     - 2 (the clock nets' paths lose only their taper marks)
   * - router violations
     - 0
     - 17 after the first pass, 0 after the second
   * - stage time at 6 threads
     -
     - 1,001 s and 864 s (detailed route 9 min 38 s, 2 min 31 s of it pin access)

The stage ran twice on the same routed bank at 6 threads (runs A and B), and both wrote a byte-identical
``5_3_eco.odb`` (MD5 ``88f71377c3a4675488d1b48100e2e352``), the same DEF and the same list of changed nets.
Other runs shared the machine.
The geometry comparison was made on the DEF of the routed bank and of the result: only the repaired net and the
new buffer's net differ, and the 85 nets with non-default rules differ only in their taper marks.
The equivalence, DRC, LVS, antenna and power checks of sign-off were not run on this bank; the router's own
antenna check found no violation.
