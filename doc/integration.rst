Ballito-HJU integration
=======================

Ballito-HJU is one hard macro, ``hju_top``, that contains eight placed copies of the bank partition ``hju_bank``.
The chip carries one unit for each query pipeline, between the filter engine on its west edge and the aggregation engine on its east edge.
This page gives what you need to place, clock, power and test the unit in the chip.
The behaviour at the ports and the registers is specified in *Ballito-HJU interface*, and the internal design in *Ballito-HJU specification*.

Views
-----

The views below are produced for ``hju_top`` and for ``hju_bank`` by the flow's make targets.
``make bank-gds bank-routed-views`` writes the bank's GDS (``build/hju_bank/final.gds``) and its LEF, Liberty for each corner, netlist and SPEF (``build/hju_bank/views/``), and ``make top-gds`` writes the top's GDS with the bank merged in.
You integrate the ``hju_top`` views, and the ``hju_bank`` views are needed only for a flat analysis across both levels.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - layout for the chip assembly
   * - LEF
     - abstract for placement and routing
   * - Liberty
     - timing model for each corner (slow, typical, fast), the slow corner at SS, 0.63 V, 100 C
   * - netlist
     - Verilog netlist of the routed design, with the scan chains
   * - SPEF
     - extracted parasitics of the routed design
   * - SDC
     - the unit's constraints, one file for each mode (``func``, ``shift``)

Outline and pins
----------------

The unit is a rectangle of 523.206 um by 379.620 um (1.38:1), wider east-west.
Each bank is 118.800 um by 148.500 um, and the channels between the banks of a row are 12.0 um wide.
The lane pins are placed in the order of ``flow/hju_top.west.pins`` and ``flow/hju_top.east.pins``, and the south pins in the order of ``flow/hju_top.south.pins``.
The unit routes signals on M1 to M7, and M8 and M9 are left for the power mesh.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Neighbor
   * - west
     - ``in0`` to ``in3`` lanes (``valid``, ``data``, ``ready``)
     - 552
     - the filter engine, which abuts the unit
   * - east
     - ``out0`` to ``out3`` lanes (``valid``, ``data``, ``ready``)
     - 648
     - the aggregation engine, across a routing channel
   * - south
     - clocks, resets, ring and scan
     - 56
     - chip clock, reset and test distribution
   * - north
     - none
     -
     -

The south pins sit together at the middle of the edge.
The order of the lane pins along the west and east edges is still open (see Open items), and it must match the pin order of each neighbor.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Driver and load
   * - ``inN_valid``, ``inN_data``, ``inN_ready``
     - ``clk``
     - 400 ps input and output
     - ``BUFx4_ASAP7_75t_L``, 4 fF
   * - ``outN_valid``, ``outN_data``, ``outN_ready``
     - ``clk``
     - 500 ps output and input
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 4.5 ns
     - ``BUFx4_ASAP7_75t_L``, 4 fF

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz

The two clocks are asynchronous to each other, and the unit synchronizes every crossing inside.
The insertion delay from the unit's ``clk`` pin to any flop or SRAM is at most 595 ps, and the skew at most 100 ps.
Both neighbors are clocked from the same root, so the chip's tree balances their insertion against these 595 ps.
The unit is timed with 30 ps of setup uncertainty and 10 ps of hold uncertainty.

The insertion below was read over both levels by the project's clock insertion check on the final netlists and SPEF of run release-2 (``make signoff`` on commit 1f9766a).
It is the late arrival of a rising ``clk`` edge at every register and SRAM clock pin, measured from the unit's ``clk`` pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest sink
     - Latest sink
     - Skew
     - Mean at the top's registers
   * - SS
     - 374.5 ps, the match-store SRAM of ``u_bank1``
     - 552.9 ps, a top register
     - 178.4 ps, over the 100 ps limit
     - 492.6 ps
   * - FF
     - 241.9 ps, the same SRAM
     - 355.4 ps, a top register
     - 113.5 ps, over the 100 ps limit
     - 310.4 ps

