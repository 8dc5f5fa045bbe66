Run eco-1.4: the register port's read data held through a cut acknowledge
=========================================================================

Working build of commit 263e14d on the layouts of release 1.3 as the committed files rebuild them, with the functional
ECO of ``make function-top-1.4`` on the top, and the whole sign-off runs signoff-part-1.4 (commit 11d99fe) and
signoff-top-1.4 (commit fd18e31).

Fault and mend
--------------

Simulation of release 1.3 at the ports of ``pme_top`` showed that a core reset or the BIST hold that begins within the
cycle of ``reg_ack`` leaves ``reg_rdata`` changed without an acknowledge that the host sees. The port side's read data
register (``u_reg_bridge.rdata_q``) took the answer at the edge at which ``reg_ack`` rose, and the copy of the core reset
ended ``reg_ack`` before the next edge. Release 1.3 had narrowed the interface specification and the bench's rule to
excuse this case.

The mend is ``eco/1.4/rtl.patch``, applied by ``make eco-sources-1.4`` after the 1.3 patches. ``rdata_q`` takes the answer at
the end of a ``reg_ack`` cycle, and ``reg_rdata`` is read from the core side's answer register (``answer_q``) while
``reg_ack`` is high. ``answer_q`` is loaded at the core edge at which the acknowledge level rises and holds until the next
request, and the port side sees that level only through its two-flop synchronizer, so the value is at least two
``reg_clk`` cycles old when ``reg_ack`` selects it. An acknowledge that the reset cuts leaves ``rdata_q`` as it was, and
``reg_rdata`` returns to it. No register is added, so the scan chains and the clock tree stay as in release 1.3.

``eco/1.4/bench.patch`` restores the whole ``reg_rdata`` rule (at every ``reg_clk`` edge with ``reg_ack`` low,
``reg_rdata`` holds its value from the last edge with ``reg_ack`` high) and adds the test ``ack_cut``. It starts a core
reset and, apart, the BIST hold at 26 points 250 ps apart around the rise of ``reg_ack``, each after an access whose
answer differs from the new one (a read of ``SCRATCH`` then a write, and a write then a read of ``ID``). It checks the rule
at every edge, that a cut acknowledge is not taken and the access is carried out after the reset with the right answer,
and that ``SCRATCH`` holds what was written. It fails if no start lands inside a ``reg_ack`` cycle. The test shares the
run ``+test=resets,access_resets,access_bist,ack_cut``, since sign-off allows twelve bench runs.

.. code-block:: text

   1.3 RTL   ack_cut seed 1: 160 checks fail, every start inside the cycle of reg_ack, e.g.
             ERROR: reg_rdata changed from 00000000 to 504d4502 without reg_ack
             ERROR: write of SCRATCH, core reset aimed at 0.120 ns from the rise of reg_ack: reg_rdata 00000000 with
               reg_ack low, last answer 3bbadbd0
   1.4 RTL   ack_cut seeds 1, 2, 3: pass; 40, 40, 40 reset starts and 40, 40, 41 hold starts inside the cycle, of 52
             each; the twelve older runs pass
   check     the sweep moved 14 ns early: all 104 starts land before reg_ack, and the test fails with
             "no core reset began inside the cycle of reg_ack"

These runs used a scratch simulation of the patched trees. Under the simulator that sign-off uses, the run
``+test=resets,access_resets,access_bist,ack_cut`` of the 1.4 bench on the 1.3 RTL (``signoff run ... --only bench`` on a
scratch copy of the configuration) fails with 174 checks, the first in ``access_resets`` from the restored rule
(``reg_rdata changed from 00000000 to bb1e59a6 without reg_ack``); on the 1.4 RTL sign-off's bench passes all twelve runs
of ``designs/pme_top_1.4.json`` (below).

The ECO
-------

The top's ECO compares the synthesis of the 1.4 RTL with that of the 1.3 RTL and builds the changed cones into the routed
1.3 top. The 1.3 layout keeps a clock gate on ``rdata_q`` that the 1.3 synthesis no longer has, so four things were added
to the stage (commit 263e14d):

- A register whose layout gate differs from the released synthesis is compared by its next state, and its gate may take
  a new enable of the changed netlist when narrowing the old one cannot give the changed next state. The six gates of
  ``rdata_q`` take the acknowledge in place of the answer strobe; the data pins stay on ``answer_q``.
- A changed cone of up to four leaves that the layout already has can be taken by one cell of ``FUNCTION_REMAP_CELLS``,
  proved by the solver. Synthesis drew each select as an OA222, an inverter and a shared inverter; the stage takes one
  AOI22 over the acknowledge, its complement and the two registers' inverted outputs.
- A changed output port keeps its whole chain of buffers (``FUNCTION_PORT_CHAINS``), and the new function enters at the
  chain's head. Without it the chains went with the old cones and the repair put 45 buffers back.
