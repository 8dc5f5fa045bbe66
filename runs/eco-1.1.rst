eco-1.1: the functional ECO of release 1.1 on the routed 1.0 layouts
=====================================================================

Release 1.1 (design revision 2) lets a write clear ``WALKS_CUT`` and moves ``ID`` and ``IDCODE`` to version 2. The
change is ``eco/rtl.patch``, which ``make eco-sources`` applies to a copy of the frozen RTL. ``make function-part`` and
``make function-top`` synthesize that copy with the 1.0 settings (``tools/synth.tcl`` and the levels' settings,
unchanged), find the endpoints whose function changed (``flow/eco_cones.py``), and put only their gates into the routed
1.0 databases (``flow/function_eco.tcl``, then ``flow/function_timing.tcl`` and ``flow/function_final.tcl``). The 1.0
stages are unchanged, and their GDS equal release-1.0's. Figures are from the working build of commit 54d7cb1 and its
whole sign-off runs signoff-part-eco-03 and signoff-top-eco-03 (with ``--record``, committed as 7f9e7f7), and from the
clean release run release-1.1 (below); timing and power rest on typical-only SRAM views and are estimates.

Synthesis of the change
-----------------------

The changed RTL gives no new register: both register records list the same 8,332 partition and 3,383 top registers. It
gives 37,361 partition cells (37,458 in 1.0) and 23,262 top cells (23,373), because synthesis draws the cells anew after
any change of the text. It also gives the partition three clock gates fewer: synthesis decides a gate from the timing of
its enable, and with the clear term in the engines' gate enables it grouped ``fetch_pos_q`` of engines 0 and 1 and
``step_pos_q`` of engine 1, 48 registers, under other gates. The layout keeps its gates for them, since the solver
proves their next state under the changed enables equal to the changed netlist's.

Finding the changed endpoints
-----------------------------

Each endpoint of the released and the changed synthesis is paired by name: a register's data pin, a clock gate's enable
(named by the registers behind it), an input pin of a macro or partition, and an output (the scan outputs, which the
flow rewires, left out). A macro's or partition's output pins are leaves, each of its own. A register counts as changed
only where its clock gates let it load. Both netlists are run on 65,536 random states of the registers, ports and macro
outputs; an endpoint whose values differ is changed. Every other endpoint goes to a SAT solver in batches of 256, each
asked for a state in which any of them differs; each state that it finds is run on both netlists to name the endpoints
that it shows, and a batch that it settles is proved unchanged. A change that only a rare state shows (here a write to
one address) is found this way, which random states alone missed.

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoints
     - Proved unchanged
     - States from the solver
     - Changed
   * - ``pme_part``
     - 10,558
     - 10,475 by the solver (811 of them read other inputs in the two netlists)
     - 8
     - 80: the clock gate enable of each engine (4), the gates of each engine's ``walks_cut_q`` (12), and its 64 bits
   * - ``pme_top``
     - 7,987
     - 7,983
     - 1
     - 4: ``u_csr.rdata_q[1:0]`` (``ID``) and ``u_tap.dr_shift_q[29:28]`` (``IDCODE``)

The patch
---------

For each changed endpoint the changed netlist's cone is walked back from the endpoint. A net of the layout with the same
values on the random states is proved equal by the solver and then reused, so the walk stops there; otherwise the gate
is copied. A clock gate's enable is first sought as its old net joined with one net of the changed cone by an OR or an
AND gate; all 16 enables were found so (``old | clear``), so each engine's gate and its count's gates take one
``OR2x4`` each on their released enables, and only the clear term is built. The data of the 64 count bits are copied
from the changed cones.

The top's cones are found on its own synthesis of the changed RTL, which reads the 1.1 partition's timing views. Those
views changed when the partition's patch came to be routed with its neighbours held (below), and the top's synthesis
drew the read data logic with them slightly differently: its patch is now 13 cells against 12 in the earlier build.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added by the patch
     - Layout nets reused (proved)
     - Nets added
     - Dead cells removed
     - Nets that the patch touches
   * - ``pme_part``
     - 166 (30 ``OA331x1``, 22 ``INVx1``, 19 ``AND2x2``, 17 ``AO32x1``, 11 ``OR2x2``, 10 ``OA21x2``, 8 ``OR2x4`` and
       49 others)
     - 178 of 682 candidates
     - 168
     - 107 (47 ``OA331x1``, 19 ``INVx1`` and others)
     - 493
   * - ``pme_top``
     - 13 (3 ``AO221x1``, 3 ``INVx1``, 2 ``OA21x2`` and 5 others)
     - 32 of 36
     - 13
     - 14 (the released gates of those four bits alone)
     - 67

