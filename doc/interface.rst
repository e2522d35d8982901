Ballito-HJU interface
=====================

Ballito-HJU takes rows from the filter engine on four input lanes and returns joined rows to the aggregation engine on four result lanes.
This page gives everything that you can see at the ports and over the register ring.
Internal stages are described in the plan only where they fix an outcome that you can observe.

Ports
-----

Every port of ``hju_top`` is listed below.
The ``in`` and ``out`` lanes and the reset ``rst_n`` belong to the core clock ``clk``, and the ring ports to ``ring_clk``.
The two clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.0 GHz in functional mode, 100 MHz during scan shift
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - ring clock, 100 MHz
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - ring reset, active low
   * - ``in0_valid`` to ``in3_valid``
     - 1
     - in
     - ``clk``
     - a row or marker is offered on the lane
   * - ``in0_data`` to ``in3_data``
     - 136
     - in
     - ``clk``
     - the row or marker (see Input items)
   * - ``in0_ready`` to ``in3_ready``
     - 1
     - out
     - ``clk``
     - the lane takes the item on this edge if valid is high
   * - ``out0_valid`` to ``out3_valid``
     - 1
     - out
     - ``clk``
     - a result is offered on the lane
   * - ``out0_data`` to ``out3_data``
     - 160
     - out
     - ``clk``
     - the result (see Results)
   * - ``out0_ready`` to ``out3_ready``
     - 1
     - in
     - ``clk``
     - the aggregation engine takes the result on this edge if valid is high
   * - ``ring_in``
     - 8
     - in
     - ``ring_clk``
     - ring bytes from the host
   * - ``ring_out``
     - 8
     - out
     - ``ring_clk``
     - ring bytes back to the host
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - 1
     - in
     -
     - test mode, low in functional mode; bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - ``clk``
     - core scan chains
   * - ``ring_scan_in``, ``ring_scan_out``
     - 1, 1
     - in, out
     - ``ring_clk``
     - ring scan chain

Both lane interfaces are plain valid and ready handshakes.
A transfer happens on a rising edge of ``clk`` at which valid and ready are both high.
Once you raise ``inN_valid``, keep it high and ``inN_data`` stable until the transfer.
The unit does the same on the result lanes.
``inN_ready`` and ``outN_valid`` come straight from registers, and ``outN_ready`` enters only a register.

Input items
-----------

An input item has 136 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - key
     - join key
   * - [127:32]
     - payload
     - projected payload, payload bit ``i`` is item bit ``32 + i``
   * - [129:128]
     - phase
     - kind of item, see below
   * - [135:130]
     - tag
     - free for the filter engine; bits [2:0] return in the result flags

.. list-table::
   :header-rows: 1

   * - Phase code
     - Item
     - Fields used
   * - 0
     - build row
     - key, payload[23:0] (build row index), payload[24] (join start), payload[39:32] (join number), tag
   * - 1
     - probe row
     - key, payload, tag
   * - 2
     - end-of-build marker
     - payload[24] (join start), payload[39:32] (join number)
   * - 3
     - end-of-probe marker
     - none

Build rows and end-of-build markers are the build-phase items.
The first build-phase item of every join on every lane must have payload[24] (join start) set and carry the join number in payload[39:32].
The join number counts joins modulo 256 and is the same on all four lanes.
On later build-phase items of the same join these two fields are ignored.
Every lane must deliver an end-of-build marker and an end-of-probe marker in every join, even a lane that carries no rows.
Payload bits that the table does not list are ignored for build rows and markers, and are not stored.

Results
-------

A result has 160 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [95:0]
     - probe payload
   * - [127:96]
     - key
   * - [151:128]
     - build row index
   * - [159:152]
     - flags

.. list-table::
   :header-rows: 1

   * - Flag bits
     - Meaning
   * - [2:0]
     - kind: 0 matched, 1 probe only, 2 build only, 3 overflow, 4 end of build, 5 end of join; 6 and 7 are never sent
   * - [3]
     - ECC corrected: a single-bit error was corrected in a word that this result was read from
   * - [4]
     - ECC uncorrectable: a word that this result was read from held an uncorrectable error
   * - [7:5]
     - tag[2:0] of the probe row (matched, probe only) or of the build row (overflow), zero for the other kinds

