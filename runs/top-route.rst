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
