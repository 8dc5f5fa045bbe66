closure-01: partition clock share, flat skew, correlation with sign-off, SLVT and added cells
=========================================================================================

Both levels were rebuilt from synthesis to their hand-off views (``make handoff``, 8 threads) with the frozen RTL and
the scripts of commit 7aa299e. The figures before come from part-04, top-03, signoff-part-03 and signoff-top-05. Every
timing figure rests on the macros' typical-only views and is an estimate.

Partition clock tree
--------------------

Sign-off read a mean clock arrival of 303.8 ps at SS from the partition's pin, against the plan's share of 260 ps. The
tree was read level by level on part-04 (``report_checks -format full_clock_expanded`` to the latest, the median and
the earliest register). The deepest branches ran through three buffers to a unit's clock gate, four buffers below it
to a gate added by synthesis, and one more to the registers: two gate levels and nine buffer levels. Three causes
stood out.

- Every gate was ``ICGx1``, the cell that synthesis maps. Its output took 36 to 47 ps with a slew of 31 to 50 ps, and
  the tree builder put a buffer behind most first-level gates.
- The tree builder used ``BUFx6f`` and ``BUFx8`` inside the gated trees, which took a level each for fanouts of two.
- The top drove the banks' macro clock buffers over 100 to 200 um of wire from a ``BUFx6f``, with a slew of up to
  140 ps at the buffer.

The flow now sizes the gates before the tree is built: gates on the clock itself take ``ICGx4``, gates behind another
gate ``ICGx2`` (``CTS_FIRST_GATE_CELL``, ``CTS_GATE_CELL``). The tree takes ``BUFx12f``, ``BUFx16f`` and ``BUFx24``
only. Trials at the tree stage, with estimated wires, gave a mean register arrival of 360.8 ps for the old tree, 303.1
ps with the gate sizes alone, 339.7 ps with the buffer list alone and 278.9 ps with both.

The stronger tree spread the partition's sinks further (46 to 59 ps), so the tree stage now evens out groups. Each
first-level gate, and each set of ungated registers on one driver, is a group. A group whose sinks all arrive more than
``CTS_GROUP_SPREAD`` (50 ps) before the latest sink takes ``BUFx12f`` delay cells on its clock input, as many as fit below
the latest sink. The macro clock buffers stand at the macro pins, with a repeater where the feed is over 60 um long, and
tree buffers keep 5 um clear of the partition's macros (see the drop below).

.. list-table:: Partition clock tree, SS
   :header-rows: 1

   * - Figure
     - part-04
     - closure-01
   * - Mean clock arrival from the pin (sign-off's ``clock_latency_ns``)
     - 303.8 ps
     - 252.0 ps (commit f15896b; see the sign-off lines below)
   * - Branch of the latest register
     - 2 gates, 7 buffers
     - 2 gates, 7 buffers
   * - Median branch
     - 2 gates, 7 buffers
     - 2 gates, 5 buffers
   * - Register arrivals, flow's view with the port driver and derates
     - 304.7 to 350.6 ps
     - 251.7 to 305.2 ps
   * - Sign-off's clock skew
     - 37.9 ps
     - 48.5 ps (commit f15896b)

Flat insertion and skew
-----------------------

At the top, the trunk's delay cells used to stop when the mean of the top's registers met the mean of the partitions'.
The banks' macro clocks then came 40 to 60 ps after the top's registers, and with the faster partitions the flat skew
rose to 104 to 115 ps in the first trials. The trunk now stops when the middle of the top's sinks (registers and
macro clock pins) meets the middle of the partitions' range, from the partition view's early and late clock tables, and
the top's groups are evened out as in the partition. Reset synchronizers (``DFF`` cells without scan) count as
registers in both steps.

.. list-table:: Flat timing, ``make check-flat-timing`` (no derates on the insertion)
   :header-rows: 1

   * - Figure
     - top-03
     - closure-01
   * - Insertion at SS, from the clock port
     - 504.8 to 587.8 ps
     - 432.6 to 518.4 ps
   * - Skew at SS
     - 83.1 ps
     - 85.8 ps
   * - Insertion and skew at FF
     - not recorded
     - 287.2 to 356.9 ps, 69.7 ps
   * - Setup WNS at SS, hold WNS at FF
     - +16.5 ps, +7.5 ps
     - +34.9 ps, +7.2 ps

