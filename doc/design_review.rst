Ballito-HJU design review
=========================

The plan of the unit was reviewed against the requirements before design work began.
Each finding below comes with a concrete case that fails under the plan as it then stood.
Findings DR-1 to DR-12 are from the review of the plan, and SR-1 to SR-5 from a second review of the phase, seed and build rules.
Every finding has been fixed in *Ballito-HJU specification* and *Ballito-HJU interface*.

The Test column gives the purpose of the covering test, and the Run column names the testbench run (by its plusargs) or the flow run that carries it.
An empty Run cell means that the covering run does not exist yet.
The table says which run covers each finding, not whether that run passes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 24 6

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test
     - Run
   * - DR-1
     - The aggregation engine holds ``out2_ready`` low for 20 cycles while lane 2's skid buffer holds bank 5's last two build-only results, and end-of-join leaves on lane 0 ahead of them.
       End-of-build could likewise leave while the last overflow result was still inside a bank.
     - high
     - Each bank puts a done token behind its last result of the phase.
       The top sends the end result only when it holds all eight tokens and its output stage is empty.
     - Random ``out_ready`` stalls on the lanes that carry the last scan results, and the last overflow from the farthest bank.
       No result of a phase may be taken after its end result.
     - ``test=backpressure``
   * - DR-2
     - Probes P1 to P4 issue on consecutive edges and reserve two result entries each, which fills a result queue of eight, so P5 to the match word of P4 stalls a cycle.
       Three landing credits on a four-cycle loop also cap a bank at 0.75 results per cycle.
     - high
     - A result queue of ten entries (two for each of five requests in flight) and landing buffers of four.
     - A hot key with at least 32 probes to one match word, one per cycle, with ``out_ready`` high, checking consecutive issue and that no match bit is lost.
       A bank assertion that flags any issue stall while the queue has room for the reservation is not written yet.
     - ``test=hotkey``
   * - DR-3
     - Lane 0's oldest row waits in the second hash stage for bank 3's credit while the next row is still in the first stage and has no bank yet, so the lane offers nothing that can be granted.
       The cycle model gives 3.27 rows per cycle without a look-ahead.
     - medium
     - A two-entry window of hashed rows for each lane, which keeps filling while its oldest row waits.
       The first hash stage holds its row while the window is full.
     - The sustained workload (``FIGURE probe_rows_per_kcycle`` at least 3,500), and a directed case with one blocked bank in which a lane's second row must be granted.
     - ``test=workload``, ``test=latency``
   * - DR-4
     - The host writes a new seed during the probe phase, or during the scan while rows of the next join are already hashed.
       Probes then hash to other buckets than their builds and give false probe-only and build-only results.
     - high
     - Ring writes go to a ring-side copy that the core applies only while all lanes are held between joins.
       The lanes are held ahead of the hash from end-of-probe until end-of-join has left.
     - A seed write during the probe phase, and one during the scan with next-join rows queued, checked against the model (old seed for the current join, new seed for the next).
     - ``test=seed``
   * - DR-5
     - After an odd number of seed updates a ring reset alone returns the ring-side update toggle to 0, and the core sees a change and applies the default seed in mid-probe.
       After both resets together nothing sets the seed, and a row in the first cycle after reset has an unknown bank select.
     - high
     - Every crossing uses a four-phase request and acknowledge, so a reset only withdraws a request.
       A core reset returns the applied seed to its default and fetches the ring-side seed once when it ends.
     - A ring reset alone in mid-probe after an odd number of updates, compared with the same join without it.
       A four-state simulation with a row in the first cycle after both resets, which is not written yet.
     - ``test=resets``
   * - DR-6
     - Lanes 0 and 1 have delivered end-of-probe and lanes 2 and 3 have not when a core reset alone clears the held markers.
       The filter engine carries on, so lanes 2 and 3 wait at end-of-probe, lanes 0 and 1 at the next end-of-build, and ``inN_ready`` stays low for good.
     - medium
     - Each lane tracks its own phase from reset and drops and counts items of any other phase.
       SR-2 moves the start of every lane to the join gate.
     - A core reset in mid-probe with the senders carrying on, then a complete join that must match the model.
     - ``test=resets``
   * - DR-7
     - Match word 3 holds a double error on bits 0 and 1 (entry 96 matched, entry 97 not).
       A probe of another bucket in that word merges its bit into the damaged data and writes a clean code word, so the scan returns entry 96 as build only, loses entry 97 and flags nothing.
     - medium
     - On an uncorrectable decode the bank writes back a fixed word that decodes as uncorrectable and forwards that status.
       The scan returns every valid entry of such a word as build only with the uncorrectable flag.
     - A double error planted in a match word through the error-injection registers, a probe of another bucket of that word, then the scan, checking the flags.
     - ``test=ecc``
   * - DR-8
     - The flops at the top come to about 8,700, and the hash multipliers and crossbar selects add about 11,000 cells before arbitration, phase control, the ring node, clock gates and repeaters, against 16,000 planned.
     - medium
     - The top is carried at about 25,000 cells, to be settled by the first synthesis with a count for each module.
     - The first synthesis of ``hju_top``, reported by module against the estimate.
     -
   * - DR-9
     - The platform's model of ``fakeram_256x128`` ORs each write into the old word, so a bucket cleared by the scan reads back unchanged and the next join finds the old entry.
     - high
     - The project has its own models of both memories, with a plain write and a stated read-during-write behaviour.
     - Initialization, a join, the scan and a second join with different keys in one run, and the four-state simulation of DR-5.
     - ``test=join``
   * - DR-10
     - A build reads its bucket on edge 6 and writes it back on edge 10.
       The build issued two cycles later reads on edge 8, and the one after it on edge 10, which meets the write on the single port when both buckets lie in one SRAM (one pair in four on uniform keys).
     - medium
     - The write-back reaches the SRAM an odd number of edges after the read (edge 9 or 11), so builds every other cycle never meet it.
       SR-1 extends this to builds at any spacing.
     - Builds every other cycle into one SRAM, three of them into one bucket, checked against the model.
     - ``test=join``
   * - DR-11
     - With the planned buffers, three more stages between issue and the result queue gave 3.40 rows per cycle, and a landing loop of six cycles gave 3.47.
     - medium
     - Every stage added between issue and the result queue adds two result-queue entries, and every stage added to the landing loop adds one landing entry.
     - The sustained workload figure after every change of pipeline depth.
     - ``test=workload``
   * - DR-12
     - In a run of five or more updates to one match word, the oldest write and a later read reach the same address on one edge, where the two-port memory's read is not defined.
     - low
     - The forwarding window includes the edge on which the write reaches the memory.
       The project's model returns the old word with bits 0 and 1 inverted for such a read, so an off-by-one shows as a double error.
     - The hot-key case of DR-2.
     - ``test=hotkey``
   * - SR-1
     - A build issues three cycles after another, for example after a gap on the lane and through the queue bypass.
       The first build's write-back on edge 9 then meets the second build's read on the same single-port SRAM.
     - medium
     - Builds issue, from the queue or through the bypass, only when a free-running two-cycle toggle in the bank is 0, so any two builds are an even number of cycles apart.
     - Builds into one SRAM with gaps of 2 to 6 cycles, checked against the model.
     - ``test=join``
   * - SR-2
     - A core reset comes between the lanes' end-of-build markers, after lanes 0 and 1 have delivered theirs.
       With every lane restarting at build, lanes 0 and 1 drop the probes and take the next join's build rows while lanes 2 and 3 take the rest of the old join's, so one build phase mixes two joins and gives wrong results without a flag.
     - high
     - The first build-phase item of each lane carries the join start flag (payload[24]) and the join number (payload[39:32]).
       After a core reset every lane waits at the join gate, which opens only when all four lanes stand on a join start with the same join number.
     - A core reset between the lanes' end-of-build markers, then complete joins that must match the model.
     - ``test=resets``
   * - SR-3
     - Rows waiting at the lanes when a core reset ends are hashed with the default seed while the fetched seed is still crossing from the ring domain.
       The first join after the reset then runs with a seed that the host did not program, so its bank spread and its overflow results differ from the model's.
     - medium
     - After a core reset the gate stays closed until the fetched seed has been applied.
     - A non-default seed, with rows waiting at the lanes when the reset ends.
     - ``test=resets``
   * - SR-4
     - Probe rows offered right after end-of-build flow into the banks at once.
       Under sustained back-pressure the output stage never empties, so the end-of-build result waits without bound while probe results leave ahead of it.
     - medium
     - After end-of-build all lanes are held until the end-of-build result has left the unit.
     - Probes offered early, which must never overtake end-of-build, and end-of-build under sustained back-pressure.
     - ``test=backpressure``
   * - SR-5
     - The host writes a seed and ``UPDATE`` while the unit is idle, and the join start reaches all four lanes while the offer is still crossing to the core.
       The gate opens with the old seed, and the host cannot tell which seed governed the join.
     - medium
     - The seed offered to the core is applied at the gate, and the gate stays closed while an offer is under way.
       ``UPDATE`` bit 0 reads 1 until the core has taken the offer.
     - A seed written while the unit is idle must govern the next join.
     - ``test=seed``

