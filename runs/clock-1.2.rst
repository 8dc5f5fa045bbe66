clock-1.2: the partition's clock tree of the release 1.2 base
=============================================================

On the first 1.2 base (working build of commit 58a1609, run release-1.2-2 of commit 521eca3) a partition's mean clock
arrival was 269.1 ps at SS, over the plan's share of 260 ps, where releases 1.0 and 1.1 had 252.5 and 253.2 ps with the
same tree settings. This record gives the cause, the trees that were tried on that base's placement, and the base laid
out again with leaf clusters of up to 60 um (commit d87f4b0): working build of commit ef41e8a, signed off by the whole
runs signoff-part-1.2-tree and signoff-top-1.2-tree (``signoff run signoff/LEVEL.toml --record``, recorded in
``runs/signoff.csv``). Timing and power rest on the kit's typical-only SRAM views, so they are estimates.

Cause
-----

``make clock-arrivals-part`` (``scripts/clock_arrivals.tcl``) reads the flow timer's clock arrivals at every register
and below every clock gate. Its arrivals are late and derated at SS, so they read about 1.08 times sign-off's mean
arrival; they compare trees and are no sign-off figure. On the first base:

- 7,103 of the 8,292 registers sit behind 1,273 clock gates from synthesis, 5.6 registers each, and 1,187 of those gates
  sit behind the 14 gates of the RTL. Each synthesis gate adds its own delay below the tree, about 35 to 41 ps at SS.
- The tree builder balances every branch to its deepest one. The deepest are a head engine's: its RTL gate's 128 to 144
  registers and 142 to 145 synthesis gates spread over up to 111 x 105 um, four buffer levels below the gate, and the
  gate's input is the earliest of the 14 (107.4 ps at the tree stage, where the pool gates, whose registers lie within
  40 x 28 um, are padded to 172 to 181 ps).
- With leaf clusters of at most 40 um (``CTS_CLUSTER_DIAMETER``) the tree was 8 to 10 levels deep from the pin
  (CTS-0102), and the builder's own report gave 269.0 to 305.0 ps with 36.0 ps of skew. Release 1.0's tree, on a
  placement without spares, had 259.1 to 308.9 ps and 49.8 ps: the latest registers as late as now, and the early ones
  earlier.

Trees tried
-----------

Each was built at the tree stage from the same placement, with its setting on make's command line and every other
setting that of the first base, at 4 threads (the flow's 8 gave the same trees: the 60 um layouts of both levels came
out byte for byte the same at 4 and at 8 threads); the arrivals are ``make clock-arrivals-part`` at the tree stage.

.. list-table:: Trees on the first base's placement (tree stage, wires estimated; ps)
   :header-rows: 1

   * - Setting
     - Levels from the pin
     - Builder's latency and skew (CTS-0901)
     - Mean arrival
     - Earliest, latest register
     - Worst setup before repair
   * - first base: clusters up to 40 um
     - 8 to 10
     - 269.0 to 305.0, 36.0
     - 306.1
     - 280.4, 329.4
     - -27.1
   * - ``CTS_MAX_SKEW`` 58, the builder's own hint (CTS-0911)
     - 8 to 10
     - the same tree
     - 306.1
     - 280.4, 329.4
     - -27.1
   * - ``CTS_CLUSTER_SIZE`` 48
     - 8 to 10
     - the same tree
     - 306.1
     - 280.4, 329.4
     - -27.1
   * - gates ICGx5 on the clock, ICGx3 behind a gate
     - 7 to 10
     - 268.6 to 321.3, 52.7
     - not read
     - not read
     - -51.8
   * - clusters up to 50 um
     - 7 to 10
     - 271.7 to 308.2, 36.5
     - 308.3
     - 284.2, 330.2
     - -26.0
   * - clusters up to 60 um
     - 6 to 9
     - 252.0 to 294.5, 42.5
     - 284.4
     - 261.4, 311.1
     - -31.3
   * - clusters up to 70 um
     - 8 to 10
     - 268.9 to 306.3, 37.4
     - 302.4
     - 282.9, 327.2
     - -29.0
   * - clusters up to 80 um
     - 7 to 9
     - 283.9 to 321.2, 37.3
     - 319.6
     - 289.6, 338.8
     - -28.7

