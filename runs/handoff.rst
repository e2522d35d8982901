Hand-off views
==============

handoff-1: ``make handoff`` on the routed outputs of release-2
---------------------------------------------------------------

The build folder held copies of both levels' routed outputs of run release-2 (a clean checkout of commit 1f9766a): final databases, DEF, GDS, netlists, SPEF, the bank's views and every stage key.
The flow's inputs changed after 1f9766a, so a plain ``make handoff`` would have rebuilt both levels from the clock tree on.
The target was therefore run on commit 73abd92, tree clean, with the routed stages taken as they stood:

.. code-block:: text

   make -o bank-gds -o bank-routed-views -o top-gds -o top-final handoff

This ran only the new stage ``top-routed-views`` (``flow/hju_top.views.tcl``), one corner a session at 2 threads: 93 s at SS, 79 s at TT and 77 s at FF, 4 min 9 s in all with a peak of 2.5 GB.
Each session reads the top's final database, the kit and the bank's view of its own corner, and the top's SPEF.
The bank's GDS, LEF, Liberty, netlist and SPEF, and the top's GDS, netlist and SPEF, are release-2's own files.
The manifest therefore names commit 73abd92, while its stage keys are those of release-2, so the files are release-2's and not a build of that commit.

The slacks that each session printed before it wrote its timing view agree with the top's sign-off in release-2, so each view was written with its own corner's delays and the fast view keeps the hold miss at FF:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, views session
     - Setup, sign-off
     - Hold, views session
     - Hold, sign-off
   * - SS
     - -45.9 ps
     - -45.9 ps
     - +2.5 ps
     - +2.5 ps
   * - TT
     - +55.9 ps
     - +55.8 ps
     - -3.4 ps
     - -3.5 ps
   * - FF
     - +105.9 ps
     - +105.1 ps
     - -8.8 ps
     - -8.8 ps

The sessions time on the final stage's SPEF and sign-off on its own extraction for each corner, which is the likely cause of the differences of up to 0.8 ps, though it was not traced.

``build/handoff/`` then held 21 files (581 MB) and ``manifest.csv``, which begins:

.. code-block:: text

   # Ballito-HJU hand-off, written by make handoff at commit 73abd92446f0d500c5de1535837cb8293a133ce1, tree clean
   # Each SDC sources /opt/signoff/sdc.tcl, which sets the port delays against the mean clock arrival of the netlist that it is read with; set ::clock_tree_built 1 before read_sdc on the routed netlist and its SPEF
   file,level,view,corner,mode,bytes,sha256,source
   hju_bank.gds,hju_bank,GDS,all,all,53944976,1ac3ecbc...,"build/hju_bank/final.gds of stage 6_gds, key f5872a7da3927fb1, in /var/cache/hju/h-handoff/hju_bank"

For each level these are the GDS, the LEF, Liberty at SS, TT and FF, the final netlist, the SPEF, and the SDC of the ``func`` and ``shift`` modes, and for the top also the three pin order files, which the target writes from the build's own routed top with ``scripts/pin_order.tcl`` and compares with ``doc/pins/`` (all three equal).
The SDC files are the repository's ``constraints/LEVEL.MODE.sdc``, the files that the flow and sign-off read.
Sign-off's effective SDC was not taken, because it is written once for each corner and names a register clock pin of that corner as the reference of every port delay (3,801 lines for the top's ``func`` mode at SS).
The repository's files source ``/opt/signoff/sdc.tcl``, which sets the port delays against the mean clock arrival of the netlist that they are read with, and the manifest says so.

Read-back
---------

Each view was read back once by short scripts outside the repository, from ``build/handoff/`` of an earlier run of the target at commit d1068a7, whose 21 files have the same checksums as those of this run.
The LEF and Liberty files were read into OpenROAD (2 threads) after the kit's technology LEF:

