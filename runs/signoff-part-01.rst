signoff-part-01: first whole sign-off run of the partition
==========================================================

``signoff run signoff/pme_part.toml`` (all checks, 6 cores, 40 minutes) on an intermediate layout of part-03, with the RTL
of commit c4aaaf1. The flow rewrote the partition's GDS 21 minutes into the run, so the checks that read the GDS after that
point (drc) judged the newer stream of the same database flow; the run is kept for its findings, not for its figures.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 21 unread inputs not listed under [[allow]] what = "unread_input": node_rsp_data[0], ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.1768 % (at most 0.4), 7.41 mV at g_engine[1].u_head.u_cm.u_macro (42.499, 93.984)
   FAIL  mutants      1 of 2 items passed
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
   ERROR record       runs/signoff.csv has no row for pme_part: run once with --record, and commit it
   SIGNOFF FAIL pme_part (not signed off): 24 passed; failed: mutants, structure, ir, record

Passed: lock, size, design, bench (tested through the top as ``pme_tb.dut.u_part0`` to ``u_part3``), coverage, gatesim
(the bench on the synthesized and final netlists from three random starts and from all ones), equiv, rtl, crossings,
placement, macros, grid, routing, lvs, drc, parasitics, corners, slack (+23.6 ps setup at SS, +8.7 ps hold at FF),
clocks (latency 285 ps, skew 47 ps), electrical, sdc, constrained, exceptions and power (47.9 mW on the workload).

Causes and fixes:

- structure: bits 9 to 0 of each node are reserved in both node types and the partition has no use for ``test_mode``.
  Both are now listed under ``[[allow]]`` with their reasons.
- ir: the drop peaked at the class map of engine 1. The flow then added denser M5 straps over the macros, and the
  partition's own timing, layout and deck run on the final part-03 layout read 0.31%.
- mutants: the partition's own draw falls on units that the top's draw missed (clock-gate enables, BIST march resets,
  walker branch entries). Better tests are open.
- record: written by the first whole run that passes.
