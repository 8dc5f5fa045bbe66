Pattern match engine: design plan
=================================

The pattern match engine (PME) scans flow chunks for many strings at once, at 16 bytes per cycle and 1.1 GHz (140.8 Gb/s), so
three instances cover 400 Gb/s. Each byte is mapped to one of 32 classes and stepped through a 128-state head DFA. A head hit
starts a body walk, which compares the bytes after the hit with path-compressed trie nodes held in eight shared banks. The block
is built in ASAP7 as two levels: ``pme_part``, a match partition hardened once and placed four times, and ``pme_top``, which holds
the partitions, the banks, the crossbars, the stream dispatcher, the match merge, the register port, the test access port and the
top memory BIST. What is seen at the ports and registers is given in the interface specification (Interface of the
pattern match engine).

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Level
     - Count
     - Function
   * - Stream input
     - ``pme_stream_in``
     - top
     - 1
     - Input FIFO of 4 beats at the west edge, byte, chunk and beat credits, beat routing by ``tdest``
   * - Partition input
     - ``pme_part_input``
     - part
     - 1 per part
     - Beat buffer of 4, window writes, write positions and chunk events
   * - Stream window
     - ``pme_stream_window``
     - part
     - 1 per part
     - 1 KB window macro, a 256-byte ring per engine; read arbiter for the heads and walkers
   * - Head engine
     - ``pme_head_engine``
     - part
     - 4 per part
     - Byte prefetch, class map, head DFA, chunk slots, end records, match attribution, credits
   * - Hit pool
     - ``pme_hit_queue``
     - part
     - 4 per part
     - ``HIT_QUEUE_DEPTH`` walk entries (4, set from the first synthesis; 4 to 16 accepted)
   * - Body walker
     - ``pme_body_walker``
     - part
     - 2 per part
     - Runs one walk entry at a time: node fetch, byte compare, branch, match report
   * - Match collect
     - ``pme_part_match``
     - part
     - 1 per part
     - Round-robin merge of the four engines' record streams, credit output to the top
   * - Register decode
     - ``pme_part_csr``, ``pme_csr``
     - both
     - 1 per level
     - Address decode, row staging, status
   * - Node crossbar
     - ``pme_node_xbar``
     - top
     - 1
     - 8x8 request crossbar with a round-robin arbiter per bank, 128-bit return crossbar
   * - Body bank
     - ``pme_body_bank``
     - top
     - 8
     - One 256x256 macro, two nodes per row
   * - Match merge
     - ``pme_match_merge``
     - top
     - 1
     - Round-robin merge of the four partitions onto the 64-bit output
   * - Register bridge
     - ``pme_reg_bridge``
     - top
     - 1
     - Request/acknowledge port on ``reg_clk``, four-phase handshake into the core domain
   * - Test access port
     - ``pme_tap``
     - top
     - 1
     - IEEE 1149.1 TAP on ``tck``: BYPASS, IDCODE, BIST request and status
   * - Memory BIST
     - ``pme_mbist``, ``pme_mbist_march``
     - both
     - 1 per level, 1 per macro
     - March C- over every macro of its level at the core clock

Wrappers: ``pme_sram_tt`` (``fakeram_256x128``), ``pme_sram_cm`` (``fakeram7_64x21``), ``pme_sram_window``
(``fakeregfile_128x64``), ``pme_sram_bank`` (``fakeram7_256x256``), ``pme_clock_gate`` (``ICGx1_ASAP7_75t_R``), ``pme_sync``
(two-flop synchronizer) and ``pme_reset_sync``. Each SRAM wrapper holds the BIST mux, its own ``pme_mbist_march`` and the enable
logic, so a macro is enabled only in a cycle in which it is read or written.

Stream input and credits
~~~~~~~~~~~~~~~~~~~~~~~~

The input FIFO registers every beat at the west edge. ``s_axis_tready`` comes from a flop and is high while the FIFO has room for
the beat that may arrive in the next cycle, gated by the asynchronously asserted core reset. The dispatcher sends the head beat
to partition ``tdest[3:2]``, engine ``tdest[1:0]``, when three credits allow it: the partition's beat credit (4 beat buffers),
the engine's byte credit (the bytes of the beat, out of 256) and, on the first beat of a chunk, the engine's chunk credit (4
slots). Partitions return beat credits as their beat buffer drains, byte credits as each ring's low-water mark advances, and
chunk credits as end records free slots. The dispatcher sends one beat per cycle when credits allow.

Partition input and stream window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The beat buffer holds four beats. The writer takes one beat at a time and writes its bytes into the engine's ring, starting at
the engine's write position ``wr``, with the macro's bit mask: two words when ``wr`` is a multiple of 8, three otherwise. Ring
byte ``q`` of engine ``e`` lies in word ``32e + q[7:3]``, lane ``q[2:0]``. ``wr`` advances by the byte count after the last word
of the beat is written, so a byte below ``wr`` is always readable. A first beat opens a chunk slot with its tag and start
position; a last beat gives the slot its end position and the continue flag. Positions are 16-bit counts modulo 65,536 that
never reset between flows; all live positions of an engine lie within 512 of each other, so comparisons use the sign of the
16-bit difference.

The window macro has one write port and one read port. Its read port serves one 64-bit word a cycle. Head prefetches have
priority over walkers; among heads, and between the two walkers, the order is round robin. Read data returns in the next cycle
with the requester's number.

Head engine
~~~~~~~~~~~