.. code-block:: text

   readback: hju_bank.lef: MACRO hju_bank, class BLOCK, size 118.800 x 148.500 um, 340 pins, pin shapes by layer {M5 338 M6 55}, obstructions by layer {... M1 1 M2 1 M3 1 M4 1 M5 1 M6 1}
   readback: hju_bank_slow.lib: cell hju_bank, 340 pin bits, 0 LEF pins not in it {}, 0 not in the LEF {}
   readback: hju_bank_typical.lib: cell hju_bank, 340 pin bits, 0 LEF pins not in it {}, 0 not in the LEF {}
   readback: hju_bank_fast.lib: cell hju_bank, 340 pin bits, 0 LEF pins not in it {}, 0 not in the LEF {}
   readback: hju_top.lef: MACRO hju_top, class BLOCK, size 523.206 x 379.620 um, 1258 pins, pin shapes by layer {M5 56 M6 600 M4 600 M9 21}, obstructions by layer {... M1 1 M2 1 M3 1 M4 1 M5 1 M6 1 M7 1 M8 1 M9 1}
   readback: hju_top_slow.lib: cell hju_top, 1258 pin bits, 0 LEF pins not in it {}, 0 not in the LEF {}
   readback: hju_top_typical.lib: cell hju_top, 1258 pin bits, 0 LEF pins not in it {}, 0 not in the LEF {}
   readback: hju_top_fast.lib: cell hju_top, 1258 pin bits, 0 LEF pins not in it {}, 0 not in the LEF {}
   readback: hju_top.lef against doc/pins/west.csv: 552 pins, 0 with another centre or layer
   readback: hju_top.lef against doc/pins/east.csv: 648 pins, 0 with another centre or layer
   readback: hju_top.lef against doc/pins/south.csv: 56 pins, 0 with another centre or layer

The arcs of one input and one output of each view, read from the Liberty text, scale with the corner:

.. code-block:: text

   readback: hju_bank_slow.lib at 0.63 V, 100.0 C: req_valid setup -41.3 ps, hold 109.0 ps; res_valid clock to output 369.6 ps at the smallest load
   readback: hju_bank_typical.lib at 0.70 V, 25.0 C: req_valid setup -40.2 ps, hold 93.1 ps; res_valid clock to output 271.4 ps at the smallest load
   readback: hju_bank_fast.lib at 0.77 V, 0.0 C: req_valid setup -34.6 ps, hold 84.2 ps; res_valid clock to output 215.0 ps at the smallest load
   readback: hju_top_slow.lib at 0.63 V, 100.0 C: in0_valid setup -112.8 ps, hold 353.3 ps; out0_valid clock to output 815.2 ps at the smallest load
   readback: hju_top_typical.lib at 0.70 V, 25.0 C: in0_valid setup -109.8 ps, hold 283.9 ps; out0_valid clock to output 592.3 ps at the smallest load
   readback: hju_top_fast.lib at 0.77 V, 0.0 C: in0_valid setup -92.6 ps, hold 243.2 ps; out0_valid clock to output 465.9 ps at the smallest load

The arcs are referred to the ``clk`` pin and include the unit's clock insertion, which is why the top's input hold and clock-to-output are large.
The GDS files were read into KLayout with ``$PYTHON_EXE`` (15 s):

.. code-block:: text

   readback: hju_bank.gds: top cells ['hju_bank'], 130 cells, bbox 0.000 0.000 118.800 148.500 um, 34 layer/datatype pairs, 340 text labels in the top cell, empty cells ['fakeram_256x128', 'fakeregfile_64x64']
   readback: hju_top.gds: top cells ['hju_top'], 184 cells, bbox 0.000 0.000 523.206 379.620 um, 44 layer/datatype pairs, 1258 text labels in the top cell, empty cells ['fakeram_256x128', 'fakeregfile_64x64']
   readback: hju_top.gds: 8 hju_bank instances, bank bbox 118.800 x 148.500 um, bank cell drawn, 129 child cells

Each GDS has one top cell of the LEF's size and one text label for each LEF pin.
The netlist, SPEF and both SDC files of each level were read into OpenSTA at FF, with ``::clock_tree_built`` set as the manifest says:

.. code-block:: text

   readback: hju_bank.v with hju_bank.spef and hju_bank.func.sdc at FF: 246140 cells, 338 ports
   worst slack max 139.1
   worst slack min 7.3
   readback: hju_bank.v with hju_bank.spef and hju_bank.shift.sdc at FF: 246140 cells, 338 ports
   worst slack max 926.3
   worst slack min 10.0
   readback: hju_top.v with hju_top.spef and hju_top.func.sdc at FF: 1463528 cells, 1256 ports
   worst slack max 104.9
   worst slack min -8.8
   readback: hju_top.v with hju_top.spef and hju_top.shift.sdc at FF: 1463528 cells, 1256 ports
   worst slack max 920.4
   worst slack min -8.8

