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

A misfit end-of-probe marker
----------------------------

The lane's record of its sender's join ended on every end-of-probe marker that the lane took, whatever the phase.
An end-of-probe marker in the build phase does not fit the phase, so the phase rules drop it and the join goes on, but the record ended there.
A join whose build phase held such a marker ahead of a core reset was therefore not marked lost, and one whose lane took the marker after the reset stopped dropping there.
In both, the rest of the lost join opened again as a join of its own at the next build-phase item that carried the start fields, with the same partial results and correct end results as the fault above.

Each lane now also records whether it has taken its join's end-of-build marker, and the record ends only on an end-of-probe marker taken after it (commit cf1fcbb).
An item whose phase code does not fit the recorded phase neither starts nor ends the record, so a build-phase item with the start fields in the probe phase starts nothing.
The mend adds one flop to each lane; the top's synthesis gave 49,739 cells (49,622 in release-9, whose netlist differs in more than the lane).
*Ballito-HJU interface*, Resets, and the specification's Phase control now say which end-of-probe marker ends the record.

The resets case has two more sections at its end (commit 9c3f4e6), written from the interface by a different author than the mend:

* join number 70 (the bench's join 23), every lane's fifth item an end-of-probe marker, the join start and number on the first build row and on every build-phase item from the 32nd on, a core reset once every lane has taken ten items;
* after a core reset with no join under way, join number 72 (the bench's join 25), the join start on every build-phase item, the misfit marker as the 25th item and a build row with the start fields after the third probe row of every lane, a core reset once every lane has taken twelve items.

Each lane has 44 build rows.
The following join must match the model, ``JOINS`` must read 1 once the lanes have drained, and ``DROPPED`` must count the lost join's items taken after ``rst_n`` rose.
Ahead of its reset the first section checks that ``DROPPED`` reads 4, the four misfit markers (as it also does on the RTL before the mend), and the second that it reads 0.
The resets run grew from 57,233 to 66,293 cycles.

On the RTL of commit b898c2b, with the new case (``signoff run --only bench -j 3``), both resets runs fail at the first section, and each section alone fails in a variant of the case without the other (the last line, from the variant with the second section alone, where the bench counts it as join 23):

.. code-block:: text

   [57805] core reset ends: join 23 abandoned, join 24 is next
   [58119] ERROR unexpected result on lane 0 in join 24: kind 1 ... key b6a75a19
   [58425] ERROR unexpected result on lane 0 in join 24: kind 0 ... key 38e2c6e3 row 000049

On commit cf1fcbb with the new case, ``signoff run --only lock,design,bench,coverage`` passed at both levels (top bench 16 of 16 in 108 s, coverage 3 of 3):

.. code-block:: text

   DROPPED 332, expected 332 (lanes 0 to 3 took 80 85 79 88 items of join 23 after rst_n rose)
   DROPPED 322, expected 322 (lanes 0 to 3 took 89 72 87 74 items of join 25 after rst_n rose)

The lanes had taken 14 and 15 items when ``rst_n`` rose, short of the 32nd item in the first section and of the misfit marker in the second.
The bench does not check that at run time.
The bank's bench runs took 39.9 s together in that run, against sign-off's advice of 40 s, and 41 to 47 s in some runs while the machine was loaded.

The hand mutants were cut again for the mended lane, and three were added: any end-of-probe marker ends the record (the fault), the probe phase recorded on any item, and a build-phase item with the start fields in the probe phase starting the record again.
Against the bench of commit 9c3f4e6, 13 of the 15 fail and 2 pass (table in ``tests/mutants/README.rst``).
Both that pass are equivalent: ``lane_lost_from_in_join`` as before, and ``lane_lost_every_core_reset``, which the bench caught before the mend, because the mended lost flag is kept only while the lane stays in a join and no item is taken before the first edge after the port reset.
Only the stray start among the probe rows of the second section catches the mutant that starts the record again in the probe phase, and only through the bench's watchdog after 400,000 cycles.

Not tested: a misfit item at the gate after a reset of both together, and misfit items of other kinds (a probe row in the build phase, an end-of-build marker in the probe phase) around a core reset.