The head steps one byte per cycle while bytes are present and its pool has room. It keeps two ring words in a prefetch buffer
and requests the next word as soon as one is used up, so it never waits for a word while bytes are present. The class map is
read one cycle ahead of the step. Its 21-bit word holds four classes (address ``byte[7:2]``, field ``byte[1:0]``).

The step loop is a single cycle: the transition table's input register, the read, a 16:1 select by the registered
``class[3:0]``, the start and stall muxes, and back to ``addr_in`` as ``{next, class[4]}`` of the following byte. A flop copy of
the state and of the pending class serves resume after a stall, status and scan. A cycle in which the table is not read (no
byte, a register access, a full pool) costs at most two cycles when stepping resumes, because the macro's output is not held.

A set hit flag pushes a walk entry with the hit position ``h``, the root node ``root_base + next`` and the limit ``h + 240``
into the engine's pool. The last byte ``E`` of a chunk without the continue flag ends the flow. The bytes of the next flow can
reach the ring long before the head steps ``E``, so the limit is clipped as soon as ``E`` is written: every entry in the pool,
and every hit that the head steps later in that flow, takes ``min(limit, E)``, and a running walk clips its own copy. The byte
after ``E`` starts in state 0.

The chunk slots (4) hold the tag, start and end positions, whether the end is known, the continue flag, the match count and
the cut bit. The oldest open chunk, with last byte ``E``, is closed with its end record when its end is known, the head has
stepped byte ``E`` and every pool entry has ``end_min > E`` (below). Its slot is then freed and a chunk credit returned.

A walker reports a match with the engine, the byte ``m`` and the rule. The engine looks up the open slot that holds ``m``,
builds the record with its tag and offset, and counts it. Each engine sends its records in order through one output register,
so a chunk's matches always precede its end record.

The head reads the table only when its push buffer will be empty, so a hit that waits for room in the pool is one of the last
two bytes stepped. The ring's low-water mark is therefore the smaller of the head's position less one and the node-start
positions ``p`` of the pool entries. Byte credits are returned as it advances. Chunks are finished in order, and only unfinished
chunks are searched when a match is attributed, so chunks longer than 32 KB never meet a wrapped position.

Hit pool
~~~~~~~~

An entry holds the node, the position ``p`` at which the node's visit starts, a phase (path, or branch with the path done), the
first byte ``need`` that the walk waits for, ``end_min`` (the earliest byte at which a further match can end), the limit, and
valid and busy bits. A new entry has ``p = h + 1``, phase path, ``need = h + 1`` and ``end_min = h``. An entry is runnable when
it is not busy and either ``need > limit`` (it can only finish on the bytes present), or ``need`` is present and the nine bytes
from ``p`` are present, the head has stepped every byte present, or the pool is full. Without the last case a full pool, a
waiting head and an entry with fewer than nine bytes left would wait for each other once no byte can arrive. An entry that has
not been visited since its last suspension (``need`` after ``end_min``) is also runnable once the head has stepped every byte
present, even with ``need`` absent, because a hit on the last byte of a continued chunk may still end an empty-body match on
that byte. Its visit reports such a match and suspends again, or ends the walk. ``ENGINE_STATUS`` counts the entries in the
pool, so a walk that ends without needing the absent byte is no longer counted. A walker takes a runnable entry, marks it busy
and returns it either freed or suspended with new node, ``p``, phase, ``need`` and ``end_min``. The cut rule of the interface
specification (Records) frees every entry at once.

Body walker
~~~~~~~~~~~

A walk visit reads the ring words that hold bytes ``p`` to ``p + 8`` (at most two, fewer when the walker already holds them),
requests the node, and compares when both are back. Only bytes below the write position sampled before the word read count as
present. A path node compares its path bytes, reports a match when they all match (the match ends at or before the limit),
then goes on in branch phase at ``p + len``. If a byte needed is absent and not beyond the limit, the walk suspends: in path
phase with ``need`` at the first absent byte and ``end_min = need``, and in branch phase with ``need = end_min = p``. A resumed
entry fetches its node again and starts in its phase, so no match is reported twice. A walk ends on a mismatch, on no branch,
on address 0, at the limit, or after 63 visits in a row that do not advance ``p``, so that looping links in a faulty table
cannot hold a walker.

Node crossbar and banks
~~~~~~~~~~~~~~~~~~~~~~~

Node address bits ``[2:0]`` select the bank, ``[10:3]`` the row and ``[11]`` the half, which spreads successive nodes over
the banks. A walker has at most one request outstanding. The request crosses to the top in one cycle and waits in the top's
request register until its bank grants it. Each bank grants one request a cycle in round-robin order, after a register access,
which has priority. The read data are half-selected, muxed to the requesting walker and captured at the partition edge. Without
contention the request leaves the walker's output flop in cycle 1, is registered at the top at the end of cycle 1, is granted
and read in cycle 2, and in cycle 3 the read data are half-selected, muxed and captured at the partition's input flops. The
walker compares in cycle 5, against the specification's limit of 7, which leaves 2 cycles for repeater flops that the floorplan
may need. The walker accepts a response at any later cycle.

Records
~~~~~~~

The partition sends records to the merge against credits (a 2-entry buffer per partition at the top). The merge serves the
partitions in round-robin order into a two-entry output buffer whose ``m_match_valid`` comes from a flop. The top writes the
partition number into record bits [61:60]; the partition writes the engine number into bits [59:58].

Register bridge
~~~~~~~~~~~~~~~

