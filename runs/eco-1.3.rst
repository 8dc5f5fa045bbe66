Run eco-1.3: three faults mended on the layouts of release 1.2
===============================================================

Working build of commit bb0802e (the 1.2 layouts built again from the committed files, byte for byte those of run
release-1.2-3), with the functional ECO of ``make function-top`` on both levels, and the whole sign-off runs
signoff-part-1.3 and signoff-top-1.3 with ``--record``.

Faults and mends
----------------

Simulation at the ports of ``pme_top`` showed three faults of the frozen revision-2 RTL against the interface
specification. The mends are ``eco/rtl.patch``, applied by ``make eco-sources`` to a copy of ``rtl/``.

- A register access that met a core reset was acknowledged from before it. The core reset clears the core side's
  acknowledge level, but the port side's synchronizer still carried the 1, so ``reg_ack`` rose inside the reset and the
  held request was never carried out after it. A write done before the reset was lost, and a read returned the value from
  before it. The BIST hold, which resets the core side through the same flop, did the same. The port side now keeps a copy
  of the core side's reset (``u_core_reg_reset_sync``, asserted by ``rst_n`` or by ``rst_q`` and released through two
  ``reg_clk`` stages), takes no acknowledge while it is asserted, and holds ``reg_ack`` low.
- A core reset during a BIST run cleared the BIST select (``pme_mbist.bist_en_q``) for two cycles while the request stood,
  so the stream input, the partitions and the bridge's core side left reset and ``s_axis_tready`` took beats that were
  then lost. The select now follows the synchronized request through a core reset.
- The walker counted the visits that do not advance ``p`` from 0 and compared the count with 63, so a walk ended at its
  64th such visit. The count now numbers them from 1. The compare stays, so the partition change is the count's reset
  value in bit 0 only.

The tests are in ``eco/bench.patch``. Each of ``access_resets`` (120 accesses met by a core reset at random points),
``access_bist`` (40 met by the BIST hold), ``bist_hold`` (a core reset during the hold, and a request set while ``rst_n`` is
low) and ``walk_visits`` (chains of 62, 63 and 64 such visits, a reporting loop, and a walk waiting for the next chunk)
fails on the 1.2 RTL and passes on the patched copy. New port rules check that ``reg_ack`` is never high while ``rst_n`` is
low and that ``s_axis_tready`` and ``m_match_valid`` stay low while a BIST request holds the core. They share the twelve
bench runs with the older tests (``+test=resets,access_resets,access_bist``, ``+test=bist,bist_hold``,
``+test=nodes,walk_visits``).

.. code-block:: text

   1.2 RTL   access_resets: 26 acknowledges during the reset, 6 stale reads, 6 lost writes
             access_bist: read of SCRATCH acknowledged 10.304 ns after s_axis_tready fell at the BIST hold
             bist_hold: s_axis_tready 1 and m_match_valid 0 while the BIST request holds the core in reset
             walk_visits: match record offset 1 rule 0000e003 not expected
   1.3 RTL   BENCH PASS, 17 of 17; access resets: acknowledges ended by the reset 12 for reads and 7 for writes,
             all counted after it

A core reset or the BIST hold that begins within the cycle of ``reg_ack`` now ends it at once, after ``reg_rdata`` has
taken the answer. The interface specification (Register port) states it, and the rule that ``reg_rdata`` changes only with
``reg_ack`` excuses exactly that case: on the patched RTL before the rule was narrowed it failed 14 times, all such cuts,
and trials with ``reg_rdata`` changing a cycle late or again after a cut failed it.

The ECO
-------

The ECO stage of release 1.1 compares the released and the changed synthesis endpoint by endpoint and builds the changed
cones into the routed layout on its own nets wherever one carries the same function. Four things were added for this
change: a patch cell goes onto the nearest free spare of its kind within the plan's reach when every register keeps a free
spare of that kind within reach; registers that only the changed RTL has are built under their synthesis names on a leaf
clock net behind the same gates; registers that the changed synthesis loads through their data pin, where the layout gates
their clock, keep the layout's gate with its enable narrowed by one AND gate that the solver proves; and compound gates can
be built of the spare kinds (``FUNCTION_SPARE_KINDS``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Endpoints compared, changed
     - 10,558, 2 (``laps[0]`` of both walkers)
     - 7,987, 10 (six clock gates of ``rdata_q``, ``reg_ack``, ``ack_q``, ``req_level_q``, ``bist_en_q``)
   * - Patch cells
     - 2 INV, 2 OR3
     - 9 AND2, 1 AND2 joining the gates' enable, 9 OR2, 4 INV, 1 TIEHI, 2 DFFASRHQN (the synchronizer's stages)
   * - On spares
     - the 2 inverters (``spare_p13_inv_0`` and ``_1``, 9.3 and 9.4 um away)
     - none: 58 spares passed over, since each would have left registers beyond the reach
   * - Cells added, removed
     - 2, 2
     - 26 and 6 repair buffers, 8
   * - Nets routed again
     - 13
     - 43, and 8 in the repair; 3 held nets released
   * - Setup, hold in the flow (SS, FF)
     - +35.0 ps, +12.3 ps
     - +10.0 ps after the patch, +37.7 ps after the repair; +9.0 ps
   * - Repair
     - none needed
     - 4 buffers for setup, 2 for three patch pins over their slew limit
   * - Proof against the changed RTL's synthesis
     - equal (``make function-part``)
     - equal (``make function-top``)