Placing and routing the patch
-----------------------------

The new cells start at the middle of the cells they connect and are legalized into free sites with every start cell
locked, so that none moves. The fill is taken out first and placed again by the final stage. The patch's nets, the
reconnected ones and those of the removed cells lose their wires (386 nets in the partition, 53 at the top) and are
routed again by ``flow/route_held.tcl``.

The detailed router rewires nets beside the ones that it routes when it makes room, which is how an earlier build of
the top came to 73 nets routed again against a bound of 66. Every other routed signal net is therefore held while the
router runs: its wire is taken off the net and its shapes are copied into special wiring, which the router keeps and
routes round, and after the run each held net gets its own wire back. Writing a DEF of a layout whose wires were held
and given back gives the same file byte for byte. With the neighbours held, a new cell may find a pin that the held
wires shut in (``DRT-0073``), or the router may leave a violation beside it; such a cell, and only a new cell, is moved
to another free site by the legalizer with every other cell locked: a placement blockage covers its old site and
2 um to each side for each time that it has moved (``PIN_REACH_MOVE``), and the rows beside as well when it moves again.
The route is then tried again from the start, up to eight times (``PIN_REACH_TRIES``). A
held net would be given back to the router only for a violation that names it and no new cell; none was.

.. list-table::
   :header-rows: 1

   * - Level
     - Tries
     - New cells moved (moves)
     - Held nets given back
     - Violations and antenna faults at the end
   * - ``pme_part``
     - 5
     - 8 (11): 5 whose pin was shut in, then 3 more beside violations, and 2 of them once or twice again
     - 0
     - 0 and 0
   * - ``pme_top``
     - 4
     - 5 (7): 4 beside violations, then 1 of them twice again (a pin shut in, then a violation) and 1 more
     - 0
     - 0 and 0

Timing on the patched layout
----------------------------

The held wires can make the patch's nets longer than a free route would, since they go round the wiring that stays. The
partition's first extraction read setup -18.8 ps at SS on engine 3's clock gate enable: a path from a pool register
through the head's enable logic, whose last released gate (``NAND3x2``) now drives 14.7 fF to the new ``OR2x4`` and on to
the gate. The top's read -57.4 ps at ``u_csr.rdata_q[1]``: from a bank macro's read data through four of the new cells,
whose first (``AO221x1``) drives 10.3 fF. Hold was met at both (+8.0 ps and +7.1 ps).

Each timing round repairs only the new cells (sizes and buffers, with every start cell held) and routes what changed the
same way. The repair keeps 5 ps of setup and hold in hand in the partition (``PATCH_SETUP_MARGIN`` and
``PATCH_HOLD_MARGIN`` in ``flow/pme_part.mk``) and the ECO margins of 1.0 at the top. One round closed both levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Before the round (setup, hold)
     - Repair
     - Nets routed again
     - After (setup, hold)
   * - ``pme_part``
     - -18.8 ps, +8.0 ps
     - 10 buffers added, 9 new cells resized
     - 31, in one try
     - +8.5 ps, +8.0 ps
   * - ``pme_top``
     - -57.4 ps, +7.1 ps
     - 3 new cells resized
     - 15, in one try
     - +21.5 ps, +7.1 ps

These are the flow's figures on its own extraction; sign-off's are below. The hold repair runs only on a miss, because
it also pads endpoints that meet their margin narrowly: a first trial that ran it unconditionally added 984 hold
buffers.

Each level's 1.1 netlist is proved equal to the changed synthesis (``$(EQUIV_NETLISTS)``, named in ``tools/``: paired registers,
clock gates as enables, scan held off, blocks and macros as boxes; only the scan outputs, which the flow rewires,
differ), and the partition's also to the changed RTL, as its stitched netlist is in CI. Sign-off's ``equiv`` and
``rtl`` compare both levels again.