The mean at the top's registers is sign-off's clock latency of the top in release-2, the mean clock arrival at the top's own registers.
The earliest sinks are the banks' SRAM clock pins, from 374.5 ps to 404.1 ps at SS, and the top's registers lie from 497.5 ps to 552.9 ps.
Balance the chip's tree to the unit's ``clk`` pin with the latest insertion of 552.9 ps at SS and 355.4 ps at FF.
``ring_clk`` reaches the top's ring registers at a mean of 401.7 ps at SS and 260.3 ps at FF, which matters little at 100 MHz.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the register ring.
Both are asynchronous and active low at the pins, and the unit synchronizes each in its own clock domain.
Keep both clocks running while a reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After it rises
   * - ``rst_n``
     - 40 ns and at least 4 cycles of ``clk``
     - ``inN_ready`` rises within 8 cycles of ``clk``; each bank clears its table in about 260 cycles, and rows offered meanwhile wait in the unit or at the lanes
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk``
     - the ring nodes leave reset within 3 cycles of ``ring_clk``, so send the first frame 4 cycles or more after the edge

The 40 ns of ``rst_n`` span four cycles of ``ring_clk``, so that a snapshot acknowledge from before the reset reaches the ring side before the status can change.
The two resets need no order.
You can assert either one alone, and *Ballito-HJU interface*, Resets, gives what each does.
At power-on, hold both low for their minimum with both clocks running and release them in either order.
In test mode (``test_mode`` high) the synchronizers are bypassed and the reset pins act on the first edge.
Hold both reset pins high while the chains shift.

Latency
-------

A row taken at a west lane gives its first result at an east lane 11 cycles later when nothing else competes for the path, for every bank, against the specification's bound of 15 cycles.
The testbench's latency run sends one probe row into an idle unit for each bank in turn and prints the cycles from the input transfer edge to the first result edge.
The keys are chosen with the reference model's hash, so that the row for bank ``N`` goes to ``u_bankN``.

.. list-table::
   :header-rows: 1

   * - Bank
     - RTL
     - Top netlist, bank RTL
     - Bank netlist, top RTL
     - Both netlists
     - Bound
   * - 0 to 7, each
     - 11
     - 11
     - 11
     - 11
     - 15

The runs are these, all with ``+test=latency``.

* RTL: sign-off's bench run of release-2 at both levels.
* Top netlist with the bank as RTL: sign-off's gate simulation of release-2 at the top, on the synthesized and on the final netlist, each from three random starts and from all ones.
* Bank netlist with the top as RTL: sign-off's gate simulation of release-2 at the bank, in the same eight runs, with all eight banks on the netlist.
* Both netlists: the final netlists of both levels of release-2 together, built as sign-off builds its gate simulation and run from the same four starts (run record *Flat timing and gate simulation of release-2*).

Every run printed 11 cycles for each of the eight banks, and the largest, ``FIGURE latency_cycles 11``, passed sign-off's goal of at most 15.
An RTL run with a monitor on each bank's request port, made for this table only, saw the eight rows reach ``u_bank0`` to ``u_bank7`` in that order.

Host ring procedure
-------------------

The host reaches the unit's registers through ``ring_in`` and ``ring_out``.
Each access is a six-byte frame, and the frame returns on ``ring_out`` 10 ``ring_clk`` cycles after it enters.
The target node sets bit 0 of the status byte when it has taken the frame, and a read frame returns the register value in its data byte.

.. list-table::
   :header-rows: 1

   * - Byte
     - Write
     - Read
   * - 0
     - 0x81
     - 0x80
   * - 1
     - node (0 the top, 1 to 8 bank 0 to 7)
     - node
   * - 2
     - 0x00
     - 0x00
   * - 3
     - register address
     - register address
   * - 4
     - data
     - 0x00
   * - 5
     - 0x00
     - 0x00

Send 0x00 while you have no frame to send.
Frames may also follow each other directly.
To set the seed and read the status of the top, follow these steps.