.. list-table::
   :header-rows: 1

   * - Level and mode at FF
     - Setup, read-back
     - Setup, sign-off
     - Hold, read-back
     - Hold, sign-off
   * - bank, ``func``
     - +139.1 ps
     - +139.0 ps
     - +7.3 ps
     - +7.3 ps
   * - bank, ``shift``
     - +926.3 ps
     - +926.3 ps
     - +10.0 ps
     - +7.3 ps
   * - top, ``func``
     - +104.9 ps
     - +105.1 ps
     - -8.8 ps
     - -8.8 ps
   * - top, ``shift``
     - +920.4 ps
     - +920.4 ps
     - -8.8 ps
     - -8.8 ps

Apart from 0.2 ps of the top's setup, the one difference is the bank's hold in the ``shift`` mode.
Sign-off's worst hold path there runs from ``data_key[19]`` to the scan input of ``read_key[22]`` (+7.3 ps, the same path as in ``func``).
The netlist read times that path in ``func`` (+7.3 ps) but finds no path to that pin in ``shift``, and its worst is +10.0 ps at ``u_match_store.write_decoded[16]``.
The cause was not found.

Pin orders
----------

``make pin-orders`` (1 thread, 5 s) read the routed top of release-2 and wrote the three pin order files:

.. code-block:: text

   pins: read 1256 signal pins of hju_top from build/hju_top/final.odb
   pins: west edge, 552 pins (M4 276, M6 276), wrote doc/pins/west.csv
   pins: east edge, 648 pins (M4 324, M6 324), wrote doc/pins/east.csv
   pins: south edge, 56 pins (M5 56), wrote doc/pins/south.csv
   pins: 1256 pins written

The same generator on the top's floorplan database of release-2 wrote files equal to these below their first line, so no pin moved after floorplan.
On a copy of the east pin file with ``out1_valid`` moved behind ``out1_data`` it failed as it must:

.. code-block:: text

   Error: pin_order.tcl, 97 pins: the east edge holds out1_valid where /var/cache/hju/h-handoff/pinfault/hju_top.east.pins places out1_data[0]

Findings
--------

The read-back showed these points, none of which the hand-off changes:

- Both GDS files hold the SRAM cells ``fakeram_256x128`` and ``fakeregfile_64x64`` as empty cells, because the kit has no layout for them, so the chip's GDS needs the memories' layout from elsewhere.
- The final netlists contain the fill and tap instances, which have no Liberty, so a timing tool makes black boxes of them (1,463,528 cells in the top).
- In the bank's views ``test_mode`` and ``req_data[133]`` to ``req_data[135]`` have no arc and no load, since nothing connects to them in the bank's final netlist.
- The top is not signed off, and its views carry its misses: setup -45.9 ps at SS and hold -8.8 ps at FF.

Not checked
-----------

- ``make handoff`` was not run on a build of its own commit. That run would rebuild both levels from the clock tree and take hours.
- The SDC files were read back at FF only, and at SS and TT only in the views sessions (``func``) and in release-2's sign-off.
- The bank's ``shift`` hold at FF differs between the read-back (+10.0 ps) and sign-off (+7.3 ps), for a cause that was not found.
- The LEF views were read as libraries, and no chip-level floorplan placed them. The GDS was compared with the LEF only by its outline and label count, and no DRC or LVS was run on the hand-off copies beyond release-2's sign-off.
- The pin orders of the filter engine and the aggregation engine were not available, so no comparison with either neighbor was made.

handoff-2: ``make handoff`` on the build of release-3
------------------------------------------------------

``make handoff`` ran in the clone of release-3 (commit cadc46e) after its ``make signoff``, with every stage of both levels up to date by content, so it ran only the top's three view sessions (110 s at SS, 96 s at TT and 113 s at FF, 2 threads) and the packing.
It wrote 21 files into ``build/handoff/`` with the manifest, which names commit cadc46e and a tree with one changed path, ``runs/signoff.csv``, which the run's ``--record`` rewrote.
The files were not read back into OpenROAD and KLayout in this run; handoff-1 did that on release-2's outputs.