The review also recomputed these figures of the plan and found them consistent: the latency of 11 cycles, the request width of 146 bits and the result width of 160 bits, the ECC codes, the credit loops, the spine's wire count against the M2, M4 and M6 tracks in 70 um, the bank pins, the die of 520 um by 371 um at 1.40:1, the one-cycle flights of about 450 um, the SRAM read path and the IR-drop split.
The clock insertion budget fits only with the top's clock trunk on M6 and M7, because the clock pins of the 256x128 SRAMs lie at the outer end of their pin edge.

Closure review
--------------

The first full sign-off of both levels (release-2) left the misses below at the top and over both levels.
Each is entered as a case of the closure review, with the change that answers it and the run that covers it.
The clock and scan changes were then reviewed against the requirements and the specification alone, and findings CR-1 to CR-10 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 24 6

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test
     - Run
   * - CL-1
     - The lane windows' arbitration and the select fan-out to 146 AND-OR inputs fill the cycle into the request registers, and the capture clock arrives 84 ps ahead of the launch clock: setup at SS misses by 45.9 ps on 117 endpoints.
     - high
     - The request registers are balanced 30 ps after the tree's target (10 ps since CL-5), taking the time from their path to the bank pins, which keeps about 200 ps in flat timing.
       A repair stage on the routed database mends what global routing leaves.
     - Sign-off setup at SS in both modes, and flat timing of the request group.
     - ``make signoff``
   * - CL-2
     - The scan stitch moves 17 bank scan inputs off their RTL nets, so equivalence fails on them, and chain 14 ends on the bank's 405 to 460 ps clock-to-``scan_out`` arc 340 um from its port (output setup -25.9 ps).
     - medium
     - Each chain runs through its bank chain first and ends on the top flop nearest its port, so every bank input keeps its RTL net and only the top's scan ports are inserted.
     - Sign-off equiv, rtl and output setup, the floorplan check of the chains, and the scan shift check.
     - ``make signoff``
   * - CL-3
     - Hold repair puts 20,579 buffers into the top for 13,073 registers, and global routing takes 4,695 s; 6,902 of the endpoints below the hold margin are scan links between flops under different clock gates.
     - medium
     - The stitch keeps the flops of each clock gate together along every chain.
     - Hold buffer counts of the tree and global-route stages, and sign-off hold at FF and TT.
     - ``make signoff``
   * - CL-4
     - Skew over both levels reads 178.4 ps at SS against 100 ps: the bank's registers spread over 80 ps and its SRAM clocks lead them by up to 104 ps, and the top's registers arrive about 20 ps after the bank's.
     - high
     - The bank balances its clock gates and leaf nets, aims its SRAM clocks 25 ps ahead of the registers' mean and measures each candidate tap, and the top balances against the routed bank's measured mean.
     - ``checks/clock_insertion.tcl`` at SS and FF on the flat design.
     - ``make signoff``
   * - CL-5
     - Skew over both levels still reads 108.4 ps at SS in release-3: the top's request registers, clocked 30 ps after the tree's target, arrive latest (562.5 ps), while the banks' registers span 457.3 to 534.2 ps and a few landing registers arrive at 454.1 ps.
     - high
     - The request registers' offset drops to 10 ps; their setup paths kept at least 10 ps in release-3, and the global-route repair takes up the rest.
     - ``checks/clock_insertion.tcl`` at SS and FF; sign-off setup at SS.
     - ``make signoff``; global route of the tree in run top-grt-offset10
   * - CL-6
     - The repair stage's clock buffers reach clock gates and bank pins as well as registers, so a buffer ahead of four lane-window gates moves their registers 14 ps later and hold from the hash stage misses at FF by 8.6 ps; the new nets have no wire until routed, so the ring links lose 12 ps of hold from the repair's estimate.
     - high
     - The stage buffers only register clock pins, which the clock-pin limit counts, and repairs hold with a wider uncertainty at the sinks of its clock buffers and at the ring clock's registers.
     - The stage's routed check, and sign-off hold at FF and clock-pin slew at TT.
     - runs top-eco-3 and top-eco-4; ``make signoff``
   * - CL-7
     - Long request nets to the banks leave the repair stage under the slew limit on their extraction but miss it once the stage's other nets are routed beside them (one from 42 to 67 fF and from 247 to 384 ps); a ring clock wire of 173 um between two placement buffers reads 414 ps, and the slew repair leaves clock nets alone.
     - medium
     - The nets near the limit are planned on the heavier wire load, each long clock wire gets a buffer midway, and the last step swaps the drivers of any pin still over the limit to SLVT.
     - The stage's routed check, and sign-off slew at SS.
     - runs top-eco-3 and top-eco-4; ``make signoff``
   * - CL-8
     - Flat timing at FF misses hold on bank 2's result and scan outputs by up to 12.7 ps in release-4, where the top's own timing reads 2.9 ps short: a bank's timing view holds one delay for each arc, that of the late analysis, so the top times the paths out of a bank about 10 ps later than the netlists do.
     - high
     - Every top hold repair asks 25 ps of hold uncertainty at the 1,321 register clock pins behind the banks' outputs, and the repair stage's last step swaps cells of paths still short of hold to a slower threshold.
     - ``checks/flat_timing.tcl`` at FF in both modes; sign-off hold at FF.
     - trials top-cts-hold25 and top-eco-5; ``make signoff``
   * - CL-9
     - With the request offset at 10 ps the skew over both levels was expected near 94 ps at SS, because the banks' SRAM write-data registers lead the banks' mean register by about 41 ps and the banks' registers sit 16 ps ahead of the top's.
     - medium
     - The request offset of 10 ps alone met the limit in release-5 (85.3 ps at SS). A lag of the banks' mean register 25 ps behind the top's, which moves the banks' early tail inside the top's spread, was measured to global route and not taken, since it would cost the request group about 15 ps of its flat hold at FF (+15.9 ps in release-5).
     - ``checks/clock_insertion.tcl`` at SS and FF; flat timing of the request group's hold at FF.
     - release-5; trial top-cts-lag25
   * - CL-10
     - The bank's timing view gives its pins no transition limit, so neither level reads the slew at the cells behind a bank port: release-5's flat design had 198 such cells over the kit's 320 ps at FF and 218 at SS, up to 1,290.5 ps behind bank 4's ring inputs on the 468 um link from bank 3.
     - high
     - Each level's timing view carries the kit's limit on every pin, so that the top's repairs buffer those wires and sign-off checks them; flat timing reads the slew at every pin of the flat design.
     - ``checks/flat_timing.tcl`` at SS and FF; sign-off's electrical check on the top.
     - flat timing on release-5's outputs; trial top-grt-7; release-7 (no pin over its slew limit in either mode at SS or FF)
   * - CL-11
     - Skew over both levels reads 106.0 ps at SS in release-7: the tree stage balances the top's registers on the banks' by their means, but the routed bank's registers reach 64 ps before their mean and 23 ps after it and the top's 24 ps before and 42 ps after, so the top's latest register lands about 106 ps after the banks' earliest sink; one delay buffer of 35.5 ps for a 26.0 ps gap put the top a further 10 ps late.
     - high
     - The tree stage takes the core clock's gap between the middles of the two levels' spans, the banks' from the routed bank's clock report of its registers and SRAM clock pins; the paths into the banks lose the banks' lead as hold margin, which the top's hold repair reads through the bank's fast view.
     - ``checks/clock_insertion.tcl`` at SS and FF; flat timing of the request group's hold at FF.
     - trial top-grt-8; release-8 (skew 71.1 ps at SS and 69.2 ps at FF; request group's flat hold at FF +13.9 ps)
   * - CL-12
     - The integration notes of release-8 told the chip's tree to balance the unit's ``clk`` pin on the latest sink, 539.7 ps at SS, but the lane budgets count from the register nearest the mean at the top's registers, 496.9 ps. Neighbors balanced that way are clocked 42.8 ps late, and the west inputs have 10.2 ps of setup at SS. Read flat, the constraints take that reference among both levels' registers (509.1 ps), and the path from ``in1_valid`` reads -2.2 ps.
     - high
     - The notes give the mean at the top's registers as the arrival to balance the neighbors on, and each lane edge's setup and hold margin from the top's view sessions; the flat check reads every register and SRAM path of both levels and leaves the port paths to the top's sign-off.
     - ``checks/flat_timing.tcl`` and ``checks/clock_insertion.tcl`` at SS and FF; the top's view sessions in ``make handoff``.
     - flat-8 on release-8's outputs (register paths within 0.3 ps of each level's sign-off; west inputs +10.2 ps at SS)
   * - CR-1
     - The request registers arrive 30 ps after the target and are the latest sinks of the unit.
       With the top pin to bank pin share at 295 ps and the bank's mean at up to 285 ps, they would arrive at 610 to 625 ps against the 595 ps cap.
     - high
     - The insertion is judged on the routed flat design, where the top's registers of release-2 arrived at 497.5 to 552.9 ps with the bank pins at 233.5 to 241.5 ps, well inside the 295 ps share.
       The request registers must stay at or under 595 ps, and the offset is taken back if they do not.
     - ``checks/clock_insertion.tcl`` at SS and FF.
     - ``make signoff``
   * - CR-2
     - The top's 295 ps share is not derived for the clock route to the far banks (up to 418 um from the clock pin).
     - medium
     - None in the specification: the routed trunks of release-2 reach all eight bank pins at 233.5 to 241.5 ps at SS, and the check above measures every build.
     - ``checks/clock_insertion.tcl``, and the bank pin arrivals in the top's clock report.
     - release-2
   * - CR-3
     - The request path to the bank pins of banks 3 and 7 keeps less than 200 ps once OCV and the 30 ps late launch are counted.
     - medium
     - The 200 ps figure is flat timing with OCV (+218.8 ps at SS on the request group in release-2), less the offset about 189 ps; the bank budgets record that the request group's flat slack carries the offset.
     - ``checks/flat_timing.tcl``, request group.
     - ``make signoff``
   * - CR-4
     - The SRAM lead adds to the bank's spread, and a tap moves the SRAM clock in steps.
     - medium
     - The lead counts in the skew over both levels, which the check measures.
       Each SRAM tries the candidate taps and keeps the one nearest the target (within 6 ps of it after the tree stage).
     - ``checks/clock_insertion.tcl``; SRAM write hold at FF in the bank's sign-off.
     - ``make signoff``
   * - CR-5
     - The 100 ps skew budget over both levels is not derived from its parts.
     - medium
     - The check takes the late arrival at one corner for every register and SRAM clock pin, so the derates apply to every sink alike, and the parts (bank spread, SRAM lead, top spread, request offset) are given with each run in the closure record.
     - ``checks/clock_insertion.tcl`` at SS and FF.
     - ``make signoff``
   * - CR-6
     - The arbitration's own loops (window pop, credit count, rotating priority) start and end at registers on the target and borrow nothing from the offset.
     - medium
     - None needed: in release-2 every setup miss ends at a request register, and these loops meet setup.
     - Sign-off setup at SS.
     - release-2
   * - CR-7
     - Hold into the request registers at FF needs about 30 ps more delay on their inputs.
     - low
     - Hold repair adds it; the count is read at the tree and global-route stages.
     - Hold buffer counts and sign-off hold at FF.
     - ``make signoff``
   * - CR-8
     - A delay step larger than the 15 ps tolerance leaves a unit either below or above the window.
     - low
     - The step is 28 ps at SS; a unit may end up to 28 ps from the target, which the measured spread carries.
     - The tree stage's balancing lines.
     - ``make signoff``
   * - CR-9
     - The scan links from a bank's chain into the top's flops cross two clock trees and have no hold budget at FF.
     - low
     - The bank's clock-to-``scan_out`` arc is 405 to 460 ps at SS, so these links start late; hold repair covers both modes at FF.
     - Sign-off hold at FF and TT in both modes.
     - ``make signoff``
   * - CR-10
     - The functional-mode setup exception on ``scan_in`` gave the chain order as its reason, while what makes it hold is that every load is a scan flop's SI pin with ``scan_en`` low.
     - low
     - The reason in the constraints now says so.
       The chain ends also leave out the request registers, so that no register clocked apart ends a chain on a port path.
     - Sign-off exceptions and equiv.
     - ``make signoff``

