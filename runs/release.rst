make signoff from a clean checkout
==================================

release-1: ``make signoff`` on commit 42d2121
---------------------------------------------

A fresh clone of commit 42d2121 with no build folder, run as ``make signoff`` from 06:51 to 12:08 UTC on
2026-12-24 (5 h 17 min): both levels from their sources to GDS and views, ``signoff run --record`` on each level
(the bank's beside the top's flow), then each project check.
Stage times: bank detailed route 2,785 s at 6 threads; top clock tree 1,071 s, global route 2,869 s and detailed
route 3,657 s at 12 threads; the top's sign-off run 1 h 14 min at ``-j 8`` (GDS written at 10:08, report at 11:22); the project checks 46 min, 8 of them the Verilator build of the top's scan shift.
The bank's final netlist equals byte for byte that of the bank run bank-signoff-4, and the top's figures equal those
of run top-signoff-1, so the thread count of the top's back end did not move them.
The lock check is not applicable in this run, because the clone stood where no lock folder lies beside it; the test
command (``make ci``) compares the lock.

The target's summary, ``build/signoff.status``:

.. code-block:: text

   hju_bank: PASS
   hju_top: OPEN
   clock-insertion: exit 2
   flat-timing: exit 2

Sign-off verdicts, as printed:

.. code-block:: text

   SIGNOFF PASS hju_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN hju_top (not signed off): 22 passed; open: equiv, rtl, ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every failed item of the top stands in ``signoff/pending``; the items and their causes are those of run
top-signoff-1 (``runs/top-signoff.rst``).

Project checks, as printed:

.. code-block:: text

   XCHECK PASS
   VT_SHARE PASS: SLVT on 0.9% of the logic cells of hju_bank, limit 25%
   VT_SHARE PASS: SLVT on 1.6% of the logic cells of hju_top, limit 25%
   OUTLINE PASS
   CLOCK_INSERTION FAIL: skew 154.3 ps over 100 ps at SS (flat)
   CLOCK_INSERTION FAIL: skew 102.9 ps over 100 ps at FF (flat)
   FLAT_TIMING PASS: worst setup 217.7 ps, worst hold 30.8 ps at SS, mode func (flat)
   FLAT_TIMING PASS: worst setup 470.2 ps, worst hold 16.7 ps at FF, mode func (flat)
   FLAT_TIMING FAIL: 8 port groups fail, worst setup 8844.8 ps, worst hold 34.0 ps at SS, mode shift (flat)
   FLAT_TIMING FAIL: 8 port groups fail, worst setup 9172.9 ps, worst hold 18.5 ps at FF, mode shift (flat)
   SCAN_SHIFT PASS: 17 chains of hju_top shift every one of 58561 scan flops

Insertion over both levels: earliest 370.1 ps at SS (239.4 ps at FF) at a bank's match-store SRAM clock, latest
524.4 ps at SS (342.3 ps at FF) at a top landing register.
The bank's scan shift passed on its three chains (5,702 flops) in the same target.

release-2: ``make signoff`` on commit 1f9766a
---------------------------------------------

A fresh clone of commit 1f9766a beside the lock folder, with an empty build folder, run as ``make signoff`` from 14:42 UTC on 2026-12-24.
It is the first build of the top with the kept register copies and the new power grid.
Stage times: bank detailed route 2,988 s at 6 threads; top clock tree 1,254 s, global route 4,695 s (7,380 hold buffers in its repair) and detailed route 4,421 s at 12 threads, GDS at 18:49; other runs shared the machine.
The bank's sign-off ran with the lock compared:

.. code-block:: text

   SIGNOFF PASS hju_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bank's figures equal those of release-1 (setup +9.3 ps at SS, hold +7.3 ps at FF, latency 250 ps, skew 48 ps, IR 0.68%).

The project checks were also run on this run's outputs while the top's sign-off ran, since the make target runs them only after it: ``xcheck``, ``vt-share``, ``outline`` and ``scan-shift`` by ``make -f checks/checks.mk`` in the clone, and the flat checks from commit 2435c74 on with ``TOP_OUT`` and ``BANK_OUT`` set to the run's sign-off folders (the clone's own flat timing script still fails the shift mode as in release-1):

.. code-block:: text

   XCHECK PASS
   VT_SHARE PASS: SLVT on 0.9% of the logic cells of hju_bank, limit 25%
   VT_SHARE PASS: SLVT on 1.8% of the logic cells of hju_top, limit 25%
   OUTLINE PASS
   SCAN_SHIFT PASS: 3 chains of hju_bank shift every one of 5702 scan flops
   CLOCK_INSERTION FAIL: skew 178.4 ps over 100 ps at SS (flat)
   CLOCK_INSERTION FAIL: skew 113.5 ps over 100 ps at FF (flat)
   FLAT_TIMING PASS: worst setup 218.8 ps, worst hold 18.6 ps at SS, mode func (flat)
   FLAT_TIMING PASS: worst setup 464.4 ps, worst hold 3.5 ps at FF, mode func (flat)
   FLAT_TIMING PASS: worst setup 8846.1 ps, worst hold 18.6 ps at SS, mode shift (flat)
   FLAT_TIMING PASS: worst setup 9197.2 ps, worst hold 3.5 ps at FF, mode shift (flat)

In the shift mode each bank's ``res`` group has no timed path, and with ``scan_en`` freed all 161 of its ends are scan flop D inputs, in both corners.
The worst flat hold is ``req_credit`` of ``u_bank0`` at FF (+3.5 ps), the worst flat setup ``req`` of ``u_bank3`` at SS (+218.8 ps).

Insertion over both levels: earliest 374.5 ps at SS (241.9 ps at FF) at ``u_bank1``'s match-store SRAM clock, latest 552.9 ps at SS (355.4 ps at FF) at top registers.
The top's registers came out later than in release-1: 497.5 to 552.9 ps at SS (mean 527.1 ps) against bank pins at 233.5 to 241.5 ps and bank registers at about 502.5 to 510.5 ps by the 269 ps setting, so the tree stage's balance, which read a gap of -9.0 ps on placement estimates, left the top's registers about 20 ps behind the banks' once routed.
With the bank of run bank-route-sram-1 in place of this run's bank (same ports), the same check read 117.4 ps at SS (earliest 435.5 ps at an SRAM, latest 552.9 ps) and passed at FF with 71.9 ps; the SRAM change alone does not close skew against this top.

The top's sign-off, as printed (GDS at 18:49, verdict at 20:13):