The view sessions printed setup slacks equal to the top's sign-off at SS (+6.4 ps) and FF (+215.3 ps against +214.1 ps); at TT they read +143.6 ps against +141.0 ps.
Their hold figures (-37.4 ps at SS, -16.4 ps at TT, -17.2 ps at FF) are those of the ring clock's ports timed from the register that the constraints pick before the extraction is read, the fault that ``runs/closure.rst`` describes for the repair stage; sign-off reads +5.5, +9.5 and -3.4 ps.
The top's view sessions now read the extraction ahead of the constraints (commit dab94e2): on release-3's final top the session at SS then prints setup +6.4 ps and hold +5.5 ps, equal to sign-off, and writes a Liberty view identical to the one above.
The same order in the bank's view sessions moved the values of the bank's fast view by about 5.6 ps (for example 262.8 to 268.4 ps in one table), so the bank's views keep the old order until the cause is read; the bank's sign-off and flat timing, which use no view of the bank, are not affected.

Read-back as a target
---------------------

``make handoff-readback`` now reads every view of ``build/handoff/`` (or of the folder that ``readback_dir`` names) with committed scripts, in place of the scripts of handoff-1 that stood outside the repository:

- ``scripts/readback_views.tcl`` reads both LEF files after the kit's technology LEF into OpenROAD, then each Liberty view, and fails where a view's pin bits differ from its LEF pins, or where a pin of the top's LEF stands elsewhere than ``doc/pins/`` gives it.
- ``scripts/readback_gds.py`` reads both GDS files into KLayout and fails where the top cell is not the only one, where its outline differs from the LEF size, where its pin labels differ in number from the LEF pins, where the top holds other than eight drawn bank copies, or where a Liberty view's nominal voltage is not its corner's.
- ``scripts/readback_netlist.tcl`` reads each level's netlist, SPEF and SDC of each mode into OpenSTA at FF, as the manifest says, and fails on a read error or where no path is constrained.

Each reader prints its own pass line, and the target fails without it.
Run on handoff-1's files (release-2's outputs; 2 min 44 s in all, 1 thread), the target printed the figures of handoff-1 above, among them:

.. code-block:: text

   READBACK PASS: abstracts and timing views of both levels
   READBACK PASS: layouts of both levels and the corners of every timing view
   READBACK PASS: hju_bank at FF, mode func, worst setup 139.1 ps, worst hold 7.3 ps
   READBACK PASS: hju_top at FF, mode func, worst setup 104.9 ps, worst hold -8.8 ps

The readers report a view's slack and do not judge it: the top's hold miss above passes the read-back, since sign-off judges timing.
``make handoff-readback-faults`` gives each reader a faulty copy of the hand-off (links to the good files and one changed file), and passes only when the reader fails with its own line.
On handoff-1's files each failed as it must:

.. code-block:: text

   readback: FAIL, hju_bank_fast.lib and hju_bank.lef differ in their pins (res_valid / res_ready)
   readback: FAIL, hju_bank.gds and hju_bank.lef differ in size
   READBACK FAIL: hju_bank at FF, mode func: Error 138: hju_bank.func.sdc line 74, clock arg 'clk' clock not found.

handoff-3: ``make handoff`` on the build of release-5, read back
-----------------------------------------------------------------

``make handoff`` ran in the clone of release-5 (commit 89ee81d) after the top's verdict, with every stage of both levels up to date by content, so it ran only the top's three view sessions (89 s at SS, 80 s at TT and 81 s at FF, 2 threads) and the packing.
It wrote 21 files into ``build/handoff/`` with the manifest, which names commit 89ee81d and a tree with one changed path, ``runs/signoff.csv``, which the run's ``--record`` rewrote; the three pin order files equal ``doc/pins/``.
Each view session printed the slacks of the top's sign-off in release-5: setup +5.1 ps and hold +17.3 ps at SS, +165.0 ps and +15.7 ps at TT, +229.5 ps and +6.2 ps at FF.

``make handoff-readback readback_dir=`` that folder (the readers of commit 1b9c6bf, 1 thread) then read every view back and passed:

