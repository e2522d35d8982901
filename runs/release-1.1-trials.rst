Release 1.1 trials
==================

Release 1.1 adds the ``REVISION`` register, spare cell clusters at both levels and the metal-only ECO stage.
These runs tried each part on the current sources before the release run, in build folders of their own.
None of them is a clean ``make signoff``, so none of their figures is a release figure.

Synthesis with the revision pairs
---------------------------------

Both levels keep all sixteen tie cells of their ring node, each bit on the cell of its value and the other cell driving a net with no load.
The bank synthesizes to 23,255 cells (release-8: 23,229) and the top to 49,685 (49,662).

.. code-block:: text

   TIEHIx1_ASAP7_75t_L \u_ring.u_revision.g_bit[0].u_high  (
     .H(\u_ring.revision[0] )
   TIELOx1_ASAP7_75t_L \u_ring.u_revision.g_bit[0].u_low  (
     .L(\u_ring.u_revision.low[0] )

The four-state reset check could not compile the RTL at first, since Icarus has no model of a kit cell:

.. code-block:: text

   xcheck: rtl/ring_revision.sv:16: error: Unknown module type: TIEHIx1_ASAP7_75t_L
   XCHECK FAIL: Icarus cannot compile the design (exit 144) at rtl/ring_revision.sv:16 rtl/ring_revision.sv:21

The check now models each kit cell that the RTL instantiates from the kit's Liberty with Yosys, and passes (``XCHECK PASS``).

Placement with spares (spares-place-1)
--------------------------------------

``flow/spares.tcl`` ran after global placement of each level, on a bank built from these sources and on a top placed on that bank's views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Top
   * - clusters, grid pitch
     - 27, 23.3 x 24.4 um
     - 58, 28.9 x 30.3 um
   * - spare cells (share of logic cells)
     - 351 (1.57% of 22,417)
     - 754 (1.49% of 50,674)
   * - farthest point of the area from a cluster
     - 17.0 um (reach 20 um)
     - 35.2 um (reach 40 um)
   * - placed utilization before and after
     - 56.8% and 57.1%
     - 76.5% and 76.5%
   * - placement WNS before and after
     - +9.73 and +9.72 ps
     - -60.56 and -60.56 ps (TNS -214.3 and -237.7 ps)

Each cluster holds one each of INVx1, INVx4, BUFx2, BUFx4, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x2, HB1xp67, HB2xp67, HB4xp67 and SDFHx1 (all ``_ASAP7_75t_L``), with one tie-high and one tie-low cell for their inputs.
The placed-floorplan check passes at both levels with the spare flops on core chains (bank 5,729 of 5,729 flops, top 13,131 of 13,131).
Equivalence and the RTL comparison pass on the placed bank and on the placed top with the spares in (``PASS equiv 6 of 6``, ``PASS rtl 6 of 6``, compared with ``scan_en`` and ``test_mode`` low).

The spares add 0.3 points of bank utilization, not the 1.3 points that the plan expected, because the 1.5% is counted in cells and the spare cells are small.
At the top, six of the sixteen core chains now end on a spare flop, since spare flops are the nearest flops to the south scan ports.
The top's area of spares is the spine, 20 um into each channel mouth and the ring and clock pins on the south edge; the inside of the channels and the margins have none, and about 0.7% of the top's cells sit there.

Bank with spares to sign-off (bank-spares-1)
--------------------------------------------

The bank was built from placement to GDS and views at the pinned thread counts (detailed route 2,363 s at 6 threads) and signed off with ``--out`` outside the build.
Its spares were placed by the previous wording of ``flow/spares.tcl``, whose only differences are its log lines and one split condition; placing again with the final wording gave the same spare cells.

.. code-block:: text

   eco: after final swaps, slow: setup 5.0 ps (TNS 0.0 ps), hold 29.3 ps
   eco: after final swaps, fast: setup 131.5 ps (TNS 0.0 ps), hold 6.1 ps
   SIGNOFF FAIL hju_bank (not signed off): 27 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults

DRC and LVS failed only because the bank's GDS had not been streamed when that run began.
A second run of those two checks on the streamed GDS passed both (``PASS drc 3 of 3``, 13,280 markers in 14 rules that stock blocks break too; ``PASS lvs 7 of 7``), so every check of the bank passed on this build across the two runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-8
     - bank-spares-1
   * - setup at SS, func
     - +5.9 ps
     - +5.0 ps
   * - hold at FF
     - +6.3 ps
     - +6.1 ps
   * - hold buffers
     - 3,114
     - 3,016
   * - cell area
     - 4,199.9 um2 (the bank of eco-trial-1, without spares)
     - 4,232.4 um2
   * - power at TT
     - 35.7 mW
     - 35.7 mW
   * - latency, probe rows per 1,000 cycles
     - 11 cycles, 3,911
     - 11 cycles, 3,911

The 421 spare and revision cells kept their master, place, orientation and dont_touch from placement to the final database.
Only the spare flops' clock pins moved, onto leaves of the tree, and the hold repair buffered two of their scan inputs.
The scan shift check passed with 5,729 flops and the revision check with the pair cells at most 0.65 um apart, on the same bank built in another folder.

Metal-only ECO trial (eco-trial-1)
----------------------------------

``make bank-metal-eco ECO=rehearsal`` ran on a bank built from these sources before the spares existed, with a patch that only moved ``REVISION`` from 0x11 to 0x12.
It changed four nets (``u_ring.revision[0]``, ``u_ring.revision[1]`` and the two unused pair nets), routed them in 680.7 s (incremental global route 4.0 s, detailed route 676.8 s), and left every other net's wiring as it was.
Setup and hold were unchanged (SS +8.9 and +21.6 ps, FF +132.2 and +8.8 ps).
Its sign-off with the ``[frozen]`` table passed every check but ``record``, which needs a row in the run table (``PASS frozen 4 of 4``, with ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2``).
Two more runs wrote the same DEF, netlist, LEF and Liberty byte for byte; the SPEF and GDS differ only in their dates.
The unused cells of that bank lay up to 190 um from their partners, so ``u_ring.revision[0]`` was routed again across the bank; the spares build places each pair together.

The bank's own clock spread from 224.6 to 311.7 ps at SS (release-8: 205.7 to 292.6 ps).
A bank built from the same sources without spares (the base of eco-trial-1) gave 225.7 to 304.4 ps, so most of that shift comes with the new placement of the changed netlist and about 7 ps with the spare flops.
The latest register now lies 11.7 ps beyond the bank's 300 ps share of the insertion budget.

Bank rehearsal on the bank with spares (bank-rehearsal-trial-1)
---------------------------------------------------------------

``make bank-metal-eco ECO=rehearsal`` ran on the final database of bank-spares-1 with the rehearsal's full patch: ``REVISION`` to 0x12 and the small spare buffer of cluster 2_0 put ahead of the D input of the ``INJECT_CTRL`` bit 1 register, which runs on ``ring_clk``.
The bank part of the stage finished; the part that streams the top again stopped, as it must, since no routed top existed (``stage: hju_top 7_gds: missing input build/hju_top/final.def``).

.. code-block:: text

   metal_eco: 248902 cells, each with its master, place and orientation unchanged
   metal_eco: the revision pairs now give 0x12
   metal_eco: 7 nets changed
   metal_eco: other nets whose wires the router moved (0):
   metal_eco: route time 660.7 s
   metal_eco: corner slack    before_ps   after_ps before_tns  after_tns
   metal_eco: SS     setup          5.0        5.0        0.0        0.0
   metal_eco: SS     hold          29.3       29.3
   metal_eco: FF     setup        131.5      131.5        0.0        0.0
   metal_eco: FF     hold           6.1        6.1

Hold at FF stays closed with no cell added.
The rehearsal's own sign-off (``signoff/hju_bank.rehearsal.toml``, ``-j 6``) passed every check but ``record``, which asks for the run table's row that a ``--record`` run of the real rehearsal will write:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 89 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hju_bank.rehearsal: run once with --record, and commit it
   SIGNOFF FAIL hju_bank.rehearsal (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its figures read ``cells_added=0``, ``cells_removed=0``, ``cells_resized=0``, ``cells_moved=0`` and ``nets_rerouted=5``, with setup +5.0 ps and hold +6.1 ps as before.
The bench, gate simulation of the patched netlist, equivalence and the RTL comparison all ran on the patched sources, so every bank node read 0x12.

Top tree with spares (top-spares-1)
-----------------------------------

The top was placed on the views of bank-spares-1 and taken through its tree stage.
Its registers arrive about 50 ps later at that stage than in release-8, and the balancing then put a 30 ps delay buffer ahead of the banks:

.. code-block:: text

   clock: clk bank pins at 288.8 ps, bank sinks 513.4 to 600.5 ps by the routed bank's span, top registers 565.5 to 607.7 ps (mean 579.0), gap between the middles -29.6 ps
   clock: clk 1 delay buffers ahead of the banks, 30.0 ps

In release-8 the same line read ``top registers 512.5 to 554.5 ps (mean 528.6), gap between the middles 0.4 ps`` and no delay buffer was added.
The trim stage's target, the arrival that covers 95% of the registers, rose to 576.3 ps, and the 58 spare flops arrive at 562.7 to 585.3 ps, inside the registers' span, so they are not the latest sinks.
To find the cause, the tree stage ran again on a copy of the same placed top with the 58 spare flops' clock pins taken off the clock (4 threads, in a folder of its own):

.. code-block:: text

   clock: clk round 1, target 511.4 ps, 114 units from 304.6 to 534.9 ps, 104 changed
   clock: clk bank pins at 284.4 ps, bank sinks 509.0 to 596.1 ps by the routed bank's span, top registers 496.4 to 549.3 ps (mean 518.2), gap between the middles 29.7 ps

With the spare flops on the clock, round 1 read ``target 576.3 ps, 123 units from 300.5 to 582.3 ps``.
The spare flops add nine balancing units, and the builder's tree reaches every unit about 48 ps later, so the spare flops at the channel mouths and on the south edge, away from the spine's registers, stretch the whole tree.
Without them the top lands 29.7 ps early against the banks instead, because the bank's own span moved 19 ps later (above), and the stage adds a delay buffer ahead of the top's registers.
Two of the 58 clusters sat at the south edge, by the ring and clock pins, about 150 um below the spine, and their flops were the farthest sinks of the tree.
The top's spare area is now the spine and the channel mouths beside it alone, as the plan gives it, and the pin ends of the channels are left out (``flow/spares.tcl``).
Placed again, the top has 60 clusters of 780 cells (1.54% of 50,674 logic cells) on a grid of 15 columns by 4 rows, with every point of the area within 26.5 um of a cluster, and its tree stage printed:

.. code-block:: text

   clock: clk round 1, target 535.9 ps, 116 units from 307.8 to 551.2 ps, 110 changed
   clock: clk bank pins at 284.7 ps, bank sinks 509.3 to 596.4 ps by the routed bank's span, top registers 523.1 to 562.7 ps (mean 542.4), gap between the middles 9.9 ps
   clock: clk 0 delay buffers ahead of the registers, 0.0 ps

The spread over both levels at this stage is 87.1 ps, as in release-8 (86.9 ps, 71.1 ps once routed), and the latest sink lies 19.0 ps later than release-8's at the same stage, the bank's own shift.
The spare flops still cost the top about 24 ps of tree latency against none at all (target 535.9 ps against 511.4 ps).
If the routed top keeps this, the insertion over both levels comes near 559 ps at SS (release-8 539.7 ps, limit 595 ps), and the release run must be read for it first.
