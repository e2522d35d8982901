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

DRC and LVS failed only because the bank's GDS had not been streamed when that run began; a second run of those two checks on the streamed GDS gave ``PASS lvs 7 of 7``.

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
