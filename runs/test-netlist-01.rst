test-netlist-01: the test access port and the memory BIST on the final netlists
=================================================================================

The TAP and the BIST controller sit in the top; each partition has only its ``bist_en``, ``bist_start``, ``bist_done``
and ``bist_fail`` ports, which the top's controller drives. ``make check-test-netlist`` therefore runs two simulations
of the final (routed, post-ECO) netlists with the kit's cell models and the testbench's macro models, without timing.
The top runs with the partition's netlist in all four instances and is driven only from its ports, with the bench's own
TAP and BIST tasks. The partition runs alone, driven through its ``bist_*`` ports in the order the top's controller
uses. The expected IDCODE and the instruction codes are read from the interface specification (Test access port and
memory BIST).

The inputs were a frozen copy of the signed-off build, given to make through ``BUILD``; its two ``final.v`` files are
byte for byte those of part-04 and of top-03 after its ECO stage (signoff-part-03, signoff-top-05). The commands were:

.. code-block:: text

   make check-test-netlist BUILD=<signed-off build> CHECK_OUT=<own folder>
   make check-scan BUILD=<signed-off build> CHECK_OUT=<own folder> \
        CHECK_SCAN_NETLIST_PART=<signed-off build>/pme_part/final.v CHECK_SCAN_NETLIST_TOP=<signed-off build>/pme_top/final.v

Results
-------

.. code-block:: text

   PASS check-test-netlist pme_part bist-pass: one run over 9 macros: March C- once at each, bist_done 2564 cycles after the start, bist_fail 0
   PASS check-test-netlist pme_part bist-faults: 9 runs with one faulty macro each, then one without: bist_fail 1 after each faulty run and 0 after the last
   PASS check-test-netlist pme_top tap-reset: trst_n, then five tms-high clocks from BYPASS: each selects the 32-bit IDCODE register, and tdo is 0 outside the shift states
   PASS check-test-netlist pme_top idcode: instruction 0001, expected 1504d001 from the specification: read 1504d001, and the same through Pause-DR
   PASS check-test-netlist pme_top bypass: instruction 1111 and the unused 0101: each captures 0 and gives tdi back on tdo one tck later
   PASS check-test-netlist pme_top bist-pass: one run over 44 macros through the TAP: March C- once at each, MBIST_STATUS 01, STATUS read back; 3092 core cycles, request to release
   PASS check-test-netlist pme_top bist-faults: 44 runs with one faulty macro each, then one without: MBIST_STATUS 11 after each faulty run and 01 after the last; 139109 core cycles
   PASS check-scan pme_part: 8 of 8 chains give the pattern back after their length (1,036 to 1,037 flops) from .../pme_part/final.v
   PASS check-scan pme_top: 36 of 36 chains give the pattern back after their length (86 to 1,076 flops) from .../pme_top/final.v

Each BIST run is checked at the macro pins too: the macro models count whole March C- sequences, and every macro must
see exactly one per run. The faults are the bench's own: a bit stuck at 0, a bit stuck at 1, or a bit set by a rising
write at a higher address, one macro at a time. ``MBIST_STATUS`` has a single failed bit, so a faulty macro is
identified by the run in which it alone carries the fault. At the top the run includes the TAP traffic of the request,
the polls at the 10 ns test clock and the release; the partition's own march finishes 2,564 core cycles after its
start, in line with the specification's figure of about 2,600.

.. list-table:: Run times on 4 simulator threads
   :header-rows: 1

   * - Run
     - Simulated time
     - Wall time
     - Time-out
   * - ``pme_part``, 10 BIST runs
     - 25.9 us
     - 7 s
     - 100 us simulated, 900 s wall
   * - ``pme_top``, TAP items and 46 BIST runs
     - 132.9 us
     - 99 s
     - 500 us simulated, 900 s wall
   * - ``make check-test-netlist``, both levels
     -
     - 1 min 46 s
     -
   * - ``make check-scan``, both levels
     -
     - 7 s
     -

Seen to fail
------------

Three bad inputs were given, and each gave a FAIL line and a non-zero exit:

.. code-block:: text

   # a copy of the specification with the IDCODE changed to 0x1504_D003 (CHECK_TEST_SPEC)
   FAIL check-test-netlist pme_top idcode: instruction 0001, expected 1504d003 from the specification: 1 checks failed
     [2093.629 ns] ERROR: IDCODE 1504d001, expected 1504d003 from the specification

   # a top netlist that does not exist (CHECK_TEST_NETLIST_TOP)
   FAIL check-test-netlist pme_top: no .../none.v

   # copies of the macro models whose fault hooks never inject (script run with --macro-models on the copies)
   FAIL check-test-netlist pme_part bist-faults: 9 runs with one faulty macro each, then one without: 9 checks failed
     [4703.166 ns] ERROR: bist_fail 0 with a fault of kind 0 in transition table 0 at address 56, expected 1
   FAIL check-test-netlist pme_top bist-faults: 44 runs with one faulty macro each, then one without: 88 checks failed
     [9013.629 ns] ERROR: MBIST_STATUS 01 at the end of a run with a fault in transition table 0 at address 0, expected 11

Not run
-------

The simulations are zero-delay with ``-nospecify`` and no SDF, so they show function, not timing; setup and hold of
the test clock and of the BIST paths stand in sign-off's timing checks. No run had more than one faulty macro at a
time. The bench's cases of a BIST request dropped by ``trst_n`` or by Test-Logic-Reset, a request during traffic and a
second run over loaded tables were not run on the netlists. The script's time-out paths were not exercised. The check
is not part of ``make check-targets`` and so does not run in ``make signoff``.