Tried and left:

- The first partition change compared the count with 62. Synthesis then drew the walker's cones anew, 28 endpoints
  changed, and the patch of 85 cells missed setup by 272 ps after repair. Numbering from 1 changes only ``laps[0]``.
- The partition change built of spare kinds alone (``FUNCTION_METAL_ONLY = 1``) put both OR3 cells on four OR2 spares up to
  19 um away. Setup was -14.7 ps with no repair allowed, and likely registers were left 28.6 um from a free OR2 (limit
  25 um), so the partition adds the two OR3 cells.
- The changed top synthesis does not gate ``rdata_q``, because its enable now reads a flop with an asynchronous clear. The
  stage first stopped on it; then it built 32 AO32 cells for the data pins, which found no pin access among the held wires
  beside the register bridge. The narrowed gate enable needs one AND gate.
- Compound top gates added as cells (OA222, OA211, OR3) found no pin access either. Built of spare kinds they route. An
  OA222 taken from the library's sum-of-products function made 23 gates; its read-once form makes 5.
- Spares taken at the top without the reach rule left 245 registers beyond 45 um of a free AND2 (108.6 um at worst).
- The patch taps ``rst_n`` and ``rst_q`` near their roots, which slowed ``rst_n`` to ``m_match_valid`` to +10.0 ps; the
  top's patch repair keeps 25 ps of setup and buffered them (+37.7 ps).
- The first whole top run failed sign-off's electrical check: the new synchronizer's second stage drove three patch pins
  at 0.342 ns against the 0.32 ns slew limit. The patch repair now also mends slew (commit bb0802e), with two buffers.
- New paths needed constraints: ``rst_n`` now reaches ``reg_clk`` flops and ``reg_ack``, and ``rst_q`` reaches ``reg_ack``,
  through the copy's clear (``constraints/pme_top_eco.sdc``, one register-clock period each, as ``reg_rst_n`` is). With
  the 1.2 constraints the flat check read -2037 ps on ``rst_n`` to ``reg_ack``. Sign-off's crossings check asked for the
  register port flops that see the copy's clear, and its ``clock_tree`` keep for the two new sinks of the ``reg_clk`` tree;
  both are listed with their reasons.

.. image:: eco-1.3.png
   :width: 400
   :alt: the top's cells added (red) and removed (blue) by release 1.3, beside the register bridge and the stream input

``make LEVEL=pme_top BUILD=build/eco FUNCTION_START=build/pme_top function-picture`` draws the region of the top's change:
30 added and 8 removed cells in 107.9 x 161.2 um, most of them in the column beside the southwestern partition where the
register bridge, the resets and the stream input sit.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pme_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.035532 hold_slack_ns=0.012292 power_mw=36.836 synth_cells=37381

   SIGNOFF PASS pme_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.038231 hold_slack_ns=0.009055 power_mw=209.15 synth_cells=23266 exceptions=13

Both ran with ``--record`` and renewed the ``pme_part_eco`` and ``pme_top_eco`` rows of ``runs/signoff.csv``. The top's
``frozen`` check passed its seven items. The figures against release 1.2's (signoff-part-1.2-tree,
signoff-top-1.2-tree):

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.2
     - Partition 1.3
     - Top 1.2
     - Top 1.3
   * - Setup, hold (ps)
     - +35.7, +12.3
     - +35.5, +12.3
     - +38.2, +9.1
     - +38.2, +9.1
   * - Power (mW), static drop
     - 36.84, 0.19%
     - 36.84, 0.19%
     - 209.15, 1.08%
     - 209.15, 1.08%
   * - Cells after synthesis
     - 37,361
     - 37,381
     - 23,212
     - 23,266
   * - Coverage of lines and branches
     - 100%, 99.55%
     - 100%, 99.55%
     - 99.85%, 98.10%
     - 99.71%, 97.81%

Own checks
----------

``make own-checks`` on the final 1.3 layouts and netlists, with the patched RTL for the four-state reset and idle checks and
the 1.3 top constraints for flat timing:

