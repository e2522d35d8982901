Ballito-HJU specification
=========================

Ballito-HJU is the full outer hash join unit of the data-warehouse accelerator.
It takes rows from the filter engine on four input lanes at the west edge, joins them in a hash table that is spread over eight banks, and passes the joined rows to the aggregation engine on four result lanes at the east edge.
The unit is built in ASAP7 for a core clock of 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

The design has two levels.
The top, ``hju_top``, holds the hash, the request and return crossbars, the lane phase control, the reset distribution and its own ring node.
It instantiates the bank partition ``hju_bank`` eight times as ``u_bank0`` to ``u_bank7`` with no parameter override.
The bank is hardened once and placed eight times.

Everything that you can see at the ports and over the register ring is specified in *Ballito-HJU interface*.
This document describes how the unit is built to give that behaviour, and how it is placed, clocked, powered and tested.
Sizes marked as estimates hold until the first synthesis and placement replace them.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Contents
   * - top
     - lane buffers
     - four entries for each input lane, ``inN_ready`` from a register; the first hash stage holds its row while the window is full, so no row is lost behind a full window
   * - top
     - hash
     - two pipeline stages, one for each constant multiplication
   * - top
     - hashed-row windows
     - two entries for each lane behind the second hash stage
   * - top
     - arbiter and request crossbar
     - at most one row to each bank per cycle, rotating lane priority, one output register for each bank
   * - top
     - request credits
     - one counter for each bank's request queue
   * - top
     - landing buffers
     - four entries for each bank, at the east end of the spine
   * - top
     - return crossbar
     - up to four landing buffers to the four output registers each cycle, rotating priority
   * - top
     - skid buffers
     - two entries for each result lane
   * - top
     - phase control
     - lane phases, the join gate, marker alignment, done-token collection and the end results
   * - top
     - ring node
     - ``top_ring``, with the seed registers and the top status
   * - bank
     - request queue
     - ``QUEUE_DEPTH`` entries of 146 bits (12, the deepest of the range 4 to 12), bypassed when empty
   * - bank
     - issue
     - one request per cycle, builds only on the build toggle
   * - bank
     - bucket store
     - four ``fakeram_256x128`` behind ``sram_bucket``
   * - bank
     - match store
     - one two-port ``fakeregfile_64x64`` behind ``sram_match``
   * - bank
     - ECC
     - two (64,57) decoders for bucket reads, one (64,57) encoder for builds, a (39,32) decoder and encoder for match words
   * - bank
     - result queue
     - ten entries of 160 bits, drained with landing credits
   * - bank
     - ring node
     - ``bank_ring``, with the error-injection registers, the command register and the bank status

A row that is taken at the west port on edge 0 gives its first result at the east port after edge 11 when nothing else competes for the path.
Every bank answers at this latency, so the return side keeps no per-bank latency state.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Stage
   * - 0
     - top, west end
     - row taken into the lane buffer
   * - 1
     - top, west end
     - first hash stage
   * - 2
     - top, west end
     - second hash stage
   * - 3
     - top, west end
     - arbitration, crossbar output register
   * - 4
     - bank
     - bank input register, after one cycle of flight along the spine
   * - 5
     - bank
     - issue register on the SRAM address (an empty queue is bypassed)
   * - 6
     - bank
     - SRAM read
   * - 7
     - bank
     - read data register
   * - 8
     - bank
     - ECC decode and key compare
   * - 9
     - bank
     - bank output register
   * - 10
     - top, east end
     - landing register, after one cycle of flight along the spine
   * - 11
     - top, east end
     - return crossbar and output register at the port

The bound is 15 cycles, which leaves four cycles for stages that timing closure may need.
Each such stage costs buffer space, because the credit loops grow with it.
A stage added between the issue decision and the result queue needs two more result-queue entries, and a stage added to the return flight needs one more landing entry.
Without them the sustained rate falls below 3.5 rows per cycle.
The testbench measures every bank's latency and prints the largest as ``FIGURE latency_cycles``.

Hash and crossbars
------------------

The hash is the murmur3 32-bit finalizer of the key XOR the seed, as given in *Ballito-HJU interface*, Operation.
Its two constant multiplications sit in separate pipeline stages.
Hash bits [2:0] select the bank and bits [12:3] the bucket.

