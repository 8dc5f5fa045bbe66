release-1.2-2: a clean build of commit 521eca3 with the release bars
====================================================================

Commit 521eca3, which holds the fixed ``check-test-netlist`` (commit 079db33) and the record of run release-1.2, was cloned
into an empty folder, with ``build/`` a link to an empty cache folder, and built and judged by one command, ``make signoff
SIGNOFF_FLAGS="--release -j 14"`` (8 threads for the flow, 14 jobs for sign-off). The command ended with status 0. The run
started at 22:07:21 UTC and ended at 00:01:21, 1 h 54 min in all: the layouts of both levels and their views, the
partition's whole sign-off run (about 25 minutes), the top's (about 70 minutes) and the own checks (about 8 minutes).

The GDS, DEF and hand-off views of both levels, spare lists included, equal those of run release-1.2 byte for byte, where
the SPEF files differ only in their date line; the flow files did not change between the two commits. Sign-off's
``record`` check compared the figures of both levels with ``runs/signoff.csv`` and passed. Timing and power figures rest
on the kit's typical-only SRAM views and are estimates.

The SHA-256 checksums of the streams, read afterwards from the run's build folder:

.. code-block:: text

   dce2903cdbaefa38573a9baf01f8fb5fdbe521ac942c17f9878b3a4718af3998  build/pme_part/final.gds
   b5cc416eaa47cdbc88b0cb295d6b8ae9bae4bf7b9638f660eb23b5c51392919f  build/pme_top/final.gds

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pme_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

The lines of the checks that ``make signoff`` runs after sign-off, as the run printed them:

.. code-block:: text

   power sources: signoff/pme_top.toml matches build/pme_top/bumps.tsv (360 + 360 points)
   PASS check-slvt pme_part: SLVT 11.3% of 45,501 placed standard cells with 836 spares, 11.5% of 44,665 without them (limit 32%; RVT 35,109, LVT 5,273, SLVT 5,119) from build/pme_part/final.def
   PASS check-slvt pme_top: SLVT 11.4% of 40,198 placed standard cells with 528 spares, 11.6% of 39,670 without them (limit 32%; RVT 28,216, LVT 7,382, SLVT 4,600) from build/pme_top/final.def
   PASS check-gating pme_part: 99.3% of 8,292 flops behind clock gates (limit 90%; ungated: 58 from port (bist_done$_DFF_P_); 76 spare flops apart) from build/pme_part/final.v
   PASS check-gating pme_top: 98.6% of 3,367 flops behind clock gates (limit 90%; ungated: 47 from port (bist_rst_q$_DFF_P_); 48 spare flops apart) from build/pme_top/final.v
   PASS check-reset4 pme_top: outputs known after trst_n, reg_rst_n and rst_n, after each again alone and in traffic (16916 samples, 0 unknown, 0 other errors; 326 of 326 records right and known) from rtl, revision 2
   PASS check-scan pme_part: 8 of 8 chains give the pattern back after their length (1,036 to 1,037 flops); 76 spare flops outside the chains (spare_p00_dff_0 to spare_p37_dff_1) from build/pme_part/final.v
   PASS check-scan pme_top: 36 of 36 chains give the pattern back after their length (86 to 1,076 flops); 48 spare flops outside the chains (spare_t00_dff_0 to spare_t23_dff_1) from build/pme_top/final.v
   PASS check-idle-enables pme_top: 0 enables of 44 macros in 2000 idle cycles after the last of 174 records (5712 in traffic) from rtl
   PASS check-test-netlist pme_part bist-pass: one run over 9 macros: March C- once at each, bist_done 2564 cycles after the start, bist_fail 0
   PASS check-test-netlist pme_part bist-faults: 9 runs with one faulty macro each, then one without: bist_fail 1 after each faulty run and 0 after the last
   PASS check-test-netlist pme_top tap-reset: trst_n, then five tms-high clocks from BYPASS: each selects the 32-bit IDCODE register, and tdo is 0 outside the shift states
   PASS check-test-netlist pme_top idcode: instruction 0001, expected 2504d001 from the specification: read 2504d001, and the same through Pause-DR
   PASS check-test-netlist pme_top bypass: instruction 1111 and the unused 0101: each captures 0 and gives tdi back on tdo one tck later
   PASS check-test-netlist pme_top bist-pass: one run over 44 macros through the TAP: March C- once at each, MBIST_STATUS 01, STATUS read back; 3092 core cycles, request to release
   PASS check-test-netlist pme_top bist-faults: 44 runs with one faulty macro each, then one without: MBIST_STATUS 11 after each faulty run and 01 after the last; 139109 core cycles
   PASS check-spares pme_part: 38 of 38 groups, 836 cells of 836, largest distance 28.6 um (tiehi; limit 35), hot 21.3 um (or2; limit 25), tie fanout 10 (limit 10) from build/pme_part/final.def
   PASS check-spares pme_top: 24 of 24 groups, 528 cells of 528, largest distance 40.8 um (inv; limit 45), hot 21.6 um (aoi21; limit 30), tie fanout 10 (limit 10) from build/pme_top/final.def
   PASS check-flat-timing SS: flat setup WNS +35.5 ps (TNS 0.0), hold WNS +22.2 ps (TNS 0.0), clock insertion 457.5 to 556.0 ps over 36,441 core_clk sinks, skew 98.5 ps (limits 595 and 100 ps)
   PASS check-flat-timing FF: flat setup WNS +228.7 ps (TNS 0.0), hold WNS +12.0 ps (TNS 0.0), clock insertion 305.3 to 369.1 ps over 36,441 core_clk sinks, skew 63.8 ps (limits 595 and 100 ps)
   PASS check-power pme_top: estimate at SS: full load 192.7 mW (49.9 cells, 142.8 macros at their stated power), idle cells 8.4 mW = 4.4% (limit 15%; 16.8% of the full-load cells), quarter rate 48.8 mW = 25.3% (limit 40%); 4.8% of pins annotated
   PASS check-ir: estimate at SS, static drop at 1.25 times full-load power, scaled from the full-load result: VDD 1.292% (partition 0.351, top 0.940), VSS 1.286% (partition 0.335, top 0.950) of 0.63 V (limit 3%, full-load shares 0.4% partition and 2% top)

What was not run, and what stays open
-------------------------------------

``make check-floorplan``, which ``make signoff`` does not run, was run on the working build of commit 58a1609 (channels
11.976 um, partition utilization 53.9% after placement), whose layouts this run rebuilt byte for byte, not on this build.
The partition's mean clock arrival of 269.1 ps at SS stays over the plan's 260 ps share (``runs/closure-1.2.rst``); no
check of ``make signoff`` judges that figure.