.. code-block:: text

   PASS check-slvt pme_part: SLVT 12.6% of 45,611 placed standard cells with 836 spares, 12.8% of 44,775 without them
     (limit 32%; RVT 35,223, LVT 4,652, SLVT 5,736)
   PASS check-slvt pme_top: SLVT 13.5% of 39,745 placed standard cells with 484 spares, 13.7% of 39,261 without them
     (limit 32%; RVT 28,304, LVT 6,078, SLVT 5,363)
   PASS check-gating pme_part: 99.3% of 8,292 flops behind clock gates (limit 90%; ungated: 58 from port
     (bist_done$_DFF_P_); 76 spare flops apart)
   PASS check-gating pme_top: 98.5% of 3,369 flops behind clock gates (limit 90%; ungated: 49 from port
     (bist_rst_q$_DFF_P_); 44 spare flops apart)
   PASS check-reset4 pme_top: outputs known after trst_n, reg_rst_n and rst_n, after each again alone and in traffic
     (16916 samples, 0 unknown, 0 other errors; 326 of 326 records right and known)
   PASS check-scan pme_part: 8 of 8 chains give the pattern back after their length (1,036 to 1,037 flops); 76 spare
     flops outside the chains (spare_p00_dff_0 to spare_p37_dff_1)
   PASS check-scan pme_top: 36 of 36 chains give the pattern back after their length (86 to 1,076 flops); 44 spare
     flops outside the chains (spare_t00_dff_0 to spare_t21_dff_1)
   PASS check-idle-enables pme_top: 0 enables of 44 macros in 2000 idle cycles after the last of 174 records (5712 in
     traffic)
   PASS check-test-netlist pme_part bist-pass: one run over 9 macros: March C- once at each, bist_done 2564 cycles
     after the start, bist_fail 0
   PASS check-test-netlist pme_part bist-faults: 9 runs with one faulty macro each, then one without: bist_fail 1
     after each faulty run and 0 after the last
   PASS check-test-netlist pme_top tap-reset: trst_n, then five tms-high clocks from BYPASS: each selects the 32-bit
     IDCODE register, and tdo is 0 outside the shift states
   PASS check-test-netlist pme_top idcode: instruction 0001, expected 2504d001 from the specification: read 2504d001,
     and the same through Pause-DR
   PASS check-test-netlist pme_top bypass: instruction 1111 and the unused 0101: each captures 0 and gives tdi back
     on tdo one tck later
   PASS check-test-netlist pme_top bist-pass: one run over 44 macros through the TAP: March C- once at each,
     MBIST_STATUS 01, STATUS read back; 3092 core cycles, request to release
   PASS check-test-netlist pme_top bist-faults: 44 runs with one faulty macro each, then one without: MBIST_STATUS 11
     after each faulty run and 01 after the last; 139109 core cycles
   PASS check-spares pme_part: 38 of 38 groups, 836 cells of 836 (2 used), largest distance 28.6 um (tiehi; limit
     35), hot 21.5 um (and2; limit 25), tie fanout 10 (limit 10)
   PASS check-spares pme_top: 22 of 22 groups, 484 cells of 484 (0 used), largest distance 38.7 um (tiehi; limit 45),
     hot 20.4 um (tiehi; limit 30), tie fanout 10 (limit 10)
   PASS check-flat-timing SS: flat setup WNS +35.2 ps (TNS 0.0), hold WNS +30.4 ps (TNS 0.0), clock insertion 426.4
     to 503.1 ps over 36,441 core_clk sinks, skew 76.7 ps (limits 595 and 100 ps)
   PASS check-flat-timing FF: flat setup WNS +228.3 ps (TNS 0.0), hold WNS +9.0 ps (TNS 0.0), clock insertion 290.4
     to 341.8 ps over 36,441 core_clk sinks, skew 51.4 ps (limits 595 and 100 ps)
   PASS check-power pme_top: estimate at SS: full load 192.1 mW (49.3 cells, 142.8 macros at their stated power),
     idle cells 8.3 mW = 4.3% (limit 15%; 16.8% of the full-load cells), quarter rate 48.4 mW = 25.2% (limit 40%);
     4.8% of pins annotated
   PASS check-ir: estimate at SS, static drop at 1.25 times full-load power, scaled from the full-load result: VDD
     1.335% (partition 0.401, top 0.935), VSS 1.403% (partition 0.444, top 0.958) of 0.63 V (limit 3%, full-load
     shares 0.4% partition and 2% top)

CI (``.ci/run`` with an empty ``HOME``) on a clone of commit b7ad375 passed 9 of 9 steps, the patched sources' bench
among them, in about 16 minutes while a sign-off run shared the machine.

Not done
--------

- The clean release run (``make signoff SIGNOFF_FLAGS="--release -j 14"`` of the release commit on an empty build) has
  not run; the figures above come from the working build.
- The walker's unit bench gained a ``+loops`` mode, which fails on the 1.2 RTL and passes on the patched one under the
  simulator that sign-off uses. Under the four-state simulator the unchanged unit bench already fails on the 1.2 RTL (22
  mismatches at seed 1); this was not looked into and stays a listed miss.
- Three mutants of the draw of 30 survive (4 and 26 in the hit pool, 94 in the walker) and one of the 20 control mutants
  (29); the limits pass, and they stay listed misses.