The port side holds the access, raises a request level toward the core and waits; the core side, seeing the synchronized
level, performs the access on the ``cfg`` bus, holds the answer and raises an acknowledge level; the port side pulses
``reg_ack`` and lowers its request; the core side then lowers its acknowledge. While ``reg_ack`` is high, ``reg_rdata`` is
read from the core side's answer register, and the port side's read data register takes the answer at the end of that
cycle (a qualified crossing, since the answer is stable from the acknowledge level's rise until the next request). The port side starts a new access only when the synchronized acknowledge is
low, so after a reset of either side both return to idle before the next access.

A core reset clears the core side, and with it an acknowledge that may still be crossing to the port side. The port side
therefore keeps its own copy of the core side's reset (``u_core_reg_reset_sync``), cleared at once by ``rst_n`` or by the core
side's reset flop, which the BIST hold also sets, and released through two ``reg_clk`` stages. While the copy is asserted the
port side takes no acknowledge and holds ``reg_ack`` low, so the held request is carried out again once the core side leaves
reset. An acknowledge that the copy ends within its cycle leaves the read data register as it was, so ``reg_rdata`` returns
to the value that the host last saw with ``reg_ack``. The copy is released only after both stages of the acknowledge synchronizer have sampled the cleared level. A core reset
during an access can so make the core side perform it twice, which is harmless because writes are idempotent. The BIST select
follows the synchronized request through a core reset, so a standing request keeps the core in reset without a break.

Partition ports
~~~~~~~~~~~~~~~

Every port of ``pme_part`` is synchronous to ``clk``. Walker ``w`` (0 or 1) and engine ``e`` (0 to 3) of the partition take
the bits given in the table.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, from a flop at the top, which holds it low for at least 2 cycles outside test mode
   * - ``in_valid``
     - in
     - 1
     - A beat, for one cycle, against a beat credit
   * - ``in_engine``
     - in
     - 2
     - Engine of the beat (``tdest[1:0]``)
   * - ``in_data``
     - in
     - 128
     - Beat bytes, byte 0 in bits [7:0]
   * - ``in_count``
     - in
     - 5
     - Number of valid bytes, 1 to 16, from byte 0
   * - ``in_first``, ``in_last``
     - in
     - 1, 1
     - First and last beat of a chunk
   * - ``in_continue``
     - in
     - 1
     - Flow continues, read with ``in_last``
   * - ``in_tag``
     - in
     - 16
     - Chunk tag, read with ``in_first``
   * - ``in_beat_credit``
     - out
     - 1
     - One beat buffer freed, for one cycle
   * - ``in_byte_credit``
     - out
     - 36
     - ``[9e +: 9]``: bytes freed in engine ``e``'s ring in that cycle
   * - ``in_chunk_credit``
     - out
     - 4
     - ``[e]``: one chunk slot of engine ``e`` freed, for one cycle
   * - ``node_req_valid``
     - out
     - 2
     - ``[w]``: a node request of walker ``w``, for one cycle
   * - ``node_req_addr``
     - out
     - 24
     - ``[12w +: 12]``: node address, with ``node_req_valid[w]``
   * - ``node_rsp_valid``
     - in
     - 2
     - ``[w]``: the answer to walker ``w``, for one cycle, 2 or more cycles after its request
   * - ``node_rsp_data``
     - in
     - 256
     - ``[128w +: 128]``: the node, with ``node_rsp_valid[w]``
   * - ``match_valid``
     - out
     - 1
     - A record, for one cycle, against a credit
   * - ``match_data``
     - out
     - 64
     - Record, with bits [61:60] written as 0
   * - ``match_credit``
     - in
     - 1
     - One credit returned, for one cycle
   * - ``cfg_req``
     - in
     - 1
     - Access request, for one cycle, one access at a time
   * - ``cfg_we``, ``cfg_bcast``
     - in
     - 1, 1
     - Write, and write to all four engines, with ``cfg_req``
   * - ``cfg_addr``
     - in
     - 13
     - ``{engine, offset}``: [12:11] engine, [10:0] offset in the engine window, with ``cfg_req``
   * - ``cfg_wdata``
     - in
     - 32
     - Write data, with ``cfg_req``
   * - ``cfg_ack``
     - out
     - 1
     - Access done, for one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid with ``cfg_ack`` (0 after a write)
   * - ``bist_en``
     - in
     - 1
     - BIST select, which hands each macro to its march
   * - ``bist_start``
     - in
     - 1
     - Runs March C- over the partition's macros while held high with ``bist_en``. A fall abandons the run
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - Every march finished, and a read differed. Both hold until ``bist_start`` rises again or ``rst_n`` is low
   * - ``test_mode``
     - in
     - 1
     - Scan test mode, static
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains, stitched by the flow

After a core reset the dispatcher holds every credit of the partition's beat buffer, rings and chunk slots (Stream input and
credits), and the partition holds one record credit for each entry of its buffer at the merge (Records).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - SDC clock
     - ``func``
     - ``bist``
     - ``shift``
     - Reset port
   * - ``clk``
     - ``core_clk``
     - 0.909 ns
     - 0.909 ns
     - 10 ns
     - ``rst_n``
   * - ``reg_clk``
     - ``reg_clk``
     - 5 ns
     - 5 ns
     - 10 ns
     - ``reg_rst_n``
   * - ``tck``
     - ``tck``
     - 10 ns
     - 10 ns
     - 10 ns
     - ``trst_n``