Each lane feeds a two-entry window of hashed rows, which keeps filling while its oldest row waits for a bank.
The arbiter looks at both rows of every window and grants each bank at most one row per cycle, with rotating lane priority.
A younger row may pass an older row of its own lane only when they go to different banks, so the rows of one lane keep their order at each bank.
The top keeps one credit counter for each bank's request queue.
Every counter is zero after reset and counts up on the bank's ``req_credit`` pulses, which start only when the bank has initialized its table.
The loop from one grant to the next grant on the same returned credit is six cycles, because the arbiter reads a registered copy of each bank's credit flag to keep the credit pulse off the long path into the lane buffers.
The plan's cycle model held its rate with credit loops of up to eight cycles, and the testbench measures 3,911 probe rows per 1,000 cycles with the six-cycle loop.

On the return side every bank sends a result only while it holds a landing credit.
The landing loop is four cycles, so four landing entries let one bank send a result in every cycle.
This matters for a hot key, whose probes all go to one bank and must issue on consecutive cycles.
Each output lane has a two-entry skid buffer, so ``outN_ready`` enters only a register.

The buffer sizes were chosen with a cycle model of the allocation on uniform keys, before the RTL existed, which gave these rates.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Rows per cycle
   * - queue depth 8, look-ahead window, credit loop up to 8 cycles
     - 3.75
   * - queue depth 8, one row per lane per cycle without the look-ahead
     - 3.27
   * - queue depth 4, look-ahead window
     - 3.47
   * - landing depth 3, end to end
     - 3.75
   * - landing depth 2, end to end
     - 3.57
   * - three more bank stages with the planned buffers
     - 3.40

These are model figures and not part of this repository.
The sustained figure that counts is the testbench's ``FIGURE probe_rows_per_kcycle`` from its workload run, which must reach 3,500.

Phase control
-------------

Each lane keeps its own phase (gate, build, build hold, probe, probe hold), and the phase rules are given in *Ballito-HJU interface*, Phases and lanes.
Every lane starts at the join gate after a core reset.
The gate opens only when all four lanes stand on a join start (payload[24] set on the first build-phase item) with the same join number in payload[39:32], and the seed has been applied.
Each lane records, ahead of its buffer, whether its sender is in a join and whether the lane has taken that join's end-of-build marker, and a core reset alone leaves that record.
The record opens at a join start and ends at the first end-of-probe marker after the join's end-of-build marker, and an item whose phase code does not fit the recorded phase changes nothing.
A core reset while the lane is in a join marks the lane lost, and every item that the lane takes up to the end-of-probe marker that ends the join carries a tag bit through the lane buffer, so the gate never takes it for a join start, whatever its start fields carry.
Both resets low together clear the record, since the unit cannot tell that from a power-up.
A core reset in mid-join therefore loses that join on every lane, and one between the lanes' end-of-build markers cannot pair the rest of one join on some lanes with the start of the next join on the others.

A marker ends the phase on its own lane, and the lane is held ahead of the hash until the same marker stands on all four lanes.
One copy of the marker then goes to every bank.
After end-of-build all lanes stay held until the end-of-build result has left the unit.
Probes offered early therefore cannot overtake end-of-build, and end-of-build does not wait behind a stream of probe results when the output lanes are back-pressured.
After end-of-probe the lanes stay held until end-of-join has left, so rows of the next join wait unhashed in the lane buffers.

Each bank puts a done token (result kind 4 or 5 on ``res_data``) into its result queue behind the last result of the phase.
The top collects all eight tokens, never forwards one, and sends its own end result once it has all eight and its output registers and skid buffers are empty.

The seed is applied at the gate.
The core takes each seed offer from the ring side as soon as it arrives, keeps it, and copies it into the applied seed just before the gate opens.
While an offer is under way the gate stays closed, so a seed written while the unit is idle governs the next join.
After a core reset the gate also stays closed until the seed that the core fetches from the ring side has been applied.

Bank
----

Memories and layout
~~~~~~~~~~~~~~~~~~~

