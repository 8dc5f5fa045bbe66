signoff-top-04: top whole run with 15 ps in hand, setup 0.035 ps short
======================================================================

``signoff run signoff/pme_top.toml --record`` (44 minutes) on top-03 repaired with 15 ps of setup in hand, commit
bfc98c4. Every check passed but one:

.. code-block:: text

   FAIL  slack        61 of 63 items passed
         fail setup/func/SS: -3.5e-05 ns (at least 0), g_bank[7].u_bank.u_sram.u_macro/rd_out[247] to
         u_part2/node_rsp_data[247]; 1 of 10999 endpoints miss, by 3.5e-05 ns in all
         fail setup/bist/SS: (the same path)
   SIGNOFF FAIL pme_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=-3.5e-05 hold_slack_ns=0.011843 cell_area_um2=4804.3

Cause
-----

The flow's extraction read this path at +15.1 ps with the same layout, SDC and views. Set side by side, sign-off clocks
the bank 13.5 ps later (624.8 against 611.3 ps at its clock pin, most of it on the wire into the bank's own clock
buffer), reads the data 4.5 ps slower on the way to the partition pin, and clocks the partition pin 4.6 ps later:

.. code-block:: text

                                           sign-off     flow
   g_bank[7]...u_macro/clk                 624.8 ps    611.3 ps
   u_part2/node_rsp_data[247] arrival     1178.0 ps   1160.1 ps
   u_part2/clk                            1121.3 ps   1116.7 ps
   slack                                    -0.0 ps    +15.1 ps

The top's ECO stage now keeps 25 ps in hand (commit 70a19f0); the figures of that layout are in top-03.