.. code-block:: text

   SIGNOFF FAIL hju_top (not signed off): 23 passed; failed: rtl, ir; open: equiv, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail pending/registers: nothing fails under the pending row hju_top:rtl:registers: remove the row
   fail pending/*: nothing fails under the pending row hju_top:ir:*: remove the row
   drop/VSS pass 1.5567 % (at most 2), 10.9 mV at u_bank6 (327.048, 80.217)
   drop/VDD pass 1.6394 % (at most 2), 11.5 mV at u_bank3 (457.848, 297.087)
   fail setup/func/SS: -0.045927 ns (at least 0), g_lane[2].u_window.g_slot[0].bank[2]$_DFF_P_/QN to req_data[1046]$_DFF_P_/D; 117 of 27483 endpoints miss, by 1.293 ns in all
   fail output_setup/func/SS: -0.025923 ns (at least 0), u_bank7/scan_out[0] to scan_out[14]; 1 of 673 endpoints miss, by 0.02592 ns in all
   fail hold/func/TT: -0.00345 ns (at least 0), u_ring.u_frame.node[0]$_DFFE_PP_/QN to u_ring.u_frame.position[1]$_SDFF_PP0_/SI; 2 of 27483 endpoints miss
   fail hold/func/FF: -0.008762 ns (at least 0), u_ring.address[1]$_DFFE_PP_/QN to u_ring.u_frame.selected$_DFFE_PP_/SI; 3 of 27483 endpoints miss
   fail slew/func/TT (clocks): 115.11 ps (at most 60), u_reset.bank_ring_register[1]$_DFF_P_/CLK; 30 of 13073 pins over
   fail slew/func/SS (electrical): 114 pins over; worst _55120_/Y 0.437 ns (at most 0.32)
   fail macros (equiv, rtl): 17 of 1336 macro inputs differ: u_bank7/scan_in[0], u_bank7/scan_in[1], ...

The rtl and ir checks failed only on rows that no longer had a miss: every register of the top now matches the RTL (the 15 bank reset pins too), and the new grid holds the drop to 1.64% and 1.56%. Both rows are removed from ``signoff/pending``, and the other rows carry this run's figures.
Other figures: setup +55.8 ps at TT and +105.1 ps at FF, shift setup +847.7 ps at SS, hold +2.5 ps at SS, sign-off latency 492.6 ps and skew 50.1 ps, power 322.7 mW, DRC 0 (243,029 markers in 17 rules that stock blocks break too), LVS pass, router violations 0, 49,662 synthesized cells, cell area 10,981.7 um2; the clock tree inserted 13,199 hold buffers and global route 7,380 more.
``runs/signoff.csv`` holds this run's record of both levels.
The make target's own project checks started after this verdict and had not ended when this record was written.

release-3: ``make signoff`` on commit cadc46e
---------------------------------------------

A fresh clone of commit cadc46e beside the lock folder, with an empty build folder, run as ``make signoff`` from 04:55 to 10:26 UTC on 2026-12-25 (5 h 31 min).
It is the first full build with the closure changes of ``runs/closure.rst``: the chain order that ends each chain on a top flop, the stitch that keeps each clock gate's flops together, the balanced bank units with the SRAM clocks aimed at the registers' mean, the request registers 30 ps after the tree's target, and the post-route repair stage at both levels.
Stage times: bank detailed route 2,813 s and repair stage 786 s at 6 threads; top placement 322 s, clock tree 765 s, global route 890 s, detailed route 3,388 s and repair stage 2,708 s at 12 threads, GDS at 08:38.
The top's repair stage stopped twice in its route step on a pin without an access point (DRT-1231) and routed on the third attempt, the last that the stage then allowed.

The bank's sign-off, as printed:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 412 s
           fail pending/setup/func/SS: nothing fails under the pending row hju_bank:slack:setup/func/SS: remove the row
   figures: ... setup_slack_ns=0.00565 hold_slack_ns=0.006306 ...
   SIGNOFF FAIL hju_bank (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the bank passes, and slack fails only on its pending row, which the repair stage made stale: setup at SS +5.6 ps (was -1.9 ps on run bank-route-lead0), hold +6.3 ps at FF.
The row is removed, so the next run of this bank gives SIGNOFF PASS.
Other bank figures: IR drop 0.67% and 0.69%, power 35.7 mW, 3,114 hold buffers in the final database.

The top's sign-off, as printed (GDS at 08:38):

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 229 s
           fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_bank7.scan_in[1] (clk).
   OPEN  electrical   7 of 13 items passed, 1837 s
           fail slew/func/SS: 5 pins over; worst wire17467/A 0.4138 ns (at most 0.32), place13984/Y 0.3483 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst wire17467/A 0.4096 ns (at most 0.32)
   FAIL  slack        28 of 32 items passed, 1841 s
           fail pending/setup/func/SS: nothing fails under the pending row hju_top:slack:setup/func/SS: remove the row
           fail pending/output_setup/func/SS: nothing fails under the pending row hju_top:slack:output_setup/func/SS: remove the row
           fail hold/func/FF: -0.003402 ns (at least 0), req_valid[0]$_SDFF_PN0_/QN to g_lane[3].u_lane.entry_valid[3]$_SDFF_PN0_/SI; 1 of 27483 endpoints miss
   PASS  drc          3 of 3 items passed, 2563 s
   PASS  ir           2 of 2 items passed, 3219 s
   OPEN  clocks       14 of 16 items passed, 4139 s
           fail slew/func/TT: 154.28 ps (at most 60), ring_link[65]$_SDFF_PN0_/CLK; 8 of 13073 pins over
   FAIL  levels       0 of 1 items passed, 0 s
           fail hju_bank: build/signoff/hju_bank/report.json says FAIL
   figures: ... cell_area_um2=10005 wire_length_um=9.4788e+05 power_mw=321.8 period_ns=1 setup_slack_ns=0.006405 hold_slack_ns=-0.003402 ...
   SIGNOFF FAIL hju_top (not signed off): 24 passed; failed: crossings, slack, levels; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup now passes at the top: +6.4 ps at SS in func (was -45.9 ps in release-2), +847.2 ps in shift, and the output ports pass too.
Hold reads +5.5 ps at SS, +9.5 ps at TT and -3.4 ps at FF on one scan link (was -8.8 ps on three), in both modes.
Equivalence and the RTL comparison pass every item, and LVS, DRC (243,626 markers in 17 rules that stock blocks break too), IR drop (VDD 1.64%, VSS 1.56%), placement, routing and the mutants pass.
The final database holds 6,996 hold buffers (20,621 in release-2).

Three causes remain, each read on this run's outputs:

- crossings: the functional constraints leave the scan inputs' setup to the shift mode (``set_false_path -setup``), so the check takes them as asynchronous. The scan inputs are now listed as a crossing of the functional mode with that reason (commit 8c9e58a); ``signoff run --only crossings`` with the entry on this run's outputs passes 11 of 11 items.
- clock-pin slew: OpenSTA at TT on the routed top before the repair stage reads 12 register and clock gate pins over 60 ps, on three nets: ``ring_link[64]`` to ``ring_link[71]`` and ``u_ring.address[6]`` (154.3 ps) on a ring clock net that placement buffered as a wire and routed 145 um to the registers, and four window clock gates (73.9 ps) 57 um from their leaf buffer. The repair stage now puts a clock buffer beside each such group (commit 8c9e58a).
- signal slew: ``wire17467/A`` (413.8 ps) lies on the same ring clock wire, which the slew repair leaves alone as a clock net; the other four pins (321 to 348 ps) are data nets that the stage planned 10% short of the limit.

Skew over both levels (``checks/clock_insertion.tcl`` of this commit, run beside the make target on this run's outputs):

.. code-block:: text

   clock_insertion: earliest 454.1 ps at g_landing[5].u_landing.start_count[1]$_SDFFE_PN0N_/CLK
   clock_insertion: latest 562.5 ps at req_data[182]$_DFF_P_/CLK
   clock_insertion: latest at an SRAM 512.2 ps
   CLOCK_INSERTION FAIL: skew 108.4 ps over 100 ps at SS (flat)
   CLOCK_INSERTION PASS: insertion 355.8 ps, skew 82.4 ps at FF (flat)

Project checks of this commit on this run's outputs (``make -f checks/checks.mk`` in the clone, beside the make target, which ran them again after the top's verdict):

.. code-block:: text

   XCHECK PASS
   OUTLINE PASS
   VT_SHARE PASS: SLVT on 1.2% of the logic cells of hju_bank, limit 25%
   VT_SHARE PASS: SLVT on 1.8% of the logic cells of hju_top, limit 25%
   FLAT_TIMING PASS: worst setup 193.2 ps, worst hold 25.5 ps at SS, mode func (flat)
   FLAT_TIMING PASS: worst setup 434.3 ps, worst hold 12.4 ps at FF, mode func (flat)
   FLAT_TIMING PASS: worst setup 5059.9 ps, worst hold 25.5 ps at SS, mode shift (flat)
   FLAT_TIMING PASS: worst setup 5414.2 ps, worst hold 12.4 ps at FF, mode shift (flat)

The make target ran the same checks after the top's verdict with the same results, and the scan shift check on both levels' final netlists:

.. code-block:: text

   SCAN_SHIFT PASS: 3 chains of hju_bank shift every one of 5702 scan flops
   SCAN_SHIFT PASS: 17 chains of hju_top shift every one of 58689 scan flops

The target's summary, ``build/signoff.status``:

.. code-block:: text

   levels: exit 2
   hju_bank: FAIL
   hju_top: FAIL
   clock-insertion: exit 2

Flat timing passes every port group of every bank in both modes; the worst setup is ``u_bank3``'s ``req`` group, and the scan group, which failed in release-2, reads +567.8 ps or more at SS in func.
The flat timing row is removed from ``signoff/pending``.

Both ends of the skew now lie in the top: the request registers, which the tree places 30 ps after its target, are the latest, and a few landing registers on early trim groups are the earliest; the banks' registers and SRAMs lie between them.
Insertion passes at both corners (562.5 ps at SS, 355.8 ps at FF).

release-4: ``make signoff`` on commit 6d40cea
---------------------------------------------

A fresh clone of commit 6d40cea beside the lock folder, with an empty build folder, run as ``make signoff`` from 10:53 UTC on 2026-12-25, while trial runs of the repair stage and the tree shared the machine (up to 19 threads on 15 cores).
Against release-3 it adds the repair stage of commit 8c9e58a (the extraction read ahead of the constraints, changed nets timed on global routes after each slew repair, a clock buffer beside each group of clock pins over 60 ps at SS, six route attempts), the scan inputs listed as a crossing, and the top's view sessions reading the extraction first.
Stage times: bank detailed route 3,085 s and repair stage 1,079 s at 6 threads; top placement 441 s, clock tree 1,046 s, global route 1,544 s, detailed route 4,122 s and repair stage 2,352 s at 12 threads, GDS at 14:57.
The tree and global route stages put 6,813 and 1,417 hold buffers into the top (6,050 and 929 in release-3), with the bank's views of this run.

The bank's sign-off, as printed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 230 s
   PASS  electrical   13 of 13 items passed, 229 s
   PASS  clocks       16 of 16 items passed, 448 s
   PASS  drc          3 of 3 items passed, 892 s
   figures: ... setup_slack_ns=0.005914 hold_slack_ns=0.006305 ... power_mw=35.666 ... ir_drop_pct=0.6857 ...
   SIGNOFF PASS hju_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bank gives SIGNOFF PASS: setup at SS +5.9 ps in func and +814.5 ps in shift, hold +21.6 ps at SS, +15.9 ps at TT and +6.3 ps at FF in both modes, IR drop 0.69%, power 35.7 mW, DRC 0 (12,662 markers in 14 rules that stock blocks break too) and LVS pass.

The top's repair stage, as printed (the stage's own extraction):

.. code-block:: text

   eco: before repair, slow: setup -32.5 ps (TNS -1348.1 ps), hold -0.4 ps
   eco: before repair, 350 pins over the slew limit, 0 over the capacitance limit
   eco: before repair, clock pin slew at most 64.1 ps, 3 pins over 60 ps
   eco: 3 clock buffers added
   eco: 178 cells more (178 added), 116 resized, 780 nets to route again
   eco: after routing, fast: setup 208.1 ps (TNS 0.0 ps), hold -2.9 ps
   eco: after routing, 13 pins over the slew limit, 0 over the capacitance limit
   eco: after final swaps, slow: setup 5.9 ps (TNS 0.0 ps), hold 15.1 ps
   eco: after final swaps, clock pin slew at most 56.7 ps, 0 pins over 60 ps

The three clock buffers went to bank clock pins of the ring clock (columns 1 and 3), which the clock-pin limit does not count; commit bd090fe now leaves bank pins and clock gates out.

The top's sign-off, as printed (GDS at 14:56):

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 786 s
   OPEN  electrical   7 of 13 items passed, 2272 s
           fail slew/func/SS: 13 pins over; worst wire17497/A 0.34 ns (at most 0.32), _55035_/Y 0.3387 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst wire17497/A 0.3358 ns (at most 0.32), wire17495/A 0.3326 ns (at most 0.32)
   OPEN  slack        28 of 30 items passed, 2273 s
           fail hold/func/FF: -0.00294 ns (at least 0), u_bank2/scan_out[0] to g_landing[2].u_landing.g_entry[1].data[29]$_DFF_P_/SI; 2 of 27483 endpoints miss, by 0.00515 ns in all
           fail hold/shift/FF: -0.00294 ns (at least 0), u_bank2/scan_out[0] to g_landing[2].u_landing.g_entry[1].data[29]$_DFF_P_/SI; 2 of 27483 endpoints miss, by 0.00515 ns in all
   FAIL  clocks       16 of 17 items passed, 4403 s
           fail pending/slew/*: nothing fails under the pending row hju_top:clocks:slew/*: remove the row
   PASS  ir           2 of 2 items passed, 5005 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=10145 ... setup_slack_ns=0.005874 hold_slack_ns=-0.00294 ... power_mw=322.7 ...
   SIGNOFF FAIL hju_top (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

From sign-off's timing tables (``timing/MODE/CORNER/sta.tsv``): setup +5.9 ps at SS, +138.8 ps at TT and +208.3 ps at FF in func (output ports +71.5 ps at SS), +843.7 ps at SS in shift; hold +15.1 ps at SS, +8.6 ps at TT and -2.9 ps at FF in both modes.
Every item of the clocks check passes, so the clock-pin slew at TT is met: before the repair stage only three bank clock pins of the ring clock exceeded 60 ps at SS, and this tree had no register net like release-3's long ring clock leaf, so the stage's three clock buffers went to bank pins, which the limit does not count; its pending row made the check fail and is removed.
Crossings now pass with the scan inputs listed, and equivalence, the RTL comparison, LVS, DRC, placement, routing and the mutants pass.
IR drop VDD 1.64% and VSS 1.56%, power 322.7 mW, DRC 0 (244,983 markers in rules that stock blocks break too), clock-pin slew met (sign-off's figure 52.4 ps against 60 ps at TT).
The final database holds 8,235 hold buffers (6,996 in release-3).
The two ring clock wire pins over the limit are inputs of placement buffers (``wire17495`` on ``clknet_3_6_1_ring_clk``, ``wire17497`` on ``clknet_3_7_1_ring_clk``), and the other eleven are inverters and placement buffers that drive request nets to the banks (``req_data[85]``, ``req_data[655]``, ``req_data[44]`` and others), the family that run top-eco-2 read.

Project checks of this commit on this run's outputs, run beside the make target once sign-off had written the top's netlist and extraction:

.. code-block:: text

   CLOCK_INSERTION FAIL: skew 114.2 ps over 100 ps at SS (flat)
   CLOCK_INSERTION PASS: insertion 373.5 ps, skew 75.1 ps at FF (flat)
   FLAT_TIMING PASS: worst setup 118.8 ps, worst hold 20.3 ps at SS, mode func (flat)
   flat_timing: u_bank2  res             834.4       -5.6 FAIL
   flat_timing: u_bank2  scan            795.7      -12.7 FAIL
   FLAT_TIMING FAIL: 2 port groups fail, worst setup 386.6 ps, worst hold -12.7 ps at FF, mode func (flat)
   FLAT_TIMING PASS: worst setup 5048.2 ps, worst hold 20.3 ps at SS, mode shift (flat)
   FLAT_TIMING FAIL: 2 port groups fail, worst setup 5386.8 ps, worst hold -12.7 ps at FF, mode shift (flat)
   XCHECK PASS
   VT_SHARE PASS: SLVT on 1.2% of the logic cells of hju_bank, limit 25%
   VT_SHARE PASS: SLVT on 2.0% of the logic cells of hju_top, limit 25%
   OUTLINE PASS
   SCAN_SHIFT PASS: 3 chains of hju_bank shift every one of 5702 scan flops
   SCAN_SHIFT PASS: 17 chains of hju_top shift every one of 58689 scan flops

The skew's ends: the earliest register is bank 2's SRAM write-data register ``u_bank2/g_sram[1].u_sram.write_data[43]`` at 462.9 ps and the latest the top's request register ``req_data[996]`` at 577.2 ps, which the tree clocks 30 ps after its target.
The top's registers came later than in release-3 (494.6 to 577.2 ps, mean 522.5 ps, against 454.1 to 562.5 ps), with the banks' mean register at 503.7 to 518.9 ps.
Flat timing misses hold at FF only on bank 2's res and scan groups, which the top's sign-off, timing the bank by its fast view, reads at -2.9 ps on the same scan link; in release-3 every group passed (+12.4 ps).
The make target runs these checks again after the top's verdict; that run had not ended when this record was written.

release-5: ``make signoff`` on commit 89ee81d
---------------------------------------------

A fresh clone of commit 89ee81d beside the lock folder, with an empty build folder, run as ``make signoff`` from 16:43 UTC on 2026-12-25, while trials of the tree and global route (8 and 3 threads) shared the machine before the top's stages began.
Against release-4 it adds the repair stage of commit bd090fe (register clock pins only, long clock wires buffered midway, wider hold margins at split sinks and ring-clock registers, near-limit nets planned on both the extraction and the heavier wire load, SLVT swaps of the drivers of pins still over the limit), the request registers' offset of 10 ps, and commit a9dc2f6's 25 ps of hold uncertainty at the registers behind the banks' outputs; the top's hold and slew rows had left the pending list.
Stage times: bank detailed route 2,522 s and repair stage 786 s at 6 threads, bank GDS at 17:48; top placement 291 s, clock tree 772 s, global route 988 s, detailed route 3,224 s and repair stage 2,966 s at 12 threads, top GDS at 20:11, the top's verdict at 21:20 (4 h 37 min from the start).
The tree and global route stages put 8,277 and 836 hold buffers into the top, and the repair stage 130, 9,243 in the final database (8,235 in release-4).

The bank's sign-off gives SIGNOFF PASS (28 passed) with release-4's figures to the tenth of a picosecond: setup at SS +5.9 ps in func and +814.5 ps in shift, hold +21.6 ps at SS, +15.9 ps at TT and +6.3 ps at FF in both modes, IR drop 0.69%, power 35.7 mW, DRC 0 (12,662 markers in rules that stock blocks break too) and LVS pass.

The top's repair stage, as printed (the stage's own extraction):

.. code-block:: text

   eco: before repair, slow: setup -50.4 ps (TNS -1100.8 ps), hold 0.2 ps
   eco: before repair, fast: setup 230.9 ps (TNS 0.0 ps), hold -0.9 ps
   eco: before repair, 273 pins over the slew limit, 0 over the capacitance limit
   eco: 327 nets near the slew limit planned again on the heavier wire load
   hold: 1311 register clock pins behind 1384 block outputs repaired with 25 ps of hold uncertainty
   eco: after the second hold repair, fast: setup 230.9 ps (TNS 0.0 ps), hold 6.7 ps
   eco: after the second hold repair, 0 pins over the slew limit, 0 over the capacitance limit
   eco: 290 cells more (290 added), 178 resized, 1092 nets to route again
   eco: after routing, slow: setup -1.8 ps (TNS -2.8 ps), hold 17.3 ps
   eco: after routing, 19 pins over the slew limit, 0 over the capacitance limit
   eco: 138 drivers of pins over the slew limit swapped to SLVT
   eco: after final swaps, slow: setup 5.1 ps (TNS 0.0 ps), hold 17.3 ps
   eco: after final swaps, fast: setup 230.5 ps (TNS 0.0 ps), hold 6.4 ps
   eco: after final swaps, 10 pins over the slew limit, 0 over the capacitance limit
   eco: after final swaps, clock pin slew at most 48.3 ps, 0 pins over 60 ps

The stage's route took one attempt after routing one net afresh for a pin without an access point (``g_lane[1].u_hash.row[29]``).

The top's sign-off, as printed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2068 s
           fail slew/func/FF: 10 pins over; worst _46341_/B2 0.3257 ns (at most 0.32), _46121_/B2 0.3254 ns (at most 0.32)
           fail slew/shift/FF: 10 pins over; worst _46341_/B2 0.3257 ns (at most 0.32), _46121_/B2 0.3254 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 2069 s
   PASS  drc          3 of 3 items passed, 2159 s
   PASS  ir           2 of 2 items passed, 3224 s
   PASS  clocks       16 of 16 items passed, 4056 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=10209 ... power_mw=322.7 period_ns=1 setup_slack_ns=0.005145 hold_slack_ns=0.006215 ...
   SIGNOFF FAIL hju_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every check but one passes at the top, among them slack in both modes at every corner, clocks (clock-pin slew 43.8 ps against 60 ps at TT), crossings, equivalence, the RTL comparison, DRC (0, with 244,592 markers in rules that stock blocks break too), LVS and IR drop.
From sign-off's figures: setup +5.1 ps at SS, +165.0 ps at TT and +229.5 ps at FF in func, +841.2 ps at SS in shift; hold +17.3 ps at SS, +15.7 ps at TT and +6.2 ps at FF in both modes; IR drop 1.64%; power 322.7 mW.
The one miss is the slew limit at FF: 10 pins from 322.5 to 325.7 ps, every one on ``net12165``, a select net of the request crossbar with 72 loads that ``place12165`` (``BUFx24_ASAP7_75t_SL``, the kit's strongest buffer, already SLVT) drives; at SS the same pin reads 306.0 ps.
The repair stage read no pin over the limit before its route and these 10 after it, and its last step can only swap drivers to SLVT, so the net needs its loads split before the stage's route.

Project checks of this commit on this run's outputs, run beside the make target once sign-off had written the top's netlist and extraction:

.. code-block:: text

   CLOCK_INSERTION PASS: insertion 554.5 ps, skew 85.3 ps at SS (flat)
   CLOCK_INSERTION PASS: insertion 349.5 ps, skew 55.3 ps at FF (flat)
   FLAT_TIMING PASS: worst setup 176.1 ps, worst hold 53.1 ps at SS, mode func (flat)
   FLAT_TIMING PASS: worst setup 433.1 ps, worst hold 15.9 ps at FF, mode func (flat)
   FLAT_TIMING PASS: worst setup 5015.2 ps, worst hold 53.1 ps at SS, mode shift (flat)
   FLAT_TIMING PASS: worst setup 5397.1 ps, worst hold 15.9 ps at FF, mode shift (flat)
   XCHECK PASS
   VT_SHARE PASS: SLVT on 1.2% of the logic cells of hju_bank, limit 25%
   VT_SHARE PASS: SLVT on 2.0% of the logic cells of hju_top, limit 25%
   OUTLINE PASS
   SCAN_SHIFT PASS: 3 chains of hju_bank shift every one of 5702 scan flops
   SCAN_SHIFT PASS: 17 chains of hju_top shift every one of 58689 scan flops

Skew over both levels now passes: the earliest sink is bank 1's SRAM write-data register ``u_bank1/g_sram[1].u_sram.write_data[43]`` at 469.3 ps and the latest the request register ``req_data[160]`` at 554.5 ps at SS (release-4: 462.9 and 577.2 ps).
Flat timing passes every group in both modes, with hold at FF at +15.9 ps where release-4 read -12.7 ps on bank 2's scan group.
The make target ran these checks again after the top's verdict and printed the same lines; it ended at 21:43 (5 h 0 min from the start) with ``build/signoff.status`` reading ``levels: exit 2``, ``hju_bank: PASS`` and ``hju_top: FAIL``, and no project check among the misses.

release-6: ``make signoff`` on commit b4d9c1a
---------------------------------------------

A fresh clone of commit b4d9c1a beside the lock folder, with an empty build folder, run as ``make signoff`` from 22:21 UTC on 2026-12-25, while trials of the repair stage (12 threads) and of the top's first stages (4 threads) shared the machine.
Against release-5 it adds the load split of the repair stage (commit b4d9c1a) and the hold swap after the stage's route (commit e11d4db); the lag of the banks' clocks had been taken back (a94e6dc).
The top's pending row for the slew at FF was still on the list.
Stage times: bank detailed route 41 min at 6 threads, bank GDS at 23:24; top placement at 23:30, clock tree at 23:44, global route at 23:59, detailed route 56 min and repair stage 53 min at 12 threads, top GDS at 01:52 (3 h 31 min from the start), the top's verdict at 03:03 (4 h 42 min); the make target ended at 03:38 (5 h 17 min).
The top's placement, tree and detailed route databases equal release-5's byte for byte (``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``), and the repair stage printed trial top-eco-6's lines.
Hold buffers: 8,277 (tree), 836 (global route) and 130 (repair stage), as in release-5.

The bank's sign-off gives SIGNOFF PASS (28 passed) with release-5's figures; its repair stage swapped no cell for hold (``eco: 0 cells swapped to a slower threshold for hold``).

The top's repair stage, as printed:

.. code-block:: text

   eco: 36 of the 72 loads of net12165 (driven by place12165, BUFx24_ASAP7_75t_SL) moved to load_split_1 at (431.5, 195.3)
   eco: 291 cells more (291 added), 178 resized, 1099 nets to route again
   eco: after routing, slow: setup -15.4 ps (TNS -26.6 ps), hold 17.3 ps
   eco: after routing, 9 pins over the slew limit, 0 over the capacitance limit
   eco: 0 cells swapped to a slower threshold for hold
   eco: after final swaps, slow: setup 5.2 ps (TNS 0.0 ps), hold 17.3 ps
   eco: after final swaps, fast: setup 230.5 ps (TNS 0.0 ps), hold 6.4 ps
   eco: after final swaps, 0 pins over the slew limit, 0 over the capacitance limit
   eco: after final swaps, clock pin slew at most 48.3 ps, 0 pins over 60 ps

The top's sign-off, as printed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 2212 s
           fail pending/slew/*: nothing fails under the pending row hju_top:electrical:slew/*: remove the row
   PASS  slack        30 of 30 items passed, 2213 s
   PASS  drc          3 of 3 items passed, 2178 s
   SIGNOFF FAIL hju_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every slew and capacitance item passes in both modes at every corner: worst slew 298.7 ps at SS (``_55681_/Y``), 281.8 ps at TT and 286.0 ps at FF, against 320 ps; worst capacitance 80.65 fF against 92.16 fF.
The one failing item is the pending row itself, which the run's commit still held.
From sign-off's figures: setup +5.2 ps at SS, +165.0 ps at TT and +229.9 ps at FF in func (output ports +89.8 ps at SS), +841.3, +890.2 and +917.2 ps in shift; hold +17.3 ps at SS, +15.7 ps at TT and +6.4 ps at FF in both modes; clock-pin slew 43.8 ps at TT; IR drop VDD 1.64%, VSS 1.56%; DRC 0 (244,597 markers in rules that stock blocks break too); LVS pass; power 322.7 mW; die 198,619 um2.

Project checks of the run's commit, run by the make target after the verdicts:

.. code-block:: text

   CLOCK_INSERTION PASS: insertion 554.0 ps, skew 84.8 ps at SS (flat)
   CLOCK_INSERTION PASS: insertion 349.2 ps, skew 55.1 ps at FF (flat)
   FLAT_TIMING PASS: worst setup 179.5 ps, worst hold 53.1 ps at SS, mode func (flat)
   FLAT_TIMING PASS: worst setup 433.1 ps, worst hold 15.9 ps at FF, mode func (flat)
   FLAT_TIMING PASS: worst setup 5015.3 ps, worst hold 53.1 ps at SS, mode shift (flat)
   FLAT_TIMING PASS: worst setup 5397.2 ps, worst hold 15.9 ps at FF, mode shift (flat)
   XCHECK PASS
   VT_SHARE PASS: SLVT on 1.2% of the logic cells of hju_bank, limit 25%
   VT_SHARE PASS: SLVT on 2.0% of the logic cells of hju_top, limit 25%
   OUTLINE PASS
   SCAN_SHIFT PASS: 3 chains of hju_bank shift every one of 5702 scan flops
   SCAN_SHIFT PASS: 17 chains of hju_top shift every one of 58689 scan flops

``build/signoff.status`` read ``levels: exit 2``, ``hju_bank: PASS`` and ``hju_top: FAIL``.
Flat timing of the run's commit reads no slew; the check of commit 0b7223a, which does, was run on the same outputs afterwards (below).

.. code-block:: text

   FLAT_TIMING FAIL: 188 pins over their slew limit (worst 1103.7 ps), 0 port groups fail, worst setup 433.1 ps, worst hold 15.9 ps at FF, mode func (flat)
   FLAT_TIMING FAIL: 218 pins over their slew limit (worst 1287.9 ps), 0 port groups fail, worst setup 179.5 ps, worst hold 53.1 ps at SS, mode func (flat)

The pins over the limit are the cells behind bank ports that ``runs/closure.rst`` describes ("Slew behind the bank ports"), worst ``u_bank4/input3437/A`` behind ``ring_in[7]``; the shift mode was not run with this check.
Release-6 was built before commit 6712f1c gave the views their transition limit, so its outputs carry this miss.

The top's sign-off was run again on release-6's build, from a worktree of commit 962e197 (b4d9c1a with the pending list emptied, nothing else changed), with ``signoff run signoff/hju_top.toml -j 8 --record`` and its own output folder, from 03:01 to 04:11:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1708 s
   SIGNOFF PASS hju_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the make target's run (setup +5.166 ps, hold +6.364 ps, power 322.7 mW).

release-7: ``make signoff`` on commit 37c9167
---------------------------------------------

A fresh clone of commit 37c9167 beside the lock folder, with an empty build folder, run as ``make signoff`` from 04:22 UTC on 2026-12-26.
Against release-6 it adds the kit's 320 ps transition limit on every pin of each level's timing view (commit 6712f1c), so that the top's repairs buffer the wires into the bank pins, and the slew section of flat timing (commit 0b7223a).
Stage times: bank GDS at 05:23; top placement at 05:31, clock tree at 05:45, global route at 06:04, detailed route 56 min and repair stage 60 min at 12 threads, top GDS at 08:03 (3 h 41 min from the start), the top's verdict at 09:16 (4 h 54 min), while a second sign-off run of the top with ``--release`` shared the machine from 08:09.
The bank's databases and views are release-6's except for the transition limit in its timing views, and its sign-off figures equal release-6's.
The top's placement and tree databases equal those of trial top-grt-7 byte for byte, and its global route printed that trial's figures (setup -1.01 ps, hold +10.72 ps).
Hold buffers in the top: 8,508 (tree), 1,587 (global route) and 160 (repair stage), 10,255 in all (release-6: 9,243).

The top's repair stage, as printed:

.. code-block:: text

   eco: routed, slow: setup -34.3 ps (TNS -1488.0 ps), hold -27.1 ps
   eco: routed, fast: setup 218.3 ps (TNS 0.0 ps), hold -34.6 ps
   eco: routed, 45 pins over the slew limit, 0 over the capacitance limit
   eco: after hold repair, slow: setup 5.6 ps (TNS 0.0 ps), hold 16.2 ps
   eco: after hold repair, fast: setup 209.3 ps (TNS 0.0 ps), hold 5.0 ps
   eco: 178 cells more (178 added), 0 resized, 397 nets to route again
   eco: after routing, slow: setup -13.0 ps (TNS -47.9 ps), hold 15.8 ps
   eco: 12 cells swapped to SLVT for setup
   eco: after final swaps, slow: setup 5.2 ps (TNS 0.0 ps), hold 15.8 ps
   eco: after final swaps, fast: setup 211.8 ps (TNS 0.0 ps), hold 4.5 ps
   eco: after final swaps, 0 pins over the slew limit, 0 over the capacitance limit
   eco: after final swaps, clock pin slew at most 43.4 ps, 0 pins over 60 ps

The routed top's worst hold (-34.6 ps at FF, -27.1 ps at SS) was on the ring node's scan link (``u_ring.u_frame.selected``), which the stage's hold repair closed with 160 buffers.

Both levels' verdicts, as printed:

.. code-block:: text

   SIGNOFF PASS hju_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hju_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the first ``make signoff`` in which both levels give SIGNOFF PASS.
From the top's sign-off: setup +5.2 ps at SS, +142.3 ps at TT and +211.3 ps at FF in func, +841.6, +890.7 and +917.6 ps in shift; hold +15.8 ps at SS, +12.6 ps at TT and +4.5 ps at FF in both modes; worst slew 282.8 ps at SS (``_63150_/B1``), 275.8 ps at TT and 288.7 ps at FF against 320 ps, in both modes; worst capacitance 8.95 fF; clock-pin slew 38.3 ps at TT; IR drop VDD 1.64%, VSS 1.56%; DRC 0 (244,564 markers in rules that stock blocks break too); LVS pass; power 322.8 mW; die 198,619 um2.
The bank's: setup +5.9, +94.8 and +137.5 ps in func, +814.5, +878.0 and +913.8 ps in shift; hold +21.6, +15.9 and +6.3 ps; IR drop 0.69%; DRC 0 (12,662 markers); LVS pass; 35.7 mW.

Project checks of the run's commit, run by the make target after the verdicts:

.. code-block:: text

   XCHECK PASS
   VT_SHARE PASS: SLVT on 1.2% of the logic cells of hju_bank, limit 25%
   VT_SHARE PASS: SLVT on 1.6% of the logic cells of hju_top, limit 25%
   OUTLINE PASS
   clock_insertion: earliest 468.2 ps at u_bank7/g_sram[1].u_sram.write_data[43]$_SDFF_PP0_/CLK
   clock_insertion: latest 574.2 ps at g_landing[2].u_landing.g_entry[2].data[31]$_DFF_P_/CLK
   CLOCK_INSERTION FAIL: skew 106.0 ps over 100 ps at SS (flat)
   CLOCK_INSERTION PASS: insertion 380.3 ps, skew 78.8 ps at FF (flat)
   flat_timing: no pin over its slew limit, ok
   FLAT_TIMING PASS: worst setup 255.7 ps, worst hold 52.2 ps at SS, mode func (flat)
   FLAT_TIMING PASS: worst setup 551.3 ps, worst hold 11.7 ps at FF, mode func (flat)
   FLAT_TIMING PASS: worst setup 5059.4 ps, worst hold 52.2 ps at SS, mode shift (flat)
   FLAT_TIMING PASS: worst setup 5413.1 ps, worst hold 11.7 ps at FF, mode shift (flat)
   SCAN_SHIFT PASS: 3 chains of hju_bank shift every one of 5702 scan flops
   SCAN_SHIFT PASS: 17 chains of hju_top shift every one of 58689 scan flops

``build/signoff.status`` read ``hju_bank: PASS``, ``hju_top: PASS`` and ``clock-insertion: exit 2``; the make target ended at 09:52 (5 h 30 min).
Every flat slew line reads no pin over its limit, in both modes at SS and at FF, so the views' transition limit closed release-6's miss behind the bank ports (218 pins at SS, up to 1,287.9 ps).

The skew over both levels fails at SS.
The tree stage printed:

.. code-block:: text

   clock: clk bank pins at 284.8 ps, top registers at 528.6 ps, gap to the bank registers 26.0 ps
   clock: clk 1 delay buffers ahead of the registers, 35.5 ps
   clock: clk at slow, 8 bank pins 278.8 to 280.6 ps, 12893 top registers 549.0 to 590.7 ps (mean 565.9), bank mean register by the 270 ps setting 548.7 to 550.5 ps

Release-6 printed a gap of 3.0 ps and added no buffer, and its top registers' mean (553.7 ps) met the banks' (554.1 to 555.9 ps).
Here the single delay buffer overshot the 26.0 ps gap by 9.5 ps on the placement's wires, and the top's registers end 16 ps after the banks' mean at the tree stage.
When routed, the top's registers' mean late arrival at SS is 532.4 ps (release-6: 512.2 ps) and the latest 574.2 ps (554.0 ps), while the earliest sink is still an SRAM write-data register of a bank (468.2 ps), so the skew grows from 84.8 to 106.0 ps.
The gap changed because the views' transition limit changed the top's placement and so the tree that the stage balances; trial top-grt-7 printed the same tree stage, whose lines were not read before this run.
A fix needs the delay ahead of the top's tree set to a finer step than one buffer, or no buffer where the gap is below about half a step; it has not been written or run.

The sign-off command was also run with ``--release`` at both levels on this run's outputs, each with its own output folder and from the run's clone (whose pending list holds only a project row): the bank's at 3 workers from 05:39 to 06:05, the top's at 4 workers from 08:09 to 09:32, beside the make target.

.. code-block:: text

   SIGNOFF PASS hju_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hju_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is not declared, since the skew over both levels fails.

release-8: ``make signoff`` on commit 3ed39f7
---------------------------------------------

A fresh clone of commit 3ed39f7 beside the lock folder, with an empty build folder, run as ``make signoff`` from 10:19 UTC on 2026-12-26.
Against release-7 it changes only the top's tree stage, which takes the core clock's gap between the middles of both levels' spans (commit 3ed39f7, run record *Balancing the top on the middle of both levels' spans* in ``runs/closure.rst``).
Trial top-grt-8 (12 threads, at a lower priority) shared the machine until 10:57, the bank's sign-off with ``--release`` (3 workers) from 11:31 to 12:00, and the top's sign-off with ``--release`` (4 workers) and ``make handoff`` from 14:24.
Stage times: bank GDS at 11:22; top placement at 11:31, tree at 11:45, global route at 12:08, detailed route 63.6 min and repair stage 65.6 min at 12 threads, top GDS at 14:20 (4 h 1 min from the start), the top's verdict at 15:33 (5 h 14 min).
The bank's final database, netlist and views equal release-7's to the byte, and its GDS and SPEF differ only in their date stamps.
The top's placement equals release-7's and its tree and global-route databases equal those of trial top-grt-8, byte for byte.
Hold buffers in the top: 7,406 (tree), 1,642 (global route) and 154 (repair stage), 9,202 in all (release-7: 10,255).

The tree stage printed:

.. code-block:: text

   clock: clk bank pins at 284.8 ps, bank sinks 490.5 to 577.4 ps by the routed bank's span, top registers 512.5 to 554.5 ps (mean 528.6), gap between the middles 0.4 ps
   clock: clk 0 delay buffers ahead of the registers, 0.0 ps

and the final stage, on the routed top's extraction:

.. code-block:: text

   clock: clk at slow, 8 bank pins 246.9 to 252.2 ps, 12893 top registers 468.5 to 535.7 ps (mean 496.9), bank mean register by the 270 ps setting 516.8 to 522.1 ps, bank registers and SRAMs by the routed bank's span 452.6 to 544.8 ps

The top's repair stage, as printed:

.. code-block:: text

   eco: routed, slow: setup -30.5 ps (TNS -1671.7 ps), hold -16.7 ps
   eco: routed, fast: setup 221.9 ps (TNS 0.0 ps), hold -26.6 ps
   eco: routed, 10 pins over the slew limit, 0 over the capacitance limit
   eco: 11 drivers swapped to SLVT for slew
   eco: 11 nets near the slew limit planned again on the heavier wire load
   eco: 103 cells swapped to SLVT for setup
   eco: after hold repair, slow: setup 5.0 ps (TNS 0.0 ps), hold 15.1 ps
   eco: after hold repair, fast: setup 211.3 ps (TNS 0.0 ps), hold 7.1 ps
   eco: 185 cells more (185 added), 0 resized, 382 nets to route again
   eco: 0 router violations
   eco: after final swaps, slow: setup 5.2 ps (TNS 0.0 ps), hold 15.1 ps
   eco: after final swaps, fast: setup 211.1 ps (TNS 0.0 ps), hold 4.7 ps
   eco: after final swaps, 0 pins over the slew limit, 0 over the capacitance limit
   eco: after final swaps, clock pin slew at most 41.4 ps, 0 pins over 60 ps

Both levels' verdicts, as printed:

.. code-block:: text

   SIGNOFF PASS hju_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hju_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From the top's sign-off: setup +5.2 ps at SS, +143.3 ps at TT and +210.6 ps at FF in func, +839.7, +889.3 and +916.6 ps in shift; hold +15.1 ps at SS, +14.1 ps at TT and +4.7 ps at FF in both modes; worst slew 309.6 ps at SS (``_58587_/A2``), 295.1 ps at TT and 297.8 ps at FF against 320 ps, in both modes; worst capacitance 9.20 fF; clock-pin slew 37.4 ps at TT; sign-off's clock latency 464.2 ps at SS and 293.5 ps at FF; IR drop VDD 1.64%, VSS 1.56%; DRC 0 (244,407 markers in rules that stock blocks break too); LVS pass; power 322.7 mW; die 198,619 um2; 65,525 placed cells and 10,214.1 um2 of cell area.
The bank's figures equal release-7's: setup +5.9, +94.8 and +137.5 ps in func, +814.5, +878.0 and +913.8 ps in shift; hold +21.6, +15.9 and +6.3 ps; IR drop 0.69%; DRC 0; LVS pass; 35.7 mW.
Every latency run printed 11 cycles for each of the eight banks: 18 runs over both levels, the bench on the RTL and the gate simulations of the synthesized and final netlists from four starts each.

Project checks of the run's commit, run by the make target after the verdicts:

.. code-block:: text

   XCHECK PASS
   VT_SHARE PASS: SLVT on 1.2% of the logic cells of hju_bank, limit 25%
   VT_SHARE PASS: SLVT on 1.6% of the logic cells of hju_top, limit 25%
   OUTLINE PASS
   clock_insertion: earliest 468.5 ps at out1_data[72]$_DFF_P_/CLK
   clock_insertion: latest 539.7 ps at u_bank4/u_result_queue.entry[511]$_DFF_P_/CLK
   CLOCK_INSERTION PASS: insertion 539.7 ps, skew 71.1 ps at SS (flat)
   clock_insertion: earliest 289.3 ps at g_landing[4].u_landing.read_select[2]$_SDFF_PN0_/CLK
   clock_insertion: latest 358.5 ps at g_landing[2].u_landing.landing_data[22]$_DFF_P_/CLK
   CLOCK_INSERTION PASS: insertion 358.5 ps, skew 69.2 ps at FF (flat)
   flat_timing: no pin over its slew limit, ok
   FLAT_TIMING PASS: worst setup 288.2 ps, worst hold 60.7 ps at SS, mode func (flat)
   flat_timing: no pin over its slew limit, ok
   FLAT_TIMING PASS: worst setup 580.2 ps, worst hold 13.9 ps at FF, mode func (flat)
   flat_timing: no pin over its slew limit, ok
   FLAT_TIMING PASS: worst setup 5049.6 ps, worst hold 60.7 ps at SS, mode shift (flat)
   flat_timing: no pin over its slew limit, ok
   FLAT_TIMING PASS: worst setup 5404.0 ps, worst hold 13.9 ps at FF, mode shift (flat)
   SCAN_SHIFT PASS: 3 chains of hju_bank shift every one of 5702 scan flops
   SCAN_SHIFT PASS: 17 chains of hju_top shift every one of 58689 scan flops

Every flat slew line reads no pin over its limit, in both modes at SS and at FF.
``build/signoff.status`` read ``hju_bank: PASS`` and ``hju_top: PASS`` and named no failed part; the make target ended at 16:11 (5 h 52 min).

The skew over both levels passes at both corners.
At SS its ends now lie one in each level: a result lane register of the top (``out1_data[72]``) is the earliest sink and a result queue register of ``u_bank4`` the latest, where release-7 read 468.2 ps at a bank's SRAM write-data register and 574.2 ps at a landing register of the top.
The routed top's registers lie between 468.5 and 535.7 ps at SS (mean 496.9 ps) in the flow's final clock report, inside the banks' span by the routed bank's report (452.6 to 544.8 ps), as the tree stage set them.
The paths into the banks lose the banks' lead as hold margin: the request group's flat hold at FF is +13.9 ps on ``u_bank5`` (release-7: +34.9 ps), still above the bank's own +11.7 ps, while the result group's is +20.7 ps (``u_bank2``).

The sign-off command was also run with ``--release`` at both levels on this run's outputs, each with its own output folder and from the run's clone: the bank's at 3 workers from 11:31 to 12:00, the top's at 4 workers from 14:24 to 15:49, beside the make target.

.. code-block:: text

   SIGNOFF PASS hju_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hju_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` and ``make handoff-readback`` ran on this run's build after the top's GDS (hand-off record handoff-4 in ``runs/handoff.rst``).
This run backs release 1.0.
