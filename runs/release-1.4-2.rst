release-1.4-2: the release 1.4 run, a clean build of commit fd4d60f with the release bars
=========================================================================================

Commit fd4d60f, which holds the rows of the working build's whole runs signoff-part-1.4 and signoff-top-1.4 in
``runs/signoff.csv``, was cloned into an empty folder, with ``build/`` a link to an empty cache folder, and built and judged
by one command, ``make signoff SIGNOFF_FLAGS="--release -j 14"`` (8 threads for the flow, 14 jobs for sign-off). It
synthesized the revision-2 RTL, laid out both levels of release 1.2 to GDS with their spare cells, applied the 1.3 ECO to
both levels and the 1.4 ECO to the top, wrote the hand-off views with the spare lists, ran each level's whole sign-off run
with the release bars, under which no item may be open, and then every own check on the final netlists and layouts. The
command ended with status 0. The run started at 02:54:16 UTC and ended at 04:08:49, 1 h 14 min in all.

The GDS, DEF, netlists and hand-off views of the 1.4 top and of the partition, spare lists included, equal those of the
working build byte for byte, where the SPEF files differ only in their date line. Sign-off's ``record`` check compared the
figures of both levels with ``runs/signoff.csv`` and passed. The ``lock`` check had nothing to compare in this folder and
is not applicable; the working tree passes it. Timing and power figures rest on the kit's typical-only SRAM views and are
estimates.

The SHA-256 checksums of the streams, read afterwards from the run's build folder:

.. code-block:: text

   9c88512f6f8bd5f7ff264ec56e950350b056d98a3fdcff7768e1509c842cb1be  build/eco/pme_part/final.gds
   ba2829b74dd475e3104859017b9b7096f2ad605e90baeffd6fd91a785a7643e1  build/eco/pme_top/final.gds
   f8fe6ef7d150c8df8cd0598fac92722839be519d454b737f66f2f975788a28e3  build/eco-1.4/pme_top/final.gds

The first is the partition of releases 1.3 and 1.4, the second the 1.3 top on the way, the third the 1.4 top.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pme_part_1.4: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_top_1.4: 30 passed; not applicable: lock, antenna, rebuilt, faults

Own checks
----------

The lines of the checks that ``make signoff`` runs around sign-off, as the run printed them:

.. code-block:: text

   power sources: signoff/pme_top.toml matches build/pme_top/bumps.tsv (360 + 360 points)
   frozen except: signoff/pme_part_1.4.toml lists the 2 cells of build/eco/pme_part/function/removed.txt and the bounds of build/eco/pme_part/function/cones.txt
   power sources: signoff/pme_top_1.4.toml matches build/pme_top/bumps.tsv (360 + 360 points)
   frozen except: signoff/pme_top_1.4.toml lists the 34 cells of build/eco-1.4/pme_top/function/removed.txt and the bounds of build/eco-1.4/pme_top/function/cones.txt
   PASS check-slvt pme_part: SLVT 12.6% of 45,611 placed standard cells with 836 spares, 12.8% of 44,775 without them (limit 32%; RVT 35,223, LVT 4,652, SLVT 5,736) from build/eco-1.4/pme_part/final.def
   PASS check-slvt pme_top: SLVT 13.5% of 39,746 placed standard cells with 484 spares, 13.7% of 39,262 without them (limit 32%; RVT 28,306, LVT 6,078, SLVT 5,362) from build/eco-1.4/pme_top/final.def
   PASS check-gating pme_part: 99.3% of 8,292 flops behind clock gates (limit 90%; ungated: 58 from port (bist_done$_DFF_P_); 76 spare flops apart) from build/eco-1.4/pme_part/final.v
   PASS check-gating pme_top: 98.5% of 3,369 flops behind clock gates (limit 90%; ungated: 49 from port (bist_rst_q$_DFF_P_); 44 spare flops apart) from build/eco-1.4/pme_top/final.v
   PASS check-reset4 pme_top: outputs known after trst_n, reg_rst_n and rst_n, after each again alone and in traffic (16916 samples, 0 unknown, 0 other errors; 326 of 326 records right and known) from build/eco-1.4/src/rtl, revision 2
   PASS check-scan pme_part: 8 of 8 chains give the pattern back after their length (1,036 to 1,037 flops); 76 spare flops outside the chains (spare_p00_dff_0 to spare_p37_dff_1) from build/eco-1.4/pme_part/final.v
   PASS check-scan pme_top: 36 of 36 chains give the pattern back after their length (86 to 1,076 flops); 44 spare flops outside the chains (spare_t00_dff_0 to spare_t21_dff_1) from build/eco-1.4/pme_top/final.v
   PASS check-idle-enables pme_top: 0 enables of 44 macros in 2000 idle cycles after the last of 174 records (5712 in traffic) from build/eco-1.4/src/rtl
   PASS check-test-netlist pme_part bist-pass: one run over 9 macros: March C- once at each, bist_done 2564 cycles after the start, bist_fail 0
   PASS check-test-netlist pme_part bist-faults: 9 runs with one faulty macro each, then one without: bist_fail 1 after each faulty run and 0 after the last
   PASS check-test-netlist pme_top tap-reset: trst_n, then five tms-high clocks from BYPASS: each selects the 32-bit IDCODE register, and tdo is 0 outside the shift states
   PASS check-test-netlist pme_top idcode: instruction 0001, expected 2504d001 from the specification: read 2504d001, and the same through Pause-DR
   PASS check-test-netlist pme_top bypass: instruction 1111 and the unused 0101: each captures 0 and gives tdi back on tdo one tck later
   PASS check-test-netlist pme_top bist-pass: one run over 44 macros through the TAP: March C- once at each, MBIST_STATUS 01, STATUS read back; 3092 core cycles, request to release
   PASS check-test-netlist pme_top bist-faults: 44 runs with one faulty macro each, then one without: MBIST_STATUS 11 after each faulty run and 01 after the last; 139109 core cycles
   PASS check-spares pme_part: 38 of 38 groups, 836 cells of 836 (2 used), largest distance 28.6 um (tiehi; limit 35), hot 21.5 um (and2; limit 25), tie fanout 10 (limit 10) from build/eco/pme_part/final.def
   PASS check-spares pme_top: 22 of 22 groups, 484 cells of 484 (2 used), largest distance 38.7 um (tiehi; limit 45), hot 20.4 um (tiehi; limit 30), tie fanout 10 (limit 10) from build/eco-1.4/pme_top/final.def
   PASS check-flat-timing SS: flat setup WNS +35.2 ps (TNS 0.0), hold WNS +30.6 ps (TNS 0.0), clock insertion 426.4 to 503.1 ps over 36,441 core_clk sinks, skew 76.7 ps (limits 595 and 100 ps)
   PASS check-flat-timing FF: flat setup WNS +228.3 ps (TNS 0.0), hold WNS +9.0 ps (TNS 0.0), clock insertion 290.4 to 341.8 ps over 36,441 core_clk sinks, skew 51.4 ps (limits 595 and 100 ps)
   PASS check-power pme_top: estimate at SS: full load 192.1 mW (49.3 cells, 142.8 macros at their stated power), idle cells 8.3 mW = 4.3% (limit 15%; 16.8% of the full-load cells), quarter rate 48.4 mW = 25.2% (limit 40%); 4.8% of pins annotated
   PASS check-ir: estimate at SS, static drop at 1.25 times full-load power, scaled from the full-load result: VDD 1.335% (partition 0.401, top 0.935), VSS 1.403% (partition 0.444, top 0.958) of 0.63 V (limit 3%, full-load shares 0.4% partition and 2% top)

What was not run
----------------

``make check-floorplan``, which ``make signoff`` does not run, ran in CI on the placed 1.2 layouts, which the ECOs do not
change; it was not run on this build.

Earlier release run of 1.4
--------------------------

Run release-1.4 (commit 11d99fe) asked sign-off to write the record in a release run, which it refuses
(``runs/release-1.4.rst``).