A bucket is one 128-bit word that holds two 64-bit entries.
Each entry is a (64,57) SEC-DED code word over valid, key[31:0] and build row index[23:0].
Bucket bits [1:0] select one of the four 256x128 SRAMs and bits [9:2] the address, so the scan reads four buckets in parallel.

Match word ``w`` holds the match bits of entries ``32w`` to ``32w + 31`` as a (39,32) code word in bits [38:0], where the entry number is the bucket times two plus the slot.
Bits [63:39] are written as zero.

The platform's simulation models do not fit the design.
The 256x128 model ORs each write into the old word, so a cleared bucket keeps its entries, and the 64x64 model has the ports of a single-port memory.
The project therefore has its own models of both memories.

.. list-table::
   :header-rows: 1

   * - Model
     - Behaviour
   * - ``fakeram_256x128``
     - plain write, one-cycle read, a read in a write cycle returns the old word, output held while ``ce_in`` is low
   * - ``fakeregfile_64x64``
     - two ports, one-cycle read, write under ``wmask_in``, and a read of the address written on the same edge returns the old word with bits 0 and 1 inverted

The inverted bits make a read on the write edge decode as a double error, so an off-by-one in the forwarding window shows as uncorrectable results in simulation.

Builds
~~~~~~

A build reads its bucket, inserts the row into a free entry and writes the whole word back.
The write-back reaches the SRAM an odd number of edges after the read (edge 9 or 11 for a read on edge 6).
A free-running toggle in the bank alternates between 0 and 1 on every cycle, and a build may issue, from the queue or through the bypass, only when the toggle is 0.
Any two builds are therefore an even number of cycles apart, and a write-back never lands on the edge of a later build's read on the same single-port SRAM.
The build rate is one row every other cycle in each bank.

A read of a bucket that still has a build in flight takes the pending word from the build pipeline, so two builds into one bucket take different entries.
A build into a full bucket leaves as an overflow result and sets the sticky overflow flag.
The end-of-build marker waits at issue until the last build has been written, so no probe can read a stale bucket.

Probes and match bits
~~~~~~~~~~~~~~~~~~~~~

A probe reads its bucket, decodes both entries and compares their keys with its own.
Issue waits until the result queue has room for the worst case of every request in flight, which is two results for each probe.
The result queue has ten entries because five requests can be between the issue decision and the queue write.

Every match sets a match bit by a read-modify-write on the two-port memory (read, decode, merge, encode, write).
The merge stage forwards the merged word of every write still in flight to a later update of the same word.
The forwarding window includes the edge on which the write reaches the SRAM, because the memory's read on that edge is not defined.
Back-to-back updates to one match word therefore issue on consecutive cycles, and none is lost.

When a match word decodes as uncorrectable, the bank writes back a fixed word that also decodes as uncorrectable and forwards that status to later updates.
The scan then returns every valid entry of that word as build only with the uncorrectable flag.
The full list of ECC outcomes is in *Ballito-HJU interface*, ECC outcomes.

Scan and initialization
~~~~~~~~~~~~~~~~~~~~~~~

The scan starts when the end-of-probe marker leaves the end of the bank pipeline, so every match-bit write has landed.
The bank walks its 256 addresses, reading four buckets at a time, and returns every valid entry whose match bit is clear as a build-only result.
It writes zero code words into each bucket word and match word behind it, so the table is empty for the next join.
Once the last clear write has landed, the bank puts its done token behind its last result.

After a core reset the bank writes zero code words into all 1,024 bucket words (the four SRAMs in parallel, 256 cycles) and all 64 match words.
Only then does it send ``QUEUE_DEPTH`` ``req_credit`` pulses.

Ring node
~~~~~~~~~

The bank ring node holds the error-injection and command registers in the ring domain and the status that the core sends on a snapshot.
Each bank learns its ring number from the hop count of every frame, because the eight copies of one macro take no parameter.
An armed injection inverts one or two bits of the next bucket or match word that the bank writes, so the testbench can plant single and double errors from the ports.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
   * - core
     - ``clk``
     - 1.0 ns
     - 10 ns
   * - ring
     - ``ring_clk``
     - 10 ns
     - 10 ns

