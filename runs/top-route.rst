Top clock tree and routing
==========================

The top of commit 68779dc, with the top back-end scripts committed after it, was taken from its placement through the clock tree and global routing against the routed bank's views (``make top-grt``).
It was then routed, repaired and streamed to GDS (``make top-gds`` stages).

The bank clock pins are taken off ``clk`` and ``ring_clk`` before the tree is built.
Each clock then gets a trunk of its own from the south pin up the middle channel to the spine, where it branches west and east and ends in one buffer for each bank column, between the pins of its north and south bank.
The top's register tree is built by the tree builder for all sinks at once, and delay buffers are put ahead of it until the top's mean register arrival meets the banks' mean register arrival, which is the bank pin's arrival plus the bank's own latency (269 ps for ``clk`` and 178 ps for ``ring_clk`` at SS, from the routed bank).

From ``build/hju_top/reports/grt.banks.txt``::

    clock: clk at slow, 8 bank pins 277.7 to 287.6 ps, 12772 top registers 556.4 to 600.8 ps (mean 578.8), bank mean register by the 269 ps setting 546.7 to 556.6 ps
    clock: clk at fast, 8 bank pins 182.5 to 192.3 ps, 12772 top registers 340.3 to 390.8 ps (mean 369.1)

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Notes
   * - clock tree (top-cts-1)
     - -30.9 ps
     - -28.0 ps
     - 13,566 hold buffers inserted
   * - global route (top-grt-1)
     - -41.5 ps (TNS -5.5 ns)
     - +9.5 ps
     - overflow 0, 4,755 more hold buffers, 152,210 um2 of design area at 77%
   * - detailed route, extracted (top-route-1)
     - -43.3 ps (TNS -3.1 ns)
     - -3.4 ps
     - 31,480 violations after the first pass (28 min at 6 threads), 0 after the fifth; 307 drivers swapped to SLVT by the repair stage

The tree misses the insertion cap.
The bank pins are reached at 278 to 288 ps, within the 295 ps share, and the bank's registers follow 200 to 286 ps later, so they lie at about 478 to 574 ps.
The top's own register tree is about 500 ps deep at 12,772 registers before any delay is added, and the 61 ps of delay that matches the means takes its latest registers to 601 ps, over the 595 ps cap, and the spread over both levels to 123 ps, over 100 ps.
The next tree must be shallower at the top or carry less delay. Without the delay, the same arrivals would put the top's registers at about 495 to 540 ps against the banks' 478 to 574 ps, a spread of 96 ps by this arithmetic, which no run has measured.
The number of hold buffers (18,321 in all) has not been analysed.

After routing and extraction the tree is shorter than the global route estimated: the bank pins are reached at 229 to 238 ps and the top's registers at 483 to 524 ps at SS.
The repair stage first failed on a driver whose name holds escaped brackets (``invalid command name "NULL"``), and it now maps the timer's cell to the database instance directly.

Flat timing (``checks/flat_timing.tcl``) and insertion (``checks/clock_insertion.tcl``) were run on the flow's final top netlist and SPEF with the bank's sign-off netlist and SPEF::

    FLAT_TIMING PASS: worst setup 217.7 ps, worst hold 30.8 ps at SS, mode func (flat)
    FLAT_TIMING PASS: worst setup 470.2 ps, worst hold 16.7 ps at FF, mode func (flat)
    FLAT_TIMING FAIL: 8 port groups fail, worst setup 8844.8 ps, worst hold 34.0 ps at SS, mode shift (flat)
    CLOCK_INSERTION FAIL: skew 154.3 ps over 100 ps at SS (flat)
    CLOCK_INSERTION FAIL: skew 102.9 ps over 100 ps at FF (flat)

The shift-mode failures are the result group of each bank, which has no constrained path in that mode.
The skew runs from the bank's match-store SRAM clock (370.1 ps at SS), which the bank's tree sets to lead its registers, to the top's landing registers (524.4 ps).

.. list-table::
   :header-rows: 1

   * - Bank port group (worst of eight banks)
     - Budget inside the bank
     - Flat setup at SS
     - Flat hold at SS
     - Flat setup at FF
     - Flat hold at FF
   * - ``req_valid``, ``req_data``
     - 300 ps of the 1,000 ps cycle (700 ps outside)
     - +217.7 ps
     - +88.4 ps
     - +470.2 ps
     - +20.2 ps
   * - ``req_credit``
     - 300 ps
     - +512.7 ps
     - +34.0 ps
     - +667.1 ps
     - +18.5 ps
   * - ``res_valid``, ``res_data``
     - 300 ps
     - +411.5 ps
     - +30.8 ps
     - +617.9 ps
     - +16.7 ps
   * - ``res_credit``
     - 300 ps
     - +310.7 ps
     - +138.4 ps
     - +592.1 ps
     - +43.6 ps
   * - ``ring_in``, ``ring_out``
     - 5.5 ns of the 10 ns ring cycle (4.5 ns outside)
     - +8,844.8 ps
     - +121.6 ps
     - +9,172.9 ps
     - +57.1 ps