Release 1.1 review
------------------

Release 1.1 adds a ``REVISION`` register in every ring node and spare cells at both levels, so that a logic fix after tape-out can be made in metal alone.
Its plan was reviewed against the requirements and the implemented flow before the work began, and findings RV-1 to RV-5 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 24 6

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test
     - Run
   * - RV-1
     - A ``REVISION`` value given as a parameter constant is folded into the read multiplexer and mapped onto one tie cell shared by the whole level.
       The scan stitch step then removes every tie cell that drives nothing, so the cell of the other value is gone before the clock tree, and the first revision change needs a new cell.
     - high
     - Each ring node instantiates a kept tie-high and tie-low pair for every bit (``ring_revision``), wired to the cell of its value, and the stitch step's tie sweep leaves cells under ``u_revision`` alone.
     - ``checks/revision_ties.tcl`` on each level's final database finds all sixteen cells of the node, each pair close together, and fails on a copy with one cell removed; the metal-only rehearsal moves a revision bit.
     - bank-rehearsal-1 (bank: the check passes on release-9's bank and reads 0x12 after the patch); the top is still to run
   * - RV-2
     - A spare flop marked dont_touch stops the tree builder (ODB-0370), and a free one with its clock tied fails the skew and insertion check, which takes every register clock pin.
       A flop hung later on a routed leaf adds an unbalanced sink against about 29 ps of skew margin.
     - high
     - Each spare flop's clock is on the core clock before the tree, with D tied and no dont_touch, so the tree balances it.
     - ``checks/clock_insertion.tcl`` over both levels at SS and FF.
     - release-9 (skew 90.9 ps at SS, 79.8 ps at FF, the spare flops among the sinks)
   * - RV-3
     - The placed-bank floorplan check fails on a flop off a chain, and scan stitching stops on a flop with no clock.
       An exclusion by name pattern would also keep excluding a spare flop after a fix had given it a function.
     - medium
     - The spare flop is the level's own scan flop, clocked as in RV-2 and stitched into a core chain, so no exclusion is needed.
     - ``checks/scan_shift`` through every chain of both levels, its flop count including the spares.
     - release-9 (bank 5,729 scan flops on 3 chains, top 58,992 on 17 chains, the spare flops among them)
   * - RV-4
     - Release 1.0 closed hold at FF with 6.3 ps in the bank and 4.7 ps in the top.
       A metal fix that shortens a path, or feeds a spare flop through one gate from a nearby register, misses hold at FF, and a metal-only change cannot add a hold buffer.
     - medium
     - Every spare cluster holds hold buffers, so a metal fix closes hold at FF with spares alone.
     - Sign-off of the metal-only rehearsal at FF.
     - bank-rehearsal-1 (bank: hold at FF +6.1 ps before and after); the top is still to run
   * - RV-5
     - The top's GDS is streamed with the bank's own final GDS, and the hand-off takes the bank views from the bank's build folder.
       A bank ECO written to a folder of its own leaves eight unpatched banks in the unit, and the top's sign-off, flat timing and insertion check never see the fix.
     - high
     - A bank ECO also writes the bank's views, and the top is streamed again with the patched bank, after which the top's sign-off, flat timing and the skew and insertion check run on the result.
     - The bank rehearsal, carried through the top's sign-off and the flat checks.
     -
