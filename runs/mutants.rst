Mutant runs
===========

The first mutant run on the top could not start its draw.
With no mutant on, the seed run failed on the RTL as Yosys reads it::

    error run: with no mutant on, run test=seed of hju_top_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL, after: [4743] ERROR node 0 register 12 reads 00, expected ed (mask ff)

The top ring node wrote the seed bytes through an indexed part-select, ``seed[address[1:0]*8 +: 8]``, which Yosys turned into a select at a negative offset, so ``SEED`` bytes 1 to 3 were never written.
The write is now a case on the address, and the reference run passes.

The next run caught 24 of 30 mutants in the full draw, below the bar of 26, and passed the control draw::

    fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Each survivor was answered with a test from the specification: check-bit errors in entry 1 of a bucket word, a hot key in every bank at one result a cycle, forwarded match words around a clear and a set bit in bank 0, result lanes held across both end results, two results a probe under back-pressure, and a ring reset that outlasts a core reset while the gate must stay closed.
Each new test fails with its mutant on and passes on the design as written.

.. list-table::
   :header-rows: 1

   * - Run
     - Full draw
     - Control draw
     - Time at 4 threads
   * - seed byte write fixed
     - 24 of 30
     - passed
     - 827 s
   * - new tests, commit 21a9503
     - 30 of 30
     - 20 of 20
     - 459 s
