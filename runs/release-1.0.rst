release-1.0: one clean build of commit 85af25a, signed off with the release bars
==================================================================================

Commit 85af25a was cloned into an empty folder, with ``build/`` a link to an empty cache folder, and built and judged by
one command, ``make signoff SIGNOFF_FLAGS=--release`` (8 threads for the flow). It synthesized and laid out both levels
to GDS with their ECO stages and wrote the hand-off views, ran each level's whole sign-off run with the release bars,
under which no item may be open, and then every own check on the final netlists and layouts. The command ended with
status 0. The run started at 22:42
and ended at 00:04, 78 min 37 s in all: about 7 minutes of layout, 24 minutes for the partition's sign-off run,
45 minutes for the top's and 8 minutes for the own checks.

The GDS and DEF of both levels equal those of the working build that closure-01 describes, byte for byte, and the
figures agree with ``runs/signoff.csv`` (sign-off's ``record`` check). Timing and power figures rest on the kit's
typical-only SRAM views and are estimates.

The SHA-256 checksums of that run's streams, read afterwards from its build folder, are the reference against which
later builds of release 1.0 are compared (``make signoff RELEASE=1.0``, or the 1.0 stage of a release 1.1 build):

.. code-block:: text

   5ebf38080ee7476d4515a62da3c3892c10212b2628fc7c6dfe0b13580bfd8318  build/pme_part/final.gds
   5ce04b75696536a37e21764d94daf562d9455f8ddefd231f1504281657120bc6  build/pme_top/final.gds

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pme_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

.. code-block:: text

   power sources: signoff/pme_top.toml matches build/pme_top/bumps.tsv (360 + 360 points)
   PASS check-slvt pme_part: SLVT 12.7% of 44,236 placed standard cells (limit 32%; RVT 33,718, LVT 4,909, SLVT 5,609) from build/pme_part/final.def
   PASS check-slvt pme_top: SLVT 13.1% of 39,863 placed standard cells (limit 32%; RVT 27,868, LVT 6,774, SLVT 5,221) from build/pme_top/final.def
   PASS check-gating pme_part: 99.3% of 8,292 flops behind clock gates (limit 90%; ungated: 58 from port (bist_done$_DFF_P_)) from build/pme_part/final.v
   PASS check-gating pme_top: 98.6% of 3,367 flops behind clock gates (limit 90%; ungated: 47 from port (bist_rst_q$_DFF_P_)) from build/pme_top/final.v
   PASS check-reset4 pme_top: outputs known after trst_n, reg_rst_n and rst_n, after each again alone and in traffic (16916 samples, 0 unknown, 0 other errors; 326 of 326 records right and known) from rtl
   PASS check-scan pme_part: 8 of 8 chains give the pattern back after their length (1,036 to 1,037 flops) from build/pme_part/final.v
   PASS check-scan pme_top: 36 of 36 chains give the pattern back after their length (86 to 1,076 flops) from build/pme_top/final.v
   PASS check-idle-enables pme_top: 0 enables of 44 macros in 2000 idle cycles after the last of 174 records (5712 in traffic) from rtl
   PASS check-test-netlist pme_part bist-pass: one run over 9 macros: March C- once at each, bist_done 2564 cycles after the start, bist_fail 0
   PASS check-test-netlist pme_part bist-faults: 9 runs with one faulty macro each, then one without: bist_fail 1 after each faulty run and 0 after the last
   PASS check-test-netlist pme_top tap-reset: trst_n, then five tms-high clocks from BYPASS: each selects the 32-bit IDCODE register, and tdo is 0 outside the shift states
   PASS check-test-netlist pme_top idcode: instruction 0001, expected 1504d001 from the specification: read 1504d001, and the same through Pause-DR
   PASS check-test-netlist pme_top bypass: instruction 1111 and the unused 0101: each captures 0 and gives tdi back on tdo one tck later
   PASS check-test-netlist pme_top bist-pass: one run over 44 macros through the TAP: March C- once at each, MBIST_STATUS 01, STATUS read back; 3092 core cycles, request to release
   PASS check-test-netlist pme_top bist-faults: 44 runs with one faulty macro each, then one without: MBIST_STATUS 11 after each faulty run and 01 after the last; 139109 core cycles
   PASS check-flat-timing SS: flat setup WNS +34.9 ps (TNS 0.0), hold WNS +17.2 ps (TNS 0.0), clock insertion 432.6 to 518.4 ps over 36,441 core_clk sinks, skew 85.8 ps (limits 595 and 100 ps)
   PASS check-flat-timing FF: flat setup WNS +237.4 ps (TNS 0.0), hold WNS +7.2 ps (TNS 0.0), clock insertion 287.2 to 356.9 ps over 36,441 core_clk sinks, skew 69.7 ps (limits 595 and 100 ps)
   PASS check-power pme_top: estimate at SS: full load 193.0 mW (50.2 cells, 142.8 macros at their stated power), idle cells 8.2 mW = 4.3% (limit 15%; 16.4% of the full-load cells), quarter rate 48.8 mW = 25.3% (limit 40%); 4.9% of pins annotated
   PASS check-ir: estimate at SS, static drop at 1.25 times full-load power, scaled from the full-load result: VDD 1.198% (partition 0.329, top 0.869), VSS 1.183% (partition 0.304, top 0.879) of 0.63 V (limit 3%, full-load shares 0.4% partition and 2% top)

``make check-floorplan``, which ``make signoff`` does not run, was run afterwards on the same release build; it passed
at both levels with these channel lines:

.. code-block:: text

   channel west, u_part0 and u_part1: 11.976 um (at most 12.000 um)
   channel east, u_part2 and u_part3: 11.976 um (at most 12.000 um)

Power and drop by workload
--------------------------

``make check-power`` and ``make check-ir`` wrote their reports into ``build/checks/power/report.txt`` and
``build/checks/ir/report.txt``; ``runs/power-01.rst`` gives the method. The picture of the top's own drop at 1.25 times
full load, ``doc/pme_top_ir.png``, is the one that ``make check-ir`` drew in this run.

.. code-block:: text

   Power by level and group, full window (mW)

   level                    clock tree  registers  combinational  cells  macros enabled   total  macros idle
   -----------------------  ----------  ---------  -------------  -----  --------------  ------  -----------
   pme_part u_part0               5.68       2.50           2.25  10.43           21.70   32.13         0.00
   pme_part u_part1               5.69       2.50           2.26  10.45           21.70   32.15         0.00
   pme_part u_part2               5.69       2.50           2.27  10.45           21.70   32.15         0.00
   pme_part u_part3               5.68       2.49           2.26  10.43           21.70   32.13         0.00
   pme_part, four copies         22.74       9.99           9.03  41.76           86.80  128.56         0.00
   pme_top own logic              2.65       2.09           3.75   8.49           56.00   64.49         0.00
   pme_top with partitions       25.39      12.07          12.79  50.25          142.80  193.05         0.00

   Totals against full load (mW)

   window   cells  macros enabled   total  of full  macros idle  with idle  of full
   -------  -----  --------------  ------  -------  -----------  ---------  -------
   full     50.25          142.80  193.05   100.0%         0.00     193.05   100.0%
   idle      8.22            0.00    8.22     4.3%         5.67      13.89     7.2%
   quarter  24.58           24.20   48.78    25.3%         4.44      53.22    27.6%

   Worst drop by rail (% of 0.63 V)

   workload     rail  partition mW  top mW  partition %  top %  sum %  limit %      result
   -----------  ----  ------------  ------  -----------  -----  -----  -------  ----------
   idle         VDD           2.70   13.89        0.229  0.427  0.656        3  not judged
                VSS           2.70   13.89        0.222  0.432  0.654        3  not judged
   quarter      VDD          11.29   53.22        0.237  0.500  0.737        3  not judged
                VSS          11.29   53.22        0.230  0.513  0.743        3  not judged
   full         VDD          32.15  193.05        0.263  0.695  0.959        3  not judged
                VSS          32.15  193.05        0.243  0.703  0.946        3  not judged
   1.25 x full  VDD          40.19  241.31        0.329  0.869  1.198        3        PASS
                VSS          40.19  241.31        0.304  0.879  1.183        3        PASS

   Worst points (x and y in um from the level's origin)

   workload     level     rail  drop %       x       y  instance               nearest block                                 unit of the nearest named cell
   -----------  --------  ----  ------  ------  ------  ---------------------  --------------------------------------------  ------------------------------
   idle         pme_part  VDD    0.229   89.91   87.21  clkbuf_leaf_0_clk      5.2 um from g_engine[3].u_head.u_tt.u_macro   g_engine[3].u_head
   idle         pme_part  VSS    0.222   89.91   87.48  clkbuf_leaf_0_clk      5.2 um from g_engine[3].u_head.u_cm.u_macro   g_engine[3].u_head
   idle         pme_top   VDD    0.427  293.71  146.61  clkbuf_trunk11423      58.6 um from g_bank[6].u_bank.u_sram.u_macro  u_mbist
   idle         pme_top   VSS    0.432  293.71  146.34  clkbuf_trunk11423      58.9 um from g_bank[6].u_bank.u_sram.u_macro  g_bank[5].u_bank
   quarter      pme_part  VDD    0.236   89.91   87.21  clkbuf_leaf_0_clk      5.2 um from g_engine[3].u_head.u_tt.u_macro   g_engine[3].u_head
   quarter      pme_part  VSS    0.229   89.91   87.48  clkbuf_leaf_0_clk      5.2 um from g_engine[3].u_head.u_cm.u_macro   g_engine[3].u_head
   quarter      pme_top   VDD    0.500   34.34  144.45  clkbuf_leaf_5__06094_  4.0 um from u_part0                           u_stream_in
   quarter      pme_top   VSS    0.513   34.34  144.72  clkbuf_leaf_5__06094_  4.3 um from u_part0                           u_stream_in
   full         pme_part  VDD    0.263   78.73   64.53  clkbuf_0__09153_       5.0 um from g_engine[2].u_head.u_tt.u_macro   g_engine[0].u_head
   full         pme_part  VSS    0.243   93.26   99.90  clkbuf_macro5922       1.8 um from g_engine[3].u_head.u_cm.u_macro   g_engine[2].u_head
   full         pme_top   VDD    0.695    8.69  146.61  clkbuf_trunk11421      5.8 um from u_part1                           u_stream_in
   full         pme_top   VSS    0.703   34.34  144.72  clkbuf_leaf_5__06094_  4.3 um from u_part0                           u_stream_in
   1.25 x full  pme_part  VDD    0.329   78.73   64.53  clkbuf_0__09153_       5.0 um from g_engine[2].u_head.u_tt.u_macro   g_engine[0].u_head
   1.25 x full  pme_part  VSS    0.303   93.26   99.90  clkbuf_macro5922       1.8 um from g_engine[3].u_head.u_cm.u_macro   g_engine[2].u_head
   1.25 x full  pme_top   VDD    0.869    8.69  146.61  clkbuf_trunk11421      5.8 um from u_part1                           u_stream_in
   1.25 x full  pme_top   VSS    0.879   34.34  144.72  clkbuf_leaf_5__06094_  4.3 um from u_part0                           u_stream_in

Not run
-------

Dynamic drop, electromigration and crosstalk noise are not analysed, by sign-off or by the own checks. The TAP and
BIST runs on the netlists are zero-delay simulations of function. The bench's cases of a BIST request dropped by
``trst_n`` or by Test-Logic-Reset, a request during traffic and a second run over loaded tables run in the bench
(sign-off's ``bench`` check), and were not repeated by ``make check-test-netlist``.