The two clocks are asynchronous.
Uncertainty is 30 ps for setup and 10 ps for hold on both, with 5% OCV derates on cells and nets.
The SRAMs have only a typical timing view and take a 10% derate.

Each level builds its own register tree and then balances it by units, where a unit is a clock gate or the ungated registers of one leaf net.
Delay buffers go ahead of every unit whose registers' mean arrival lies more than 15 ps before a target near the latest units, and a unit that overshoots loses one again.
In the bank each SRAM's clock pins are then driven from the tap of the register tree whose arrival puts them at the registers' mean on the placement estimate at the slow corner, and routing brings them about 25 to 50 ps ahead of it, which gives the SRAM read paths that much more time.
The top's request registers are balanced 10 ps after the target, because the request crossbar's arbitration and select fan-out fill the cycle from the lane windows, while their own path to the bank pins keeps about 200 ps of its budget.
The top's tree drives the eight bank clock pins from trunks of their own and delays either the banks or its own registers at the slow corner.
For the core clock it brings the middle of the span of its own registers onto the middle of the routed bank's span of registers and SRAM clock pins.
Only the ring clock is balanced on the mean arrivals of the two levels' registers.
The skew budget of 100 ps over both levels then holds the spread of the bank's registers and SRAMs, the spread of the top's registers and the request registers' 10 ps.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low at the top's pins.
The top synchronizes each in its own domain with a ``sync_bit`` (two flops), and ``test_mode`` selects the raw pin in place of the synchronizer output.
The synchronized resets are registered and sent to all eight banks with equal latency.
The bank registers ``rst_n`` once more and acts on ``ring_rst_n`` at the first edge of ``ring_clk`` at which it is low.
Every flop uses a synchronous reset, since no ASAP7 scan flop has an asynchronous one, and only control state is reset.
Each reset's minimum low time, and what each reset does alone, are specified in *Ballito-HJU interface*, Resets.

Every crossing between the two domains is one of the handshakes below, with a ``sync_bit`` on each control bit.
Because each is a four-phase handshake or a level, a reset of either side alone only withdraws a request, and the handshake returns to idle.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - seed offer
     - ring to core
     - four-phase request and acknowledge, data held by the ring side while the request is high, captured on the synchronized request
   * - seed fetch after a core reset
     - core to ring
     - a level, synchronized in the ring domain, which starts a seed offer and drops once the core has taken an offer
   * - status snapshot, top and bank
     - ring to core and back
     - four-phase, the core captures the status and the acknowledge qualifies the data in the ring domain
   * - bank command (arm injection, clear counters)
     - ring to core
     - four-phase, as the seed offer
   * - ``rst_n``, ``ring_rst_n``
     - pin to each domain
     - two-flop synchronizer at the top, then registered distribution; ``ring_rst_n`` also enters ``clk`` through a synchronizer of its own, which clears the lanes' join tracking while both resets are low

Partitions and floorplan
------------------------

Bank partition
~~~~~~~~~~~~~~

The bank has these ports.
The top sends at most one request to a bank per cycle, and only while it holds a request credit for that bank.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - 1
     - in
     - clocks and registered synchronous resets from the top
   * - ``req_valid``, ``req_data``
     - 1, 146
     - in
     - a request (format below)
   * - ``req_credit``
     - 1
     - out
     - registered one-cycle pulse for each freed request-queue entry
   * - ``res_valid``, ``res_data``
     - 1, 160
     - out
     - a result in the unit's result format, or a done token (kind 4 or 5 with every other field zero)
   * - ``res_credit``
     - 1
     - in
     - one-cycle pulse from a top register for each freed landing entry; the bank holds no landing credit after reset, and the top sends four pulses once its reset ends
   * - ``ring_in``, ``ring_out``
     - 8, 8
     - in, out
     - register ring
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - test controls
   * - ``scan_in``, ``scan_out``
     - 2, 2
     - in, out
     - core scan chains
   * - ``ring_scan_in``, ``ring_scan_out``
     - 1, 1
     - in, out
     - ring scan chain

