run,rtl_commit,level,stage,corner,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,record
bank-place-1,5054c32,hju_bank,global placement,SS,-255.7,,,,,2849,bank-placement.rst
bank-place-2,1c0e11e,hju_bank,global placement,SS,-28.0,-290.4,,0,,,bank-placement.rst
bank-place-3,7438b57,hju_bank,global placement,SS,-18.4,-33.7,,0,,3052,bank-placement.rst
top-place-1,783bb77,hju_top,global placement,SS,-163.4,-260496,,0,,,top-placement.rst
top-place-2,2619a66,hju_top,global placement,SS,-121.2,-230000,,0,,7423,top-placement.rst
top-place-3,cedec98,hju_top,global placement,SS,-57.6,-1377,,0,,,top-placement.rst
top-place-4,661c55c,hju_top,global placement,SS,-15.4,-70,,0,,,top-placement.rst
bank-route-1,52c04df,hju_bank,detailed route (extracted),SS setup / FF hold,-12.9,,-2.9,0,0,,bank-route.rst
bank-place-4,18bd4ad,hju_bank,global placement,SS,1.5,0.0,,0,,3170,bank-placement.rst
top-place-5,b612a9a,hju_top,global placement,SS,-11.1,-50,,0,,7430,top-placement.rst
bank-signoff-1,52c04df,hju_bank,full sign-off run,SS setup / FF hold,-12.9,-14.3,-2.9,0,0,4059,bank-route.rst
bank-cts-2,d88a31a,hju_bank,clock tree,SS setup / FF hold,0.2,0.0,11.6,,,,bank-route.rst
bank-grt-2,d88a31a,hju_bank,global route,SS setup / FF hold,-1.4,-1.6,12.0,0,,,bank-route.rst
bank-route-2,d88a31a,hju_bank,detailed route (extracted),SS setup / FF hold,9.3,0.0,7.3,0,,,bank-route.rst
bank-signoff-2,d88a31a,hju_bank,full sign-off run,SS setup / FF hold,9.3,0.0,7.3,0,0,4386,bank-route.rst
bank-signoff-4,038532d,hju_bank,full sign-off run after the SLVT swap,SS setup / FF hold,9.3,0.0,7.3,0,0,4386,bank-route.rst
top-cts-1,68779dc,hju_top,clock tree,SS setup / FF hold,-30.9,,-28.0,,,,top-route.rst
top-grt-1,68779dc,hju_top,global route,SS setup / FF hold,-41.5,-5496.5,9.5,0,,,top-route.rst
top-route-1,68779dc,hju_top,detailed route (flow extraction),SS setup / FF hold,-43.3,-3120.7,-3.4,0,,,top-route.rst
top-signoff-1,68779dc,hju_top,first full sign-off run (FAIL),SS setup / TT hold,-43.2,-3030,-0.8,0,0,10650,top-signoff.rst
top-grt-2,6d730aa,hju_top,global route with the kept register copies and the new grid (3 threads),SS setup / FF hold,-44.5,-141.5,10.8,0,,,top-route.rst
release-1,42d2121,both,make signoff from a clean checkout (bank PASS; top OPEN),SS setup / TT hold,-43.2,-3030,-0.8,0,0,10650,release.rst
bank-grt-sram-1,81e40f4,hju_bank,global route trial with the SRAM clocks placed at the slow corner (6 threads),SS setup / FF hold,-2.11,-2.11,11.57,0,,,bank-route.rst
bank-route-sram-1,81e40f4,hju_bank,routed bank with the SRAM clocks placed at the slow corner; signoff run (FAIL: hold at FF),SS setup / FF hold,2.7,0,-7.4,0,0,4415,bank-route.rst
bank-route-sram-2,99d0b57,hju_bank,routed bank with the SRAM clocks placed at the slow corner and the SRAM hold uncertainty; signoff slack and clocks only,SS setup / FF hold,-0.8,-0.8,5.1,0,,,bank-route.rst
release-2,1f9766a,both,make signoff from a clean checkout beside the lock (bank PASS; top FAIL on two stale pending rows; own checks run on its outputs),SS setup / FF hold,-45.9,-1293,-8.8,0,0,10982,release.rst
handoff-1,1f9766a,both,make handoff on the routed outputs of release-2: top views at SS TT FF (2 threads) and the hand-off folder,SS setup / FF hold,-45.9,,-8.8,,,,handoff.rst
top-place-scan-0,7d1021b,hju_top,global placement (4 threads) with the old scan order,SS,-109.2,-820.8,,0,,,top-scan.rst
top-place-scan-1,55c5486,hju_top,global placement (4 threads) with the chains leaving the banks,SS,-34.6,-282.1,,0,,,top-scan.rst
release-2-flat,1f9766a,both,flat timing over both levels of release-2 with all seven bank port groups (checks of 693a6a0; func fails on the scan group) and the bench on both final netlists together,SS setup / FF hold,-38.2,,3.5,,,,flat-release-2.rst
bank-cts-gate,0e28cea,hju_bank,clock tree with chains kept by clock gate and the bank's units balanced (6 threads; killed in routing),SS setup / FF hold,,,,,,,closure.rst
top-cts-gate,0e28cea,hju_top,clock tree with chains kept by clock gate and the request offset (4 threads) on the bank of bank-route-sram-2,SS setup / FF hold,-59.9,-234.9,11.9,,,,closure.rst
top-grt-gate,dca34b0,hju_top,global route with the new chain order (4 threads) on the bank of bank-route-sram-2,SS setup / FF hold,-8.8,-157.3,11.8,0,,10473,closure.rst
bank-route-gate,9c5948c,hju_bank,routed bank with balanced units and measured SRAM taps (6 threads); signoff without GDS (slack fails by 0.14 ps),SS setup / FF hold,-0.14,-0.14,9.7,0,,4169,closure.rst
top-cts-trim,2917792,hju_top,clock tree (3 threads) with the delay buffer taken out above split groups,TT clock-pin slew,-0.13,-0.15,11.9,,,,closure.rst
bank-route-lead0,83822db,hju_bank,routed bank with the SRAM clocks aimed at the registers' mean (6 threads); signoff parasitics slack clocks electrical lvs,SS setup / FF hold,-1.9,-3.2,6.3,0,,,closure.rst
bank-eco-1,1e17b14,hju_bank,repair stage on the routed bank of run bank-route-sram-2 (6 threads); signoff slack clocks electrical (PASS),SS setup / FF hold,8.5,0,5.2,,,,bank-route.rst
top-eco-1,1e17b14,hju_top,repair stage on the routed top of release-2 (6 threads); signoff slack clocks electrical (slack passes but for stale pending rows; 1 slew pin; clock-pin slew open),SS setup / FF hold,5.8,0,4.2,,,,top-route.rst
top-grt-trim,2917792,hju_top,global route (6 threads; 23 minutes; 805 hold buffers) of the tree of run top-cts-trim on the bank of bank-route-sram-2,SS setup / FF hold,-1.0,-4.0,12.0,0,,,closure.rst
release-3,cadc46e,both,make signoff from a clean checkout beside the lock (bank fails only on its stale pending row; top FAIL on crossings and hold at FF with clocks and electrical open; skew over both levels 108.4 ps; flat timing passes),SS setup / FF hold,6.4,0,-3.4,0,0,10005,release.rst
handoff-2,cadc46e,both,make handoff in the clone of release-3 after its make signoff (top views at SS TT FF at 2 threads; 21 files; not read back),SS setup / FF hold,6.4,,-3.4,,,,handoff.rst
top-eco-2,8c9e58a,hju_top,repair stage of 8c9e58a on the routed top of release-3 (4 threads; stage's own extraction; no sign-off): clock pins at most 55.1 ps at SS; 15 slew pins,SS setup / FF hold,5.6,0,-8.6,,0,,closure.rst
top-grt-offset10,bd090fe,hju_top,tree and global route of release-3's placed top with the request offset at 10 ps (3 threads; trial before the commit; 6084 and 913 hold buffers; latest register 594.0 ps against 614.5 ps),SS setup / FF hold,-0.93,-0.93,12.0,0,,,closure.rst
top-eco-3,bd090fe,hju_top,repair stage on the routed top of release-3 with one slew re-plan pass on the estimate only (4 threads; trial before the commit; stage's own extraction): 62 slew pins on three select nets; flat skew 104.9 ps at SS with the 30 ps offset,SS setup / FF hold,5.4,0,-0.8,,0,,closure.rst
top-eco-4,bd090fe,hju_top,repair stage of bd090fe on the routed top of release-3 (4 threads; stage's own extraction; no sign-off): 0 slew pins; clock pins at most 50.3 ps at SS; 1194 nets routed again,SS setup / FF hold,5.7,0,-0.2,,0,,closure.rst
release-4,6d40cea,both,make signoff from a clean checkout beside the lock (bank SIGNOFF PASS; top FAIL on hold at FF and 13 slew pins with its clock-pin row made stale; skew over both levels 114.2 ps; flat hold at FF -12.7 ps on bank 2),SS setup / FF hold,5.9,0,-2.9,0,0,10145,release.rst
top-eco-5,e11d4db,hju_top,last step of the repair stage with the hold swap to a slower threshold on top-eco-4's routed result (3 threads; stage's own extraction; no sign-off): 2 cells swapped; 0 slew pins,SS setup / FF hold,5.7,0,3.1,,0,,closure.rst
top-cts-hold25,a9dc2f6,hju_top,tree and global route of release-4's placed top with 25 ps of hold uncertainty behind the bank outputs and the request offset at 10 ps (8 threads; trial; hold buffers 8327 and 1104),SS setup / FF hold,-1.51,,11.44,,,,closure.rst
top-cts-lag25,8ca24c0,hju_top,tree stage (8 threads) and global route (3 threads) of release-4's placed top with the banks' clock lag of 25 ps (trial; bank pins 314.3 to 315.9 ps at SS; hold buffers 7437 and 944),SS setup / FF hold,-0.59,,12.00,,,,closure.rst
release-5,89ee81d,both,make signoff from a clean checkout beside the lock (bank SIGNOFF PASS; top FAIL on slew at FF only: 10 pins on one 72-load select net up to 325.7 ps; skew over both levels 85.3 ps; flat timing passes; 9243 hold buffers),SS setup / FF hold,5.1,0,6.2,0,0,10209,release.rst
top-eco-6,b4d9c1a,hju_top,repair stage with the load split on release-5's routed top and extraction (12 threads; trial; no sign-off): net12165 split 36/36; worst pin at FF 69.3 ps (release-5 325.7 ps); 0 slew pins; 15 setup swaps; 0 hold swaps,SS setup / FF hold,5.2,0,6.4,,0,,closure.rst
flat-release-5-slew,0b7223a,both,flat timing with the slew section on release-5's outputs (func): 198 cells behind bank ports over 320 ps at FF (worst 1106.0 ps) and 218 at SS (worst 1290.5 ps); setup and hold pass,SS setup / FF hold,176.1,,15.9,,,,closure.rst
top-grt-7,6712f1c,hju_top,placement tree stage and global route of release-5's floorplan with the bank views' transition limit (4 threads; trial; hold buffers 8508 and 1587),SS setup / FF hold,-1.01,,10.72,0,,,closure.rst
release-6,b4d9c1a,both,make signoff from a clean checkout beside the lock (bank SIGNOFF PASS; top FAIL only on its stale pending slew row and SIGNOFF PASS when run again on the same build at 962e197 with the row removed: every slew item passes; worst 298.7 ps at SS; skew over both levels 84.8 ps; project checks of the commit pass; flat slew check of 0b7223a fails: 188 pins at FF and 218 at SS behind bank ports),SS setup / FF hold,5.2,0,6.4,0,0,10210,release.rst
release-7,37c9167,both,make signoff from a clean checkout beside the lock (both levels SIGNOFF PASS in the same run and with --release; flat timing passes in both modes with no pin over its slew limit; scan shift xcheck vt-share outline pass; skew over both levels fails at SS: 106.0 ps from one 35.5 ps delay buffer ahead of the top tree for a 26.0 ps gap; hold buffers 8508 1587 160),SS setup / FF hold,5.2,0,4.5,0,0,10289,release.rst
top-grt-8,3ed39f7,hju_top,tree stage and global route of release-7's placed top with the core clock balanced on the middle of both levels' spans (12 threads; trial): gap 0.4 ps and no delay buffer (release-7: 26.0 ps and one buffer of 35.5 ps); top registers 525.8 to 579.6 ps inside the banks' 488.7 to 585.8 ps at global route; hold buffers 7406 and 1642,SS setup / FF hold,-1.34,,10.24,0,,,closure.rst
release-8,3ed39f7,both,make signoff from a clean checkout beside the lock (both levels SIGNOFF PASS in the same run and with --release; every project check passes: skew over both levels 71.1 ps at SS and 69.2 ps at FF; flat timing in both modes with no pin over its slew limit; scan shift xcheck vt-share outline; hold buffers 7406 1642 154),SS setup / FF hold,5.2,0,4.7,0,0,10214,release.rst
flat-8,3ed39f7,both,flat timing and clock insertion checks of commit a1d9ede on release-8's outputs (every register and SRAM path of both levels passes within 0.3 ps of each level's sign-off; port groups as in release-8; mean arrival at the top's registers 496.9 ps at SS and 313.7 ps at FF),SS setup / FF hold,5.2,,4.7,,,,flat-release-8.rst
views-8,3ed39f7,hju_top,the top's view sessions of commit a1d9ede on release-8's routed top (views byte-equal to release-8's; lane margins west inputs setup 10.2 ps at SS and hold 14.9 ps at FF; east inputs 16.8 and 23.3 ps),SS setup / FF hold,5.2,,4.7,,,,flat-release-8.rst
spares-place-1,6dd03c2,both,global placement with spares and revision pairs (bank 27 clusters 351 cells farthest 17.0 um; top 58 clusters 754 cells farthest 35.2 um; equiv and rtl pass on both placed levels; placed utilization bank 56.8 to 57.1%),SS setup,-60.56,-237.7,,,,,release-1.1-trials.rst
eco-trial-1,6dd03c2,hju_bank,metal-only ECO stage on a bank without spares moving REVISION 0x11 to 0x12 (4 nets; route 680.7 s; frozen base_layers placement pins outline pass; sign-off passes but for record),SS setup / FF hold,8.9,0,8.8,,0,4199.9,release-1.1-trials.rst
bank-spares-1,89174c7,hju_bank,bank with spares and revision pairs from placement to GDS and sign-off (27 passed; DRC and LVS run again on the streamed GDS; hold buffers 3016; power 35.7 mW),SS setup / FF hold,5.0,0,6.1,0,,4232.4,release-1.1-trials.rst
bank-rehearsal-trial-1,099d09f,hju_bank,metal-only rehearsal patch on bank-spares-1 (REVISION 0x12 and a spare buffer in a ring_clk net; 7 nets; route 660.7 s; no other wire moved; sign-off 29 passed with frozen and goals; record row not yet written),SS setup / FF hold,5.0,0,6.1,0,0,4232.4,release-1.1-trials.rst
top-spares-1,89174c7,hju_top,tree stage of the top with spares on bank-spares-1's views (top registers 565.5 to 607.7 ps mean 579.0 against release-8's 512.5 to 554.5; with the spare flops' clocks off 496.4 to 549.3; the two clusters at the south edge taken out next),SS setup / FF hold,,,,,,,release-1.1-trials.rst
top-spares-2,2f191b3,hju_top,tree stage of the top with the spares on the spine and channel mouths only (60 clusters 780 cells farthest 26.5 um; top registers 523.1 to 562.7 ps mean 542.4; bank sinks 509.3 to 596.4 ps; gap 9.9 ps and no delay buffer),SS setup / FF hold,,,,,,,release-1.1-trials.rst
lost-join-before,218efd7,hju_top,bench with the lost-join section of the resets case on the RTL before the mend (14 of 16; both resets runs fail as the rest of join 63 opens as join 17),,,,,,,,lost-join.rst
lost-join-after,1a4f72c,hju_top,"bench, coverage and mutants with the lost-join section on the mended RTL (bench 16 of 16 at both levels; coverage 3 of 3; top mutants 30 of 30 and 20 of 20, none drawn in the new lane tracking)",,,,,,,,lost-join.rst
release-9-bank,1a4f72c,hju_bank,"make signoff on a clean checkout, the bank to GDS and sign-off with --record (SIGNOFF PASS, 28 passed; detailed route 5,426 s at 6 threads; hold buffers 3,016; 35.7 mW); the top not finished in the session",SS setup / FF hold,5.0,0,6.1,0,0,4232.4,release.rst
bank-rehearsal-1,1a4f72c,hju_bank,"metal-only rehearsal on release-9's bank (REVISION 0x12 and a spare buffer ahead of INJECT_CTRL bit 1; 7 nets; route 1,394.5 s; no other wire moved; SIGNOFF PASS 29 passed with frozen 4 of 4 and goals 5 of 5, --record)",SS setup / FF hold,5.0,0,6.1,0,0,4232.4,rehearsals.rst
lane-mutants-1,05dec29,hju_top,"bench on 12 hand mutants of the lane tracking (8 fail, 4 pass, and the 4 pass again with the DROPPED check of 223ca2a: three had no input in any case, one equivalent)",,,,,,,,lost-join.rst
lane-mutants-2,7c121ef,hju_top,"bench on the same 12 hand mutants with the three new sections of the resets case (11 fail, the equivalent one passes)",,,,,,,,lost-join.rst
release-9-top,cc1f262,hju_top,"make signoff on clean checkouts, the top to GDS and views (detailed route 8,223 s at 12 threads, 0 violations; repair stage 4,649 s, 165 cells added; flow figures on its own extraction); signoff --only timing passed its 8 checks, setup +5.0 ps and hold +5.4 ps (no sign-off, not recorded); the top's sign-off still to come",SS setup / FF hold,5.0,0,5.4,0,0,,release.rst
release-9,cc1f262,hju_top,"make signoff on a clean checkout of commit 951bdc5 with release-9's build: both levels SIGNOFF PASS (bank 28, top 29 passed) and every project check; the top's --release 30 passed with the record compared",SS setup / FF hold,5.0,0,5.4,0,0,10177.4,release.rst
release-10-top,cf1fcbb,hju_top,"make top-gds top-routed-views from a fresh clone of commit cf1fcbb (detailed route 9,281 s at 12 threads, 0 violations; repair stage with 186 cells added; flow figures on its own extraction); hold and slew missed at the end of the repair stage, no sign-off",SS setup / FF hold,5.3,0,-1.7,0,0,,release.rst
release-11-flow,6e98fbb,both,"both levels from an empty build folder to GDS and views on a new machine (bank detailed route 2,767 s at 6 threads, repair stage one round with 0 misses; top detailed route 3,963 s at 12 threads, 0 violations, repair stage 2,192 s one round with 0 misses, 163 cells added, clock pins at most 39.2 ps; flow figures on the top's own extraction); sign-off running",SS setup / FF hold,5.2,0,5.9,0,0,,release.rst
release-11,6e98fbb,both,"make signoff on the build of release-11-flow with the lock compared: both levels SIGNOFF PASS (bank 28 passed with release-9's figures; top 29 passed, worst slew 311.5 ps at FF with 0 pins over, hold at FF +5.9 ps in both modes, clock-pin slew 35.1 ps at TT); project checks running",SS setup / FF hold,5.2,0,5.9,0,0,10197.1,release.rst
release-11-checks,6e98fbb,both,"project checks of release-11's make signoff: all pass (skew over both levels 70.3 ps at SS and 74.6 ps at FF; flat timing in both modes at SS and FF, worst flat hold 3.3 ps at FF inside a bank; scan shift 17 chains 58996 flops and 3 chains 5729; xcheck vt-share outline revision-ties); target exit 0 after 2 h 44 min",SS setup / FF hold,5.2,0,5.9,0,0,10197.1,release.rst