The three clocks are asynchronous. Each may run at any period at or above its ``func`` figure, provided that ``clk`` stays at
least as fast as ``reg_clk`` and ``tck``. A slower core clock can miss the low of the bridge's request level after a
register-port reset (as short as two ``reg_clk`` cycles) or a value of the BIST request (as short as five ``tck`` cycles), and
a poll of ``MBIST_STATUS`` just after a new request could still read the previous run's results. Uncertainty is 27 ps for setup
and 8 ps for hold. Each reset synchronizer asserts asynchronously and releases through two stages; in test mode it is bypassed,
so scan controls the reset. Flops behind it have synchronous resets, because the kit's scan flops have no reset pin. Every
clock gate opens while its level's reset is asserted, so gated flops see the reset. The TAP's flops are reset directly by
``trst_n`` and are not scanned. The top distributes the core reset to the partitions through a flop; a partition holds its
functional logic in reset while ``rst_n`` is low or ``bist_en`` is high, and its BIST logic only while ``rst_n`` is low.

The modes are ``func``, ``shift`` and ``bist``. Scan capture runs at the functional clock and is timed by ``func``. ``bist``
holds the BIST select (``bist_en`` at each partition) at 1 by case analysis. Crossings are the register bridge's request and
acknowledge levels with the held access and answer, the BIST request from ``tck`` into the core, the BIST status from the core
into ``tck``, and the reset inputs.

Test and power features
-----------------------

Full scan covers every flop in the ``core_clk`` and ``reg_clk`` domains except the reset synchronizers. The flow swaps flops
for ``SDFH`` scan flops after the floorplan and stitches chains by location after global placement. A chain stays in one clock
domain and never ends on a synchronizer's first stage. Each partition has eight chains and the top four (three ``core_clk``
chains and one ``reg_clk`` chain), with at most 1,500 flops a chain. The first synthesis gave a partition 9,724 flops, more
than four chains of 1,500 hold, so the partition has eight. In the frozen design a partition's 8,292 flops form chains of
1,036 and 1,037, and the top's 3,313 scanned flops form ``core_clk`` chains of 1,075, 1,076 and 1,076 and a ``reg_clk``
chain of 86 (closure-01).

Clock gates use ``ICGx1_ASAP7_75t_R`` behind ``pme_clock_gate``, with the test enable tied to ``scan_en``, and the tree stage
resizes them (see Budgets). There is one gate for each engine, pool, walker, bank and top unit, and synthesis adds gates for
register groups with a common enable. At least 90% of flops must be behind a gate, and 99.3% of a partition's flops and 98.6%
of the top's are (closure-01, ``make check-gating``). Idle engines and walkers stop their clocks and their macros.

Spare cells
-----------

From release 1.2 both levels carry spare cells, so that a late fix can be made in the metal layers alone: the cells, their
places and the fill stay as they are, and only the wiring on M1 to M6 (M1 to M7 at the top) and the vias change. A spare is
taken into the logic by moving its inputs from their tie net to the fix's nets and wiring its output, which sign-off judges
with ``[frozen] keep`` including ``base_layers``.

Kinds
~~~~~

The functional ECO of release 1.1 shows what a late fix in this design looks like. Its partition patch added 166 cells and no
register: 22 inverters, 38 two-input AND and OR gates, 12 NAND2 and NOR2, 12 AND and OR gates of three or four inputs, 6 AOI21
and OAI21, 73 AND-OR and OR-AND gates (``OA331``, ``AO32``, ``OA21`` and smaller), one XOR2 and two full adders. The top's patch
added 13 cells of the same kinds. Such a fix is decode and enable logic around existing registers, so a group holds mostly
simple gates, from which the compound gates are built. A fix that adds a state bit (a sticky flag or a pipeline stage) needs
a flop, and one that gives a new register group its own clock needs a clock gate. The kit has no 2:1 multiplexer, so ``AO22``
with a spare inverter on the select serves as one. Each group holds:

.. list-table:: Cells of one spare group (``SPARE_CELLS``)
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - Inverter
     - ``INVx2_ASAP7_75t_R``
     - 2
   * - Buffer
     - ``BUFx2_ASAP7_75t_R``
     - 2
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
   * - AND2, OR2
     - ``AND2x2_ASAP7_75t_R``, ``OR2x2_ASAP7_75t_R``
     - 1 each
   * - AOI21, OAI21
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
   * - AO22 (2:1 multiplexer with an inverter)
     - ``AO22x1_ASAP7_75t_R``
     - 1
   * - XOR2
     - ``XOR2x1_ASAP7_75t_R``
     - 1
   * - Flop
     - ``DFFHQNx1_ASAP7_75t_R``
     - 2
   * - Clock gate
     - ``ICGx1_ASAP7_75t_R``
     - 1
   * - Tie low, driving the group's inputs
     - ``TIELOx1_ASAP7_75t_R``
     - 4
   * - Tie high, a spare constant
     - ``TIEHIx1_ASAP7_75t_R``
     - 1

That is 22 cells, 8.86 um of row and 2.39 um2 a group. Every spare is RVT, the lowest-leakage flavour that the design
uses, because a spare leaks for the life of the part and its flavour is set in the base layers, which a metal-only fix
cannot change. A fix that needs more speed uses a spare buffer to shorten the wire instead. Every signal and clock input
is tied low through the group's own ``TIELOx1`` cells, at most 10 pins on each (``SPARE_TIE_FANOUT``), so each tie net
stays within the group and a fix that frees some pins leaves a short net. The one ``TIEHIx1`` has its output open, to
give a fix a constant 1 without a new cell. Every output is open.