.. list-table::
   :header-rows: 1

   * - ``req_data`` bits
     - Field
   * - [31:0]
     - key
   * - [127:32]
     - payload
   * - [129:128]
     - phase (2 end-of-build, 3 end-of-probe)
   * - [135:130]
     - tag
   * - [145:136]
     - bucket, hash bits [12:3]

A marker has every field other than the phase at zero.
The bank's port budgets follow from one cycle of flight between a top register and a bank register, and they are held against flat timing with extracted parasitics.

Top floorplan
~~~~~~~~~~~~~

The top is a rectangle of about 1.4:1, wider east-west.
The banks stand in two rows of four on either side of a horizontal spine, which carries the top's logic and all bus wiring.
Banks 0 to 3 form the north row and banks 4 to 7 the south row, each numbered from west to east.
North banks are placed R0 and south banks MX, so every bank's pin edge faces the spine.

The request crossbar is placed at the west end of the spine next to the input pins, and the return crossbar at the east end next to the output pins.
A row therefore travels from the west edge to its bank and its result on to the east edge, and every bank's path is about one die width long.
Plain channels between the banks of a row are at most 12 um wide.
The clock, reset, ring and scan pins are on the south edge at the mouth of the middle channel, between banks 5 and 6.
The top's clock trunk runs up that channel and along the spine on M6 and M7.

Bank floorplan
~~~~~~~~~~~~~~

Every signal pin of the bank is on its south edge.
Request pins take the west half, result pins the east half, and the clock pin is at the middle of the edge.

The four 256x128 SRAMs stand in a row along the bank's outer (north) edge as two mirrored pairs, MY and R0.
The two SRAMs of a pair face each other across a pin channel that holds their address and data registers.
On the pin edge of a 256x128 SRAM the read data pins lie in the lower 37 um, the write data pins above them, and the address, enable and clock pins in the top 6 um.
With MY and R0 the read data pins therefore face the bank logic to the south, which keeps the read path short.
The SRAM clock pins lie at the outer end of the pin edge, more than 140 um from the bank's clock pin, so they are the bank's farthest clock sinks and set the bank's share of the insertion budget.
The 64x64 register file is placed beside the result logic.
The SRAMs block M1 to M4 only, so M5 and M6 route over them.

Layers and power
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Use
     - Bank
     - Top
   * - signal routing
     - M1 to M6
     - M1 to M7
   * - power
     - rails, M5 and M6 straps, supply pins on M6
     - rails, spine straps, M8 and M9 mesh fed at bump sites on M9 every 50 um for each rail

The static IR-drop limit of 3% is shared between the levels, because the drops add.
The top takes 2.0% and the bank 1.0%.

Test
----

Every flop is a scan flop, and the unit has the modes ``func`` and ``shift``.
Scan insertion in the flow adds the top's own flops behind each bank chain, so every bank scan input keeps the connection of the RTL and only the top's scan outputs are rewired.

.. list-table::
   :header-rows: 1

   * - Chain
     - Path
     - Shift clock
   * - core chain ``k`` (0 to 15)
     - ``scan_in[k]``, chain ``k mod 2`` of bank ``k/2``, a share of the top's core flops, ``scan_out[k]``
     - ``clk``, 100 MHz
   * - ring chain
     - ``ring_scan_in``, banks 0 to 7, the top's ring flops, ``ring_scan_out``
     - ``ring_clk``, 100 MHz

Every clock gate (``clock_gate``) takes ``scan_en`` on its test enable.
``test_mode`` bypasses the reset synchronizers, and ``scan_en`` holds the SRAM chip enables low during shift.
Chain lengths are known only after scan insertion.

The flow splits the top's flops of each clock into slices by location, one for each chain in the order of the banks' scan outputs, and walks each slice from its end nearer the bank's scan output.
Each chain then ends on the top flop nearest its port at the mouth of the middle channel, because most slices lie far from the ports and functional mode times the path from the last flop to ``scan_out``.
No chain ends on a synchronizer's first stage, which shifts straight into its second stage.

Test plan
---------

