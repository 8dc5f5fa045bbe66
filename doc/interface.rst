Interface of the pattern match engine
=====================================

The pattern match engine (PME) takes flow chunks on a 128-bit stream, finds every loaded rule in them and reports each match and
the end of each chunk as a 64-bit record. Tables are loaded and status is read through a 32-bit register port. This document
gives everything that is seen at the ports of ``pme_top`` and in its registers, and is the reference for the testbench and the
reference model. Sizes and timing are derived in ``doc/plan.rst``.

It describes revision 2 of the design (releases 1.1 to 1.3). Revision 1 (release 1.0) differs only where a paragraph says so: in
revision 1 ``WALKS_CUT`` ignores writes, and ``ID`` and ``IDCODE`` give version 1 (see Revisions at the end).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz (0.909 ns)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - Register-port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - Register-port reset, active low
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - ``clk``
     - Stream handshake (AXI4-Stream)
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - Stream bytes, byte 0 in bits [7:0]
   * - ``s_axis_tkeep``
     - in
     - 16
     - ``clk``
     - Valid bytes, contiguous from byte 0; all ones except on a last beat
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a chunk
   * - ``s_axis_tdest``
     - in
     - 4
     - ``clk``
     - Engine, 0 to 15
   * - ``s_axis_tuser``
     - in
     - 17
     - ``clk``
     - [15:0] chunk tag, [16] flow continues (read on the last beat)
   * - ``m_match_valid``, ``m_match_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Record handshake
   * - ``m_match_data``
     - out
     - 64
     - ``clk``
     - Match or chunk-end record
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - ``reg_clk``
     - Access request, write
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Access done, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid with ``reg_ack``
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1 each
     - ``tck``
     - IEEE 1149.1 test access port; ``trst_n`` is asynchronous
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - Changes on the falling edge of ``tck``; 0 outside Shift-IR and Shift-DR
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test mode: reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     -
     - Scan chains. Chain 8p+c is chain c of partition p; chains 32 to 34 are top ``clk`` chains and chain 35 the ``reg_clk`` chain

Chunks and flows
----------------

A chunk is one AXI4-Stream packet: one or more beats with the same ``s_axis_tdest`` and tag, ending with ``s_axis_tlast``. A
transfer happens in a cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both high. Every beat but the last carries 16
bytes; the last carries 1 to 16, with ``s_axis_tkeep`` contiguous from bit 0. A chunk holds 1 to 65,535 bytes. Beats of different
engines may interleave beat by beat. The tag is taken from the first beat and ``s_axis_tuser[16]`` from the last.

Each of the 16 engines scans the chunks sent to it in the order of their first beats. A flow is a sequence of chunks to one
engine in which every chunk but the last has ``s_axis_tuser[16]`` set on its last beat. The engine scans a flow as one byte
string: the head state, the byte positions and every walk in progress carry across chunk boundaries, so a string that spans
chunks is found once. A chunk that follows a chunk without the flag, or the first chunk after a core reset, starts a new flow in
the start state. At 16 bytes per cycle the source must spread its beats over the engines, since one engine scans one byte per
cycle.

Matching
--------

Each engine holds a class map, a transition table and a root base. For each byte ``b`` of a flow, in order:

1. ``c = class_map[b]`` (5 bits).
2. ``e = table[{state, c[4]}].entry[c[3:0]]``, an 8-bit entry.
3. ``state = e[6:0]``. The start state is 0.
4. If ``e[7]`` is set, the byte is a head hit at its flow position ``h``. Its body walk starts at node
   ``(root_base + state) mod 4096``, with the byte after ``h`` as the first byte to compare. A root address of 0 starts no walk.

A walk keeps a current node and a position ``p`` (the next byte to compare), and ends, without a further match, as soon as it
needs a byte beyond its limit. The limit is the smaller of ``h + 240`` and the last byte of the flow. Node address 0 means no node.
Each node visit does the following.

- Path node: compare its ``len`` path bytes with the bytes at ``p`` to ``p + len - 1``. On a mismatch the walk ends. If all match
  and the match flag is set, report a match with the node's rule identifier, ending at byte ``m = p + len - 1`` (``m = p - 1``
  when ``len`` is 0). Then ``p = p + len`` and the byte ``x`` at ``p`` selects the next node: if ``x`` equals the branch byte and
  the child is not 0, go to the child with ``p = p + 1``; otherwise, if the link is not 0, go to the linked branch node with ``p``
  unchanged; otherwise the walk ends.