The spare flops are plain ``DFFHQNx1`` cells with ``D`` and ``CLK`` tied low. A flop on the clock tree would be a sink that the
tree builder balances and clocks in every cycle, and one marked to be kept stops the tree builder. A tied clock pin keeps the
spare out of the tree, its power and its skew, and the gating figure. A fix that uses a spare flop moves its ``CLK`` onto the
leaf net of the clock gate that its neighbours use, which adds one pin (about 0.6 fF) to that net, and the fix is timed again
with it. A spare flop has no scan input and no reset: a fix's state bit stays outside the chains, and a reset is made in its
data path with a spare AND2, as the design's synchronous resets are. The clock gate's ``CLK``, ``ENA`` and ``SE`` are tied low in
the same way.

Number and placement
~~~~~~~~~~~~~~~~~~~~

About 1 to 2% of the placed cells is the usual share of spares. Here the number follows from the distance that a fix's wire
may run: every register has a group centre within ``SPARE_REACH`` of it (Manhattan), and a register that late fixes are
likeliest to touch within ``SPARE_HOT_REACH``.

.. list-table:: Reach of the spare groups
   :header-rows: 1

   * - Level
     - Every register
     - Likely registers
     - Likely registers (``SPARE_HOT``)
     - Judged on the final layout (``make check-spares``)
   * - Partition
     - 30 um
     - 20 um
     - engine control (state, valid, count, credit, busy, runnable, phase and cut registers), the partition's register slice
       (``u_csr``, ``cfg_*_q``), match merge (``u_match``) and the node response registers
     - 35 um, likely registers 25 um
   * - Top
     - 40 um
     - 25 um
     - register slices of the crossbar (``u_node_xbar``), match merge, register file and bridge, TAP, and every state and
       valid register
     - 45 um, likely registers 30 um