A first build took each macro's and partition's outputs as one leaf, so the solver proved nets of the banks' read
data equal that are not. Its top patch changed the read data bits 1 and 0 of every register read; the top's whole
sign-off run (signoff-top-eco-01) failed ``equiv`` and ``rtl`` on ``u_csr.rdata_q[0]`` and ``u_csr.rdata_q[1]`` and
``gatesim`` on eight bench runs (``read 0c38: 00120c43, expected 00120c41``), and was stopped. The same proof of the
netlists then showed the two registers; with each output pin a leaf of its own the top's patch fell from 11 cells (57
removed) to 12 cells (13 removed), and the proof passes. The partition's patch was the same either way, since none of
its changed cones reads a macro. Its first whole run (signoff-part-eco-01) passed with 29 checks on the layout before
the joins were ordered (setup +5.6 ps).

Frozen figures against their goals
----------------------------------

Each bound comes from the cones before any layout run (``scripts/frozen_except.py`` writes it from ``cones.txt``):
cells added at most the patch's cells and one repair buffer for each changed endpoint; cells removed at most the
released gates that only the changed endpoints read, found by the same sweep on the layout's netlist; nets routed again
at most the nets that the patch touches and two for each repair buffer; no start cell moved or resized.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pme_part`` goal
     - ``pme_part``
     - ``pme_top`` goal
     - ``pme_top``
   * - ``cells_added``
     - at most 246 (166 + 80)
     - 176 (166 and 10 repair buffers)
     - at most 17 (13 + 4)
     - 13
   * - ``cells_removed``
     - at most 107
     - 107
     - at most 14
     - 14
   * - ``cells_moved``
     - 0
     - 0
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 653 (493 + 2 x 80)
     - 505
     - at most 75 (67 + 2 x 4)
     - 67

Sign-off counts the nets whose wiring differs from the start's. The NETS sections of the start and final DEF,
compared net by net by a script outside the project, give in the partition 221 nets with other wiring, 178 new nets and 107 nets gone with the removed
cells (506 in all, where sign-off counts 505), and every net with other wiring and every new net is one that the patch
or its timing round routed (``function/rerouted.txt`` and ``function/timing_rerouted.txt`` in the level's ECO build);
at the top 40, 13 and 14 (67, as sign-off counts), each with other wiring or new among the nets that the ECO routed. The earlier build's miss at the top (73 against 66, signoff-top-eco-02) came from the router's neighbours,
which are now held; the bound was not changed for it, and only follows the cones (66 for the earlier build's cones, 75
for these).

The removed cells are listed under ``except`` in each level's ``[frozen]`` table (``make frozen-except``, checked by
``make signoff``); ports, placement, clock tree, pins, pin order and outline are kept.

Before and after
----------------

.. list-table:: Sign-off's worst slack in each mode and corner (ps), release-1.0 against signoff-part-eco-03 and signoff-top-eco-03
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - ``pme_part``
     - ``func``
     - SS
     - +35.2
     - +9.1
     - +23.4
     - +22.0
   * - ``pme_part``
     - ``func``
     - TT
     - +172.8
     - +172.3
     - +17.9
     - +17.9
   * - ``pme_part``
     - ``func``
     - FF
     - +214.1
     - +214.6
     - +8.0
     - +7.9
   * - ``pme_part``
     - ``shift``
     - SS
     - +3731.8
     - +3731.1
     - +23.4
     - +22.0
   * - ``pme_part``
     - ``shift``
     - TT
     - +3808.8
     - +3808.3
     - +17.9
     - +17.9
   * - ``pme_part``
     - ``shift``
     - FF
     - +3850.1
     - +3850.6
     - +8.0
     - +7.9
   * - ``pme_part``
     - ``bist``
     - SS
     - +35.2
     - +9.1
     - +23.4
     - +22.0
   * - ``pme_part``
     - ``bist``
     - TT
     - +172.8
     - +172.3
     - +17.9
     - +17.9
   * - ``pme_part``
     - ``bist``
     - FF
     - +214.1
     - +214.6
     - +8.0
     - +7.9
   * - ``pme_top``
     - ``func``
     - SS
     - +59.8
     - +31.3
     - +17.1
     - +16.8
   * - ``pme_top``
     - ``func``
     - TT
     - +192.8
     - +192.8
     - +13.0
     - +12.8
   * - ``pme_top``
     - ``func``
     - FF
     - +244.4
     - +244.4
     - +7.3
     - +7.2
   * - ``pme_top``
     - ``shift``
     - SS
     - +820.6
     - +820.6
     - +17.1
     - +16.8
   * - ``pme_top``
     - ``shift``
     - TT
     - +868.9
     - +868.9
     - +13.0
     - +12.8
   * - ``pme_top``
     - ``shift``
     - FF
     - +895.8
     - +895.8
     - +7.3
     - +7.2
   * - ``pme_top``
     - ``bist``
     - SS
     - +59.8
     - +31.3
     - +17.1
     - +16.8
   * - ``pme_top``
     - ``bist``
     - TT
     - +192.8
     - +192.8
     - +13.0
     - +12.8
   * - ``pme_top``
     - ``bist``
     - FF
     - +244.4
     - +244.4
     - +7.3
     - +7.2