.. code-block:: text

   readback: hju_top.lef: macro hju_top, class BLOCK, 523.206 x 379.620 um, 1258 pins, pin shapes by layer {M5 56 M6 600 M4 600 M9 21}
   readback: hju_top.lef against doc/pins/east.csv: 648 pins, 0 with another centre or layer
   READBACK PASS: abstracts and timing views of both levels
   readback: hju_top.gds: top cell hju_top, 189 cells, 523.206 x 379.620 um, 1258 pin labels; hju_top.lef: 523.206 x 379.620 um, 1258 pins
   readback: hju_top.gds: 8 hju_bank copies, bank cell drawn
   READBACK PASS: layouts of both levels and the corners of every timing view
   READBACK PASS: hju_bank at FF, mode func, worst setup 137.4 ps, worst hold 6.3 ps
   READBACK PASS: hju_bank at FF, mode shift, worst setup 926.1 ps, worst hold 10.1 ps
   READBACK PASS: hju_top at FF, mode func, worst setup 229.6 ps, worst hold 6.1 ps
   READBACK PASS: hju_top at FF, mode shift, worst setup 917.2 ps, worst hold 4.6 ps

The read-back times the flow's own SPEF with the repository's SDC, where sign-off times its own extraction: the top's shift hold at FF reads 4.6 ps there against sign-off's 6.2 ps, and the bank's 10.1 ps against 6.3 ps, for causes that were not traced.
The top is not signed off (the slew limit at FF, see ``runs/release.rst``), so these views carry that miss.

The top's timing views carried the clock port's driver
-------------------------------------------------------

Read on release-6's final databases (commit b4d9c1a), one corner a session, by short sessions outside the repository that wrote each level's timing view in several orders and compared the written tables.

- The bank's fast view moves by 5.3 to 5.8 ps when the extraction is read ahead of the constraints, and only in its clock-to-output arcs (346 of 1,332 tables: 164 outputs of ``clk`` and 9 of ``ring_clk``, rise and fall); no setup or hold arc moves.
- The constraints' pick of the reference register is not the cause. Reading the extraction, then the constraints, then the extraction again keeps the extraction's pick (``u_ring.status_hold[47]``) and writes the view of the constraints-first order to the byte, and so does a pick on estimated wires (``u_request_queue.entry[97]``).
- The cause is the timing that the pick runs on the extracted wires while the port drivers of the constraints are still set: the input ports' wires keep the reduction made with those drivers, so ``set_drive 0`` before ``write_timing_model`` no longer takes the clock port's driver out of the arcs. ``sta::delays_invalid`` after ``set_drive 0`` does not change the view; reading the extraction again after ``set_drive 0`` does.
- Against the paths: with the derates at 1.0 and no port drivers, ``req_credit`` of the bank arrives 266.50 ps after ``clk`` at FF, where the constraints-first view gives 266.1 ps at that load and the extraction-first view 271.7 ps; ``out0_valid`` of the top arrives at 463.10 ps (fall), where the constraints-first view gives 462.5 ps and the extraction-first view 474.4 ps.

The bank's views read the constraints first and are not affected. The top's views have read the extraction first since commit dab94e2. On release-6's top that order gives the clock-to-output arcs 10.0 to 28.8 ps too much at SS and 5.3 to 13.5 ps too much at FF (673 outputs, every table of their ``clk`` and ``ring_clk`` arcs), which is pessimistic for setup and optimistic for hold at a receiver of the top's outputs. The hand-off views of handoff-2 and handoff-3 were written in that order and were not measured again.
The top's view sessions now read the extraction again after ``set_drive 0`` (``flow/hju_top.views.tcl``): on release-6's top they write the fast view of the constraints-first order to the byte and still print sign-off's slacks (setup and hold +5.2 and +17.3 ps at SS, +165.0 and +15.7 ps at TT, +229.9 and +6.4 ps at FF).
No sign-off or flow stage reads the top's views, so the change moves only the hand-off.

handoff-4: ``make handoff`` on the build of release-8, read back
-----------------------------------------------------------------

``make handoff`` ran in the clone of release-8 (commit 3ed39f7) after the top's GDS, beside the top's two sign-off runs, with every stage of both levels up to date by content, so it ran only the top's three view sessions (149 s at SS, 128 s at TT and 113 s at FF, 2 threads, each with one corner loaded and with the extraction read again after the port drivers are removed) and the packing.
It wrote 21 files into ``build/handoff/`` with the manifest, which names commit 3ed39f7 and a clean tree; the three pin order files equal ``doc/pins/``.
Each view session printed the slacks of the top's sign-off in release-8: setup +5.2 ps and hold +15.1 ps at SS, +143.3 ps and +14.1 ps at TT, +210.6 ps and +4.7 ps at FF.

