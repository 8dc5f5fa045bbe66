spares-1.2: spare cells of the release 1.2 base
===============================================

Working build of commit a870b91, both levels laid out from synthesis of the revision-2 RTL with the spare stage
(``flow/spares.tcl``) after global placement. The plan (Spare cells) derives the kinds, the group and the reach. This
record gives what the stage placed, what ``make check-spares`` read on the final layouts, and a trial of the metal-only
mode of the ECO stage.

On the release 1.2 layouts (``runs/clock-1.2.rst``) the partition's spares are those below, since its placement did not
change; the top, laid out again from synthesis, has 22 groups (484 cells) where this build has 24.

Placement
---------

The stage counts the registers of the globally placed level, 8,292 in a partition and 3,367 at the top, and covers them
with groups of 22 cells. From the spare stage's reports (``build/LEVEL/reports/spare_groups.rpt``):

.. code-block:: text

   pme_part: groups 38, cells 836, registers 8292, not reached 0
   pme_top:  groups 24, cells 528, registers 3367, not reached 0

.. list-table:: Spares of the final layouts
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Groups, cells
     - 38, 836
     - 24, 528
   * - Share of the placed standard cells (spares in)
     - 1.84% of 45,501
     - 1.31% of 40,198
   * - Cell area of the spares
     - 90.9 um2 (0.38% of the 23,828 um2 core)
     - 57.4 um2
   * - Spare flops (outside the chains and the gating figure)
     - 76
     - 48
   * - Largest distance from a register to each kind, every register (limit)
     - 28.6 um, ``tiehi`` (35 um)
     - 40.8 um, ``inv`` (45 um)
   * - Largest distance, likely registers (limit)
     - 21.3 um, ``or2`` (25 um)
     - 21.6 um, ``aoi21`` (30 um)
   * - Largest tie fanout (limit)
     - 10 (10)
     - 10 (10)

The partition's groups follow its registers, which fill the engine and walker logic between the tables and around the
class maps. A register that global placement had left over a macro is counted at the nearest open site, and the
legalizer then put such registers beside the macros, within reach of a group. The top's groups lie in the logic
channels between the banks and in the centre band, where its registers are.

.. figure:: spares-1.2.png
   :width: 700
   :alt: the placed partition with its 38 spare groups

   The placed partition of this build (``make spare-picture-part`` draws ``build/pme_part/spares.png`` from
   ``place.def``): cells in grey, registers in blue, macros outlined, and each spare group in red inside a frame.

Check on the final layouts
--------------------------

.. code-block:: text

   PASS check-spares pme_part: 38 of 38 groups, 836 cells of 836, largest distance 28.6 um (tiehi; limit 35), hot 21.3 um (or2; limit 25), tie fanout 10 (limit 10) from build/pme_part/final.def
   PASS check-spares pme_top: 24 of 24 groups, 528 cells of 528, largest distance 40.8 um (inv; limit 45), hot 21.6 um (aoi21; limit 30), tie fanout 10 (limit 10) from build/pme_top/final.def

The check reads each level's final DEF and its spare stage's DEF. It finds every spare by its name and judges the kinds
and counts of each group against ``SPARE_CELLS``, that each spare has the master, place and fixed status that the stage
gave it, that no spare lies in a macro's halo or a placement blockage, that every spare input is on a tie net of its own
group with at most 10 pins, that every output is open, and the largest distance from a register to each kind.

It was seen to fail on five bad copies of the partition's final DEF (scratch files, not kept), each run through ``make
LEVEL=pme_part spare-check CHECK_SPARES_DEF=...``:

.. code-block:: text

   floating input:  FAIL check-spares pme_part: ... 1 fault, first: spare input spare_p07_inv_0/A is floating
   missing group:   FAIL check-spares pme_part: 37 of 38 groups, 814 cells of 836, ... 23 faults, first: group spare_p17 missing (the spare stage gives 38 groups)
   moved spare:     FAIL check-spares pme_part: ... 1 fault, first: spare spare_p07_nand2_0 has moved from where the spare stage placed it
   spare on a macro: FAIL check-spares pme_part: ... 2 faults, first: spare spare_p07_or2_0 has moved from where the spare stage placed it
                    fault: spare spare_p07_or2_0 lies in the keep-out of macro g_engine\[0\].u_head.u_cm.u_macro
   output used:     FAIL check-spares pme_part: ... 1 fault, first: spare output spare_p07_nand2_0/Y is not open: net eco_spare_use reaches hold8004/A

The other own checks give the spares apart (release-1.2 has the lines): ``check-gating`` counts 8,292 and 3,367 flops
behind or outside clock gates and lists the 76 and 48 spare flops apart, ``check-scan`` lists them outside the chains,
and ``check-slvt`` gives the SLVT share with and without the spares (11.3% and 11.5% in a partition, 11.4% and 11.6% at
the top on this build).

Trial of a metal-only change
----------------------------

A hand-written patch of three cells (an ``INVx1_ASAP7_75t_R``, an ``INVx1_ASAP7_75t_L`` and an ``AND2x2_ASAP7_75t_SL``,
which together keep the function) was put on the D input of the partition's ``u_csr.cfg_ack`` register by the ECO
stage's metal-only mode, in a scratch build that started from this build's final partition layout:

.. code-block:: text

   function: 3 cells added, 1 endpoints reconnected
   function: 3 new cells put onto spares
   function: 6 nets routed again
   function: routed in 1 tries, 0 held nets released

   rev3_1 INVx1_ASAP7_75t_R spare_p22_inv_1 7.7
   rev3_2 INVx1_ASAP7_75t_L spare_p22_inv_0 0.2
   rev3_3 AND2x2_ASAP7_75t_SL spare_p22_and2_0 0.8

The three cells went onto spares of group ``spare_p22`` next to the register, and only the three new nets, the
reconnected D net and the two tie nets that lost pins were routed again. Sign-off's ``frozen`` check, run alone on that
layout with ``keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]`` against the
final DEF of this build, passed all seven items with 0 cells added, removed, resized or moved and 6 nets rerouted.

What was not run: the trial layout got no timing, drc or other sign-off check, and the stage's synthesis onto the spare
kinds alone does not exist yet (plan, Metal-only change). No output pin of a spare has been routed except the three of
the trial, so the access to the others is not tested.