.. list-table:: Cells, power and drop, release-1.0 against the same runs
   :header-rows: 1

   * - Figure
     - ``pme_part`` 1.0
     - ``pme_part`` 1.1
     - ``pme_top`` 1.0
     - ``pme_top`` 1.1
   * - Cells after synthesis
     - 37,458
     - 37,361
     - 23,373
     - 23,262
   * - Placed cells
     - 44,236
     - 44,305
     - 39,863
     - 39,862
   * - Power at SS (mW)
     - 36.79
     - 36.79
     - 209.3
     - 209.3
   * - Worst static drop (% of 0.63 V)
     - 0.228
     - 0.209
     - 1.083
     - 1.083
   * - Partition clock latency (ps)
     - 252.5
     - 253.2
     -
     -

The partition's setup fell from +35.2 ps to +9.1 ps at SS, on engine 2's clock gate enable, which the ECO widened with
one ``OR2x4``; the top's fell from +59.8 ps to +31.3 ps, on ``u_csr.rdata_q[1]`` from a bank macro's read data through
the new ``ID`` read logic. Every other slack moved by at most 1.4 ps (the partition's hold at SS, +23.4 ps to
+22.0 ps). Power is the same to the figures shown; the partition's drop fell from 0.228% to 0.209%, and its mean clock
arrival rose from 252.5 ps to 253.2 ps (plan: 260 ps).

Sign-off and own checks
-----------------------

The working build's whole runs with ``--record`` (``make signoff SIGNOFF_FLAGS="--record -j 14"``, signoff-part-eco-03
and signoff-top-eco-03), as excerpts of their verdicts:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 314 s
   PASS  slack        54 of 54 items passed, 338 s
   PASS  frozen       7 of 7 items passed, 396 s
   PASS  rtl          6 of 6 items passed, 463 s
   PASS  ir           2 of 2 items passed, 1723 s
   PASS  gatesim      24 of 24 items passed, 1733 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS pme_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  rtl          7 of 7 items passed, 500 s
   PASS  gatesim      24 of 24 items passed, 578 s
   PASS  frozen       7 of 7 items passed, 639 s
   PASS  slack        63 of 63 items passed, 2571 s
   PASS  ir           2 of 2 items passed, 3696 s
   FAIL  goals        7 of 8 items passed, 0 s
   SIGNOFF FAIL pme_top_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record

The top's run failed on one item alone: ``goals`` read every bound met (``nets_rerouted`` 67 against 75) and then
``nothing fails under the pending row pme_top_eco:goals:nets_rerouted: remove the row``, since the earlier build's row
was still in ``signoff/pending``. The row was removed in the commit that carries these runs' record (7f9e7f7), and the
release run below judged that commit with nothing pending.

The own checks ran on the same 1.1 netlists and layouts in the same ``make signoff`` (``make check-targets``,
``check-test-netlist``, ``check-flat-timing``, ``check-power`` and ``check-ir`` with the 1.1 build, RTL, bench and
revision):

