Flat timing of every register path, and the lane margins, of release-8
=======================================================================

These runs read the outputs of run release-8 (``make signoff`` on commit 3ed39f7) again.
The flat sessions ran from the project's root on one thread with ``TOP_OUT`` and ``BANK_OUT`` set to release-8's sign-off folders, about 5.5 minutes and 4.2 GB each.

The port reference read flat
----------------------------

Until commit a1d9ede the flat timing check judged only the paths through the bank port groups.
A path inside one level was read only by that level's sign-off, with the other level as a view.
A reading of the whole flat design, with the check's own ``checks/flat_design.tcl`` and ``find_timing_paths`` to every endpoint, gave each level's sign-off figures again, except one setup path of the top at SS:

.. code-block:: text

   whole: max top: 268 worst -2.225109 g_lane[1].u_hash.row[105]$_DFF_P_/D

   Startpoint: in1_valid (input port clocked by clk)
    509.1  509.1   clock network delay (propagated)
    400.0  909.1 v input external delay
           1370.0   data arrival time
           1367.8   data required time
             -2.2   slack (VIOLATED)

The port delays count from the register nearest the mean clock arrival, which ``at_mean_arrival`` of sign-off's SDC helper picks as the constraints are read.
Read flat, it picks among the registers of both levels, here ``u_bank7/u_result_queue.entry[855]`` at 509.1 ps.
The top's sign-off picks among the top's registers, ``g_landing[5].u_landing.g_entry[2].data[127]`` (late arrival 496.7 ps at SS), and a session with sign-off's own inputs of the top (libraries, final database, SPEF and constraints at SS) read the same path at +10.2 ps with the same worst setup as sign-off (+5.2 ps).
So the miss comes from the reference and not from the design.

The check could not take the port delays off to read the rest, because sign-off's helper stops ``unset_input_delay`` on such a port:

.. code-block:: text

   Error: unset.tcl, 8 in0_valid already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

Commit a1d9ede therefore reads every path that a register or an SRAM launches and that ends at a register or SRAM input, in two sets (endpoints inside the banks, 147,952, and in the top, 39,219), and fails on a negative slack in either set.
The port paths stay with the top's sign-off and with the bank port groups.

Results
-------

``make flat-timing clock-insertion`` at commit a1d9ede on release-8's outputs (log of that run, ``make -j2``) passed every run:

.. code-block:: text

   flat_timing: register and SRAM paths in the banks, setup 5.6 ps at u_bank4/decode_match[0]$_DFF_P_/D, hold 21.3 ps at u_bank4/u_ring.status_hold[111]$_DFF_P_/D ok
   flat_timing: register and SRAM paths in the top, setup 5.2 ps at out3_data[63]$_DFF_P_/D, hold 15.1 ps at g_lane[0].u_hash.seed_folded[5]$_SDFFE_PN0P_/SI ok
   FLAT_TIMING PASS: worst setup 288.2 ps, worst hold 60.7 ps at SS, mode func (flat); register and SRAM paths setup 5.6 ps, hold 21.3 ps in the banks, setup 5.2 ps, hold 15.1 ps in the top

.. list-table:: Register and SRAM paths read flat, against each level's sign-off in release-8
   :header-rows: 1

   * - Mode and corner
     - Banks, setup / hold
     - Bank sign-off
     - Top, setup / hold
     - Top sign-off
   * - func, SS
     - +5.6 / +21.3 ps
     - +5.9 / +21.6 ps
     - +5.2 / +15.1 ps
     - +5.2 / +15.1 ps
   * - func, FF
     - +355.0 / +6.3 ps
     - +137.5 / +6.3 ps
     - +363.0 / +4.7 ps
     - +210.6 / +4.7 ps
   * - shift, SS
     - +814.5 / +21.3 ps
     - +814.5 / +21.6 ps
     - +839.7 / +15.1 ps
     - +839.7 / +15.1 ps
   * - shift, FF
     - +913.8 / +6.3 ps
     - +913.8 / +6.3 ps
     - +916.6 / +4.7 ps
     - +916.6 / +4.7 ps

Setup at FF in the functional mode is higher flat because sign-off's worst there runs through a port (the bank's ``req_valid`` input, the top's ``out1_ready``).
Inside a bank the flat design reads at most 0.3 ps less than the bank alone, so the bank keeps its hold margin when the top's tree drives its clock pin.
The port groups read as in release-8.

With 18 ps of hold uncertainty in the functional constraints at FF, the check fails in both sets as it must (``make checks-faults``, case ``flat_registers``):

.. code-block:: text

   flat_timing: register and SRAM paths in the banks, setup 355.0 ps at u_bank4/u_match_store.read_decoded[33]$_DFF_P_/D, hold -1.7 ps at u_bank4/issue_bucket[0]$_DFF_P_/SI FAIL
   flat_timing: register and SRAM paths in the top, setup 363.0 ps at out1_data[134]$_DFF_P_/D, hold -3.3 ps at g_landing[2].u_landing.res_credit$_SDFF_PN0_/SI FAIL
   FLAT_TIMING FAIL: register and SRAM paths fail in the banks and the top, worst setup 580.2 ps, worst hold 5.9 ps at FF, mode func (flat)

Mean arrivals and lane margins
------------------------------

The clock insertion check of a1d9ede also prints the mean arrival at each level's registers:

.. code-block:: text

   clock_insertion: mean at the top's registers 496.9 ps over 12893 registers
   clock_insertion: mean at the banks' registers 512.4 ps over 44072 registers
   CLOCK_INSERTION PASS: insertion 539.7 ps, skew 71.1 ps at SS (flat)
   clock_insertion: mean at the top's registers 313.7 ps over 12893 registers
   clock_insertion: mean at the banks' registers 327.4 ps over 44072 registers
   CLOCK_INSERTION PASS: insertion 358.5 ps, skew 69.2 ps at FF (flat)

The integration notes had told the chip's tree to balance the unit's ``clk`` pin on the latest sink, 539.7 ps at SS.
That would clock the neighbors' lane registers 42.8 ps after the reference of the lane budgets, and the west inputs have 10.2 ps of setup there.
The notes now give the mean at the top's registers as the arrival to balance on, and the margin of each edge.

The top's view sessions of a1d9ede print those margins.
They ran once for each corner on release-8's final top (``6_final.odb``, ``final.spef`` and the bank's views of release-8, in a build folder of their own, 2 threads), and the LEF and the three Liberty views that they wrote equal release-8's byte for byte.

.. code-block:: text

   views: west inputs at slow, setup 10.2 ps, hold 60.0 ps
   views: west outputs at slow, setup 357.1 ps, hold 140.2 ps
   views: east outputs at slow, setup 155.0 ps, hold 76.2 ps
   views: east inputs at slow, setup 16.8 ps, hold 59.2 ps
   views: west inputs at fast, setup 255.1 ps, hold 14.9 ps
   views: west outputs at fast, setup 450.5 ps, hold 76.6 ps
   views: east outputs at fast, setup 320.9 ps, hold 35.4 ps
   views: east inputs at fast, setup 210.6 ps, hold 23.3 ps

The sessions' worst slacks equal sign-off's (SS +5.2 / +15.1 ps, TT +143.3 / +14.1 ps, FF +210.6 / +4.7 ps), and the east outputs' hold at SS equals sign-off's ``output_hold/func/SS`` item (0.076201 ns at ``out1_data[78]``).
The west inputs' setup at SS, +10.2 ps, is listed as a weakness in the integration notes.