The latest flat sink is a partition register, 518.4 ps from the port, so the plan's 35 ps reserve below 595 ps holds
with 41.6 ps to spare.

Correlation with sign-off
-------------------------

Sign-off read the bank-to-partition paths 8 to 15 ps worse than the flow. One path was compared arc by arc:
``g_bank[7].u_bank.u_sram.u_macro`` to ``u_part3/node_rsp_data[92]`` on the layout of signoff-top-05, with 29.9 ps of
setup in the flow and 22.0 ps in sign-off. The partition's Liberty arcs, the macro derates and the port driver were the
same in both. The launch clock reached the macro 9.3 ps later in sign-off, 7.7 ps of it on one wire: the 2.4 kohm net
from a ``BUFx6f`` to the bank's macro clock buffer, whose far-end slew was 100.4 ps in the flow and 120.7 ps in
sign-off. Reading sign-off's own SPEF into the flow's timer gave 21.93 ps on the path, so the timers agree and the
difference is the extraction: sign-off extracts the DEF with OpenROAD's extractor, the kit's rules and the kit's via
resistances (511,249 segments and 964,035 couplings on that layout), while the router's own extraction split and
coupled the wires differently. Options of the router's extraction (``-max_res 50``, ``-coupling_threshold 0.1``,
``-cc_model``, ``-context_depth``) left the path at 29.9 ps.

The flow now extracts each routed layout in a session of its own with the same extractor and settings
(``flow/extract.tcl``, run through ``$(EXTRACT)``, see ``tools/README.rst``). The ECO rounds, the final report, the
timing views, the hand-off SPEF and the own checks read that SPEF. On the same layout it reproduced sign-off's segment
and coupling counts exactly. The own checks fail when a level's SPEF is missing or older than its database; on the
part-04 layouts, which have none, ``make check-flat-timing`` printed ``FAIL check-flat-timing SS: extraction of pme_top:
no .../pme_top/final.spef newer than .../pme_top/final.odb``.

.. list-table:: Flow's final report against sign-off's timing group, worst of all modes
   :header-rows: 1

   * - Layout
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
   * - Partition, commit c02e6cb build
     - +25.6 ps
     - +25.7 ps
     - +5.7 ps
     - +8.4 ps
   * - Top, commit c02e6cb build
     - +32.0 ps
     - +32.2 ps
     - +12.7 ps
     - +12.7 ps
   * - Partition, commit f15896b
     - +43.9 ps
     - +44.0 ps
     - +6.8 ps
     - +9.6 ps

Setup agrees within 0.2 ps. The flow reads the partition's hold 2.7 to 2.8 ps worse, because it times SS and FF in one
session; that errs on the safe side. The top's ECO stage now keeps 5 ps of setup in hand (was 25 ps), for the shift
and bist modes, which the flow does not time.

SLVT
----

On top-03 the SLVT cells at the top were setup repair buffers (3,783), cones rebuilt by setup repair (2,909), design
repair buffers (1,761), synthesis logic (3,439) and long-wire buffers (729), 31.6% of the cells, most of them bought by
the ECO stage's 25 ps margin. With the margin at 5 ps the ECO stage has no setup to repair. It also gives SLVT cells
back: the SLVT cells with the most setup slack, none with under 60 ps, go to the LVT cell of the same size (same
footprint and pins, no new wires) until SLVT is 26% of the cells, and cells on a path that then misses the margin go
back (``ECO_VT_SHARE``, ``ECO_VT_SLACK``). On a trial layout at 30.1% it swapped 1,599 cells to reach 26.0%, and setup
stayed at +24.5 ps. On this build both levels were below 26% before it, so it swapped nothing.

.. list-table:: SLVT share of the placed standard cells, ``make check-slvt``
   :header-rows: 1

   * - Level
     - part-04 / top-03
     - closure-01
   * - ``pme_part``
     - 8.7%
     - 12.7%
   * - ``pme_top``
     - 31.6%
     - 13.1%

Added cells
-----------

