Top scan chain order
====================

Cause
-----

The scan stitch ran each top chain from its ``scan_in`` port through the top's flops into the bank's scan input, and then out of the bank's ``scan_out`` to the top's port.
It moved 17 bank inputs (``scan_in[0..1]`` of every bank and ``ring_scan_in`` of ``u_bank0``) off the nets that the RTL gives them, so equiv and rtl failed on them at the top.
Each chain also ended on the bank's clock-to-``scan_out`` arc (405 to 460 ps at SS) and up to 420 um of the top's wire, which missed output setup at SS in release-2 (-25.9 ps, ``u_bank7/scan_out[0]`` to ``scan_out[14]``).

Fix
---

Each chain now starts on the bank's scan output net, runs through a slice of the top's flops and ends on the port through the buffer beside its pin.
The slices are cut by x in the order of the banks' ``scan_out`` pins, and each is walked from its end nearer the bank.
The last flop of every chain is the free top flop nearest its port, because most slices lie far from the ports at the mouth of the middle channel.
No bank input is moved, and ``[[inserted]]`` names only ``scan_out`` and ``ring_scan_out``.
On the placed bank the new script gives exactly the old chain order.

Runs
----

Both runs placed the same floorplan and grid at 4 threads, on the routed bank's views of release-2, which were not rebuilt.
Run top-place-scan-1 is ``make THREADS=4 -o bank-routed-views top-place`` on commit 55c5486 (319 s for the placement stage).
Run top-place-scan-0 is ``flow/place.tcl`` of commit 7d1021b on the same grid database, so the two differ only from the stitch on.
The stitch lines of top-place-scan-1, as printed:

.. code-block:: text

   scan: chain core0 from u_bank0/scan_out[0] to scan_out[0], 805 flops, last req_data\[153\]$_DFF_P_, first flop 76.7 um from the source, last 157.7 um from the port
   scan: chain core7 from u_bank3/scan_out[1] to scan_out[7], 806 flops, last req_data\[147\]$_DFF_P_, first flop 51.8 um from the source, last 164.9 um from the port
   scan: chain core14 from u_bank7/scan_out[0] to scan_out[14], 806 flops, last req_data\[151\]$_DFF_P_, first flop 41.0 um from the source, last 166.4 um from the port
   scan: chain ring from u_bank7/ring_scan_out to ring_scan_out, 180 flops, last ring_out\[5\]$_SDFF_PN0_, first flop 403.7 um from the source, last 3.1 um from the port

The ring chain's first flop lies 403.7 um from ``u_bank7``, because the walk takes the north half of a slice first, and the north half of the top's ring flops lies at the west end of the spine.
Only the south half reaches east to 454.8 um, where the walk ends before the chain takes its last flop beside ``ring_scan_out``.

.. list-table::
   :header-rows: 1

   * - Figure, placed top at SS, ideal clocks
     - top-place-scan-0
     - top-place-scan-1
   * - WNS, TNS
     - -109.2 ps, -820.8 ps
     - -34.6 ps, -282.1 ps (the first hash stage, as before)
   * - Worst path to a ``scan_out`` port
     - -109.2 ps from ``u_bank3``
     - +202.7 ps from ``req_data[156]``
   * - Worst path from a ``scan_in`` port to a bank
     - none (the ports fed top flops)
     - +32.0 ps to ``u_bank3/scan_in[1]``
   * - Global route wire length, overflow
     - 998,182 um, 0
     - 1,000,876 um, 0
   * - Floorplan check (``make top-check-floorplan``)
     - 19 fails, 17 bank scan inputs off the RTL's net
     - all passed, 24 bank scan inputs on the RTL's nets
   * - equiv, rtl on the placed netlist
     - not run
     - every item passed

equiv and rtl ran as ``signoff run --only equiv,rtl`` on a copy of ``signoff/hju_top.toml`` whose ``odb`` names the placed database.
equiv passed 6 of 6 items and rtl 6 of 7, the seventh being the pending row ``hju_top:rtl:macros``, under which nothing fails now.
``signoff run signoff/hju_top.toml --early build/hju_top/3_place.odb`` gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passed.
``checks/scan_shift`` on the placed top's netlist and the bank's view netlist passed, 58,689 flops on 17 chains (3,559 to 3,561 on the core chains, 1,724 on the ring chain).
The new fault case (``make top-check-floorplan-fault``) failed as it must, on one chain, the bank scan inputs and the scan coverage.

Open
----

The RTL joins each ``scan_in`` port straight to its bank, and the bank's view keeps a setup check on ``scan_in`` in functional mode, so the path from the port's 500 ps input delay to the bank pin is now timed.
With ideal clocks the check takes the bank's own clock tree (137.4 ps at SS) off the required time.
Once the top's tree is built, the required time counts from the bank pin instead (205.0 ps at SS for ``u_bank3`` on the routed top of run top-route-1), and the port delay from a top register at 488.0 to 512.5 ps.
This estimate therefore takes 146 to 170 ps off the placed slack, which leaves -79 to -138 ps on the four scan inputs of banks 0 and 3, +3 to +51 ps on banks 4 and 7, and at least +53 ps on the others.
The same arithmetic turns the placed -29.3 ps of the old ``u_bank7`` to ``scan_out[14]`` path into the -42.8 ps that the flow's own report gives on that routed top, once its longer routed wire is counted.
The estimate rests on placement wires and leaves out the setup repair after the clock tree, so a clock tree and a global route must confirm it.
The pending rows ``hju_top:equiv:macros`` and ``hju_top:rtl:macros`` are left in place until a sign-off run on the final netlist, and ``hju_top:slack:output_setup/func/SS`` until a routed run.
Hold on the new bank-to-top scan paths was not measured, and the bank was not rebuilt.