A partition's registers are dense around the engines, so 30 um keeps a fix's new wire to the length of a long local net.
The top's registers lie in channels between the banks and partitions, and 40 um is about one channel's length between two
groups. The final layout is judged 5 um wider than the placement aims, because legalization and repair move registers after
the spare stage. On the release 1.2 layouts this gives 38 groups (836 cells, 1.83% of the partition's 45,611 placed cells) and 22
groups at the top (484 cells, 1.22% of its 39,721), with the figures of ``runs/clock-1.2.rst``; the first 1.2 base had 24 at the
top (528 cells, ``runs/spares-1.2.rst``), since the stage places as many groups as its cover of the placed registers needs. A
denser grid would double the count and shorten only the longest fix wires.

The spare stage (``flow/spares.tcl``) runs after global placement and before the chains are stitched. It reads every
register's place, counting a register that global placement left over a macro at the nearest open site, since the legalizer
moves it there. Registers are taken likely ones first, then from the bottom row up, and a register with no group centre
within its reach gets a group at the nearest point of a 4.32 um grid at which the group fits: its cells go into up to four rows
of 3.24 um from that point, on free sites of existing rows, outside every macro and its 1.08 um halo and outside the
placement blockages at the banks' pin edges. Groups are then numbered from the bottom row up, west to east, and named
``spare_pNN_KIND_I`` in a partition and ``spare_tNN_KIND_I`` at the top, with tie nets ``spare_pNN_low_I``.

Every spare is placed fixed and marked to be kept, and so is each tie net. Timing and design repair, hold repair and the
routed layout's repair leave them, and the SLVT recovery skips cells marked to be kept. The tree stage, which resizes
the clock gates before it builds the tree, skips the spare clock gates. The legalizer places the other cells around
them, and fill goes around them after routing. The flow inserts no decap cells. Structure, equivalence and gate
simulation in sign-off run on the netlists with the spares, and every figure in the run records says whether it counts
them.

Changes on the spares
~~~~~~~~~~~~~~~~~~~~~

A change after release 1.2 is a functional ECO on the routed layouts (``make function-part`` and ``make function-top`` on
the patches in ``eco/``). The changed RTL is synthesized and its changed cones are found as for 1.1. Each new cell of a cone
then goes onto the nearest free spare of the same function (the cell name without drive and flavour, so
``INVx1_ASAP7_75t_L`` takes a spare ``INVx2_ASAP7_75t_R``), measured from the cells that it connects, within the plan's
reach (35 um in a partition, 45 um at the top). A spare is taken only where every register keeps a free spare of its kind
within the reach, and each likely register within the nearer reach, so the layout stays ready for the next fix. The spare's
pins leave their tie net and take the cell's nets, and the new cell is dropped. A cell that no spare can take is added in
a free site, as in release 1.1, and then the fill is placed again and the repair may add buffers.

With ``FUNCTION_SPARE_KINDS = 1`` a compound gate of the changed synthesis is first built of the spares' kinds from its
read-once form (an OA222 as three OR2 under two AND2). With ``FUNCTION_METAL_ONLY = 1`` it always is, and no cell may be
added: cells that the change leaves dead stay in place and are listed (``function/dead_kept.txt``), the fill stays, no
repair runs, and sign-off judges the layout with ``[frozen] keep`` including ``base_layers``. In either way only the touched
nets, the tie nets among them, are routed again, with every other wire held.

Release 1.3 is such a change (run eco-1.3). In a partition, the two inverters went onto spares and the two OR3 cells were
added. Built of spare kinds alone, the same change took four OR2 spares up to 19 um away, missed setup by 15 ps and left
likely registers 29 um from a free OR2, so the partition adds cells. At the top, which has one spare of most kinds in each
of its 22 groups, no spare could be taken without leaving registers beyond the reach, so its 26 cells, built of the spare
kinds, were added.

Floorplan
---------

The top is a 2:1 rectangle of 585.792 x 292.776 um (run closure-01, see Sizes), with data flowing west to east. The four
partitions stand in the corners, two at each end, with a channel between the northern and southern partition of each pair. The
floorplan sets the channel to 12 um and then moves the northern partitions down to the nearest position at which their mirrored
M4 pins fall on the top's tracks, half an M4 pitch off the grid. Both channels are therefore 11.976 um wide, within the
specification's 12 um. The floorplan check (``make check-floorplan``), run on the final layout of closure-01, reads:

.. code-block:: text

   channel west, u_part0 and u_part1: 11.976 um (at most 12.000 um)
   channel east, u_part2 and u_part3: 11.976 um (at most 12.000 um)

The southwest partition is placed R0, northwest MX, southeast MY and northeast R180, so one abstract serves all four and every
partition's signal pins face the centre region. The centre holds the eight banks in a north row and a south row of four, with
pin edges facing a shared logic column, and the crossbar, dispatcher, merge and register logic in the band between the rows.
Stream pins sit on the west edge at the mouth of the west channel and match pins on the east edge at the mouth of the east
channel. Register and test pins sit on the south edge of the centre region. The clock enters on M7 at the south edge, 7.888 um
from the southwest corner (closure-01), in the first gap between the top's M7 straps. Its trunk rises on M7 over the southwest
partition to the west channel and runs along the channel on M6 to a tap point at the die centre, from which equal branches feed
the four partition clock pins and the centre logic.

In a partition, the four transition tables stand along the outer south edge with their pin edges facing their engines, since the
step loop runs from ``rd_out`` to ``addr_in``. Two 84 um tables do not fit along the 138 um west edge, so all four stand on the
south edge in mirrored pairs, each pair's pin edges facing the engine logic between them. Each class map sits beside its engine,
and the window macro beside the walkers near the centre-facing edge. Partitions route M1 to M6 and bring VDD and VSS out on M6.
The top routes signals to M7; M7 straps join the partitions' M6 pins, and M8 and M9 carry power from the bump array. The bumps
form one array at a 50 um pitch, centred on the die (12 columns and 6 rows, 72 bumps on the frozen outline), with VDD and VSS
alternating in a checkerboard, so that bumps of one rail stand 71 um apart on the diagonals and 100 um apart along a row, and
the drop is analysed with the bumps that the package really provides. The M8 and M9 straps are placed from the array, so the
array fits any die size. The grid sizes are derived under Budgets.

.. figure:: pme_top_routed.png
   :width: 800
   :alt: pme_top after routing (run clock-1.2)

   The routed top of run clock-1.2 (release 1.2): the four partitions and the eight banks, the top's own wires by layer pair, the clock
   trunk from the clock pin, and each pin group beside its edge. ``make picture-top PICTURE_STAGE=final`` draws it from the
   top's final DEF into ``build/pme_top/routed.png``.

.. list-table:: Sizes (runs in parentheses)
   :header-rows: 1

   * -
     - Partition, first estimate
     - Partition, frozen design
     - Top, first estimate
     - Top, frozen design
   * - Cells after synthesis
     - 24,000
     - 37,458 (signoff-part-05)
     - 17,000 own
     - 23,373 own (signoff-top-06)
   * - Flops
     -
     - 8,292 (closure-01)
     -
     - 3,367 (closure-01)
   * - Cells placed and routed, taps and fill left out
     -
     - 44,236 (closure-01)
     -
     - 39,863 own (closure-01)
   * - Cell area after synthesis
     - about 3,600 um2
     - 5,634 um2 (closure-01)
     - about 2,600 um2
     - 3,046 um2 (closure-01)
   * - Cell area routed
     -
     - 6,899 um2 (signoff-part-05)
     -
     - 4,762 um2 (signoff-top-06)
   * - Added by scan, repair, tree, hold buffers and taps
     - about 600 um2
     - 1,266 um2
     - about 500 um2
     - 1,716 um2
   * - SLVT share of the placed cells (``make check-slvt``)
     -
     - 12.7% (closure-01)
     -
     - 13.1% (closure-01)
   * - Macros
     - 6,146 um2
     - 6,146 um2
     - 22,344 um2
     - 22,344 um2 and four partitions
   * - Utilization
     - 54%
     - 53.7% at the floorplan (part-04), 55.2% routed (signoff-part-05)
     -
     -
   * - Outline
     - about 156 x 124 um
     - 174.528 x 140.4 um (closure-01)
     - about 520 x 260 um
     - 585.792 x 292.776 um (closure-01)
   * - Die area, against the specification's goal
     -
     - 24,503.7 um2, goal 24,504 um2 (signoff-part-05)
     -
     - 171,505.8 um2, goal 171,534 um2 (signoff-top-06)

The partition outline is derived from the synthesized cell area, the scan flops' extra area, an 8% allowance for timing repair
and the clock tree, 150 um2 of hold buffers at the macro inputs and the taps, together with the macros, at 54% utilization and
the aspect ratio that the four tables need along the south edge, rounded up to the placement steps (1.728 um across and 2.16 um
up). For the frozen RTL this gave 174.528 x 140.4 um at 53.7% (part-04). That outline is now fixed in the partition's settings,
and the specification's die-area goal of 24,504 um2 is its area. The top's height is two partitions and the channel as placed
(140.4 + 11.976 + 140.4 um), and its width is twice the height rounded up to the 1.728 um step, which gives
585.792 x 292.776 um. The top's goal of 171,534 um2 was taken from the earlier outline of 585.792 x 292.824 um, whose channels
were 12.024 um wide, so the frozen outline lies 28 um2 inside it. The hit pool depth was lowered to 4 after the first synthesis
(45,089 cells at depth 8), which is the lowest accepted value; the remaining excess over the estimate comes from the pools'
position compares, the chunk slots and the two-word prefetch of each engine. The cell areas after synthesis are the synthesis
reports' totals less the macros and, at the top, the four partitions. The added area is the routed cell area less that figure.
The top's synthesis reads the partition's timing views, so its count and area moved slightly with the closure-01 partition
(23,247 cells and 3,044 um2 on top-03).

Release 1.2 keeps both outlines. Its revision-2 synthesis gives 37,361 cells a partition and 23,212 at the top, and its
layouts place 45,611 and 39,721 standard cells with the spares, 44,775 and 39,237 without them (clock-1.2). The
partition's placed cells and macros cover 53.9% of its core with the spares (``make check-floorplan``), and the routed
partition 55.7% with them and 55.3% without (sign-off's placement figure, less the spares' 90.9 um2).

Budgets
-------

Step loop at SS: macro clock to output 218 ps plus 10% (240 ps), select and muxes about 80 ps, wire about 40 ps, setup 50 ps
plus 10% (55 ps) and uncertainty 27 ps give about 440 ps of the 909 ps period.

Node return: bank read 240 ps, half select and crossbar mux about 100 ps, wire to the partition edge about 60 ps, within one
cycle.

Throughput: each engine receives one beat every 16 cycles and steps one byte a cycle, so a head has no spare rate. It
recovers from a stall only by running from a backlog in its ring, and its stalls must stay rare: the prefetch never waits while
bytes are present, and a resume costs at most two cycles. Each partition receives one hit per 16 cycles at the sustained rate
(one per 64 bytes per engine), so each walker must finish a walk in 32 cycles. Three node visits at 5 to 7 cycles and a compare
cycle each take 18 to 24 cycles. A walk starts as soon as the nine bytes of its first visit are present, rather than waiting
for 240 bytes, so its bytes hold the ring for only a few beats and the ring never blocks admission at the sustained rate. The
window read port carries 0.5 reads a cycle for the heads and about 0.3 for the walkers.

Progress: an entry whose bytes are present is always runnable, and a walk waits only for bytes within its limit (at most
``h + 241``, with ``h`` below the head's position). A beat therefore always fits in the ring while the head waits on a full
pool, because the ring admits bytes up to the low-water mark plus 256. Two waits are left, and the cut rule breaks both: a full
pool, a head waiting to add a hit and four used chunk slots whose newest chunk has ended, where no byte can arrive; and a full
pool of walks waiting for the next chunk of a continued flow, whose end record would otherwise wait for traffic that may never
come. The second is cut only after 4,096 cycles, so that a flow that keeps sending is never cut while its next beat is on its
way, and back-pressure of up to that length cuts nothing.

Clock: insertion delay at most 595 ps from the entry point, shared as at most 300 ps to a partition pin and at most 260 ps from
the pin to a sink, with 35 ps in reserve. Skew at most 100 ps over all core-clock sinks of both levels, measured flat.

The partition's 260 ps bounds the mean clock arrival at its registers, from which its port budgets are counted and which
sign-off reports as its clock latency. The latest register arrives more than 260 ps after the pin (see the table), so the
shares do not add up to the latest sink. The flat insertion from the top's entry point to every sink of both levels,
against 560 ps, is the binding figure, and it includes that register.

The tree stage sizes the clock gates before it builds the tree: a gate on the clock itself becomes ``ICGx4``, and a gate behind
another gate ``ICGx2``. The tree uses ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` only. A partition's leaf clusters span up to
60 um (40 um at the top, and in a partition of releases 1.0 and 1.1), which keeps its tree 6 to 9 levels deep
(``runs/clock-1.2.rst``). Each first-level gate, and each set of
ungated registers on one driver, is a group, and a group whose sinks all arrive more than 50 ps before the latest sink takes
delay cells on its clock input. At the top, the trunk is balanced so that the middle of the top's sink range (registers and
macro clock pins) meets the middle of the partitions' range, taken from the partition view's early and late clock tables.

.. list-table:: Clock figures of the frozen design (estimates, because the macros have typical-only views)
   :header-rows: 1

   * - Figure
     - Budget
     - Measured
     - Run
   * - A partition's mean clock arrival from its pin, SS (sign-off's clock latency)
     - at most 260 ps
     - 252.5 ps
     - release-1.0
   * - A partition's latest register from its pin, SS (``u_input.wr_q[2][4]``)
     -
     - 291.3 ps without derates (``make check-flat-timing``, partition alone, release-1.0), 305.2 ps in the flow's view
       with the port driver and derates (closure-01)
     - release-1.0, closure-01
   * - Insertion from the entry point, SS, flat (``make check-flat-timing``)
     - at most 560 ps (595 ps less the reserve)
     - 432.6 to 518.4 ps
     - release-1.0
   * - Skew over every core-clock sink, SS
     - at most 100 ps
     - 85.8 ps
     - release-1.0
   * - Insertion and skew, FF
     -
     - 287.2 to 356.9 ps, 69.7 ps
     - release-1.0
   * - Flat setup WNS at SS, hold WNS at FF
     -
     - +34.9 ps, +7.2 ps
     - release-1.0

The latest sink, a partition register, is 76.6 ps inside the 595 ps limit and 41.6 ps inside the 560 ps that the reserve
leaves.

Release 1.1 keeps these trees (its ECO moves no start cell): in run release-1.1 a partition's mean arrival is 253.2 ps,
the flat insertion 433.1 to 519.5 ps with a skew of 86.4 ps at SS and 287.6 to 357.6 ps with 70.0 ps at FF, and flat
timing +8.5 ps setup at SS and +7.1 ps hold at FF.

Release 1.2 builds new trees. With the settings of release 1.0 a partition's mean arrival came out at 269.1 ps at SS on
the first 1.2 base (run release-1.2-2), over the 260 ps share: its tree was 8 to 10 levels deep from the pin, balanced to
the head engines' branches, whose registers and synthesis clock gates spread over up to 111 x 105 um. With leaf clusters
of up to 60 um the tree is 6 to 9 levels deep and the mean arrival 245.6 ps (signoff-part-1.2-tree). The flat insertion,
the binding figure, is then 426.4 to 503.1 ps with 76.7 ps of skew at SS, and 290.4 to 341.8 ps with 51.4 ps at FF; its
latest sink is the clock pin of bank 5 at the top. Flat timing gives +35.2 ps of setup at SS and +9.0 ps of hold at FF
(``runs/clock-1.2.rst``).

IR drop: the specification allows 3% at 1.25 times full-load power, which is 2.4% at full load, shared as 0.4% inside a
partition (from its M6 pins) and 2.0% at the top (from the bumps to the partition pins and the top cells). Power and drop are
measured at SS.

The top's first grid had 1.6 um M8 and M9 straps every 25 um for each rail, and each pad fed the one M9 strap of its rail
under it. At the worst bank, 40% of the drop lay in M8, 25% in M7 and 20% in M9, because the current spread from each pad
through straps that covered 6.4% of each layer for each rail. M8 and M9 carry no signals, so they are filled far more
densely. Each rail has a 1.6 um strap, the width that the decks have passed, every 6.25 um on both layers, 1.525 um from the
other rail's straps, where wide metal needs 1.0 um. This pitch divides the bump pitch, and the straps stand a quarter pitch
either side of every bump row and column, so each pad covers two straps of its own rail whole. Each of them is fed at five
points 3.6 um apart along the 14.4 um under the pad. The partition pins and banks then lie about 0.6% below the bumps.

The worst top point is then a large clock buffer on the M1 and M2 rails between M5 straps 4.32 um apart, at 0.9% with the
RTL of commit 477cbca and 1.6% with an earlier RTL. With M5 straps every 2.16 um the top read 1.3%, but its gcell edges over
the adjusted capacity nearly tripled, so the top keeps its M5 pitch.

In a partition the worst points are also large clock buffers, most of all beside a macro, whose grid halo cuts the nearest
core straps. About 70% of their drop lies in the M1 and M2 rails between M5 straps and most of the rest in the stacked vias
from M2 to M5. M5 straps every 2.16 um instead of 4.32 um halve that run of rail. The M6 straps, which are the pins, keep
their 4.32 um pitch. The rows beside a macro are fed from one side only, so clock tree buffers keep 5 um clear of the
partition's macros. In the first build of closure-01, without that clearance, a ``BUFx24`` 1.6 um from an engine's macro
read 0.438% at full load, over the partition's 0.4% share.

The table gives the drop that ``make check-ir`` finds at SS, as estimates. The first two rows are trial layouts on the RTL of
commit 477cbca, and the last is the frozen design. Sign-off's own analysis reads 0.23% in the partition (signoff-part-05) and
1.08% at the top (signoff-top-06).

.. list-table:: Static drop at full load
   :header-rows: 1

   * - Grid
     - Partition VDD
     - Partition VSS
     - Top VDD
     - Top VSS
     - Sum at 1.25 times, VDD
     - Sum at 1.25 times, VSS
   * - First grid (partition M5 at 4.32 um, top M8 and M9 at 25 um)
     - 1.28%
     - 1.25%
     - 2.46%
     - 2.46%
     - 4.67%
     - 4.64%
   * - Partition M5 at 2.16 um, top M8 and M9 at 6.25 um
     - 0.25%
     - 0.23%
     - 0.87%
     - 0.82%
     - 1.41%
     - 1.30%
   * - Final layouts with the second grid and the tree's clearance at the partition's macros (closure-01)
     - 0.263%
     - 0.243%
     - 0.695%
     - 0.703%
     - 1.198%
     - 1.183%

Power: idle is no traffic with clocks running, and its standard-cell power must be at most 15% of full-load power. Quarter rate
is one beat per engine every 64 cycles, and its total power must be at most 40% of full load. A macro takes the
specification's power in each cycle in which it is enabled, and at full load every macro counts as enabled in every cycle.

.. list-table:: Power of the whole block at SS, ``make check-power`` on closure-01 (estimates)
   :header-rows: 1

   * - Workload
     - Judged figure
     - Share of full load
     - Limit
   * - Full load
     - standard cells and macros enabled, 193.0 mW
     - 100%
     -
   * - Idle
     - standard cells, 8.2 mW
     - 4.3%
     - 15%
   * - Quarter rate
     - standard cells and macros enabled, 48.8 mW
     - 25.3%
     - 40%