``make handoff-readback`` then read every view back and passed:

.. code-block:: text

   readback: hju_top.lef: macro hju_top, class BLOCK, 523.206 x 379.620 um, 1258 pins, pin shapes by layer {M5 56 M6 600 M4 600 M9 21}
   readback: hju_top.lef against doc/pins/west.csv: 552 pins, 0 with another centre or layer
   readback: hju_top.lef against doc/pins/east.csv: 648 pins, 0 with another centre or layer
   readback: hju_top.lef against doc/pins/south.csv: 56 pins, 0 with another centre or layer
   READBACK PASS: abstracts and timing views of both levels
   readback: hju_top.gds: top cell hju_top, 191 cells, 523.206 x 379.620 um, 1258 pin labels; hju_top.lef: 523.206 x 379.620 um, 1258 pins
   readback: hju_top.gds: 8 hju_bank copies, bank cell drawn
   READBACK PASS: layouts of both levels and the corners of every timing view
   READBACK PASS: hju_bank at FF, mode func, worst setup 137.4 ps, worst hold 6.3 ps
   READBACK PASS: hju_bank at FF, mode shift, worst setup 926.1 ps, worst hold 10.1 ps
   READBACK PASS: hju_top at FF, mode func, worst setup 210.9 ps, worst hold 4.7 ps
   READBACK PASS: hju_top at FF, mode shift, worst setup 916.6 ps, worst hold 4.7 ps

These are the first hand-off views written with the extraction read again after ``set_drive 0`` (commit a7296c2), and the first from a run whose two levels both give SIGNOFF PASS.
The read-back's own timing of the top at FF (setup +210.9 ps in func, hold +4.7 ps in both modes) is within 0.3 ps of sign-off's; it times the flow's SPEF with the repository's SDC, where sign-off times its own extraction.

``make handoff-readback-faults readback_dir=...`` at commit a1d9ede on the same hand-off folder then gave each reader its faulty copy, and each failed with its own line, so the target passed:

.. code-block:: text

   READBACK FAIL: 1 views differ
   READBACK FAIL: 1 layouts or views differ
   READBACK FAIL: hju_bank at FF, mode func: Error 138: hju_bank.func.sdc line 74, clock arg 'clk' clock not found.

The first is the bank's fast view with ``res_valid`` renamed, the second the bank's LEF with its width cut to 118 um, the third the bank's functional SDC without its clocks.

handoff-5: ``make handoff`` on the build of release-9, read back
-----------------------------------------------------------------

``make handoff``, ``make handoff-readback`` and ``make handoff-readback-faults`` ran on 2026-12-28 from 10:08 in a clean clone of commit 293dae3 with release-9's build folder, after both levels' verdicts.
Every stage was up to date by content except the top's GDS, which the stage streamed again since its key holds the checkout's path (``runs/release.rst``, release-9).
It wrote 21 files (580 MB) into ``build/handoff/`` with the manifest, which names commit 293dae3 and a clean tree; the three pin order files equal ``doc/pins/``.
The read-back passed:

.. code-block:: text

   READBACK PASS: abstracts and timing views of both levels
   READBACK PASS: layouts of both levels and the corners of every timing view
   READBACK PASS: hju_bank at FF, mode func, worst setup 131.0 ps, worst hold 6.1 ps
   READBACK PASS: hju_bank at FF, mode shift, worst setup 930.0 ps, worst hold 6.1 ps
   READBACK PASS: hju_top at FF, mode func, worst setup 218.6 ps, worst hold 5.4 ps
   READBACK PASS: hju_top at FF, mode shift, worst setup 922.6 ps, worst hold 6.3 ps

Each reader failed on its faulty copy, so the faults target passed:

.. code-block:: text

   READBACK FAIL: 1 views differ
   READBACK FAIL: 1 layouts or views differ
   READBACK FAIL: hju_bank at FF, mode func: Error 138: hju_bank.func.sdc line 74, clock arg 'clk' clock not found.
