signoff-top-02: first whole sign-off run of the top
===================================================

``signoff run signoff/pme_top.toml`` (56 minutes) on a top rebuilt from the RTL of commit 47698bb and the scripts of
commit f90e60a, with a trial M8 and M9 grid in the working tree that was not committed. The run was made to see every
class of failure at the top once; its grid, and so its ``grid``, ``power`` and ``ir`` items, do not stand for a commit.

.. code-block:: text

   FAIL  crossings    2 of 4 items passed
         fail unlisted/func: 143 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to
         u_reg_reset_sync.sync_q (reg_clk), rst_n (asynchronous) to u_core_reset_sync.sync_q (core_clk), ...
   FAIL  lvs          1 of 3 items passed
         fail gds/cells: 7 cells differ between the GDS and the database: pme_part is not drawn as in its library,
         u_part1 (pme_part) is not at its place in the GDS, ...
   FAIL  drc          2 of 79 items passed
         fail gds/cells: (as in lvs)
         fail rule/ACTIVE.S.2A: 21668 of 'Min. horizontal spacing between ACTIVE layers ...' at (262.31, 104.42) ...
   OPEN  ir           error drop/VDD: power.sources: ['M9', 18.58, 18.58] lies on no wire of VDD
   OPEN  levels       fail pme_part: no run of its own has judged this GDS
   OPEN  record       runs/signoff.csv has no row for pme_top
   figures: setup_slack_ns=0.004282 hold_slack_ns=0.009123 timed_endpoints=33553 exceptions=11 power_mw=62.851

Passed: lock, size, structure, design, equiv, rtl, bench, coverage, mutants (28 of 30 and 19 of 20 with the bench
before commit 477cbca), placement, gatesim, grid, macros, electrical, parasitics, slack, corners, power, clocks,
exceptions, constrained, sdc, routing and goals. The slack items cover ``func``, ``shift`` and ``bist`` at SS, TT and
FF; gatesim ran every bench run, the TAP and BIST runs among them, on the synthesized and the final netlists.

Causes and fixes
----------------

- crossings: the configuration listed no crossing. It now names the five two-flop synchronizers, the register
  bridge's held request fields and read data (scheme ``qualified``), both reset synchronizers, and with their reasons
  the retiming registers after the synchronizers and the TAP's test reset (commit 5a97f7c). ``--only crossings``
  then passed 10 of 10.
- lvs and drc: the stream reader turned the three mirrored partitions about their FOREIGN origin, so u_part1 to
  u_part3 lay outside their places (u_part2 over the banks' logic column, which made the front-end markers), and the
  partitions' cells took the top's ``VIA_VIA56_2_2_66_58``, 8 nm taller than their own. ``flow/gds.py`` now places each
  partition from the DEF and keeps a block's via cells under the block's name (commit 67f211f); ``--only lvs`` then
  passed 7 of 7.
- ir: the feed points were those of the committed grid, which the trial grid had moved. The drop is open in
  ``signoff/pending``.
- levels and record wait for whole runs that pass at both levels.

Not rerun after the fixes in this record: drc on the corrected stream.
