Closure of the sign-off misses
==============================

This record follows each class of miss that release-2 (``make signoff`` on commit 1f9766a) left at the top and over both levels: the tool's own lines, the cause that was read, the fix, and the figures before and after.
Unless a table says otherwise, the trials ran at 4 threads from the stage named, on the routed bank of run bank-route-sram-2 (commit 99d0b57) for the top.

Hold buffers
------------

Release-2's tree stage inserted 13,199 hold buffers into the top, and its global route 7,380 more, for 13,073 registers.
The bank's tree stage inserted 6,465 for 5,702 flops (run bank-route-sram-2).

.. code-block:: text

   [INFO RSZ-0046] Found 12845 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13199 hold buffers.

The endpoints were classified on release-2's built tree before repair (``4_1_tree.odb``), with the fast corner alone loaded, the functional constraints, clocks propagated and placement parasitics.
Each path below the 12 ps repair margin was sorted by its endpoint pin and by the clock nets of its launch and capture flops.

.. list-table::
   :header-rows: 1

   * - Endpoint pin
     - Launch and capture clocks
     - Endpoints
   * - SI
     - flops under two different clock gates
     - 6,902
   * - D
     - launched from a port or a bank pin
     - 2,378
   * - D
     - flops under two different clock gates
     - 103
   * - SI
     - ungated flops on two leaf nets
     - 71
   * - D
     - ungated flops on two leaf nets
     - 2

The scan inputs are timed in the functional mode as well, since the scan flop's hold check on SI has no condition on SE.
In the shift mode OpenSTA passes no clock through a clock gate whose SE is held at 1, so the flow's shift-mode repair sees only the ungated flops (75 endpoints) and the functional repair carries the rest.
A typical scan link, from ``g_landing[0].u_landing.g_entry[1].data[49]`` to ``landing_data[48]``, left the common path at ``clkbuf_0_clk`` (78 ps at FF): the launch clock then passed six balancing buffers and its own gate, the capture clock another leaf and gate, and the link missed hold by 37.4 ps with 10.8 ps of reconvergence credit.
The tree's depth alone is not the cause: 73% of the repaired endpoints are scan links that the stitch had laid between flops of different gates, because it ordered the chains by location only.

The stitch now keeps the flops of one clock gate together along each chain, in the order of their mean place on the walk (commit 21458af), so that a link between gates occurs only once per gate and chain.
The tree itself is unchanged: about 16 cells and 500 ps at SS from the clock pin to a top register, with the common path ending at the first or second level (78 to 118 ps at FF).

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Before
     - After
   * - top: endpoints below the hold margin
     - 12,845 (release-2)
     - 5,634 (top-cts-gate)
   * - top: hold buffers of the tree stage
     - 13,199 (release-2)
     - 6,077 (top-cts-gate)
   * - bank: endpoints below the hold margin
     - 4,563 (bank-route-sram-2)
     - 1,422 (bank-cts-gate)
   * - bank: hold buffers of the tree stage
     - 6,465 (bank-route-sram-2)
     - 2,337 (bank-cts-gate)

Run top-cts-gate is ``make -o bank-routed-views top-cts top_threads=4`` on commit 0e28cea, run bank-cts-gate ``make bank-cts`` on the same commit (6 threads).
Run top-grt-gate took the top of commit dca34b0 (the new chain order as well) from placement through global route at 4 threads on the same bank, and run bank-route-gate the bank of commit 9c5948c through routing at 6 threads.

.. list-table::
   :header-rows: 1

   * - Tree and global route
     - Release-2 (12 threads)
     - top-grt-gate (4 threads)
   * - hold buffers of the tree stage
     - 13,199 and 42
     - 6,112
   * - hold buffers of global route, and delay cells of the mending rounds
     - 7,380
     - 437 and 0
   * - tree stage time
     - 1,254 s
     - 1,258 s
   * - global route time
     - 4,695 s
     - 2,387 s
   * - cell area after global route
     - 10,981.7 um2 (final)
     - 10,472.6 um2

The bank of run bank-route-gate took 2,337 hold buffers in its tree stage and 103 in global route (6,465 and 125 in bank-route-sram-2).
The data pins fed from the input ports stay: the ports' minimum input delay is 0 from the mean register arrival, and the lane registers that capture them arrive up to 58 ps later at FF.

Top setup at SS
---------------

Release-2 missed setup at SS by 45.9 ps on 117 of 27,483 endpoints, all from the lane windows into the request registers.
Its worst path, as sign-off printed it (abridged):

