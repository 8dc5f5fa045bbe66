signoff-part-02: partition whole run after the march change
===========================================================

``signoff run signoff/pme_part.toml`` (30 minutes) on the partition rebuilt from the RTL of commit 47698bb, whose marches
stop when their start falls. The testbench's macro models were being extended in the working tree during the run, so
its mutant figure is not taken as a result.

.. code-block:: text

   FAIL  lvs          0 of 3 items passed
         fail gds/wires: 14220 wires, vias or pins of the database are missing from the GDS: on M1 at 168.993 73.287 um ...
         fail gds/cells: 9229 cells differ between the GDS and the database: FILLER_102_3012 (FILLERxp5_ASAP7_75t_R) ...
   FAIL  drc          1 of 3 items passed   (the same two items)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 0.47317 % (at most 0.4), 2.98 mV at clkbuf_1_0__f_clk (104.868, 98.01)
         fail drop/VSS: 0.41889 % (at most 0.4), 2.64 mV at clkbuf_1_0__f_clk (104.868, 97.74)
   FAIL  mutants      fail pending/*: nothing fails under the pending row pme_part:mutants: remove the row
   figures: synth_cells=36958 setup_slack_ns=0.043338 hold_slack_ns=0.011904 timed_endpoints=56303 power_mw=47.589

Passed: lock, placement, size, structure, design, grid, equiv, bench, parasitics, electrical, coverage, corners, slack
(54 items), rtl, crossings, macros, exceptions, constrained, clocks, sdc, routing, gatesim and power.

Causes and fixes
----------------

- lvs and drc: the new ECO stage had rerun the partition's fill through a top target, which asked only for the
  partition's abstract, so the GDS was older than the database. The top's targets now also build ``gds-part`` (commit
  f90e60a).
- ir: the partition came out 2.16 um shorter than part-03 with the smaller RTL, and the drop at the root of the clock
  tree rose from 0.31% to 0.47%. The grid was reworked next (part-04).
- mutants: no survivor is left under the bar, so the pending row went.