top-grt-2: global route with the kept register copies and the new grid
----------------------------------------------------------------------

The top of commit 6d730aa (synthesis keeps the lane seed copies and the bank reset registers, and maps register
arrays first; the grid with a 0.8 um bank halo, M7 pairs over the banks and 2.0 um M8 and M9), built through global
route on the bank of commit 038532d with the stage commands of ``make top-grt`` at 3 threads
(``top_threads=3 THREADS=4``, a trial count and not the committed one).
The run of the same stages at 12 threads in the clean build of commit 42d2121 repeated the global-route figures of
run top-grt-1 exactly (setup -41.5 ps, TNS -5,496.5 ps, hold +9.5 ps), so the thread count did not move them there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Setup TNS
     - Hold WNS at FF
     - Note
   * - placement
     - -109.2 ps
     - -820.8 ps
     -
     - worst: bank scan outputs to the top's scan_out ports (-105.5 ps in the 42d2121 build)
   * - clock tree
     - -30.9 ps
     - -96.1 ps
     - -23.9 ps
     -
   * - global route, after repair
     - -44.5 ps
     - -141.5 ps
     - +10.8 ps
     - overflow 0 on M2 to M7; clk to the top's registers 556.9 to 609.6 ps at SS (estimate)

Against run top-grt-1 the setup TNS fell from -5,496.5 ps to -141.5 ps at a similar WNS.
The run stopped at global route; the routed top of this commit has not been built.

Balancing buffers at the registers (run top-tree-3)
---------------------------------------------------

Make signoff on commit 42d2121 missed the clock-pin slew at TT on 7 pins (98.6 ps at ``req_valid[3]``), all driven by the balancing buffers ``clkbuf_clk_trim_275`` and ``clkbuf_clk_trim_216``.
Each such buffer stood at the centre of its leaf's registers, and those registers lay up to 200 um apart once placement had moved them (``req_valid[0]`` to ``req_valid[3]`` from x = 55 um to 253 um).
A second cause showed on the tree of the new synthesis: where a leaf's arrival overshot, the round took out the buffer at the pins and left the registers on a delay buffer (``BUFx4``) of the chain above.

The tree stage now splits the first balancing buffer of a leaf into one for each group of its registers no wider than the tree's clusters (50 um), and takes out the buffer above instead where the buffer at the pins is its only load; a delay buffer that is still left at a leaf's registers takes the trunk buffer's size.
Both trees below were built from the placed top of run top-grt-2 (commit 6d730aa) at 3 threads and read with estimated parasitics at the slow corner, bank pins left out:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree of 6d730aa
     - New balancing
   * - register clock pins over 80 ps of slew at SS
     - 16
     - 0
   * - worst register clock-pin slew at SS
     - 150.8 ps (``u_reset.bank_ring_register[1]``, ring_clk trim buffer 639)
     - 35.7 ps (``req_data[151]``, a leaf of the tree builder)
   * - worst on ``clk`` balancing buffers
     - 108.7 ps (``g_lane[2].u_hash.seed_folded[27]``)
     - none over 35.7 ps
   * - balanced units, ``clk`` and ``ring_clk``
     - 128 from 544.5 to 569.9 ps, 16 from 456.5 to 477.5 ps
     - 128 from 544.5 to 569.9 ps, 17 from 456.5 to 473.9 ps

The sign-off limit on clock pins is read at TT (60 ps), which these estimates at SS do not give; the tree has not been routed.

Repair stage on the routed top (run top-eco-1)
----------------------------------------------