.. code-block:: text

   Startpoint: g_lane[2].u_window.g_slot[0].bank[2]$_DFF_P_
   Endpoint: req_data[1046]$_DFF_P_
     0.5377 ^ g_lane[2].u_window.g_slot[0].bank[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.8827 ^ _63246_/Y (NAND2x1_ASAP7_75t_L)
     0.9336 ^ place12231/Y (BUFx3_ASAP7_75t_L)      13 loads
     1.0216 ^ place12228/Y (BUFx3_ASAP7_75t_SL)     24 loads
     1.1120 ^ place12226/Y (BUFx5_ASAP7_75t_L)      32 loads
     1.2564 ^ place12225/Y (BUFx3_ASAP7_75t_L)      17 loads
     1.4667 v req_data[1046]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1.4537 ^ req_data[1046]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0210    clock reconvergence pessimism
    -0.0459    slack (VIOLATED)

Of the 929 ps from clock to D, the arbitration (bank decode, credit, rotating priority and the one-hot select) takes 345 ps in seven gates, the select's fan-out to the 146 AND-OR inputs of one bank takes 374 ps in a chain of four small buffers that global placement's repair left, and the AND-OR tree with the register's input wire takes 210 ps.
The cells and the window lie within 100 um of the request registers, so the flight that the bank's budget assumes (a request register at the crossbar, 450 um of wire to the bank inside the 700 ps outside the bank) is not in this cycle.
The capture clock arrived 84 ps ahead of the launch clock: 34 ps of nominal skew between the two balancing units, and 50 ps of derate on the 370 ps of clock path that the two do not share, of which 21 ps comes back as reconvergence credit.
Flat timing over both levels gives the request group of every bank at least +218.8 ps of setup at SS in release-2.

The request registers' clock gates now take one delay step (30 ps) after the balancing target (setting ``clock_unit_offsets``, commit 0e28cea), which moves the slack from the window cycle into the request register's path to the bank pin.
At the tree stage neither run shows the miss: after the stage's repair, release-2 and run top-cts-gate both leave only the bank-to-``scan_out`` port paths below zero (4 endpoints, -30.9 ps, and 5 endpoints, -59.9 ps), which the new chain order removes (below).
The window paths fail once global routing gives the select nets their real length, so the offset is judged at global route.

Skew and insertion over both levels
-----------------------------------

``checks/clock_insertion.tcl`` takes the late arrival of ``clk`` at every register and SRAM clock pin of the flat design.
On release-2 it read 178.4 ps of skew at SS and 113.5 ps at FF, and on the bank of run bank-route-sram-2 with release-2's top 128.0 ps and 80.4 ps:

.. code-block:: text

   clock_insertion: earliest 424.8 ps at u_bank1/g_sram[3].u_sram.u_macro/clk
   clock_insertion: latest 552.9 ps at a top register

The bank alone used most of the limit.
Its routed registers spread from 198.5 to 278.7 ps at SS (final clock report of bank-route-sram-2), because the tree builder balances gated branches only coarsely and the bank, unlike the top, had no balancing of its own: the mean arrivals of its 61 units lay between 251.8 ps (``u_build_words``) and 295.0 ps.
Its SRAM clocks were aimed 50 ps ahead of the registers' mean, and a single correction move left them between 174.7 and 218.8 ps.
The top's registers spread over 55 ps (497.5 to 552.9 ps) and arrived about 20 ps after the bank's registers once routed, since the top balanced itself against a bank latency of 269 ps from the settings while the routed bank's mean was 263.8 ps.

Three changes followed (commits 0e28cea, dca34b0 and 9c5948c):

- the bank balances its units as the top does, so its unit means after the tree stage lie between 275.1 and 299.8 ps;
- the SRAM clocks are aimed 25 ps ahead of the registers' mean, and each SRAM that misses the target by more than 10 ps tries the eight taps that its measured delay calls for, each measured where it stands (after the tree stage the SRAM clock pins lie between 256.7 and 265.6 ps against a target of 260.0 ps, where the single move had left them between 214.0 and 241.5 ps);
- the top takes the bank's latency from the routed bank's final clock report, which now gives the registers' mean late arrival.

Global route of run top-grt-gate, after its repair:

.. code-block:: text

       final |       1 |     285 |      103 |      0 |    52 |    +0.0% |    0.021 |    -2114.0 |        0.0 |      0 | g_lane\[3\].u_hash.stage_folded\[17\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 437 hold buffers.
   worst slack max -8.81
   worst slack min 11.80
   tns max -157.27

The setup repair left no endpoint below zero, and the legalization and incremental route after the hold repair took 8.8 ps back (TNS -157.3 ps); release-2 stood at -44.5 ps at the same point, with its misses on the request registers.
The request registers arrive 30 ps late as intended: the top's registers spread from 551.2 to 618.6 ps at SS on the global-route estimate (mean 576.5 ps), where release-2's spread from 556.9 to 609.6 ps; release-2's routed registers then came out 58.5 ps earlier on average (497.5 to 552.9 ps).

The routed bank of run bank-route-gate (commit 9c5948c) gives its registers a mean late arrival of 271.0 ps at SS, and sign-off's parasitics of that bank were read with release-2's routed top by ``checks/clock_insertion.tcl`` (``TOP_OUT`` release-2, ``BANK_OUT`` the bank's own sign-off folder):

.. code-block:: text

   clock_insertion: earliest 455.5 ps at u_bank1/g_sram[3].u_sram.u_macro/clk
   clock_insertion: latest 552.9 ps at g_lane[3].u_hash.hashed_row[37]$_DFF_P_/CLK
   clock_insertion: latest at an SRAM 489.1 ps
   CLOCK_INSERTION PASS: insertion 552.9 ps, skew 97.4 ps at SS (flat)
   CLOCK_INSERTION PASS: insertion 355.4 ps, skew 62.4 ps at FF (flat)

.. list-table::
   :header-rows: 1

   * - Skew over both levels
     - SS
     - FF
   * - release-2 (both levels of 1f9766a)
     - 178.4 ps
     - 113.5 ps
   * - bank-route-sram-2 with release-2's top
     - 128.0 ps
     - 80.4 ps
   * - bank-route-gate with release-2's top
     - 97.4 ps
     - 62.4 ps
   * - bank-route-lead0 with release-2's top
     - 90.0 ps
     - 58.6 ps

The bank's SRAMs now arrive 33.6 ps apart (455.5 to 489.1 ps) and the bank adds no sink outside the top's registers' span at the late end.
The margin is 2.6 ps against a top that was balanced to another bank and has no request offset.
The top of run top-grt-gate puts its request registers 30 ps after its other registers, which by itself would take this pair past 100 ps unless its registers' mean lands on the bank's, so the routed top of the next full run decides whether the offset stays.

Clock-pin slew at TT
--------------------

Release-2 missed the clock-pin slew limit at TT (60 ps) on 30 of 13,073 pins, worst 115.1 ps at ``u_reset.bank_ring_register[1]``.
On the global-routed top of run top-grt-gate, which has the leaf split of commit c22e8b3, the same registers still missed (OpenSTA at the typical corner alone, global-route parasitics, every register clock pin):

.. code-block:: text

   clkslew: 165.8 ps u_reset.bank_ring_register[4]$_DFF_P_/CLK net clknet_ring_clk_trim_545 driver clkbuf_ring_clk_trim_545/Y (BUFx16f_ASAP7_75t_L) loads 4
   clkslew: 112.4 ps u_reset.bank_ring_register[2]$_DFF_P_/CLK net clknet_ring_clk_trim_545 driver clkbuf_ring_clk_trim_545/Y (BUFx16f_ASAP7_75t_L) loads 4

The buffer stands at x = 237.3 um and its registers at x = 79.3 and 324.6 um.
The leaf had been split into groups with a buffer each, and a delay buffer above them drove the groups; when the balancing later took a step back, it removed one group's buffer and left that group on the delay buffer at the leaf's centre.
The balancing now removes the unit's delay buffer above the groups instead (commit 2917792).
On the tree stage of that commit (run top-cts-trim, 3 threads, placement parasitics) no register clock pin exceeds 60 ps at TT, and the worst clock pin is a bank's ``ring_clk`` at 57.0 ps; the five request registers at 61 ps on a leaf of the tree builder in run top-grt-gate show that global route adds a few ps to this estimate, so the routed top must confirm it.

The SRAMs were then aimed at the registers' mean on the placement estimate (commit 83822db) and the bank routed again (run bank-route-lead0, 6 threads).
Its registers' mean late arrival is 269.8 ps at SS, and against release-2's top the check reads 90.0 ps at SS and 58.6 ps at FF; the earliest sink at SS is now a bank register (``u_bank1/g_sram[1].u_sram.write_data[43]`` at 462.9 ps), and the latest SRAM clock arrives at 505.4 ps.
``signoff run signoff/hju_bank.toml --only parasitics,slack,clocks,electrical,lvs`` on that bank:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 55 s
   FAIL  slack        35 of 36 items passed, 124 s
         fail setup/func/SS: -0.001888 ns (at least 0), decode_bucket[0]$_DFF_P_/QN to u_result_queue.entry[1565]$_DFF_P_/D; 3 of 12045 endpoints miss, by 0.003195 ns in all
   PASS  clocks       16 of 16 items passed, 226 s
   figures: period_ns=1 setup_slack_ns=-0.001888 hold_slack_ns=0.006298

The setup miss is the ECC decode path into the result queue, the bank's critical path in every run (+9.3 ps in release-2, -0.8 ps in bank-route-sram-2, -0.14 ps in bank-route-gate), which the post-route repair stage is to mend.
The bank's other sign-off checks were not run on bank-route-lead0; on bank-route-gate every check but slack passed, apart from drc and lvs, which read a GDS of an earlier build.

Outline, output setup, equivalence and signal slew
--------------------------------------------------

The locked limits now hold the outlines of the RTL freeze as goals on ``die_area_um2`` (bank at most 17,642 um2, top at most 198,620 um2), and ``signoff/`` carries them unchanged.
Both floorplans are unchanged: the bank's die is 17,641.8 um2 (``die_area_um2=17642`` in the figures of the bank's sign-off run on bank-route-gate) and the top's 198,619 um2 (release-2).

The output setup miss on ``scan_out[14]`` and the equiv and rtl rows on the 17 bank scan inputs share one cause, the chain order, and ``runs/top-scan.rst`` records the change and its placed runs: equiv passes 6 of 6 items and rtl every item on the placed top, and the paths to the scan ports read +202.7 ps or more.
The equiv and rtl rows are removed on that evidence, and the output setup row stays until a routed run shows it.

The signal slew misses (114 pins over 320 ps at SS in release-2) lie on long request and scan wires whose extracted slew exceeds the global-route estimate that repair used.
They are left to the post-route repair stage, which is being built and is not part of this record.

Post-route repair stage
-----------------------

The repair on the routed database is now one stage for both levels (``bank-eco``, ``top-eco``, merge of commits 060c648 to 1e17b14): it extracts the routed design, repairs slew by SLVT swaps and buffers, setup by threshold swaps and sizing, and hold in both modes, legalizes only new and resized cells, routes only the nets whose pins changed (again from the repaired placement if the router stops on a pin without an access point, at most three times), checks the result on extracted parasitics and swaps thresholds once more.
It replaces ``flow/hju_top.eco_route.tcl``.

On release-2's routed top, an earlier version of the stage (commit ab90d03) left setup at -4.0 ps on one endpoint and hold at +4.1 ps.
The stage of commit 1e17b14 (run top-eco-1, 6 threads, 3,121 s) and sign-off of its result (``--only slack,clocks,electrical``) read:

.. list-table::
   :header-rows: 1

   * - Release-2's top
     - Before the stage
     - After (top-eco-1)
   * - setup at SS
     - -45.9 ps, 117 endpoints
     - +5.8 ps
   * - output setup at SS (``scan_out[14]``)
     - -25.9 ps
     - +0.04 ps
   * - hold at SS, TT and FF
     - +2.5, -3.5 and -8.8 ps
     - +9.1, +9.8 and +4.2 ps
   * - signal slew pins over 320 ps at SS
     - 114
     - 1 (``_55675_/Y``, 320.7 ps)
   * - clock-pin slew at TT
     - 115.1 ps on 30 pins
     - 121.4 ps on the same 30 pins (the tree is release-2's)

On the bank of bank-route-sram-2 (run bank-eco-1) the stage brings setup at SS from -0.8 ps to +8.5 ps with 8 SLVT swaps and one buffer, and slack, clocks and electrical pass; two runs at 6 threads wrote the same database.
``runs/top-route.rst`` and ``runs/bank-route.rst`` give the tool's lines; the restart on DRT-1231 was not triggered in any run, the stage was not repeated on the top, and equivalence, DRC, LVS, IR and power were not run on either result.

Release-3 and the repair stage on its routed top
------------------------------------------------

Before that run, the tree of run top-cts-trim was taken through global route alone (run top-grt-trim, commit 2917792, 6 threads, on the bank of bank-route-sram-2): 805 hold buffers at global route, 23 minutes, setup -1.0 ps (TNS -4.0 ps) and hold +12.0 ps after the final legalization, no overflow.

``make signoff`` on commit cadc46e (release-3, ``runs/release.rst``) closed setup, output setup, equivalence, the RTL comparison and flat timing at the top, and the bank's setup.
Its routed top left hold at FF (-3.4 ps on one scan link), the clock-pin slew at TT, five signal slew pins and the skew over both levels (108.4 ps at SS).
Three faults of the repair stage were read on that routed top, each with OpenSTA at one corner on the stage's own extraction.

The stage timed its routed design with port delays taken at the wrong register.
``at_mean_arrival`` picks the register nearest the mean clock arrival as the constraints are read, and the stage read them before the extraction, so the ring clock's ports were timed from a register 106 ps earlier than the one that sign-off takes:

.. code-block:: text

   eco: routed, slow: setup -34.9 ps (TNS -594.3 ps), hold -38.0 ps
   ring_rst_n (in) ... u_reset.u_ring_sync.first$_DFF_P_/D   -38.0 slack (VIOLATED)

Sign-off reads no such path (its worst hold at SS is +5.5 ps).
The repair and swap steps now read the extraction ahead of the constraints (commit 8c9e58a), and the stage's hold at SS before repair reads +0.6 ps.

The stage's hold repair read the wrong wire load on nets that it touched.
The slew repair sets the planning estimate (heavier wires) and nothing set it back, so a hold move that the repair tried and undid left the ``ring_rst_n`` net on that estimate: the stage read +8.8 ps of hold after repair where its routed result read -37.4 ps, and the same error left the FF hold miss that sign-off found.
The changed nets are now timed on global routes again after each slew repair (commit 8c9e58a).

The routed tree has slow clock pins that the placement estimate did not show.
At TT on the routed top before the stage, 12 register and clock gate pins exceed 60 ps:

.. code-block:: text

   slew 154.3 ring_link[65]$_SDFF_PN0_/CLK      net17468 driven by wire17470 (BUFx16f) at (148.4, 162.0), pins at x = 62 to 67 um
   slew 116.8 u_ring.address[6]$_DFFE_PP_/CLK   same net
   slew  73.9 g_lane[2].u_window.g_slot[0].u_gate/CLK   clknet_leaf_7_clk driven at x = 80.0, gates at x = 137 um

The ring clock's net was buffered as a wire by the placement stage's repair and never rebuilt by the tree, and the window clock gates hang 57 um from their leaf buffer.
The stage now gives each group of clock pins over 60 ps at SS (within 40 um of one another) a clock buffer at the group's centre before its other repairs (commit 8c9e58a); the six buffers are built in the database, because ``insert_buffer`` stopped with signal 8 in the detailed placer's macro test on this routed top.

.. list-table::
   :header-rows: 1

   * - Release-3's routed top, repair step at 4 threads (run top-eco-2)
     - Commit cadc46e (release-3)
     - Commit 8c9e58a
   * - hold at SS / FF before repair (stage's own view)
     - -38.0 / -33.0 ps
     - +0.6 / -11.4 ps
   * - clock pins over 60 ps at SS, worst
     - 15, 156.4 ps (no repair)
     - 0, 50.9 ps (estimate after the six buffers)
   * - hold at SS / FF after repair (stage's own view)
     - +8.8 / +6.1 ps (routed: -37.4 / -17.2 ps)
     - +12.0 / +5.4 ps
   * - nets routed again
     - 458
     - 726

The whole stage of commit 8c9e58a then ran on release-3's routed top (run top-eco-2, 4 threads; the route step stopped once on DRT-1231 and routed on its second attempt with 0 violations) and timed its result on its own extraction:

.. code-block:: text

   eco: after routing, slow: setup -17.6 ps (TNS -390.8 ps), hold 12.6 ps
   eco: after routing, fast: setup 216.0 ps (TNS 0.0 ps), hold -8.6 ps
   eco: after routing, 15 pins over the slew limit, 0 over the capacitance limit
   eco: after routing, clock pin slew at most 55.1 ps, 0 pins over 60 ps
   eco: after final swaps, slow: setup 5.6 ps (TNS 0.0 ps), hold 12.6 ps

The clock pins stay under 60 ps at SS once routed, and so under the TT limit, but the routed result misses hold at FF by 8.6 ps and has 15 slew pins over 320 ps, worse than release-3's own stage (-3.4 ps, 5 pins); the repair step's estimates of the nets it changed (726 nets routed again, against 458) still differ from their routes, and those paths were not read before landing.
Sign-off did not run on this result.

A second split, for pins that the slew repair leaves over the limit, was tried and withdrawn: the report that it read also lists the bank inputs between 320 ps and their own limit, so it put 309 buffers at the banks' request pins and took hold at FF to -70 ps.
The ring clock wire pin ``wire17467/A`` (413.8 ps) therefore stays open.

Reading run top-eco-2, and the request registers' offset
-------------------------------------------------------

The routed result of run top-eco-2 was read on its own extraction (``5_3_eco.odb`` with ``eco_routed.spef``, slow and fast corners in one OpenROAD session).

Hold at FF.
The misses are the hash stage's output registers into the lane windows' slot registers, and four ring registers:

.. code-block:: text

   g_lane[3].u_window.g_slot[1].request[0]$_DFF_P_/D    335.3  326.7   -8.6 (VIOLATED)
   ... 10 more slot registers of lanes 2 and 3, down to -0.2 ps
   ring_link[70]$_SDFF_PN0_/D                           347.9  341.5   -6.4 (VIOLATED)
   ring_link[71]$_SDFF_PN0_/D                           348.3  344.5   -3.8 (VIOLATED)
   u_ring.offer_request$_SDFFE_PN0P_/D                  373.0  372.4   -0.6 (VIOLATED)
   ring_link[65]$_SDFF_PN0_/SI                          349.2  348.7   -0.5 (VIOLATED)

The slot registers' path is a register and one inverter; their capture clock arrived 348.6 ps at FF against a launch at 286.2 ps, 14 ps later than on release-3's own routed top (+7.4 ps there).
The stage's clock split had listed the lane windows' four clock gates (their ``CLK`` pins at 61 to 74 ps at SS) and put one buffer ahead of them, which delays every register behind them.
Sign-off's clock-pin limit counts register clock pins only (12,893 of clk and 180 of ring_clk in its report), so a gate's input slew is a matter of timing, which sign-off reads anyway, and not of that limit; the same split had buffered three bank clock pins.
The ring links are the sinks of the split's own buffers: their new nets have no wire until the route step, so the repair timed their capture clock early, and the routed result lost 12 ps against the repair's +5.4 ps.

Slew.
14 of the 15 pins are request nets from the crossbar's inverters to the bank pins, 240 um long with no repeater.
On release-3's extraction ``req_data[699]`` had 42.2 fF (30 fF of it coupling) and 289.5 ps with an LVT inverter, 246.8 ps once swapped to SLVT, so the stage left it; after the stage's route its coupling rose to 50 fF (new neighbours among the stage's nets), 66.6 fF in all, and the same SLVT inverter gives 384.1 ps.
The resistance of the net did not change (2.97 kohm before and after).
The fifteenth pin is ``wire17467/A`` (414.8 ps), the input of a placement buffer 173 um from the ring clock's tree buffer that drives it, on a clock net that the slew repair leaves alone.

Fixes in the repair stage (commit of this record):

- the clock split takes register clock pins only, with gates and hardened blocks left out;
- the hold repairs of the stage give the sinks of its clock buffers 30 ps of hold uncertainty and the ring clock's registers 25 ps (10 ns period), against the constraints' 10 ps;
- each long clock wire whose pin is over 288 ps at SS gets a clock buffer midway between the net's driver and that pin;
- the nets near the slew limit (those whose drivers are swapped to SLVT) are connected again so that the slew repair plans them on the heavier wire load (0.28 fF per um, the routed coupling load) instead of their extraction;
- the last step swaps the drivers of any pin still over 320 ps to SLVT, which keeps their wires.

Skew.
The flat clock check on release-3's outputs, read by group of registers at SS:

.. code-block:: text

   group req_data and other top-level registers    n   1884 min  475.4 mean  519.2 max  562.5
   group g_landing[*].u_landing                    n   5272 min  454.1 mean  490.7 max  508.0
   group u_arbiter                                 n     66 min  461.8 mean  495.5 max  514.8
   group bank (8 instances)                        n  44120 min  457.3 mean  499.4 max  534.2
   late>540 592 req_data[*]$_DFF_P_/CLK
   early<472 11 g_landing[*].u_landing.start_count[*]$_SDFFE_PN0N_/CLK

The eight banks' registers span 76.9 ps (their SRAM write-data registers earliest), so the top's registers must arrive by 557.3 ps; 592 request registers arrive later than 540 ps and up to 562.5 ps, because the tree clocks them 30 ps after its target.
On release-3's final top no request register had less than 10 ps of setup at SS (12 within 20 ps, the worst endpoints being hash, output and landing registers), so the offset now drops to 10 ps.
The same diagnosis, run with OpenROAD's own extraction of release-3's top in place of sign-off's, reproduces the check's figures exactly (454.1 ps, 562.5 ps, 108.4 ps).

Run top-grt-offset10 took release-3's placed top and bank through the tree and global route stages with the 10 ps offset (3 threads):

.. list-table::
   :header-rows: 1

   * - Global route of release-3's placed top
     - Offset 30 ps (release-3)
     - Offset 10 ps (top-grt-offset10)
   * - top registers at SS after the tree, placement estimate
     - 527.4 to 589.8 ps
     - 527.4 to 567.9 ps
   * - top registers at SS after global route, its estimate
     - 543.5 to 614.5 ps
     - 543.5 to 594.0 ps
   * - setup WNS (TNS) at SS after repair, estimate
     - -1.50 ps (-3.86 ps)
     - -0.93 ps (-0.93 ps)
   * - hold WNS after repair, estimate
     - +10.34 ps
     - +12.00 ps
   * - hold buffers, tree and global route stages
     - 6,050 and 929
     - 6,084 and 913

The latest register moves 20.5 ps earlier at no cost in setup or hold at global route; applied to release-3's routed registers, that would put the latest near 542 ps and the skew near 88 ps, which only a full run can confirm.

Run top-eco-3 took the stage with the first four fixes (the slew re-plan replacing the extraction of the near-limit nets) through release-3's routed top at 4 threads (repair 12 minutes; route 71 minutes over two attempts, the first stopped by DRT-1231 on the same scan pin as in top-eco-2; 0 router violations):

.. code-block:: text

   eco: before repair, clock pin slew at most 156.4 ps, 8 pins over 60 ps
   eco: 2 clock buffers added at register clock pins
   eco: 1 clock buffers added on long clock wires
   eco: 180 register clock pins repaired with a wider hold uncertainty
   eco: 204 cells more (204 added), 246 resized, 906 nets to route again
   eco: after routing, slow: setup 2.0 ps (TNS 0.0 ps), hold 11.9 ps
   eco: after routing, fast: setup 216.6 ps (TNS 0.0 ps), hold -0.8 ps
   eco: after routing, 62 pins over the slew limit, 0 over the capacitance limit
   eco: after routing, clock pin slew at most 49.5 ps, 0 pins over 60 ps
   eco: after final swaps, slow: setup 5.4 ps (TNS 0.0 ps), hold 11.9 ps
   eco: after final swaps, 60 pins over the slew limit, 0 over the capacitance limit

Setup after routing (+2.0 ps against -17.6 ps), hold at FF (-0.8 ps against -8.6 ps) and the clock pins improved, but the slew pins rose to 62.
All 62 lie on three select nets of the request crossbar (54 to 67 loads, drivers already SLVT) whose wires the stage did not touch: on release-3's extraction their far pins read 391.5 ps, 10.4 kohm over 36 fF, and the re-plan, which replaced that extraction with the Steiner estimate, found them under the limit and only resized their drivers (246 cells resized, 9 buffers, against 109 and 138 in top-eco-2).
The estimate is heavier than the extraction on long two-pin nets and lighter on long nets of many pins, so the stage now plans on both: the slew repair runs first on the extraction, as before, and then once more on the estimate for the nets that were near the limit.
The flat clock check on this result with release-3's banks (the top's netlist and extraction of the stage in place of sign-off's) reads skew 104.9 ps at SS (453.8 to 558.7 ps) and 79.6 ps at FF, with the request offset still at 30 ps.

Run top-eco-4 took the stage of commit bd090fe (its settings' comments aside) through release-3's routed top at 4 threads, beside release-4 (repair 13 minutes; route over three attempts, the first two stopped by DRT-1231 on a scan pin and on a landing register's data pin, 0 router violations):

.. code-block:: text

   eco: 329 nets near the slew limit planned again on the heavier wire load
   eco: 340 cells more (340 added), 190 resized, 1194 nets to route again
   eco: after routing, slow: setup 0.6 ps (TNS 0.0 ps), hold 13.0 ps
   eco: after routing, fast: setup 216.3 ps (TNS 0.0 ps), hold -0.2 ps
   eco: after routing, 4 pins over the slew limit, 0 over the capacitance limit
   eco: after routing, clock pin slew at most 50.3 ps, 0 pins over 60 ps
   eco: 127 drivers of pins over the slew limit swapped to SLVT
   eco: after final swaps, slow: setup 5.7 ps (TNS 0.0 ps), hold 13.0 ps
   eco: after final swaps, fast: setup 216.3 ps (TNS 0.0 ps), hold -0.2 ps
   eco: after final swaps, 0 pins over the slew limit, 0 over the capacitance limit
   eco: after final swaps, clock pin slew at most 50.3 ps, 0 pins over 60 ps

On the stage's own extraction, whose reading equalled sign-off's on release-4 (setup +5.9 ps at SS, hold -2.9 ps at FF), the result has no slew pin over 320 ps, every register clock pin at or under 50.3 ps at SS, setup +5.7 ps at SS, and hold at FF 0.2 ps short.
The swap step counts the bank inputs under the 320 ps override as well, hence 127 drivers for 4 pins.
The flat clock check on this result with release-3's banks reads skew 106.6 ps at SS (453.8 to 560.4 ps), with release-3's tree and its 30 ps offset.
Sign-off did not run on this result.

Reading flat hold out of bank 2, and a hold step after the repair stage's route
-------------------------------------------------------------------------------

Release-4's flat timing missed hold at FF on u_bank2's scan group by 12.7 ps, on the path that the top's sign-off reads at -2.9 ps through the bank's fast view (u_bank2/scan_out[0] to g_landing[2].u_landing.g_entry[1].data[29]/SI).
Flat timing of both final netlists at FF (sta, sign-off's parasitics of the top and of each bank) gives the path as:

.. code-block:: text

   130.6 ^ clkbuf_clk_bank_column2_1/Y (BUFx16f_ASAP7_75t_L)
   272.8 ^ u_bank2/u_request_queue.entry[702]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   348.7 v u_bank2/output3615/Y (BUFx2_ASAP7_75t_L)
   357.2 v g_landing[2].u_landing.g_entry[1].data[29]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   369.8   data required time
   -12.7   slack (VIOLATED)

where sign-off's top reads the arc from u_bank2/clk to u_bank2/scan_out[0] as 223.3 ps and the arrival at the pin as 359.7 ps, 11 ps later.
The bank's fast view, written in a session with the fast corner alone, gives that arc 238.2 ps (fall) at 11.52 fF and 250.1 ps at 23.04 fF.
The bank alone at FF on its own extraction, without derating and at the top's 12.6 fF, reads the same path 231.8 ps in its early analysis (fall) and 240.6 ps in its late analysis (rise), the late analysis taking the larger pin capacitances: the view holds the late figure for both edges.
A view session with the derate removed wrote the same tables, so the derate is not the cause.
The top's hold repair timed the banks by the same views and so stopped about 10 ps short of flat timing on every path out of a bank.
Commit a9dc2f6 repairs the registers behind the banks' outputs with 25 ps of hold uncertainty in every top repair (the constraints' 10 ps and 15 ps more); on release-4's routed top the setting reaches 1,321 register clock pins behind 1,384 bank outputs and reads the path at -17.9 ps.
These paths keep at least 401 ps of setup at SS in flat timing (req_credit).

The repair stage reads, after its route, the hold that sign-off reads, and until now it mended only setup and slew there.
Its last step now swaps, a round at a time, the slowest cell of each path short of 3 ps of hold to a slower threshold (SLVT to LVT, LVT to RVT), where the worst setup slack through the cell's output keeps 40 ps; a swap keeps every pin and wire, so no routing follows.
Run top-eco-5 took that step (commit e11d4db) alone (3 threads) on top-eco-4's routed result and its extraction:

.. code-block:: text

   eco: after final setup swaps, slow: setup 5.7 ps (TNS 0.0 ps), hold 13.0 ps
   eco: after final setup swaps, fast: setup 216.3 ps (TNS 0.0 ps), hold -0.2 ps
   eco: hold round 1, 2 cells to a slower threshold
   eco: hold round 2, 0 cells to a slower threshold
   eco: after final swaps, slow: setup 5.7 ps (TNS 0.0 ps), hold 13.0 ps
   eco: after final swaps, fast: setup 216.3 ps (TNS 0.0 ps), hold 3.1 ps
   eco: after final swaps, 0 pins over the slew limit, 0 over the capacitance limit

A first version queried the setup slack of a cell while it still held the path ends of the search, which freed them, and the session stopped on signal 11 in PathExpanded::expand; the step now reads every path's cells before any slack query.
Sign-off did not run on this result, and release-5 (commit 89ee81d) runs without this step.

Trials of the block-output hold margin and the banks' clock lag
---------------------------------------------------------------

Both changes ran as trials on release-4's placed top (``3_place.odb`` of commit 6d40cea, with release-4's bank views) at 8 threads, beside release-5, before the latter's top stages started.
Run top-cts-hold25 took the tree stage and global route of commit a9dc2f6, which also has the request offset of 10 ps from bd090fe; run top-cts-lag25 took the tree stage (8 threads) and global route (3 threads) of commit 8ca24c0, which adds the banks' lag of 25 ps.
The figures are the stages' own, on the placement estimate and on global routes:

.. list-table::
   :header-rows: 1

   * - Stage
     - release-4 (6d40cea)
     - top-cts-hold25 (a9dc2f6)
     - top-cts-lag25 (8ca24c0)
   * - Tree: bank pins at SS
     - 284.4 to 285.9 ps
     - 284.4 to 285.9 ps
     - 314.3 to 315.9 ps
   * - Tree: top registers at SS
     - 544.7 to 607.2 ps (mean 564.1)
     - 544.7 to 588.4 ps (mean 562.3)
     - 540.7 to 584.4 ps (mean 558.3)
   * - Tree: hold buffers
     - 6,813
     - 8,327
     - 7,437
   * - Tree: setup and hold
     - -0.16 and +11.85 ps
     - -0.16 and +11.82 ps
     - -0.16 and +11.82 ps
   * - Global route: hold buffers
     - 1,417
     - 1,104
     - 944
   * - Global route: setup and hold
     - -2.97 and +9.58 ps
     - -1.51 and +11.44 ps
     - -0.59 and +12.00 ps

The 1,321 register clock pins behind the banks' outputs took about 1,500 more hold buffers in the tree stage.
With the lag, the balancing found the banks' registers 5.4 ps ahead of the top's and put 30.4 ps of delay ahead of the bank pins, and the tree stage's hold repair then needed 890 fewer buffers, since the paths out of the banks gained the lag as hold margin.
Release-4's routed top read the banks' registers over both levels at 462.9 to 536.6 ps at SS and the top's other registers at 494.6 to 552.0 ps, so with the banks 25 ps later and the request registers 20 ps earlier the skew over both levels should come near 74 ps, and the latest sink near 562 ps, under the 595 ps insertion limit.
That estimate was not checked on a routed top.
The paths into the banks lose the lag as hold margin, and flat timing at FF read the request group's hold at +27.9 ps in release-4.

Reading release-5's last miss, the slew of one select net at FF
---------------------------------------------------------------

Release-5 met every sign-off check of the top but the slew limit at FF, where 10 pins of ``net12165`` read 322.5 to 325.7 ps against 320 ps.
The net is a select net of the request crossbar: ``place12165`` (``BUFx24``) drives 72 loads (AO22, OA222 and similar inputs) spread over about 48 um east of it.
The net was read at FF, one corner a session, on the repair stage's extraction before its repair and after its route:

.. list-table::
   :header-rows: 1

   * - Database
     - Driver
     - Pin capacitance
     - Wire capacitance
     - Worst pin at FF
   * - ``5_2_route.odb``, before the repair stage
     - ``BUFx24_ASAP7_75t_L``
     - 28.28 to 39.95 fF
     - 39.70 fF
     - 304.2 ps at ``_46341_/B2``
   * - ``5_3_eco.odb``, after the stage's route and swaps
     - ``BUFx24_ASAP7_75t_SL``
     - 28.32 to 40.01 fF
     - 39.14 fF
     - 325.7 ps at ``_46341_/B2``

The net was over the stage's planning margin (288 ps) before the repair, so it was planned again on the heavier wire load, yet the stage only swapped its driver to SLVT; the kit has no stronger buffer, and the slew at the far pins is set by the wire, which the driver cannot change.
Its total wire capacitance fell slightly after the stage's route, so the rise from 304.2 to 325.7 ps comes from the shape of the new wiring or from coupling, which was not separated.
At SS the same pin reads 306.0 ps in sign-off; the fast corner's larger pin capacitance on 72 loads makes FF the worse corner here.
The fix that this points to is to split the loads of such a net in the repair step before the stage's route, where the driver is already the largest buffer; the next section gives it and its trial.

Commit a94e6dc takes back the banks' clock lag of commit 8ca24c0, since release-5 met the skew over both levels without it and its flat timing read the request group's hold at FF at +15.9 ps, which the lag would reduce by about 15 ps.

Splitting the select net's loads between its driver and a copy (trial top-eco-6)
--------------------------------------------------------------------------------

Commit b4d9c1a adds a load split to the repair step of the stage, after the drivers near the slew limit are swapped to SLVT and before the slew repair.
A net qualifies when one of its pins reads over the stage's planning margin (288 ps) on the extraction, its driver is already ``BUFx24`` (the kit's strongest buffer) and it has at least 16 loads and no port.
Its loads are halved at the median of their longer spread, and a copy of the driver, fed from the driver's own input net, takes the half whose centre lies farther from the driver, placed at that centre and legalized with the stage's other new cells.
A copy keeps the number of stages on every path, where a buffer ahead of the far loads would add one.
Only the top sets the footprint list, so the bank's stage is unchanged.

Run top-eco-6 took the whole stage of commit b4d9c1a (repair, route, recheck and swap steps, 12 threads, the release's own count) on release-5's routed top (``5_2_route.odb``) and its extraction (``eco.spef``), the inputs that a clean run of this commit gives the stage, since no earlier stage changed after release-5.
Its log reads:

.. code-block:: text

   eco: 36 of the 72 loads of net12165 (driven by place12165, BUFx24_ASAP7_75t_SL) moved to load_split_1 at (431.5, 195.3)
   eco: 1 nets near the slew limit split between their driver and a copy of it
   eco: 291 cells more (291 added), 178 resized, 1099 nets to route again
   eco: 0 router violations
   eco: after routing, slow: setup -15.4 ps (TNS -26.6 ps), hold 17.3 ps
   eco: after routing, 9 pins over the slew limit, 0 over the capacitance limit
   eco: after final swaps, slow: setup 5.2 ps (TNS 0.0 ps), hold 17.3 ps
   eco: after final swaps, fast: setup 230.5 ps (TNS 0.0 ps), hold 6.4 ps
   eco: after final swaps, 0 pins over the slew limit, 0 over the capacitance limit

The two halves, read one corner a session on the stage's final database and its routed extraction:

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Wire capacitance
     - Worst pin at FF
     - Worst pin at SS
   * - ``net12165`` (``place12165``)
     - 36
     - 18.95 fF
     - 69.3 ps at ``_47743_/B2``
     - 71.8 ps
   * - ``load_split_net_1`` (``load_split_1``)
     - 36
     - 19.87 fF
     - 54.1 ps at ``_47118_/B2``
     - 59.0 ps

Release-5 read 325.7 ps at FF on the whole net (39.14 fF of wire).
Halving the wire's length halves both its resistance and its capacitance, so the far pins' wire delay falls to about a quarter, which fits the figures.
With a limit of 300 ps at every top pin, no pin outside the banks' own inputs was over it at FF or at SS (the banks' input pins keep the bank view's own limits, which sign-off read as met in release-5).
The hold swap of commit e11d4db, run here for the first time in a whole stage, found no path short of its 3 ps margin.
Setup at SS fell to -15.4 ps after the route (release-5: -1.8 ps), and the setup swaps brought it back to +5.2 ps (release-5: +5.1 ps), with 15 cells (release-5: 8).
The trial ran no sign-off; release-6 on the same commit repeats this stage in a clean run.

Slew behind the bank ports, which neither level's sign-off read
----------------------------------------------------------------

Reading trial top-eco-6's final database one corner a session, with a limit of 300 ps set on the whole design, listed 212 input pins of the banks over it at FF, with no other pin over it.
The worst were bank 4's ring inputs, each on a 468.2 um link from bank 3's ring outputs with no repeater and about 96 fF of wire:

.. code-block:: text

   bankpin u_bank4/ring_in[7] slew 1083.79 net ring_link[39] driver u_bank3/ring_out[7] hju_bank loads 1 dist 468.2 um
   bankpin u_bank0/scan_in[0] slew 979.21 net net4270 driver wire4270/Y BUFx12f_ASAP7_75t_SL loads 1 dist 419.7 um
   bankpin u_bank7/req_data[133] slew 843.29 net req_data[133] driver _54987_/Y INVx3_ASAP7_75t_SL loads 1 dist 277.9 um

The bank's timing view, which ``write_timing_model`` writes, gives its pins no ``max_transition``, and the top's constraints set none, so the top's repairs never buffered those wires and sign-off's electrical check had no limit to hold them to.
Inside the bank each such pin meets a cell of the kit (an input buffer or a hold buffer), which holds the kit's 320 ps; the bank's own sign-off times those cells with the constraints' port driver (``BUFx4``) and no outside wire.
Flat timing (``checks/flat_timing.tcl``) now reads the slew at every pin of the flat design against its Liberty limit.
On release-5's outputs in the functional mode it failed:

.. code-block:: text

   FLAT_TIMING FAIL: 198 pins over their slew limit (worst 1106.0 ps), 0 port groups fail, worst setup 433.1 ps, worst hold 15.9 ps at FF, mode func (flat)
   FLAT_TIMING FAIL: 218 pins over their slew limit (worst 1290.5 ps), 0 port groups fail, worst setup 176.1 ps, worst hold 53.1 ps at SS, mode func (flat)

The worst pin at both corners is ``u_bank4/input3437/A``, behind ``ring_in[7]``.
Setup and hold across the ports pass, since flat timing propagates those slews; the miss is the kit's limit at those cells.
Release-6 (commit b4d9c1a) started before this was read and has the same cause.

Commit 6712f1c gives every pin of each level's timing view the kit's limit (``flow/view_limits.tcl``, after ``write_timing_model``; it fails on a view that carries a limit already, which was seen on a second pass over one view).
Sign-off reads the bank's views, so its electrical check on the top now holds the bank pins to 320 ps too.
Run top-grt-7 took release-5's top floorplan and power grid, with release-5's bank views rewritten so, through placement, the tree stage and global route (4 threads; trial):

.. list-table::
   :header-rows: 1

   * - Stage
     - release-5
     - top-grt-7
   * - Placement: slew violations at the first repair, buffers inserted
     - 1,006, 4,299
     - 1,037, 4,518
   * - Tree: hold buffers
     - 8,277
     - 8,508
   * - Tree: setup and hold at the stage's end
     - -6.26 and +11.74 ps
     - -0.36 and +11.84 ps
   * - Global route: overflow, wire length
     - 0, 1,071,971 um
     - 0, 1,079,862 um
   * - Global route: slew violations at its repair
     - 100
     - 10
   * - Global route: hold buffers
     - 836
     - 1,587
   * - Global route: setup and hold at the stage's end
     - -0.30 and +11.60 ps
     - -1.01 and +10.72 ps

The trial was not routed in detail, and its slews at the bank pins were read only through the repairs' own counts; a routed run with sign-off is still to come.

Balancing the top on the middle of both levels' spans (trial top-grt-8)
-----------------------------------------------------------------------

Release-7 failed the skew over both levels at SS (106.0 ps) with the latest sink a register of the top (574.2 ps) and the earliest an SRAM write-data register of a bank (468.2 ps).
The tree stage balanced the top's registers on the banks' registers by their means, and the two levels' spans are not alike about their means.
The routed bank's final clock report puts its registers between 205.7 and 292.6 ps at SS from the bank's pin, with a mean of 269.9 ps, so they reach 64.2 ps before their mean and 22.7 ps after it; its SRAM clock pins (225.4 to 270.6 ps) lie inside that span.
The routed top's registers (final clock report of the top's flow in release-7) lie between 508.3 and 574.2 ps at SS with a mean of 532.7 ps, 24.4 ps before and 41.5 ps after it.
With the means equal, the top's latest register therefore lies about 106 ps after the banks' earliest sink, whatever the delay step.

Commit 3ed39f7 takes the gap of the core clock between the middles of the two spans: the banks' span is the routed bank's report of its registers and SRAM clock pins from its pin, added to the mean bank pin arrival, and the top's is the earliest and latest of its registers on the placement's wires.
The delay ahead of the top's tree then narrows that gap as before.
The ring clock keeps the means, since the skew limit does not cover its sinks and the routed bank's report gives no span for it.

Trial top-grt-8 ran the tree stage and global route of commit 3ed39f7 at the make target's 12 threads from release-7's placed top (the same database to the byte) and release-7's routed bank.
The tree stage printed:

.. code-block:: text

   clock: clk bank pins at 284.8 ps, bank sinks 490.5 to 577.4 ps by the routed bank's span, top registers 512.5 to 554.5 ps (mean 528.6), gap between the middles 0.4 ps
   clock: clk 0 delay buffers ahead of the registers, 0.0 ps
   clock: ring_clk bank pins at 297.0 ps, top registers at 426.4 ps, gap to the bank registers 48.6 ps
   clock: ring_clk 2 delay buffers ahead of the registers, 51.0 ps

.. list-table::
   :header-rows: 1

   * - At SS, estimate of the stage
     - release-7
     - top-grt-8
   * - Tree: top registers, bank sinks by the routed bank's span
     - 549.0 to 590.7 ps, 484.5 to 573.2 ps
     - 513.7 to 555.4 ps, 489.8 to 578.5 ps
   * - Tree: hold buffers
     - 8,508
     - 7,406
   * - Tree: setup and hold at the stage's end
     - -0.36 and +11.84 ps
     - -0.36 and +11.84 ps
   * - Global route: top registers, bank sinks by the routed bank's span
     - 562.6 to 615.6 ps, 489.0 to 579.9 ps
     - 525.8 to 579.6 ps, 488.7 to 585.8 ps
   * - Global route: overflow, wire length
     - 0, 1,079,862 um
     - 0, 1,077,082 um
   * - Global route: hold buffers
     - 1,587
     - 1,642
   * - Global route: setup and hold at the stage's end
     - -1.01 and +10.72 ps
     - -1.34 and +10.24 ps

Release-7's bank spans are computed here from its stage reports' bank pin arrivals and the routed bank's span, since its reports do not print them.
The top's registers now lie inside the banks' span at both stages, where release-7's reached 17.5 ps (tree) and 35.7 ps (global route) past its end.
The top's own paths are unchanged (the tree stage ends with the same slacks), since the delay ahead of the top's tree moves all its registers alike.
The trial was not routed in detail. Release-8 (``make signoff`` on commit 3ed39f7) built the same tree and global-route databases, byte for byte, and read the skew over both levels at 71.1 ps at SS and 69.2 ps at FF (release-7: 106.0 and 78.8 ps), with the earliest sink at SS a register of the top (468.5 ps) and the latest one of ``u_bank4`` (539.7 ps); the request group's flat hold at FF fell from +34.9 to +13.9 ps (``runs/release.rst``).
