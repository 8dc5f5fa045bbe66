bench-1.1: the testbench of release 1.1 (revision 2, writes that clear ``WALKS_CUT``)
=====================================================================================

Release 1.1 changes one register and two constants: a write to ``WALKS_CUT`` clears its engine's count, a broadcast write
at 0x0C43 clears all 16, and ``ID`` and ``IDCODE`` give revision 2 (Interface of the pattern match engine, Engine window,
Where requests meet and Revisions). The bench change is ``eco/bench.patch``, which ``make eco-sources`` applies after the
RTL change to a copy of the released sources. It takes the reference model to revision 2 and adds the test
``revision``. The model clears its count of flagged chunks on a write, and marks the count inexact when the write meets
open chunks, since a cut in flight may then fall on either side of the write. ``check_engines`` compares the count with
the model only while it is exact, and takes a write as the start of a new count.

The sign-off configuration allows twelve bench runs, and release 1.0 uses all twelve. The bench therefore takes a list of
tests separated by commas, and the run ``+test=tables`` of both 1.1 design files became ``+test=tables,revision``: the
tables test runs first, unchanged, and the revision test follows in the same simulation.

Cases
-----

Every count that the test compares is one that the test made itself. A continued chunk with six overlapping hits of a
22-byte rule leaves four walks waiting in a full pool and a fifth hit waiting, and three one-byte chunks take the other
chunk slots, so the engine cuts exactly four walks when the fourth slot's chunk arrives. The flow then ends without a
match.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What is checked
   * - Identification
     - ``ID`` reads 0x504D_4502 and ``IDCODE`` 0x2504_D001, after Test-Logic-Reset and by instruction; ``ID[7:0]`` equals
       ``IDCODE[31:28]``
   * - Counts
     - one to three forced cuts on every engine give 4, 8 or 12; a second read, a broadcast read (engine 0's count),
       and writes to offsets 0x441, 0x442, 0x444, 0x447, 0x543 and 0x7C3 of six engines and of the broadcast window,
       to top address 0x0043 and to a bank staging word leave all 16
   * - Each engine at idle
     - a write of 0, of all ones and of random data to each engine in turn, the first after 200 idle cycles in which no
       gated macro clock ticked; all 16 counts are read after each write
   * - Broadcast
     - 16 new counts, then one write at 0x0C43; all 16 read 0
   * - Write meets cut
     - see below
   * - In traffic
     - while 14 engines stream 1,200-byte flows, a write to an idle engine (reads 0), to a streaming engine (reads 0
       unless a chunk of it was flagged cut after the write) and to an engine held before its cut (reads 4, the walks
       cut since the write)
   * - Core reset
     - a write held in ``rst_n``, acknowledged after the release, all counts 0; a forced cut then reads 4. A write in
       the first register-port cycle after ``rst_n`` rises, then three forced cuts read 4 each
   * - Register-port reset
     - counts kept through ``reg_rst_n``; a write in the first cycle after its release clears that engine only
   * - Test reset
     - counts kept through ``trst_n`` with ``tck`` stopped; a write in the first cycle after its release clears that
       engine only; ``IDCODE`` read in the first ``tck`` cycles after it

The case of a write in the cycle of a cut is forced from the ports. Each attempt builds the held state on engine 5, issues
the register access at a chosen register-port edge, and places the fourth slot's chunk a chosen number of core cycles
(the offset) after the first core edge that follows the edge sampling the request; that edge is read in the attempt, and
every attempt is judged at the offset it took. Reads swept from offset -40 to 8 find the offset from which the count is
read before the cut. The specification gives no cycle for a write, so the test takes the cycle in which a read of the
register would sample it, since both take the same register path: at that offset the write and the cut meet. Unicast
writes one cycle after, in and before the cut's cycle, and a broadcast write in it, must then leave 0, 4, 4 and 4. The
write attempts are repeated until each takes its offset, because the request's core cycle is estimated from the
register-port edge nine cycles ahead and can be one off.

.. code-block:: text

   clear meets cut: reads count the cut up to offset -25 and not from offset -24
   clear meets cut: write at offset -25, WALKS_CUT 0
   clear meets cut: write at offset -24, WALKS_CUT 4
   clear meets cut: write at offset -23, WALKS_CUT 4
   clear meets cut: broadcast write at offset -24, WALKS_CUT 4

Runs
----

The sources were made with ``make eco-sources`` (the released RTL, ``eco/rtl.patch`` and ``eco/bench.patch``) and the
bench run by sign-off:

.. code-block:: text

   signoff run signoff/pme_top_eco.toml --only design,bench --out <own folder>
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        17 of 17 items passed, 52 s
   test=tables,revision: $finish at 74us; walltime 1.756 s

Before the bench change the same run failed three runs on ``ID`` and ``IDCODE``, and ``clock/tck`` because no run toggled
the test clock; the revision test now runs the TAP in the run that had none.

.. code-block:: text

   fail run/test=resets: BENCH FAIL, after: [15311.820 ns] ERROR: IDCODE 2504d001, expected 1504d001
   fail run/test=tables: BENCH FAIL, after: [93.800 ns] ERROR: read 0000: 504d4502, expected 504d4501
   fail run/test=bist: BENCH FAIL, after: [503.629 ns] ERROR: IDCODE 2504d001, expected 1504d001

On the release 1.0 RTL with only the bench change applied, ``+test=revision`` fails with 304 checks:

.. code-block:: text

   [93.800 ns] ERROR: read 0000: 504d4501, expected 504d4502
   [553.629 ns] ERROR: IDCODE 1504d001, expected 2504d001
   [12128.800 ns] ERROR: engine 3 WALKS_CUT 4 after a write to engine 3, expected 0
   [12738.800 ns] ERROR: engine 3 WALKS_CUT 4 after a write to engine 10, expected 0
   BENCH FAIL
   %Error: ... 304 checks failed in test revision

Mutants of the change
---------------------

Each mutant is one hand-made edit of a line that ``eco/rtl.patch`` adds or changes, in its own copy of the patched
sources, run with ``+test=revision`` alone. The copy without an edit passes.

.. list-table::
   :header-rows: 1
   :widths: 28 42 10 20

   * - Mutant
     - Edit
     - Checks failed
     - First failing case
   * - Clear ignored
     - the partition's clear output tied to 0
     - 300
     - each engine at idle
   * - Clear not in the clock-gate enable
     - the clear taken out of the head engine's gate enable
     - 298
     - each engine at idle
   * - Clear loses the cut's walks
     - the clear given priority over the cut in the count register
     - 3
     - write meets cut (unicast and broadcast)
   * - Cut added to the old count
     - the sum of a cut takes the old count although a clear came with it
     - 2
     - write meets cut
   * - Broadcast clears one engine a partition
     - the clear masked with the engine decode instead of the write mask
     - 51
     - broadcast
   * - Clear on a read
     - the clear decoded without the write enable
     - 245
     - counts (the first read)
   * - Clear on any write of the window
     - the clear decoded without the offset
     - 136
     - counts (writes to other registers)
   * - ``ID`` of revision 1
     - ``ID_VALUE`` 0x504D_4501
     - 2
     - identification
   * - ``IDCODE`` of revision 1
     - ``IDCODE_VALUE`` 0x1504_D001
     - 4
     - identification

Every mutant was caught. The two write-meets-cut mutants fail only in the attempts at the cut's cycle, which is the case
the sweep was built for.

Sign-off bench, coverage and mutants
------------------------------------

.. code-block:: text

   signoff run signoff/pme_top_eco.toml --only bench,coverage,mutants --out <own folder>
   PASS  bench        17 of 17 items passed, 76 s
   PASS  coverage     3 of 3 items passed, 87 s
   PASS  mutants      2 of 2 items passed, 451 s
   coverage lines pass 99.854 % (at least 90), 1368 of 1370 covered
   coverage branches pass 98.099 % (at least 90), 671 of 684 covered
   mutants all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   mutants control pass 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The three survivors lie outside the change (a reset value in the hit queue, a memory address bit of a pool and a walker's
read-valid term). Of the new lines, only the saturation of ``WALKS_CUT`` at 65,535 stays unreached, as in release 1.0.

IDCODE on the netlists
----------------------

``scripts/check_test_netlist.py`` takes ``--revision`` (1 or 2, default 2) and expects the ``IDCODE`` that the
Revisions table of the interface gives for it. It fails when the TAP table's ``IDCODE`` is not the newest revision's in
that table, when the revision has no row, or when the table's columns are not revision, release, ``ID`` and ``IDCODE``
(each seen on an edited copy of the interface). On the release 1.0 netlists (``build/pme_part/final.v`` and
``build/pme_top/final.v``):

.. code-block:: text

   --revision 1: PASS check-test-netlist pme_top idcode: instruction 0001, expected 1504d001 from the specification: read 1504d001, and the same through Pause-DR
                 exit 0, all seven items pass
   --revision 2: FAIL check-test-netlist pme_top idcode: instruction 0001, expected 2504d001 from the specification: 1 checks failed
                   [2093.629 ns] ERROR: IDCODE 1504d001, expected 2504d001 from the specification
                 exit 1, the other six items pass

The make target still calls the script without the option, so it checks revision 2; a 1.0 netlist needs
``--revision 1``.

Not run
-------

The partition's 1.1 configuration (``signoff/pme_part_eco.toml``) was not run; its plusarg list has the same change. The
revision test was not run on 1.1 netlists (sign-off's gatesim), because no 1.1 netlist has been built yet. The
same-cycle case rests on reads and writes of ``WALKS_CUT`` reaching the engine in the same core cycle, which the
specification does not state.
