release-1.1: one clean build of commit 7f9e7f7, signed off with the release bars
==================================================================================

Commit 7f9e7f7 was cloned into an empty folder, with ``build/`` a link to an empty cache folder, and built and judged by
one command, ``make signoff SIGNOFF_FLAGS="--release -j 14"`` (``RELEASE`` at its default, 1.1; 8 threads for the flow,
14 jobs for sign-off). It synthesized and laid out both 1.0 levels to GDS, applied both functional ECOs
(``make function-part``, ``make function-top``) and wrote the 1.1 hand-off views, checked that each ECO configuration's
``[frozen]`` table lists the cells that its ECO removed and the bounds that its cones give, ran each 1.1 level's whole
sign-off run (``signoff/pme_part_eco.toml``, ``signoff/pme_top_eco.toml``) with the release bars, under which no item
may be open, and then every own check on the 1.1 netlists and layouts. The command ended with status 0. The run
started at 13:02:50 UTC and ended at 15:30:19, 2 h 27 min 29 s in all: 31 minutes for the layouts of both releases and
both ECOs, 38 minutes for the partition's sign-off run, 70 minutes for the top's and 8 minutes for the own checks. A CI
run (``.ci/run``) of the same commit on another clone ran beside it for 20 minutes during the layouts, and the whole
runs took longer than those of the working build, so the wall time is above what the build alone would take.

The GDS, DEF and netlists of both 1.1 levels equal those of the working build that eco-1.1 describes, byte for byte,
and so do the hand-off views, where the SPEF files differ only in their date line. Sign-off's ``record`` check found
the figures of both levels within 2% of ``runs/signoff.csv``, which the working build's runs signoff-part-eco-03 and
signoff-top-eco-03 wrote. Timing and power figures rest on the kit's typical-only SRAM views and are estimates.

The SHA-256 checksums of the streams, read afterwards from the run's build folder: the 1.1 streams of both levels, and
the 1.0 streams. The 1.0 partition is built on the way to 1.1; the 1.0 top is not (its 1.1 layout starts from its
routed database), so its stream was written afterwards in the same build folder by ``make gds-top``. Both 1.0 streams
equal release-1.0's.

.. code-block:: text

   ffc9ebbdf9d1bcbe470ae40d0feeb4957478784fe29ddc798a05fe2beb1c7a86  build/eco/pme_part/final.gds   (1.1)
   176d0b7d57170fdfabdaab9641ed1787c876aac8ca0ea7c56c0318dfc71ffa9b  build/eco/pme_top/final.gds   (1.1)
   5ebf38080ee7476d4515a62da3c3892c10212b2628fc7c6dfe0b13580bfd8318  build/pme_part/final.gds   (1.0, release-1.0: the same)
   5ce04b75696536a37e21764d94daf562d9455f8ddefd231f1504281657120bc6  build/pme_top/final.gds   (1.0, written afterwards by make gds-top; release-1.0: the same)

Sign-off
--------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 411 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pme_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 602 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pme_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Own checks
----------

.. code-block:: text

   power sources: signoff/pme_top.toml matches build/pme_top/bumps.tsv (360 + 360 points)
   frozen except: signoff/pme_part_eco.toml lists the 107 cells of build/eco/pme_part/function/removed.txt and the bounds of build/eco/pme_part/function/cones.txt
   frozen except: signoff/pme_top_eco.toml lists the 14 cells of build/eco/pme_top/function/removed.txt and the bounds of build/eco/pme_top/function/cones.txt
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

Power and drop by workload
--------------------------

``make check-power`` and ``make check-ir`` wrote their reports into ``build/eco/checks/power/report.txt`` and
``build/eco/checks/ir/report.txt``; ``runs/power-01.rst`` gives the method.

.. code-block:: text

   Power by level and group, full window (mW)
   
   level                    clock tree  registers  combinational  cells  macros enabled   total  macros idle
   -----------------------  ----------  ---------  -------------  -----  --------------  ------  -----------
   pme_part u_part0               5.69       2.49           2.26  10.44           21.70   32.14         0.00
   pme_part u_part1               5.69       2.50           2.26  10.46           21.70   32.16         0.00
   pme_part u_part2               5.69       2.50           2.27  10.46           21.70   32.16         0.00
   pme_part u_part3               5.69       2.49           2.26  10.44           21.70   32.14         0.00
   pme_part, four copies         22.76       9.98           9.05  41.80           86.80  128.60         0.00
   pme_top own logic              2.65       2.09           3.75   8.49           56.00   64.49         0.00
   pme_top with partitions       25.41      12.07          12.81  50.29          142.80  193.09         0.00
   
   Totals against full load (mW)
   
   window   cells  macros enabled   total  of full  macros idle  with idle  of full
   -------  -----  --------------  ------  -------  -----------  ---------  -------
   full     50.29          142.80  193.09   100.0%         0.00     193.09   100.0%
   idle      8.23            0.00    8.23     4.3%         5.67      13.90     7.2%
   quarter  24.60           24.20   48.80    25.3%         4.44      53.24    27.6%
   
   Worst drop by rail (% of 0.63 V)
   
   workload     rail  partition mW  top mW  partition %  top %  sum %  limit %      result
   -----------  ----  ------------  ------  -----------  -----  -----  -------  ----------
   idle         VDD           2.70   13.90        0.233  0.429  0.662        3  not judged
                VSS           2.70   13.90        0.225  0.435  0.660        3  not judged
   quarter      VDD          11.30   53.24        0.240  0.500  0.740        3  not judged
                VSS          11.30   53.24        0.233  0.513  0.746        3  not judged
   full         VDD          32.16  193.09        0.263  0.695  0.959        3  not judged
                VSS          32.16  193.09        0.244  0.703  0.948        3  not judged
   1.25 x full  VDD          40.20  241.36        0.329  0.869  1.198        3        PASS
                VSS          40.20  241.36        0.306  0.879  1.185        3        PASS
   

Not run
-------

``make check-floorplan``, which ``make signoff`` does not run, was not run on the 1.1 layouts: its placement, outlines
and pins are those of 1.0 by sign-off's ``frozen`` check, and release-1.0 gives its channel figures. Dynamic drop,
electromigration and crosstalk noise are not analysed, by sign-off or by the own checks. The TAP and BIST runs on the
netlists are zero-delay simulations of function.
