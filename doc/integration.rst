Integration notes
=================

The PME is delivered as one hard block, ``pme_top``, with the four partitions and 44 SRAM macros inside it. These notes give
what the chip needs around it. Ports, records and registers are specified in the interface specification (Interface of the
pattern match engine), and the floorplan and budgets are derived in the design plan (Pattern match engine: design plan,
sections Floorplan and Budgets), whose floorplan picture shows the routed block with its pin groups and clock entry. Every
figure below names the run that gave it. Run clock-1.2 gives the layouts of release 1.2 at both levels, signed off by
the whole runs signoff-part-1.2-tree and signoff-top-1.2-tree; run closure-1.2 gives the first 1.2 base, whose partition
clock tree they replace, and its figures are named only where they still hold. Release 1.2 keeps the pins, outline, bumps and chains of release 1.0,
so the figures of run closure-01 given for those hold for it.

Placement and pins
------------------

The block is a 2:1 rectangle of 585.792 x 292.776 um (closure-01), with data flowing west to east. It is meant to be placed
R0, so that the stream pins face the packet buffer on the west and the clock pin lies at the southwest corner, where the SoC
clock spine ends. Signals route on M2 to M7 inside the block. The abstract blocks M1 to M9 over the whole outline, so no chip
wire crosses the block, and its supply pins are the M9 straps.

.. list-table:: Pin map from the final DEF of closure-01, with spans along the edge from the die origin
   :header-rows: 1

   * - Edge
     - Group
     - Ports
     - Pins
     - Layers
     - Span (um)
   * - West
     - stream
     - ``s_axis_tdata[127:0]``, ``s_axis_tkeep[15:0]``, ``s_axis_tdest[3:0]``, ``s_axis_tuser[16:0]``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``s_axis_tready``
     - 168
     - M4, M6
     - y 140.928 to 151.840
   * - East
     - match
     - ``m_match_data[63:0]``, ``m_match_valid``, ``m_match_ready``
     - 66
     - M4, M6
     - y 141.888 to 148.728
   * - South
     - register
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - 85
     - M5, M7
     - x 276.864 to 296.376
   * - South
     - test
     - ``rst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``, ``scan_en``, ``scan_in[35:0]``,
       ``scan_out[35:0]``
     - 80
     - M5, M7
     - x 296.448 to 409.272
   * - South, at the southwest corner
     - clock
     - ``clk``
     - 1
     - M7
     - x 7.872 to 7.904
   * - Over the block
     - supply
     - ``VDD``, ``VSS``
     - 93 straps each
     - M9
     - 1.6 um straps across the full height, each rail every 6.25 um

The west and east pins stand in the mouths of the channels between the northern and southern partitions (y 140.4 to
152.376). The register and test groups share the south edge of the centre region, between the partition columns (x 174.528
to 411.264). Each group is given a stretch in proportion to its pin count, and the register pins are placed at the eastern
end of theirs. The groups are set by ``PIN_GROUP_*`` and ``PIN_SIDE_*`` in the top's flow settings.

Clock entry
-----------

``clk`` enters on M7 at the south edge, with its pin centred 7.888 um from the southwest corner (x 7.872 to 7.904 um, y 0 to
0.07 um), in the first gap of at least 4 um between the block's M7 straps. Inside, the clock trunk rises on M7 over the
southwest partition, runs along the west channel on M6 to a tap at the die centre, and branches equally to the four partition
clock pins and the top's own tree.