- A new cell that drives an endpoint in place of a removed cell starts where that cell stood (``PIN_REACH_TAKEOVER``), so
  its pins lie where the removed wires left room.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
   * - Endpoints compared, changed
     - 7,987, 38 (six clock gates of ``rdata_q``, 32 ports ``reg_rdata``)
   * - Patch cells
     - 32 AOI22, 2 INV
   * - On spares
     - the 2 inverters (``spare_t03_inv_0`` and ``spare_t02_inv_1``, 6.7 and 27.3 um away)
   * - Cells added, removed
     - 32 and 3 repair buffers, 34 (the 32 inverters at the chains' heads, the 1.3 AND of the gates' enable and its
       buffer)
   * - Nets routed again
     - 104, and 5 in the repair; no held net released
   * - Setup, hold in the flow (SS, FF)
     - +37.7 ps, +9.0 ps, before and after the repair
   * - Repair
     - 3 buffers for 68 pins over their slew limit (the acknowledge's two inverters with 32 and 6 loads)
   * - Proof against the changed RTL's synthesis
     - equal but for the four scan outputs (``make function-top-1.4``)

Tried and left, each on the same patch function:

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells
     - Result
   * - Synthesis's cells (OA222 and inverter a bit), started at the middle of their pins
     - 65 added, 125 removed
     - the route did not close in 8 tries: 45 violations beside ``ack_q``, pins of abutted OA222 cells with no way in
       among the held wires
   * - The same, each new cell legalized with 8 free sites on either side
     - 65, 125
     - not closed in 8 tries (152, then 76 violations)
   * - One AOI22 a bit
     - 34, 125
     - routed in 9 tries; +37.7 ps and +9.0 ps, but the repair added 45 buffers to the 90 um port wires whose chains
       had gone, 79 cells against the frozen bound of 72
   * - One AOI22 a bit on the kept chains, started at the middle of their pins
     - 34, 34
     - not closed in 12 tries, nor with moves of 4 um in place of 2: the selects start among the bridge's flops
   * - Spare kinds alone (five two-input gates and an inverter a bit), with and without the kept chains
     - 193, 125 and 193, 34
     - routed in 2 tries and +37.7 ps without the chains; with them 3 violations were left at the third try. Six cells
       a bit for a multiplexer, not taken
   * - One AOI22 a bit on the kept chains, started at the removed inverters' places
     - 34, 34
     - routed in 3 tries, 3 repair buffers: taken

The first four trials and the padding ran on states of the flow before commit 263e14d that were not committed (the
padding was taken out again); the spare-kind trials ran on the committed stage in scratch builds, with
``FUNCTION_SPARE_KINDS=1 FUNCTION_REMAP_CELLS=`` on the command line of ``make LEVEL=pme_top ... function``.

.. image:: eco-1.4.png
   :width: 400
   :alt: the top's cells added (red) and removed (blue) by release 1.4, beside the register bridge

``make LEVEL=pme_top BUILD=build/eco-1.4 FUNCTION_START=build/eco/pme_top FUNCTION_RELEASE=1.4 RTL_FILES=... function-picture``
draws the region of the change: 35 added and 34 removed cells in 62.1 x 42.4 um, beside the register bridge above the
southern banks.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pme_part_1.4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.035532 hold_slack_ns=0.012292 power_mw=36.836 synth_cells=37381

   SIGNOFF PASS pme_top_1.4: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.038231 hold_slack_ns=0.009055 power_mw=209.15 synth_cells=23215 exceptions=14
   frozen: cells_added=35 (bound 72) cells_removed=34 (34) cells_moved=0 cells_resized=0 nets_rerouted=141 (212)

Both ran with ``--record`` and wrote the ``pme_part_1.4`` and ``pme_top_1.4`` rows of ``runs/signoff.csv``. The partition is
release 1.3's, judged with the release 1.4 bench, so its figures are those of signoff-part-1.3. The first top run on
commit 11d99fe (``--only``) failed its slack check, since the modes still read the 1.3 constraints (``runs/release-1.4.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 1.3
     - Top 1.4
   * - Setup, hold (ps)
     - +38.2, +9.1
     - +38.2, +9.1
   * - Power (mW), static drop
     - 209.15, 1.08%
     - 209.15, 1.08%
   * - Cells after synthesis
     - 23,266
     - 23,215
   * - Coverage of lines and branches
     - 99.71%, 97.81%
     - 99.71%, 97.82%
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Exceptions
     - 13
     - 14 (the core clock to ``reg_rdata``)

CI (``.ci/run`` with an empty ``HOME``) on a clone of commit fd18e31 passed 9 of 9 steps, the release 1.4 sources' bench
among them, in 909 s while the top's sign-off run shared the machine.

Own checks
----------

``make own-checks`` ran in run release-1.4-2, whose clean build equals this working build byte for byte, and every check
passed: flat setup +35.2 ps at SS and hold +9.0 ps at FF with the 1.4 top constraints, the clock insertion and skew of
release 1.2, two spares used at the top and in each partition, scan, gating, SLVT, the TAP and BIST netlists, the
four-state resets and idle enables on the 1.4 RTL, power and drop (``runs/release-1.4-2.rst``).

Not done and weaknesses
-----------------------

- The stage built the acknowledge's complement twice, once for the six gates and once for the 32 selects, so two spare
  inverters carry the same function. It splits the 38 loads, and was left as it is.
- The bench's BIST-hold starts fall on about six places in the cycle of ``reg_ack``, since the hold begins on a core clock
  edge, and an acknowledge taken just before ``s_axis_tready`` falls would be counted as after the hold (integration
  notes, open items).
- The walker's unit bench under the four-state simulator and the mutant survivors (3 of 30 and 1 of 20 control at the
  top, 3 and 1 in the partition) stay listed misses, as in release 1.3.