A larger skew limit changed nothing, since the builder puts no skew on purpose where hold at a clock gate or a port is
not checked (CTS-0925). A cluster size of 48 gave the same tree as 32. Stronger gates gave a later and wider tree. Of
the diameters, only 60 um gave an earlier tree, and the tree does not follow the diameter smoothly. With 60 um the 14
RTL gates' inputs came 11 to 50 ps earlier (the head engines' at 86.8 to 117.8 ps), with three or four levels below the
head engines' gates as before.

Routed on the same base (flow timer, extracted wires), 40 um gave a mean of 291.6 ps and 60 um 266.8 ps; sign-off's
``clocks`` check alone (``--only clocks``) read 245.6 ps on the second. The partition's settings take 60 um (commit
d87f4b0).

The base laid out again
-----------------------

The partition keeps the first base's synthesis, placement and spares, and differs from the tree on. The top, whose
synthesis reads the partition's timing views, was laid out again from synthesis, so its placement and its spares differ
too.

.. code-block:: text

   SIGNOFF PASS pme_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off's figures, first base (run release-1.2-2) against the new tree (signoff-part-1.2-tree, signoff-top-1.2-tree)
   :header-rows: 1

   * - Figure
     - Level
     - First base
     - New tree
   * - Setup, ``func`` SS (ps)
     - ``pme_part``
     - +36.0
     - +35.7
   * - Setup, ``func`` TT (ps)
     - ``pme_part``
     - +148.0
     - +143.4
   * - Setup, ``func`` FF (ps)
     - ``pme_part``
     - +191.5
     - +187.1
   * - Hold, ``func`` SS (ps)
     - ``pme_part``
     - +34.5
     - +24.3
   * - Hold, ``func`` TT (ps)
     - ``pme_part``
     - +21.3
     - +20.6
   * - Hold, ``func`` FF (ps)
     - ``pme_part``
     - +12.1
     - +12.3
   * - Clock latency, mean register arrival at SS (ps)
     - ``pme_part``
     - 269.1
     - 245.6
   * - Clock skew (ps)
     - ``pme_part``
     - 43.6
     - 42.9
   * - Port skew (ps)
     - ``pme_part``
     - 20.1
     - 21.1
   * - Clock slew at registers, TT (ps)
     - ``pme_part``
     - 36.4
     - 37.1
   * - Cells after synthesis
     - ``pme_part``
     - 37,361
     - 37,361
   * - Placed standard cells, spares in
     - ``pme_part``
     - 45,501
     - 45,611
   * - Cell area (um2)
     - ``pme_part``
     - 7,022
     - 7,026
   * - Utilization (%)
     - ``pme_part``
     - 55.72
     - 55.73
   * - Wire length (um)
     - ``pme_part``
     - 376,780
     - 377,197
   * - Power at SS (mW)
     - ``pme_part``
     - 36.87
     - 36.84
   * - Clock network power (mW)
     - ``pme_part``
     - 2.60
     - 2.53
   * - Leakage (mW)
     - ``pme_part``
     - 1.81
     - 1.83
   * - Worst static drop (% of 0.63 V)
     - ``pme_part``
     - 0.189
     - 0.189
   * - Setup, ``func`` SS (ps)
     - ``pme_top``
     - +45.1
     - +38.2
   * - Setup, ``func`` TT (ps)
     - ``pme_top``
     - +194.6
     - +203.6
   * - Setup, ``func`` FF (ps)
     - ``pme_top``
     - +243.7
     - +247.5
   * - Hold, ``func`` SS (ps)
     - ``pme_top``
     - +14.7
     - +30.5
   * - Hold, ``func`` TT (ps)
     - ``pme_top``
     - +13.0
     - +19.1
   * - Hold, ``func`` FF (ps)
     - ``pme_top``
     - +11.9
     - +9.1
   * - Clock latency, mean register arrival at SS (ps)
     - ``pme_top``
     - 467.3
     - 442.8
   * - Clock skew (ps)
     - ``pme_top``
     - 41.2
     - 52.5
   * - Port skew (ps)
     - ``pme_top``
     - 19.8
     - 28.9
   * - Clock slew at registers, TT (ps)
     - ``pme_top``
     - 39.1
     - 39.2
   * - Cells after synthesis
     - ``pme_top``
     - 23,304
     - 23,212
   * - Placed standard cells, spares in
     - ``pme_top``
     - 40,198
     - 39,721
   * - Cell area (um2)
     - ``pme_top``
     - 4,809
     - 4,771
   * - Utilization (%)
     - ``pme_top``
     - 73.97
     - 73.95
   * - Wire length (um)
     - ``pme_top``
     - 1,084,784
     - 1,076,844
   * - Power at SS (mW)
     - ``pme_top``
     - 209.50
     - 209.15
   * - Clock network power (mW)
     - ``pme_top``
     - 1.77
     - 1.49
   * - Leakage (mW)
     - ``pme_top``
     - 1.75
     - 1.79
   * - Worst static drop (% of 0.63 V)
     - ``pme_top``
     - 1.086
     - 1.084