The self-checking testbench ``tb/hju_top_tb.sv`` drives the unit from its ports and checks every result against the reference model's expected results.
Each of its runs reads a case from ``tests/cases/``, which the reference model's generator writes.
Sign-off runs the twelve runs below at both levels, named by their plusargs, on the RTL and, in its gate simulation, on the synthesized and the final netlist of the level, with the other level as RTL, from three random starts and from all ones.
The table maps each test that the specification asks for to the run that carries it, and says plainly where no run covers a requirement.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 52

   * - Requirement
     - Run
     - On netlists
     - What the run does
   * - each reset alone: ``rst_n``
     - ``test=resets``
     - yes
     - a core reset alone in mid-build, in mid-probe with the senders carrying on, during the scan, and between the lanes' end-of-build markers; every later join must match the model, and no transfer may happen from edge 4 of the reset
   * - a core reset in mid-join whose build-phase items all carry the start fields
     - ``test=resets``
     - yes
     - join 63 with ``payload[24]`` and the join number on every build row and end-of-build marker, a core reset of 40 ns once every lane has taken ten of its items, and the senders carrying on with the rest of join 63 and then join 64; join 64 must match the model, ``JOINS`` must read 1 after the lanes drain, and ``DROPPED`` must equal the items of join 63 that the lanes took after the reset
   * - the lanes' record of a lost join
     - ``test=resets``
     - yes
     - the same with a ring reset alone while the lanes take the rest of the lost join; a core reset in mid-probe followed by build rows and an end-of-build marker that carry the lost join's start ahead of its end-of-probe marker; a probe row dropped at the gate of every lane before a core reset with no join under way; the next join must match the model each time, with ``JOINS`` and ``DROPPED`` checked
   * - an end-of-probe marker in the build phase of a lost join
     - ``test=resets``
     - yes
     - an end-of-probe marker as the fifth item of every lane and the start fields from the 32nd item on, with a core reset after ten items; the start fields on every build-phase item, the marker as the 25th item and a build row with the start fields among the probe rows, with a core reset after twelve items; the next join must match the model, ``JOINS`` must read 1, and ``DROPPED`` must count the lost join's items taken after the reset
   * - each reset alone: ``ring_rst_n``
     - ``test=resets``
     - yes
     - a ring reset alone in mid-probe after an odd number of seed updates, and in mid-build; the join under way must still match the model, and ``ring_out`` must read 0x00 from edge 4 of the reset
   * - resets in mid-traffic
     - ``test=resets``
     - yes
     - the resets above, and both resets together, with rows in flight and 20% random back-pressure on the result lanes
   * - an access in the first cycle after each reset ends
     - ``test=resets``
     - yes
     - rows waiting at the lanes when ``rst_n`` rises, and a snapshot frame sent in the first ``ring_clk`` cycle after it; a read of ``SEED`` sent in the first ``ring_clk`` cycle after ``ring_rst_n`` rises, which the interface lets the ring lose within 4 cycles, so the testbench accepts its loss and sends it again
   * - the same with the synchronizers bypassed
     - ``test=resets +test_mode``
     - yes
     - the resets run with ``test_mode`` high, where both resets act on the first edge
   * - resets at their minimum length, alone
     - ``test=sweep_core``, ``test=sweep_ring``
     - yes
     - ``rst_n`` held for 40 ns and ``ring_rst_n`` for 4 cycles of ``ring_clk``, each alone; ``test=resets`` uses the same lengths
   * - resets at their minimum length, together
     - ``test=sweep_core``
     - yes
     - both resets at those lengths, started together; ``test=resets`` has one more in mid-traffic
   * - from a random start state
     - ``test=sweep_core``, ``test=sweep_ring``
     - yes
     - before each reset a short join starts and runs for a random 0 to 119 cycles, so the reset meets a random state of the traffic; in gate simulation every run also starts from random register and memory values; not covered: the first reset after those random values is the testbench's power-on reset, which holds ``ring_rst_n`` for 6 cycles and ``rst_n`` for about 63 ns, longer than the minimum
   * - in each cycle of a transfer between clocks
     - ``test=sweep_core``, ``test=sweep_ring``
     - yes
     - the reset starts 10 to 178 ns after the first byte of a ring frame enters, in 8 ns steps (22 positions), over a seed offer, a bank command and a status snapshot, for the core reset, the ring reset and both; every handshake must then complete, the next join must match the model, and after a ring reset over an offer the applied seed must be the old or the new one; not covered: the 8 ns step places a reset start in every ``ring_clk`` cycle of the transfer but not in every ``clk`` cycle
   * - the sustained workload
     - ``test=workload``
     - yes
     - uniform probe keys on all four lanes; prints ``FIGURE probe_rows_per_kcycle`` (3,911 in release-2, at least 3,500 required), and its activity gives the power figure
   * - each bank's latency
     - ``test=latency``
     - yes
     - one probe row into an idle unit for each bank in turn; prints the cycles of each bank and the largest as ``FIGURE latency_cycles``; the testbench fails a bank over 15 cycles, and sign-off's goal holds the largest (11 in release-5)
   * - DR-1, SR-4
     - ``test=backpressure``
     - yes
     - random and held ``out_ready`` across the end results and the scan, the last overflow from the farthest bank, early probes and end-of-build under sustained back-pressure
   * - DR-2, DR-12
     - ``test=hotkey``
     - yes
     - at least 32 back-to-back probes of a hot key to one match word in every bank, checking that no match bit is lost; not covered: the bank assertion on an issue stall while the queue has room is not written
   * - DR-3, DR-11
     - ``test=workload``, ``test=latency``
     - yes
     - the sustained rate, and a lane whose second row must pass a row blocked by a flooded bank
   * - DR-4, SR-5
     - ``test=seed``
     - yes
     - seeds written during the probe phase, during the scan with next-join rows queued, and while idle, each checked against the model
   * - DR-5
     - ``test=resets``
     - yes; the reset check runs on the RTL only
     - a ring reset alone in mid-probe after an odd number of updates; the four-state simulation with a row in the first cycle after both resets is the project's reset check (``checks/xcheck``, RTL in Icarus), not a testbench run
   * - DR-6, SR-2, SR-3
     - ``test=resets``
     - yes
     - a core reset in mid-probe and between the end-of-build markers with the senders carrying on, and a non-default seed with rows waiting when the reset ends
   * - DR-7
     - ``test=ecc``
     - yes
     - single and double errors planted through the error-injection registers in bucket and match words of every bank, checked in the results and the scan
   * - DR-8
     - none
     - no run
     - a synthesis figure, settled by the first synthesis of ``hju_top``; no testbench run applies
   * - DR-9, DR-10, SR-1
     - ``test=join``
     - yes
     - a join, its scan and a second join with other keys, builds into one SRAM at gaps of 2 to 6 cycles, and one bucket built forty times

