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
