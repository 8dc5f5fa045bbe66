top-03: the top on the frozen partition, with the bump-array grid and the ECO stage
===================================================================================

The top was rebuilt from synthesis to its hand-off views (``make handoff``, 8 threads) on part-04, with the frozen RTL
of commit 477cbca and the scripts of commit a60676f, then taken through its ECO stage again with the settings of
commits bfc98c4 and 70a19f0. Partition timing comes from its views; flat figures are from
``make check-flat-timing``. Figures after the tree are estimates, because the macros have typical views only.

What stopped the top, and what changed
--------------------------------------

- Bump fit. When the partition shrank by 2.16 um, no bump array moved by a whole strap pitch kept its edge bumps on
  the die, and the floorplan stopped. The M8 and M9 straps are now laid from a bump array centred on the die, so the
  array fits any die size (commit 42fd043).
- Setup at the bank read data. On the smaller die the routed top missed setup by 4.9 ps from ``g_bank[2]`` to
  ``u_part3/node_rsp_data``, with the banks clocked about 350 ps after the partition pins. Clocking every bank one tree
  level earlier, in a trial build, made it worse (-6.2 ps), since the write paths into the banks then lost as much. The
  new ECO stage repairs on the extracted routed layout, routes again every net on a changed cell, and repeats while setup
  or hold misses its margin (commit a04f379). Sign-off then read these paths 8.2 ps and, after a repair with 15 ps in
  hand, 15.1 ps worse than the flow (signoff-top-03 and signoff-top-04), so the top's ECO keeps 25 ps of setup in hand
  over up to six rounds (commit 70a19f0).
- V6 cut spacing. An inner bank's east edge fell under a VSS M7 strap, and the bank grid's M6 to M7 vias stood beside
  the core grid's: 160 router violations along that strap. The bank columns now step west until no bank edge lies under
  a strap pair (commit b4925ac).
- Grid. M8 and M9 carry 1.6 um straps of alternating rails every 3.125 um, fed at five points under each pad (commit
  42fd043; the plan's budgets give the derivation).

ECO rounds with 5 ps and then with 15 ps of setup in hand, on the same routed layout; with 25 ps the rounds went -8.9,
+6.4, +22.9 and +25.1 ps:

.. code-block:: text

   eco: round 1 starts at setup -8.9 ps, hold 10.5 ps        eco: round 1 starts at setup -8.9 ps, hold 10.5 ps
   eco: round 1, 71 cells changed, 154 nets routed again     eco: round 1, 221 cells changed, 465 nets routed again
   eco: round 2 starts at setup 0.6 ps, hold 12.3 ps         eco: round 2 starts at setup 8.2 ps, hold 12.3 ps
   eco: round 2, 9 cells changed, 17 nets routed again       eco: round 2, 60 cells changed, 126 nets routed again
   eco: round 3 starts at setup 5.6 ps, hold 12.3 ps         eco: round 3 starts at setup 14.1 ps, hold 12.3 ps
                                                             eco: round 3, 9 cells changed, 18 nets routed again
                                                             eco: round 4 starts at setup 7.1 ps, hold 12.3 ps
                                                             eco: round 4, 6 cells changed, 12 nets routed again

The figures below are those of the layout with 25 ps in hand.

Results
-------

.. list-table:: top-02 against top-03
   :header-rows: 1

   * - Figure
     - top-02
     - top-03
   * - Setup WNS at SS, flow's extraction
     - +4.9 ps
     - +25.1 ps
   * - Hold WNS at FF, flow's extraction
     - +5.9 ps
     - +12.3 ps
   * - Flat setup (SS) and hold (FF)
     - +4.9 ps, +4.0 ps
     - +16.5 ps, +7.5 ps
   * - Flat clock insertion and skew at SS
     - 482.8 to 549.0 ps, 66.2 ps
     - 504.8 to 587.8 ps, 83.1 ps
   * - Router, wiring and antenna violations
     - 0
     - 0
   * - Own cells (taps and fill left out)
     - 39,603
     - 40,784
   * - Outline
     - 585.8 x 292.8 um
     - 585.792 x 292.824 um
   * - Static drop at 1.25 times full load, VDD and VSS, both levels
     - 4.07%, 3.58%
     - 1.26%, 1.18%

The latest flat sink is a bank's clock pin, 7.2 ps inside the 595 ps limit. Flat setup (+16.5 ps) is the partition's own
figure, since the worst path now lies inside a partition; flat hold is 4.8 ps under the top's own +12.3 ps and equal to
the partition's own +7.5 ps.

Own checks on the final netlists and layouts (``make check-targets`` with the final files, ``check-power``,
``check-ir``): SLVT 8.7% and 31.6% of cells (the top's was 29.1% before the repair with 25 ps in hand), gated flops 99.3% and 98.6%, every scan chain shifts its pattern through
(8 and 36 chains), no unknown output after each reset, no macro enable in 2,000 idle cycles, idle power 4.6% and
quarter-rate power 25.7% of 196.0 mW, all estimates at SS.
