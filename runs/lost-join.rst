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

The resets case of the testbench has a section with join 63, every build row and end-of-build marker of which carries ``payload[24]`` and number 63, a core reset of 40 ns once every lane has taken ten of its items, and the senders carrying on with the rest of join 63 and then join 64.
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

``DROPPED`` after the reset
---------------------------

The bench now records every lane's taken count when ``rst_n`` rises, and the script op ``lost_join_dropped`` compares ``DROPPED`` at the last snapshot with the lost join's items taken after that, summed over the lanes (commit 223ca2a).
The count depends on the design's timing, so the bench counts it at run time rather than the generator.
At both levels (``signoff run --only bench -j 3``, bench 16 of 16 at each):

.. code-block:: text

   [44553] DROPPED 354, expected 354 (lanes 0 to 3 took 84 107 75 88 items of join 16 after rst_n rose)
   [44513] DROPPED 360, expected 360 (lanes 0 to 3 took 86 107 77 90 items of join 16 after rst_n rose)

The second line is the run with ``test_mode``, where the reset acts at its first edge, so no item is lost at edges 1 to 3.
The op failed as it must with the expected count raised by one (``ERROR DROPPED reads 354, expected 355``), with its argument missing (``ERROR unparsed script line``) and with the wrong join named.
*Ballito-HJU interface*, Resets and the ``DROPPED`` row, now say that a lane dropping a lost join counts those items.

Hand mutants
------------

Sign-off's mutant draws fell nowhere in the lane tracking, so twelve single-point mutants of it were written by hand (``tests/mutants/``) and run one at a time against the top's full bench (``signoff run signoff/hju_top.toml -j 3 --only bench``).
Against the bench of commit 05dec29, eight failed and four passed, and the four passed again with the ``DROPPED`` check of commit 223ca2a.
Three of them had no input in any case, so the resets case gained three sections at its end (commit 7c121ef): a ring reset alone while the lanes take the rest of a join lost in a core reset, build rows and an end-of-build marker carrying the lost join's start after a reset in mid-probe, and a probe row dropped at the gate of every lane before a core reset with no join under way.
The resets run grew from 44,753 to 57,233 cycles.
Against the bench of commit 7c121ef, all twelve were run again:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Bench
     - First failure
   * - ``lane_tag_never_set``
     - no tag written into the lane buffer
     - 14 of 16
     - ``[39972] ERROR unexpected result on lane 0 in join 17`` (resets, test_mode)
   * - ``phase_tag_ignored``
     - the gate ignores the tag
     - 14 of 16
     - ``[39972] ERROR unexpected result on lane 0 in join 17``
   * - ``lane_lost_cleared_by_core_reset``
     - a core reset clears the lost flag
     - 15 of 16
     - ``[40015] ERROR unexpected result on lane 1 in join 17`` (resets)
   * - ``lane_lost_never_cleared``
     - the lost flag is never cleared
     - 14 of 16
     - ``watchdog: 'wait_join 0 0 1' did not finish in 400000 cycles``
   * - ``lane_end_on_end_of_build``
     - the lane's join ends at its end-of-build marker
     - 14 of 16
     - ``[48663] ERROR unexpected result on lane 0 in join 21``
   * - ``reset_track_either_reset``
     - either reset alone clears the tracking
     - 15 of 16
     - ``[40015] ERROR unexpected result on lane 1 in join 17``
   * - ``reset_track_ring_alone``
     - a ring reset alone clears the tracking
     - 15 of 16
     - ``[44957] ERROR unexpected result on lane 0 in join 19`` (resets)
   * - ``reset_track_either_test_mode``
     - either reset pin clears the tracking in test mode
     - 15 of 16
     - ``[39972] ERROR unexpected result on lane 0 in join 17``
   * - ``lane_in_join_any_item``
     - any taken item starts the lane's join
     - 14 of 16
     - ``[54043] ERROR node 0 register 14 reads e9, expected 00 (mask ff)``
   * - ``lane_tag_wrong_entry``
     - the gate reads the tag of the second buffer entry
     - 14 of 16
     - ``watchdog: 'wait_join 0 0 11' did not finish in 400000 cycles``
   * - ``lane_lost_every_core_reset``
     - every core reset marks the lane lost
     - 0 of 12 runs
     - ``watchdog: 'wait_join 0 0 0' did not finish in 400000 cycles``
   * - ``lane_lost_from_in_join``
     - the lost flag takes the tracking register's present value, not its next
     - 16 of 16, passes
     - none

The last mutant is equivalent for every core reset of the minimum length: the two values differ only at the first edge of the reset, and ``inN_ready`` is low from the second, so no item is taken with the differing value.
It would differ only under an ``rst_n`` pulse of one edge, shorter than *Ballito-HJU interface*, Resets, allows.
Three mutants fail only one of the two resets runs, so each run is needed.
The mutants' runs took 66 to 129 s each.

Not tested: a reset of both together on such a join, ``DROPPED`` wrapping at 2^16, and a join start or end-of-probe marker taken at edges 1 to 3 of a reset, which the interface does not settle.
