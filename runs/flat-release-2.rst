Flat timing and gate simulation of release-2
============================================

These runs read the outputs of run release-2 (``make signoff`` on commit 1f9766a) again, to fill the bank budgets, the latency table and the test plan.
Every timing session ran on one thread from the project's root with ``TOP_OUT`` and ``BANK_OUT`` set to release-2's sign-off folders, as ``runs/release.rst`` describes, and took 3 to 7 minutes and about 4.2 GB.

Flat timing with every port group
---------------------------------

The flat timing check of commit 7d1021b gave the release record's figures again at SS and FF in both modes (func setup 218.8 ps and hold 18.6 ps at SS, hold 3.5 ps at FF; shift setup 8,846.1 ps at SS).
It judged five of the bank's seven port groups, and left the reset and scan pins out.
Commit cdb8688 adds the ``resets`` and ``scan`` groups.
The functional mode then fails on two banks, whose last chain flop drives the unit's ``scan_out`` port through the top's wire:

.. code-block:: text

   flat_timing: u_bank3  scan             -9.8      185.7 FAIL
   flat_timing: u_bank7  scan            -38.2      146.0 FAIL
   FLAT_TIMING FAIL: 2 port groups fail, worst setup -38.2 ps, worst hold 18.6 ps at SS, mode func (flat)

In the shift mode the new ``scan`` group had no timed path on seven banks, and with ``scan_en`` freed its ends were scan inputs, so the check failed it.
An sta session on the same flat design found why: in shift no rising clock passed any clock gate, so every register behind one had no launch or capture clock.

.. code-block:: text

   u_bank7/u_request_queue.g_entry[7].u_entry.u_gate/CLK     rise 407.699860 fall 5438.131836
   u_bank7/u_request_queue.g_entry[7].u_entry.u_gate/GCLK    rise -INF fall 5459.174805
   u_bank7/u_request_queue.entry[702]$_DFF_P_/CLK            rise -INF fall 5547.582520

The kit's Liberty makes the clock gates' falling ``CLK`` to ``GCLK`` arc conditional on ``(ENA) + (!ENA * SE)``, and sign-off reads copies without that condition.
Commit 693a6a0 makes the flat checks read the same copies, written to ``build/checks/liberty/``; they equal sign-off's copies of release-2 apart from blank lines.
The register above then takes its clock at 512.0 ps at SS, and every group of every bank has timed paths in both modes, the ``res`` group included, which the shift mode had passed only by the exception for groups without a path.

.. list-table:: Flat timing of release-2, worst over the eight banks
   :header-rows: 1

   * - Mode and corner
     - Check of 7d1021b
     - Check of 693a6a0
   * - func, SS
     - PASS, setup 218.8 ps, hold 18.6 ps
     - FAIL on ``scan``, setup -38.2 ps, hold 18.6 ps
   * - func, FF
     - PASS, setup 464.4 ps, hold 3.5 ps
     - PASS, setup 97.0 ps, hold 3.5 ps
   * - shift, SS
     - PASS, setup 8,846.1 ps, hold 18.6 ps, ``res`` without a path
     - PASS, setup 5,061.2 ps, hold 18.6 ps, every group timed
   * - shift, FF
     - PASS, setup 9,197.2 ps, hold 3.5 ps, ``res`` without a path
     - PASS, setup 5,413.7 ps, hold 3.5 ps, every group timed

The functional-mode figures of the five old groups did not change.
The clock insertion check of 693a6a0 gave the release record's figures again: earliest 374.5 ps and latest 552.9 ps at SS (skew 178.4 ps), 241.9 ps and 355.4 ps at FF (skew 113.5 ps).

The bank alone was read for each group in an OpenSTA session on its final database and the SPEF of each corner, with the bank's constraints and sign-off's Liberty.
Its worst slack equalled the bank sign-off's (setup 9.3 ps at SS, hold 7.3 ps at FF), and each group equalled the endpoint slacks of sign-off's timing reports.
The comparison with the flat figures is in *Ballito-HJU bank budgets*.

Both final netlists in one gate simulation
------------------------------------------

Sign-off simulates each level's netlists with the other level as RTL, so the two final netlists never ran together.
The testbench was built with Verilator from the flat netlists that sign-off's gate simulation wrote for both levels of release-2, the SRAM models and ``tb/hju_top_tb.sv``, with sign-off's options (86 s to translate, 4 minutes to compile on one job), and run with sign-off's random starts.

.. list-table::
   :header-rows: 1

   * - Runs
     - Starts
     - Result
   * - ``test=latency``
     - three random starts and all ones
     - BENCH PASS, 11 cycles for each of the eight banks
   * - the other eleven runs
     - one random start (``+verilator+rand+reset+2 +verilator+seed+1``)
     - BENCH PASS in each, ``FIGURE probe_rows_per_kcycle 3911`` in ``test=workload``, 10 minutes in all

An RTL run of ``test=latency`` with a monitor bound to each bank's request port, kept out of the repository, showed the eight latency rows reaching ``u_bank0`` to ``u_bank7`` in order, so each printed bank number is the bank that served the row.

Not run
-------

Flat timing and insertion were not read at TT.
The eleven other runs on both netlists ran from one start, not four.
The scan group's miss stays open until the scan chain order puts a top register behind every bank ``scan_out``.