#. Write the four seed bytes to node 0, addresses 0x00 to 0x03, least significant byte first.
#. Write 0x01 to ``UPDATE`` (address 0x04).
#. Read ``UPDATE`` until bit 0 reads 0. The core has then taken the seed, and it governs every join whose join start is sent after this point.
#. Write 0x01 to ``SNAPSHOT`` (address 0x05).
#. Read ``SNAPSHOT`` until bit 0 reads 0.
#. Read addresses 0x10 to 0x17 (``APPLIED_SEED``, ``DROPPED``, ``JOINS``, ``STATE``).

A bank's status is read the same way at nodes 1 to 8, with ``SNAPSHOT`` at address 0x04 and the status at 0x10 to 0x1E.
After a core reset the unit fetches the ring-side seed by itself, so you need not write it again.
A ring reset returns ``SEED`` to zero while the core keeps the seed that it applies, so write ``SEED`` again after a ring reset to have it restored by a later core reset.

A bank's error injection and its clear command are programmed the same way, as *Ballito-HJU interface*, Bank registers, gives.
Frames that are in flight when ``ring_rst_n`` falls are lost, so read back any register that you wrote just before a ring reset.

Bank budgets
------------

The timing of every bank port is shared between the two levels by a budget.
You need the budgets only for a flat analysis or a rebuild of either level.
They are given with their reconciliation against flat timing of both levels in *Ballito-HJU bank budgets*.
Flat timing closes on every group except the scan outputs of two banks in the functional mode (-38.2 ps at SS), and two hold groups keep only 3.5 ps and 8.0 ps at FF.

Power
-----

The unit has one supply, ``VDD``, and one ground, ``VSS``.
The top's grid is shown below, as ``flow/hju_top.pdn.tcl`` builds it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
   * - M9
     - vertical
     - 2.0 um wide, one ``VSS`` and one ``VDD`` strap every 50 um, 25 um apart; these are the unit's supply pins
   * - M8
     - horizontal
     - 2.0 um wide, one pair every 10 um, 1.6 um apart
   * - M7
     - vertical
     - 0.544 um wide, a pair every twelfth of the bank pitch, with a pair over the middle of every bank
   * - M6
     - horizontal
     - 0.288 um wide, a pair every 10.8 um for the top's own cells
   * - M5
     - vertical
     - 0.12 um wide, a pair every 10.8 um for the top's own cells

Each bank brings its supply out as M6 pins, which the grid joins to the M7 straps above them.

Connect the chip's bumps or grid to the M9 straps at the bump sites below.
Each site is a pad 16 um across on a strap of its own rail, and the pads of the two rails are staggered by 25 um along the straps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Sites
     - x of the straps (um)
     - y of the pad centres (um)
   * - ``VDD``
     - 70
     - 36.08 to 486.08, every 50
     - 25 to 325, every 50
   * - ``VSS``
     - 77
     - 11.08 to 511.08, every 50
     - 50 to 350, every 50

``make top-bumps`` writes the sites with ``flow/hju_top.bumps.tcl`` from the grid into ``signoff/hju_top.bumps.toml``, which sign-off uses to feed its static IR-drop analysis.
The drops below hold only when the unit is fed at these sites.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - Static IR drop in release-2
   * - top
     - 2.0%
     - ``VDD`` 1.64% (11.5 mV, near ``u_bank3``), ``VSS`` 1.56% (10.9 mV, near ``u_bank6``)
   * - bank
     - 1.0%
     - 0.68% (4.8 mV)

The unit draws 322.7 mW at TT over the testbench's workload run (6,249.5 ns, uniform probe keys at 3,911 rows per 1,000 cycles), in sign-off's power analysis of release-2 with the activity of that run.

.. list-table::
   :header-rows: 1

   * - Part
     - Power at TT
   * - eight banks
     - 284.8 mW (35.6 mW each, of which 30.3 mW is the SRAMs)
   * - the top's own cells
     - 37.9 mW (11.1 mW of it the clock network)
   * - unit
     - 322.7 mW