A partition's mean arrival is 245.6 ps, 14.4 ps inside the plan's 260 ps share. Setup at SS stays over the 25 ps that
release 1.2 asks at both levels (+35.7 and +38.2 ps) and hold at FF over 5 ps (+12.3 and +9.1 ps). The top's setup fell
by 6.9 ps and its hold at FF by 2.8 ps: its synthesis read the partition's new timing views and gave 92 cells fewer, and
its placement, tree and repair came out differently from there. The top's own tree builder reported 222.7 to 262.7 ps
with 40.1 ps of skew (212.6 to 250.0 ps and 37.3 ps before); its mean register arrival is 442.8 ps from ``clk``, 24.5 ps
earlier, since the top's trunk is balanced to the middle of the partitions' range in their timing views.

The top's spare stage covered the new placement's 3,367 registers with 22 groups (484 cells, 1.22% of 39,721 placed
cells) where the first base had 24 (528 cells): the stage places as many groups as its cover needs, and no register is
out of reach. The partition's placement, and so its 38 groups and 836 cells, did not change.

Own checks on the new build
---------------------------

``make check-targets``, ``check-test-netlist``, ``check-spares``, ``check-flat-timing``, ``check-power`` and
``check-ir`` on the working build of commit ef41e8a, before its release run:

.. code-block:: text

   PASS check-slvt pme_part: SLVT 12.6% of 45,611 placed standard cells with 836 spares, 12.8% of 44,775 without them (limit 32%; RVT 35,223, LVT 4,652, SLVT 5,736) from build/pme_part/final.def
   PASS check-slvt pme_top: SLVT 13.5% of 39,721 placed standard cells with 484 spares, 13.7% of 39,237 without them (limit 32%; RVT 28,280, LVT 6,077, SLVT 5,364) from build/pme_top/final.def
   PASS check-gating pme_part: 99.3% of 8,292 flops behind clock gates (limit 90%; ungated: 58 from port (bist_done$_DFF_P_); 76 spare flops apart) from build/pme_part/final.v
   PASS check-gating pme_top: 98.6% of 3,367 flops behind clock gates (limit 90%; ungated: 47 from port (bist_rst_q$_DFF_P_); 44 spare flops apart) from build/pme_top/final.v
   PASS check-reset4 pme_top: outputs known after trst_n, reg_rst_n and rst_n, after each again alone and in traffic (16916 samples, 0 unknown, 0 other errors; 326 of 326 records right and known) from rtl, revision 2
   PASS check-scan pme_part: 8 of 8 chains give the pattern back after their length (1,036 to 1,037 flops); 76 spare flops outside the chains (spare_p00_dff_0 to spare_p37_dff_1) from build/pme_part/final.v
   PASS check-scan pme_top: 36 of 36 chains give the pattern back after their length (86 to 1,076 flops); 44 spare flops outside the chains (spare_t00_dff_0 to spare_t21_dff_1) from build/pme_top/final.v
   PASS check-idle-enables pme_top: 0 enables of 44 macros in 2000 idle cycles after the last of 174 records (5712 in traffic) from rtl
   PASS check-test-netlist pme_part bist-pass: one run over 9 macros: March C- once at each, bist_done 2564 cycles after the start, bist_fail 0
   PASS check-test-netlist pme_part bist-faults: 9 runs with one faulty macro each, then one without: bist_fail 1 after each faulty run and 0 after the last
   PASS check-test-netlist pme_top tap-reset: trst_n, then five tms-high clocks from BYPASS: each selects the 32-bit IDCODE register, and tdo is 0 outside the shift states
   PASS check-test-netlist pme_top idcode: instruction 0001, expected 2504d001 from the specification: read 2504d001, and the same through Pause-DR
   PASS check-test-netlist pme_top bypass: instruction 1111 and the unused 0101: each captures 0 and gives tdi back on tdo one tck later
   PASS check-test-netlist pme_top bist-pass: one run over 44 macros through the TAP: March C- once at each, MBIST_STATUS 01, STATUS read back; 3092 core cycles, request to release
   PASS check-test-netlist pme_top bist-faults: 44 runs with one faulty macro each, then one without: MBIST_STATUS 11 after each faulty run and 01 after the last; 139109 core cycles
   PASS check-spares pme_part: 38 of 38 groups, 836 cells of 836, largest distance 28.6 um (tiehi; limit 35), hot 21.5 um (and2; limit 25), tie fanout 10 (limit 10) from build/pme_part/final.def
   PASS check-spares pme_top: 22 of 22 groups, 484 cells of 484, largest distance 38.7 um (tiehi; limit 45), hot 20.4 um (tiehi; limit 30), tie fanout 10 (limit 10) from build/pme_top/final.def
   PASS check-flat-timing SS: flat setup WNS +35.2 ps (TNS 0.0), hold WNS +30.4 ps (TNS 0.0), clock insertion 426.4 to 503.1 ps over 36,441 core_clk sinks, skew 76.7 ps (limits 595 and 100 ps)
   PASS check-flat-timing FF: flat setup WNS +228.5 ps (TNS 0.0), hold WNS +9.0 ps (TNS 0.0), clock insertion 290.4 to 341.8 ps over 36,441 core_clk sinks, skew 51.4 ps (limits 595 and 100 ps)
   PASS check-power pme_top: estimate at SS: full load 192.1 mW (49.3 cells, 142.8 macros at their stated power), idle cells 8.3 mW = 4.3% (limit 15%; 16.8% of the full-load cells), quarter rate 48.4 mW = 25.2% (limit 40%); 4.8% of pins annotated
   PASS check-ir: estimate at SS, static drop at 1.25 times full-load power, scaled from the full-load result: VDD 1.335% (partition 0.401, top 0.935), VSS 1.403% (partition 0.444, top 0.958) of 0.63 V (limit 3%, full-load shares 0.4% partition and 2% top)

``make check-floorplan`` on the same build found no fault (partition utilization 53.9% placed, channels 11.976 um west
and east, chains of 1,036 to 1,037 flops in a partition and 86 to 1,076 at the top).

Flat timing puts the insertion at 426.4 to 503.1 ps at SS (limit 560 ps with the reserve, 595 ps without) with 76.7 ps
of skew (limit 100 ps), against 457.5 to 556.0 ps and 98.5 ps on the first base; the latest sink is now bank 5's clock
pin. The own drop check's partition share rose from 0.281% to 0.321% of VDD and from 0.268% to 0.356% of VSS at full
load, under the 0.4% share; the check takes the activity of the busiest copy in the full-load window, now ``u_part2``
where it was ``u_part1``.