``test=random +seed=2`` runs five joins of random rows, gaps, seeds and back-pressure, and covers no single requirement of its own.
In release-2 all twelve runs passed on the RTL, and 48 of 48 gate simulations passed on each of the synthesized and final netlists of both levels.
The final netlists of both levels together, which sign-off never simulates as one, passed all twelve runs from one random start, and ``test=latency`` from all four (run record *Flat timing and gate simulation of release-2*).
The scan chains are tested apart from the testbench, by the project's scan shift check on the final netlists.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - latency, row in to first result out
     - 11 cycles planned, 15 at most, every bank
   * - probe throughput
     - 4 rows per cycle peak, 3.5 sustained on uniform keys (the plan's cycle model assumed ``QUEUE_DEPTH`` 8)
   * - match-word updates
     - back-to-back updates to one word issue on consecutive cycles
   * - clock insertion, ``clk`` pin to any flop or SRAM
     - 595 ps over both levels: 295 ps from the top pin to the bank clock pins, 300 ps from a bank clock pin to its sinks
   * - skew
     - 100 ps over both levels
   * - static IR drop
     - top 2.0%, bank 1.0%
   * - threshold voltages
     - LVT first (flops and the clock tree), SLVT on at most 25% of the cells of each level, RVT where slack allows
   * - port drivers and loads
     - ``BUFx4_ASAP7_75t_L`` on every port, 4 fF on west and south ports, 10 fF on east ports
   * - port delays
     - west lanes 400 ps, east lanes 500 ps, ring 4.5 ns
   * - SRAM power (estimate)
     - 3 mW for each 256x128, 1.5 mW for each 64x64
   * - cells
     - bank 23,234 at ``QUEUE_DEPTH`` 12, top 48,893, flat after synthesis (the estimates were 24,000 and about 25,000)

The first synthesis counted 21,685 cells in the bank (5,130 flops) and 48,893 at the top (12,905 flops), flat, at a QUEUE_DEPTH of 8.
The top holds twice the plan's estimate because its flops alone come to 12,905: lane buffers, hash stages, windows, crossbar registers, four-entry landing buffers of 160 bits for eight banks, output registers and skid buffers.
The landing buffers take 10,280 cells and the lanes with their hash stages and windows 19,460.
The request queue depth is the bank's area lever, so it is set to bring the bank nearest its estimate of 24,000 cells.
Synthesized flat, the bank holds 21,740 cells at a depth of 8 and 23,234 at 12, the deepest that the range allows, so ``QUEUE_DEPTH`` is 12.
The testbench's workload run gives 3,898 probe rows per 1,000 cycles at depth 12 and 3,911 at depth 8, so the rate is set by the arbiter and not by the queue.

Sizes and margins
-----------------

The sizes below are derived from the bank outline and the wire counts.
All of them are estimates until the first synthesis and placement.

Bank outline
~~~~~~~~~~~~

The bank outline is 120 um east-west by 146 um north-south (17,520 um²).
A 256x128 SRAM is 16.72 um by 84 um and the 64x64 register file 8.36 um by 28 um, so the five macros take 5,852 um², a third of the outline.
At 53% starting utilization (standard-cell area plus macro area over the core area) this leaves about 3,430 um² for standard cells, or about 0.14 um² for each of 24,000 cells.
The SRAM row takes 84 um of the 146 um height, which leaves 62 um for the logic between the SRAMs and the pin edge.

The bank has 338 signal pins: 148 on the request side, 162 on the result side, and 28 for clocks, resets, ring and scan.

Die
~~~

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Size
   * - width
     - four banks of 120 um and three channels of 12 um (516 um), plus 2 um at each end
     - 520 um
   * - height
     - two banks of 146 um and the spine of 70 um (362 um), plus 4.5 um at each end
     - 371 um
   * - aspect ratio
     - 520 / 371
     - 1.40

Spine
~~~~~

A request bus carries 148 wires (146 data, valid and credit) and a result bus 162 (160 data, valid and credit).
Request buses run from the west end to their bank column and result buses from their column to the east end, so the count across the spine changes from column to column.

.. list-table::
   :header-rows: 1

   * - Cut across the spine
     - Request buses
     - Result buses
     - Wires
   * - west of banks 0 and 4
     - 8
     - 0
     - 1,184
   * - between columns 0 and 1
     - 6
     - 2
     - 1,212
   * - between columns 1 and 2
     - 4
     - 4
     - 1,240
   * - between columns 2 and 3
     - 2
     - 6
     - 1,268

The spine height follows from the busiest cut.
The spine routes the buses east-west on M2, M4 and M6, whose pitches of 36 nm, 48 nm and 64 nm give 64.2 tracks for each um of height.
The 1,268 wires fill the tracks of about 20 um.
The buses are held to under 30% of the tracks, so that the top's own logic, the repeaters, the clock trunk and the power straps keep the rest.
This gives a spine of 70 um, whose 4,495 tracks the buses use to 28%.
The clock, reset, ring and scan wires add a few dozen more.

Flight time
~~~~~~~~~~~

The longest flight is from the request crossbar at the west end to the request pins of the east column (banks 3 and 7), and the same length again from the result pins of the west column to the return crossbar.
Either is about 450 um of repeated wire, which takes about 700 ps of the 1,000 ps cycle.
The remaining 300 ps holds the clock-to-output and setup times, 30 ps of setup uncertainty and the skew between the two registers.
This is why each flight has a whole cycle and why the registers at both ends sit next to the pins.

Power
~~~~~

Each bank's five SRAMs take 13.5 mW by the estimates above, and the 40 SRAMs of the unit 108 mW.
The standard-cell power comes from the workload run's activity once a netlist exists.
With bump sites every 50 um for each rail, the 520 um by 371 um die has about 70 sites per rail.