The fields of each kind are set as follows.
A field marked null is zero.

.. list-table::
   :header-rows: 1

   * - Kind
     - Probe payload
     - Key
     - Build row index
   * - matched
     - probe row payload
     - key
     - row index of the matching build row
   * - probe only
     - probe row payload
     - probe key
     - null
   * - build only
     - null
     - build key
     - build row index
   * - overflow
     - null
     - build key
     - build row index
   * - end of build, end of join
     - null
     - null
     - null

Tag bits [5:3] are not carried.
The build-side tag is not stored in the table, so build-only results carry no tag.

Operation
---------

A join has a build phase, a probe phase and a scan.
You send the build rows of the join, then an end-of-build marker on every lane, then the probe rows, then an end-of-probe marker on every lane.
Each bank keeps 1,024 buckets of two entries, so it holds up to 2,048 build rows.

Each key is hashed with the 32-bit seed ``s``.
The hash ``h`` is the murmur3 32-bit finalizer of ``key ^ s``::

    h = key ^ s
    h = h ^ (h >> 16)
    h = h * 0x85ebca6b   (modulo 2^32)
    h = h ^ (h >> 13)
    h = h * 0xc2b2ae35   (modulo 2^32)
    h = h ^ (h >> 16)

Bits h[2:0] select the bank and h[12:3] the bucket in that bank.

A build row is written into a free entry of its bucket, entry 0 when both are free.
If both entries are taken, the row is returned at once as an overflow result, and the bank sets its sticky overflow flag.
The flag stays set until a core reset or a clear command (see Bank registers), so you can read it after the join and repartition.

A probe row is compared with both entries of its bucket.
Every valid entry with an equal key gives one matched result and sets that entry's match bit.
A probe with no matching entry gives one probe-only result.
Equal keys are not merged at build time, so a probe of a key that was built twice gives two matched results.

After the end-of-probe marker, each bank walks its buckets and returns every valid entry whose match bit is clear as a build-only result.
It clears each bucket and match word behind it, so the table is empty for the next join.
The unit then sends one end-of-join result.

One end-of-build result is sent per join, after the last overflow result of the join.
One end-of-join result is sent per join, after the last result of the join.
No result of a phase is sent after the end result that closes it.

Phases and lanes
~~~~~~~~~~~~~~~~

Each lane keeps its own phase.
A lane starts at the join gate after every core reset.

.. list-table::
   :header-rows: 1

   * - Lane phase
     - Items taken
     - Left when
   * - gate
     - items other than a join start are taken and dropped; a join start is held
     - all four lanes stand on a join start with the same join number, and the seed is applied (see Seed)
   * - build
     - build rows; the end-of-build marker is held at the head of the lane
     - the end-of-build marker stands at the head of all four lanes; one copy goes to every bank
   * - build hold
     - none, the lane is held
     - the end-of-build result has left the unit
   * - probe
     - probe rows; the end-of-probe marker is held at the head of the lane
     - the end-of-probe marker stands at the head of all four lanes; one copy goes to every bank
   * - probe hold
     - none, the lane is held
     - the end-of-join result has left the unit; the lane returns to the gate

An item whose phase code does not fit the phase of its lane is dropped and counted in the top status (dropped items).
For example, a probe row on a lane in the build phase is dropped.
At the gate every item that is not a join start is dropped, and a join start is held.
When all four lanes hold a join start and their join numbers differ, each lane whose number is behind another lane's drops its join start and goes on looking.
Lane ``a`` is behind lane ``b`` when (number of ``b`` minus number of ``a``) modulo 256 lies between 1 and 128, so two lanes 128 apart both drop their starts.
Held items stay in the lane buffer and are not dropped.
No row passes a marker on its lane.

The order of results of one join is free between result lanes and within a lane, apart from the end results.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two build rows of one lane into one bucket
     - they take the entries in lane order; the later one overflows if the bucket is full
   * - build rows of different lanes into one bucket with one free entry
     - one of them is stored and the other overflows; which one is free
   * - build rows with equal keys
     - each is stored in its own entry, or overflows as above
   * - probe rows of any lanes into one bucket or one match word
     - every probe gets its results, and every match bit that any of them sets is set at scan time
   * - a build and a probe on one bucket
     - cannot meet; the end-of-build barrier orders them
   * - rows of one lane to one bank
     - are issued in lane order
   * - rows of different lanes, or of one lane to different banks
     - issue order is free
   * - results of one join on the result lanes
     - order is free, and any lane may carry any result
   * - an end result and the results that it closes
     - the end result comes last

