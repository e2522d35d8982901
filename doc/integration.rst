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

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the register ring.
Both are asynchronous and active low at the pins, and the unit synchronizes each in its own clock domain.
Hold each reset low for at least four cycles of its own clock, with that clock running.
You can assert either reset alone, and *Ballito-HJU interface*, Resets, gives what each does.

After ``rst_n`` rises each bank clears its table, which takes about 260 cycles, and no row reaches a bank until then.
Rows that the filter engine offers in that time wait in the unit or at the lanes.
In test mode (``test_mode`` high) the synchronizers are bypassed and the reset pins act directly.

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

Power
-----

The unit has one supply, ``VDD``, and one ground, ``VSS``.
Its power mesh is on M8 and M9 and is fed from bump sites on M9 every 50 um for each rail, which is about 70 sites for each rail on the estimated outline.
The static IR-drop budget inside the unit is 3% for each rail, shared as 2.0% for the top level and 1.0% for the banks.
The 40 SRAMs are estimated at 108 mW together (3 mW for each 256x128 and 1.5 mW for each 64x64).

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

Every flop of the unit is on a chain.
In each bank, core chains 0 and 1 hold 2,754 and 2,755 flops and the ring chain 193.
Core chain ``k`` runs through core chain ``k mod 2`` of bank ``k/2`` and then through a share of the top's flops.
The ring chain runs through all eight banks in order and then through the top's ring flops.
Each bank's scan inputs are joined to the unit's scan input ports as in the RTL, and each scan output port is driven by a buffer beside its pin from the top flop nearest that port.
While ``scan_en`` is high the SRAM chip enables are held low, so the memories are neither read nor written during shift.

Open items
----------

These items are not decided yet.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - lane pin order on the west and east edges
     - set by the flow's pin files, to be agreed with both neighbors
   * - total power
     - the bank gives 35.6 mW on the workload (30.3 mW of it the SRAM estimate); the top has not been measured
   * - sign-off
     - the bank is signed off (SIGNOFF PASS); the top is routed but misses setup and hold, and the skew over both levels is 154 ps
