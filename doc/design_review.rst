Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, and a second time, on the same terms, once
the first fixes were in. Each row gives a failing case, its severity, the fix now in ``doc/plan.rst`` and ``doc/interface.rst``
(or the reason for none), and the bench run or flow run that covers it. Rows 13 to 18 come from the second review, rows 19
to 22 were found while the interface was settled, rows 23 and 24 by bench probes of the RTL, rows 27 to 30 are the
hazards of the revision 2 change to ``WALKS_CUT``, rows 31 to 36 those of the spare cells of release 1.2, and rows 37 to
39 the faults that simulation at the ports found in release 1.2 and release 1.3 mends.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A rule of 48 zero bytes meets 1,000 zero bytes. Every byte from 3 on hits, the queue fills and the engine stalls with
       32 bytes stored; both walkers wait for a byte that only the stalled engine could admit, and its next beat blocks the input
       for all 16 engines.
     - high
     - Beats enter the ring independently of the head; walks run on the bytes present and suspend.
     - bench ``test=selfhit``
   * - 2
     - At one hit per 64 bytes with ``m_match_ready`` low for 300 cycles, writes pass the bytes that a queued walk still needs,
       which then misses or invents a match.
     - high
     - A low-water mark per ring bounds admission to the mark plus 256 through byte credits; 16-bit positions.
     - bench ``test=backpressure``
   * - 3
     - Loading node 2053 and then node 5 overwrites node 2053, because both share a row of a bank without a write mask.
     - high
     - The register port stages a whole 256-bit row and writes it on its eighth word.
     - bench ``test=tables``
   * - 4
     - Three rules with the common head "cmd." need three children at one node.
     - medium
     - Branch node with five entries and a link to the next branch node.
     - bench ``test=nodes``
   * - 5
     - Chunks that start fresh need an overlap, which doubles matches and costs line rate.
     - medium
     - ``s_axis_tuser[16]`` continues the flow: head state, positions and walks carry across the boundary.
     - bench ``test=flows``
   * - 6
     - An engine idle in mid-chunk has its clock gate closed, so a synchronous core reset misses it and the next beat continues
       the old chunk.
     - high
     - Every clock gate opens while its reset is asserted.
     - bench ``test=resets``
   * - 7
     - With ``tck`` stopped a synchronous TAP reset does nothing; BIST started during traffic feeds test words to the engines.
     - high
     - ``trst_n`` resets the TAP asynchronously; BIST holds the core in reset and sets ``tables_invalid``.
     - bench ``test=bist``, ``test=resets``
   * - 8
     - A core reset between the words of a table row clears the staging register; ``s_axis_tready`` from a synchronous-reset
       flop accepts a beat into the reset.
     - high
     - Staging registers have no reset; port handshakes are gated by the asynchronously asserted reset.
     - bench ``test=resets``
   * - 9
     - With alternating bumps each rail has half the bumps, and the top drop exceeds its share; power was planned at typical.
     - high
     - Drop and power at SS; 0.4% in the partition and 2.0% at the top. Row 18 replaces the bump plan.
     - sign-off ``ir`` at both levels and the project's drop run at 1.25 times full load
   * - 10
     - The cell ceilings pass a partition three times the estimate.
     - medium
     - None: the ceiling guards against a runaway synthesis; the queue depth sets the count and the outline goal holds the area.
     - synthesis record in ``runs/``
   * - 11
     - The outline was sized before scan and hold repair.
     - medium
     - Outline from the post-scan, post-hold area.
     - floorplan check in CI
   * - 12
     - Budgets only in ``func`` and ``bist`` leave outputs without a budget in ``shift`` and test ports in every mode.
     - medium
     - Interface budgets in every mode; test ports 40% of their clock period.
     - sign-off ``sdc`` in every mode
   * - 13
     - Waiting for 240 bytes after each hit fills the 256-byte ring, so at 16 engines the input stops about 20 cycles in 64.
     - high
     - A walk starts once the nine bytes of its first visit are present (or the head has stepped every byte present) and
       suspends, freeing its walker, when it needs a byte that has not arrived.
     - bench ``test=workload`` (throughput figure)
   * - 14
     - One-byte continued chunks: a hit waits for 240 chunks, and with bounded slots or beat credits admission stops for good.
     - high
     - Credits count bytes, not beats. Four chunk slots per engine; end records free them as soon as no walk can end a match in
       the chunk. The remaining circular wait is broken by the cut rule (row 19).
     - bench ``test=flows``
   * - 15
     - A match inside a continued chunk waits for bytes of a chunk that may never come, so the connection hangs.
     - high
     - Walks run on the bytes present; a chunk's end record waits only for walks that can still end a match in it.
     - bench ``test=flows``
   * - 16
     - A hit near the end of chunk A ends its match in chunk B after B's end record was sent with no matches.
     - high
     - An end record waits until every walk of the flow has its earliest possible match end beyond the chunk.
     - bench ``test=flows``
   * - 17
     - Rules "ab", "abX1" and "abY1" need a match flag and two continuations at one node.
     - medium
     - Path nodes get a 12-bit link to a branch node for the same next byte.
     - bench ``test=nodes``
   * - 18
     - Separate 50 um grids per rail give twice the bumps of a 50 um array, so the drop passes on bumps that do not exist.
     - high
     - One 50 um array with VDD and VSS in a checkerboard; straps and drop analysis use those bumps.
     - sign-off ``ir`` at the top (open until the top is routed)
   * - 19
     - A full pool stops the head inside chunk C0; every walk waits for a byte of chunk C4, which needs a slot that only C0's end
       record can free.
     - high
     - Cut rule: the engine ends every walk in its pool, counts them and flags the oldest open chunk's end record.
     - bench ``test=flows``
   * - 20
     - A walk suspended on the branch byte after its path matched would report the match again on resume.
     - medium
     - Entries keep a phase; a resumed entry in branch phase skips the path compare.
     - bench ``test=flows``
   * - 21
     - A rule whose body is empty ends at the hit byte itself, which can be the last byte of a chunk whose end record has
       already gone.
     - medium
     - A new entry's earliest match end is the hit byte.
     - bench ``test=nodes``
   * - 22
     - Bytes of the next flow can reach the ring before the head steps the last byte of the current flow, so a walk taken
       meanwhile could compare them.
     - high
     - Limits are clipped to the flow's last byte as soon as the last beat is written, and a running walk clips its own copy.
     - bench ``test=flows``
   * - 23
     - A continued chunk ends with more overlapping hits waiting for later bytes than the pool holds (ten filler bytes, then
       twelve hits, and no more traffic). The head stops before the chunk's last byte, so its end record never comes.
     - high
     - Timed cut: a pool stuck for 4,096 cycles after the newest chunk has ended is cut, and the end record is flagged.
     - bench ``test=flows``
   * - 24
     - A BIST run dropped through ``trst_n`` or Test-Logic-Reset leaves the partitions' marches running, so the next whole
       run reports a failure on good memories.
     - medium
     - A march stops as soon as its start falls, so every run begins from the first element. Holding the marches in
       reset instead had left the partition's equivalence proof inconclusive.
     - bench ``test=bist`` (the last whole run follows two dropped ones)
   * - 25
     - After every core reset each head engine's clock, and the clocks of its two table macros, run until the engine's
       first byte arrives, because the gate opens while the pool's low-water mark differs from the engine's copy, which
       it never follows backwards.
     - low
     - The gate opens only when the low-water mark has moved ahead of the engine's copy, the one case in which the copy
       is written.
     - bench: at most four macro clock edges in the 20 cycles after ``rst_n`` rises, and none in the idle window
   * - 26
     - The partition's inputs carry a minimum delay of 0 against the partition's clock, so every node response, stream
       byte and table write bit inside each partition is padded to meet hold against a change at the clock edge, although
       the top launches all of them behind long wires (about 1,900 hold buffers a partition).
     - low
     - Minimum input delays of 60, 30 and 50 ps on the node, stream and table ports, below what the top delivers; the
       hold buffers for them stand at the top where a path needs them.
     - flat timing (``make check-flat-timing``) and the top's sign-off run, which times the partition's hold arcs
   * - 27
     - A write to ``WALKS_CUT`` reaches the engine in the cycle in which the cut rule fires, and the clear wipes the walks
       of that cut, so software that clears and reads the count loses a cut it will never see again.
     - medium
     - The interface fixes the order (cleared first, the cut's walks counted after). The engine adds the pool's walks to
       zero in place of the old count when both come in one cycle.
     - bench ``test=tables,revision``: reads swept across a forced cut find the cycle in which the count changes, and unicast and
       broadcast writes in that cycle, one before and one after it, must leave 4, 4 and 0
   * - 28
     - A write to ``WALKS_CUT`` of an idle engine finds the engine's clock gate closed, so the count keeps its old value
       although the write is acknowledged.
     - medium
     - The clear opens the engine's clock gate for its cycle.
     - bench ``test=tables,revision``: a write to each engine at idle, the first after 200 cycles in which no gated
       macro clock ticked
   * - 29
     - The broadcast write at 0x0C43 clears one engine of each partition, or clears through a decode that also lets reads
       or writes of other offsets clear.
     - medium
     - The clear is decoded from the write, the offset and the partition's write mask, which has every engine set for a
       broadcast write.
     - bench ``test=tables,revision``: broadcast clear of 16 different counts, reads twice, and writes of the other engine
       registers and unused offsets, each followed by a read of all 16 counts
   * - 30
     - A write to ``WALKS_CUT`` meets a core reset, which leaves the engines' clocks stopped and the register bridge
       holding the write, so the write is lost, hangs, or clears cuts made after it.
     - low
     - The interface holds the write until the reset ends and then carries it out, as every register access. The reset
       clears the count in any case.
     - bench ``test=tables,revision``: a write held in ``rst_n``, writes in the first register-port cycle after ``rst_n``,
       ``reg_rst_n`` and ``trst_n``, each followed by forced cuts counted from 0
   * - 31
     - A spare flop is a clock sink. On the tree it is clocked in every cycle, skews the leaf that it joins and counts as
       an ungated flop; marked to be kept, it stops the tree builder, which must rewire every sink; with its clock pin
       open it floats.
     - medium
     - The spare flops' ``CLK`` and ``D`` are tied low in their group, so the tree builder never sees them. A fix that uses
       one joins its ``CLK`` to the leaf net of its neighbours' gate and times that leaf again.
     - ``make check-spares`` (every spare input on its group's tie net), the tree stage's log of run spares-1.2 (the
       tree built with the spares in place), ``make check-flat-timing`` (36,441 ``core_clk`` sinks, as without spares)
   * - 32
     - Tie cells serve too many spares or lie far from them: a long tie net couples to its neighbours and a fix that frees
       some pins leaves a long stub. A tie cell whose output nothing uses is swept away by the scan stage, which removes
       unused ties, so the spare constant 1 is lost.
     - low
     - Each group has its own four ``TIELOx1`` cells with at most 10 pins each inside the group's 3.24 um rows, and its
       ``TIEHIx1`` with its output open. The spare stage runs after the scan stage's tie sweep, and no later stage
       removes cells.
     - ``make check-spares`` (each tie net drives only its own group, at most 10 pins; one open ``TIEHIx1`` a group)
   * - 33
     - Repair, resizing or fill take a spare: timing or design repair resizes it or buffers its tie net, the legalizer
       moves it, the tree stage resizes the spare clock gate with the design's gates, the SLVT recovery swaps its
       flavour, or fill overlaps it.
     - medium
     - Spares are placed fixed and, with their tie nets, marked to be kept. The tree stage's gate sizing and the SLVT
       recovery skip kept cells, and fill fills only free sites.
     - ``make check-spares`` (each spare has the master and place that the spare stage gave it, in the final DEF), and
       sign-off's placement and drc checks
   * - 34
     - Spare flops enter the gating and scan figures: counted as ungated flops they lower the gated share, and as flops
       of a scanned clock outside every chain they fail the floorplan's scan check.
     - low
     - Spare flops are listed apart in both figures, and their tied clock keeps them out of every scanned clock.
     - ``make check-gating`` and ``make check-scan`` lines of run release-1.2-3 (76 spare flops apart in a partition, 44
       at the top; 48 at the top in run release-1.2), ``make check-floorplan``
   * - 35
     - A metal-only fix cannot reach a spare: one under a macro's halo or a placement blockage has no routing room, one
       far from the logic that needs it makes a long wire, and one whose output pin the router cannot reach on M1 to M6
       is useless.
     - medium
     - No spare stands in a macro's halo or a blockage, and every register has each kind within the plan's reach (35 um,
       25 um for the likely registers in a partition; 45 and 30 um at the top).
     - ``make check-spares`` (keep-outs and reach on the final layout). The router has reached every spare input pin,
       since the tie nets are routed without a violation; the output pins' access is not tested until a fix uses them
   * - 36
     - A spare's leakage or its cells' drop is left out of the power and drop figures, or a spare moves a functional
       cell's flavour share.
     - low
     - The power and drop checks read the final netlists, spares included, and the SLVT check gives its share with and
       without the spares.
     - ``make check-power``, ``make check-ir`` and ``make check-slvt`` of runs release-1.2 and release-1.2-3
   * - 37
     - A register access meets a core reset while its acknowledge crosses to the port side. The reset clears the core
       side's acknowledge level, but the port side's synchronizer still carries it, so ``reg_ack`` rises inside the reset
       and the held request is never carried out after it: a write done before the reset is lost, and a read returns
       the value from before it. The BIST hold, which resets the core side too, does the same.
     - high
     - The port side keeps a copy of the core side's reset, cleared at once by ``rst_n`` or by the core side's reset
       flop and released through two ``reg_clk`` stages. While it is asserted no acknowledge is taken and ``reg_ack`` is
       low, so the access is carried out after the reset (design plan, Register bridge).
     - bench runs ``resets,access_resets,access_bist`` (120 accesses met by a core reset at random points, 40 met by
       the BIST hold), with the port rules on ``reg_ack`` and ``reg_rdata``
   * - 38
     - A core reset during a BIST run clears the BIST select for two cycles while the request stands, so the stream
       input, the partitions and the register bridge's core side leave reset, ``s_axis_tready`` rises and beats taken
       then are lost.
     - high
     - The BIST select follows the synchronized request through a core reset; the run starts again from its first
       element.
     - bench run ``bist,bist_hold`` (a core reset during the hold, and a request set while ``rst_n`` is low), with the
       port rule that ``s_axis_tready`` and ``m_match_valid`` stay low while a request holds the core
   * - 39
     - The walker's count of visits that do not advance ``p`` starts at 0 and is compared with 63, so a walk is ended
       at its 64th such visit and the 63rd goes on, one more than the specification allows.
     - medium
     - The count numbers the visits of such a run from 1, so the compare with 63 ends the walk at its 63rd visit.
     - bench run ``nodes,walk_visits`` (chains of 62, 63 and 64 such visits, a reporting loop, and a walk that waits
       for the next chunk), and the walker's unit bench with ``+loops``
   * - 40
     - A core reset or the BIST hold that begins within the cycle of ``reg_ack`` ends the acknowledge before the host
       samples it, but the port side's read data register has already taken the answer, so ``reg_rdata`` changes without
       an acknowledge that the host sees.
     - medium
     - The read data register takes the answer at the end of a ``reg_ack`` cycle, and while ``reg_ack`` is high
       ``reg_rdata`` is read from the core side's answer register, so a cut acknowledge leaves ``reg_rdata`` as it was
       (design plan, Register bridge).
     - bench run ``ack_cut`` (a core reset and the BIST hold each started at 26 points around the rise of ``reg_ack``,
       after an access whose answer differs), with the port rule that ``reg_rdata`` changes only with ``reg_ack``