The SRAMs have only a typical model, and their power rests on the specification's estimates of 3 mW for each 256x128 and 1.5 mW for each 64x64, so every power figure here is an estimate.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``scan_en``
     - 1
     - shift enable, low in functional mode
   * - ``test_mode``
     - 1
     - test mode, low in functional mode, bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - core chains, shifted on ``clk`` at 100 MHz
   * - ``ring_scan_in``, ``ring_scan_out``
     - 1, 1
     - ring chain, shifted on ``ring_clk`` at 100 MHz

Every flop of the unit is on one of 17 chains: 58,689 flops, 13,073 of the top and 5,702 in each bank.
The lengths below were measured by the project's scan shift check on the final netlists of release-2.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
     - Shift clock
   * - core ``k`` (0 to 15)
     - ``scan_in[k]``, ``scan_out[k]``
     - 805 to 807 of the top and chain ``k mod 2`` of bank ``k/2`` (2,754 for even ``k``, 2,755 for odd ``k``), 3,559 to 3,562 in all
     - ``clk``, 100 MHz
   * - ring
     - ``ring_scan_in``, ``ring_scan_out``
     - 180 of the top and 193 of each bank, 1,724 in all
     - ``ring_clk``, 100 MHz

The order of the flops within each chain is set by scan stitching and written to ``build/hju_top/scan_chains.tcl`` for each build.
In release-2 each chain runs through the top's flops first and then its bank chain; the order is being changed so that each chain runs through its bank chain first and then the top's flops, which keeps the counts and the ports above.
Take the order of a build from its own ``scan_chains.tcl``.

To shift, set ``test_mode`` and ``scan_en`` high and hold both reset pins high.
One load of the longest chain takes 3,562 cycles, 35.6 us at 100 MHz.
While ``scan_en`` is high the SRAM chip enables are held low, so the memories are neither read nor written during shift.
No test patterns or fault coverage have been produced for the chains.

Open items
----------

These items are open in release-2, each with its figure.
``signoff/pending`` holds the sign-off misses with their causes.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - lane pin order on the west and east edges
     - set by the flow's pin files, to be agreed with both neighbors
   * - sign-off of the top
     - not signed off (SIGNOFF FAIL on two pending rows that it closed, the other misses pending); the bank is signed off (SIGNOFF PASS)
   * - top setup at SS, func
     - -45.9 ps on 117 of 27,483 endpoints, TNS -1.29 ns, on request crossbar paths to the banks' request registers
   * - scan outputs in func
     - the top's sign-off reads -25.9 ps on ``scan_out[14]``, flat timing -38.2 ps (``u_bank7``) and -9.8 ps (``u_bank3``), because each core chain ends in a bank and reaches its port through the top's wire
   * - top hold
     - -8.8 ps at FF on 3 endpoints and -3.5 ps at TT on 2, all direct scan connections in the top's ring node
   * - clock pin slew at TT
     - 115.1 ps against 60 ps on 30 of 13,073 clock pins of the top
   * - signal slew
     - 114 pins over 320 ps at SS (worst 437.0 ps), one at TT and one at FF (409.8 ps), on long request and scan wires
   * - skew over both levels
     - 178.4 ps at SS and 113.5 ps at FF against 100 ps, from a bank's match-store SRAM clock to the top's registers
   * - flat hold margin
     - ``req_credit`` keeps 3.5 ps and ``res`` 8.0 ps at FF, out of margin that the bank keeps for itself (*Ballito-HJU bank budgets*)
   * - equivalence of the bank scan inputs
     - 17 bank scan inputs that scan stitching rewires cannot be declared to sign-off's equivalence check (a ``tool:`` row); the bank's own proof and the scan shift check stand in
   * - hold buffers
     - about 20,000 hold buffers in the top's tree and global-route repair (13,199 and 7,380), not yet analysed
   * - mutants
     - four bank mutants that no test from the specification can observe
   * - latency check in the testbench
     - the testbench prints each bank's latency but holds none of them to 15 cycles itself; sign-off's goal holds the largest
   * - SRAM models
     - only a typical timing view with a 10% derate, so every figure on an SRAM path, and all power, is an estimate