.. list-table:: Clock figures of release 1.2 (estimates, typical-only SRAM views)
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Insertion from the ``clk`` pin to every core-clock sink, at SS, measured flat
     - 426.4 to 503.1 ps (limit 595 ps)
     - clock-1.2
   * - Skew over every core-clock sink of both levels, at SS
     - 76.7 ps (limit 100 ps)
     - clock-1.2
   * - Insertion and skew at FF, measured flat
     - 290.4 to 341.8 ps, 51.4 ps
     - clock-1.2
   * - Mean arrival at the block's core-clock registers from ``clk``, at SS, from which the port budgets count
     - 442.8 ps
     - signoff-top-1.2-tree
   * - Mean arrival at a partition's registers from its own clock pin, at SS
     - 245.6 ps (the plan's share is 260 ps)
     - signoff-part-1.2-tree

The latest sink is the clock pin of bank 5 at the top. Release 1.0 had 432.6 to 518.4 ps with 85.8 ps of skew (closure-01).

Power and bumps
---------------

M8 and M9 carry VDD and VSS from one bump array above the block, with VDD and VSS alternating in a checkerboard. Along each
side the floorplan places as many bumps at the 50 um pitch as keep their centres at least 10 um inside the die edge, and
centres them (rounded to 10 nm). Each bump feeds the two M9 straps of its rail under its pad at five points 3.6 um
apart. The floorplan writes these feed points to ``build/pme_top/bumps.tsv`` (net, layer, x, y), and sign-off's static drop
assumes that the package feeds every bump.

.. list-table:: Bump array (closure-01)
   :header-rows: 1

   * - Figure
     - Value
   * - Bumps
     - 72, in 12 columns and 6 rows at a 50 um pitch
   * - Column centres
     - x = 17.9 + 50i um, i = 0 to 11 (17.9 to 567.9 um)
   * - Row centres
     - y = 21.39 + 50j um, j = 0 to 5 (21.39 to 271.39 um)
   * - Rail
     - VDD where i + j is even (the southwest bump at 17.9, 21.39 um), VSS where it is odd, 36 of each
   * - Pad
     - 16 um square
   * - Feed points
     - 10 a bump on M9, 720 in all
   * - Static drop at full load, SS (estimate)
     - 1.08% at the top (signoff-top-1.2-tree), 0.19% in a partition (signoff-part-1.2-tree)

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, each way
   * - ``s_axis_*``
     - ``core_clk`` (``clk``), 0.909 ns
     - 360 ps
   * - ``m_match_*``
     - ``core_clk``
     - 455 ps
   * - ``reg_*``
     - ``reg_clk``, 5 ns
     - 2.25 ns
   * - ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - ``tck``, 10 ns
     - 4 ns (40% of the period); ``tdo`` changes on the falling edge of ``tck``
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - the clock of the chain (``core_clk``, or ``reg_clk`` for chain 35)
     - 40% of the period

Budgets count from the mean clock arrival at the block's registers, with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load on
every port. The three clocks are asynchronous to each other.

Resets and bring-up
-------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted
     - Released
     - Resets
   * - ``rst_n``
     - ``clk``
     - asynchronously
     - through a two-stage synchronizer, bypassed while ``test_mode`` is high
     - the core, both levels
   * - ``reg_rst_n``
     - ``reg_clk``
     - asynchronously
     - through a two-stage synchronizer, bypassed while ``test_mode`` is high
     - the register port's side of the bridge
   * - ``trst_n``
     - ``tck``
     - asynchronously
     - directly at the TAP
     - the TAP and its BIST request

The releases need no timing beyond one period of their clock. What each reset clears and keeps is given in the interface
specification (Resets). Bring-up runs in this order:

1. With the clocks running and ``test_mode`` and ``scan_en`` low, assert ``rst_n``, ``reg_rst_n`` and ``trst_n`` together.
   ``trst_n`` must be asserted no later than the release of ``rst_n``, because the TAP's BIST request holds the core in reset
   and has no value until the TAP is reset.
2. Release the three resets in any order.
3. Load each engine's class map, transition table and ``ROOT_BASE``, and the bank rows, through the register port. Writes to
   the broadcast window load all 16 engines at once. ``STATUS.tables_invalid`` falls with the first write of a
   transition-table row, a bank row or a class-map word.
4. Stream chunks. Beats should be spread over the engines, because one engine scans one byte per cycle.

Memory BIST runs through the TAP: load ``MBIST_CTRL`` with 1, poll ``MBIST_STATUS`` until done, then load ``MBIST_CTRL`` with 0
and reload the tables. The core is held in reset during the run, so the stream and the register port stop.

Test
----

The block has three modes, and the hand-off constraints hold one SDC for each.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``, ``reg_clk``, ``tck``
     - Use
   * - ``func``
     - 0
     - 0
     - 0.909 ns, 5 ns, 10 ns
     - Operation, and scan capture at the functional clock
   * - ``shift``
     - 1
     - 1
     - 10 ns, 10 ns, 10 ns
     - Scan shift through all 36 chains, with the reset synchronizers bypassed so that scan controls the resets
   * - ``bist``
     - 0
     - 0
     - 0.909 ns, 5 ns, 10 ns
     - Memory BIST, started through the TAP, with the partitions' BIST select held at 1

Chain 8p + c is chain c of partition p. Every scan flop drives the next scan input from its inverting output (QN), so a bit
is inverted at every flop that it passes. The flow writes each chain's order from ``scan_in`` (position 0) to
``build/pme_part/scan_chains.tsv`` and ``build/pme_top/scan_chains.tsv`` (chain, clock, position, instance). The TAP's own
flops are not scanned.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops a chain
     - Run
   * - 0 to 31
     - partition ``p = chain / 8``, chain ``c = chain mod 8``
     - ``core_clk``
     - 1,036 for even ``c``, 1,037 for odd ``c`` (8,292 a partition)
     - closure-01
   * - 32, 33, 34
     - top
     - ``core_clk``
     - 1,075, 1,076, 1,076
     - closure-01
   * - 35
     - top
     - ``reg_clk``
     - 86
     - closure-01

The longest chain holds 1,076 flops, so a full load takes 1,076 shift cycles, 10.76 us at the 100 MHz shift clock, and
36,481 flops are scanned in all.

Views
-----

``make handoff`` builds the hand-off views of both levels of release 1.4 from a clean checkout into
``build/eco-1.4/pme_top/handoff`` and ``build/eco-1.4/pme_part/handoff``, a link to the partition of release 1.3, which
release 1.4 keeps. ``make handoff RELEASE=1.3`` writes those of release 1.3 into ``build/eco/pme_top/handoff`` and
``build/eco/pme_part/handoff``, and ``make handoff RELEASE=1.2`` those of release 1.2 into ``build/pme_top/handoff`` and
``build/pme_part/handoff``. The partition's folder holds the same eleven files, named
``pme_part*``. Its stream is already placed four times inside ``pme_top.gds``, and its other views serve timing and
extraction through the hierarchy. The views of releases 1.0 and 1.1 are built from their own commits (README).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pme_top.gds``
     - The routed layout streamed with the kit's cells and the partitions' own streams. The kit's fake SRAMs ship no layout
       and stay empty cells.
   * - ``pme_top.lef``
     - Abstract: size 585.792 x 292.776 um, symmetry X and Y, 400 signal pins on M4 to M7, ``VDD`` and ``VSS`` on the M9
       straps, and obstructions over the whole outline on M1 to M9
   * - ``pme_top_ss.lib``, ``pme_top_tt.lib``, ``pme_top_ff.lib``
     - Timing models of the final layout in ``func`` with the propagated tree and the parasitics of ``pme_top.spef``
       (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C), each written in a session that loads only its corner, in ps and
       fF
   * - ``pme_top.v``
     - Final netlist, with ``pme_part`` as a block whose netlist is ``pme_part.v`` in the partition's folder
   * - ``pme_top.spef``
     - Parasitics of the routed top, without the partitions (``pme_part.spef``), extracted from the final DEF with the
       kit's rules and via resistances by the same extractor and settings as sign-off's. The flow's final timing report,
       the timing models and the own checks read the same file.
   * - ``pme_top_func.sdc``, ``pme_top_shift.sdc``, ``pme_top_bist.sdc``
     - Constraints of each mode as written from the final layout with the propagated tree, in ps. The source is
       ``constraints/pme_top_1.4.sdc`` in release 1.4 (``constraints/pme_top_eco.sdc`` with the bound of the core clock
       to ``reg_rdata``), ``constraints/pme_top_eco.sdc`` in release 1.3 (``constraints/pme_top.sdc`` with the bounds of
       the register port's copy of the core reset) and ``constraints/pme_top.sdc`` in release 1.2, with
       ``SIGNOFF_MODE`` set to the mode.
   * - ``pme_top_spares.tsv``
     - The top's spare cells, one row each: instance, master, group, kind, x and y of the cell's origin in um,
       orientation, and whether a fix has used it, as placed in ``pme_top.gds`` (``make check-spares`` writes it once the
       spares pass). The partition's
       list (``pme_part_spares.tsv``) is in the partition's coordinates, so each of the four partitions holds every row of
       it at the place that the partition's own placement (R0, MX, MY, R180) gives.

Spare cells stand in groups of 22 (two inverters, two buffers, two NAND2, two NOR2, an AND2, an OR2, an AOI21, an OAI21,
an AO22 for a 2:1 multiplexer, an XOR2, two flops, a clock gate, four tie-low cells and one tie-high cell), all RVT. Every
input is tied low through its group's own tie-low cells and every output is open. The spare flops' clock pins are tied
low too, so they are on no clock tree. Names follow ``spare_pNN_KIND_I`` in a partition (38 groups, 836 cells each) and
``spare_tNN_KIND_I`` at the top (22 groups, 484 cells), with tie nets ``spare_pNN_low_I`` (runs spares-1.2 and
clock-1.2). A fix in
the metal layers alone takes a spare by moving its inputs from the tie net to the fix's nets and wiring its output; the
design plan (Spare cells) gives the reach of the groups and the stage that places them.

The partition's constraints and timing views count its port budgets from the mean clock arrival at its registers. Every
input may arrive up to 545 ps (60% of the period) after it and every output leaves 545 ps to the top, with minimum output
delays of 0. The top launches the node responses, stream bytes and table writes behind long wires, so these inputs carry
minimum delays.

.. list-table:: Minimum input delays of the partition, from its mean clock arrival (``pme_part_*.sdc``)
   :header-rows: 1

   * - Ports
     - Minimum input delay
     - Launched at the top from
   * - ``node_rsp_*``
     - 60 ps
     - the bank macros
   * - ``in_*``
     - 30 ps
     - the stream registers
   * - ``cfg_*``
     - 50 ps
     - the register bridge
   * - every other input
     - 0
     -

These budgets took about 1,700 hold buffers out of each partition (closure-01). A change at the top must not let these
inputs change sooner after the partition's clock edge. Flat timing checks these crossings with the rest (worst hold
+9.0 ps at FF, clock-1.2).

Releases
--------

Release 1.4 mends one fault of release 1.3 at the register port. A core reset or the BIST hold that began within the
cycle of ``reg_ack`` ended the acknowledge before the host sampled it, while the read data register had already taken the
answer, so the host saw ``reg_rdata`` change without an acknowledge. The read data register now takes the answer at the
end of a ``reg_ack`` cycle, and ``reg_rdata`` is read from the core side's answer register while ``reg_ack`` is high
(design plan, Register bridge). Software sees the same revision.

The mend reached the routed top of release 1.3 as a functional ECO, with the RTL change kept as ``eco/1.4/rtl.patch``;
the partitions are those of release 1.3. The six clock gates of the read data register take the acknowledge as their
enable in place of the answer strobe, and each read data bit is selected by one new AOI22, which drives its port's chain
of buffers in place of the inverter that drove it. Two spare inverters give the acknowledge's level to the gates and to
the selects. The ECO added the 32 AOI22 cells and three repair buffers, removed 34 released cells and routed 141 nets
again, with every other wire held (run eco-1.4).

.. list-table:: Views of release 1.4 against release 1.3
   :header-rows: 1

   * - View
     - Partition
     - Top
   * - LEF
     - the same files
     - unchanged, byte for byte
   * - SDC of each mode
     - the same files
     - one bound added: the core clock to ``reg_rdata``, one register-clock period
   * - GDS, netlist, SPEF
     - the same files
     - changed by the ECO's cells and the nets routed again
   * - Timing models (SS, TT, FF)
     - the same files
     - changed: ``reg_rdata`` from the core clock and the resets, and values that the new parasitics move
   * - Spare list (``*_spares.tsv``)
     - the same files
     - two inverters marked used
   * - Pins, pin order, outline, bumps, power straps
     - unchanged
     - unchanged

A chip that integrated release 1.3 takes the top's 1.4 GDS, netlist, SPEF, timing models and SDC files; the partition's
views, its floorplan and pin assignment stay.

Release 1.3 mends three faults in which releases 1.1 and 1.2 depart from revision 2 of the interface specification. A
register access that met a core reset or the BIST hold could be acknowledged from before it, so a write could be lost and a
read return the value from before the reset. A core reset during a BIST run let the core out of reset for two cycles while
the request stood, so beats offered then were lost. A walk was ended at its 64th visit in a row that did not advance ``p``,
not at its 63rd. Software sees the same revision (interface specification, Revisions).

The mends reached the routed layouts of release 1.2 as a functional ECO, with the RTL change kept as ``eco/rtl.patch``.
In each partition the change is two gates a walker: two spare inverters took the inverters, and two OR3 cells, a kind that
no spare has, were added, while two released gates went. At the top it is 26 cells of the spare kinds, among them the two
stages of the register port's copy of the core reset, with six repair buffers, and eight released gates went. The top has
one spare of most kinds in each of its 22 groups, and taking any of them would have left some register beyond the plan's
reach of a free spare of that kind, so the top's cells were added in free sites. Only the nets that the ECO touched were
routed again, with every other wire held (run eco-1.3).

.. list-table:: Views of release 1.3 against release 1.2
   :header-rows: 1

   * - View
     - Partition
     - Top
   * - LEF
     - unchanged, byte for byte
     - unchanged, byte for byte
   * - SDC of each mode
     - unchanged, byte for byte
     - two bounds added: ``rst_n`` to ``reg_clk`` and the core clock to ``reg_ack``, each one register-clock period
   * - GDS, netlist, SPEF
     - changed by the ECO's cells and the nets routed again
     - changed by the ECO's cells and routes, and by the partition's 1.3 stream in each of its four places
   * - Timing models (SS, TT, FF)
     - changed where the new parasitics move a value
     - changed: the top's own paths, ``reg_ack`` from the resets, and the partitions' 1.3 models inside
   * - Spare list (``*_spares.tsv``)
     - two inverters marked used in each partition
     - none used
   * - Pins, pin order, outline, bumps, power straps
     - unchanged
     - unchanged

A chip that integrated release 1.2 takes the 1.3 GDS, netlists, SPEF, timing models and the top's SDC files; its floorplan
and pin assignment stay.

Release 1.2 is revision 2 in new base layers: the RTL of release 1.0 with the 1.1 change folded in, synthesized and laid out
again at both levels with spare cells, so that a later fix can be made in the metal layers alone. Software sees the same
device as 1.1 (interface specification, Revisions). The outlines, pins and pin order, bump array, channels, macro places and
clock entry are those of release 1.0, and the floorplan places every pin from the released abstract (``flow/pins/``), so
that both abstracts are unchanged.

.. list-table:: Views of release 1.2 against release 1.1
   :header-rows: 1

   * - View
     - Partition
     - Top
   * - LEF
     - unchanged, byte for byte
     - unchanged, byte for byte
   * - GDS, netlist, SPEF
     - changed: new placement, trees and routing, and 836 spare cells
     - changed: new placement, trees and routing, 484 spare cells, and the partition's 1.2 stream in each of its four
       places
   * - Timing models (SS, TT, FF)
     - changed: every arc moves with the new layout
     - changed: the top's paths and the partitions' 1.2 models inside
   * - SDC of each mode
     - changed in the reference pins alone: the port budgets count from the clock pin at the new tree's mean arrival,
       engine 2's class map (``g_engine[2].u_head.u_cm.u_macro/clk``) in place of engine 0's; every other line is the same
     - changed in the reference pins alone, now ``u_stream_in.in_data_q[119]`` and ``u_reg_bridge.hold_wdata_q[10]``
   * - Spare list (``*_spares.tsv``)
     - new
     - new
   * - Pins, pin order, outline, bumps, power straps
     - unchanged
     - unchanged

A chip that integrated release 1.1 keeps its floorplan, pin assignment and constraint values, and takes the 1.2 GDS,
netlists, SPEF, timing models and SDC files.

Release 1.1 (design revision 2) adds the clearing write to ``WALKS_CUT`` and moves ``ID`` and ``IDCODE`` to version 2
(interface specification, Revisions). It reached the block as a functional ECO on the routed layouts of release 1.0, so
the outlines, pins, placement and clock trees of both levels are those of 1.0. The ECO put 176 cells into each partition
(166 of the patch and 10 repair buffers) and 13 into the top, and removed 107 and 14 cells of the released cones that
nothing read any longer. Only the nets that it touched were routed again (505 in the partition, 67 at the top), with
every other wire held as it was (run eco-1.1).

.. list-table:: Views of release 1.1 against release 1.0
   :header-rows: 1

   * - View
     - Partition
     - Top
   * - LEF
     - unchanged, byte for byte
     - unchanged, byte for byte
   * - SDC of each mode
     - unchanged, byte for byte
     - unchanged, byte for byte
   * - GDS, netlist, SPEF
     - changed by the ECO's cells and the nets routed again
     - changed by the ECO's cells and routes, and by the partition's 1.1 stream in each of its four places
   * - Timing models (SS, TT, FF)
     - changed: arcs through the engines' count and clock gate logic, and every value that the new parasitics move
     - changed: the top's own paths and the partitions' 1.1 models inside
   * - Pins, pin order, outline, bumps, power straps
     - unchanged
     - unchanged

A chip that integrated release 1.0 takes the 1.1 GDS, netlists, SPEF and timing models; its floorplan, pin assignment
and constraints stay. Software tells the revisions apart by ``ID[7:0]`` or ``IDCODE[31:28]``.

The ECO left these open. Its cells sit in free sites beside the cells they serve and are not spread for
congestion, and its nets go round the wiring that was held, so they are longer than a free route would make them. The
partition's worst setup path now ends at an engine's clock gate enable, which the ECO widened with one OR gate (+8.5 ps
in the flow's view, against +35.0 ps in release 1.0; sign-off read +9.1 ps in run release-1.1). The top's worst setup
path now ends at the read data register bit 1 (``ID``), from a bank macro's read data through the new read logic
(+31.3 ps at sign-off, against +59.8 ps in release 1.0). The top's read data register bits 1 and 0 and the TAP's data
register bits 29 and 28 (``IDCODE``) took new gates of their own; the rest of the top is untouched.

Estimates and open items
------------------------

Nothing is pending in sign-off (``signoff/pending`` is empty), and every target of the plan is met on release 1.4: a
partition's mean clock arrival is 245.6 ps at SS against its share of 260 ps (signoff-part-1.4), and the flat insertion
503.1 ps against 560 ps with 76.7 ps of skew, as in release 1.2, since neither ECO adds a sink to the core clock's tree. The
channels (11.976 um against 12 um) are met with little room. These weaknesses stay listed.

.. list-table::
   :header-rows: 1

   * - Weakness
     - Figure
     - Run
     - Why it stays
   * - Design-repair buffers at the top's global routing
     - about 7,900 of the top's design-repair buffers in release 1.0, on resets, block inputs and wires over the
       hardened blocks
     - closure-01
     - They are the router's cures against crosstalk. Sign-off does not analyse noise, and the asynchronous resets run
       across the whole die, so they are kept.
   * - Cells against the specification's estimate
     - 37,381 a partition and 23,215 at the top after synthesis of the 1.4 RTL, against about 24,000 and 17,000
     - signoff-part-1.4, signoff-top-1.4
     - The hit pool depth is already 4, the lowest accepted value (design plan, Sizes).
   * - Typical-only SRAM views
     - every timing and power figure in these notes, and the static drop that rests on the power, with a 10% derate on
       the macros
     - every run
     - The kit gives its SRAMs a typical view only, so these figures are estimates.
   * - Spare output pins
     - routed only where a fix used them: two inverters in each partition in release 1.3, two at the top in release 1.4,
       and three in the trial of spares-1.2
     - spares-1.2, eco-1.3, eco-1.4
     - A fix routes them when it uses them; the others' access is not tested before.
   * - Spares at the top
     - one spare of most kinds in each of the 22 groups; taking any would leave registers beyond the plan's reach of a
       free spare of that kind, so release 1.3 added its 26 top cells in free sites, and release 1.4 could take only two
       inverters for its 34 cells
     - eco-1.3, eco-1.4
     - The groups are as many as the top's reach needs. A top fix adds cells, with its nets routed around the held wires.
   * - Metal-only change in a partition
     - built of spare kinds alone, release 1.3's partition change missed setup by 14.7 ps and left likely registers 28.6
       um from a free OR2 (limit 25 um), so it added two OR3 cells
     - eco-1.3
     - A compound gate built of two-input spares is slower and takes more spares than a cell of its own.
   * - The top's hold at FF
     - +9.0 ps in the flat check, above the 5 ps that the repair keeps, with little room
     - eco-1.3, eco-1.4
     - It is the release 1.2 figure; neither ECO changed a path near it.
   * - BIST results at a run's start
     - done and failed are cleared in the same core cycle when a run starts and cross into ``tck`` on separate
       synchronizers, so a capture of ``MBIST_STATUS`` in that cycle could read done with failed cleared, the previous
       run's done without its failure
     - found by reading the RTL
     - No test covers it. A host that polls ``MBIST_STATUS`` only after the time a run takes is not affected.
   * - BIST hold starts in the bench's ``ack_cut``
     - the hold begins only on a core clock edge, so its 26 starts fall on about six places in the 5 ns cycle of
       ``reg_ack``, and they are aimed from the RTL's delay between the TAP's Update-DR and the hold; at slower core
       clocks fewer land inside (19 of 52 at 4 ns)
     - found by a probe of the bench
     - The test fails only when no start lands inside. The start of the hold is not seen at the ports, so an
       acknowledge taken in the one or two core cycles before ``s_axis_tready`` falls would be counted as after the hold.
   * - Reference model at the end of a chunk
     - the model follows links that do not depend on the byte at ``p`` even where that byte has not arrived, while the
       RTL waits for it; a walk that ends a chunk at such a link then differs
     - found by a bench probe
     - The specification reads the byte at ``p`` for every step, as the RTL does; no bench test reaches the case.

Release 1.4's figures come from the working build, whose whole runs signoff-part-1.4 (commit 11d99fe) and
signoff-top-1.4 (commit fd18e31) passed and recorded them in ``runs/signoff.csv`` (``runs/eco-1.4.rst``). Run release-1.4-2 cloned commit fd4d60f, which carries those rows, into an empty folder and built it
with ``make signoff SIGNOFF_FLAGS="--release -j 14"``: SIGNOFF PASS at both levels, with the record check passing, and
every own check passed. Its GDS, DEF, netlists and hand-off views equal the working build's byte for byte, save the date
line of each SPEF (``runs/release-1.4-2.rst``). An earlier clean run of commit 11d99fe asked sign-off to write the
record, which a release run may not (``runs/release-1.4.rst``).

Release 1.3's figures come from the working build of commit bb0802e, whose whole runs signoff-part-1.3 and
signoff-top-1.3 passed and recorded them in ``runs/signoff.csv`` (``runs/eco-1.3.rst``); no clean release run of 1.3 was
made, and the 1.4 release runs rebuilt its layouts on the way.

Release 1.2 is commit afee17c, signed off by run release-1.2-3: a clean clone built and judged by ``make signoff
SIGNOFF_FLAGS="--release -j 14"``, with SIGNOFF PASS at both levels and every own check passing, and the same GDS, DEF and
views (SPEF date lines aside) as the working build whose whole runs signoff-part-1.2-tree and signoff-top-1.2-tree record
their figures in ``runs/signoff.csv`` (``runs/release-1.2-3.rst``). Two earlier release runs of 1.2 came first: run
release-1.2 of commit 2e5ab34 failed on ``check-test-netlist``, which could not read the interface's Revisions table until
commit 079db33 (``runs/release-1.2.rst``), and run release-1.2-2 of commit 521eca3 passed in full on the first 1.2 base,
whose partition clock tree missed the plan's 260 ps share (``runs/release-1.2-2.rst``, ``runs/clock-1.2.rst``).

The closure-01 layouts are the working build of commit 7aa299e. Run release-1.0 cloned commit 85af25a, which changes
only run records and the picture of the routed top against 7aa299e, into an empty folder and built it with
``make signoff SIGNOFF_FLAGS=--release``. The final GDS and DEF of both levels equal the working build's byte for byte,
and so do the hand-off views, where the SPEF files differ only in their date line. Sign-off's figures of that run agree
with those recorded from the working build (signoff-part-05, signoff-top-06), so the figures in these notes hold for the
release.

Release 1.1 was judged the same way. Run release-1.1 cloned commit 7f9e7f7, whose flow equals that of the working build
of commit 54d7cb1 and which carries the record of its runs signoff-part-eco-03 and signoff-top-eco-03, into an empty
folder and built it with ``make signoff SIGNOFF_FLAGS="--release -j 14"``: SIGNOFF PASS at both 1.1 levels and every own
check passed. Its 1.1 GDS, DEF and netlists equal the working build's byte for byte, and so do the hand-off views, save
the date line of each SPEF; its 1.0 streams equal release-1.0's. Sign-off's record check found its figures within 2% of
the working build's, so the 1.1 figures in these notes hold for that release.