- Branch node: with ``x`` the byte at ``p``, take the first of its ``count`` entries whose branch byte equals ``x``. If there is
  one and its child is not 0, go to that child with ``p = p + 1``. If no entry matches and the link is not 0, go to the linked
  branch node with ``p`` unchanged. Otherwise the walk ends.

A rule that is a prefix of two longer rules is held by a path node whose match flag is set, whose branch byte leads to one
continuation and whose link leads to a branch node for the others. The table loader must keep every walk within 240 bytes of its
hit; the engine enforces the limit in any case, and ends a walk after 63 node visits in a row that do not advance ``p``, so
that a faulty table cannot stop the engine.

Node formats
~~~~~~~~~~~~

A node is 128 bits. Bit 127 gives its type.

.. list-table:: Path node (bit 127 = 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 126
     - Match flag
   * - 125:110
     - Rule identifier
   * - 109:106
     - Path length ``len``, 0 to 8 (values above 8 are taken as 8)
   * - 105:42
     - Path bytes; byte i at [42 + 8i +: 8]
   * - 41:34
     - Branch byte
   * - 33:22
     - Child address
   * - 21:10
     - Link to a branch node
   * - 9:0
     - Reserved, written as 0

.. list-table:: Branch node (bit 127 = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 126:124
     - Entry count, 0 to 5 (values above 5 are taken as 5)
   * - 123:84
     - Branch bytes; entry i at [84 + 8i +: 8]
   * - 83:24
     - Child addresses; entry i at [24 + 12i +: 12]
   * - 23:12
     - Link to the next branch node for the same byte
   * - 11:0
     - Reserved, written as 0

Records
-------

``m_match_data`` carries one record per transfer (``m_match_valid`` and ``m_match_ready`` high). ``m_match_valid`` stays high
and ``m_match_data`` stays unchanged until the transfer.

.. list-table::
   :header-rows: 1

   * - Bits
     - Match record (bit 63 = 0)
     - Chunk-end record (bit 63 = 1)
   * - 62
     - 0
     - 0
   * - 61:58
     - Engine
     - Engine
   * - 57:42
     - Chunk tag
     - Chunk tag
   * - 41:26
     - Offset of byte ``m`` in the chunk
     - Byte count of the chunk
   * - 25:10
     - Rule identifier
     - Number of match records of the chunk, modulo 65,536
   * - 9
     - 0
     - Cut: walks of the flow were ended by the rule below
   * - 8:0
     - 0
     - 0

A match is reported with the tag of the chunk that holds its last byte ``m``. Every chunk gets exactly one chunk-end record. For
one engine, every match record of a chunk comes before the chunk's end record, and end records come in chunk order. Match
records of one chunk come in any order, and records of different engines interleave in any order. A chunk's end record waits
until no walk of the flow can still report a match that ends in the chunk. A walk that needs bytes of a later chunk therefore
does not hold back the end record, and a match that crosses a boundary is reported with the later chunk.

An engine has four chunk slots and a hit pool of ``HIT_QUEUE_DEPTH`` entries (4). It is stuck when its pool is full, its head
waits to add a hit, every walk in the pool waits for a byte that has not arrived, and its oldest open chunk is not one that only
waits for its end record to be sent. If it is stuck while its four chunk slots are in use and its newest chunk has ended, no
byte can arrive. If it is stuck for 4,096 cycles in a row after its newest chunk has ended, the end record of a continued chunk
would wait for traffic that may never come. In either case the engine ends every walk in its pool without a further match, adds
their number to ``WALKS_CUT`` and sets the cut bit in the end record of its oldest open chunk. Only flows with more overlapping
hits waiting for later bytes than the pool holds reach this state.

Back-pressure
~~~~~~~~~~~~~

When ``m_match_ready`` is low, records back up into the partitions, walks stop, the hit pools fill, the heads stop, the stream
windows fill and ``s_axis_tready`` falls. No record or byte is lost, and scanning resumes when ``m_match_ready`` returns.

Register port
-------------

An access starts when ``reg_req`` is sampled high. The host holds ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` until it
samples ``reg_ack`` high, and then lowers ``reg_req`` for at least one cycle before the next access. ``reg_ack`` is high for one
cycle. In that cycle ``reg_rdata`` holds the read data (0 after a write), and it keeps that value until the next ``reg_ack``.
A core reset, or the BIST hold, that begins within the cycle of ``reg_ack`` ends it at once. The host then does not see the
acknowledge, ``reg_rdata`` keeps its value, and the access is carried out again after the reset. Addresses are
32-bit word addresses. Unused addresses read as 0 and ignore writes, and register bits outside the listed fields read as 0.

An access crosses into the core domain and back, so it takes several ``reg_clk`` cycles. Every write is idempotent and no read
has a side effect, because an access that meets a core reset may be carried out twice (see Resets).

.. list-table:: Address map
   :header-rows: 1

   * - Word address
     - Contents
   * - 0x0000 to 0x00FF
     - Top registers
   * - 0x0800 to 0x0FFF
     - Broadcast: a write at 0x0800 + o writes offset o of every engine window; a read returns engine 0's
   * - 0x4000 to 0x7FFF
     - Body banks: row r of bank k at 0x4000 + 8 (256k + r), words 0 to 7
   * - 0x8000 to 0xFFFF
     - Engine windows: engine e at 0x8000 + 0x800 e

.. list-table:: Engine window (offsets)
   :header-rows: 1

   * - Offset
     - Contents
   * - 0x000 to 0x3FF
     - Transition table: row ``{state, c[4]}`` at 4 row + w, words 0 to 3; word w holds entries 4w to 4w + 3, entry 4w + i in bits [8i +: 8]
   * - 0x400 to 0x43F
     - Class map: word a holds the classes of bytes 4a to 4a + 3, byte 4a + i in bits [5i +: 5]; bit 20 is stored and read back
   * - 0x440
     - ``ROOT_BASE`` [11:0], read and write
   * - 0x441
     - ``ENGINE_STATUS`` (read only): [6:0] head state after the last byte stepped, [11:8] walks in the pool (saturating
       at 15), [14:12] open chunks
   * - 0x442
     - ``POSITION`` (read only): [15:0] next byte the head will step, [31:16] next byte to be written
   * - 0x443
     - ``WALKS_CUT``: [15:0] walks ended by the cut rule, saturating at 65,535. A write of any value sets it to 0
       (revision 2; revision 1 ignores the write); a broadcast write at 0x0C43 clears the count of all 16 engines

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Contents
   * - 0x0000
     - ``ID``
     - 0x504D_4502, read only: [31:8] part 0x504D45, [7:0] revision (0x01 in revision 1)
   * - 0x0001
     - ``STATUS``
     - [0] ``tables_invalid``, [1] BIST done, [2] BIST failed; read only
   * - 0x0002
     - ``SCRATCH``
     - 32 bits, read and write, 0 after a core reset

Table rows
~~~~~~~~~~

A table row is wider than a word, and the macros have no write mask, so rows are written through staging registers. Words 0 to
2 of a transition-table row, and words 0 to 6 of a bank row, go into the staging register of the partition or of the top. The
last word (3, or 7) writes the whole row, made of the staged words and itself, into the row that the last word addresses. A bank
row holds two nodes: node ``n`` lies in bank ``n[2:0]``, row ``n[10:3]``, in words 0 to 3 (node bits [127:0]) when ``n[11]`` is 0
and in words 4 to 7 when it is 1. Word w of a row holds row bits [32w + 31:32w]. To change one node, write the whole row with both nodes. Class-map words are written directly.
Reads return the stored contents of a table word, never the staging register. A write of a table or bank row, or of a class-map
word, clears ``tables_invalid``. The staging registers and all table contents have no reset. ``ROOT_BASE`` has no reset either.
Broadcast writes stage and write the same row in every engine.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Table or class-map access and the engine's own reads
     - The access takes the macro for one cycle and the engine stops for that cycle. Bytes stepped before the write use the old
       row and bytes stepped after it the new one; which byte is first is free.
   * - Bank row write and a walk's node read
     - The write takes the bank for one cycle and the read waits. A node read returns the whole old row or the whole new row,
       never a mix; which one is free.
   * - Two or more walks on one bank
     - Served one per cycle in round-robin order; the order is free and every read is served.
   * - Register access during a core reset
     - Held until the core leaves reset, then carried out.
   * - BIST and traffic
     - BIST holds the functional core in reset, so traffic stops as for a core reset, and the tables are lost.
   * - ``WALKS_CUT`` write and the cut rule in the same cycle (revision 2)
     - The count is cleared first and the walks of that cut are counted after it, so none is lost: the register then holds
       their number. The write is acknowledged as any other.
   * - ``WALKS_CUT`` write and an idle engine (revision 2)
     - The write clears the count whether or not the engine is scanning; it needs no traffic and no clock of its own.
   * - ``WALKS_CUT`` write and a core reset (revision 2)
     - The reset clears the count in any case. A write that meets the reset is held and carried out after the reset ends,
       as every register access is, and clears the walks cut since then; carried out twice, it clears them again.
   * - Chunk slots or window full
     - ``s_axis_tready`` stays low while the beat at the head of the input cannot be sent to its engine; beats of other
       engines wait behind it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - At the ports
   * - ``rst_n``
     - Heads, pools, walks, windows, chunk slots, credits, crossbar, merge, ``SCRATCH``, ``WALKS_CUT``, BIST results, the
       core side of the register bridge; records and bytes in flight are lost
     - Tables, banks, staging registers, ``ROOT_BASE``, ``tables_invalid``, the TAP and its BIST request
     - From the asserting edge: ``s_axis_tready`` and ``m_match_valid`` low, no ``reg_ack``. After release, every engine
       starts a new flow, and a pending register access is carried out
   * - ``reg_rst_n``
     - Port side of the register bridge; an access in flight is abandoned, and the core side completes it and drops the
       answer
     - Everything else
     - ``reg_ack`` low from the asserting edge; an access may start in the first cycle after release and waits until both
       sides are idle
   * - ``trst_n``
     - The TAP: Test-Logic-Reset, instruction ``IDCODE``, BIST request 0
     - Everything else
     - ``tdo`` 0

Each reset may be applied alone, at any time. After a core reset ``POSITION``, ``ENGINE_STATUS`` and ``WALKS_CUT`` read 0. At power-up
``trst_n`` must be asserted with or before the release of ``rst_n``, because the TAP's BIST request holds the core in reset and
has no value until the TAP is reset. ``tables_invalid`` has no reset and is unknown until the first table write or BIST run. A core reset abandons the chunks in flight: the first beat to each engine after
it starts a chunk. No port accepts or offers a transfer while the logic behind it is in reset.

Test access port and memory BIST
--------------------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary scan.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x2504_D001: [31:28] version 2 (1 in revision 1), [27:12] part 0x504D, [11:1] no manufacturer code, [0] 1
   * - ``MBIST_CTRL``
     - 1000
     - 1 bit: the BIST request; Capture-DR loads the request as it stands
   * - ``MBIST_STATUS``
     - 1001
     - 2 bits: [0] done, [1] failed; captured in Capture-DR
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit, captures 0

Setting the BIST request to 1 holds the functional core in reset, sets ``tables_invalid`` and runs March C- (up w0; up r0 w1;
up r1 w0; down r0 w1; down r1 w0; up r0) over all 44 macros at the core clock. Done rises when every macro has finished, and
failed is set if any read differed. The results stay until the next run or a core reset. The core stays in reset until the
request is set back to 0. The core is in reset within 64 core cycles of the Update-DR that sets the request. A run takes about
2,600 core cycles. Test-Logic-Reset, reached through ``trst_n`` or through ``tms``, sets the request to 0. A run whose request
falls early, or that meets a core reset, is abandoned. The next request, or a request that is still 1 when the core reset ends,
starts every march from its first element. During a run the core, ``SCRATCH`` included, is in reset and register accesses wait,
so the run is followed through ``MBIST_STATUS``; the results can be read in ``STATUS`` once the request is 0.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - ``ID`` (0x0000)
     - ``IDCODE``
     - Differences
   * - 1
     - 1.0
     - 0x504D_4501
     - 0x1504_D001
     - ``WALKS_CUT`` is read only: writes are acknowledged and ignored, and only a core reset clears the count.
   * - 2
     - 1.1, 1.2, 1.3
     - 0x504D_4502
     - 0x2504_D001
     - A write to ``WALKS_CUT`` clears the engine's count; a broadcast write at 0x0C43 clears all 16.

Software tells the revisions apart by ``ID[7:0]`` on the register port, or by ``IDCODE[31:28]`` through the TAP; both read
the revision number. Software that clears ``WALKS_CUT`` reads ``ID`` first: on revision 1 the write is accepted and has no
effect, so the count there is cleared only by a core reset, which also ends every flow in progress. Both revisions have the
same ports, registers, timing and views except those listed in ``doc/integration.rst``. Releases 1.1, 1.2 and 1.3 are
revision 2, and software cannot tell them apart. Release 1.2 is a new layout with spare cells. Release 1.3 is the layout of 1.2
with three faults mended, in which 1.1 and 1.2 depart from this specification (``doc/integration.rst``, Releases).