.. code-block:: text

   PASS check-slvt pme_part: SLVT 12.7% of 44,305 placed standard cells (limit 32%; RVT 33,756, LVT 4,925, SLVT 5,624) from build/eco/pme_part/final.def
   PASS check-slvt pme_top: SLVT 13.1% of 39,862 placed standard cells (limit 32%; RVT 27,868, LVT 6,775, SLVT 5,219) from build/eco/pme_top/final.def
   PASS check-gating pme_part: 99.3% of 8,292 flops behind clock gates (limit 90%; ungated: 58 from port (bist_done$_DFF_P_)) from build/eco/pme_part/final.v
   PASS check-gating pme_top: 98.6% of 3,367 flops behind clock gates (limit 90%; ungated: 47 from port (bist_rst_q$_DFF_P_)) from build/eco/pme_top/final.v
   PASS check-reset4 pme_top: outputs known after trst_n, reg_rst_n and rst_n, after each again alone and in traffic (16916 samples, 0 unknown, 0 other errors; 326 of 326 records right and known) from build/eco/src/rtl, revision 2
   PASS check-scan pme_part: 8 of 8 chains give the pattern back after their length (1,036 to 1,037 flops) from build/eco/pme_part/final.v
   PASS check-scan pme_top: 36 of 36 chains give the pattern back after their length (86 to 1,076 flops) from build/eco/pme_top/final.v
   PASS check-idle-enables pme_top: 0 enables of 44 macros in 2000 idle cycles after the last of 174 records (5712 in traffic) from build/eco/src/rtl
   PASS check-test-netlist pme_part bist-pass: one run over 9 macros: March C- once at each, bist_done 2564 cycles after the start, bist_fail 0
   PASS check-test-netlist pme_part bist-faults: 9 runs with one faulty macro each, then one without: bist_fail 1 after each faulty run and 0 after the last
   PASS check-test-netlist pme_top tap-reset: trst_n, then five tms-high clocks from BYPASS: each selects the 32-bit IDCODE register, and tdo is 0 outside the shift states
   PASS check-test-netlist pme_top idcode: instruction 0001, expected 2504d001 from the specification: read 2504d001, and the same through Pause-DR
   PASS check-test-netlist pme_top bypass: instruction 1111 and the unused 0101: each captures 0 and gives tdi back on tdo one tck later
   PASS check-test-netlist pme_top bist-pass: one run over 44 macros through the TAP: March C- once at each, MBIST_STATUS 01, STATUS read back; 3092 core cycles, request to release
   PASS check-test-netlist pme_top bist-faults: 44 runs with one faulty macro each, then one without: MBIST_STATUS 11 after each faulty run and 01 after the last; 139109 core cycles
   PASS check-flat-timing SS: flat setup WNS +8.5 ps (TNS 0.0), hold WNS +16.8 ps (TNS 0.0), clock insertion 433.1 to 519.5 ps over 36,441 core_clk sinks, skew 86.4 ps (limits 595 and 100 ps)
   PASS check-flat-timing FF: flat setup WNS +236.9 ps (TNS 0.0), hold WNS +7.1 ps (TNS 0.0), clock insertion 287.6 to 357.6 ps over 36,441 core_clk sinks, skew 70.0 ps (limits 595 and 100 ps)
   PASS check-power pme_top: estimate at SS: full load 193.1 mW (50.3 cells, 142.8 macros at their stated power), idle cells 8.2 mW = 4.3% (limit 15%; 16.4% of the full-load cells), quarter rate 48.8 mW = 25.3% (limit 40%); 4.9% of pins annotated
   PASS check-ir: estimate at SS, static drop at 1.25 times full-load power, scaled from the full-load result: VDD 1.198% (partition 0.329, top 0.869), VSS 1.185% (partition 0.306, top 0.879) of 0.63 V (limit 3%, full-load shares 0.4% partition and 2% top)

Release run
-----------

Two earlier attempts at the clean release run, on commit 89d64cf, were stopped before their sign-off runs: the first
asked for ``--record`` as well, which sign-off refuses in a release run (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``); the second would have compared the top's power with a figure
recorded by a run that left out the partitions' own power (62.1 mW against about 209 mW), so the top's configuration now
names the partition's run (``report``).

Run release-1.1 (``runs/release-1.1.rst``) cloned commit 7f9e7f7, whose flow equals 54d7cb1's and which carries the
record of signoff-part-eco-03 and signoff-top-eco-03 with nothing pending, into an empty folder and ran
``make signoff SIGNOFF_FLAGS="--release -j 14"``. It ended with ``SIGNOFF PASS pme_part_eco: 30 passed`` and
``SIGNOFF PASS pme_top_eco: 31 passed`` (``record`` included) under the release bars, every own check passed, and its
1.1 GDS, DEF and netlists equal the working build's byte for byte.

Picture
-------

.. image:: eco-1.1.png
   :width: 600
   :alt: the partition's changed region after the ECO

The partition's changed region (``make LEVEL=pme_part BUILD=build/eco FUNCTION_START=build/pme_part function-picture``,
by ``scripts/eco_picture.py``, 103.4 x 75.3 um): the 1.1 cells in grey, macros outlined, the 176 cells that the ECO
added in red and the places of the 107 removed cells in blue. The count's new gates sit in the channel between two
engines' macros, beside the registers they feed; the single OR gates of the widened enables and the repair buffers lie
near the clock gates and loads that they serve.