Seed
~~~~

The seed is a ring register of the top.
A ring write goes to the ring-side copy, and an update command offers that copy to the core.
The core takes the offered seed at once, and applies it only at the join gate, just before the gate opens.
While an offer is under way at the gate, the gate stays closed until the core has taken it.
The seed that the core has taken last when the gate opens governs that join, and an offer that the core takes after the gate has opened governs the next one.
The ``UPDATE`` register shows when the core has taken the offer.
To be sure that a new seed governs the next join, wait for ``UPDATE`` bit 0 to clear before the filter engine sends the next join start.

After a core reset the applied seed returns to zero, and the core fetches the ring-side seed once.
The gate stays closed until the core has taken the fetched seed, which it applies as the gate opens, so rows of the first join after a core reset are hashed with the programmed seed.
From a core reset until the gate opens, a snapshot shows ``APPLIED_SEED`` as zero.

Register ring
-------------

The ring is a chain of nodes: ``ring_in``, the top node, banks 0 to 7 and a final register at the top that drives ``ring_out``.
Each node delays the bytes by one ``ring_clk`` cycle, so a byte returns on ``ring_out`` 10 cycles after it enters.
A byte with bit 7 low outside a frame is idle; send 0x00 between frames.

A frame has six bytes:

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
     - Meaning
   * - 0
     - command
     - 0x80 read, 0x81 write
   * - 1
     - node
     - target node: 0 the top, 1 to 8 bank 0 to 7
   * - 2
     - hop
     - send 0; the top node and every bank forward it plus one, and a node's number is the hop count that reaches it; the final register forwards it unchanged, so it returns as 9
   * - 3
     - address
     - register address in the node
   * - 4
     - data
     - write data; for a read, the target node replaces it with the register value
   * - 5
     - status
     - send 0; the target node sets bit 0 when it has taken the frame

Frames may follow each other with no idle byte between them.
The target node sets the status bit for every address, mapped or not, and for writes to read-only registers, which change nothing.
The banks are copies of one macro and have no fixed number, so each learns its number from the hop count of every frame.
Unmapped addresses, and register bits that the tables do not define, read as zero and ignore writes.
A frame with another command byte passes unchanged.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00 to 0x03
     - ``SEED``
     - RW
     - 0
     - seed bytes, least significant first
   * - 0x04
     - ``UPDATE``
     - RW
     - 0
     - write 1 to bit 0 to offer ``SEED`` to the core; bit 0 reads 1 until the core has taken the offer and the handshake has returned to idle
   * - 0x05
     - ``SNAPSHOT``
     - RW
     - 0
     - write 1 to bit 0 to copy the core status into 0x10 to 0x17; bit 0 reads 1 until the copy is done
   * - 0x10 to 0x13
     - ``APPLIED_SEED``
     - R
     - 0
     - seed that the core applies, at the last snapshot
   * - 0x14, 0x15
     - ``DROPPED``
     - R
     - 0
     - items dropped by the lane phase rules and by lanes dropping a lost join since the last core reset, modulo 2^16, at the last snapshot
   * - 0x16
     - ``JOINS``
     - R
     - 0
     - end-of-join results sent since the last core reset, modulo 256, at the last snapshot
   * - 0x17
     - ``STATE``
     - R
     - 0
     - bit 0: lanes at the gate; bit 1: seed fetched since the last core reset; at the last snapshot
   * - 0x1F
     - ``REVISION``
     - R
     - 0x11
     - layout revision of the top, major in bits 7 to 4 and minor in bits 3 to 0