``scripts/cell_growth.py`` breaks the growth down by kind and stage (runs/cells-01.rst has the method and the hold
buffers' paths on the earlier layouts). No hold buffer at the top stood between a bank and a partition: the banks
launch the node responses after the partitions' registers capture them. The avoidable hold buffers were inside the
partitions, on every input bit, because the partition's minimum input delays were 0. The top launches the node
responses, stream bytes and table writes behind long wires, so the partition's constraints now give them minimum
delays of 60, 30 and 50 ps, with the reason written beside them, and the partition's sign-off configuration allows
these budgets. Flat hold still passes at +17.2 ps (SS) and +7.2 ps (FF).

.. list-table:: Cells by kind, ``scripts/cell_growth.py`` on each synthesized and final netlist (taps and fill left out)
   :header-rows: 1

   * - Kind
     - Partition, part-04
     - Partition, closure-01
     - Top, top-03
     - Top, closure-01
   * - After synthesis
     - 37,458
     - 37,458
     - 23,247
     - 23,373
   * - Hold buffers
     - 4,470
     - 2,801
     - 1,408
     - 2,025
   * - Design repair buffers
     - 6
     - 7
     - 8,202
     - 9,228
   * - Setup repair buffers
     - 3,045
     - 3,034
     - 6,714
     - 4,727
   * - Setup repair logic
     - 1,572
     - 754
     - 3,014
     - 206
   * - Clock tree, tree builder's and flow's own
     - 933 + 9
     - 442 + 9
     - 220 + 17
     - 132 + 86
   * - Final
     - 46,658
     - 44,236
     - 40,784
     - 39,863

The top's synthesis count moved because it reads the new partition views. Most of the top's growth is design repair at
global routing (1,360 to 9,228 buffers): the router buffers resets, block inputs and wires over the hardened blocks
against crosstalk. A trial without these cures (runs/cells-01.rst) saved 6,667 cells. They stay, because sign-off
does not analyse noise and the asynchronous resets run across the whole die; this is listed as an open weakness.
The hold repair also pads endpoints that already meet its margin; that is kept too, for hold margin at FF.

Static drop
-----------

The first build of these changes read 0.438% at full load in the partition against its 0.4% share (``make check-ir``),
at a ``BUFx24`` tree buffer 1.6 um from an engine's macro, where the rows are fed from one side only. Tree buffers now
keep 5 um clear of the partition's macros (``CTS_MACRO_CLEARANCE``, 103 moved), and the partition's worst drop at full
load is 0.263%. At 1.25 times full load the two levels add to 1.198% on VDD and 1.183% on VSS.

Sign-off
--------

The whole runs on the working build of commit 7aa299e were recorded into ``runs/signoff.csv`` (``--record``).
signoff-part-04, on commit f15896b, failed only ``sdc``: the minimum input delays lay above the 0 that the partition's
configuration then allowed for every input. The configuration now gives those ports their budgets (commit 0340803).

.. code-block:: text

   signoff-part-05  SIGNOFF PASS pme_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-top-06   SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off's figures (worst of every mode; setup at SS, hold at FF)
   :header-rows: 1

   * - Figure
     - signoff-part-03
     - signoff-part-05
     - signoff-top-05
     - signoff-top-06
   * - Setup slack
     - +21.6 ps
     - +35.2 ps
     - +22.0 ps
     - +59.8 ps
   * - Hold slack
     - +7.5 ps
     - +8.0 ps
     - +11.8 ps
     - +7.3 ps
   * - Mean clock arrival (``clock_latency_ns``)
     - 303.8 ps
     - 252.5 ps
     - 512.0 ps
     - 444.1 ps
   * - Clock skew
     - 37.9 ps
     - 50.9 ps
     - 42.1 ps
     - 34.8 ps
   * - Static drop
     - 0.19%
     - 0.23%
     - 1.09%
     - 1.08%
   * - Placed cells
     - 46,658
     - 44,236
     - 40,784
     - 39,863

The flow's final reports read +34.9 ps and +55.3 ps of setup and +8.0 ps and +7.2 ps of hold on these layouts. The
partition agrees within 0.3 ps. The top's setup reads 4.5 ps lower in the flow than in sign-off, on the safe side, on
the same path (``u_stream_in.entry_q[0][42]`` to ``u_stream_in.byte_credit_q[107]``) with equal clock arrivals and equal
parasitics: the router's timer reads two gates with stacked inputs slower, ``OA331x1`` by 3.6 ps and ``OR3x1`` by 1.1 ps,
and every other arc within 0.5 ps. That difference lies in the timers' models, not in the flow's data, and is left.
The own checks on these layouts all passed (``make check-targets``, ``check-test-netlist``, ``check-flat-timing``,
``check-power``, ``check-ir``); their figures are in the tables above.
