signoff-top-03: top whole run on the frozen design, setup 2.6 ps short
======================================================================

``signoff run signoff/pme_top.toml --record`` (47 minutes) on top-03 with 5 ps of setup in hand in its ECO stage, commit
8da8312, after the partition's passing run (signoff-part-03). Every check passed but one:

.. code-block:: text

   FAIL  slack        61 of 63 items passed
         fail setup/func/SS: -0.00263 ns (at least 0), g_bank[7].u_bank.u_sram.u_macro/rd_out[178] to
         u_part3/node_rsp_data[178]; 7 of 10999 endpoints miss, by 0.01013 ns in all
         fail setup/bist/SS: (the same path)
   SIGNOFF FAIL pme_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=-0.00263 hold_slack_ns=0.011832 timed_endpoints=33553 power_mw=210.06

Passed among the rest: crossings with the listed crossings, lvs and drc on the corrected stream, ir with the 720 feed
points, levels with the partition's passing run, gatesim on both netlists (the TAP and BIST runs among them), mutants,
coverage, routing, electrical, clocks and sdc. The record check wrote its figures without comparing them; they were
not kept, since the run failed.

Cause and fix
-------------

The flow's own extraction read the same path at +5.6 ps, so sign-off reads the bank read data into the partitions
8.2 ps worse. The banks are clocked about 350 ps after the partition pins, and these paths cross half the die through the
crossbar. The top's ECO stage now keeps 15 ps of setup in hand over up to four rounds (commit bfc98c4); on the same
routed layout it ended at +13.3 ps setup and +12.3 ps hold, with no router violation (top-03).