Bank registers (nodes 1 to 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``INJECT_BIT0``
     - RW
     - 0
     - first bit to invert, 0 to 127 in a bucket word, 0 to 38 in a match word
   * - 0x01
     - ``INJECT_BIT1``
     - RW
     - 0
     - second bit to invert
   * - 0x02
     - ``INJECT_CTRL``
     - RW
     - 0
     - bit 0: target, 0 bucket word, 1 match word; bit 1: invert the second bit too
   * - 0x03
     - ``COMMAND``
     - RW
     - 0
     - write 1 to bit 0 to arm the injection, 1 to bit 1 to clear the counters and the sticky overflow flag; after any write with either bit set, bit 0 reads 1 until the core has taken the command; bit 1 reads as zero
   * - 0x04
     - ``SNAPSHOT``
     - RW
     - 0
     - write 1 to bit 0 to copy the core status into 0x10 to 0x1E; bit 0 reads 1 until the copy is done
   * - 0x10, 0x11
     - ``BUILDS``
     - R
     - 0
     - build rows taken by the bank
   * - 0x12, 0x13
     - ``OVERFLOWS``
     - R
     - 0
     - overflow results
   * - 0x14, 0x15
     - ``PROBES``
     - R
     - 0
     - probe rows taken by the bank
   * - 0x16, 0x17
     - ``MATCHES``
     - R
     - 0
     - matched results
   * - 0x18, 0x19
     - ``UNMATCHED``
     - R
     - 0
     - build-only results
   * - 0x1A, 0x1B
     - ``CORRECTED``
     - R
     - 0
     - decodes that corrected a single-bit error, in bucket and match words, on every access including the scan, which decodes each match word once
   * - 0x1C, 0x1D
     - ``UNCORRECTABLE``
     - R
     - 0
     - decodes that found an uncorrectable error
   * - 0x1E
     - ``FLAGS``
     - R
     - 0
     - bit 0: sticky overflow; bit 1: table initialized; bit 2: injection armed
   * - 0x1F
     - ``REVISION``
     - R
     - 0x11
     - layout revision of the bank, major in bits 7 to 4 and minor in bits 3 to 0

An offer takes the seed, and a command takes ``INJECT_BIT0``, ``INJECT_BIT1`` and ``INJECT_CTRL``, from a copy made when its transfer starts, so writes to these registers never disturb a transfer under way.
An ``UPDATE``, ``SNAPSHOT`` or ``COMMAND`` write that arrives while its transfer is under way starts one more transfer after it.
A snapshot or command requested while the core is in reset completes once the core reset has ended, so its bit 0 reads 1 until then.

``REVISION`` is a constant of the layout, not a register that holds state.
It reads the same value before, during and after any reset of the core, and a write leaves it unchanged.
A metal-only change of a level moves it to the next minor revision, so the host can tell the fixed unit from an earlier one.

Counters are 16 bits, least significant byte first, and wrap.
They and the sticky overflow flag are cleared by a core reset and by the clear command.
All status registers show the values at the last snapshot.

Error injection
~~~~~~~~~~~~~~~

An armed injection inverts one or two bits of the next word that the bank writes into the target memory, whatever the write is for (a build, a match-bit update, a scan clear or the initialization).
It then disarms itself.
The initialization and the scan clear write the four bucket SRAMs of one address at once, and an armed bucket injection then goes into the word of the lowest bucket of that address only (bucket bits [1:0] zero).
Both walk the addresses upward from 0.
A build that overflows still writes its bucket word back, with any corrections, so it takes an armed bucket injection too.
If both bit indices name the same bit and the second bit is enabled, that bit is inverted once.
A bit index beyond the target word (39 and above for a match word, 128 and above for a bucket word) inverts nothing.
Bits 0 to 63 of a bucket word form entry 0 and bits 64 to 127 entry 1.
An entry or match word with one inverted bit decodes as corrected, and one with two as uncorrectable.
An injection into the fixed uncorrectable match word inverts bits of that word, so inverting bit 0 or bit 1 alone leaves a word that decodes as a corrected empty word, and the lost match state is then reported as corrected.

ECC outcomes
~~~~~~~~~~~~

Each bucket entry is a (64,57) SEC-DED code word over valid, key and build row index, and each match word a (39,32) code word over 32 match bits.
The all-zero word is a valid empty entry and an empty match word.

.. list-table::
   :header-rows: 1

   * - Decode
     - Outcome
   * - bucket entry, corrected, on a build or probe
     - the corrected entry is used; every result of that request has the corrected flag; a build writes it back corrected
   * - bucket entry, uncorrectable, on a probe
     - the entry matches nothing; every result of that probe has the uncorrectable flag
   * - bucket entry, uncorrectable, on a build
     - the entry is kept as it is and counts as taken; an overflow result of that build has the uncorrectable flag
   * - bucket entry, corrected, on the scan
     - the entry is returned as build only with the corrected flag if its match bit is clear
   * - bucket entry, uncorrectable, on the scan
     - a build-only result with the uncorrectable flag, null key and null row index
   * - match word, corrected, on a match-bit update
     - the corrected word is updated and written back
   * - match word, uncorrectable, on a match-bit update
     - a fixed word that decodes as uncorrectable (bits 0 and 1 set, all other bits clear) is written back, so the word stays poisoned
   * - match word, corrected, on the scan
     - each valid entry of the word whose match bit is clear is returned as build only with the corrected flag
   * - match word, uncorrectable, on the scan
     - each valid entry of the word is returned as build only with the uncorrectable flag, matched or not, and with the corrected flag too if that entry was corrected

Match word ``w`` holds the match bits of entries ``32w`` to ``32w + 31``, and the entry number is bucket times two plus entry.
So one match word covers 16 buckets.

Resets
------

Both resets are asynchronous at the pins, active low, and synchronized inside the unit.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does alone
   * - ``rst_n``
     - 40 ns, and at least 4 cycles of ``clk``
     - clears the lanes, pipelines, queues, credits, status counters and flags; returns the applied seed to zero; clears the table (about 260 cycles after the reset ends); fetches the ring-side seed once; ring registers and frames are not touched
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk``
     - returns the ring registers to their reset values and loses frames in flight; the core keeps its applied and offered seed, and no update is raised

Each reset pin passes a two-flop synchronizer before it acts, so a reset takes effect a fixed number of edges after the pin changes.
Count as edge 1 the first rising edge of ``clk`` at which ``rst_n`` is low.
``inN_ready`` and ``outN_valid`` fall at edge 3, one edge before the core logic enters reset, so no transfer happens at edge 4 or later until the reset has ended.
An item taken, or a result given, at edges 1 to 3 meets logic that is not yet in reset, and is lost with the reset that follows.
``inN_ready`` rises again within 8 cycles of ``clk`` after ``rst_n`` rises, and rows that you offer meanwhile wait at the lane.
Likewise, counting edges of ``ring_clk`` from the first at which ``ring_rst_n`` is low, ``ring_out`` falls to 0x00 at edge 3, and ``ring_in`` is ignored from then until the ring reset has ended.
In test mode (``test_mode`` high) the synchronizers are bypassed and both resets act on the first edge.
Every crossing between the clocks is a four-phase request and acknowledge, so a reset of either side alone ends the handshake cleanly.
A core reset in mid-join loses that join.
A lane's sender is in a join from the lane's taking of a join start to its taking of the end-of-probe marker that follows that join's end-of-build marker.
An item whose phase code does not fit the phase of the sender's join neither starts nor ends it, so an end-of-probe marker ahead of the end-of-build marker ends nothing.
A lane whose sender is in a join when the core reset comes drops every item that it takes after the reset up to and including the end-of-probe marker that ends that join, whatever their start fields carry, and counts each in the top status (dropped items).
Every lane then opens the next join at its next join start, as after any core reset.
A lane keeps track of the join that its sender is in through a core reset alone, but forgets it while both resets are low together, because the unit cannot tell that from a power-up.
So hold both resets low together for at least 4 cycles of ``clk`` at power-up, and after a reset of both start every lane with a join start.
A seed offer that the core has taken before a core reset is fetched again when the reset ends.

The minimum low time of ``rst_n`` spans four cycles of ``ring_clk``.
A shorter core reset can end while a snapshot acknowledge from before the reset is still on its way to the ring side, and the ring side could then copy a status word that is changing.
A command or offer under way across a core reset can be taken once more after the reset ends, so an injection armed just before a core reset can be armed again after it.
The ring nodes leave reset within 3 cycles of ``ring_clk`` after ``ring_rst_n`` rises, so send the first frame 4 cycles or more after that edge.
A ring reset while the core waits for its fetch after a core reset gives the core the reset value of ``SEED``, which is zero.
