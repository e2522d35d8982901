A join lost in a core reset
===========================

A core reset in mid-join must lose that join on every lane, even where the filter engine sets the join start (``payload[24]``) and the join number on every build-phase item, which *Ballito-HJU interface*, Input items, allows.
The gate took every build-phase item with ``payload[24]`` set for a join start, so the rest of the lost join opened as a join of its own after the reset, with its probes answered from a table that held only the rows sent after the reset, and with correct end results.

Cause and mend
--------------

The phase control kept no record across a core reset of the join that was lost.
Each input lane now follows the joins that its sender offers, from the taking of a join start to the taking of an end-of-probe marker, in a register that a core reset alone leaves as it is (``rtl/top_lane.sv``).
A core reset while the lane is in a join marks the lane lost, every item that it takes until that join's end-of-probe marker carries a tag bit through the lane buffer, and the gate never takes a tagged item for a join start (``rtl/top_phase.sv``).
The unit cannot tell a power-up from a core reset, so the tracking is cleared only while both resets are low together, through one more ``sync_bit`` that takes ``ring_rst_n`` into ``clk`` (``rtl/top_reset.sv``); *Ballito-HJU interface*, Resets, names that as the power-up reset.
The RTL adds 27 flops to the top: 4 lane trackers, 4 lost flags, 16 tag bits in the lane buffers, a two-stage synchronizer and 1 register.

Test
----

The resets case of the testbench ends with join 63, every build row and end-of-build marker of which carries ``payload[24]`` and number 63, a core reset of 40 ns once every lane has taken ten of its items, and the senders carrying on with the rest of join 63 and then join 64.
Join 64 must match the reference model, and once the lanes have drained and the result lanes have idled for 1,500 cycles ``JOINS`` must read 1.
The case was written from the interface by a different author than the mend, and sits in the resets case because sign-off takes at most 12 bench runs, so it also runs with ``test_mode`` high.

On the RTL before the mend (commit 218efd7), ``signoff run --only bench -j 3``, both resets runs fail as the rest of join 63 opens:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 87 s
   [39604] core reset
   [39644] core reset ends: join 16 abandoned, join 17 is next
   [40002] join 17 end of build
   [40015] ERROR unexpected result on lane 1 in join 17: kind 0 corr 0 unc 0 tag 2 key 9951cbe0 row 0000bd ...

A standalone version of the same case, run on that RTL with the error limit raised, also read ``JOINS`` as 2 (``node 0 register 16 reads 02, expected 01``) and missed 165 results of join 64.
On the mended RTL (commit 1a4f72c with the case of commit fab86c4), ``signoff run --only lock,design,bench,coverage`` passes at both levels, bench 16 of 16 and coverage 3 of 3:

.. code-block:: text

   [39604] core reset
   [39644] core reset ends: join 16 abandoned, join 17 is next
   2155 results checked, 179 ring frames
   BENCH PASS

The top's mutants pass on the mended RTL (``signoff run --only mutants -j 4``, 568 s): 30 of 30 caught and 20 of 20 in control, none of them drawn in the new lane tracking.

Two more sections were tried and not kept: a core reset in mid-probe of such a join, and one between the lanes' end-of-build markers with lanes 0 and 1 past theirs.
Both passed on the mended RTL (``test=resets`` at both levels), and also on the RTL before the mend, each in a variant of the case without the mid-build section: after a reset in mid-probe no build-phase item of the lost join is left, and between the markers the lanes still on the lost join's end-of-build marker are behind the others and drop it by the gate's own rule.
They therefore show nothing about the mend, and they pushed the bench's run time over the 40 s at which sign-off's gate simulation and mutants slow down (41 s at the bank).
A variant with every lane held short of its end-of-build marker failed on the RTL before the mend, as the kept mid-build section does.

Not tested: a reset of both together on such a join, and the ``DROPPED`` count after the reset.