The repair stage (``make top-eco``, ``flow/eco.tcl``, the same script as the bank's) was run on the detailed-routed
top of run release-2 (``5_2_route.odb`` of commit 1f9766a, with that run's bank views) with commit 1e17b14 at
6 threads (``top_threads=6``; the make file pins the top at 12), then finished by ``make top-final`` and timed by
``signoff run signoff/hju_top.toml --only slack,clocks,electrical -j 4`` with its own output folder.
It replaces the earlier repair script, whose route stopped on DRT-1231 and then rerouted the whole top.
Each route now starts in a fresh session from the saved placement, the clock nets' spacing rules are off during
the route, and the wires of unchanged nets are held aside from the global router (``runs/bank-route.rst``,
run bank-eco-1).
The route stopped on no pin in this run, so the restart on DRT-1231 was not exercised.

The SLVT swaps took the pins over the slew limit from 252 (both corners) to 114, and repeaters took them to 0.
Database swaps to SLVT on the setup paths took setup at SS from -45.9 ps to -1.1 ps before routing, and the
remaining path, from ``u_bank7/scan_out[0]`` to the ``scan_out[14]`` port, was left by sizing and buffering
(RSZ-0062).
Hold was repaired at FF from -8.8 ps to +5.0 ps.
A second slew repair, for three nets that the hold buffers took over the limit, put fast repeaters behind slow
hold buffers and took hold at FF back to -10.4 ps, so hold is repaired once more after it.

From the stage's log and the router::

    eco: routed, slow: setup -45.9 ps (TNS -1320.3 ps), hold 2.5 ps
    eco: routed, fast: setup 105.9 ps (TNS 0.0 ps), hold -8.8 ps
    eco: 89 cells swapped to SLVT for setup
    eco: after the second hold repair, slow: setup -1.1 ps (TNS -1.1 ps), hold 10.4 ps
    eco: after the second hold repair, fast: setup 120.9 ps (TNS 0.0 ps), hold 5.0 ps
    eco: 214 cells more (214 added), 103 resized, 558 nets to route again
    [INFO DRT-0199]   Number of violations = 7532.
    [INFO DRT-0199]   Number of violations = 233.
    [INFO DRT-0199]   Number of violations = 167.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:59:03, elapsed time = 00:32:32, memory = 14411.82 (MB), peak = 16299.46 (MB)
    eco: after routing, slow: setup -3.6 ps (TNS -4.3 ps), hold 9.1 ps

From the sign-off run::

    fail slew/func/SS: 1 pins over; worst _55675_/Y 0.3207 ns (at most 0.32)
    setup/func/SS pass 0.005788 ns (at least 0), g_lane[1].u_window.slot_valid[1]$_SDFF_PN0_/QN to g_lane[2].u_lane.entry_data[192]$_DFF_P_/D
    output_setup/func/SS pass 4.1e-05 ns (at least 0), u_bank7/scan_out[0] to scan_out[14]
    hold/func/FF pass 0.004222 ns (at least 0), req_data[246]$_DFF_P_/QN to g_lane[2].u_window.g_slot[0].request[130]$_DFF_P_/SI
    fail slew/func/TT: 121.36 ps (at most 60), u_reset.bank_ring_register[1]$_DFF_P_/CLK; 30 of 13073 pins over
    SIGNOFF FAIL hju_top (not signed off): 0 passed; failed: slack; open: clocks, electrical

The slack check fails only on the pending rows of setup, output setup and hold, under which nothing fails now.
The stage's own session reads the ``scan_out[14]`` port path 3.6 ps short, where sign-off, one corner a run,
reads +0.04 ps: the port's output delay is taken from a mean clock arrival that mixes the two corners loaded in the
stage's session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release-2 sign-off
     - After the repair stage (top-eco-1)
   * - setup WNS at SS, functional mode
     - -45.9 ps, 117 endpoints, TNS -1.29 ns
     - +5.8 ps
   * - output setup at SS (``scan_out[14]``)
     - -25.9 ps
     - +0.04 ps
   * - setup WNS at TT, FF; shift mode at SS
     - +55.8 ps, +105.1 ps; +847.7 ps
     - +82.1 ps, +124.1 ps; +847.7 ps
   * - hold WNS at SS, TT, FF
     - +2.5 ps, -3.5 ps, -8.8 ps
     - +9.1 ps, +9.8 ps, +4.2 ps
   * - signal slew over 320 ps
     - 114 pins at SS (worst 437.0 ps), 1 at TT, 1 at FF
     - 1 pin at SS (``_55675_/Y``, 320.7 ps), none at TT or FF
   * - clock-pin slew at TT
     - 115.1 ps, 30 pins over 60 ps
     - 121.4 ps, the same 30 pins
   * - clock latency and skew (sign-off)
     - 492.6 ps, 50.1 ps
     - 493.3 ps, 49.1 ps
   * - cells changed
     -
     - 297 swapped to SLVT, 103 resized, 214 added (156 slew repeaters, 58 hold buffers)
   * - SLVT share, a count of the DEF's logic cells
     - 1.35% (routed database, before the swaps)
     - 1.74%
   * - nets routed, other nets whose wires changed
     -
     - 558 (214 of them new), 57 (one of them a clock leaf net)
   * - router violations
     - 0
     - 7,532 after the first pass, 0 after the fifth
   * - stage time at 6 threads
     -
     - 3,121 s, of which the route session about 38 minutes (5 minutes of pin access)

Two misses are left.
The driver ``_55675_`` of ``u_bank3/req_data[25]`` was planned below 288 ps and reads 320.7 ps once routed, so its
first repeater stands too far out; a larger slew margin at the top, or sizing the driver up, would take one more
route.
The clock-pin slew at TT comes from the balancing buffers of the tree stage and is not a repair target of this
stage; it reads 6.3 ps more than in release-2 although the net ``clknet_ring_clk_trim_639`` and its driver are
unchanged, which has not been analysed.
Two earlier trials of the stage on the same database (commits 060c648 and ab90d03, before the global route and
the second hold repair) also routed clean in 39 and 40 minutes; the first, with the resizer's threshold swaps,
missed setup at SS by 4.0 ps in sign-off.
The equivalence, DRC, LVS, IR and power checks were not run on this top, and no GDS was streamed for it.
The stage was not run twice on the top, so its repeatability there rests on the bank's two runs.
